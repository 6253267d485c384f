// One row of the blend, 256 * left + frac * step, where left is a texel or a texel difference and step
// the difference to its neighbour in x
module tmu_filter_row (
  input  [7:0]  frac,
  input  [8:0]  left,
  input  [9:0]  step,
  output [16:0] result
);

  wire signed [18:0] product = $signed({1'b0, frac}) * $signed(step);

  assign result = {left, 8'd0} + product[16:0];

endmodule
