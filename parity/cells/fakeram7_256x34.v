// Behavioural model of the kit's 256x34 SRAM macro, pins in its LEF order, for our own simulations only.
module fakeram7_256x34 (
  output [33:0] rd_out,
  input  [33:0] wd_in,
  input  [7:0]  addr_in,
  input         we_in,
  input         ce_in,
  input         clk
);

  reg [33:0] memory [0:255];
  reg [33:0] read_word;

  // Read first, so a write returns the old word. rd_out holds while ce_in is low.
  always @(posedge clk) begin
    if (ce_in)
      read_word <= memory[addr_in];
  end

  always @(posedge clk) begin
    if (ce_in && we_in)
      memory[addr_in] <= wd_in;
  end

  assign rd_out = read_word;

endmodule
