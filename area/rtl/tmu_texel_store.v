// Texel store: bank address and write multiplexers, the eight SRAMs and the read crossbar.
// The arbiter's access of this cycle is multiplexed onto each SRAM's address and registered next to
// it; the SRAM reads or writes at the following edge, and one cycle later the crossbar routes the
// read words to the four tap lanes. A grant that needs several read slots fills its lanes over
// several cycles and moves on after its last slot. Each SRAM's clock is gated by its own enable
// register, so an SRAM is clocked only in the cycles in which it reads or writes. SRAMs k and k + 4
// share one write-data register, since they take the same texel of a fill and a fill writes only one.
module tmu_texel_store #(
  parameter BANKS = 8
) (
  input              clk,
  input              reset_n,
  input              scan_en,

  input              access_read,
  input              access_fill,
  input      [3:0]   access_taps,
  input              access_last,
  input      [43:0]  skid_slot,
  input      [7:0]   skid_frac_x,
  input      [7:0]   skid_frac_y,
  input      [3:0]   skid_missing,
  input      [6:0]   skid_line,
  input      [1:0]   skid_block,
  input      [127:0] skid_data,

  output reg         texel_valid,
  output     [127:0] texel_data,
  output reg [7:0]   texel_frac_x,
  output reg [7:0]   texel_frac_y,
  output reg [3:0]   texel_missing
);

  // Tap fields
  wire [10:0] slot_0 = skid_slot[10:0];
  wire [10:0] slot_1 = skid_slot[21:11];
  wire [10:0] slot_2 = skid_slot[32:22];
  wire [10:0] slot_3 = skid_slot[43:33];

  wire [2:0] sram_of_0 = {slot_0[4], slot_0[2], slot_0[0]};
  wire [2:0] sram_of_1 = {slot_1[4], slot_1[2], slot_1[0]};
  wire [2:0] sram_of_2 = {slot_2[4], slot_2[2], slot_2[0]};
  wire [2:0] sram_of_3 = {slot_3[4], slot_3[2], slot_3[0]};

  wire [7:0] word_0 = {slot_0[10:5], slot_0[3], slot_0[1]};
  wire [7:0] word_1 = {slot_1[10:5], slot_1[3], slot_1[1]};
  wire [7:0] word_2 = {slot_2[10:5], slot_2[3], slot_2[1]};
  wire [7:0] word_3 = {slot_3[10:5], slot_3[3], slot_3[1]};

  wire [7:0] fill_word = {skid_line[6:1], skid_block};

  wire [255:0] read_data;

  // Bank address and enable registers, one set at each SRAM
  reg  [7:0]   sram_enable;
  reg  [7:0]   sram_write;
  wire [7:0]   sram_clock;
  wire [63:0]  sram_address;
  wire [255:0] sram_write_data;

  genvar sram;
  generate
    for (sram = 0; sram < 8; sram = sram + 1) begin : g_bank
      localparam [2:0] INDEX = sram;
      wire [3:0] bank_hit;
      wire [3:0] line_hit;

      // With four banks both SRAMs of a bank take its address, line[0] picks the one enabled
      if (BANKS == 4) begin : g_four
        assign bank_hit[0] = access_taps[0] & (sram_of_0[1:0] == INDEX[1:0]);
        assign bank_hit[1] = access_taps[1] & (sram_of_1[1:0] == INDEX[1:0]);
        assign bank_hit[2] = access_taps[2] & (sram_of_2[1:0] == INDEX[1:0]);
        assign bank_hit[3] = access_taps[3] & (sram_of_3[1:0] == INDEX[1:0]);
        assign line_hit[0] = bank_hit[0] & (sram_of_0[2] == INDEX[2]);
        assign line_hit[1] = bank_hit[1] & (sram_of_1[2] == INDEX[2]);
        assign line_hit[2] = bank_hit[2] & (sram_of_2[2] == INDEX[2]);
        assign line_hit[3] = bank_hit[3] & (sram_of_3[2] == INDEX[2]);
      end else begin : g_eight
        assign bank_hit[0] = access_taps[0] & (sram_of_0 == INDEX);
        assign bank_hit[1] = access_taps[1] & (sram_of_1 == INDEX);
        assign bank_hit[2] = access_taps[2] & (sram_of_2 == INDEX);
        assign bank_hit[3] = access_taps[3] & (sram_of_3 == INDEX);
        assign line_hit = bank_hit;
      end

      // Taps that read one bank in one slot share its word, so an OR selects it
      wire [7:0] read_word = ({8{bank_hit[0]}} & word_0) | ({8{bank_hit[1]}} & word_1) | ({8{bank_hit[2]}} & word_2) | ({8{bank_hit[3]}} & word_3);
      wire fill_hit = access_fill & (skid_line[0] == INDEX[2]);
      wire enable_next = fill_hit | (access_read & |line_hit);
      wire address_clk;
      reg  [7:0]  address;

      always @(posedge clk) begin
        if (!reset_n) begin
          sram_enable[sram] <= 1'b0;
          sram_write[sram] <= 1'b0;
        end else begin
          sram_enable[sram] <= enable_next;
          sram_write[sram] <= fill_hit;
        end
      end

      // SRAM clock
      // The gate latches the enable register's output, which is the SRAM's ce_in at the next edge.
      tmu_clock_gate u_sram_gate (
        .clk         (clk),
        .enable      (sram_enable[sram]),
        .test_enable (scan_en),
        .gated_clk   (sram_clock[sram])
      );

      tmu_clock_gate u_address_gate (
        .clk         (clk),
        .enable      (enable_next),
        .test_enable (scan_en),
        .gated_clk   (address_clk)
      );

      always @(posedge address_clk) begin
        address <= access_fill ? fill_word : read_word;
      end

      assign sram_address[8*sram +: 8] = address;
    end
  endgenerate

  // Write data, one register for SRAMs k and k + 4
  // The SRAM that the fill's line bit does not pick sees its write data change while it reads or idles, and
  // ignores it because its write enable is low.
  genvar pair;
  generate
    for (pair = 0; pair < 4; pair = pair + 1) begin : g_pair
      wire data_clk;
      reg  [31:0] write_data;

      tmu_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (access_fill),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
      );

      // Fill texel (i, j) goes to the SRAMs with x[0] = i and y[0] = j
      always @(posedge data_clk) begin
        write_data <= skid_data[32*pair +: 32];
      end

      assign sram_write_data[32*pair +: 32] = write_data;
      assign sram_write_data[32*(pair + 4) +: 32] = write_data;
    end
  endgenerate

  // SRAMs
  tmu_sram u_sram_0 (
    .clk          (sram_clock[0]),
    .chip_enable  (sram_enable[0]),
    .write_enable (sram_write[0]),
    .address      (sram_address[7:0]),
    .write_data   (sram_write_data[31:0]),
    .read_data    (read_data[31:0])
  );

  tmu_sram u_sram_1 (
    .clk          (sram_clock[1]),
    .chip_enable  (sram_enable[1]),
    .write_enable (sram_write[1]),
    .address      (sram_address[15:8]),
    .write_data   (sram_write_data[63:32]),
    .read_data    (read_data[63:32])
  );

  tmu_sram u_sram_2 (
    .clk          (sram_clock[2]),
    .chip_enable  (sram_enable[2]),
    .write_enable (sram_write[2]),
    .address      (sram_address[23:16]),
    .write_data   (sram_write_data[95:64]),
    .read_data    (read_data[95:64])
  );

  tmu_sram u_sram_3 (
    .clk          (sram_clock[3]),
    .chip_enable  (sram_enable[3]),
    .write_enable (sram_write[3]),
    .address      (sram_address[31:24]),
    .write_data   (sram_write_data[127:96]),
    .read_data    (read_data[127:96])
  );

  tmu_sram u_sram_4 (
    .clk          (sram_clock[4]),
    .chip_enable  (sram_enable[4]),
    .write_enable (sram_write[4]),
    .address      (sram_address[39:32]),
    .write_data   (sram_write_data[159:128]),
    .read_data    (read_data[159:128])
  );

  tmu_sram u_sram_5 (
    .clk          (sram_clock[5]),
    .chip_enable  (sram_enable[5]),
    .write_enable (sram_write[5]),
    .address      (sram_address[47:40]),
    .write_data   (sram_write_data[191:160]),
    .read_data    (read_data[191:160])
  );

  tmu_sram u_sram_6 (
    .clk          (sram_clock[6]),
    .chip_enable  (sram_enable[6]),
    .write_enable (sram_write[6]),
    .address      (sram_address[55:48]),
    .write_data   (sram_write_data[223:192]),
    .read_data    (read_data[223:192])
  );

  tmu_sram u_sram_7 (
    .clk          (sram_clock[7]),
    .chip_enable  (sram_enable[7]),
    .write_enable (sram_write[7]),
    .address      (sram_address[63:56]),
    .write_data   (sram_write_data[255:224]),
    .read_data    (read_data[255:224])
  );

  // Slot control beside the bank addresses
  reg         issue_read;
  reg         issue_last;
  reg  [3:0]  issue_taps;
  reg  [11:0] issue_lanes;
  reg  [7:0]  issue_frac_x;
  reg  [7:0]  issue_frac_y;
  reg  [3:0]  issue_missing;
  wire        issue_clk;

  always @(posedge clk) begin
    if (!reset_n) begin
      issue_read <= 1'b0;
      issue_last <= 1'b0;
      issue_taps <= 4'b0000;
    end else begin
      issue_read <= access_read;
      issue_last <= access_read & access_last;
      issue_taps <= access_taps;
    end
  end

  tmu_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (access_read),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always @(posedge issue_clk) begin
    issue_lanes <= {sram_of_3, sram_of_2, sram_of_1, sram_of_0};
    issue_frac_x <= skid_frac_x;
    issue_frac_y <= skid_frac_y;
    issue_missing <= skid_missing;
  end

  // Slot control beside the SRAM outputs
  reg         array_read;
  reg         array_last;
  reg  [3:0]  array_taps;
  reg  [7:0]  array_frac_x;
  reg  [7:0]  array_frac_y;
  reg  [3:0]  array_missing;
  wire        array_clk;

  always @(posedge clk) begin
    if (!reset_n) begin
      array_read <= 1'b0;
      array_last <= 1'b0;
      array_taps <= 4'b0000;
    end else begin
      array_read <= issue_read;
      array_last <= issue_last;
      array_taps <= issue_taps;
    end
  end

  tmu_clock_gate u_array_gate (
    .clk         (clk),
    .enable      (issue_read),
    .test_enable (scan_en),
    .gated_clk   (array_clk)
  );

  always @(posedge array_clk) begin
    array_frac_x <= issue_frac_x;
    array_frac_y <= issue_frac_y;
    array_missing <= issue_missing;
  end

  // Read crossbar
  wire [127:0] lane_data;

  generate
    if (BANKS == 4) begin : g_crossbar_four
      // One 2:1 choice per bank by its line[0], then 4:1 per lane
      wire [3:0]   issue_bank_line;
      reg  [3:0]   array_bank_line;
      reg  [7:0]   array_lanes;
      wire [127:0] bank_data;
      genvar bank;

      for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank_line
        localparam [1:0] INDEX = bank;
        wire [3:0] line_one;
        assign line_one[0] = issue_taps[0] & (issue_lanes[1:0] == INDEX) & issue_lanes[2];
        assign line_one[1] = issue_taps[1] & (issue_lanes[4:3] == INDEX) & issue_lanes[5];
        assign line_one[2] = issue_taps[2] & (issue_lanes[7:6] == INDEX) & issue_lanes[8];
        assign line_one[3] = issue_taps[3] & (issue_lanes[10:9] == INDEX) & issue_lanes[11];
        assign issue_bank_line[bank] = |line_one;
        assign bank_data[32*bank +: 32] = array_bank_line[bank] ? read_data[32*(bank + 4) +: 32] : read_data[32*bank +: 32];
      end

      always @(posedge array_clk) begin
        array_bank_line <= issue_bank_line;
        array_lanes <= {issue_lanes[10:9], issue_lanes[7:6], issue_lanes[4:3], issue_lanes[1:0]};
      end

      assign lane_data[31:0] = bank_data[32*array_lanes[1:0] +: 32];
      assign lane_data[63:32] = bank_data[32*array_lanes[3:2] +: 32];
      assign lane_data[95:64] = bank_data[32*array_lanes[5:4] +: 32];
      assign lane_data[127:96] = bank_data[32*array_lanes[7:6] +: 32];
    end else begin : g_crossbar_eight
      reg [11:0] array_lanes;

      always @(posedge array_clk) begin
        array_lanes <= issue_lanes;
      end

      assign lane_data[31:0] = read_data[32*array_lanes[2:0] +: 32];
      assign lane_data[63:32] = read_data[32*array_lanes[5:3] +: 32];
      assign lane_data[95:64] = read_data[32*array_lanes[8:6] +: 32];
      assign lane_data[127:96] = read_data[32*array_lanes[11:9] +: 32];
    end
  endgenerate

  // Lane registers, each loaded in the slot that reads its tap
  genvar lane;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
      wire lane_clk;

      tmu_clock_gate u_lane_gate (
        .clk         (clk),
        .enable      (array_read & array_taps[lane]),
        .test_enable (scan_en),
        .gated_clk   (lane_clk)
      );

      reg [31:0] texel;

      always @(posedge lane_clk) begin
        texel <= lane_data[32*lane +: 32];
      end

      assign texel_data[32*lane +: 32] = texel;
    end
  endgenerate

  wire sample_clk;

  always @(posedge clk) begin
    if (!reset_n)
      texel_valid <= 1'b0;
    else
      texel_valid <= array_read & array_last;
  end

  tmu_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (array_read & array_last),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always @(posedge sample_clk) begin
    texel_frac_x <= array_frac_x;
    texel_frac_y <= array_frac_y;
    texel_missing <= array_missing;
  end

endmodule
