// Corner substitute and bilinear blend, five stages that never stall.
// The first two stages replace a single missing texel by the rounded average of the other three and
// form the four bilinear weights; the last three multiply, add and round each channel to 16-bit
// UNORM. A missing tap that is not substituted counts as 0.
module tmu_filter (
  input              clk,
  input              reset_n,
  input              scan_en,

  input              texel_valid,
  input      [127:0] texel_data,
  input      [7:0]   texel_frac_x,
  input      [7:0]   texel_frac_y,
  input      [3:0]   texel_missing,

  output reg         result_valid,
  output reg [63:0]  result_rgba
);

  reg corner_valid;
  reg filled_valid;
  reg product_valid;
  reg sum_valid;

  always @(posedge clk) begin
    if (!reset_n) begin
      corner_valid <= 1'b0;
      filled_valid <= 1'b0;
      product_valid <= 1'b0;
      sum_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      corner_valid <= texel_valid;
      filled_valid <= corner_valid;
      product_valid <= filled_valid;
      sum_valid <= product_valid;
      result_valid <= sum_valid;
    end
  end

  // Corner stage: present texels, their sum per channel, the weight product in two halves
  wire corner_clk;
  reg  [127:0] corner_texels;
  reg  [39:0]  corner_count;
  reg  [3:0]   corner_replace;
  reg  [7:0]   corner_frac_x;
  reg  [7:0]   corner_frac_y;
  reg  [11:0]  corner_low;
  reg  [11:0]  corner_high;

  wire [127:0] present_texels;
  wire [39:0]  present_count;

  wire single_missing = (texel_missing == 4'b0001) | (texel_missing == 4'b0010) | (texel_missing == 4'b0100) | (texel_missing == 4'b1000);

  genvar lane;
  genvar channel;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_present
      assign present_texels[32*lane +: 32] = texel_missing[lane] ? 32'd0 : texel_data[32*lane +: 32];
    end

    // Sum of the present texels plus one, at most 766
    for (channel = 0; channel < 4; channel = channel + 1) begin : g_present_count
      wire [9:0] tap_0 = {2'b00, present_texels[8*channel +: 8]};
      wire [9:0] tap_1 = {2'b00, present_texels[32 + 8*channel +: 8]};
      wire [9:0] tap_2 = {2'b00, present_texels[64 + 8*channel +: 8]};
      wire [9:0] tap_3 = {2'b00, present_texels[96 + 8*channel +: 8]};
      assign present_count[10*channel +: 10] = tap_0 + tap_1 + tap_2 + tap_3 + 10'd1;
    end
  endgenerate

  tmu_clock_gate u_corner_gate (
    .clk         (clk),
    .enable      (texel_valid),
    .test_enable (scan_en),
    .gated_clk   (corner_clk)
  );

  always @(posedge corner_clk) begin
    corner_texels <= present_texels;
    corner_count <= present_count;
    corner_replace <= texel_missing & {4{single_missing}};
    corner_frac_x <= texel_frac_x;
    corner_frac_y <= texel_frac_y;
    corner_low <= texel_frac_x * texel_frac_y[3:0];
    corner_high <= texel_frac_x * texel_frac_y[7:4];
  end

  // Filled stage: substituted texel and the four weights, which are registered once per channel so
  // that each bit feeds the partial products of one channel only
  wire filled_clk;
  reg  [127:0] filled_texels;
  reg  [67:0]  weight_00;
  reg  [63:0]  weight_10;
  reg  [63:0]  weight_01;
  reg  [63:0]  weight_11;

  wire [127:0] substituted;

  generate
    for (channel = 0; channel < 4; channel = channel + 1) begin : g_average
      // round((a + b + c) / 3) = floor((s + 1) / 3), taken as (s + 1) * 683 / 2048, exact for s + 1 up to 766
      wire [7:0]  average;
      wire [10:0] fraction_unused;

      assign {average, fraction_unused} = corner_count[10*channel +: 10] * 10'd683;

      for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
        assign substituted[32*lane + 8*channel +: 8] = corner_replace[lane] ? average : corner_texels[32*lane + 8*channel +: 8];
      end
    end
  endgenerate

  // fx * fy, then (256 - fx) * (256 - fy), fx * (256 - fy) and (256 - fx) * fy from it
  wire [15:0] both = {4'd0, corner_low} + {corner_high, 4'd0};
  wire [16:0] neither = 17'h10000 - {1'b0, corner_frac_x, 8'd0} - {1'b0, corner_frac_y, 8'd0} + {1'b0, both};
  wire [15:0] only_x = {corner_frac_x, 8'd0} - both;
  wire [15:0] only_y = {corner_frac_y, 8'd0} - both;

  tmu_clock_gate u_filled_gate (
    .clk         (clk),
    .enable      (corner_valid),
    .test_enable (scan_en),
    .gated_clk   (filled_clk)
  );

  always @(posedge filled_clk) begin
    filled_texels <= substituted;
    weight_00 <= {4{neither}};
    weight_10 <= {4{only_x}};
    weight_01 <= {4{only_y}};
    weight_11 <= {4{both}};
  end

  // Product stage: each weight times each half of its texel, at most 65536 * 15
  wire product_clk;
  reg  [319:0] product_low;
  reg  [319:0] product_high;

  tmu_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (filled_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  generate
    for (channel = 0; channel < 4; channel = channel + 1) begin : g_product
      wire [16:0] weight_0 = weight_00[17*channel +: 17];
      wire [16:0] weight_1 = {1'b0, weight_10[16*channel +: 16]};
      wire [16:0] weight_2 = {1'b0, weight_01[16*channel +: 16]};
      wire [16:0] weight_3 = {1'b0, weight_11[16*channel +: 16]};
      wire [7:0]  texel_0 = filled_texels[8*channel +: 8];
      wire [7:0]  texel_1 = filled_texels[32 + 8*channel +: 8];
      wire [7:0]  texel_2 = filled_texels[64 + 8*channel +: 8];
      wire [7:0]  texel_3 = filled_texels[96 + 8*channel +: 8];

      always @(posedge product_clk) begin
        product_low[80*channel +: 20] <= weight_0 * texel_0[3:0];
        product_low[80*channel + 20 +: 20] <= weight_1 * texel_1[3:0];
        product_low[80*channel + 40 +: 20] <= weight_2 * texel_2[3:0];
        product_low[80*channel + 60 +: 20] <= weight_3 * texel_3[3:0];
        product_high[80*channel +: 20] <= weight_0 * texel_0[7:4];
        product_high[80*channel + 20 +: 20] <= weight_1 * texel_1[7:4];
        product_high[80*channel + 40 +: 20] <= weight_2 * texel_2[7:4];
        product_high[80*channel + 60 +: 20] <= weight_3 * texel_3[7:4];
      end
    end
  endgenerate

  // Sum stage: the weights add up to 65536, so each half sums to at most 65536 * 15
  wire sum_clk;
  reg  [79:0] sum_low;
  reg  [79:0] sum_high;

  tmu_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  generate
    for (channel = 0; channel < 4; channel = channel + 1) begin : g_sum
      wire [19:0] low_0 = product_low[80*channel +: 20];
      wire [19:0] low_1 = product_low[80*channel + 20 +: 20];
      wire [19:0] low_2 = product_low[80*channel + 40 +: 20];
      wire [19:0] low_3 = product_low[80*channel + 60 +: 20];
      wire [19:0] high_0 = product_high[80*channel +: 20];
      wire [19:0] high_1 = product_high[80*channel + 20 +: 20];
      wire [19:0] high_2 = product_high[80*channel + 40 +: 20];
      wire [19:0] high_3 = product_high[80*channel + 60 +: 20];

      always @(posedge sum_clk) begin
        sum_low[20*channel +: 20] <= low_0 + low_1 + low_2 + low_3;
        sum_high[20*channel +: 20] <= high_0 + high_1 + high_2 + high_3;
      end
    end
  endgenerate

  // Rounding to 16-bit UNORM: (sum * 257 + 32768) >> 16, with sum = low + 16 * high
  wire result_clk;

  tmu_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (sum_valid),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  generate
    for (channel = 0; channel < 4; channel = channel + 1) begin : g_round
      wire [19:0] low = sum_low[20*channel +: 20];
      wire [19:0] high = sum_high[20*channel +: 20];
      wire [15:0] rounded;
      wire [15:0] fraction_unused;

      assign {rounded, fraction_unused} = {4'd0, low, 8'd0} + {high, 12'd0} + {12'd0, low} + {8'd0, high, 4'd0} + 32'd32768;

      always @(posedge result_clk) begin
        result_rgba[16*channel +: 16] <= rounded;
      end
    end
  endgenerate

endmodule
