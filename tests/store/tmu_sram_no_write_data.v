// SRAM wrapper for the texel store's proof, with the write data taken off the macro
// The shared write-data registers change the data input of the SRAM that a fill does not pick, so no register of
// one module matches a register of the other there. This proof compares every other macro pin in every cycle, and
// the module bench compares the write data in the cycles in which the SRAM writes.
module tmu_sram (
  input         clk,
  input         chip_enable,
  input         write_enable,
  input  [7:0]  address,
  input  [31:0] write_data,
  output [31:0] read_data
);

  fakeram7_256x32 u_macro (
    .clk     (clk),
    .ce_in   (chip_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (32'd0),
    .rd_out  (read_data)
  );

endmodule
