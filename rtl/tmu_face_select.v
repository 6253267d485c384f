// Face select stage of the address pipeline.
// Zero and denormal components are flushed, and the magnitude keys of x, y and z are compared as integers to find the
// major axis, with ties going to x and then y. The stage registers the face, sc and tc from the cube-map table, the
// major component's exponent and mantissa, and whether the direction is invalid (infinity, NaN or all zero).
module tmu_face_select #(
  parameter SIDE_WIDTH = 1
) (
  input                       clk,
  input                       reset_n,
  input                       scan_en,
  input                       stall,

  input                       in_valid,
  input      [31:0]           in_x,
  input      [31:0]           in_y,
  input      [31:0]           in_z,
  input      [SIDE_WIDTH-1:0] in_side,

  output reg                  out_valid,
  output reg [2:0]            out_face,
  output reg                  out_invalid,
  output reg [31:0]           out_sc,
  output reg [31:0]           out_tc,
  output reg [7:0]            out_ma_exponent,
  output reg [23:0]           out_ma_mantissa,
  output reg [SIDE_WIDTH-1:0] out_side
);

  wire        x_zero;
  wire        y_zero;
  wire        z_zero;
  wire [31:0] x_flushed;
  wire [31:0] y_flushed;
  wire [31:0] z_flushed;
  wire        invalid;
  wire        x_over_y;
  wire        x_over_z;
  wire        y_over_z;
  wire        pick_x;
  wire        pick_y;
  wire [30:0] major;
  reg  [2:0]  face;
  reg  [31:0] sc;
  reg  [31:0] tc;
  wire        stage_clk;

  // Flush and compare
  assign x_zero = (in_x[30:23] == 8'd0);
  assign y_zero = (in_y[30:23] == 8'd0);
  assign z_zero = (in_z[30:23] == 8'd0);

  assign x_flushed = {in_x[31], in_x[30:0] & {31{!x_zero}}};
  assign y_flushed = {in_y[31], in_y[30:0] & {31{!y_zero}}};
  assign z_flushed = {in_z[31], in_z[30:0] & {31{!z_zero}}};

  assign invalid = (&in_x[30:23]) || (&in_y[30:23]) || (&in_z[30:23]) || (x_zero && y_zero && z_zero);

  assign x_over_y = (x_flushed[30:0] >= y_flushed[30:0]);
  assign x_over_z = (x_flushed[30:0] >= z_flushed[30:0]);
  assign y_over_z = (y_flushed[30:0] >= z_flushed[30:0]);

  assign pick_x = x_over_y && x_over_z;
  assign pick_y = !pick_x && y_over_z;

  assign major = pick_x ? in_x[30:0] : (pick_y ? in_y[30:0] : in_z[30:0]);

  // Cube-map table
  // A sign flip is a flip of bit 31, so a flushed zero keeps its signed zero.
  always @(*) begin
    if (pick_x) begin
      face = {2'd0, in_x[31]};
      sc = {z_flushed[31] ^ !in_x[31], z_flushed[30:0]};
      tc = {!y_flushed[31], y_flushed[30:0]};
    end else if (pick_y) begin
      face = {2'd1, in_y[31]};
      sc = x_flushed;
      tc = {z_flushed[31] ^ in_y[31], z_flushed[30:0]};
    end else begin
      face = {2'd2, in_z[31]};
      sc = {x_flushed[31] ^ in_z[31], x_flushed[30:0]};
      tc = {!y_flushed[31], y_flushed[30:0]};
    end
  end

  // Valid
  always @(posedge clk) begin
    if (!reset_n)
      out_valid <= 1'b0;
    else if (!stall)
      out_valid <= in_valid;
  end

  // Stage registers
  tmu_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (in_valid && !stall),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always @(posedge stage_clk) begin
    out_face <= face & {3{!invalid}};
    out_invalid <= invalid;
    out_sc <= sc;
    out_tc <= tc;
    out_ma_exponent <= major[30:23];
    out_ma_mantissa <= {1'b1, major[22:0]};
    out_side <= in_side;
  end

endmodule
