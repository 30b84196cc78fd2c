// ============================================================================
// mutant98_flush.sv  Crossing bank under the top's reset control
// ============================================================================

module mutant98_flush
  import gulch_pkg::*;
#(
  parameter int PATHS = 8
) (
  // clocks, pins and the reset controls' free inputs
  input  logic         clk_a,
  input  logic         clk_b,
  input  logic         rst_a_n,
  input  logic         rst_b_n,
  input  logic         a_side_idle,
  input  logic         b_side_idle,
  input  logic         a_peer_ack_free,
  input  logic         b_peer_ack_free,

  // free bank inputs, clk_a side
  input  logic         a_wr_valid,
  input  logic         a_wr_first,
  input  logic         a_wr_last,
  input  logic         a_wr_error,
  input  logic [127:0] a_wr_data,
  input  logic [4:0]   a_wr_slot,
  input  logic [4:0]   a_wr_size,
  input  logic [10:0]  a_wr_src_hopid,
  input  logic [10:0]  a_wr_out_hopid,
  input  logic [6:0]   a_wr_base,
  input  logic [7:0]   a_wr_budget,
  input  logic         a_wr_tsync,
  input  logic         a_rec_credit,
  input  logic         a_push_credit,
  input  logic [4:0]   a_stat_slot,

  // free bank inputs, clk_b side
  input  logic         b_wr_valid,
  input  logic         b_wr_first,
  input  logic         b_wr_last,
  input  logic         b_wr_error,
  input  logic [127:0] b_wr_data,
  input  logic [4:0]   b_wr_slot,
  input  logic [4:0]   b_wr_size,
  input  logic [10:0]  b_wr_src_hopid,
  input  logic [10:0]  b_wr_out_hopid,
  input  logic [6:0]   b_wr_base,
  input  logic [7:0]   b_wr_budget,
  input  logic         b_wr_tsync,
  input  logic         b_rec_credit,
  input  logic         b_push_credit,
  input  logic [4:0]   b_stat_slot
);

  // edges of a clock from power-on until the writer's reset follows the pin
  localparam int SETTLE_EDGES  = 3;
  localparam int OVERLAP_EDGES = 4;
  localparam int PIN_LOW_EDGES = 3;

  // ==========================================================================
  // Declarations
  // ==========================================================================

  logic a_rst_n;
  logic a_req;
  logic a_ack;
  logic a_flush;
  logic a_clear;
  logic a_peer_ack;

  logic b_rst_n;
  logic b_req;
  logic b_ack;
  logic b_flush;
  logic b_clear;
  logic b_peer_ack;

  // ==========================================================================
  // Clocks of the cover
  // ==========================================================================

  // The cover runs both clocks at the ratio of the release clocks. This only
  // narrows the traces, so an end of a late flush reached here is reached
  // with free clocks too, and the search then ends in minutes, not at the
  // time limit.
