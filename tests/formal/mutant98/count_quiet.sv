// ============================================================================
// count_quiet.sv  Zero flags of the counts crossing one direction
// ============================================================================

module count_quiet #(
  parameter int PATHS = 8
) (
  // writer side
  input  logic                  source_clk,
  input  logic                  source_clear,
  input  logic                  source_late,
  input  logic                  commit,
  input  logic [PATHS-1:0][7:0] packet_count,
  input  logic [PATHS-1:0][7:0] packet_source_gray,
  input  logic [PATHS-1:0][7:0] beat_stage1,
  input  logic [PATHS-1:0][7:0] beat_stage2,

  // reader side
  input  logic                  dest_clk,
  input  logic                  dest_clear,
  input  logic                  available,
  input  logic                  read,
  input  logic [PATHS-1:0][7:0] read_count,
  input  logic [PATHS-1:0][7:0] beat_count,
  input  logic [PATHS-1:0][7:0] beat_source_gray,
  input  logic [PATHS-1:0][7:0] packet_stage1,
  input  logic [PATHS-1:0][7:0] packet_stage2
);

  // ==========================================================================
  // One flag per count register
  // ==========================================================================

  // Each flag follows its register through the same clear and the same
  // synchronizer flops, and is set only where the register must be zero.
  logic packets_zero       = 1'b0;
  logic packet_gray_zero   = 1'b0;
  logic packet_stage1_zero = 1'b0;
  logic packet_stage2_zero = 1'b0;
  logic beats_zero         = 1'b0;
  logic beat_gray_zero     = 1'b0;
  logic beat_stage1_zero   = 1'b0;
  logic beat_stage2_zero   = 1'b0;
  logic reader_idle        = 1'b0;

  always_ff @(posedge source_clk) begin
    packets_zero       <= source_clear || (packets_zero && !commit);
    packet_gray_zero   <= source_clear || packets_zero;
    beat_stage1_zero   <= beat_gray_zero;
    beat_stage2_zero   <= beat_stage1_zero;
  end

  always_ff @(posedge dest_clk) begin
    reader_idle        <= dest_clear || (reader_idle && !available);
    beats_zero         <= dest_clear || (beats_zero && !read);
    beat_gray_zero     <= dest_clear || beats_zero;
    packet_stage1_zero <= packet_gray_zero;
    packet_stage2_zero <= packet_stage1_zero;
  end

  // ==========================================================================
  // Flags against the registers
  // ==========================================================================

  // Proved on the whole bank, then assumed where the count registers, the
  // writer's commit and the reader's read decision are cut to free values,
  // so that the flush proof sees one bit per register. A reader cleared and
  // offered no packet since stays idle.
`ifdef FLUSH_QUIET_ASSUMED
  `define QUIET_CHECK assume
`else
  `define QUIET_CHECK assert
`endif

  always_comb begin
    if (source_late) begin
      commit_quiet: `QUIET_CHECK (!commit);
    end
    if (reader_idle) begin
      reader_quiet: `QUIET_CHECK (!read);
    end
    if (packets_zero) begin
      packets_quiet: `QUIET_CHECK (packet_count == '0);
    end
    if (packet_gray_zero) begin
      packet_gray_quiet: `QUIET_CHECK (packet_source_gray == '0);
    end
    if (packet_stage1_zero) begin
      packet_stage1_quiet: `QUIET_CHECK (packet_stage1 == '0);
    end
    if (packet_stage2_zero) begin
      packet_stage2_quiet: `QUIET_CHECK (packet_stage2 == '0);
    end
    if (beats_zero) begin
      read_quiet: `QUIET_CHECK (read_count == '0);
      beats_quiet: `QUIET_CHECK (beat_count == '0);
    end
    if (beat_gray_zero) begin
      beat_gray_quiet: `QUIET_CHECK (beat_source_gray == '0);
    end
    if (beat_stage1_zero) begin
      beat_stage1_quiet: `QUIET_CHECK (beat_stage1 == '0);
    end
    if (beat_stage2_zero) begin
      beat_stage2_quiet: `QUIET_CHECK (beat_stage2 == '0);
    end
  end

  `undef QUIET_CHECK

endmodule
