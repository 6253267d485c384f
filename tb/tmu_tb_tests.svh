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

    // Table back to the case's values, the edge at which a write lands, then traffic with the alternate values
    // written under it
    program_table();
    apb_check_all();
    write_landing();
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

  // With the handshake idle, a write starts it at the pclk edge that ends its setup phase and changes its entry at
  // the fourth clk edge after that one. One whole quad is sent so that it is accepted at the fourth edge, and reads
  // the old entry, and again after a second write so that it is accepted at the fifth, and reads the new one. The
  // two writes swap the entry between the case's value and the alternate one, and both times the quad must match
  // the case's taps.
  task automatic write_landing();
    int first, entry;
    first = -1;
    for (int i = 0; i + 3 < req_count && first < 0; i++) begin
      bit whole, differs;
      if (!quad_start[i])
        continue;
      whole = 1'b1;
      differs = 1'b0;
      for (int k = 0; k < 4; k++) begin
        if (int'(req_mem[i + k][101:100]) != k)
          whole = 1'b0;
        if (tap_mem[i + k] !== tapalt_mem[i + k])
          differs = 1'b1;
      end
      if (whole && differs)
        first = i;
    end
    if (first < 0) begin
      fail("bench fault: no whole quad whose taps differ between the case's entries and the alternate ones");
      return;
    end
    entry = int'(req_mem[first][99:96]);
    set_calm();
    landing_probe = 1'b1;
    hold_requests = 1'b1;
    for (int edge_count = 4; edge_count <= 5; edge_count++) begin
      request_next = first;
      start_traffic(first + 4);
      wait_cycles(60);
      align_pclk();
      fork
        apb_write(entry, edge_count == 4 ? descalt_mem[entry] : desc_mem[entry], 1'b1);
        begin
          @(posedge pclk);
          landing_start_cycle = cyc;
          request_release_cycle = cyc + edge_count;
        end
      join
      wait_idle("write landing");
      if (quad_opened_cycle != landing_start_cycle + edge_count)
        fail($sformatf("bench fault: landing probe quad accepted in cycle %0d, planned for %0d", quad_opened_cycle,
                       landing_start_cycle + edge_count));
    end
    hold_requests = 1'b0;
    request_release_cycle = -1;
    landing_probe = 1'b0;
    requests_on = 1'b0;
    request_next = 0;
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
    reset_under_handshake();
  endtask

  // A presetn pulse shorter than the slave's reset latency while a write's handshake is out, and at once a new
  // transfer. The master has abandoned the write, so the old acknowledge must not complete the new transfer, and
  // the write must not land after the reset. We sweep the pulse in 0.5 ns steps over the cycles around the acknowledge.
  task automatic reset_under_handshake();
    logic [31:0] value;
    bit error, done;
    for (int kind = 0; kind < 2; kind++)
      for (int step = 0; step < 28; step++) begin
        real offset;
        offset = 8.25 + 0.5 * step;
        align_pclk();
        fork
          apb_write(3, random32() | 32'h1, 1'b1);
          begin
            #(9.0 + offset);
            pulse_apb_reset(0.4);
          end
        join

        // Error transfer, completed before the reset reaches the slave or in the first cycle after it
        if (kind == 0) begin
          apb_transfer(1'b0, 8'h44, '0, 1'b1, value, error, done);
          if (!done || !error || value !== 32'h0 || !(apb_done_fall_edge <= 3 || apb_done_edge == 7))
            fail($sformatf("error transfer after a pulse %0.2f ns past the write's setup edge: done %b pslverr %b data %h at edge %0d after the fall",
                           offset, done, error, value, apb_done_fall_edge));
        end

        // Descriptor read, served only after the slave's reset
        if (kind == 1) begin
          apb_transfer(1'b0, 8'h0C, '0, 1'b1, value, error, done);
          if (!done || error || value !== 32'h0 || apb_done_fall_edge < 7)
            fail($sformatf("read of entry 3 after a pulse %0.2f ns past the write's setup edge: done %b pslverr %b data %h at edge %0d after the fall",
                           offset, done, error, value, apb_done_fall_edge));
        end
        apb_check(3, 1'b1);
      end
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

  // Directed store scenarios, offered at exact cycles and checked to the cycle

  function automatic int offer_fill(int line, int block, logic [127:0] data, longint offer);
    int index;
    index = fills_tail;
    line_valid[line] = 1'b0;
    enqueue_fill(line, block, data, 0, 1'b0);
    fills_offer[index % RING] = offer;
    return index;
  endfunction

  function automatic int offer_grant(logic [43:0] slot, logic [3:0] missing, longint offer);
    int index;
    index = grants_tail;
    enqueue_grant(slot, 8'(random32()), 8'(random32()), missing, 0, 1'b0, offer, -1, 1'b0, '0);
    return index;
  endfunction

  // New texels that differ from the old ones in every channel
  function automatic logic [127:0] replacement(int line, int block);
    logic [127:0] data;
    for (int j = 0; j < 2; j++)
      for (int i = 0; i < 2; i++)
        data[32*(2*j + i) +: 32] = shadow[line*16 + (2*block[1] + j)*4 + 2*block[0] + i] ^ 32'h8080_8080;
    return data;
  endfunction

  task automatic prefill(int first_line, int lines);
    for (int line = first_line; line < first_line + lines; line++)
      for (int block = 0; block < 4; block++)
        void'(offer_fill(line, block, random128(), 0));
    wait_idle("prefill");
  endtask

  // Scenario start: far enough ahead that the offers are queued before the cycle comes
  function automatic longint scenario_base();
    return cyc + 4;
  endfunction

  task automatic scenario_done(string name);
    wait_idle(name);
    wait_cycles(4);
  endtask

  function automatic void expect_at(string what, longint got, longint expected);
    if (got != expected)
      fail($sformatf("%s in cycle %0d, expected %0d", what, got, expected));
  endfunction

  function automatic void expect_fill_at(string what, int fill, longint expected);
    expect_at($sformatf("%s: fill %0d accepted", what, fill), fills_accepted[fill % RING], expected);
  endfunction

  function automatic void expect_grant_at(string what, int grant, longint expected);
    expect_at($sformatf("%s: grant %0d accepted", what, grant), grants_accepted[grant % RING], expected);
  endfunction

  function automatic void expect_result_at(string what, int grant, longint expected);
    if (grants_result[grant % RING] < 0)
      fail($sformatf("%s: grant %0d never accepted", what, grant));
    else
      expect_at($sformatf("%s: result of grant %0d", what, grant), result_cycle[grants_result[grant % RING] % RING],
                expected);
  endfunction

  function automatic void expect_ready(string what, bit grant_port, longint first, longint last, bit value);
    if (cyc - first >= HISTORY)
      fail({"bench fault: history too short for ", what});
    for (longint c = first; c <= last; c++)
      if ((grant_port ? gnt_ready_seen[c % HISTORY] : fill_ready_seen[c % HISTORY]) != value)
        fail($sformatf("%s: %s %b in cycle %0d, expected %b", what, grant_port ? "gnt_ready" : "fill_ready",
                       !value, c, value));
  endfunction

  // Slots of texel (0, 0) of three lines with tap 3 missing: lines 4, 6 and 8 share bank 0, line 9 is in bank 4
  function automatic logic [43:0] collide(int slots);
    int third;
    third = (slots == 3) ? 8 : 9;
    return {texel_slot(10, 0, 0), texel_slot(third, 0, 0), texel_slot(6, 0, 0), texel_slot(4, 0, 0)};
  endfunction

  function automatic logic [43:0] spread(int line);
    return block_slots(line, rnd(4));
  endfunction

  // Fill and grant on one block in the same cycle: the fill goes first and the grant reads the new texels
  task automatic same_cycle_pair(string what);
    longint base;
    int fill, grant, block;
    block = rnd(4);
    base = scenario_base();
    fill = offer_fill(20, block, replacement(20, block), base);
    grant = offer_grant(block_slots(20, block), 4'b0000, base);
    scenario_done(what);
    expect_fill_at(what, fill, base);
    expect_grant_at(what, grant, base);
    expect_ready(what, 1'b1, base + 1, base + 1, 1'b0);
    expect_ready(what, 1'b1, base + 2, base + 2, 1'b1);
    expect_result_at(what, grant, base + 11);
  endtask

  // The same fill and grant offered together while gnt_ready is low behind a two-slot grant: the fill is taken
  // first, waits for the older grant's second slot, and the grant taken next reads the new texels
  task automatic pair_behind_replay();
    string what;
    longint base;
    int first, fill, grant, block;
    what = "fill and grant offered together behind a replay";
    block = rnd(4);
    base = scenario_base();
    first = offer_grant(collide(2), 4'b1000, base);
    fill = offer_fill(20, block, replacement(20, block), base + 1);
    grant = offer_grant(block_slots(20, block), 4'b0000, base + 1);
    scenario_done(what);
    expect_grant_at(what, first, base);
    expect_fill_at(what, fill, base + 1);
    expect_grant_at(what, grant, base + 2);
    expect_ready(what, 1'b0, base + 2, base + 2, 1'b0);
    expect_ready(what, 1'b0, base + 3, base + 3, 1'b1);
    expect_result_at(what, first, base + 11);
    expect_result_at(what, grant, base + 13);
  endtask

  // A grant with k read slots holds gnt_ready low for k - 1 cycles, and the next grant is not held up further
  task automatic replay_then_grant(int slots);
    string what;
    longint base;
    int first, second;
    what = $sformatf("%0d-slot grant, then a grant", slots);
    base = scenario_base();
    first = offer_grant(collide(slots), 4'b1000, base);
    second = offer_grant(spread(12), 4'b0000, base + 1);
    scenario_done(what);
    expect_grant_at(what, first, base);
    expect_ready(what, 1'b1, base + 1, base + slots - 1, 1'b0);
    expect_ready(what, 1'b1, base + slots, base + slots, 1'b1);
    expect_grant_at(what, second, base + slots);
    expect_result_at(what, first, base + 10 + slots - 1);
    expect_result_at(what, second, base + 10 + slots);
  endtask

  // A grant with k read slots at n and a fill at n + 1: fill_ready is low from n + 2 to n + k
  task automatic grant_then_fills(int slots, bit fill_with_grant);
    string what;
    longint base, free;
    int grant, first, second, third;
    what = $sformatf("%0d-slot grant%s, then fills", slots, fill_with_grant ? " with a fill" : "");
    base = scenario_base();
    grant = offer_grant(slots == 1 ? spread(12) : collide(slots), slots == 1 ? 4'b0000 : 4'b1000, base);
    first = fill_with_grant ? offer_fill(30, rnd(4), random128(), base) : -1;
    second = offer_fill(31, rnd(4), random128(), base + 1);
    third = offer_fill(32, rnd(4), random128(), base + 2);
    scenario_done(what);
    expect_grant_at(what, grant, base);
    expect_fill_at(what, second, base + 1);
    if (fill_with_grant) begin
      // The fill accepted with the grant goes first, so the grant's slots move one cycle later
      expect_fill_at(what, first, base);
      free = base + slots + 2;
    end else begin
      free = base + slots + 1;
    end
    if (free > base + 2)
      expect_ready(what, 1'b0, base + 2, free - 1, 1'b0);
    expect_ready(what, 1'b0, free, free, 1'b1);
    expect_fill_at(what, third, free > base + 2 ? free : base + 2);
    expect_result_at(what, grant, base + 10 + slots - 1 + (fill_with_grant ? 1 : 0));
  endtask

  // Single-slot grants in every cycle: gnt_ready never falls, every result after 10 cycles
  task automatic grant_stream();
    string what;
    longint base;
    int first;
    what = "a grant in every cycle";
    base = scenario_base();
    first = grants_tail;
    for (int k = 0; k < 64; k++)
      void'(offer_grant(spread(12 + k % 8), 4'b0000, base));
    scenario_done(what);
    expect_ready(what, 1'b1, base, base + 64, 1'b1);
    for (int k = 0; k < 64; k++) begin
      expect_grant_at(what, first + k, base + k);
      expect_result_at(what, first + k, base + k + 10);
    end
  endtask

  // res_ready low from the start: 16 grants back to back, fills still taken, one more grant right after the
  // first result leaves, and every result in order in consecutive cycles
  task automatic credits_full();
    string what;
    longint base, resume;
    int first, fill_a, fill_b;
    what = "result FIFO full";
    base = scenario_base();
    resume = base + 40;
    res_low_until = resume - 1;
    first = grants_tail;
    for (int k = 0; k < 20; k++)
      void'(offer_grant(spread(12 + k % 8), 4'b0000, base));
    fill_a = offer_fill(30, rnd(4), random128(), base + 20);
    fill_b = offer_fill(31, rnd(4), random128(), base + 25);
    scenario_done(what);
    for (int k = 0; k < 16; k++)
      expect_grant_at(what, first + k, base + k);
    expect_ready(what, 1'b1, base + 16, resume, 1'b0);
    expect_fill_at(what, fill_a, base + 20);
    expect_fill_at(what, fill_b, base + 25);
    expect_ready(what, 1'b1, resume + 1, resume + 1, 1'b1);
    for (int k = 16; k < 20; k++)
      expect_grant_at(what, first + k, resume + k - 15);
    for (int k = 0; k < 20; k++)
      expect_result_at(what, first + k, resume + k);
  endtask

  // With 16 grants owed, exactly one result taken lets exactly one more grant in
  task automatic one_credit();
    string what;
    longint base, pulse, resume;
    int first;
    what = "one result taken with 16 grants owed";
    base = scenario_base();
    pulse = base + 30;
    resume = base + 70;
    res_low_until = resume - 1;
    res_pulse_at = pulse;
    first = grants_tail;
    for (int k = 0; k < 18; k++)
      void'(offer_grant(spread(12 + k % 8), 4'b0000, base));
    scenario_done(what);
    res_pulse_at = -1;
    for (int k = 0; k < 16; k++)
      expect_grant_at(what, first + k, base + k);
    expect_result_at(what, first, pulse);
    expect_ready(what, 1'b1, base + 16, pulse, 1'b0);
    expect_ready(what, 1'b1, pulse + 1, pulse + 1, 1'b1);
    expect_grant_at(what, first + 16, pulse + 1);
    expect_ready(what, 1'b1, pulse + 2, resume, 1'b0);
    expect_grant_at(what, first + 17, resume + 1);
    for (int k = 1; k < 18; k++)
      expect_result_at(what, first + k, resume + k - 1);
  endtask

  // Three results wait with res_ready low, and a fourth that arrives around the cycle the head is taken still
  // leaves behind them
  task automatic late_result(int offset);
    string what;
    longint base, resume, due;
    int first, late;
    what = $sformatf("result arriving %0d cycles after the head is taken", offset);
    base = scenario_base();
    resume = base + 20;
    res_low_until = resume - 1;
    first = grants_tail;
    for (int k = 0; k < 3; k++)
      void'(offer_grant(spread(12 + k), 4'b0000, base));
    late = offer_grant(spread(16), 4'b0000, resume - 9 + offset);
    scenario_done(what);
    expect_grant_at(what, late, resume - 9 + offset);
    for (int k = 0; k < 3; k++)
      expect_result_at(what, first + k, resume + k);
    due = resume - 9 + offset + 10;
    expect_result_at(what, late, due > resume + 3 ? due : resume + 3);
  endtask

  // A grant offered with the last fill of its line reads the new texels, one cycle later
  task automatic grant_with_last_fill();
    string what;
    longint base;
    int fills [4];
    int grant;
    what = "grant with its line's last fill";
    base = scenario_base();
    for (int block = 0; block < 4; block++)
      fills[block] = offer_fill(21, block, replacement(21, block), base + block);
    grant = offer_grant(block_slots(21, 3), 4'b0000, base + 3);
    scenario_done(what);
    for (int block = 0; block < 4; block++)
      expect_fill_at(what, fills[block], base + block);
    expect_grant_at(what, grant, base + 3);
    expect_result_at(what, grant, base + 14);
  endtask

  // With 16 grants owed and a grant on line L waiting, the controller model must not offer the fill that replaces L
  // before that grant is taken, and the grant reads the old texels
  task automatic replacement_waits_for_grant();
    string what;
    longint base, resume;
    int first, waiting, fill, block;
    what = "replacing fill behind a waiting grant";
    manual_ports = 1'b0;
    grant_first = 1'b0;
    base = scenario_base();
    resume = base + 60;
    res_low_until = resume - 1;
    block = rnd(4);
    first = grants_tail;
    for (int k = 0; k < 16; k++)
      direct_grant(spread(12 + k % 8), 8'(random32()), 8'(random32()), 4'b0000, 1'b0, 1'b0, '0);
    waiting = grants_tail;
    direct_grant(block_slots(22, block), 8'(random32()), 8'(random32()), 4'b0000, 1'b0, 1'b0, '0);
    fill = fills_tail;
    direct_fill(22, block, replacement(22, block), 1'b0);
    wait_cycles(40);
    for (longint c = cyc - 30; c <= cyc; c++)
      if (fill_valid_seen[c % HISTORY])
        fail($sformatf("%s: fill offered in cycle %0d while the grant on its line waits", what, c));
    scenario_done(what);
    grant_first = 1'b1;
    manual_ports = 1'b1;
    expect_grant_at(what, waiting, resume + 1);
    if (fills_accepted[fill % RING] <= grants_accepted[waiting % RING])
      fail($sformatf("%s: fill accepted in cycle %0d, not after the grant's %0d", what, fills_accepted[fill % RING],
                     grants_accepted[waiting % RING]));
  endtask

  // The controller model holds a grant that hits a line under replacement until the line's fills are in
  task automatic hit_under_replacement();
    string what;
    int fills, grant;
    what = "hit on a line under replacement";
    manual_ports = 1'b0;
    grant_first = 1'b0;
    direct_grant(collide(3), 8'(random32()), 8'(random32()), 4'b1000, 1'b0, 1'b0, '0);
    fills = fills_tail;
    for (int block = 0; block < 4; block++)
      direct_fill(23, block, replacement(23, block), 1'b0);
    grant = grants_tail;
    direct_grant(block_slots(23, rnd(4)), 8'(random32()), 8'(random32()), 4'b0000, 1'b1, 1'b0, '0);
    direct_grant(block_slots(23, rnd(4)), 8'(random32()), 8'(random32()), 4'b0000, 1'b0, 1'b0, '0);
    scenario_done(what);
    grant_first = 1'b1;
    manual_ports = 1'b1;
    if (grants_accepted[grant % RING] < fills_accepted[(fills + 3) % RING])
      fail($sformatf("%s: grant accepted in cycle %0d before the line's last fill in %0d", what,
                     grants_accepted[grant % RING], fills_accepted[(fills + 3) % RING]));
  endtask

  // Taps with equal slots share one read, for each pair of taps, three taps and all four, also next to a collision
  task automatic shared_slots();
    string what;
    longint base, accepted;
    int first, count;
    int slots [32];
    what = "taps sharing a slot";
    base = scenario_base();
    first = grants_tail;
    count = 0;
    for (int i = 0; i < 4; i++)
      for (int j = i + 1; j < 4; j++)
        for (int other = 0; other < 2; other++) begin
          logic [43:0] slot;
          int rest [2];
          int n;
          slot = spread(12 + count % 8);
          slot[11*j +: 11] = slot[11*i +: 11];
          n = 0;
          for (int k = 0; k < 4; k++)
            if (k != i && k != j)
              rest[n++] = k;

          // Second round: the two other taps collide in one bank, so the grant needs two slots
          if (other == 1)
            slot[11*rest[1] +: 11] = slot[11*rest[0] +: 11] ^ 11'b00000100000;
          slots[count] = grant_slots(slot, 4'b0000);
          if (slots[count] != 1 + other)
            fail("bench fault: shared-slot grant with an unintended slot count");
          void'(offer_grant(slot, 4'b0000, base));
          count++;
        end
    for (int same = 3; same <= 4; same++) begin
      logic [43:0] slot;
      slot = spread(12 + same);
      for (int k = 1; k < same; k++)
        slot[11*k +: 11] = slot[10:0];
      slots[count] = grant_slots(slot, 4'b0000);
      void'(offer_grant(slot, 4'b0000, base));
      count++;
    end
    scenario_done(what);
    accepted = base;
    for (int k = 0; k < count; k++) begin
      expect_grant_at(what, first + k, accepted);
      expect_result_at(what, first + k, accepted + 10 + slots[k] - 1);
      accepted += slots[k];
    end
  endtask

  task automatic test_store_cases();
    start_of_run();
    set_calm();
    wait_idle("start of run");
    manual_ports = 1'b1;
    prefill(4, 6);
    prefill(12, 12);
    for (int round = 0; round < 4; round++) begin
      same_cycle_pair("fill and grant on one block in one cycle");
      pair_behind_replay();
      replay_then_grant(2);
      replay_then_grant(3);
      for (int slots = 1; slots <= 3; slots++) begin
        grant_then_fills(slots, 1'b0);
        grant_then_fills(slots, 1'b1);
      end
      grant_with_last_fill();
      for (int offset = -3; offset <= 3; offset++)
        late_result(offset);
    end
    shared_slots();
    grant_stream();
    credits_full();
    one_credit();
    replacement_waits_for_grant();
    hit_under_replacement();
    manual_ports = 1'b0;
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
      "store_cases": test_store_cases();
      "random": test_random();
      default: fail({"unknown test ", test_name});
    endcase
    summary();
  endtask
