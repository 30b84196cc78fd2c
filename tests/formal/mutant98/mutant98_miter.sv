// ============================================================================
// mutant98_miter.sv  Writer against its seen-hold mutant, equal outputs
// ============================================================================

module mutant98_miter
  import gulch_pkg::*;
#(
  parameter int PATHS = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   flush,
  input  logic                   clear,
  input  logic                   wr_valid,
  input  logic                   wr_first,
  input  logic                   wr_last,
  input  logic                   wr_error,
  input  logic [127:0]           wr_data,
  input  logic [4:0]             wr_slot,
  input  logic [4:0]             wr_size,
  input  logic [10:0]            wr_src_hopid,
  input  logic [10:0]            wr_out_hopid,
  input  logic [6:0]             wr_base,
  input  logic [7:0]             wr_budget,
  input  logic                   wr_tsync,
  input  logic [PATHS-1:0][7:0]  beat_gray,
  input  logic [PATHS-1:0]       take,
  input  logic [PATHS-1:0]       stat_hit
);

  // ==========================================================================
  // Two writers on the same inputs
  // ==========================================================================

  typedef struct packed {
    logic                   buffer_write;
    logic [6:0]             buffer_addr;
    logic [127:0]           buffer_data;
    logic [PATHS-1:0][7:0]  packet_count;
    logic [PATHS-1:0][10:0] slot_out_hopid;
    logic [PATHS-1:0]       slot_tsync;
    logic [PATHS-1:0][6:0]  slot_base;
    logic [PATHS-1:0][7:0]  slot_budget;
    logic [PATHS-1:0]       slot_restart;
    logic                   drop_valid;
    logic [10:0]            drop_hopid;
    logic [4:0]             drop_count;
    logic [1:0]             drop_cause;
    logic [PATHS-1:0][7:0]  pending;
    logic [PATHS-1:0]       pending_valid;
    logic [PATHS-1:0]       pending_valid_next;
    logic [PATHS-1:0][10:0] slot_src_hopid;
    logic                   stat_idle;
    logic                   idle;
  } writer_outputs_t;

  writer_outputs_t gold;
  writer_outputs_t gate;

  bank_writer #(
    .PATHS (PATHS)
  ) u_gold (
    .clk, .rst_n, .flush, .clear,
    .wr_valid, .wr_first, .wr_last, .wr_error, .wr_data, .wr_slot, .wr_size,
    .wr_src_hopid, .wr_out_hopid, .wr_base, .wr_budget, .wr_tsync,
    .buffer_write       (gold.buffer_write),
    .buffer_addr        (gold.buffer_addr),
    .buffer_data        (gold.buffer_data),
    .packet_count       (gold.packet_count),
    .beat_gray,
    .slot_out_hopid     (gold.slot_out_hopid),
    .slot_tsync         (gold.slot_tsync),
    .slot_base          (gold.slot_base),
    .slot_budget        (gold.slot_budget),
    .slot_restart       (gold.slot_restart),
    .drop_valid         (gold.drop_valid),
    .drop_hopid         (gold.drop_hopid),
    .drop_count         (gold.drop_count),
    .drop_cause         (gold.drop_cause),
    .pending            (gold.pending),
    .pending_valid      (gold.pending_valid),
    .pending_valid_next (gold.pending_valid_next),
    .slot_src_hopid     (gold.slot_src_hopid),
    .take,
    .stat_hit,
    .stat_idle          (gold.stat_idle),
    .idle               (gold.idle)
  );

  bank_writer_gate #(
    .PATHS (PATHS)
  ) u_gate (
    .clk, .rst_n, .flush, .clear,
    .wr_valid, .wr_first, .wr_last, .wr_error, .wr_data, .wr_slot, .wr_size,
    .wr_src_hopid, .wr_out_hopid, .wr_base, .wr_budget, .wr_tsync,
    .buffer_write       (gate.buffer_write),
    .buffer_addr        (gate.buffer_addr),
    .buffer_data        (gate.buffer_data),
    .packet_count       (gate.packet_count),
    .beat_gray,
    .slot_out_hopid     (gate.slot_out_hopid),
    .slot_tsync         (gate.slot_tsync),
    .slot_base          (gate.slot_base),
    .slot_budget        (gate.slot_budget),
    .slot_restart       (gate.slot_restart),
    .drop_valid         (gate.drop_valid),
    .drop_hopid         (gate.drop_hopid),
    .drop_count         (gate.drop_count),
    .drop_cause         (gate.drop_cause),
    .pending            (gate.pending),
    .pending_valid      (gate.pending_valid),
    .pending_valid_next (gate.pending_valid_next),
    .slot_src_hopid     (gate.slot_src_hopid),
    .take,
    .stat_hit,
    .stat_idle          (gate.stat_idle),
    .idle               (gate.idle)
  );

  // ==========================================================================
  // State of the two writers
  // ==========================================================================

  // Every register of the writer except seen, which is the mutated one
  typedef struct packed {
    logic [1:0]             flush_delay;
    logic                   b0_valid;
    logic                   b0_first;
    logic                   b0_last;
    logic                   b0_error;
    logic [127:0]           b0_data;
    logic [4:0]             b0_slot;
    logic [4:0]             b0_size;
    logic [10:0]            b0_src_hopid;
    logic [10:0]            b0_out_hopid;
    logic [6:0]             b0_base;
    logic [7:0]             b0_budget;
    logic                   b0_tsync;
    logic                   b1_valid;
    logic                   b1_first;
    logic                   b1_last;
    logic                   b1_error;
    logic [127:0]           b1_data;
    logic [4:0]             b1_slot;
    logic [PATHS-1:0]       b1_hit;
    logic [4:0]             b1_size;
    logic [10:0]            b1_src_hopid;
    logic [10:0]            b1_out_hopid;
    logic [6:0]             b1_base;
    logic [7:0]             b1_budget;
    logic                   b1_tsync;
    logic                   b1_entry_fits;
    logic [8:0]             b1_limit;
    logic                   b1_busy;
    logic                   b1_src_differs;
    logic [6:0]             b1_slot_base;
    logic [7:0]             b1_slot_budget;
    logic [6:0]             b1_slot_offset;
    logic [6:0]             b1_slot_addr;
    logic                   packet_active;
    logic [PATHS-1:0]       packet_hit;
    logic [4:0]             packet_size;
    logic [10:0]            packet_src_hopid;
    logic [6:0]             packet_offset;
    logic [6:0]             packet_addr;
    logic [6:0]             packet_base;
    logic [7:0]             packet_budget;
    logic [PATHS-1:0][7:0]  consumed;
    logic [PATHS-1:0][7:0]  freed_late;
    logic [PATHS-1:0][7:0]  pending;
    logic [PATHS-1:0]       pending_valid;
    logic [PATHS-1:0][7:0]  packet_count;
    logic [PATHS-1:0][6:0]  write_offset;
    logic [PATHS-1:0]       restart_armed;
    logic [PATHS-1:0]       slot_restart;
    logic [PATHS-1:0][10:0] slot_src_hopid;
    logic [PATHS-1:0][10:0] slot_out_hopid;
    logic [PATHS-1:0][6:0]  slot_base;
    logic [PATHS-1:0][7:0]  slot_budget;
    logic [PATHS-1:0]       slot_tsync;
  } writer_state_t;

  writer_state_t gold_state;
  writer_state_t gate_state;

  `define MUTANT98_STATE(side, inst) \
    assign side.flush_delay      = inst.flush_delay; \
    assign side.b0_valid         = inst.b0_valid; \
    assign side.b0_first         = inst.b0_first; \
    assign side.b0_last          = inst.b0_last; \
    assign side.b0_error         = inst.b0_error; \
    assign side.b0_data          = inst.b0_data; \
    assign side.b0_slot          = inst.b0_slot; \
    assign side.b0_size          = inst.b0_size; \
    assign side.b0_src_hopid     = inst.b0_src_hopid; \
    assign side.b0_out_hopid     = inst.b0_out_hopid; \
    assign side.b0_base          = inst.b0_base; \
    assign side.b0_budget        = inst.b0_budget; \
    assign side.b0_tsync         = inst.b0_tsync; \
    assign side.b1_valid         = inst.b1_valid; \
    assign side.b1_first         = inst.b1_first; \
    assign side.b1_last          = inst.b1_last; \
    assign side.b1_error         = inst.b1_error; \
    assign side.b1_data          = inst.b1_data; \
    assign side.b1_slot          = inst.b1_slot; \
    assign side.b1_hit           = inst.b1_hit; \
    assign side.b1_size          = inst.b1_size; \
    assign side.b1_src_hopid     = inst.b1_src_hopid; \
    assign side.b1_out_hopid     = inst.b1_out_hopid; \
    assign side.b1_base          = inst.b1_base; \
    assign side.b1_budget        = inst.b1_budget; \
    assign side.b1_tsync         = inst.b1_tsync; \
    assign side.b1_entry_fits    = inst.b1_entry_fits; \
    assign side.b1_limit         = inst.b1_limit; \
    assign side.b1_busy          = inst.b1_busy; \
    assign side.b1_src_differs   = inst.b1_src_differs; \
    assign side.b1_slot_base     = inst.b1_slot_base; \
    assign side.b1_slot_budget   = inst.b1_slot_budget; \
    assign side.b1_slot_offset   = inst.b1_slot_offset; \
    assign side.b1_slot_addr     = inst.b1_slot_addr; \
    assign side.packet_active    = inst.packet_active; \
    assign side.packet_hit       = inst.packet_hit; \
    assign side.packet_size      = inst.packet_size; \
    assign side.packet_src_hopid = inst.packet_src_hopid; \
    assign side.packet_offset    = inst.packet_offset; \
    assign side.packet_addr      = inst.packet_addr; \
    assign side.packet_base      = inst.packet_base; \
    assign side.packet_budget    = inst.packet_budget; \
    assign side.consumed         = inst.consumed; \
    assign side.freed_late       = inst.freed_late; \
    assign side.pending          = inst.pending; \
    assign side.pending_valid    = inst.pending_valid; \
    assign side.packet_count     = inst.packet_count; \
    assign side.write_offset     = inst.write_offset; \
    assign side.restart_armed    = inst.restart_armed; \
    assign side.slot_restart     = inst.slot_restart; \
    assign side.slot_src_hopid   = inst.slot_src_hopid; \
    assign side.slot_out_hopid   = inst.slot_out_hopid; \
    assign side.slot_base        = inst.slot_base; \
    assign side.slot_budget      = inst.slot_budget; \
    assign side.slot_tsync       = inst.slot_tsync;

  `MUTANT98_STATE(gold_state, u_gold)
  `MUTANT98_STATE(gate_state, u_gate)

  `undef MUTANT98_STATE

  // ==========================================================================
  // Late flush monitor
  // ==========================================================================

  // flush_late is the flush input two edges late, held high through reset.
  // last_late marks the final cycle of a late flush, and cleared records a
  // clear seen since the late flush began.
  logic first = 1'b1;
  logic late;
  logic last_late;
  logic cleared;

  assign late      = u_gold.flush_late;
  assign last_late = late && rst_n && !u_gold.flush_delay[0];

  always_ff @(posedge clk) begin
    first   <= 1'b0;
    cleared <= late && (cleared || clear);
  end

  // ==========================================================================
  // Start and flush protocol
  // ==========================================================================

  // Both writers power up in the same, otherwise free, state and see reset
  // in the first cycle.
  always_comb begin
    if (first) begin
      assume (!rst_n);
      assume (gold_state == gate_state);
      assume (u_gold.seen == u_gate.seen);
      assume (!cleared);
    end
  end

  // A late flush ends only after a clear of the side, and the peer's beat
  // counts have crossed at their cleared value by its last cycle. Both are
  // asserted at the bank's writers under the top's reset control in
  // mutant98_flush. The first is proved there, the second only to a bound.
