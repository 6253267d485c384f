// Release 3.0's filter beside release 1.2's, whose module is renamed release_filter, on the same inputs
module blend_lockstep (
  input          clk,
  input          reset_n,
  input          scan_en,
  input          texel_valid,
  input  [127:0] texel_data,
  input  [7:0]   texel_frac_x,
  input  [7:0]   texel_frac_y,
  input  [3:0]   texel_missing,

  output         result_valid,
  output [63:0]  result_rgba,
  output         release_valid,
  output [63:0]  release_rgba
);

  tmu_filter u_filter (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .texel_valid   (texel_valid),
    .texel_data    (texel_data),
    .texel_frac_x  (texel_frac_x),
    .texel_frac_y  (texel_frac_y),
    .texel_missing (texel_missing),
    .result_valid  (result_valid),
    .result_rgba   (result_rgba)
  );

  release_filter u_release (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .texel_valid   (texel_valid),
    .texel_data    (texel_data),
    .texel_frac_x  (texel_frac_x),
    .texel_frac_y  (texel_frac_y),
    .texel_missing (texel_missing),
    .result_valid  (release_valid),
    .result_rgba   (release_rgba)
  );

endmodule
