// The blend's row, column and rounding units side by side, each on inputs of its own
module blend_units (
  input  [7:0]  row_frac,
  input  [8:0]  row_left,
  input  [9:0]  row_step,
  output [16:0] row_result,

  input  [7:0]  column_frac,
  input  [15:0] column_first,
  input  [16:0] column_delta,
  output [23:0] column_sum,

  input  [23:0] round_sum,
  output [15:0] round_result
);

  tmu_filter_row u_row (
    .frac   (row_frac),
    .left   (row_left),
    .step   (row_step),
    .result (row_result)
  );

  tmu_filter_column u_column (
    .frac  (column_frac),
    .first (column_first),
    .delta (column_delta),
    .sum   (column_sum)
  );

  tmu_filter_round u_round (
    .sum     (round_sum),
    .rounded (round_result)
  );

endmodule
