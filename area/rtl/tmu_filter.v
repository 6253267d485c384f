// Corner substitute and bilinear blend, five stages that never stall.
// The first two stages replace a single missing texel by the rounded average of the other three. The
// blend then works in rows: each row is 256 * c0 + fx * (c1 - c0), the difference of the two rows is a
// row of the texel differences, and the column step 256 * r0 + fy * (r1 - r0) gives the same sum as the
// four weight products. The sum is rounded half up to 16-bit UNORM. A missing tap that is not substituted
// counts as 0.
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
  reg row_valid;
  reg column_valid;

  always @(posedge clk) begin
    if (!reset_n) begin
      corner_valid <= 1'b0;
      filled_valid <= 1'b0;
      row_valid <= 1'b0;
      column_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      corner_valid <= texel_valid;
      filled_valid <= corner_valid;
      row_valid <= filled_valid;
      column_valid <= row_valid;
      result_valid <= column_valid;
    end
  end

  // Corner stage: present texels and their sum per channel
  wire corner_clk;
  reg  [127:0] corner_texels;
  reg  [39:0]  corner_count;
  reg  [3:0]   corner_replace;
  reg  [7:0]   corner_frac_x;
  reg  [7:0]   corner_frac_y;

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
  end

  // Filled stage: substituted texels, fx once for each row unit and fy once per channel, so that each
  // bit feeds the products of one unit only
  wire filled_clk;
  reg  [127:0] filled_texels;
  reg  [63:0]  filled_frac_x;
  reg  [31:0]  filled_frac_y;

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

  tmu_clock_gate u_filled_gate (
    .clk         (clk),
    .enable      (corner_valid),
    .test_enable (scan_en),
    .gated_clk   (filled_clk)
  );

  always @(posedge filled_clk) begin
    filled_texels <= substituted;
    filled_frac_x <= {8{corner_frac_x}};
    filled_frac_y <= {4{corner_frac_y}};
  end

  // Row stage: the y = 0 row (lanes 0 and 1) and the difference of the two rows
  wire row_clk;
  reg  [63:0] row_first;
  reg  [67:0] row_delta;
  reg  [31:0] row_frac_y;

  tmu_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (filled_valid),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  generate
    for (channel = 0; channel < 4; channel = channel + 1) begin : g_row
      wire [7:0]  texel_0 = filled_texels[8*channel +: 8];
      wire [7:0]  texel_1 = filled_texels[32 + 8*channel +: 8];
      wire [7:0]  texel_2 = filled_texels[64 + 8*channel +: 8];
      wire [7:0]  texel_3 = filled_texels[96 + 8*channel +: 8];
      wire [16:0] first;
      wire [16:0] delta;

      // r1 - r0 is the row of the column differences
      wire [8:0] first_left = {1'b0, texel_0};
      wire [9:0] first_step = {2'b00, texel_1} - {2'b00, texel_0};
      wire [8:0] delta_left = {1'b0, texel_2} - {1'b0, texel_0};
      wire [9:0] delta_step = {2'b00, texel_3} + {2'b00, texel_0} - {2'b00, texel_1} - {2'b00, texel_2};

      tmu_filter_row u_first (
        .frac   (filled_frac_x[16*channel +: 8]),
        .left   (first_left),
        .step   (first_step),
        .result (first)
      );

      tmu_filter_row u_delta (
        .frac   (filled_frac_x[16*channel + 8 +: 8]),
        .left   (delta_left),
        .step   (delta_step),
        .result (delta)
      );

      always @(posedge row_clk) begin
        row_first[16*channel +: 16] <= first[15:0];
        row_delta[17*channel +: 17] <= delta;
      end
    end
  endgenerate

  always @(posedge row_clk) begin
    row_frac_y <= filled_frac_y;
  end

  // Column stage
  wire column_clk;
  reg  [95:0] column_sum;

  tmu_clock_gate u_column_gate (
    .clk         (clk),
    .enable      (row_valid),
    .test_enable (scan_en),
    .gated_clk   (column_clk)
  );

  generate
    for (channel = 0; channel < 4; channel = channel + 1) begin : g_column
      wire [23:0] sum;

      tmu_filter_column u_column (
        .frac   (row_frac_y[8*channel +: 8]),
        .first  (row_first[16*channel +: 16]),
        .delta  (row_delta[17*channel +: 17]),
        .sum    (sum)
      );

      always @(posedge column_clk) begin
        column_sum[24*channel +: 24] <= sum;
      end
    end
  endgenerate

  // Rounding stage
  wire result_clk;

  tmu_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (column_valid),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  generate
    for (channel = 0; channel < 4; channel = channel + 1) begin : g_round
      wire [15:0] rounded;

      tmu_filter_round u_round (
        .sum     (column_sum[24*channel +: 24]),
        .rounded (rounded)
      );

      always @(posedge result_clk) begin
        result_rgba[16*channel +: 16] <= rounded;
      end
    end
  endgenerate

endmodule
