// ============================================================================
// sram_free.v  Buffer macro with free read data
// ============================================================================

module sram_2clk_128x64 (
  input         clk0,
  input         csb0,
  input  [6:0]  addr0,
  input  [63:0] din0,
  input         clk1,
  input         csb1,
  input  [6:0]  addr1,
  output [63:0] dout1
);

  // Read data may take any value at any step, so no property rests on what
  // the buffer holds.
  assign dout1 = $anyseq;

endmodule
