// Projection of sc and tc onto the face, giving level-0 texel coordinates with 8 fraction bits, over three stages.
// Stage 1 multiplies each mantissa by the reciprocal in two 24x12 halves and works out the alignment shift from the
// exponents and the face size. Stage 2 adds the halves into the 48-bit product, and stage 3 shifts it, floors towards
// minus infinity with the sign and a sticky bit, and adds the face centre 2^(L+7). An invalid direction gives the centre.
// The masks of the bits shifted out are decoded from the registered shifts in stage 3.
module tmu_project #(
  parameter SIDE_WIDTH = 1
) (
  input                       clk,
  input                       reset_n,
  input                       scan_en,
  input                       stall,

  input                       in_valid,
  input      [23:0]           in_recip,
  input      [7:0]            in_ma_exponent,
  input      [31:0]           in_sc,
  input      [31:0]           in_tc,
  input                       in_invalid,
  input      [3:0]            in_log2_size,
  input      [SIDE_WIDTH-1:0] in_side,

  output reg                  out_valid,
  output reg [17:0]           out_u,
  output reg [17:0]           out_v,
  output reg [SIDE_WIDTH-1:0] out_side
);

  wire [3:0]            size;
  wire [23:0]           sc_mantissa;
  wire [23:0]           tc_mantissa;
  wire [9:0]            sc_distance;
  wire [9:0]            tc_distance;
  wire [47:0]           sc_product;
  wire [47:0]           tc_product;
  wire [17:0]           sc_truncated;
  wire [17:0]           tc_truncated;
  wire [17:0]           sc_mask;
  wire [17:0]           tc_mask;
  wire                  sc_sticky;
  wire                  tc_sticky;
  wire [17:0]           centre;
  wire                  stage1_clk;
  wire                  stage2_clk;
  wire                  stage3_clk;

  reg                   stage1_valid;
  reg  [35:0]           stage1_sc_high;
  reg  [35:0]           stage1_sc_low;
  reg  [35:0]           stage1_tc_high;
  reg  [35:0]           stage1_tc_low;
  reg  [4:0]            stage1_sc_shift;
  reg  [4:0]            stage1_tc_shift;
  reg                   stage1_sc_negative;
  reg                   stage1_tc_negative;
  reg                   stage1_invalid;
  reg  [3:0]            stage1_size;
  reg  [SIDE_WIDTH-1:0] stage1_side;

  reg                   stage2_valid;
  reg  [17:0]           stage2_sc_top;
  reg  [17:0]           stage2_tc_top;
  reg                   stage2_sc_sticky;
  reg                   stage2_tc_sticky;
  reg  [4:0]            stage2_sc_shift;
  reg  [4:0]            stage2_tc_shift;
  reg                   stage2_sc_negative;
  reg                   stage2_tc_negative;
  reg                   stage2_invalid;
  reg  [3:0]            stage2_size;
  reg  [SIDE_WIDTH-1:0] stage2_side;

  // Valid
  always @(posedge clk) begin
    if (!reset_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      out_valid <= 1'b0;
    end else if (!stall) begin
      stage1_valid <= in_valid;
      stage2_valid <= stage1_valid;
      out_valid <= stage2_valid;
    end
  end

  // Mantissas and alignment (stage 1)
  // The product P = M * R is taken as P * 2^-(30 + shift), where shift = E_ma - E_sc + 10 - L. A shift of 18 or
  // more leaves no integer bits, so it is held at 18, which also makes every product bit sticky.
  assign size = (in_log2_size > 4'd10) ? 4'd10 : in_log2_size;

  assign sc_mantissa = {(in_sc[30:23] != 8'd0), in_sc[22:0]};
  assign tc_mantissa = {(in_tc[30:23] != 8'd0), in_tc[22:0]};

  assign sc_distance = {2'd0, in_ma_exponent} - {2'd0, in_sc[30:23]} + {6'd0, 4'd10 - size};
  assign tc_distance = {2'd0, in_ma_exponent} - {2'd0, in_tc[30:23]} + {6'd0, 4'd10 - size};

  tmu_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (in_valid && !stall),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always @(posedge stage1_clk) begin
    stage1_sc_high <= sc_mantissa * in_recip[23:12];
    stage1_sc_low <= sc_mantissa * in_recip[11:0];
    stage1_tc_high <= tc_mantissa * in_recip[23:12];
    stage1_tc_low <= tc_mantissa * in_recip[11:0];
    stage1_sc_shift <= (sc_distance > 10'd17) ? 5'd18 : sc_distance[4:0];
    stage1_tc_shift <= (tc_distance > 10'd17) ? 5'd18 : tc_distance[4:0];
    stage1_sc_negative <= in_sc[31];
    stage1_tc_negative <= in_tc[31];
    stage1_invalid <= in_invalid;
    stage1_size <= size;
    stage1_side <= in_side;
  end

  // Products (stage 2)
  assign sc_product = {stage1_sc_high, 12'd0} + {12'd0, stage1_sc_low};
  assign tc_product = {stage1_tc_high, 12'd0} + {12'd0, stage1_tc_low};

  tmu_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage1_valid && !stall),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always @(posedge stage2_clk) begin
    stage2_sc_top <= sc_product[47:30];
    stage2_tc_top <= tc_product[47:30];
    stage2_sc_sticky <= |sc_product[29:0];
    stage2_tc_sticky <= |tc_product[29:0];
    stage2_sc_shift <= stage1_sc_shift;
    stage2_tc_shift <= stage1_tc_shift;
    stage2_sc_negative <= stage1_sc_negative;
    stage2_tc_negative <= stage1_tc_negative;
    stage2_invalid <= stage1_invalid;
    stage2_size <= stage1_size;
    stage2_side <= stage1_side;
  end

  // Floor and centre (stage 3)
  // A negative value gives centre - T - sticky, taken as centre + ~T + 1 - sticky in 18 bits.
  assign sc_truncated = stage2_sc_top >> stage2_sc_shift;
  assign tc_truncated = stage2_tc_top >> stage2_tc_shift;

  assign sc_mask = ~(18'h3ffff << stage2_sc_shift);
  assign tc_mask = ~(18'h3ffff << stage2_tc_shift);

  assign sc_sticky = stage2_sc_sticky || (|(stage2_sc_top & sc_mask));
  assign tc_sticky = stage2_tc_sticky || (|(stage2_tc_top & tc_mask));

  assign centre = 18'd128 << stage2_size;

  tmu_clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (stage2_valid && !stall),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  always @(posedge stage3_clk) begin
    if (stage2_invalid) begin
      out_u <= centre;
      out_v <= centre;
    end else begin
      out_u <= centre + (sc_truncated ^ {18{stage2_sc_negative}}) + {17'd0, stage2_sc_negative && !sc_sticky};
      out_v <= centre + (tc_truncated ^ {18{stage2_tc_negative}}) + {17'd0, stage2_tc_negative && !tc_sticky};
    end
    out_side <= stage2_side;
  end

endmodule
