// Reset synchronizer, falling two clock edges after the pin falls and rising five edges after it rises.
module tmu_reset_sync (
  input  clk,
  input  async_reset_n,
  output reset_n
);

  reg [2:0] async_stage;
  reg [1:0] plain_stage;

  // asynchronous clear stages
  always @(posedge clk or negedge async_reset_n) begin
    if (!async_reset_n)
      async_stage <= 3'b000;
    else
      async_stage <= {async_stage[1:0], 1'b1};
  end

  // The last two stages take no asynchronous clear, so the output also asserts on a clock edge and every user can
  // take it as a plain synchronous reset.
  always @(posedge clk) begin
    plain_stage <= {plain_stage[0], async_stage[2]};
  end

  assign reset_n = plain_stage[1];

endmodule
