// Grant and fill skids, slot arbiter and result credits of the texel store.
// Each port has a one-entry skid register, and each cycle the arbiter gives the store's one access
// to the older of the two, the fill on a tie. A grant whose taps collide in a bank stays in its
// skid for one read slot per distinct word, and gnt_ready is held low for those replays, so the
// registered readies never promise a skid that is still busy.
module tmu_store_arb #(
  parameter BANKS = 8
) (
  input          clk,
  input          reset_n,
  input          scan_en,

  input          gnt_valid,
  output reg     gnt_ready,
  input  [43:0]  gnt_slot,
  input  [7:0]   gnt_frac_x,
  input  [7:0]   gnt_frac_y,
  input  [3:0]   gnt_missing,

  input          fill_valid,
  output reg     fill_ready,
  input  [6:0]   fill_line,
  input  [1:0]   fill_block,
  input  [127:0] fill_data,

  input          result_pop,

  output         access_read,
  output         access_fill,
  output [3:0]   access_taps,
  output         access_last,
  output [43:0]  skid_slot,
  output [7:0]   skid_frac_x,
  output [7:0]   skid_frac_y,
  output [3:0]   skid_missing,
  output [6:0]   skid_line,
  output [1:0]   skid_block,
  output [127:0] skid_data
);

  wire accept_grant;
  wire accept_fill;
  wire grant_clk;
  wire fill_clk;

  reg         grant_held;
  reg  [3:0]  grant_pending;
  reg         grant_first;
  reg         fill_held;
  reg  [4:0]  credits;

  reg  [43:0] grant_slot;
  reg  [7:0]  grant_frac_x;
  reg  [7:0]  grant_frac_y;
  reg  [3:0]  grant_missing;
  reg  [5:0]  grant_same_bank;
  reg  [5:0]  grant_same_slot;

  reg  [6:0]   held_line;
  reg  [1:0]   held_block;
  reg  [127:0] held_data;

  assign accept_grant = gnt_valid & gnt_ready;
  assign accept_fill = fill_valid & fill_ready;

  // Pairwise bank and slot compare at the pins, pairs in the order 01, 02, 03, 12, 13, 23
  wire [10:0] pin_slot_0 = gnt_slot[10:0];
  wire [10:0] pin_slot_1 = gnt_slot[21:11];
  wire [10:0] pin_slot_2 = gnt_slot[32:22];
  wire [10:0] pin_slot_3 = gnt_slot[43:33];

  // With four banks line[0] only picks an SRAM inside the bank
  wire line_bank = BANKS != 4;
  wire [2:0] pin_bank_0 = {pin_slot_0[4] & line_bank, pin_slot_0[2], pin_slot_0[0]};
  wire [2:0] pin_bank_1 = {pin_slot_1[4] & line_bank, pin_slot_1[2], pin_slot_1[0]};
  wire [2:0] pin_bank_2 = {pin_slot_2[4] & line_bank, pin_slot_2[2], pin_slot_2[0]};
  wire [2:0] pin_bank_3 = {pin_slot_3[4] & line_bank, pin_slot_3[2], pin_slot_3[0]};

  wire [5:0] pin_same_bank;
  assign pin_same_bank[0] = pin_bank_0 == pin_bank_1;
  assign pin_same_bank[1] = pin_bank_0 == pin_bank_2;
  assign pin_same_bank[2] = pin_bank_0 == pin_bank_3;
  assign pin_same_bank[3] = pin_bank_1 == pin_bank_2;
  assign pin_same_bank[4] = pin_bank_1 == pin_bank_3;
  assign pin_same_bank[5] = pin_bank_2 == pin_bank_3;

  wire [5:0] pin_same_slot;
  assign pin_same_slot[0] = pin_slot_0 == pin_slot_1;
  assign pin_same_slot[1] = pin_slot_0 == pin_slot_2;
  assign pin_same_slot[2] = pin_slot_0 == pin_slot_3;
  assign pin_same_slot[3] = pin_slot_1 == pin_slot_2;
  assign pin_same_slot[4] = pin_slot_1 == pin_slot_3;
  assign pin_same_slot[5] = pin_slot_2 == pin_slot_3;

  wire [3:0] pin_read = ~gnt_missing;
  wire [5:0] pin_both_read;
  assign pin_both_read[0] = pin_read[0] & pin_read[1];
  assign pin_both_read[1] = pin_read[0] & pin_read[2];
  assign pin_both_read[2] = pin_read[0] & pin_read[3];
  assign pin_both_read[3] = pin_read[1] & pin_read[2];
  assign pin_both_read[4] = pin_read[1] & pin_read[3];
  assign pin_both_read[5] = pin_read[2] & pin_read[3];

  wire pin_collision = |(pin_both_read & pin_same_bank & ~pin_same_slot);

  // Oldest access first, the fill on a tie
  wire issue_fill = fill_held & ~(grant_held & grant_first);
  wire issue_grant = grant_held & ~issue_fill;

  // Next read slot: in each bank the word of the lowest pending tap, with every pending tap of that slot
  wire first_0 = grant_pending[0];
  wire first_1 = grant_pending[1] & ~(grant_pending[0] & grant_same_bank[0]);
  wire first_2 = grant_pending[2] & ~(grant_pending[0] & grant_same_bank[1]) & ~(grant_pending[1] & grant_same_bank[3]);
  wire first_3 = grant_pending[3] & ~(grant_pending[0] & grant_same_bank[2]) & ~(grant_pending[1] & grant_same_bank[4]) & ~(grant_pending[2] & grant_same_bank[5]);

  wire [3:0] select;
  assign select[0] = first_0;
  assign select[1] = grant_pending[1] & (first_1 | (first_0 & grant_same_slot[0]));
  assign select[2] = grant_pending[2] & (first_2 | (first_0 & grant_same_slot[1]) | (first_1 & grant_same_slot[3]));
  assign select[3] = grant_pending[3] & (first_3 | (first_0 & grant_same_slot[2]) | (first_1 & grant_same_slot[4]) | (first_2 & grant_same_slot[5]));

  wire [3:0] left = grant_pending & ~(select & {4{issue_grant}});
  wire grant_last = issue_grant & ~|left;
  wire grant_stays = grant_held & ~grant_last;
  wire fill_stays = fill_held & ~issue_fill;
  wire fill_next = fill_stays | accept_fill;

  // Whether the taps left after this cycle fit in one slot
  wire [5:0] left_both;
  assign left_both[0] = left[0] & left[1];
  assign left_both[1] = left[0] & left[2];
  assign left_both[2] = left[0] & left[3];
  assign left_both[3] = left[1] & left[2];
  assign left_both[4] = left[1] & left[3];
  assign left_both[5] = left[2] & left[3];
  wire single_left = ~|(left_both & grant_same_bank & ~grant_same_slot);

  // Credits, one per grant from acceptance until its result is transferred
  wire credits_full = credits == 5'd16;
  wire credits_last = credits == 5'd15;
  wire credit_free = ~(credits_full & ~result_pop) & ~(credits_last & accept_grant & ~result_pop);

  // Readies, registered
  wire grant_free_next = accept_grant ? (~pin_collision & ~fill_next) : (~grant_stays | single_left);

  always @(posedge clk) begin
    if (!reset_n) begin
      gnt_ready <= 1'b0;
      fill_ready <= 1'b0;
    end else begin
      gnt_ready <= credit_free & grant_free_next;
      fill_ready <= ~(fill_next & grant_stays);
    end
  end

  // Skid and arbiter state
  always @(posedge clk) begin
    if (!reset_n) begin
      grant_held <= 1'b0;
      grant_pending <= 4'b0000;
      grant_first <= 1'b0;
      fill_held <= 1'b0;
      credits <= 5'd0;
    end else begin
      grant_held <= accept_grant | grant_stays;
      grant_pending <= accept_grant ? ~gnt_missing : left;
      grant_first <= grant_stays & (accept_fill | (grant_first & fill_stays));
      fill_held <= fill_next;
      if (accept_grant & ~result_pop)
        credits <= credits + 5'd1;
      else if (~accept_grant & result_pop)
        credits <= credits - 5'd1;
    end
  end

  // Grant skid data
  tmu_clock_gate u_grant_gate (
    .clk         (clk),
    .enable      (accept_grant),
    .test_enable (scan_en),
    .gated_clk   (grant_clk)
  );

  always @(posedge grant_clk) begin
    grant_slot <= gnt_slot;
    grant_frac_x <= gnt_frac_x;
    grant_frac_y <= gnt_frac_y;
    grant_missing <= gnt_missing;
    grant_same_bank <= pin_same_bank;
    grant_same_slot <= pin_same_slot;
  end

  // Fill skid data
  tmu_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (accept_fill),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  always @(posedge fill_clk) begin
    held_line <= fill_line;
    held_block <= fill_block;
    held_data <= fill_data;
  end

  assign access_read = issue_grant;
  assign access_fill = issue_fill;
  assign access_taps = select & {4{issue_grant}};
  assign access_last = grant_last;
  assign skid_slot = grant_slot;
  assign skid_frac_x = grant_frac_x;
  assign skid_frac_y = grant_frac_y;
  assign skid_missing = grant_missing;
  assign skid_line = held_line;
  assign skid_block = held_block;
  assign skid_data = held_data;

endmodule
