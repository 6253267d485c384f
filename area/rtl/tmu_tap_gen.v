// Tap generator and tap skid buffer of the address pipeline.
// Stage 1 shifts U and V to the sample's level and splits them into a texel index and an 8-bit weight. Stage 2 forms
// the clamped coordinates of the four taps with their edge flags, and stage 3 moves a tap that is past one edge onto
// the adjacent face and flags the tap that is past two. A two-entry skid buffer holds the finished taps, and its full
// flag for the next cycle goes out to be registered into the pipeline stall.
module tmu_tap_gen (
  input             clk,
  input             reset_n,
  input             scan_en,
  input             stall,

  input             in_valid,
  input      [2:0]  in_face,
  input      [17:0] in_u,
  input      [17:0] in_v,
  input      [3:0]  in_level,
  input      [3:0]  in_log2_size,
  input      [3:0]  in_desc,

  output reg        tap_valid,
  input             tap_ready,
  output reg [11:0] tap_face,
  output reg [39:0] tap_x,
  output reg [39:0] tap_y,
  output reg [3:0]  tap_level,
  output reg [7:0]  tap_frac_x,
  output reg [7:0]  tap_frac_y,
  output reg [3:0]  tap_missing,
  output reg [3:0]  tap_desc,

  output            skid_full_next
);

  // Coordinate sources of a remapped tap
  localparam SELECT_ZERO = 2'd0;
  localparam SELECT_LAST = 2'd1;
  localparam SELECT_ALONG = 2'd2;
  localparam SELECT_REVERSED = 2'd3;

  // Edges
  localparam EDGE_LOW_S = 2'd0;
  localparam EDGE_HIGH_S = 2'd1;
  localparam EDGE_LOW_T = 2'd2;
  localparam EDGE_HIGH_T = 2'd3;

  // Tap remap across one edge: {adjacent face, x source, y source}. The along coordinate is the tap's y for an s
  // edge and its x for a t edge, the last texel is n - 1 and reversed is n - 1 - along.
  function [6:0] remap_control;
    input [2:0] face;
    input [1:0] edge_code;
    begin
      case ({face, edge_code})
        {3'd0, EDGE_LOW_S}:  remap_control = {3'd4, SELECT_LAST, SELECT_ALONG};
        {3'd0, EDGE_HIGH_S}: remap_control = {3'd5, SELECT_ZERO, SELECT_ALONG};
        {3'd0, EDGE_LOW_T}:  remap_control = {3'd2, SELECT_LAST, SELECT_REVERSED};
        {3'd0, EDGE_HIGH_T}: remap_control = {3'd3, SELECT_LAST, SELECT_ALONG};
        {3'd1, EDGE_LOW_S}:  remap_control = {3'd5, SELECT_LAST, SELECT_ALONG};
        {3'd1, EDGE_HIGH_S}: remap_control = {3'd4, SELECT_ZERO, SELECT_ALONG};
        {3'd1, EDGE_LOW_T}:  remap_control = {3'd2, SELECT_ZERO, SELECT_ALONG};
        {3'd1, EDGE_HIGH_T}: remap_control = {3'd3, SELECT_ZERO, SELECT_REVERSED};
        {3'd2, EDGE_LOW_S}:  remap_control = {3'd1, SELECT_ALONG, SELECT_ZERO};
        {3'd2, EDGE_HIGH_S}: remap_control = {3'd0, SELECT_REVERSED, SELECT_ZERO};
        {3'd2, EDGE_LOW_T}:  remap_control = {3'd5, SELECT_REVERSED, SELECT_ZERO};
        {3'd2, EDGE_HIGH_T}: remap_control = {3'd4, SELECT_ALONG, SELECT_ZERO};
        {3'd3, EDGE_LOW_S}:  remap_control = {3'd1, SELECT_REVERSED, SELECT_LAST};
        {3'd3, EDGE_HIGH_S}: remap_control = {3'd0, SELECT_ALONG, SELECT_LAST};
        {3'd3, EDGE_LOW_T}:  remap_control = {3'd4, SELECT_ALONG, SELECT_LAST};
        {3'd3, EDGE_HIGH_T}: remap_control = {3'd5, SELECT_REVERSED, SELECT_LAST};
        {3'd4, EDGE_LOW_S}:  remap_control = {3'd1, SELECT_LAST, SELECT_ALONG};
        {3'd4, EDGE_HIGH_S}: remap_control = {3'd0, SELECT_ZERO, SELECT_ALONG};
        {3'd4, EDGE_LOW_T}:  remap_control = {3'd2, SELECT_ALONG, SELECT_LAST};
        {3'd4, EDGE_HIGH_T}: remap_control = {3'd3, SELECT_ALONG, SELECT_ZERO};
        {3'd5, EDGE_LOW_S}:  remap_control = {3'd0, SELECT_LAST, SELECT_ALONG};
        {3'd5, EDGE_HIGH_S}: remap_control = {3'd1, SELECT_ZERO, SELECT_ALONG};
        {3'd5, EDGE_LOW_T}:  remap_control = {3'd2, SELECT_REVERSED, SELECT_ZERO};
        {3'd5, EDGE_HIGH_T}: remap_control = {3'd3, SELECT_REVERSED, SELECT_LAST};
        default:             remap_control = {face, SELECT_ZERO, SELECT_ZERO};
      endcase
    end
  endfunction

  function [9:0] remap_coordinate;
    input [1:0] select;
    input [9:0] along;
    input [9:0] last;
    begin
      case (select)
        SELECT_ZERO:  remap_coordinate = 10'd0;
        SELECT_LAST:  remap_coordinate = last;
        SELECT_ALONG: remap_coordinate = along;
        default:      remap_coordinate = along ^ last;
      endcase
    end
  endfunction

  // One tap {missing, face, x, y} from its clamped coordinates and edge flags
  function [23:0] locate_tap;
    input [2:0] face;
    input [9:0] x;
    input [9:0] y;
    input       x_outside;
    input       y_outside;
    input [1:0] x_edge;
    input [1:0] y_edge;
    input [9:0] last;
    reg   [6:0] control;
    reg   [9:0] along;
    begin
      control = remap_control(face, x_outside ? x_edge : y_edge);
      along = x_outside ? y : x;
      if (x_outside && y_outside)
        locate_tap = {1'b1, face, x, y};
      else if (x_outside || y_outside)
        locate_tap = {1'b0, control[6:4], remap_coordinate(control[3:2], along, last),
                      remap_coordinate(control[1:0], along, last)};
      else
        locate_tap = {1'b0, face, x, y};
    end
  endfunction

  wire [17:0]  u_shifted;
  wire [17:0]  v_shifted;
  wire [3:0]   level_span;
  wire         x_low_outside;
  wire         x_high_outside;
  wire         y_low_outside;
  wire         y_high_outside;
  wire [95:0]  located;
  wire         push;
  wire         pop;
  wire         head_load;
  wire         spare_load;
  wire [119:0] finished;
  wire [119:0] head_next;
  wire         stage1_clk;
  wire         stage2_clk;
  wire         stage3_clk;
  wire         head_clk;
  wire         spare_clk;

  reg          stage1_valid;
  reg  [9:0]   stage1_x_index;
  reg  [9:0]   stage1_y_index;
  reg          stage1_x_past_centre;
  reg          stage1_y_past_centre;
  reg  [7:0]   stage1_frac_x;
  reg  [7:0]   stage1_frac_y;
  reg  [9:0]   stage1_last;
  reg  [2:0]   stage1_face;
  reg  [3:0]   stage1_level;
  reg  [3:0]   stage1_desc;

  reg          stage2_valid;
  reg  [9:0]   stage2_x_low;
  reg  [9:0]   stage2_x_high;
  reg  [9:0]   stage2_y_low;
  reg  [9:0]   stage2_y_high;
  reg          stage2_x_low_outside;
  reg          stage2_x_high_outside;
  reg          stage2_y_low_outside;
  reg          stage2_y_high_outside;
  reg  [2:0]   stage2_face;
  reg  [9:0]   stage2_last;
  reg  [7:0]   stage2_frac_x;
  reg  [7:0]   stage2_frac_y;
  reg  [3:0]   stage2_level;
  reg  [3:0]   stage2_desc;

  reg          stage3_valid;
  reg  [11:0]  stage3_face;
  reg  [39:0]  stage3_x;
  reg  [39:0]  stage3_y;
  reg  [3:0]   stage3_missing;
  reg  [7:0]   stage3_frac_x;
  reg  [7:0]   stage3_frac_y;
  reg  [3:0]   stage3_level;
  reg  [3:0]   stage3_desc;

  reg          spare_valid;
  reg  [119:0] spare;

  integer lane;

  // Valid
  always @(posedge clk) begin
    if (!reset_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else if (!stall) begin
      stage1_valid <= in_valid;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
    end
  end

  // Shift to the level and split (stage 1)
  // With u = U >> level, the first tap is floor((u - 128) / 256), which is u[17:8] when u[7] is set and one less
  // otherwise, and the weight is (u - 128) mod 256.
  assign u_shifted = in_u >> in_level;
  assign v_shifted = in_v >> in_level;
  assign level_span = in_log2_size - in_level;

  tmu_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (in_valid && !stall),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always @(posedge stage1_clk) begin
    stage1_x_index <= u_shifted[17:8];
    stage1_y_index <= v_shifted[17:8];
    stage1_x_past_centre <= u_shifted[7];
    stage1_y_past_centre <= v_shifted[7];
    stage1_frac_x <= {!u_shifted[7], u_shifted[6:0]};
    stage1_frac_y <= {!v_shifted[7], v_shifted[6:0]};
    stage1_last <= ~(10'h3ff << level_span);
    stage1_face <= in_face;
    stage1_level <= in_level;
    stage1_desc <= in_desc;
  end

  // Tap coordinates and edges (stage 2)
  // A tap past an edge is held at the edge texel here, which is the clamp that a corner tap needs.
  assign x_low_outside = !stage1_x_past_centre && (stage1_x_index == 10'd0);
  assign x_high_outside = stage1_x_past_centre && (stage1_x_index == stage1_last);
  assign y_low_outside = !stage1_y_past_centre && (stage1_y_index == 10'd0);
  assign y_high_outside = stage1_y_past_centre && (stage1_y_index == stage1_last);

  tmu_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage1_valid && !stall),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always @(posedge stage2_clk) begin
    stage2_x_low <= stage1_x_index - {9'd0, !stage1_x_past_centre && !x_low_outside};
    stage2_x_high <= stage1_x_index + {9'd0, stage1_x_past_centre && !x_high_outside};
    stage2_y_low <= stage1_y_index - {9'd0, !stage1_y_past_centre && !y_low_outside};
    stage2_y_high <= stage1_y_index + {9'd0, stage1_y_past_centre && !y_high_outside};
    stage2_x_low_outside <= x_low_outside;
    stage2_x_high_outside <= x_high_outside;
    stage2_y_low_outside <= y_low_outside;
    stage2_y_high_outside <= y_high_outside;
    stage2_face <= stage1_face;
    stage2_last <= stage1_last;
    stage2_frac_x <= stage1_frac_x;
    stage2_frac_y <= stage1_frac_y;
    stage2_level <= stage1_level;
    stage2_desc <= stage1_desc;
  end

  // Seam remap and corner flag (stage 3)
  // Taps in order (x0, y0), (x1, y0), (x0, y1), (x1, y1)
  assign located[23:0] = locate_tap(stage2_face, stage2_x_low, stage2_y_low, stage2_x_low_outside,
                                    stage2_y_low_outside, EDGE_LOW_S, EDGE_LOW_T, stage2_last);
  assign located[47:24] = locate_tap(stage2_face, stage2_x_high, stage2_y_low, stage2_x_high_outside,
                                     stage2_y_low_outside, EDGE_HIGH_S, EDGE_LOW_T, stage2_last);
  assign located[71:48] = locate_tap(stage2_face, stage2_x_low, stage2_y_high, stage2_x_low_outside,
                                     stage2_y_high_outside, EDGE_LOW_S, EDGE_HIGH_T, stage2_last);
  assign located[95:72] = locate_tap(stage2_face, stage2_x_high, stage2_y_high, stage2_x_high_outside,
                                     stage2_y_high_outside, EDGE_HIGH_S, EDGE_HIGH_T, stage2_last);

  tmu_clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (stage2_valid && !stall),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  always @(posedge stage3_clk) begin
    for (lane = 0; lane < 4; lane = lane + 1) begin
      stage3_missing[lane] <= located[24 * lane + 23];
      stage3_face[3 * lane +: 3] <= located[24 * lane + 20 +: 3];
      stage3_x[10 * lane +: 10] <= located[24 * lane + 10 +: 10];
      stage3_y[10 * lane +: 10] <= located[24 * lane +: 10];
    end
    stage3_frac_x <= stage2_frac_x;
    stage3_frac_y <= stage2_frac_y;
    stage3_level <= stage2_level;
    stage3_desc <= stage2_desc;
  end

  // Skid buffer
  // The stall is this flag registered, so a push never meets a full skid. The head register drives the port, and
  // the spare entry refills it first.
  assign push = stage3_valid && !stall;
  assign pop = tap_valid && tap_ready;
  assign head_load = spare_valid ? pop : (push && (!tap_valid || pop));
  assign spare_load = push && tap_valid && !pop;
  assign skid_full_next = spare_valid ? !pop : spare_load;

  assign finished = {stage3_face, stage3_x, stage3_y, stage3_level, stage3_frac_x, stage3_frac_y, stage3_missing,
                     stage3_desc};

  always @(posedge clk) begin
    if (!reset_n) begin
      tap_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      tap_valid <= spare_valid || push || (tap_valid && !pop);
      spare_valid <= skid_full_next;
    end
  end

  tmu_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  assign head_next = spare_valid ? spare : finished;

  always @(posedge head_clk) begin
    tap_face <= head_next[119:108];
    tap_x <= head_next[107:68];
    tap_y <= head_next[67:28];
    tap_level <= head_next[27:24];
    tap_frac_x <= head_next[23:16];
    tap_frac_y <= head_next[15:8];
    tap_missing <= head_next[7:4];
    tap_desc <= head_next[3:0];
  end

  tmu_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always @(posedge spare_clk) begin
    spare <= finished;
  end

endmodule
