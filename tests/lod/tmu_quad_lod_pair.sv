// Release 1.2's quad LOD beside the new one, on the same inputs
module tmu_quad_lod_pair (
  input         clk,
  input         reset_n,
  input         stall,
  input         in_valid,
  input  [2:0]  in_face,
  input  [17:0] in_u,
  input  [17:0] in_v,
  input         in_first,
  input  [1:0]  in_position,
  input  [3:0]  in_desc,
  input  [3:0]  in_log2_size,
  input  [3:0]  in_min_level,
  input  [3:0]  in_max_level,
  input  [7:0]  in_bias,

  output        old_valid,
  output [2:0]  old_face,
  output [17:0] old_u,
  output [17:0] old_v,
  output [3:0]  old_level,
  output [3:0]  old_log2_size,
  output [3:0]  old_desc,

  output        new_valid,
  output [2:0]  new_face,
  output [17:0] new_u,
  output [17:0] new_v,
  output [3:0]  new_level,
  output [3:0]  new_log2_size,
  output [3:0]  new_desc
);

  // Both stall inputs are copies of one flop in the address pipeline.
  tmu_quad_lod_release_1_2 u_old (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (1'b0),
    .stall_queue   (stall),
    .stall_lod     (stall),
    .in_valid      (in_valid),
    .in_face       (in_face),
    .in_u          (in_u),
    .in_v          (in_v),
    .in_first      (in_first),
    .in_position   (in_position),
    .in_desc       (in_desc),
    .in_log2_size  (in_log2_size),
    .in_min_level  (in_min_level),
    .in_max_level  (in_max_level),
    .in_bias       (in_bias),
    .out_valid     (old_valid),
    .out_face      (old_face),
    .out_u         (old_u),
    .out_v         (old_v),
    .out_level     (old_level),
    .out_log2_size (old_log2_size),
    .out_desc      (old_desc)
  );

  tmu_quad_lod u_new (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (1'b0),
    .stall_queue   (stall),
    .stall_lod     (stall),
    .in_valid      (in_valid),
    .in_face       (in_face),
    .in_u          (in_u),
    .in_v          (in_v),
    .in_first      (in_first),
    .in_position   (in_position),
    .in_desc       (in_desc),
    .in_log2_size  (in_log2_size),
    .in_min_level  (in_min_level),
    .in_max_level  (in_max_level),
    .in_bias       (in_bias),
    .out_valid     (new_valid),
    .out_face      (new_face),
    .out_u         (new_u),
    .out_v         (new_v),
    .out_level     (new_level),
    .out_log2_size (new_log2_size),
    .out_desc      (new_desc)
  );

endmodule
