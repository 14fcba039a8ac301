// Static clock select between two clocks.
module agg_clock_mux (
  input  logic clk_a,
  input  logic clk_b,
  input  logic sel,
  output logic clk_out
);

  assign clk_out = sel ? clk_b : clk_a;

endmodule
