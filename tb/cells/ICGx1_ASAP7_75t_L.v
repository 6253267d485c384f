// Behavioural model of the kit's clock gate, for our own simulations only.
module ICGx1_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latched;

  // The enable is taken on the falling edge rather than through a transparent latch, so the simulator never races
  // the gated edge against an enable that changes on the rising edge.
  always @(negedge CLK) begin
    enable_latched <= ENA || SE;
  end

  assign GCLK = CLK && enable_latched;

endmodule
