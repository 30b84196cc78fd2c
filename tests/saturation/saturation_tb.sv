// ============================================================================
// saturation_tb.sv  Drop counters driven past saturation
// ============================================================================

`timescale 1ns/1ps

module saturation_clock #(
  parameter real START = 0.0,
  parameter real HIGH  = 0.5,
  parameter real LOW   = 0.5
) (
  output logic clk
);

  initial begin
    clk = 1'b0;
    #(START);
    forever begin
      clk = 1'b1;
      #(HIGH);
      clk = 1'b0;
      #(LOW);
    end
  end

endmodule

module saturation_tb;

  // ==========================================================================
  // Registers and causes
  // ==========================================================================

  localparam logic [7:0]  NODE_ID    = 8'h1D;
  localparam logic [15:0] REG_ID     = 16'h0000;
  localparam logic [15:0] REG_STATUS = 16'h0001;
  localparam logic [15:0] REG_RDATA  = 16'h0002;
  localparam logic [31:0] ID_VALUE   = 32'h4749_4442;

  localparam int AB     = 0;
  localparam int BA     = 1;
  localparam int CAUSES = 7;

  localparam int LIMIT = 65535;
  localparam int PAST  = 16;
  localparam int AGAIN = 3;

  // 14 at power-on, 9 a counter while driven, 14 saturated, 21 after each domain's reset
  localparam int READS = 14 + 2 * CAUSES * 9 + 14 + 2 * (14 + CAUSES);

  localparam string DIR_NAME [2] = '{"AB", "BA"};
  localparam string CAUSE_NAME [CAUSES] = '{"HEC", "parity", "disabled", "malformed", "aggregate",
                                            "path budget", "source mismatch"};

  function automatic logic [15:0] counter_address(input int dir, input int cause);
    return ((dir == AB) ? 16'h4810 : 16'h8810) + 16'(cause);
  endfunction

  // ==========================================================================
  // Clocks and design
  // ==========================================================================

  logic        clk_a;
  logic        clk_b;
  logic        clk_cfg;
  logic        rst_a_n       = 1'b0;
  logic        rst_b_n       = 1'b0;
  logic        rst_cfg_n     = 1'b0;
  logic        ring_in_valid = 1'b0;
  logic        ring_in_first = 1'b0;
  logic [31:0] ring_in_data  = '0;
  logic        ring_out_valid;
  logic        ring_out_first;
  logic [31:0] ring_out_data;
  logic        a_rx_tready;
  logic        b_rx_tready;

  // clk_a at 0.833 ns, split 416 + 417 ps as the bench splits it
  saturation_clock #(.START (0.013), .HIGH (0.416), .LOW (0.417)) u_clock_a   (.clk (clk_a));
  saturation_clock #(.START (0.377), .HIGH (0.5),   .LOW (0.5))   u_clock_b   (.clk (clk_b));
  saturation_clock #(.START (1.111), .HIGH (2.5),   .LOW (2.5))   u_clock_cfg (.clk (clk_cfg));

  gulch_idb dut (
    .*,
    .a_rx_tdata ('0), .a_rx_tkeep ('0), .a_rx_tlast (1'b0), .a_rx_tvalid (1'b0), .a_tx_tready (1'b1),
    .a_time ('0), .a_tx_tdata (), .a_tx_tkeep (), .a_tx_tlast (), .a_tx_tvalid (),
    .a_crd_valid (), .a_crd_hopid (), .a_crd_count (),
    .b_rx_tdata ('0), .b_rx_tkeep ('0), .b_rx_tlast (1'b0), .b_rx_tvalid (1'b0), .b_tx_tready (1'b1),
    .b_time ('0), .b_tx_tdata (), .b_tx_tkeep (), .b_tx_tlast (), .b_tx_tvalid (),
    .b_crd_valid (), .b_crd_hopid (), .b_crd_count (),
    .scan_en (1'b0), .scan_mode (1'b0), .scan_in ('0), .scan_out ()
  );

  task automatic domain_edges(input int dir, input int count);
    repeat (count) begin
      if (dir == AB) @(posedge clk_a);
      else @(posedge clk_b);
    end
  endtask

  // ==========================================================================
  // Results
  // ==========================================================================

  int errors;
  int reads;
  bit counter_failed [2][CAUSES];

  task automatic fail(input string message);
    errors++;
    $error("SATURATION ERROR %s", message);
  endtask

  // ==========================================================================
  // Ring master
  // ==========================================================================
  // Only this bench's frames are on the ring, so the data word behind a
  // command word on ring_out is the reply of the frame in flight.

  logic [31:0] ring_reply [$];
  bit          ring_after_command;
  bit          ring_busy;

  always @(posedge clk_cfg) begin
    if (ring_out_valid === 1'b1 && ring_out_first === 1'b1) begin
      ring_after_command = 1;
    end else if (ring_out_valid === 1'b1 && ring_after_command) begin
      ring_after_command = 0;
      ring_reply.push_back(ring_out_data);
    end
  end

  function automatic logic [31:0] command_word(input bit write, input logic [15:0] address);
    return {NODE_ID, write, 7'd0, address};
  endfunction

  // Ring inputs change 100 ps after the edge, so the node takes each word at the next one
  task automatic ring_word(input bit valid, input bit first, input logic [31:0] data);
    @(posedge clk_cfg);
    #0.1;
    {ring_in_valid, ring_in_first, ring_in_data} = {valid, first, data};
  endtask

  task automatic frame(input logic [31:0] command, input logic [31:0] data, output logic [31:0] reply);
    int waited;
    ring_reply.delete();
    ring_word(1, 1, command);
    ring_word(1, 0, data);
    ring_word(0, 0, 32'd0);
    for (waited = 0; ring_reply.size() == 0 && waited < 20; waited++) @(posedge clk_cfg);
    if (ring_reply.size() == 0) begin
      fail($sformatf("ring: frame 0x%08h never came back", command));
      reply = 'x;
    end else begin
      reply = ring_reply.pop_front();
    end
  endtask

  // command, STATUS until done or error, RDATA, STATUS cleared
  task automatic remote_read(input logic [15:0] address, output logic [31:0] value, output bit error);
    logic [31:0] status;
    logic [31:0] unused;
    bit          finished;
    while (ring_busy) @(posedge clk_cfg);
    ring_busy = 1;
    value = 'x;
    frame(command_word(0, address), 32'd0, unused);
    finished = 0;
    for (int poll = 0; poll < 200 && !finished; poll++) begin
      frame(command_word(0, REG_STATUS), 32'd0, status);
      finished = status[0] === 1'b0 && (status[1] === 1'b1 || status[2] === 1'b1);
    end
    error = !finished || status[2] !== 1'b0 || status[3] !== 1'b0;
    if (!finished) fail($sformatf("ring: read of 0x%04h never finished, STATUS 0x%08h", address, status));
    if (finished && !error) frame(command_word(0, REG_RDATA), 32'd0, value);
    frame(command_word(1, REG_STATUS), 32'h0000_000E, unused);
    reads++;
    ring_busy = 0;
  endtask

  task automatic expect_counter(input int dir, input int cause, input int expected, input string phase);
    logic [31:0] value;
    bit          error;
    logic [15:0] address;
    address = counter_address(dir, cause);
    remote_read(address, value, error);
    if (error) begin
      counter_failed[dir][cause] = 1;
      fail($sformatf("%s: %s drop counter %0d (%s, 0x%04h): read refused or failed", phase, DIR_NAME[dir], cause,
                     CAUSE_NAME[cause], address));
    end else if (value !== 32'(expected)) begin
      counter_failed[dir][cause] = 1;
      fail($sformatf("%s: %s drop counter %0d (%s, 0x%04h) reads 0x%04h, expected 0x%04h", phase, DIR_NAME[dir],
                     cause, CAUSE_NAME[cause], address, value, expected));
    end
  endtask

  task automatic expect_direction(input int dir, input int expected, input string phase);
    for (int cause = 0; cause < CAUSES; cause++) expect_counter(dir, cause, expected, phase);
  endtask

  // ==========================================================================
  // Drops at the credit return
  // ==========================================================================

  logic       drive_hec       [2] = '{1'b0, 1'b0};
  logic       drive_push      [2] = '{1'b0, 1'b0};
  logic [2:0] drive_cause     [2] = '{3'd0, 3'd0};
  logic [3:0] drive_rec_valid [2] = '{4'd0, 4'd0};
  logic [1:0] drive_rec_cause [2] = '{2'd0, 2'd0};

  function automatic logic [1:0] record_cause(input int cause);
    case (cause)
      3:       return gulch_pkg::REC_MALFORMED;
      5:       return gulch_pkg::REC_BUDGET;
      default: return gulch_pkg::REC_MISMATCH;
    endcase
  endfunction

  function automatic int record_bank(input int cause);
    return (cause == 3) ? 1 : (cause == 5) ? 2 : 3;
  endfunction

  // Bank records carry a count of 0, so the aggregate count is left alone,
  // and rec_credit is held at 0, so no bank is credited for a record it never sent.
  `define SATURATION_FORCE(SIDE, D) \
    force dut.SIDE.u_credit.hec_drop   = drive_hec[D]; \
    force dut.SIDE.u_credit.drop_push  = drive_push[D]; \
    force dut.SIDE.u_credit.drop_cause = drive_cause[D]; \
    force dut.SIDE.u_credit.drop_hopid = 11'h123; \
    force dut.SIDE.u_credit.drop_size  = 5'd1; \
    force dut.SIDE.u_credit.rec_valid  = drive_rec_valid[D]; \
    force dut.SIDE.u_credit.rec_cause  = {4{drive_rec_cause[D]}}; \
    force dut.SIDE.u_credit.rec_hopid  = {4{11'h123}}; \
    force dut.SIDE.u_credit.rec_count  = '0; \
    force dut.SIDE.u_credit.rec_credit = '0;

  `define SATURATION_RELEASE(SIDE) \
    release dut.SIDE.u_credit.hec_drop; \
    release dut.SIDE.u_credit.drop_push; \
    release dut.SIDE.u_credit.drop_cause; \
    release dut.SIDE.u_credit.drop_hopid; \
    release dut.SIDE.u_credit.drop_size; \
    release dut.SIDE.u_credit.rec_valid; \
    release dut.SIDE.u_credit.rec_cause; \
    release dut.SIDE.u_credit.rec_hopid; \
    release dut.SIDE.u_credit.rec_count; \
    release dut.SIDE.u_credit.rec_credit;

  task automatic idle(input int dir);
    drive_hec[dir]       = 1'b0;
    drive_push[dir]      = 1'b0;
    drive_cause[dir]     = 3'd0;
    drive_rec_valid[dir] = 4'd0;
    drive_rec_cause[dir] = 2'd0;
  endtask

  task automatic take_inputs(input int dir);
    idle(dir);
    if (dir == AB) begin
      `SATURATION_FORCE(u_side_a, 0)
    end else begin
      `SATURATION_FORCE(u_side_b, 1)
    end
    domain_edges(dir, 2);
  endtask

  // A variable released in the time step its forced value changed keeps the
  // old value, so the inputs sit idle for a few edges before the release.
  task automatic give_back_inputs(input int dir);
    idle(dir);
    domain_edges(dir, 4);
    if (dir == AB) begin
      `SATURATION_RELEASE(u_side_a)
    end else begin
      `SATURATION_RELEASE(u_side_b)
    end
    domain_edges(dir, 2);
  endtask

  // exactly count rising edges see a drop
  task automatic drops(input int dir, input int cause, input int count);
    if (count <= 0) return;
    domain_edges(dir, 1);
    #0.1;
    case (cause)
      0: drive_hec[dir] = 1'b1;
      1, 2, 4: begin
        drive_push[dir]  = 1'b1;
        drive_cause[dir] = 3'(cause);
      end
      default: begin
        drive_rec_cause[dir] = record_cause(cause);
        drive_rec_valid[dir] = 4'(1 << record_bank(cause));
      end
    endcase
    domain_edges(dir, count);
    #0.1;
    idle(dir);
    domain_edges(dir, 4);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  function automatic logic rx_ready(input int dir);
    return (dir == AB) ? a_rx_tready : b_rx_tready;
  endfunction

  task automatic wait_resumed(input int dir, input string what);
    int count;
    for (count = 0; count < 2200 && rx_ready(dir) !== 1'b1; count++) domain_edges(dir, 1);
    if (count == 2200) fail($sformatf("%s: domain %s never resumed", what, (dir == AB) ? "A" : "B"));
  endtask

  task automatic power_on();
    logic [31:0] value;
    repeat (8) @(posedge clk_cfg);
    rst_cfg_n = 1'b1;
    #3.3;
    rst_a_n = 1'b1;
    #1.7;
    rst_b_n = 1'b1;
    repeat (8) @(posedge clk_cfg);
    wait_resumed(AB, "power-on");
    wait_resumed(BA, "power-on");
    $asserton(0, dut);
    frame(command_word(0, REG_ID), 32'd0, value);
    if (value !== ID_VALUE) fail($sformatf("ring: ID reads 0x%08h, expected 0x%08h", value, ID_VALUE));
  endtask

  task automatic pulse_reset(input int dir);
    domain_edges(dir, 1);
    #0.3;
    if (dir == AB) rst_a_n = 1'b0;
    else rst_b_n = 1'b0;
    domain_edges(dir, 8);
    #0.1;
    if (dir == AB) rst_a_n = 1'b1;
    else rst_b_n = 1'b1;
    wait_resumed(dir, "reset");
    wait_resumed(1 - dir, "reset");
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  task automatic saturate(input int dir);
    realtime start;
    start = $realtime;
    take_inputs(dir);
    for (int cause = 0; cause < CAUSES; cause++) begin
      drops(dir, cause, LIMIT - 1);
      expect_counter(dir, cause, LIMIT - 1, "below saturation, 65534 drops");
      drops(dir, cause, 1);
      expect_counter(dir, cause, LIMIT, "at saturation, 65535 drops");
      drops(dir, cause, PAST);
      expect_counter(dir, cause, LIMIT, "past saturation, 65551 drops");
      for (int other = 0; other < CAUSES; other++) begin
        if (other != cause)
          expect_counter(dir, other, (other < cause) ? LIMIT : 0,
                         $sformatf("while %s cause %0d was driven", DIR_NAME[dir], cause));
      end
      $display("saturation: %s drop counter %0d (%s) driven past 65535 at %0.1f ns", DIR_NAME[dir], cause,
               CAUSE_NAME[cause], $realtime);
    end
    give_back_inputs(dir);
    $display("saturation: %s counters saturated in %0.1f ns", DIR_NAME[dir], $realtime - start);
  endtask

  task automatic count_again(input int dir);
    take_inputs(dir);
    for (int cause = 0; cause < CAUSES; cause++) drops(dir, cause, AGAIN);
    give_back_inputs(dir);
    expect_direction(dir, AGAIN, $sformatf("%0d drops after the reset of its domain", AGAIN));
  endtask

  task automatic finish_run();
    string names;
    int    failed;
    failed = 0;
    names  = "";
    for (int dir = 0; dir < 2; dir++) begin
      for (int cause = 0; cause < CAUSES; cause++) begin
        if (counter_failed[dir][cause]) begin
          failed++;
          names = {names, (names == "") ? "" : ", ", $sformatf("%s cause %0d (0x%04h)", DIR_NAME[dir], cause,
                                                               counter_address(dir, cause))};
        end
      end
    end
    if (reads != READS) fail($sformatf("bench: %0d counter reads made, %0d planned", reads, READS));
    $display("saturation: %0d counter reads over the ring, %0.1f us simulated", reads, $realtime / 1000.0);
    if (errors == 0) begin
      $display("SATURATION PASS  14 drop counters stop at 0xFFFF, hold it past the limit and clear with their domain");
    end else if (failed == 0) begin
      $display("SATURATION FAIL %0d errors, no counter named", errors);
    end else begin
      $display("SATURATION FAIL %0d errors in %0d of 14 counters: %s", errors, failed, names);
    end
    $finish;
  endtask

  // The design's assertions wait until every reset has reached its registers
  initial $assertoff(0, dut);

  initial begin
    $display("saturation: bench of the 14 drop counters, one drop per cycle at each credit_return");
    power_on();
    expect_direction(AB, 0, "after power-on");
    expect_direction(BA, 0, "after power-on");

    fork
      saturate(AB);
      saturate(BA);
    join
    expect_direction(AB, LIMIT, "all counters saturated");
    expect_direction(BA, LIMIT, "all counters saturated");

    pulse_reset(AB);
    expect_direction(AB, 0, "after the reset of domain A");
    expect_direction(BA, LIMIT, "after the reset of domain A");
    count_again(AB);

    pulse_reset(BA);
    expect_direction(BA, 0, "after the reset of domain B");
    expect_direction(AB, AGAIN, "after the reset of domain B");
    count_again(BA);

    finish_run();
  end

  initial begin
    #2_000_000;
    $fatal(1, "SATURATION FAIL watchdog: still running at %0.1f ns", $realtime);
  end

endmodule
