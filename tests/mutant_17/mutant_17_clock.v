// Formal clock for the mutant 17 harness

module mutant_17_clock (
  output reg clk_w,
  output reg first_step
);

  initial clk_w = 1'b0;
  initial first_step = 1'b1;

  // one clk_w phase per solver step
  always @($global_clock) begin
    clk_w <= !clk_w;
    first_step <= 1'b0;
  end

endmodule