`ifndef MUTANT98_OPEN
  always_comb begin
    if (last_late) begin
      assume (cleared || clear);
      assume (beat_gray == '0);
    end
  end
`endif

  // ==========================================================================
  // Equal outputs
  // ==========================================================================

  always_comb begin
    equal_outputs: assert (gold == gate);
  end

  // ==========================================================================
  // Reach of the mutation
  // ==========================================================================

  // The seen registers part inside a late flush, and beats are freed after
  // that flush has ended.
`ifdef MUTANT98_COVER
  logic parted = 1'b0;

  always_ff @(posedge clk) begin
    parted <= parted || (late && u_gold.seen != u_gate.seen);
  end

  always_comb begin
    seen_parted: cover (late && u_gold.seen != u_gate.seen);
    freed_after: cover (parted && !late && u_gold.freed != '0);
  end
`endif

  // ==========================================================================
  // Induction strengthening
  // ==========================================================================

  // The freed counts stay equal. The two seen registers part only inside a
  // late flush, where the original holds zero once the clear has come.
`ifdef MUTANT98_HELPERS
  always_comb begin
    equal_freed: assert (u_gold.freed == u_gate.freed);
    assert (gold_state == gate_state);
    if (!late) begin
      assert (u_gold.seen == u_gate.seen);
    end
    if (late && cleared) begin
      assert (u_gold.seen == '0);
    end
  end
`endif

endmodule
