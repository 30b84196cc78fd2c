// ============================================================================
// xcheck_tb.sv  Unknown values on the top's control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module xcheck_tb;

  // Output registers change at edge 4 after a reset pin rises (interface
  // specification, section 10.1), so checks start at edge 5.
  localparam int SETTLE_EDGES = 5;
  localparam int RESET_CYCLES = 8;
  localparam int RUN_NS       = 3000;

  logic clk_a   = 1'b0;
  logic clk_b   = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_a_n = 1'b0;
  logic rst_b_n = 1'b0;
  logic rst_cfg_n = 1'b0;

  always begin #0.416 clk_a = 1'b1; #0.417 clk_a = 1'b0; end   // 833 ps
  always #0.5    clk_b   = ~clk_b;
  always #2.5    clk_cfg = ~clk_cfg;

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------
  logic        a_rx_tready, a_tx_tlast, a_tx_tvalid, a_crd_valid;
  logic        b_rx_tready, b_tx_tlast, b_tx_tvalid, b_crd_valid;
  logic        ring_out_valid, ring_out_first;
  logic [10:0] scan_out;

  gulch_idb dut (
    .clk_a          (clk_a),
    .rst_a_n        (rst_a_n),
    .a_rx_tdata     ('0),
    .a_rx_tkeep     ('0),
    .a_rx_tlast     (1'b0),
    .a_rx_tvalid    (1'b0),
    .a_rx_tready    (a_rx_tready),
    .a_tx_tdata     (),
    .a_tx_tkeep     (),
    .a_tx_tlast     (a_tx_tlast),
    .a_tx_tvalid    (a_tx_tvalid),
    .a_tx_tready    (1'b1),
    .a_crd_valid    (a_crd_valid),
    .a_crd_hopid    (),
    .a_crd_count    (),
    .a_time         ('0),
    .clk_b          (clk_b),
    .rst_b_n        (rst_b_n),
    .b_rx_tdata     ('0),
    .b_rx_tkeep     ('0),
    .b_rx_tlast     (1'b0),
    .b_rx_tvalid    (1'b0),
    .b_rx_tready    (b_rx_tready),
    .b_tx_tdata     (),
    .b_tx_tkeep     (),
    .b_tx_tlast     (b_tx_tlast),
    .b_tx_tvalid    (b_tx_tvalid),
    .b_tx_tready    (1'b1),
    .b_crd_valid    (b_crd_valid),
    .b_crd_hopid    (),
    .b_crd_count    (),
    .b_time         ('0),
    .clk_cfg        (clk_cfg),
    .rst_cfg_n      (rst_cfg_n),
    .ring_in_valid  (1'b0),
    .ring_in_first  (1'b0),
    .ring_in_data   ('0),
    .ring_out_valid (ring_out_valid),
    .ring_out_first (ring_out_first),
    .ring_out_data  (),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  // Each domain counts its rising edges since its reset pin last rose, and
  // its outputs are checked at every falling edge from SETTLE_EDGES on.
  int a_edges   = 0;
  int b_edges   = 0;
  int cfg_edges = 0;
  int checked   = 0;
  int unknown   = 0;

  always @(posedge clk_a)   a_edges   <= rst_a_n   ? a_edges + 1   : 0;
  always @(posedge clk_b)   b_edges   <= rst_b_n   ? b_edges + 1   : 0;
  always @(posedge clk_cfg) cfg_edges <= rst_cfg_n ? cfg_edges + 1 : 0;

  int unknown_by_output [string];

  task automatic report(string name, logic [10:0] value);
    checked++;
    if ($isunknown(value)) begin
      unknown++;
      unknown_by_output[name]++;
      if (unknown_by_output[name] <= 3) begin
        $error("X on %s (%b) at %0.3f ns", name, value, $realtime);
      end
    end
  endtask

  always @(negedge clk_a) begin
    if (a_edges >= SETTLE_EDGES) begin
      report("a_rx_tready", {10'b0, a_rx_tready});
      report("a_tx_tvalid", {10'b0, a_tx_tvalid});
      report("a_tx_tlast", {10'b0, a_tx_tlast});
      report("a_crd_valid", {10'b0, a_crd_valid});
    end
  end

  always @(negedge clk_b) begin
    if (b_edges >= SETTLE_EDGES) begin
      report("b_rx_tready", {10'b0, b_rx_tready});
      report("b_tx_tvalid", {10'b0, b_tx_tvalid});
      report("b_tx_tlast", {10'b0, b_tx_tlast});
      report("b_crd_valid", {10'b0, b_crd_valid});
    end
  end

  always @(negedge clk_cfg) begin
    if (cfg_edges >= SETTLE_EDGES) begin
      report("ring_out_valid", {10'b0, ring_out_valid});
      report("ring_out_first", {10'b0, ring_out_first});
      report("scan_out",       scan_out);
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  // Power-on with all three resets, then each domain alone. The pins change
  // away from the clock edges.
  task automatic pulse_reset(ref logic pin, input real period_ns);
    #(0.3 * period_ns);
    pin = 1'b0;
    #(RESET_CYCLES * period_ns);
    pin = 1'b1;
    #(RUN_NS);
  endtask

  initial begin
    #(RESET_CYCLES * 5.0 + 0.7);
    rst_a_n   = 1'b1;
    rst_b_n   = 1'b1;
    rst_cfg_n = 1'b1;
    #(RUN_NS);
    pulse_reset(rst_a_n,   0.833);
    pulse_reset(rst_b_n,   1.0);
    pulse_reset(rst_cfg_n, 5.0);
    if (unknown == 0 && checked > 0) begin
      $display("XCHECK PASS %0d output samples known, from edge %0d after each reset release",
               checked, SETTLE_EDGES);
    end else begin
      foreach (unknown_by_output[name]) begin
        $display("UNKNOWN %s %0d samples", name, unknown_by_output[name]);
      end
      $display("XCHECK FAIL %0d of %0d output samples unknown", unknown, checked);
    end
    $finish;
  end

endmodule
