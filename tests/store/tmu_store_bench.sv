// Release 1.2's texel store beside release 3.0's, cycle by cycle on the same inputs (+test=cases, or +test=random
// with +seed and +cycles)
module tmu_store_bench;

  localparam BANKS = 8;

  reg          clk = 1'b1;
  reg          reset_n = 1'b0;
  reg          scan_en = 1'b0;
  reg          access_read = 1'b0;
  reg          access_fill = 1'b0;
  reg  [3:0]   access_taps = 4'b0000;
  reg          access_last = 1'b0;
  reg  [43:0]  skid_slot = 44'd0;
  reg  [7:0]   skid_frac_x = 8'd0;
  reg  [7:0]   skid_frac_y = 8'd0;
  reg  [3:0]   skid_missing = 4'd0;
  reg  [6:0]   skid_line = 7'd0;
  reg  [1:0]   skid_block = 2'd0;
  reg  [127:0] skid_data = 128'd0;

  wire         old_valid;
  wire [127:0] old_data;
  wire [7:0]   old_frac_x;
  wire [7:0]   old_frac_y;
  wire [3:0]   old_missing;
  wire         new_valid;
  wire [127:0] new_data;
  wire [7:0]   new_frac_x;
  wire [7:0]   new_frac_y;
  wire [3:0]   new_missing;

  always #5 clk = ~clk;

  old_tmu_texel_store #(.BANKS(BANKS)) u_old (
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
    .texel_valid   (old_valid),
    .texel_data    (old_data),
    .texel_frac_x  (old_frac_x),
    .texel_frac_y  (old_frac_y),
    .texel_missing (old_missing)
  );

  tmu_texel_store #(.BANKS(BANKS)) u_new (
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
    .texel_valid   (new_valid),
    .texel_data    (new_data),
    .texel_frac_x  (new_frac_x),
    .texel_frac_y  (new_frac_y),
    .texel_missing (new_missing)
  );

  // SRAM pins of both copies
  wire [7:0]   old_sram_clk = {u_old.u_sram_7.clk, u_old.u_sram_6.clk, u_old.u_sram_5.clk, u_old.u_sram_4.clk,
                               u_old.u_sram_3.clk, u_old.u_sram_2.clk, u_old.u_sram_1.clk, u_old.u_sram_0.clk};
  wire [7:0]   new_sram_clk = {u_new.u_sram_7.clk, u_new.u_sram_6.clk, u_new.u_sram_5.clk, u_new.u_sram_4.clk,
                               u_new.u_sram_3.clk, u_new.u_sram_2.clk, u_new.u_sram_1.clk, u_new.u_sram_0.clk};
  wire [7:0]   old_chip_enable = u_old.sram_enable;
  wire [7:0]   new_chip_enable = u_new.sram_enable;
  wire [7:0]   old_write_enable = u_old.sram_write;
  wire [7:0]   new_write_enable = u_new.sram_write;
  wire [63:0]  old_address = u_old.sram_address;
  wire [63:0]  new_address = u_new.sram_address;
  wire [255:0] old_write_data = u_old.sram_write_data;
  wire [255:0] new_write_data = u_new.sram_write_data;
  wire [255:0] old_read_data = u_old.read_data;
  wire [255:0] new_read_data = u_new.read_data;

  // Counts and the first differences
  longint cycles = 0;
  longint writes = 0;
  longint reads = 0;
  longint other_writes = 0;
  longint samples = 0;
  longint fills = 0;
  longint illegal_cycles = 0;
  longint errors = 0;

  task automatic mismatch(input string what, input int sram, input logic [255:0] old_value,
                          input logic [255:0] new_value);
    errors++;
    if (errors <= 10)
      $display("STORE-BENCH MISMATCH cycle %0d %s sram %0d: release 1.2 %0h, release 3.0 %0h", cycles, what, sram,
               old_value, new_value);
  endtask

  // Compare
  // Each copy has its own SRAMs. The write data counts only in cycles in which the SRAM writes, and the contents of
  // all sixteen SRAMs are compared at the end of a run. Clock pins are sampled in the high phase, everything else
  // just before the next rising edge.
  always @(posedge clk) begin
    #2;
    if (old_sram_clk !== new_sram_clk)
      mismatch("clk", -1, old_sram_clk, new_sram_clk);
  end

  always @(negedge clk) begin
    #2;
    cycles++;
    if (old_valid !== new_valid)
      mismatch("texel_valid", -1, old_valid, new_valid);
    if (old_data !== new_data)
      mismatch("texel_data", -1, old_data, new_data);
    if (old_frac_x !== new_frac_x)
      mismatch("texel_frac_x", -1, old_frac_x, new_frac_x);
    if (old_frac_y !== new_frac_y)
      mismatch("texel_frac_y", -1, old_frac_y, new_frac_y);
    if (old_missing !== new_missing)
      mismatch("texel_missing", -1, old_missing, new_missing);
    if (new_valid === 1'b1)
      samples++;
    for (int sram = 0; sram < 8; sram++) begin
      if (old_chip_enable[sram] !== new_chip_enable[sram])
        mismatch("chip_enable", sram, old_chip_enable[sram], new_chip_enable[sram]);
      if (old_write_enable[sram] !== new_write_enable[sram])
        mismatch("write_enable", sram, old_write_enable[sram], new_write_enable[sram]);
      if (old_address[8*sram +: 8] !== new_address[8*sram +: 8])
        mismatch("address", sram, old_address[8*sram +: 8], new_address[8*sram +: 8]);
      if (old_read_data[32*sram +: 32] !== new_read_data[32*sram +: 32])
        mismatch("read_data", sram, old_read_data[32*sram +: 32], new_read_data[32*sram +: 32]);

      // The write data counts only when the SRAM writes
      if (old_chip_enable[sram] === 1'b1 && old_write_enable[sram] === 1'b1) begin
        writes++;
        if (old_write_data[32*sram +: 32] !== new_write_data[32*sram +: 32])
          mismatch("write_data", sram, old_write_data[32*sram +: 32], new_write_data[32*sram +: 32]);
      end else if (old_chip_enable[sram] === 1'b1) begin
        reads++;
      end
      if (old_write_data[32*sram +: 32] !== new_write_data[32*sram +: 32])
        other_writes++;
    end
  end

  // Every word of every SRAM in both copies
  task automatic compare_contents();
    for (int word = 0; word < 256; word++) begin
      if (u_old.u_sram_0.u_macro.memory[word] !== u_new.u_sram_0.u_macro.memory[word]) mismatch("contents", 0, word, 0);
      if (u_old.u_sram_1.u_macro.memory[word] !== u_new.u_sram_1.u_macro.memory[word]) mismatch("contents", 1, word, 0);
      if (u_old.u_sram_2.u_macro.memory[word] !== u_new.u_sram_2.u_macro.memory[word]) mismatch("contents", 2, word, 0);
      if (u_old.u_sram_3.u_macro.memory[word] !== u_new.u_sram_3.u_macro.memory[word]) mismatch("contents", 3, word, 0);
      if (u_old.u_sram_4.u_macro.memory[word] !== u_new.u_sram_4.u_macro.memory[word]) mismatch("contents", 4, word, 0);
      if (u_old.u_sram_5.u_macro.memory[word] !== u_new.u_sram_5.u_macro.memory[word]) mismatch("contents", 5, word, 0);
      if (u_old.u_sram_6.u_macro.memory[word] !== u_new.u_sram_6.u_macro.memory[word]) mismatch("contents", 6, word, 0);
      if (u_old.u_sram_7.u_macro.memory[word] !== u_new.u_sram_7.u_macro.memory[word]) mismatch("contents", 7, word, 0);
    end
  endtask

  // Stimulus
  // Legal traffic is what the store arbiter issues: a read or a fill in a cycle, never both, taps only with a read,
  // taps of one slot that meet in one SRAM with the same slot, and a grant's slot, fractions and missing flags held
  // from its first slot to its last, with fills between its slots. Skid line, block and data are random in every
  // cycle. Inputs change a fifth of a period after the rising edge, so that the clock gates take them at the
  // falling edge.
  task automatic step();
    @(posedge clk);
    #2;
  endtask

  task automatic idle();
    access_read = 1'b0;
    access_fill = 1'b0;
    access_taps = 4'b0000;
    access_last = 1'b0;
    skid_line = $urandom;
    skid_block = $urandom;
    skid_data = {$urandom, $urandom, $urandom, $urandom};
    step();
  endtask

  task automatic fill(input logic [6:0] line, input logic [1:0] block, input logic [127:0] data);
    access_read = 1'b0;
    access_fill = 1'b1;
    access_taps = 4'b0000;
    access_last = 1'b0;
    skid_line = line;
    skid_block = block;
    skid_data = data;
    fills++;
    step();
  endtask

  function automatic logic [127:0] random_data();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // SRAM and word of a tap's slot
  function automatic logic [2:0] sram_of(input logic [10:0] slot);
    return {slot[4], slot[2], slot[0]};
  endfunction

  function automatic logic [10:0] slot_of(input logic [2:0] sram, input logic [7:0] word);
    return {word[7:2], sram[2], word[1], sram[1], word[0], sram[0]};
  endfunction

  // One grant as the arbiter issues it: in each slot, per SRAM, the lowest pending tap and every pending tap with
  // the same slot; the grant's fields are held throughout, and fills or idle cycles may come between its slots.
  task automatic grant(input logic [43:0] slots, input logic [3:0] missing, input int gap_percent);
    logic [3:0] pending;
    logic [3:0] select;
    logic [10:0] slot [4];
    for (int tap = 0; tap < 4; tap++)
      slot[tap] = slots[11*tap +: 11];
    pending = ~missing;
    skid_slot = slots;
    skid_frac_x = $urandom;
    skid_frac_y = $urandom;
    skid_missing = missing;
    do begin
      select = 4'b0000;
      for (int tap = 0; tap < 4; tap++) begin
        logic first = pending[tap];
        for (int earlier = 0; earlier < tap; earlier++)
          if (pending[earlier] && sram_of(slot[earlier]) == sram_of(slot[tap]))
            first = 1'b0;
        if (first)
          for (int later = tap; later < 4; later++)
            if (pending[later] && slot[later] == slot[tap])
              select[later] = 1'b1;
      end
      while ($urandom_range(99) < gap_percent) begin
        if ($urandom_range(1))
          fill($urandom, $urandom, random_data());
        else
          idle();
      end
      pending = pending & ~select;
      access_read = 1'b1;
      access_fill = 1'b0;
      access_taps = select;
      access_last = pending == 4'b0000;
      skid_line = $urandom;
      skid_block = $urandom;
      skid_data = random_data();
      step();
    end while (pending != 4'b0000);
  endtask

  // Taps around one place, so that banks meet often
  function automatic logic [43:0] nearby_slots();
    logic [43:0] slots;
    logic [10:0] base = $urandom;
    for (int tap = 0; tap < 4; tap++)
      slots[11*tap +: 11] = $urandom_range(3) == 0 ? 11'($urandom) : base ^ 11'($urandom_range(31));
    return slots;
  endfunction

  function automatic logic [3:0] random_missing();
    return $urandom_range(3) == 0 ? 4'(1 << $urandom_range(3)) : 4'b0000;
  endfunction

  // One cycle outside the arbiter's rules, such as a read and a fill together or taps of unlike words in one SRAM
  task automatic illegal();
    access_read = $urandom;
    access_fill = $urandom;
    access_taps = $urandom;
    access_last = $urandom;
    skid_slot = {$urandom, $urandom};
    skid_frac_x = $urandom;
    skid_frac_y = $urandom;
    skid_missing = $urandom;
    skid_line = $urandom;
    skid_block = $urandom;
    skid_data = random_data();
    illegal_cycles++;
    step();
  endtask

  task automatic reset_cycles(input int count);
    reset_n = 1'b0;
    repeat (count) idle();
    reset_n = 1'b1;
  endtask

  // Directed cases
  task automatic run_cases();
    logic [127:0] data;
    reset_cycles(3);

    // Every word of every SRAM filled, then read back in each SRAM
    for (int line = 0; line < 128; line++)
      for (int block = 0; block < 4; block++)
        fill(line, block, random_data());
    for (int sram = 0; sram < 8; sram++)
      for (int word = 0; word < 256; word++)
        grant({4{slot_of(sram, word)}}, 4'b0000, 0);
    idle();
    idle();

    // Fills that alternate the line bit in back-to-back cycles, each SRAM of a pair read in the next cycle
    for (int round = 0; round < 64; round++) begin
      logic [6:0] line = $urandom;
      logic [1:0] block = $urandom;
      fill({line[6:1], 1'b0}, block, random_data());
      fill({line[6:1], 1'b1}, block, random_data());
      fill({line[6:1], 1'b0}, block, random_data());
      grant({slot_of({1'b1, 2'(round)}, {line[6:1], block}), slot_of({1'b0, 2'(round)}, {line[6:1], block}),
             slot_of({1'b1, 2'(round + 1)}, {line[6:1], block}), slot_of({1'b0, 2'(round + 2)}, {line[6:1], block})},
            4'b0000, 0);
    end

    // A read of the other SRAM of a pair in the cycle after each fill, while its write data differs from release 1.2's
    for (int round = 0; round < 64; round++) begin
      logic [6:0] line = $urandom;
      logic [1:0] block = $urandom;
      logic [2:0] other = {~line[0], 2'(round)};
      fill(line, block, random_data());
      grant({4{slot_of(other, {line[6:1], block})}}, 4'b0000, 0);
      grant({4{slot_of({line[0], 2'(round)}, {line[6:1], block})}}, 4'b0000, 0);
    end

    // Grants with fills and idle cycles between their slots
    for (int round = 0; round < 64; round++)
      grant(nearby_slots(), random_missing(), 60);

    // Reset in the middle of a fill burst and of a grant, then an access in the first cycle after each reset ends
    fill($urandom, $urandom, random_data());
    fill($urandom, $urandom, random_data());
    reset_n = 1'b0;
    fill($urandom, $urandom, random_data());
    reset_cycles(2);
    fill(7'd5, 2'd3, random_data());
    grant({4{slot_of(3'd5, {6'd2, 2'd3})}}, 4'b0000, 0);
    access_read = 1'b1;
    access_taps = 4'b1111;
    access_last = 1'b0;
    skid_slot = {4{slot_of(3'd6, 8'd77)}};
    reset_n = 1'b0;
    step();
    reset_cycles(2);
    grant({4{slot_of(3'd1, {6'd2, 2'd1})}}, 4'b0000, 0);
    fill(7'd2, 2'd1, random_data());
    grant({4{slot_of(3'd1, {6'd2, 2'd1})}}, 4'b0000, 0);

    // Scan enable high: every clock gate open
    scan_en = 1'b1;
    for (int round = 0; round < 32; round++)
      if ($urandom_range(1))
        fill($urandom, $urandom, random_data());
      else
        grant(nearby_slots(), random_missing(), 20);
    scan_en = 1'b0;
    repeat (4) idle();
  endtask

  // Random traffic
  task automatic run_random(input longint count);
    // Known contents first, so that every later read compares known data
    reset_cycles(3);
    for (int line = 0; line < 128; line++)
      for (int block = 0; block < 4; block++)
        fill(line, block, random_data());
    while (cycles < count) begin
      int choice = $urandom_range(999);
      if (choice < 400)
        grant(nearby_slots(), random_missing(), $urandom_range(50));
      else if (choice < 750)
        fill($urandom, $urandom, random_data());
      else if (choice < 900)
        idle();
      else if (choice < 990)
        illegal();
      else if (choice < 996) begin
        scan_en = 1'b1;
        repeat ($urandom_range(1, 8)) illegal();
        scan_en = 1'b0;
      end else begin
        reset_n = 1'b0;
        if ($urandom_range(1))
          illegal();
        reset_cycles($urandom_range(1, 3));
      end
    end
    repeat (4) idle();
  endtask

  string test;
  int seed;
  longint count;

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "cases";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("cycles=%d", count))
      count = 100000;
    void'($urandom(seed));
    #2;

    if (test == "cases")
      run_cases();
    else if (test == "random")
      run_random(count);
    else begin
      $display("STORE-BENCH no test %s", test);
      $fatal(1, "unknown test");
    end

    compare_contents();
    if (errors == 0 && writes > 0 && reads > 0 && samples > 0 && other_writes > 0) begin
      $display("STORE-BENCH PASS %s seed %0d: %0d cycles, %0d fills, %0d SRAM writes and %0d SRAM reads compared, %0d samples, %0d SRAM cycles with unlike write data, %0d cycles outside the rules",
               test, seed, cycles, fills, writes, reads, samples, other_writes, illegal_cycles);
      $finish;
    end
    $display("STORE-BENCH FAIL %s seed %0d: %0d differences, %0d writes, %0d reads, %0d samples, %0d SRAM cycles with unlike write data",
             test, seed, errors, writes, reads, samples, other_writes);
    $fatal(1, "texel stores differ");
  end

endmodule
