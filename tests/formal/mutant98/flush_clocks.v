// ============================================================================
// flush_clocks.v  Release clock ratio for the flush cover
// ============================================================================

module flush_clocks (
  input clk_a,
  input clk_b
);

  // clk_a toggles at every step, clk_b at five steps of six, so that six
  // clk_a edges fall in the time of five clk_b edges, as 833 ps against
  // 1000 ps. The phases of both clocks and of the pattern are free.
  reg       last_a;
  reg       last_b;
  reg [2:0] phase;

  always @($global_clock) begin
    last_a <= clk_a;
    last_b <= clk_b;
    phase  <= (phase == 3'd5) ? 3'd0 : phase + 3'd1;
  end

  always @* begin
    assume (phase <= 3'd5);
    assume (clk_a != last_a);
    if (phase == 3'd5) begin
      assume (clk_b == last_b);
    end else begin
      assume (clk_b != last_b);
    end
  end

endmodule
