// ============================================================================
// crossing_bank.sv  Two-direction crossing bank partition
// ============================================================================

module crossing_bank
  import gulch_pkg::*;
#(
  parameter int PATHS = BUILD_PATHS
) (
  // clk_a side
  input  logic         clk_a,
  input  logic         a_rst_n,
  input  logic         a_flush,
  input  logic         a_clear,
  output logic         a_flush_idle,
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
  output logic         a_rec_valid,
  output logic [10:0]  a_rec_hopid,
  output logic [7:0]   a_rec_count,
  output logic [1:0]   a_rec_cause,
  input  logic         a_rec_credit,
  output logic         a_drop_hold,
  output logic         a_push_valid,
  output logic         a_push_first,
  output logic         a_push_last,
  output logic [127:0] a_push_data,
  output logic [10:0]  a_push_hopid,
  output logic         a_push_tsync,
  input  logic         a_push_credit,
  input  logic [4:0]   a_stat_slot,
  output logic [1:0]   a_stat,

  // clk_b side
  input  logic         clk_b,
  input  logic         b_rst_n,
  input  logic         b_flush,
  input  logic         b_clear,
  output logic         b_flush_idle,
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
  output logic         b_rec_valid,
  output logic [10:0]  b_rec_hopid,
  output logic [7:0]   b_rec_count,
  output logic [1:0]   b_rec_cause,
  input  logic         b_rec_credit,
  output logic         b_drop_hold,
  output logic         b_push_valid,
  output logic         b_push_first,
  output logic         b_push_last,
  output logic [127:0] b_push_data,
  output logic [10:0]  b_push_hopid,
  output logic         b_push_tsync,
  input  logic         b_push_credit,
  input  logic [4:0]   b_stat_slot,
  output logic [1:0]   b_stat,

  // scan
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out
);

  if (PATHS < 8 || PATHS > 24) begin : g_paths_range
    $error("crossing_bank: PATHS must lie in 8..24");
  end

  // ==========================================================================
  // Declarations
  // ==========================================================================

  logic                   a_reset_n;
  logic                   a_flush_q;
  logic                   a_clear_q;
  logic                   a_rec_credit_q;
  logic                   a_push_credit_q;
  logic [4:0]             a_stat_slot_q;
  logic [PATHS-1:0]       a_stat_hit;

  logic                   b_reset_n;
  logic                   b_flush_q;
  logic                   b_clear_q;
  logic                   b_rec_credit_q;
  logic                   b_push_credit_q;
  logic [4:0]             b_stat_slot_q;
  logic [PATHS-1:0]       b_stat_hit;

  // AB direction, written on clk_a and read on clk_b
  logic                   ab_write;
  logic [6:0]             ab_write_addr;
  logic [127:0]           ab_write_data;
  logic                   ab_read;
  logic [6:0]             ab_read_addr;
  logic [127:0]           ab_read_data;
  logic [PATHS-1:0][7:0]  ab_packet_count;
  logic [PATHS-1:0][7:0]  ab_packet_gray;
  logic [PATHS-1:0][7:0]  ab_packet_source_gray;
  logic [PATHS-1:0][7:0]  ab_beat_count;
  logic [PATHS-1:0][7:0]  ab_beat_gray;
  logic [PATHS-1:0][7:0]  ab_beat_source_gray;
  logic [PATHS-1:0]       ab_beat_read;
  logic [PATHS-1:0][10:0] ab_out_hopid;
  logic [PATHS-1:0]       ab_tsync;
  logic [PATHS-1:0][6:0]  ab_base;
  logic [PATHS-1:0][7:0]  ab_budget;
  logic [PATHS-1:0]       ab_restart;
  logic [PATHS-1:0][7:0]  ab_pending;
  logic [PATHS-1:0]       ab_pending_valid;
  logic [PATHS-1:0]       ab_pending_valid_next;
  logic [PATHS-1:0][10:0] ab_src_hopid;
  logic [PATHS-1:0]       ab_take;
  logic                   ab_drop_valid;
  logic [10:0]            ab_drop_hopid;
  logic [4:0]             ab_drop_count;
  logic [1:0]             ab_drop_cause;
  logic                   ab_writer_stat;
  logic                   ab_writer_idle;
  logic                   ab_credit_idle;
  logic                   ab_reader_stat;
  logic                   ab_reader_idle;

  // BA direction, written on clk_b and read on clk_a
  logic                   ba_write;
  logic [6:0]             ba_write_addr;
  logic [127:0]           ba_write_data;
  logic                   ba_read;
  logic [6:0]             ba_read_addr;
  logic [127:0]           ba_read_data;
  logic [PATHS-1:0][7:0]  ba_packet_count;
  logic [PATHS-1:0][7:0]  ba_packet_gray;
  logic [PATHS-1:0][7:0]  ba_packet_source_gray;
  logic [PATHS-1:0][7:0]  ba_beat_count;
  logic [PATHS-1:0][7:0]  ba_beat_gray;
  logic [PATHS-1:0][7:0]  ba_beat_source_gray;
  logic [PATHS-1:0]       ba_beat_read;
  logic [PATHS-1:0][10:0] ba_out_hopid;
  logic [PATHS-1:0]       ba_tsync;
  logic [PATHS-1:0][6:0]  ba_base;
  logic [PATHS-1:0][7:0]  ba_budget;
  logic [PATHS-1:0]       ba_restart;
  logic [PATHS-1:0][7:0]  ba_pending;
  logic [PATHS-1:0]       ba_pending_valid;
  logic [PATHS-1:0]       ba_pending_valid_next;
  logic [PATHS-1:0][10:0] ba_src_hopid;
  logic [PATHS-1:0]       ba_take;
  logic                   ba_drop_valid;
  logic [10:0]            ba_drop_hopid;
  logic [4:0]             ba_drop_count;
  logic [1:0]             ba_drop_cause;
  logic                   ba_writer_stat;
  logic                   ba_writer_idle;
  logic                   ba_credit_idle;
  logic                   ba_reader_stat;
  logic                   ba_reader_idle;

  // ==========================================================================
  // Boundary registers, clk_a side
  // ==========================================================================

  always_ff @(posedge clk_a) begin
    a_reset_n     <= a_rst_n;
    a_flush_q     <= a_flush;
    a_clear_q     <= a_clear;
    a_stat_slot_q <= a_stat_slot;
  end

  always_ff @(posedge clk_a) begin
    if (!a_reset_n) begin
      a_rec_credit_q  <= 1'b0;
      a_push_credit_q <= 1'b0;
      a_stat          <= '0;
      a_flush_idle    <= 1'b0;
    end else begin
      a_rec_credit_q  <= a_rec_credit;
      a_push_credit_q <= a_push_credit;
      a_stat          <= {ba_reader_stat, ab_writer_stat};
      a_flush_idle    <= ab_writer_idle & ab_credit_idle & ba_reader_idle;
    end
  end

  always_comb begin
    for (int slot = 0; slot < PATHS; slot++) begin
      a_stat_hit[slot] = (a_stat_slot_q == 5'(slot));
    end
  end

  // ==========================================================================
  // Boundary registers, clk_b side
  // ==========================================================================

  always_ff @(posedge clk_b) begin
    b_reset_n     <= b_rst_n;
    b_flush_q     <= b_flush;
    b_clear_q     <= b_clear;
    b_stat_slot_q <= b_stat_slot;
  end

  always_ff @(posedge clk_b) begin
    if (!b_reset_n) begin
      b_rec_credit_q  <= 1'b0;
      b_push_credit_q <= 1'b0;
      b_stat          <= '0;
      b_flush_idle    <= 1'b0;
    end else begin
      b_rec_credit_q  <= b_rec_credit;
      b_push_credit_q <= b_push_credit;
      b_stat          <= {ab_reader_stat, ba_writer_stat};
      b_flush_idle    <= ba_writer_idle & ba_credit_idle & ab_reader_idle;
    end
  end

  always_comb begin
    for (int slot = 0; slot < PATHS; slot++) begin
      b_stat_hit[slot] = (b_stat_slot_q == 5'(slot));
    end
  end

  // ==========================================================================
  // AB direction
  // ==========================================================================

  bank_writer #(
    .PATHS (PATHS)
  ) u_ab_writer (
    .clk                (clk_a),
    .rst_n              (a_reset_n),
    .flush              (a_flush_q),
    .clear              (a_clear_q),
    .wr_valid           (a_wr_valid),
    .wr_first           (a_wr_first),
    .wr_last            (a_wr_last),
    .wr_error           (a_wr_error),
    .wr_data            (a_wr_data),
    .wr_slot            (a_wr_slot),
    .wr_size            (a_wr_size),
    .wr_src_hopid       (a_wr_src_hopid),
    .wr_out_hopid       (a_wr_out_hopid),
    .wr_base            (a_wr_base),
    .wr_budget          (a_wr_budget),
    .wr_tsync           (a_wr_tsync),
    .buffer_write       (ab_write),
    .buffer_addr        (ab_write_addr),
    .buffer_data        (ab_write_data),
    .packet_count       (ab_packet_count),
    .beat_gray          (ab_beat_gray),
    .slot_out_hopid     (ab_out_hopid),
    .slot_tsync         (ab_tsync),
    .slot_base          (ab_base),
    .slot_budget        (ab_budget),
    .slot_restart       (ab_restart),
    .drop_valid         (ab_drop_valid),
    .drop_hopid         (ab_drop_hopid),
    .drop_count         (ab_drop_count),
    .drop_cause         (ab_drop_cause),
    .pending            (ab_pending),
    .pending_valid      (ab_pending_valid),
    .pending_valid_next (ab_pending_valid_next),
    .slot_src_hopid     (ab_src_hopid),
    .take               (ab_take),
    .stat_hit           (a_stat_hit),
    .stat_idle          (ab_writer_stat),
    .idle               (ab_writer_idle)
  );

  bank_credit #(
    .PATHS (PATHS)
  ) u_ab_credit (
    .clk                (clk_a),
    .rst_n              (a_reset_n),
    .drop_valid         (ab_drop_valid),
    .drop_hopid         (ab_drop_hopid),
    .drop_count         (ab_drop_count),
    .drop_cause         (ab_drop_cause),
    .pending            (ab_pending),
    .pending_valid      (ab_pending_valid),
    .pending_valid_next (ab_pending_valid_next),
    .slot_src_hopid     (ab_src_hopid),
    .take               (ab_take),
    .rec_valid          (a_rec_valid),
    .rec_hopid          (a_rec_hopid),
    .rec_count          (a_rec_count),
    .rec_cause          (a_rec_cause),
    .rec_credit         (a_rec_credit_q),
    .drop_hold          (a_drop_hold),
    .idle               (ab_credit_idle)
  );

  pointer_sync #(
    .COUNT (PATHS),
    .WIDTH (8)
  ) u_ab_packet_sync (
    .source_clk   (clk_a),
    .source_rst_n (a_reset_n),
    .source_clear (a_clear_q),
    .source_count (ab_packet_count),
    .source_gray  (ab_packet_source_gray),
    .dest_clk     (clk_b),
    .dest_gray    (ab_packet_gray)
  );

  pointer_sync #(
    .COUNT (PATHS),
    .WIDTH (8)
  ) u_ab_beat_sync (
    .source_clk   (clk_b),
    .source_rst_n (b_reset_n),
    .source_clear (b_clear_q),
    .source_count (ab_beat_count),
    .source_gray  (ab_beat_source_gray),
    .dest_clk     (clk_a),
    .dest_gray    (ab_beat_gray)
  );

  sram_buffer u_ab_buffer (
    .write_clk    (clk_a),
    .write_enable (ab_write),
    .write_addr   (ab_write_addr),
    .write_data   (ab_write_data),
    .read_clk     (clk_b),
    .read_enable  (ab_read),
    .read_addr    (ab_read_addr),
    .read_data    (ab_read_data)
  );

  bank_reader #(
    .PATHS (PATHS)
  ) u_ab_reader (
    .clk            (clk_b),
    .rst_n          (b_reset_n),
    .flush          (b_flush_q),
    .clear          (b_clear_q),
    .buffer_read    (ab_read),
    .buffer_addr    (ab_read_addr),
    .buffer_data    (ab_read_data),
    .packet_gray    (ab_packet_gray),
    .beat_count     (ab_beat_count),
    .beat_read      (ab_beat_read),
    .slot_out_hopid (ab_out_hopid),
    .slot_tsync     (ab_tsync),
    .slot_base      (ab_base),
    .slot_budget    (ab_budget),
    .slot_restart   (ab_restart),
    .push_valid     (b_push_valid),
    .push_first     (b_push_first),
    .push_last      (b_push_last),
    .push_data      (b_push_data),
    .push_hopid     (b_push_hopid),
    .push_tsync     (b_push_tsync),
    .push_credit    (b_push_credit_q),
    .stat_slot      (b_stat_slot_q),
    .stat_hit       (b_stat_hit),
    .stat_drained   (ab_reader_stat),
    .idle           (ab_reader_idle)
  );

  // ==========================================================================
  // BA direction
  // ==========================================================================

  bank_writer #(
    .PATHS (PATHS)
  ) u_ba_writer (
    .clk                (clk_b),
    .rst_n              (b_reset_n),
    .flush              (b_flush_q),
    .clear              (b_clear_q),
    .wr_valid           (b_wr_valid),
    .wr_first           (b_wr_first),
    .wr_last            (b_wr_last),
    .wr_error           (b_wr_error),
    .wr_data            (b_wr_data),
    .wr_slot            (b_wr_slot),
    .wr_size            (b_wr_size),
    .wr_src_hopid       (b_wr_src_hopid),
    .wr_out_hopid       (b_wr_out_hopid),
    .wr_base            (b_wr_base),
    .wr_budget          (b_wr_budget),
    .wr_tsync           (b_wr_tsync),
    .buffer_write       (ba_write),
    .buffer_addr        (ba_write_addr),
    .buffer_data        (ba_write_data),
    .packet_count       (ba_packet_count),
    .beat_gray          (ba_beat_gray),
    .slot_out_hopid     (ba_out_hopid),
    .slot_tsync         (ba_tsync),
    .slot_base          (ba_base),
    .slot_budget        (ba_budget),
    .slot_restart       (ba_restart),
    .drop_valid         (ba_drop_valid),
    .drop_hopid         (ba_drop_hopid),
    .drop_count         (ba_drop_count),
    .drop_cause         (ba_drop_cause),
    .pending            (ba_pending),
    .pending_valid      (ba_pending_valid),
    .pending_valid_next (ba_pending_valid_next),
    .slot_src_hopid     (ba_src_hopid),
    .take               (ba_take),
    .stat_hit           (b_stat_hit),
    .stat_idle          (ba_writer_stat),
    .idle               (ba_writer_idle)
  );

  bank_credit #(
    .PATHS (PATHS)
  ) u_ba_credit (
    .clk                (clk_b),
    .rst_n              (b_reset_n),
    .drop_valid         (ba_drop_valid),
    .drop_hopid         (ba_drop_hopid),
    .drop_count         (ba_drop_count),
    .drop_cause         (ba_drop_cause),
    .pending            (ba_pending),
    .pending_valid      (ba_pending_valid),
    .pending_valid_next (ba_pending_valid_next),
    .slot_src_hopid     (ba_src_hopid),
    .take               (ba_take),
    .rec_valid          (b_rec_valid),
    .rec_hopid          (b_rec_hopid),
    .rec_count          (b_rec_count),
    .rec_cause          (b_rec_cause),
    .rec_credit         (b_rec_credit_q),
    .drop_hold          (b_drop_hold),
    .idle               (ba_credit_idle)
  );

  pointer_sync #(
    .COUNT (PATHS),
    .WIDTH (8)
  ) u_ba_packet_sync (
    .source_clk   (clk_b),
    .source_rst_n (b_reset_n),
    .source_clear (b_clear_q),
    .source_count (ba_packet_count),
    .source_gray  (ba_packet_source_gray),
    .dest_clk     (clk_a),
    .dest_gray    (ba_packet_gray)
  );

  pointer_sync #(
    .COUNT (PATHS),
    .WIDTH (8)
  ) u_ba_beat_sync (
    .source_clk   (clk_a),
    .source_rst_n (a_reset_n),
    .source_clear (a_clear_q),
    .source_count (ba_beat_count),
    .source_gray  (ba_beat_source_gray),
    .dest_clk     (clk_b),
    .dest_gray    (ba_beat_gray)
  );

  sram_buffer u_ba_buffer (
    .write_clk    (clk_b),
    .write_enable (ba_write),
    .write_addr   (ba_write_addr),
    .write_data   (ba_write_data),
    .read_clk     (clk_a),
    .read_enable  (ba_read),
    .read_addr    (ba_read_addr),
    .read_data    (ba_read_data)
  );

  bank_reader #(
    .PATHS (PATHS)
  ) u_ba_reader (
    .clk            (clk_a),
    .rst_n          (a_reset_n),
    .flush          (a_flush_q),
    .clear          (a_clear_q),
    .buffer_read    (ba_read),
    .buffer_addr    (ba_read_addr),
    .buffer_data    (ba_read_data),
    .packet_gray    (ba_packet_gray),
    .beat_count     (ba_beat_count),
    .beat_read      (ba_beat_read),
    .slot_out_hopid (ba_out_hopid),
    .slot_tsync     (ba_tsync),
    .slot_base      (ba_base),
    .slot_budget    (ba_budget),
    .slot_restart   (ba_restart),
    .push_valid     (a_push_valid),
    .push_first     (a_push_first),
    .push_last      (a_push_last),
    .push_data      (a_push_data),
    .push_hopid     (a_push_hopid),
    .push_tsync     (a_push_tsync),
    .push_credit    (a_push_credit_q),
    .stat_slot      (a_stat_slot_q),
    .stat_hit       (a_stat_hit),
    .stat_drained   (ba_reader_stat),
    .idle           (ba_reader_idle)
  );

  // ==========================================================================
  // Credit return, destination side
  // ==========================================================================

  // A beat read from slot s at one edge is in that slot's Gray beat register
  // from the next edge, seen here two edges after the read. The source side
  // is checked in the writer and in the record arbitration. The packet
  // counts are checked the same way, one edge after the count.
  function automatic logic [7:0] gray_to_binary(input logic [7:0] gray);
    logic [7:0] binary;
    for (int index = 0; index < 8; index++) begin
      binary[index] = ^(gray >> index);
    end
    return binary;
  endfunction

  for (genvar slot = 0; slot < PATHS; slot++) begin : g_return_check
    assert property (@(posedge clk_b) disable iff (b_reset_n !== 1'b1)
      $past(ab_beat_read[slot], 2) && !$past(b_clear_q, 2) && !$past(b_clear_q, 1)
      |-> gray_to_binary(ab_beat_source_gray[slot]) == $past(ab_beat_count[slot], 2) + 8'd1);
    assert property (@(posedge clk_a) disable iff (a_reset_n !== 1'b1)
      $past(ba_beat_read[slot], 2) && !$past(a_clear_q, 2) && !$past(a_clear_q, 1)
      |-> gray_to_binary(ba_beat_source_gray[slot]) == $past(ba_beat_count[slot], 2) + 8'd1);
    assert property (@(posedge clk_a) disable iff (a_reset_n !== 1'b1)
      !$past(a_clear_q) && !$isunknown($past(ab_packet_count[slot]))
      |-> gray_to_binary(ab_packet_source_gray[slot]) == $past(ab_packet_count[slot]));
    assert property (@(posedge clk_b) disable iff (b_reset_n !== 1'b1)
      !$past(b_clear_q) && !$isunknown($past(ba_packet_count[slot]))
      |-> gray_to_binary(ba_packet_source_gray[slot]) == $past(ba_packet_count[slot]));
  end

  // ==========================================================================
  // Scan
  // ==========================================================================

  // Chains are stitched in the layout, so the outputs stay low here.
  logic unused_scan;

  assign unused_scan = scan_en ^ scan_mode ^ (^scan_in);
  assign scan_out    = 2'b00;

endmodule
