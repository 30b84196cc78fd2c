// ============================================================================
// flush_check.sv  Flush protocol seen at one writer of the bank
// ============================================================================

module flush_check #(
  parameter int PATHS = 8
) (
  input  logic                  clk,
  input  logic                  settled,
  input  logic                  rst_n,
  input  logic                  late,
  input  logic                  late_next,
  input  logic                  clear,
  input  logic [PATHS-1:0][7:0] beat_gray
);

  // ==========================================================================
  // Late flush monitor
  // ==========================================================================

  // The same monitor as the miter's, started where the miter's traces start,
  // at the writer's first reset cycle that the reset pin drives. Before it
  // the synchronizer's plain flops still hold their power-on values, so the
  // writer may see any reset and flush, and nothing is checked.
  logic started = 1'b0;
  logic cleared = 1'b0;
  logic active;
  logic last_late;

  assign active    = started || (settled && !rst_n);
  assign last_late = late && rst_n && !late_next;

  always_ff @(posedge clk) begin
    started <= active;
    cleared <= active && late && (cleared || clear);
  end

  // ==========================================================================
  // The miter's flush assumptions, asserted
  // ==========================================================================

  always_comb begin
    if (active && last_late) begin
      ends_after_clear: assert (cleared || clear);
`ifndef FLUSH_CLEAR_ONLY
      ends_counts_cleared: assert (beat_gray == '0);
`endif
    end
  end

  // ==========================================================================
  // Reach
  // ==========================================================================

  // A late flush ends, and one ends with counts that were not zero while it
  // ran, so the peer's clear is what the check rests on.
`ifdef FLUSH_COVER
  logic counts_set = 1'b0;

  always_ff @(posedge clk) begin
    counts_set <= active && late && (counts_set || beat_gray != '0);
  end

  always_comb begin
    flush_ended: cover (active && last_late);
    counts_cleared: cover (active && last_late && counts_set);
  end
`endif

endmodule
