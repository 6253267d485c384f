// SRAM wrapper for the write-data proof, whose read data may be any value in any cycle
// The write enables and write data of the texel store do not depend on read data.
module tmu_sram (
  input         clk,
  input         chip_enable,
  input         write_enable,
  input  [7:0]  address,
  input  [31:0] write_data,
  output [31:0] read_data
);

  (* anyseq *) wire [31:0] any_data;

  assign read_data = any_data;

endmodule
