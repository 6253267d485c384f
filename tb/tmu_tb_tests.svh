// Scenarios of tmu_tb, included in the module

  function automatic logic [127:0] random128();
    return {random32(), random32(), random32(), random32()};
  endfunction

  // Slots of the four texels of one 2x2 block, in tap order
  function automatic logic [43:0] block_slots(int line, int block);
    logic [43:0] slot;
    for (int j = 0; j < 2; j++)
      for (int i = 0; i < 2; i++)
        slot[11*(2*j + i) +: 11] = {line[6:0], block[1], j[0], block[0], i[0]};
    return slot;
  endfunction

  function automatic logic [10:0] texel_slot(int line, int x, int y);
    return {line[6:0], y[1:0], x[1:0]};
  endfunction

  // Fills and grants chosen by a test rather than by tap requests
  function automatic void direct_fill(int line, int block, logic [127:0] data, bit paired);
    line_valid[line] = 1'b0;
    enqueue_fill(line, block, data, line_last_reader[line] + 1, paired);
  endfunction

  function automatic void direct_grant(logic [43:0] slot, logic [7:0] frac_x, logic [7:0] frac_y,
                                       logic [3:0] missing, bit same_cycle, bit has_reference,
                                       logic [63:0] reference);
    int entry;
    entry = grants_tail % RING;
    enqueue_grant(slot, frac_x, frac_y, missing, fills_tail, same_cycle, cyc, -1, has_reference, reference);
    for (int i = 0; i < 4; i++) begin
      int line;
      if (missing[i])
        continue;
      line = int'(slot[11*i + 4 +: 7]);
      line_last_reader[line] = grants_tail - 1;
      line_references[line]++;
      grants_line[entry][i] = line;
    end
  endfunction

  // A fill and the grant that reads it wait through the first reset and go in at edge 7
  task automatic start_of_run();
    reset_assert();
    hold_through_reset = 1'b1;
    release_check_pending = 1'b1;
    release_expect_request = 1'b0;
    direct_fill(5, 2, random128(), 1'b0);
    direct_grant(block_slots(5, 2), 8'(random32()), 8'(random32()), 4'b0000, 1'b1, 1'b0, '0);
    reset_release();
  endtask

  task automatic address_setup(string name, bit need_alt);
    load_address_case(name, need_alt);
    start_of_run();
    program_table(1'b1);
  endtask

  function automatic int quad_start_after(int index);
    int i;
    i = index;
    while (i < req_count && !quad_start[i])
      i++;
    return i;
  endfunction

  task automatic align_pclk();
    @(posedge pclk);
    #(1.0);
  endtask

  task automatic pulse_core_reset(real width);
    rst_n = 1'b0;
    #(width);
    rst_n = 1'b1;
  endtask

  task automatic pulse_apb_reset(real width);
    presetn = 1'b0;
    #(width);
    presetn = 1'b1;
  endtask

  task automatic set_calm();
    gap_percent = 0;
    gaps_inside_quads = 1'b0;
    tap_ready_percent = 100;
    res_ready_percent = 100;
    miss_delay_longest = 0;
    hit_delay_longest = 0;
    fill_gap_percent = 0;
    grant_gap_percent = 0;
    victim_policy = 0;
    same_cycle_on = 1'b1;
    lookahead = 16;
    even_lines = 1'b0;
    grant_first = 1'b1;
  endtask

  task automatic set_busy();
    gap_percent = 10;
    gap_longest = 4;
    gaps_inside_quads = 1'b0;
    tap_ready_percent = 85;
    res_ready_percent = 85;
    miss_delay_longest = 12;
    hit_delay_longest = 2;
    fill_gap_percent = 15;
    grant_gap_percent = 15;
    victim_policy = 1;
    same_cycle_on = 1'b1;
    lookahead = 12;
    even_lines = 1'b0;
    grant_first = 1'b0;
  endtask

  // Sustained stream: throughput and latency figures, activity for power
  task automatic test_workload();
    address_setup(case_name, 1'b0);
    set_calm();
    wait_idle("start of run");
    first_result_cycle = -1;
    results_seen = 0;
    first_request_ns = -1.0;
    req_to_tap_worst = 0;
    gnt_to_res_worst = 0;
    start_traffic(req_count);
    wait_idle("workload");
    print_figures();
  endtask

  // First half calm with the latency rules checked, second half with every kind of backpressure
  task automatic test_two_halves();
    int half;
    address_setup(case_name, 1'b0);
    half = quad_start_after(req_count / 2);
    set_calm();
    gap_percent = 10;
    gap_longest = 4;
    miss_delay_longest = 12;
    fill_gap_percent = 10;
    grant_gap_percent = 10;
    start_traffic(half);
    wait_idle("calm half");
    set_busy();
    if (test_name == "malformed") begin
      gaps_inside_quads = 1'b1;
      gap_percent = 25;
      gap_longest = 3;
    end
    request_end = req_count;
    wait_idle("busy half");
    if (test_name == "malformed")
      several_missing();
    if (req_to_tap_checked == 0)
      fail("no back-to-back quad had its request-to-tap latency checked");
  endtask

  // 1x1 and 1024 faces; even lines only at first, so the 1x1 taps fall in one bank
  task automatic test_sizes();
    int half;
    address_setup(case_name, 1'b0);
    half = quad_start_after(req_count / 2);
    set_calm();
    even_lines = 1'b1;
    lookahead = 8;
    same_cycle_on = 1'b0;
    start_traffic(half);
    wait_idle("sizes, even lines");
    set_busy();
    request_end = req_count;
    wait_idle("sizes, busy");
    if (grants_by_slots[3] == 0 || grants_by_slots[2] == 0)
      fail($sformatf("no grant with three (%0d) or two (%0d) slots from the 1x1 faces", grants_by_slots[3],
                     grants_by_slots[2]));
    forced_collisions();
  endtask

  // Grants with two and three slots back to back, and taps that share a slot (R4)
  task automatic forced_collisions();
    int lines [6];
    int previous_counts [4];
    lines = '{2, 4, 6, 8, 3, 5};
    set_calm();
    for (int k = 0; k < 4; k++)
      previous_counts[k] = grants_by_slots[k];
    for (int n = 0; n < 6; n++)
      for (int block = 0; block < 4; block++)
        direct_fill(lines[n], block, random128(), 1'b0);
    wait_idle("collision fills");
    for (int round = 0; round < 12; round++) begin
      int x, y, x2, y2, first;
      logic [43:0] slot;
      x = rnd(4);
      y = rnd(4);
      x2 = rnd(4);
      y2 = rnd(4);
      first = rnd(3);

      // Three words in one bank, and a missing tap that would be a fourth
      slot = {texel_slot(8, x, y), texel_slot(lines[(first + 2) % 3], x, y), texel_slot(lines[(first + 1) % 3], x, y),
              texel_slot(lines[first], x, y)};
      direct_grant(slot, 8'(random32()), 8'(random32()), 4'b1000, 1'b0, 1'b0, '0);

      // Two words in each of two banks
      slot = {texel_slot(5, x2, y2), texel_slot(3, x2, y2), texel_slot(4, x, y), texel_slot(2, x, y)};
      direct_grant(slot, 8'(random32()), 8'(random32()), 4'b0000, 1'b0, 1'b0, '0);

      // Two taps on one slot share a read
      slot = {texel_slot(6, x ^ 1, y), texel_slot(4, x, y ^ 1), texel_slot(2, x, y), texel_slot(2, x, y)};
      direct_grant(slot, 8'(random32()), 8'(random32()), 4'b0000, 1'b0, 1'b0, '0);

      // Three slots again right behind, with the missing tap first
      slot = {texel_slot(lines[first], x2, y2), texel_slot(4, x2, y2), texel_slot(2, x2, y2), texel_slot(6, x2, y2)};
      slot[10:0] = texel_slot(8, x2, y2);
      slot[43:33] = texel_slot(6, x2, y2);
      direct_grant(slot, 8'(random32()), 8'(random32()), 4'b0001, 1'b0, 1'b0, '0);
    end
    wait_idle("forced collisions");
    if (grants_by_slots[3] - previous_counts[3] != 24 || grants_by_slots[2] - previous_counts[2] != 12
        || grants_by_slots[1] - previous_counts[1] != 12)
      fail("bench fault: forced collision grants do not have the intended slot counts");
  endtask

  // Grants with two to four missing bits: the unread taps count as zero
  task automatic several_missing();
    int line;
    line = 0;
    set_busy();
    for (int i = 0; i < 48; i++) begin
      int block;
      logic [3:0] missing;
      block = rnd(4);
      missing = 4'(random32());
      if (count_ones4(missing) < 2)
        missing = missing | 4'b0101;
      direct_fill(line, block, random128(), chance(30));
      direct_grant(block_slots(line, block), 8'(random32()), 8'(random32()), missing, chance(50), 1'b0, '0);
      line = (line + 1 + rnd(5)) % LINES;
    end
    wait_idle("several missing bits");
  endtask

  // Backpressure: long tap_ready and res_ready low periods, result FIFO full, gnt_ready held low
  task automatic test_backpressure();
    address_setup(case_name, 1'b0);
    set_busy();
    tap_ready_percent = 92;
    res_ready_percent = 92;
    start_traffic(req_count);
    while (request_next < request_end) begin
      wait_cycles(120 + rnd(80));
      case (rnd(3))
        0: tap_low_until = cyc + 20 + rnd(60);
        1: res_low_until = cyc + 100 + rnd(40);
        default: begin
          tap_low_until = cyc + 30 + rnd(30);
          res_low_until = cyc + 60 + rnd(60);
        end
      endcase
    end
    wait_idle("backpressure");
    if (most_outstanding != 16)
      fail($sformatf("result FIFO never full: at most %0d grants outstanding, expected 16", most_outstanding));
  endtask

  // Register access, bad addresses, descriptor writes in mid-stream (R6)
  task automatic test_apb();
    logic [7:0] bad [12];
    logic [31:0] value;
    bit error, done;
    int quads_old, quads_new;
    bad = '{8'h40, 8'h41, 8'h7C, 8'h80, 8'hC0, 8'hFC, 8'h02, 8'h01, 8'h3F, 8'h43, 8'hBE, 8'h23};
    address_setup(case_name, 1'b1);
    apb_check_all();

    // Every entry with the unused upper bits set, read back without them
    for (int i = 0; i < 16; i++)
      apb_write(i, random32() | 32'hFFF0_0000);
    apb_check_all();

    // Bad addresses complete with pslverr, write nothing and read zero
    foreach (bad[k]) begin
      apb_transfer(1'b1, bad[k], random32(), 1'b0, value, error, done);
      if (!done || !error || apb_waits != 0)
        fail($sformatf("APB write to %h: done %b pslverr %b after %0d wait states, expected an error with none",
                       bad[k], done, error, apb_waits));
      apb_transfer(1'b0, bad[k], '0, 1'b0, value, error, done);
      if (!done || !error || value !== 32'h0 || apb_waits != 0)
        fail($sformatf("APB read of %h: done %b pslverr %b data %h after %0d wait states, expected an error and zero with none",
                       bad[k], done, error, value, apb_waits));
    end
    apb_check_all();

    // Back-to-back transfers: each setup phase right after the last access, descriptor and error transfers mixed
    apb_burst();

    // Table back to the case's values, then traffic with the alternate values written under it
    program_table();
    apb_check_all();
    set_calm();
    requests_loop = 1'b1;
    start_traffic(req_count);
    wait_cycles(200);
    midstream_state = 1;
    for (int i = 0; i < 16; i++)
      apb_write(i, descalt_mem[i]);
    midstream_done_cycle = cyc;
    midstream_state = 2;
    wait_cycles(700);
    requests_loop = 1'b0;
    wait_idle("mid-stream writes");
    apb_check_all();
  endtask

  task automatic apb_burst();
    logic [31:0] value;
    bit error, done;
    align_pclk();
    for (int i = 0; i < 16; i++)
      apb_write(i, random32(), 1'b1);
    for (int i = 15; i >= 0; i--)
      apb_check(i, 1'b1);
    for (int i = 0; i < 16; i++) begin
      apb_write(i, random32(), 1'b1);
      apb_transfer(i % 2 == 0 ? 1'b1 : 1'b0, 8'h80 | 8'(4 * i), random32(), 1'b1, value, error, done);
      if (!done || !error || apb_waits != 0 || (i % 2 == 1 && value !== 32'h0))
        fail($sformatf("error transfer right after a write: done %b pslverr %b data %h after %0d wait states", done,
                       error, value, apb_waits));
      apb_check((i + 7) % 16, 1'b1);
    end
  endtask

  // Core reset alone in mid-traffic: descriptors kept, pending APB transfers complete (R5, R7)
  task automatic test_core_reset();
    real write_delay [8];
    real write_width [8];
    real read_delay [8];
    real read_width [8];
    int spare;
    logic [31:0] value;
    write_delay = '{3.7, 9.1, 14.6, 21.3, 27.9, 33.4, 41.8, 55.4};
    write_width = '{0.3, 2.2, 4.1, 6.6, 8.8, 1.3, 5.5, 9.6};
    read_delay = '{12.4, 24.1, 6.3, 36.6, 17.7, 48.1, 29.9, 2.9};
    read_width = '{7.4, 0.6, 3.1, 9.2, 5.2, 2.6, 0.8, 4.1};
    address_setup(case_name, 1'b0);
    spare = -1;
    for (int i = 15; i >= 0; i--)
      if (!desc_used[i])
        spare = i;
    set_busy();
    requests_loop = 1'b1;
    start_traffic(req_count);
    wait_cycles(300);

    // A long reset in mid-traffic, then the table read back
    align_pclk();
    #(0.45);
    pulse_core_reset(25.0);
    wait_cycles(80);
    apb_check_all();
    wait_cycles(200);

    // Short pulses at several phases of a pending write and of a pending read
    for (int p = 0; p < 8; p++) begin
      int entry;
      entry = (spare >= 0) ? spare : p;
      value = (spare >= 0) ? random32() : desc_mem[entry];
      align_pclk();
      fork
        apb_write(entry, value, 1'b1);
        begin
          #(write_delay[p]);
          pulse_core_reset(write_width[p]);
        end
      join
      align_pclk();
      fork
        apb_check(entry, 1'b1);
        begin
          #(read_delay[p]);
          pulse_core_reset(read_width[p]);
        end
      join
    end
    wait_cycles(100);

    // Request, fill and grant waiting through a reset go in at edge 7, not before
    held_through_core_reset();
    wait_cycles(300);
    requests_loop = 1'b0;
    wait_idle("core resets");
    apb_check_all();
    if (resets_seen < 18)
      fail("bench fault: fewer core resets than planned");
  endtask

  task automatic held_through_core_reset();
    int kept, fresh;
    hold_requests = 1'b1;
    wait_quad_boundary();
    align_pclk();
    #(0.35);
    rst_n = 1'b0;
    wait_cycles(6);
    kept = -1;
    fresh = -1;
    for (int line = 0; line < LINES; line++) begin
      if (line_valid[line] && line_fills[line] == 4 && kept < 0)
        kept = line;
      if (!line_valid[line] && fresh < 0)
        fresh = line;
    end
    if (fresh < 0)
      fresh = (kept + 1) % LINES;
    direct_fill(fresh, 1, random128(), 1'b0);
    if (kept < 0) begin
      note("no line kept through the reset; the held grant reads the held fill");
      kept = fresh;
    end
    direct_grant(block_slots(kept, (kept == fresh) ? 1 : rnd(4)), 8'(random32()), 8'(random32()), 4'b0000, 1'b1,
                 1'b0, '0);
    hold_through_reset = 1'b1;
    release_check_pending = 1'b1;
    release_expect_request = 1'b1;
    hold_requests = 1'b0;
    wait_cycles(4);
    #(0.13);
    rst_n = 1'b1;
    wait_cycles(10);
    if (release_check_pending)
      fail("held transfers never checked after the reset");
  endtask

  // APB reset alone: table cleared, core traffic unaffected, no old write replayed
  task automatic test_apb_reset();
    real delay [6];
    real width [6];
    delay = '{0.4, 2.9, 5.6, 8.1, 3.3, 6.9};
    width = '{0.6, 3.4, 35.0, 9.4, 2.0, 5.1};
    address_setup(case_name, 1'b0);
    set_busy();
    requests_loop = 1'b1;
    start_traffic(req_count);
    wait_cycles(200);
    for (int p = 0; p < 6; p++) begin
      int entry;
      entry = (3 * p + 1) % 16;

      // New quads wait while the table is cleared and written again; quads in flight go on
      hold_requests = 1'b1;
      wait_quad_boundary();
      apb_write(entry, random32() | 32'h1);
      if (p < 4) begin
        align_pclk();
        #(delay[p]);
        pulse_apb_reset(width[p]);
      end else begin
        fork
          apb_write((entry + 5) % 16, random32() | 32'h1, 1'b0);
          begin
            align_pclk();
            #(10.0 + delay[p]);
            pulse_apb_reset(width[p]);
          end
        join
      end

      // An access in the first cycle after the reset. After a long pulse an error transfer completes exactly at
      // edge 7. After a short one the slave may still take it before the reset reaches it, by edge 3 after the fall.
      if (p == 2 || p == 3) begin
        logic [31:0] value;
        bit error, done;
        apb_transfer(1'b0, 8'h44, '0, 1'b1, value, error, done);
        if (!done || !error || !(apb_done_edge == 7 || (p == 3 && apb_done_fall_edge <= 3)))
          fail($sformatf("error transfer started as presetn rose: done %b pslverr %b at edge %0d after the rise, %0d after the fall",
                         done, error, apb_done_edge, apb_done_fall_edge));
      end
      if (p % 2 == 0) begin
        apb_check(entry, 1'b1);
      end else begin
        apb_write(entry, desc_mem[entry], 1'b1);
        apb_check(entry);
      end
      if (p == 0 || p == 5) begin
        apb_check_all();
      end else begin
        apb_check((entry + 5) % 16);
        apb_check((entry + 11) % 16);
      end

      // Only the entries that the traffic reads are written again
      for (int i = 0; i < 16; i++)
        if (desc_used[i])
          apb_write(i, desc_mem[i]);
      hold_requests = 1'b0;
      wait_cycles(150 + rnd(100));
    end
    requests_loop = 1'b0;
    wait_idle("APB resets");
  endtask

  // Filter vectors of the model, then store ordering: fills and grants on one line in either order
  task automatic test_store();
    int skipped, line;
    load_filter_case(case_name);
    start_of_run();
    set_calm();
    res_ready_percent = 90;
    fill_gap_percent = 10;
    grant_gap_percent = 10;
    wait_cycles(40);

    // One fill per vector, its grant right behind, now and then in the same cycle
    skipped = 0;
    line = 0;
    for (int i = 0; i < flt_count; i++) begin
      logic [127:0] texels;
      logic [7:0] frac_x, frac_y;
      logic [3:0] missing;
      logic [43:0] slot;
      int block;
      {missing, frac_x, frac_y, texels} = flt_mem[i][147:0];
      if (bilinear(texels, frac_x, frac_y, missing) !== res_mem[i])
        fail($sformatf("bench fault: filter vector %0d gives %h by the formula, %h by the model", i,
                       bilinear(texels, frac_x, frac_y, missing), res_mem[i]));

      if (count_ones4(missing) > 1)
        skipped++;
      block = rnd(4);
      direct_fill(line, block, texels, chance(30));
      slot = block_slots(line, block);
      for (int k = 0; k < 4; k++)
        if (missing[k])
          slot[11*k +: 11] = slot[11*((k + 1) % 4) +: 11] ^ 11'b00000100000;
      direct_grant(slot, frac_x, frac_y, missing, chance(50), 1'b1, res_mem[i]);
      line = (line + 1) % LINES;
      if (i % 256 == 255)
        wait_idle("filter vectors");
    end
    wait_idle("filter vectors");
    note($sformatf("%0d filter vectors with several missing taps", skipped));

    // Random vectors, all four missing positions, random backpressure
    set_busy();
    for (int i = 0; i < 300; i++) begin
      int block;
      logic [3:0] missing;
      block = rnd(4);
      missing = chance(40) ? 4'(1 << rnd(4)) : 4'b0000;
      direct_fill(line, block, random128(), chance(30));
      direct_grant(block_slots(line, block), 8'(random32()), 8'(random32()), missing, chance(50), 1'b0, '0);
      line = (line + 1 + rnd(3)) % LINES;
    end
    wait_idle("random vectors");

    store_order();
  endtask

  // A fill that replaces a line read by a grant still replaying, and fill with grant in one cycle
  task automatic store_order();
    for (int round = 0; round < 16; round++) begin
      int a, b, c, block, x, y;
      logic [43:0] slot;
      if (round < 8)
        set_calm();
      else
        set_busy();
      a = 16 + 6 * (round % 8);
      b = a + 2;
      c = a + 4;
      block = rnd(4);
      x = 2 * (block % 2) + rnd(2);
      y = 2 * (block / 2) + rnd(2);
      direct_fill(a, block, random128(), 1'b0);
      direct_fill(b, block, random128(), 1'b0);
      direct_fill(c, block, random128(), 1'b0);
      direct_fill(c, block ^ 2, random128(), 1'b0);
      direct_fill(c + 1, block, random128(), 1'b0);
      wait_idle("order setup");

      // Three slots on a, b and c, then a new block for a while the grant still reads it
      slot = {texel_slot(c, x, y ^ 2), texel_slot(c, x, y), texel_slot(b, x, y), texel_slot(a, x, y)};
      direct_grant(slot, 8'(random32()), 8'(random32()), 4'b1000, 1'b0, 1'b0, '0);
      direct_fill(a, block, random128(), 1'b0);
      direct_grant(block_slots(a, block), 8'(random32()), 8'(random32()), 4'b0000, 1'b1, 1'b0, '0);

      // Fill of b and a grant reading it in one cycle: the grant sees the new texels
      direct_fill(b, block, random128(), 1'b1);
      direct_grant(block_slots(b, block), 8'(random32()), 8'(random32()), 4'b0000, 1'b1, 1'b0, '0);

      // Two slots on c and c+1, then c replaced in one cycle with the grant that reads it
      slot = {texel_slot(c + 1, x ^ 1, y ^ 1), texel_slot(c, x, y ^ 2), texel_slot(c, x ^ 1, y), texel_slot(c, x, y)};
      direct_grant(slot, 8'(random32()), 8'(random32()), 4'b0000, 1'b0, 1'b0, '0);
      direct_fill(c, block, random128(), 1'b1);
      direct_grant(block_slots(c, block), 8'(random32()), 8'(random32()), 4'b0001, 1'b1, 1'b0, '0);
      wait_idle("store order");
    end
  endtask

  // Workload with everything random
  task automatic test_random();
    address_setup(case_name, 1'b0);
    set_busy();
    gaps_inside_quads = 1'b1;
    gap_percent = 12;
    tap_ready_percent = 80;
    res_ready_percent = 80;
    miss_delay_longest = 30;
    fill_gap_percent = 20;
    grant_gap_percent = 20;
    colliding_missing_slots = 1'b0;
    start_traffic(req_count);
    while (request_next < request_end) begin
      wait_cycles(200 + rnd(200));
      if (chance(50))
        tap_low_until = cyc + 10 + rnd(40);
      else
        res_low_until = cyc + 10 + rnd(60);
      victim_policy = rnd(2);
    end
    wait_idle("random");
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "seams", "special", "malformed": test_two_halves();
      "sizes": test_sizes();
      "backpressure": test_backpressure();
      "apb": test_apb();
      "reset_core": test_core_reset();
      "reset_apb": test_apb_reset();
      "store_order": test_store();
      "random": test_random();
      default: fail({"unknown test ", test_name});
    endcase
    summary();
  endtask
