// Rounding to 16-bit UNORM, (sum * 257 + 32768) >> 16
module tmu_filter_round (
  input  [23:0] sum,
  output [15:0] rounded
);

  wire [15:0] fraction_unused;

  assign {rounded, fraction_unused} = {sum, 8'd0} + {8'd0, sum} + 32'd32768;

endmodule
