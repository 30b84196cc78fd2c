// ============================================================================
// reset_monitor.sv  Port rules of one domain around its reset
// ============================================================================

module reset_monitor #(
  parameter int DOMAIN = 0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  input  logic rx_tvalid,
  input  logic rx_tready,
  input  logic tx_tvalid,
  input  logic crd_valid
);

  import gulch_tb_pkg::*;

  // edges of section 10.1, counted from the pin change
  localparam int QUIET_EDGE       = 3;
  localparam int POWER_ON_EDGE    = 5;
  localparam int LEAVE_EDGE       = 4;
  localparam int SHIFT_LEAVE_EDGE = 1;

  int  edges_low;
  int  edges_high;
  int  walk_end_edge;
  int  resume_edge;
  bit  seen_fall;
  bit  resumed;

  initial begin
    edges_low     = 0;
    walk_end_edge = LEAVE_EDGE + WALK;
    resume_edge   = LEAVE_EDGE + WALK + 16;
    edges_high    = resume_edge + 8;
    resumed       = 1;
  end

  always @(negedge rst_n) begin
    seen_fall = 1;
    edges_low = 0;
    model.note($sformatf("domain %0d reset pin falls", DOMAIN));
    model.on_reset_fall(DOMAIN);
  end

  // in shift mode the logic leaves reset with the pin
  always @(posedge rst_n) begin
    edges_high    = 0;
    resumed       = 0;
    walk_end_edge = (scan_mode ? SHIFT_LEAVE_EDGE : LEAVE_EDGE) + WALK;
    resume_edge   = walk_end_edge + 16;
    model.note($sformatf("domain %0d reset pin rises", DOMAIN));
    model.on_reset_rise(DOMAIN);
  end

  // Outputs are sampled before the edge, so the value set at edge k is seen at edge k + 1. The ports go low
  // one edge before the logic's own reset, so nothing may be taken at edge 3 after the pin falls. At power-on
  // the pin never changes in simulation, and the check starts two edges later.
  always @(posedge clk) begin
    if (!rst_n) begin
      edges_low++;
      // the pin may rise after three edges, so the domain's credits are given up at the third
      if (edges_low == QUIET_EDGE && seen_fall) model.on_reset_forgive(DOMAIN);
      if (edges_low >= (seen_fall ? QUIET_EDGE : POWER_ON_EDGE)) begin
        if (rx_tready !== 1'b0)
          model.fail($sformatf("domain %0d: rx_tready not low at edge %0d of reset", DOMAIN, edges_low));
        if (tx_tvalid !== 1'b0)
          model.fail($sformatf("domain %0d: tx_tvalid not low at edge %0d of reset", DOMAIN, edges_low));
        if (crd_valid !== 1'b0)
          model.fail($sformatf("domain %0d: crd_valid not low at edge %0d of reset", DOMAIN, edges_low));
      end
    end else begin
      edges_high++;
      if (edges_high <= walk_end_edge && rx_tready !== 1'b0)
        model.fail($sformatf("domain %0d: rx_tready high at edge %0d after reset, before the clear walk ended",
                             DOMAIN, edges_high));
      if (rx_tready === 1'b1) resumed = 1;
      // one more edge is allowed for a ring access to the table at the end of the walk
      if (edges_high == resume_edge + 2 && !resumed)
        model.fail($sformatf("domain %0d: rx_tready still low %0d edges after reset", DOMAIN, edges_high));
    end
  end

endmodule
