// Filter path: grant and fill ports, texel store, filter and result FIFO
module tmu_filter_path #(
  parameter BANKS = 8
) (
  input          clk,
  input          reset_n,
  input          scan_en,

  input          gnt_valid,
  output         gnt_ready,
  input  [43:0]  gnt_slot,
  input  [7:0]   gnt_frac_x,
  input  [7:0]   gnt_frac_y,
  input  [3:0]   gnt_missing,

  input          fill_valid,
  output         fill_ready,
  input  [6:0]   fill_line,
  input  [1:0]   fill_block,
  input  [127:0] fill_data,

  output         res_valid,
  input          res_ready,
  output [63:0]  res_rgba
);

  wire         result_pop;
  wire         access_read;
  wire         access_fill;
  wire [3:0]   access_taps;
  wire         access_last;
  wire [43:0]  skid_slot;
  wire [7:0]   skid_frac_x;
  wire [7:0]   skid_frac_y;
  wire [3:0]   skid_missing;
  wire [6:0]   skid_line;
  wire [1:0]   skid_block;
  wire [127:0] skid_data;

  wire         texel_valid;
  wire [127:0] texel_data;
  wire [7:0]   texel_frac_x;
  wire [7:0]   texel_frac_y;
  wire [3:0]   texel_missing;

  wire         result_valid;
  wire [63:0]  result_rgba;

  tmu_store_arb #(
    .BANKS (BANKS)
  ) u_arbiter (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .gnt_valid    (gnt_valid),
    .gnt_ready    (gnt_ready),
    .gnt_slot     (gnt_slot),
    .gnt_frac_x   (gnt_frac_x),
    .gnt_frac_y   (gnt_frac_y),
    .gnt_missing  (gnt_missing),
    .fill_valid   (fill_valid),
    .fill_ready   (fill_ready),
    .fill_line    (fill_line),
    .fill_block   (fill_block),
    .fill_data    (fill_data),
    .result_pop   (result_pop),
    .access_read  (access_read),
    .access_fill  (access_fill),
    .access_taps  (access_taps),
    .access_last  (access_last),
    .skid_slot    (skid_slot),
    .skid_frac_x  (skid_frac_x),
    .skid_frac_y  (skid_frac_y),
    .skid_missing (skid_missing),
    .skid_line    (skid_line),
    .skid_block   (skid_block),
    .skid_data    (skid_data)
  );

  tmu_texel_store #(
    .BANKS (BANKS)
  ) u_store (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .access_read   (access_read),
    .access_fill   (access_fill),
    .access_taps   (access_taps),
    .access_last   (access_last),
    .skid_slot     (skid_slot),
    .skid_frac_x   (skid_frac_x),
    .skid_frac_y   (skid_frac_y),
    .skid_missing  (skid_missing),
    .skid_line     (skid_line),
    .skid_block    (skid_block),
    .skid_data     (skid_data),
    .texel_valid   (texel_valid),
    .texel_data    (texel_data),
    .texel_frac_x  (texel_frac_x),
    .texel_frac_y  (texel_frac_y),
    .texel_missing (texel_missing)
  );

  tmu_filter u_blend (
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

  tmu_result_fifo u_results (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .result_valid (result_valid),
    .result_rgba  (result_rgba),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res_rgba     (res_rgba),
    .result_pop   (result_pop)
  );

endmodule