`ifdef FLUSH_COVER
  flush_clocks u_clocks (
    .clk_a (clk_a),
    .clk_b (clk_b)
  );
`endif

  // ==========================================================================
  // Reset pins
  // ==========================================================================

  // Both domains start in reset, and neither pin is released before its own
  // clock has had four edges after the other clock's third. The peer's reset
  // is then seen while the own reset still holds, which clears the
  // acknowledge that has no reset of its own. Without that overlap a stale
  // acknowledge lets one side clear before the other has flushed.
  logic [1:0] a_edges = '0;
  logic [1:0] b_edges = '0;
  logic [2:0] a_overlap_edges = '0;
  logic [2:0] b_overlap_edges = '0;
  logic       power_on;

  always_ff @(posedge clk_a) begin
    if (a_edges != 2'(SETTLE_EDGES)) begin
      a_edges <= a_edges + 2'd1;
    end
    if (b_edges == 2'(SETTLE_EDGES) && a_overlap_edges != 3'(OVERLAP_EDGES)) begin
      a_overlap_edges <= a_overlap_edges + 3'd1;
    end
  end

  always_ff @(posedge clk_b) begin
    if (b_edges != 2'(SETTLE_EDGES)) begin
      b_edges <= b_edges + 2'd1;
    end
    if (a_edges == 2'(SETTLE_EDGES) && b_overlap_edges != 3'(OVERLAP_EDGES)) begin
      b_overlap_edges <= b_overlap_edges + 3'd1;
    end
  end

  // The short build holds the pins only for the first edges of each clock.
`ifdef FLUSH_SHORT_START
  assign power_on = a_edges != 2'(SETTLE_EDGES) || b_edges != 2'(SETTLE_EDGES);
`else
  assign power_on = a_overlap_edges != 3'(OVERLAP_EDGES) || b_overlap_edges != 3'(OVERLAP_EDGES);
`endif

  always_comb begin
    if (power_on) begin
      assume (!rst_a_n);
      assume (!rst_b_n);
    end
  end

  // A pin that falls stays low for three edges of its own clock. The fall is
  // caught by a flop set through the pin itself, since a shorter pulse would
  // still reach the synchronizer's asynchronous capture.
  logic [1:0] clocks;
  logic [1:0] pins_n;

  assign clocks = {clk_b, clk_a};
  assign pins_n = {rst_b_n, rst_a_n};

  for (genvar side = 0; side < 2; side++) begin : g_pin
    logic       fell;
    logic [1:0] low_edges = '0;

    always_ff @(posedge clocks[side] or negedge pins_n[side]) begin
      if (!pins_n[side]) begin
        fell <= 1'b1;
      end else begin
        fell <= 1'b0;
      end
    end

    always_ff @(posedge clocks[side]) begin
      if (pins_n[side]) begin
        low_edges <= '0;
      end else if (low_edges != 2'(PIN_LOW_EDGES)) begin
        low_edges <= low_edges + 2'd1;
      end
    end

    always_comb begin
      if (fell && low_edges != 2'(PIN_LOW_EDGES)) begin
        assume (!pins_n[side]);
      end
    end
  end

  // ==========================================================================
  // Reset control of each domain, wired as in the top
  // ==========================================================================

  // The open build cuts the acknowledge that each side sees from its peer
  // and leaves it free, which drops the handshake's ordering of the clears.
`ifdef FLUSH_OPEN
  assign a_peer_ack = a_peer_ack_free;
  assign b_peer_ack = b_peer_ack_free;
`else
  assign a_peer_ack = b_ack;
  assign b_peer_ack = a_ack;
`endif

  reset_control u_a_reset (
    .clk              (clk_a),
    .rst_pin_n        (rst_a_n),
    .scan_mode        (1'b0),
    .rst_early_n      (),
    .rst_n            (a_rst_n),
    .peer_rst_n_async (b_rst_n),
    .peer_req_async   (b_req),
    .peer_ack_async   (a_peer_ack),
    .req              (a_req),
    .ack              (a_ack),
    .side_idle        (a_side_idle),
    .bank_flush       (a_flush),
    .bank_clear       (a_clear),
    .recovering       (),
    .run              (),
    .run_next         ()
  );

  reset_control u_b_reset (
    .clk              (clk_b),
    .rst_pin_n        (rst_b_n),
    .scan_mode        (1'b0),
    .rst_early_n      (),
    .rst_n            (b_rst_n),
    .peer_rst_n_async (a_rst_n),
    .peer_req_async   (a_req),
    .peer_ack_async   (b_peer_ack),
    .req              (b_req),
    .ack              (b_ack),
    .side_idle        (b_side_idle),
    .bank_flush       (b_flush),
    .bank_clear       (b_clear),
    .recovering       (),
    .run              (),
    .run_next         ()
  );

  // ==========================================================================
  // Bank
  // ==========================================================================

  crossing_bank #(
    .PATHS (PATHS)
  ) u_bank (
    .clk_a          (clk_a),
    .a_rst_n        (a_rst_n),
    .a_flush        (a_flush),
    .a_clear        (a_clear),
    .a_flush_idle   (),
    .a_wr_valid     (a_wr_valid),
    .a_wr_first     (a_wr_first),
    .a_wr_last      (a_wr_last),
    .a_wr_error     (a_wr_error),
    .a_wr_data      (a_wr_data),
    .a_wr_slot      (a_wr_slot),
    .a_wr_size      (a_wr_size),
    .a_wr_src_hopid (a_wr_src_hopid),
    .a_wr_out_hopid (a_wr_out_hopid),
    .a_wr_base      (a_wr_base),
    .a_wr_budget    (a_wr_budget),
    .a_wr_tsync     (a_wr_tsync),
    .a_rec_valid    (),
    .a_rec_hopid    (),
    .a_rec_count    (),
    .a_rec_cause    (),
    .a_rec_credit   (a_rec_credit),
    .a_drop_hold    (),
    .a_push_valid   (),
    .a_push_first   (),
    .a_push_last    (),
    .a_push_data    (),
    .a_push_hopid   (),
    .a_push_tsync   (),
    .a_push_credit  (a_push_credit),
    .a_stat_slot    (a_stat_slot),
    .a_stat         (),
    .clk_b          (clk_b),
    .b_rst_n        (b_rst_n),
    .b_flush        (b_flush),
    .b_clear        (b_clear),
    .b_flush_idle   (),
    .b_wr_valid     (b_wr_valid),
    .b_wr_first     (b_wr_first),
    .b_wr_last      (b_wr_last),
    .b_wr_error     (b_wr_error),
    .b_wr_data      (b_wr_data),
    .b_wr_slot      (b_wr_slot),
    .b_wr_size      (b_wr_size),
    .b_wr_src_hopid (b_wr_src_hopid),
    .b_wr_out_hopid (b_wr_out_hopid),
    .b_wr_base      (b_wr_base),
    .b_wr_budget    (b_wr_budget),
    .b_wr_tsync     (b_wr_tsync),
    .b_rec_valid    (),
    .b_rec_hopid    (),
    .b_rec_count    (),
    .b_rec_cause    (),
    .b_rec_credit   (b_rec_credit),
    .b_drop_hold    (),
    .b_push_valid   (),
    .b_push_first   (),
    .b_push_last    (),
    .b_push_data    (),
    .b_push_hopid   (),
    .b_push_tsync   (),
    .b_push_credit  (b_push_credit),
    .b_stat_slot    (b_stat_slot),
    .b_stat         (),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (2'b00),
    .scan_out       ()
  );

  // ==========================================================================
  // Zero flags of the crossed counts
  // ==========================================================================

  // dir is the direction, src and dst the writer's and the reader's side
  `define FLUSH_QUIET(dir, src, dst) \
    count_quiet #( \
      .PATHS (PATHS) \
    ) u_``dir``_quiet ( \
      .source_clk         (clk_``src), \
      .source_clear       (u_bank.``src``_clear_q), \
      .source_late        (u_bank.u_``dir``_writer.flush_late), \
      .commit             (u_bank.u_``dir``_writer.commit), \
      .packet_count       (u_bank.u_``dir``_writer.packet_count), \
      .packet_source_gray (u_bank.u_``dir``_packet_sync.gray), \
      .beat_stage1        (u_bank.u_``dir``_beat_sync.u_sync.stage1), \
      .beat_stage2        (u_bank.u_``dir``_beat_sync.u_sync.stage2), \
      .dest_clk           (clk_``dst), \
      .dest_clear         (u_bank.``dst``_clear_q), \
      .available          (|u_bank.u_``dir``_reader.available), \
      .read               (u_bank.u_``dir``_reader.read), \
      .read_count         (u_bank.u_``dir``_reader.read_count), \
      .beat_count         (u_bank.u_``dir``_reader.beat_count), \
      .beat_source_gray   (u_bank.u_``dir``_beat_sync.gray), \
      .packet_stage1      (u_bank.u_``dir``_packet_sync.u_sync.stage1), \
      .packet_stage2      (u_bank.u_``dir``_packet_sync.u_sync.stage2) \
    );

  `FLUSH_QUIET(ab, a, b)
  `FLUSH_QUIET(ba, b, a)

  `undef FLUSH_QUIET

  // ==========================================================================
  // Flush assumptions of the miter at both writers
  // ==========================================================================

  `define FLUSH_CHECK(dir, src) \
    flush_check #( \
      .PATHS (PATHS) \
    ) u_``dir``_check ( \
      .clk       (clk_``src), \
      .settled   (``src``_edges == 2'(SETTLE_EDGES)), \
      .rst_n     (u_bank.u_``dir``_writer.rst_n), \
      .late      (u_bank.u_``dir``_writer.flush_late), \
      .late_next (u_bank.u_``dir``_writer.flush_delay[0]), \
      .clear     (u_bank.u_``dir``_writer.clear), \
      .beat_gray (u_bank.u_``dir``_writer.beat_gray) \
    );

  `FLUSH_CHECK(ab, a)
  `FLUSH_CHECK(ba, b)

  `undef FLUSH_CHECK

endmodule
