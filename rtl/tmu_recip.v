// Exact truncated reciprocal R = floor((2^47 - 1) / M) of a 24-bit mantissa M with its hidden one, over five stages.
// A 128-entry table indexed by the 7 bits below the hidden one gives the start, slope and curve of a quadratic in the
// 16-bit offset t, which stages 1 to 3 evaluate into an estimate R0 that is R or R + 1. Stage 4 multiplies M by R0,
// and stage 5 takes R0 - 1 when bit 24 of the low product shows that 2^47 - 1 - M * R0 is negative.
module tmu_recip #(
  parameter SIDE_WIDTH = 1
) (
  input                       clk,
  input                       reset_n,
  input                       scan_en,
  input                       stall,

  input                       in_valid,
  input      [23:0]           in_mantissa,
  input      [SIDE_WIDTH-1:0] in_side,

  output reg                  out_valid,
  output reg [23:0]           out_recip,
  output reg [SIDE_WIDTH-1:0] out_side
);

  reg  [59:0]           coefficients;
  wire [12:0]           square;
  wire [12:0]           square_unused;
  wire [20:0]           linear;
  wire [14:0]           linear_unused;
  wire [13:0]           quadratic;
  wire [9:0]            quadratic_unused;
  wire [23:0]           first;
  wire [4:0]            estimate_unused;
  wire [24:0]           product_low;
  wire [12:0]           product_high;
  wire                  keep_first;
  wire [23:0]           check_unused;
  wire [23:0]           first_less;
  wire                  stage1_clk;
  wire                  stage2_clk;
  wire                  stage3_clk;
  wire                  stage4_clk;
  wire                  stage5_clk;

  reg                   stage1_valid;
  reg  [23:0]           stage1_mantissa;
  reg  [28:0]           stage1_start;
  reg  [19:0]           stage1_slope;
  reg  [10:0]           stage1_curve;
  reg  [12:0]           stage1_square;
  reg  [SIDE_WIDTH-1:0] stage1_side;

  reg                   stage2_valid;
  reg  [23:0]           stage2_mantissa;
  reg  [28:0]           stage2_start;
  reg  [20:0]           stage2_linear;
  reg  [13:0]           stage2_quadratic;
  reg  [SIDE_WIDTH-1:0] stage2_side;

  reg                   stage3_valid;
  reg  [23:0]           stage3_mantissa;
  reg  [23:0]           stage3_first;
  reg  [SIDE_WIDTH-1:0] stage3_side;

  reg                   stage4_valid;
  reg  [24:0]           stage4_product_low;
  reg  [12:0]           stage4_product_high;
  reg  [23:0]           stage4_first;
  reg  [SIDE_WIDTH-1:0] stage4_side;

  // Valid
  always @(posedge clk) begin
    if (!reset_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
      out_valid <= 1'b0;
    end else if (!stall) begin
      stage1_valid <= in_valid;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
      out_valid <= stage4_valid;
    end
  end

  // Table and square (stage 1)
  // Coefficients {start, slope, curve} from tests/recip/recip_table.py, which also checks every mantissa.
  always @(*) begin
    case (in_mantissa[22:16])
      7'h00: coefficients = {29'h10000006, 20'hfffdd, 11'h7e8};
      7'h01: coefficients = {29'hfe03f84, 20'hfc09c, 11'h7ba};
      7'h02: coefficients = {29'hfc0fc12, 20'hf82cf, 11'h78d};
      7'h03: coefficients = {29'hfa232d3, 20'hf466b, 11'h761};
      7'h04: coefficients = {29'hf83e0ff, 20'hf0b66, 11'h736};
      7'h05: coefficients = {29'hf6603de, 20'hed1b3, 11'h70d};
      7'h06: coefficients = {29'hf4898dc, 20'he994b, 11'h6e5};
      7'h07: coefficients = {29'hf2b9d6a, 20'he6221, 11'h6be};
      7'h08: coefficients = {29'hf0f0f13, 20'he2c2f, 11'h699};
      7'h09: coefficients = {29'hef2eb76, 20'hdf769, 11'h674};
      7'h0a: coefficients = {29'hed7303d, 20'hdc3c8, 11'h651};
      7'h0b: coefficients = {29'hebbdb2f, 20'hd9144, 11'h62e};
      7'h0c: coefficients = {29'hea0ea10, 20'hd5fd3, 11'h60d};
      7'h0d: coefficients = {29'he865acb, 20'hd2f6f, 11'h5ec};
      7'h0e: coefficients = {29'he6c2b4a, 20'hd0010, 11'h5cc};
      7'h0f: coefficients = {29'he525989, 20'hcd1ae, 11'h5ad};
      7'h10: coefficients = {29'he38e38f, 20'hca442, 11'h590};
      7'h11: coefficients = {29'he1fc787, 20'hc77c7, 11'h572};
      7'h12: coefficients = {29'he070385, 20'hc4c34, 11'h556};
      7'h13: coefficients = {29'hdee95cb, 20'hc2185, 11'h53a};
      7'h14: coefficients = {29'hdd67c8c, 20'hbf7b2, 11'h520};
      7'h15: coefficients = {29'hdbeb624, 20'hbceb6, 11'h505};
      7'h16: coefficients = {29'hda740dd, 20'hba68b, 11'h4ec};
      7'h17: coefficients = {29'hd901b24, 20'hb7f2c, 11'h4d3};
      7'h18: coefficients = {29'hd794362, 20'hb5893, 11'h4bb};
      7'h19: coefficients = {29'hd62b80e, 20'hb32bb, 11'h4a4};
      7'h1a: coefficients = {29'hd4c77b1, 20'hb0d9f, 11'h48d};
      7'h1b: coefficients = {29'hd3680d8, 20'hae93b, 11'h476};
      7'h1c: coefficients = {29'hd20d20e, 20'hac589, 11'h461};
      7'h1d: coefficients = {29'hd0b6a01, 20'haa285, 11'h44b};
      7'h1e: coefficients = {29'hcf6474b, 20'ha802a, 11'h437};
      7'h1f: coefficients = {29'hce168ad, 20'ha5e76, 11'h422};
      7'h20: coefficients = {29'hcccccce, 20'ha3d62, 11'h40f};
      7'h21: coefficients = {29'hcb8727d, 20'ha1cec, 11'h3fc};
      7'h22: coefficients = {29'hca45881, 20'h9fd0f, 11'h3e9};
      7'h23: coefficients = {29'hc907da6, 20'h9ddc8, 11'h3d7};
      7'h24: coefficients = {29'hc7ce0ca, 20'h9bf13, 11'h3c5};
      7'h25: coefficients = {29'hc6980cc, 20'h9a0ec, 11'h3b3};
      7'h26: coefficients = {29'hc565c88, 20'h98350, 11'h3a3};
      7'h27: coefficients = {29'hc4372fb, 20'h9663d, 11'h392};
      7'h28: coefficients = {29'hc30c30d, 20'h949ad, 11'h382};
      7'h29: coefficients = {29'hc1e4bbf, 20'h92d9f, 11'h372};
      7'h2a: coefficients = {29'hc0c0c0d, 20'h91210, 11'h363};
      7'h2b: coefficients = {29'hbfa0304, 20'h8f6fc, 11'h353};
      7'h2c: coefficients = {29'hbe82fa2, 20'h8dc60, 11'h345};
      7'h2d: coefficients = {29'hbd69108, 20'h8c23a, 11'h336};
      7'h2e: coefficients = {29'hbc52643, 20'h8a887, 11'h328};
      7'h2f: coefficients = {29'hbb3ee73, 20'h88f45, 11'h31b};
      7'h30: coefficients = {29'hba2e8bd, 20'h87671, 11'h30d};
      7'h31: coefficients = {29'hb921442, 20'h85e08, 11'h300};
      7'h32: coefficients = {29'hb817031, 20'h84608, 11'h2f3};
      7'h33: coefficients = {29'hb70fbb6, 20'h82e6f, 11'h2e7};
      7'h34: coefficients = {29'hb60b60f, 20'h8173a, 11'h2da};
      7'h35: coefficients = {29'hb509e6c, 20'h80067, 11'h2ce};
      7'h36: coefficients = {29'hb40b40c, 20'h7e9f5, 11'h2c3};
      7'h37: coefficients = {29'hb30f638, 20'h7d3e0, 11'h2b7};
      7'h38: coefficients = {29'hb21642e, 20'h7be27, 11'h2ac};
      7'h39: coefficients = {29'hb11fd3c, 20'h7a8c8, 11'h2a1};
      7'h3a: coefficients = {29'hb02c0b2, 20'h793c1, 11'h296};
      7'h3b: coefficients = {29'haf3addd, 20'h77f11, 11'h28c};
      7'h3c: coefficients = {29'hae4c418, 20'h76ab4, 11'h281};
      7'h3d: coefficients = {29'had602b7, 20'h756aa, 11'h277};
      7'h3e: coefficients = {29'hac7691b, 20'h742f1, 11'h26d};
      7'h3f: coefficients = {29'hab8f69f, 20'h72f87, 11'h264};
      7'h40: coefficients = {29'haaaaaad, 20'h71c6b, 11'h25a};
      7'h41: coefficients = {29'ha9c84a5, 20'h7099a, 11'h251};
      7'h42: coefficients = {29'ha8e83f6, 20'h6f714, 11'h248};
      7'h43: coefficients = {29'ha80a80b, 20'h6e4d6, 11'h23f};
      7'h44: coefficients = {29'ha72f056, 20'h6d2e0, 11'h236};
      7'h45: coefficients = {29'ha655c44, 20'h6c12f, 11'h22e};
      7'h46: coefficients = {29'ha57eb52, 20'h6afc3, 11'h225};
      7'h47: coefficients = {29'ha4a9cf3, 20'h69e9a, 11'h21d};
      7'h48: coefficients = {29'ha3d70a5, 20'h68db3, 11'h215};
      7'h49: coefficients = {29'ha3065e5, 20'h67d0c, 11'h20d};
      7'h4a: coefficients = {29'ha237c35, 20'h66ca4, 11'h205};
      7'h4b: coefficients = {29'ha16b313, 20'h65c7a, 11'h1fe};
      7'h4c: coefficients = {29'ha0a0a0c, 20'h64c8d, 11'h1f6};
      7'h4d: coefficients = {29'h9fd80a1, 20'h63cdc, 11'h1ef};
      7'h4e: coefficients = {29'h9f1165f, 20'h62d65, 11'h1e8};
      7'h4f: coefficients = {29'h9e4cad3, 20'h61e27, 11'h1e1};
      7'h50: coefficients = {29'h9d89d8b, 20'h60f21, 11'h1da};
      7'h51: coefficients = {29'h9cc8e18, 20'h60052, 11'h1d3};
      7'h52: coefficients = {29'h9c09c0d, 20'h5f1b9, 11'h1cc};
      7'h53: coefficients = {29'h9b4c6fc, 20'h5e356, 11'h1c6};
      7'h54: coefficients = {29'h9a90e7e, 20'h5d526, 11'h1c0};
      7'h55: coefficients = {29'h99d7231, 20'h5c729, 11'h1b9};
      7'h56: coefficients = {29'h991f1a8, 20'h5b95f, 11'h1b3};
      7'h57: coefficients = {29'h9868c83, 20'h5abc5, 11'h1ad};
      7'h58: coefficients = {29'h97b4262, 20'h59e5c, 11'h1a7};
      7'h59: coefficients = {29'h97012e4, 20'h59122, 11'h1a1};
      7'h5a: coefficients = {29'h964fda7, 20'h58417, 11'h19c};
      7'h5b: coefficients = {29'h95a0259, 20'h57739, 11'h196};
      7'h5c: coefficients = {29'h94f2095, 20'h56a88, 11'h191};
      7'h5d: coefficients = {29'h944580c, 20'h55e03, 11'h18b};
      7'h5e: coefficients = {29'h939a85d, 20'h551a9, 11'h186};
      7'h5f: coefficients = {29'h92f1139, 20'h5457a, 11'h181};
      7'h60: coefficients = {29'h924924a, 20'h53974, 11'h17c};
      7'h61: coefficients = {29'h91a2b3d, 20'h52d98, 11'h177};
      7'h62: coefficients = {29'h90fdbc1, 20'h521e3, 11'h172};
      7'h63: coefficients = {29'h905a387, 20'h51656, 11'h16d};
      7'h64: coefficients = {29'h8fb8240, 20'h50af0, 11'h168};
      7'h65: coefficients = {29'h8f177a0, 20'h4ffb0, 11'h163};
      7'h66: coefficients = {29'h8e78357, 20'h4f496, 11'h15f};
      7'h67: coefficients = {29'h8dda522, 20'h4e9a0, 11'h15a};
      7'h68: coefficients = {29'h8d3dcb1, 20'h4decf, 11'h156};
      7'h69: coefficients = {29'h8ca29c4, 20'h4d421, 11'h151};
      7'h6a: coefficients = {29'h8c08c0a, 20'h4c996, 11'h14d};
      7'h6b: coefficients = {29'h8b70345, 20'h4bf2d, 11'h149};
      7'h6c: coefficients = {29'h8ad8f30, 20'h4b4e7, 11'h145};
      7'h6d: coefficients = {29'h8a42f87, 20'h4aac1, 11'h141};
      7'h6e: coefficients = {29'h89ae409, 20'h4a0bd, 11'h13d};
      7'h6f: coefficients = {29'h891ac74, 20'h496d8, 11'h139};
      7'h70: coefficients = {29'h8888889, 20'h48d13, 11'h135};
      7'h71: coefficients = {29'h87f780a, 20'h4836d, 11'h131};
      7'h72: coefficients = {29'h8767ab7, 20'h479e5, 11'h12d};
      7'h73: coefficients = {29'h86d9059, 20'h4707c, 11'h129};
      7'h74: coefficients = {29'h864b8a8, 20'h46730, 11'h126};
      7'h75: coefficients = {29'h85bf378, 20'h45e01, 11'h122};
      7'h76: coefficients = {29'h8534086, 20'h454ef, 11'h11f};
      7'h77: coefficients = {29'h84a9f9f, 20'h44bf9, 11'h11b};
      7'h78: coefficients = {29'h8421085, 20'h4431f, 11'h118};
      7'h79: coefficients = {29'h8399306, 20'h43a60, 11'h115};
      7'h7a: coefficients = {29'h83126eb, 20'h431bb, 11'h111};
      7'h7b: coefficients = {29'h828cbfd, 20'h42932, 11'h10e};
      7'h7c: coefficients = {29'h8208209, 20'h420c2, 11'h10b};
      7'h7d: coefficients = {29'h81848db, 20'h4186b, 11'h108};
      7'h7e: coefficients = {29'h8102041, 20'h4102e, 11'h105};
      7'h7f: coefficients = {29'h8080808, 20'h4080a, 11'h102};
    endcase
  end

  assign {square, square_unused} = in_mantissa[15:3] * in_mantissa[15:3];

  tmu_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (in_valid && !stall),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always @(posedge stage1_clk) begin
    stage1_mantissa <= in_mantissa;
    stage1_start <= coefficients[59:31];
    stage1_slope <= coefficients[30:11];
    stage1_curve <= coefficients[10:0];
    stage1_square <= square;
    stage1_side <= in_side;
  end

  // Slope and curve terms (stage 2)
  assign {linear, linear_unused} = stage1_slope * stage1_mantissa[15:0];
  assign {quadratic, quadratic_unused} = stage1_curve * stage1_square;

  tmu_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage1_valid && !stall),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always @(posedge stage2_clk) begin
    stage2_mantissa <= stage1_mantissa;
    stage2_start <= stage1_start;
    stage2_linear <= linear;
    stage2_quadratic <= quadratic;
    stage2_side <= stage1_side;
  end

  // Estimate R0 (stage 3)
  // R0 reaches 2^24 only for M = 2^23, where dropping bit 24 still ends at 0xFFFFFF after the correction.
  assign {estimate_unused[4], first, estimate_unused[3:0]} =
    stage2_start - {8'd0, stage2_linear} + {15'd0, stage2_quadratic};

  tmu_clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (stage2_valid && !stall),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  always @(posedge stage3_clk) begin
    stage3_mantissa <= stage2_mantissa;
    stage3_first <= first;
    stage3_side <= stage2_side;
  end

  // Low bits of M * R0 (stage 4)
  assign product_low = stage3_mantissa * {13'd0, stage3_first[11:0]};
  assign product_high = stage3_mantissa[12:0] * stage3_first[23:12];

  tmu_clock_gate u_stage4_gate (
    .clk         (clk),
    .enable      (stage3_valid && !stall),
    .test_enable (scan_en),
    .gated_clk   (stage4_clk)
  );

  always @(posedge stage4_clk) begin
    stage4_product_low <= product_low;
    stage4_product_high <= product_high;
    stage4_first <= stage3_first;
    stage4_side <= stage3_side;
  end

  // Correction (stage 5)
  // The remainder 2^47 - 1 - M * R0 lies in [-M, M), so its sign is the inverse of bit 24 of M * R0.
  assign {keep_first, check_unused} = stage4_product_low + {stage4_product_high, 12'd0};
  assign first_less = stage4_first - 24'd1;

  tmu_clock_gate u_stage5_gate (
    .clk         (clk),
    .enable      (stage4_valid && !stall),
    .test_enable (scan_en),
    .gated_clk   (stage5_clk)
  );

  always @(posedge stage5_clk) begin
    out_recip <= keep_first ? stage4_first : first_less;
    out_side <= stage4_side;
  end

endmodule
