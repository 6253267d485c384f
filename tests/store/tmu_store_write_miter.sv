// Release 1.2's and release 3.0's texel stores on the same inputs, for the write-data proof
// In every cycle in which an SRAM of release 1.2's store writes, its write data must equal that of the same SRAM
// in release 3.0's. The SRAM pins are joined to the wires below after flattening, by the proof's script.
module tmu_store_write_miter (
  input          reset_n_in,
  input          scan_en_in,
  input          access_read_in,
  input          access_fill_in,
  input  [3:0]   access_taps_in,
  input          access_last_in,
  input  [43:0]  skid_slot_in,
  input  [7:0]   skid_frac_x_in,
  input  [7:0]   skid_frac_y_in,
  input  [3:0]   skid_missing_in,
  input  [6:0]   skid_line_in,
  input  [1:0]   skid_block_in,
  input  [127:0] skid_data_in
);

  // Clock, one phase per step of the proof
  reg clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  // Inputs change only at rising edges, as they leave the registers of the arbiter, the reset synchronizer and
  // the scan enable's tree
  reg          reset_n;
  reg          scan_en;
  reg          access_read;
  reg          access_fill;
  reg  [3:0]   access_taps;
  reg          access_last;
  reg  [43:0]  skid_slot;
  reg  [7:0]   skid_frac_x;
  reg  [7:0]   skid_frac_y;
  reg  [3:0]   skid_missing;
  reg  [6:0]   skid_line;
  reg  [1:0]   skid_block;
  reg  [127:0] skid_data;

  always @(posedge clk) begin
    reset_n <= reset_n_in;
    scan_en <= scan_en_in;
    access_read <= access_read_in;
    access_fill <= access_fill_in;
    access_taps <= access_taps_in;
    access_last <= access_last_in;
    skid_slot <= skid_slot_in;
    skid_frac_x <= skid_frac_x_in;
    skid_frac_y <= skid_frac_y_in;
    skid_missing <= skid_missing_in;
    skid_line <= skid_line_in;
    skid_block <= skid_block_in;
    skid_data <= skid_data_in;
  end

  old_tmu_texel_store u_old (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .access_read   (access_read),
    .access_fill   (access_fill),
    .access_taps   (access_taps),
    .access_last   (access_last),
    .skid_slot     (skid_slot),
    .skid_frac_x   (skid_frac_x),
    .skid_frac_y   (skid_frac_y),
    .skid_missing  (skid_missing),
    .skid_line     (skid_line),
    .skid_block    (skid_block),
    .skid_data     (skid_data),
    .texel_valid   (),
    .texel_data    (),
    .texel_frac_x  (),
    .texel_frac_y  (),
    .texel_missing ()
  );

  tmu_texel_store u_new (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .access_read   (access_read),
    .access_fill   (access_fill),
    .access_taps   (access_taps),
    .access_last   (access_last),
    .skid_slot     (skid_slot),
    .skid_frac_x   (skid_frac_x),
    .skid_frac_y   (skid_frac_y),
    .skid_missing  (skid_missing),
    .skid_line     (skid_line),
    .skid_block    (skid_block),
    .skid_data     (skid_data),
    .texel_valid   (),
    .texel_data    (),
    .texel_frac_x  (),
    .texel_frac_y  (),
    .texel_missing ()
  );

  // SRAM pins of both stores
  wire [7:0]   old_chip_enable;
  wire [7:0]   old_write_enable;
  wire [255:0] old_write_data;
  wire [255:0] new_write_data;

  // Checked from the first reset on, since the write enables have no value before it
  reg checking = 1'b0;

  always @(posedge clk) begin
    if (!reset_n)
      checking <= 1'b1;
  end

  always @(*) begin
    if (checking) begin
      if (old_chip_enable[0] && old_write_enable[0]) assert (old_write_data[31:0] == new_write_data[31:0]);
      if (old_chip_enable[1] && old_write_enable[1]) assert (old_write_data[63:32] == new_write_data[63:32]);
      if (old_chip_enable[2] && old_write_enable[2]) assert (old_write_data[95:64] == new_write_data[95:64]);
      if (old_chip_enable[3] && old_write_enable[3]) assert (old_write_data[127:96] == new_write_data[127:96]);
      if (old_chip_enable[4] && old_write_enable[4]) assert (old_write_data[159:128] == new_write_data[159:128]);
      if (old_chip_enable[5] && old_write_enable[5]) assert (old_write_data[191:160] == new_write_data[191:160]);
      if (old_chip_enable[6] && old_write_enable[6]) assert (old_write_data[223:192] == new_write_data[223:192]);
      if (old_chip_enable[7] && old_write_enable[7]) assert (old_write_data[255:224] == new_write_data[255:224]);
    end
  end

endmodule
