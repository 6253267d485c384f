// Release 1.2's projection beside the new one, on the same inputs
module tmu_project_pair (
  input         clk,
  input         reset_n,
  input         stall,
  input         in_valid,
  input  [23:0] in_recip,
  input  [7:0]  in_ma_exponent,
  input  [31:0] in_sc,
  input  [31:0] in_tc,
  input         in_invalid,
  input  [3:0]  in_log2_size,
  input  [29:0] in_side,

  output        old_valid,
  output [17:0] old_u,
  output [17:0] old_v,
  output [29:0] old_side,

  output        new_valid,
  output [17:0] new_u,
  output [17:0] new_v,
  output [29:0] new_side
);

  // Side width as in the address pipeline
  tmu_project_release_1_2 #(
    .SIDE_WIDTH (30)
  ) u_old (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (1'b0),
    .stall          (stall),
    .in_valid       (in_valid),
    .in_recip       (in_recip),
    .in_ma_exponent (in_ma_exponent),
    .in_sc          (in_sc),
    .in_tc          (in_tc),
    .in_invalid     (in_invalid),
    .in_log2_size   (in_log2_size),
    .in_side        (in_side),
    .out_valid      (old_valid),
    .out_u          (old_u),
    .out_v          (old_v),
    .out_side       (old_side)
  );

  tmu_project #(
    .SIDE_WIDTH (30)
  ) u_new (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (1'b0),
    .stall          (stall),
    .in_valid       (in_valid),
    .in_recip       (in_recip),
    .in_ma_exponent (in_ma_exponent),
    .in_sc          (in_sc),
    .in_tc          (in_tc),
    .in_invalid     (in_invalid),
    .in_log2_size   (in_log2_size),
    .in_side        (in_side),
    .out_valid      (new_valid),
    .out_u          (new_u),
    .out_v          (new_v),
    .out_side       (new_side)
  );

endmodule
