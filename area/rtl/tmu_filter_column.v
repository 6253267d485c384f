// Column step of the blend, 256 * first + frac * delta, where delta = r1 - r0 and the sum is at most 255 * 65536
module tmu_filter_column (
  input  [7:0]  frac,
  input  [15:0] first,
  input  [16:0] delta,
  output [23:0] sum
);

  wire signed [25:0] product = $signed({1'b0, frac}) * $signed(delta);

  assign sum = {first, 8'd0} + product[23:0];

endmodule
