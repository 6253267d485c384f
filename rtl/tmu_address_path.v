// Address pipeline from the sample request to the tap request.
// The request stage frames quads and reads their descriptors, then face select, reciprocal and projection turn each
// direction into level-0 texel coordinates, the quad LOD unit picks the quad's level and the tap generator forms the
// four taps. Fields that a unit does not use ride through it in its side vector, and one registered stall from the
// tap skid freezes every stage together.
module tmu_address_path (
  input          clk,
  input          reset_n,
  input          scan_en,

  // sample request
  input          req_valid,
  output         req_ready,
  input  [31:0]  req_x,
  input  [31:0]  req_y,
  input  [31:0]  req_z,
  input  [1:0]   req_quad,
  input  [3:0]   req_desc,

  // tap request
  output         tap_valid,
  input          tap_ready,
  output [11:0]  tap_face,
  output [39:0]  tap_x,
  output [39:0]  tap_y,
  output [3:0]   tap_level,
  output [7:0]   tap_frac_x,
  output [7:0]   tap_frac_y,
  output [3:0]   tap_missing,
  output [3:0]   tap_desc,

  input  [319:0] descriptors
);

  // Quad fields {first, position, desc, log2_size, min_level, max_level, bias}
  localparam QUAD_WIDTH = 27;
  // Quad fields and {face, invalid, sc, tc, ma exponent}
  localparam RECIP_SIDE_WIDTH = QUAD_WIDTH + 76;
  // Quad fields and face
  localparam PROJECT_SIDE_WIDTH = QUAD_WIDTH + 3;

  wire                          skid_full_next;
  wire                          stall_face;
  wire                          stall_recip;
  wire                          stall_project;
  wire                          stall_queue;
  wire                          stall_lod;
  wire                          stall_taps;

  // request stage
  wire                          request_valid;
  wire [31:0]                   request_x;
  wire [31:0]                   request_y;
  wire [31:0]                   request_z;
  wire                          request_first;
  wire [1:0]                    request_position;
  wire [3:0]                    request_desc;
  wire [3:0]                    request_log2_size;
  wire [3:0]                    request_min_level;
  wire [3:0]                    request_max_level;
  wire [7:0]                    request_bias;
  wire [QUAD_WIDTH-1:0]         request_quad;

  // face select
  wire                          face_valid;
  wire [2:0]                    face_face;
  wire                          face_invalid;
  wire [31:0]                   face_sc;
  wire [31:0]                   face_tc;
  wire [7:0]                    face_exponent;
  wire [23:0]                   face_mantissa;
  wire [QUAD_WIDTH-1:0]         face_quad;

  // reciprocal
  wire                          recip_valid;
  wire [23:0]                   recip_value;
  wire [RECIP_SIDE_WIDTH-1:0]   recip_side;
  wire [QUAD_WIDTH-1:0]         recip_quad;
  wire [2:0]                    recip_face;
  wire                          recip_invalid;
  wire [31:0]                   recip_sc;
  wire [31:0]                   recip_tc;
  wire [7:0]                    recip_exponent;

  // projection
  wire                          project_valid;
  wire [17:0]                   project_u;
  wire [17:0]                   project_v;
  wire [PROJECT_SIDE_WIDTH-1:0] project_side;
  wire [QUAD_WIDTH-1:0]         project_quad;
  wire [2:0]                    project_face;

  // quad LOD
  wire                          lod_valid;
  wire [2:0]                    lod_face;
  wire [17:0]                   lod_u;
  wire [17:0]                   lod_v;
  wire [3:0]                    lod_level;
  wire [3:0]                    lod_log2_size;
  wire [3:0]                    lod_desc;

  tmu_addr_ctrl u_control (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_x          (req_x),
    .req_y          (req_y),
    .req_z          (req_z),
    .req_quad       (req_quad),
    .req_desc       (req_desc),
    .descriptors    (descriptors),
    .skid_full_next (skid_full_next),
    .stall_face     (stall_face),
    .stall_recip    (stall_recip),
    .stall_project  (stall_project),
    .stall_queue    (stall_queue),
    .stall_lod      (stall_lod),
    .stall_taps     (stall_taps),
    .out_valid      (request_valid),
    .out_x          (request_x),
    .out_y          (request_y),
    .out_z          (request_z),
    .out_first      (request_first),
    .out_position   (request_position),
    .out_desc       (request_desc),
    .out_log2_size  (request_log2_size),
    .out_min_level  (request_min_level),
    .out_max_level  (request_max_level),
    .out_bias       (request_bias)
  );

  assign request_quad = {request_first, request_position, request_desc, request_log2_size, request_min_level,
                         request_max_level, request_bias};

  tmu_face_select #(
    .SIDE_WIDTH (QUAD_WIDTH)
  ) u_face (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .stall           (stall_face),
    .in_valid        (request_valid),
    .in_x            (request_x),
    .in_y            (request_y),
    .in_z            (request_z),
    .in_side         (request_quad),
    .out_valid       (face_valid),
    .out_face        (face_face),
    .out_invalid     (face_invalid),
    .out_sc          (face_sc),
    .out_tc          (face_tc),
    .out_ma_exponent (face_exponent),
    .out_ma_mantissa (face_mantissa),
    .out_side        (face_quad)
  );

  tmu_recip #(
    .SIDE_WIDTH (RECIP_SIDE_WIDTH)
  ) u_recip (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .stall       (stall_recip),
    .in_valid    (face_valid),
    .in_mantissa (face_mantissa),
    .in_side     ({face_quad, face_face, face_invalid, face_sc, face_tc, face_exponent}),
    .out_valid   (recip_valid),
    .out_recip   (recip_value),
    .out_side    (recip_side)
  );

  assign {recip_quad, recip_face, recip_invalid, recip_sc, recip_tc, recip_exponent} = recip_side;

  tmu_project #(
    .SIDE_WIDTH (PROJECT_SIDE_WIDTH)
  ) u_project (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .stall          (stall_project),
    .in_valid       (recip_valid),
    .in_recip       (recip_value),
    .in_ma_exponent (recip_exponent),
    .in_sc          (recip_sc),
    .in_tc          (recip_tc),
    .in_invalid     (recip_invalid),
    .in_log2_size   (recip_quad[19:16]),
    .in_side        ({recip_quad, recip_face}),
    .out_valid      (project_valid),
    .out_u          (project_u),
    .out_v          (project_v),
    .out_side       (project_side)
  );

  assign {project_quad, project_face} = project_side;

  tmu_quad_lod u_quad (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .stall_queue   (stall_queue),
    .stall_lod     (stall_lod),
    .in_valid      (project_valid),
    .in_face       (project_face),
    .in_u          (project_u),
    .in_v          (project_v),
    .in_first      (project_quad[26]),
    .in_position   (project_quad[25:24]),
    .in_desc       (project_quad[23:20]),
    .in_log2_size  (project_quad[19:16]),
    .in_min_level  (project_quad[15:12]),
    .in_max_level  (project_quad[11:8]),
    .in_bias       (project_quad[7:0]),
    .out_valid     (lod_valid),
    .out_face      (lod_face),
    .out_u         (lod_u),
    .out_v         (lod_v),
    .out_level     (lod_level),
    .out_log2_size (lod_log2_size),
    .out_desc      (lod_desc)
  );

  tmu_tap_gen u_taps (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .stall          (stall_taps),
    .in_valid       (lod_valid),
    .in_face        (lod_face),
    .in_u           (lod_u),
    .in_v           (lod_v),
    .in_level       (lod_level),
    .in_log2_size   (lod_log2_size),
    .in_desc        (lod_desc),
    .tap_valid      (tap_valid),
    .tap_ready      (tap_ready),
    .tap_face       (tap_face),
    .tap_x          (tap_x),
    .tap_y          (tap_y),
    .tap_level      (tap_level),
    .tap_frac_x     (tap_frac_x),
    .tap_frac_y     (tap_frac_y),
    .tap_missing    (tap_missing),
    .tap_desc       (tap_desc),
    .skid_full_next (skid_full_next)
  );

endmodule
