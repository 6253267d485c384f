`timescale 1ns/1ps

// Self-checking top-level testbench of tmu, one scenario per +test=NAME
module tmu_tb;

  localparam int REQ_MAX = 16384;
  localparam int FLT_MAX = 4096;
  localparam int RING = 8192;
  localparam int SLOT_MAX = 1 << 18;
  localparam int LINES = 128;
  localparam int ERROR_LIMIT = 25;
  localparam int HISTORY = 1024;

  // Run setup
  string test_name = "workload";
  string case_name = "workload";
  string case_dir = "tests/cases";
  int seed = 1;
  real clk_period = 1.0;
  real pclk_period = 10.0;
  real run_limit_ns = 80000.0;

  // Clocks, resets and ports
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic scan_en = 1'b0;
  logic [16:0] scan_in = '0;
  wire [16:0] scan_out;

  logic req_valid = 1'b0;
  wire req_ready;
  logic [31:0] req_x = '0;
  logic [31:0] req_y = '0;
  logic [31:0] req_z = '0;
  logic [1:0] req_quad = '0;
  logic [3:0] req_desc = '0;

  wire tap_valid;
  logic tap_ready = 1'b0;
  wire [11:0] tap_face;
  wire [39:0] tap_x;
  wire [39:0] tap_y;
  wire [3:0] tap_level;
  wire [7:0] tap_frac_x;
  wire [7:0] tap_frac_y;
  wire [3:0] tap_missing;
  wire [3:0] tap_desc;

  logic gnt_valid = 1'b0;
  wire gnt_ready;
  logic [43:0] gnt_slot = '0;
  logic [7:0] gnt_frac_x = '0;
  logic [7:0] gnt_frac_y = '0;
  logic [3:0] gnt_missing = '0;

  logic fill_valid = 1'b0;
  wire fill_ready;
  logic [6:0] fill_line = '0;
  logic [1:0] fill_block = '0;
  logic [127:0] fill_data = '0;

  wire res_valid;
  logic res_ready = 1'b0;
  wire [63:0] res_rgba;

  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [7:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  tmu dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_x(req_x),
    .req_y(req_y),
    .req_z(req_z),
    .req_quad(req_quad),
    .req_desc(req_desc),
    .tap_valid(tap_valid),
    .tap_ready(tap_ready),
    .tap_face(tap_face),
    .tap_x(tap_x),
    .tap_y(tap_y),
    .tap_level(tap_level),
    .tap_frac_x(tap_frac_x),
    .tap_frac_y(tap_frac_y),
    .tap_missing(tap_missing),
    .tap_desc(tap_desc),
    .gnt_valid(gnt_valid),
    .gnt_ready(gnt_ready),
    .gnt_slot(gnt_slot),
    .gnt_frac_x(gnt_frac_x),
    .gnt_frac_y(gnt_frac_y),
    .gnt_missing(gnt_missing),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_line(fill_line),
    .fill_block(fill_block),
    .fill_data(fill_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_rgba(res_rgba),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr)
  );

  // Errors and the end of a run

  int errors = 0;
  longint cyc = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("ERROR at %0.3f ns, cycle %0d: %s", $realtime, cyc, message);
  endfunction

  function automatic void note(string message);
    $display("note at %0.3f ns, cycle %0d: %s", $realtime, cyc, message);
  endfunction

  // Random numbers: own generator, so a seed gives the same run in every simulator

  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int rnd(int n);
    if (n <= 1)
      return 0;
    return int'(random32() % unsigned'(n));
  endfunction

  function automatic bit chance(int percent);
    return rnd(100) < percent;
  endfunction

  // Test vectors

  logic [107:0] req_mem [0:REQ_MAX-1];
  logic [119:0] tap_mem [0:REQ_MAX-1];
  logic [119:0] tapalt_mem [0:REQ_MAX-1];
  logic [31:0] desc_mem [0:15];
  logic [31:0] descalt_mem [0:15];
  logic [163:0] flt_mem [0:FLT_MAX-1];
  logic [63:0] res_mem [0:FLT_MAX-1];
  logic [31:0] count_mem [0:0];
  int req_count = 0;
  int flt_count = 0;
  bit has_alt = 1'b0;
  bit quad_start [0:REQ_MAX-1];
  bit desc_used [0:15];

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic int read_count(string path);
    count_mem[0] = '0;
    $readmemh(path, count_mem);
    return int'(count_mem[0]);
  endfunction

  task automatic load_address_case(string name, bit need_alt);
    string base;
    int previous;
    base = {case_dir, "/", name};
    if (!file_exists({base, ".req.hex"}) || !file_exists({base, ".tap.hex"}) || !file_exists({base, ".desc.hex"})
        || !file_exists({base, ".count.hex"})) begin
      fail({"case files missing: ", base, ".{req,tap,desc,count}.hex"});
      return;
    end
    req_count = read_count({base, ".count.hex"});
    if (req_count <= 0 || req_count > REQ_MAX) begin
      fail($sformatf("case %s has %0d requests", name, req_count));
      req_count = 0;
      return;
    end
    for (int i = 0; i < REQ_MAX; i++) begin
      req_mem[i] = 'x;
      tap_mem[i] = 'x;
      tapalt_mem[i] = 'x;
    end
    $readmemh({base, ".req.hex"}, req_mem);
    $readmemh({base, ".tap.hex"}, tap_mem);
    $readmemh({base, ".desc.hex"}, desc_mem);
    if ($isunknown(req_mem[req_count-1]) || $isunknown(tap_mem[req_count-1]))
      fail({"case files shorter than their count: ", base});
    has_alt = file_exists({base, ".tapalt.hex"}) && file_exists({base, ".descalt.hex"});
    if (has_alt) begin
      $readmemh({base, ".tapalt.hex"}, tapalt_mem);
      $readmemh({base, ".descalt.hex"}, descalt_mem);
    end else if (need_alt) begin
      fail({"this test needs ", base, ".tapalt.hex and .descalt.hex"});
    end

    // Quad framing of the file, and the entries it reads
    for (int i = 0; i < 16; i++)
      desc_used[i] = 1'b0;
    previous = -1;
    for (int i = 0; i < req_count; i++) begin
      int position;
      position = int'(req_mem[i][101:100]);
      quad_start[i] = (previous < 0) || (position <= previous);
      if (quad_start[i])
        desc_used[req_mem[i][99:96]] = 1'b1;
      previous = (position == 3) ? -1 : position;
    end
    if (previous >= 0)
      fail({"case ends with an open quad: ", base});
    note($sformatf("case %s: %0d requests%s", name, req_count, has_alt ? ", with alternate descriptors" : ""));
  endtask

  task automatic load_filter_case(string name);
    string base;
    base = {case_dir, "/", name};
    if (!file_exists({base, ".flt.hex"}) || !file_exists({base, ".res.hex"}) || !file_exists({base, ".count.hex"}))
    begin
      fail({"case files missing: ", base, ".{flt,res,count}.hex"});
      return;
    end
    flt_count = read_count({base, ".count.hex"});
    if (flt_count <= 0 || flt_count > FLT_MAX) begin
      fail($sformatf("case %s has %0d filter vectors", name, flt_count));
      flt_count = 0;
      return;
    end
    for (int i = 0; i < FLT_MAX; i++) begin
      flt_mem[i] = 'x;
      res_mem[i] = 'x;
    end
    $readmemh({base, ".flt.hex"}, flt_mem);
    $readmemh({base, ".res.hex"}, res_mem);
    if ($isunknown(flt_mem[flt_count-1]) || $isunknown(res_mem[flt_count-1]))
      fail({"case files shorter than their count: ", base});
    note($sformatf("case %s: %0d filter vectors", name, flt_count));
  endtask

  // Specification formulas

  // Texel of the procedural texture; descriptors 3, 7, 11 and 15 give only 0x00 and 0xFF channels
  function automatic logic [31:0] texture(logic [3:0] desc, logic [2:0] face, logic [3:0] level, logic [9:0] x,
                                          logic [9:0] y);
    logic [31:0] hash;
    hash = {1'b0, desc, face, level, x, y} ^ 32'h6A09_E667;
    hash = hash * 32'h9E37_79B1;
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h85EB_CA77;
    hash = hash ^ (hash >> 13);
    if (desc[1:0] == 2'd3)
      for (int channel = 0; channel < 4; channel++)
        hash[8*channel +: 8] = hash[8*channel] ? 8'hFF : 8'h00;
    return hash;
  endfunction

  function automatic int count_ones4(logic [3:0] bits);
    return int'(bits[0]) + int'(bits[1]) + int'(bits[2]) + int'(bits[3]);
  endfunction

  function automatic logic [63:0] bilinear(logic [127:0] texels, logic [7:0] frac_x, logic [7:0] frac_y,
                                           logic [3:0] missing);
    logic [63:0] result;
    longint channel_texel [4];
    longint weight_x0, weight_x1, weight_y0, weight_y1, sum, others;
    int lost;
    lost = -1;
    if (count_ones4(missing) == 1)
      for (int i = 0; i < 4; i++)
        if (missing[i])
          lost = i;
    weight_x1 = longint'(frac_x);
    weight_x0 = 256 - weight_x1;
    weight_y1 = longint'(frac_y);
    weight_y0 = 256 - weight_y1;
    for (int channel = 0; channel < 4; channel++) begin
      for (int i = 0; i < 4; i++)
        channel_texel[i] = longint'(texels[32*i + 8*channel +: 8]);
      if (lost >= 0) begin
        others = 0;
        for (int i = 0; i < 4; i++)
          if (i != lost)
            others += channel_texel[i];
        channel_texel[lost] = (2 * others + 3) / 6;
      end
      sum = weight_x0 * weight_y0 * channel_texel[0] + weight_x1 * weight_y0 * channel_texel[1]
          + weight_x0 * weight_y1 * channel_texel[2] + weight_x1 * weight_y1 * channel_texel[3];
      result[16*channel +: 16] = 16'((sum * 257 + 32768) >> 16);
    end
    return result;
  endfunction

  // Store read slots of a grant at BANKS = 8: distinct words per bank, missing taps left out
  function automatic int grant_slots(logic [43:0] slot, logic [3:0] missing);
    int most, distinct;
    logic [2:0] bank [4];
    logic [7:0] word [4];
    bit counted;
    for (int i = 0; i < 4; i++) begin
      logic [10:0] tap_slot;
      tap_slot = slot[11*i +: 11];
      bank[i] = {tap_slot[4], tap_slot[2], tap_slot[0]};
      word[i] = {tap_slot[10:5], tap_slot[3], tap_slot[1]};
    end
    most = 1;
    for (int i = 0; i < 4; i++) begin
      if (missing[i])
        continue;
      distinct = 0;
      for (int j = 0; j <= i; j++) begin
        if (missing[j] || bank[j] != bank[i])
          continue;
        counted = 1'b0;
        for (int k = 0; k < j; k++)
          if (!missing[k] && bank[k] == bank[i] && word[k] == word[j])
            counted = 1'b1;
        if (!counted)
          distinct++;
      end
      if (distinct > most)
        most = distinct;
    end
    return most;
  endfunction

  // Reset tracking, counted in rising edges of each clock

  bit started = 1'b0;
  int fall_edges = 0;
  int rise_edges = 0;
  int pclk_fall_edges = 0;
  int pclk_rise_edges = 0;
  bit core_defined = 1'b0;
  bit apb_defined = 1'b0;
  bit hold_through_reset = 1'b0;
  int resets_seen = 0;

  // Knobs set by the tests

  bit requests_on = 1'b0;
  bit requests_loop = 1'b0;
  bit hold_requests = 1'b0;
  longint request_release_cycle = -1;
  int request_end = 0;
  int gap_percent = 0;
  int gap_longest = 1;
  bit gaps_inside_quads = 1'b0;
  int tap_ready_percent = 100;
  int res_ready_percent = 100;
  longint tap_low_until = 0;
  longint res_low_until = 0;
  bit auto_on = 1'b0;
  int lookahead = 16;
  int miss_delay_longest = 0;
  int hit_delay_longest = 0;
  int fill_gap_percent = 0;
  int grant_gap_percent = 0;
  bit same_cycle_on = 1'b1;
  bit grant_first = 1'b0;
  bit even_lines = 1'b0;
  int victim_policy = 0;
  bit colliding_missing_slots = 1'b1;
  bit manual_ports = 1'b0;
  longint res_pulse_at = -1;

  // Address side: requests, acceptances and taps

  int request_next = 0;
  int request_shown_index = 0;
  bit request_shown = 1'b0;
  int request_idle = 0;
  int last_accepted_index = -1;
  int previous_position = -1;
  int open_quad = 0;

  int accepted_index [RING];
  longint accepted_cycle [RING];
  int accepted_position [RING];
  int accepted_quad [RING];
  bit accepted_clean [RING];
  logic [1:0] quad_mask [RING];
  longint quad_close [RING];
  int quad_size [RING];
  int accepted_rank [RING];
  bit desc_switched [16];
  longint last_tap_cycle = -100;
  int accepted_head = 0;
  int accepted_tail = 0;

  longint tap_low_last = -100;
  longint tap_empty_last = 0;
  int tap_low_run = 0;
  int tap_high_run = 0;
  int req_to_tap_worst = 0;
  int req_to_tap_checked = 0;

  // Mid-stream descriptor writes: 0 before, 1 during, 2 after
  int midstream_state = 0;
  longint midstream_done_cycle = 0;

  // Quads sent at an exact edge after a descriptor write starts
  bit landing_probe = 1'b0;
  longint landing_start_cycle = 0;
  longint quad_opened_cycle = -1;

  // Cache controller: received taps, line table, fill and grant queues

  logic [11:0] taps_face [RING];
  logic [39:0] taps_x [RING];
  logic [39:0] taps_y [RING];
  logic [3:0] taps_level [RING];
  logic [7:0] taps_frac_x [RING];
  logic [7:0] taps_frac_y [RING];
  logic [3:0] taps_missing [RING];
  logic [3:0] taps_desc [RING];
  int taps_tail = 0;
  int taps_allocated = 0;

  bit line_valid [LINES];
  logic [26:0] line_key [LINES];
  int line_references [LINES];
  int line_fills [LINES];
  longint line_fill_slot [LINES];
  longint line_last_grant [LINES];
  int line_last_reader [LINES];
  logic [31:0] shadow [LINES*16];
  bit texel_filled [LINES*16];

  int fills_line [RING];
  int fills_block [RING];
  logic [127:0] fills_data [RING];
  int fills_after_grants [RING];
  bit fills_paired [RING];
  int fills_grant_mark [RING];
  longint fills_offer [RING];
  longint fills_accepted [RING];
  int fills_head = 0;
  int fills_tail = 0;
  bit fill_shown = 1'b0;

  logic [43:0] grants_slot [RING];
  logic [7:0] grants_frac_x [RING];
  logic [7:0] grants_frac_y [RING];
  logic [3:0] grants_missing [RING];
  int grants_need_fills [RING];
  bit grants_same_cycle [RING];
  longint grants_earliest [RING];
  int grants_line [RING][4];
  int grants_tap [RING];
  bit grants_has_reference [RING];
  logic [63:0] grants_reference [RING];
  longint grants_accepted [RING];
  int grants_result [RING];
  int grants_head = 0;
  int grants_tail = 0;
  bit grant_shown = 1'b0;

  // Filter side: expected results, slot arbiter model, throughput

  logic [63:0] expect_value [RING];
  longint expect_grant_cycle [RING];
  int expect_slots [RING];
  longint expect_start [RING];
  logic [63:0] expect_grant [RING];
  bit expect_uncontended [RING];
  bit expect_clean [RING];
  longint result_cycle [RING];
  int expect_head = 0;
  int expect_tail = 0;

  longint arbiter_free = 0;
  longint arbiter_grant_done = 0;
  longint arbiter_fill_slot = 0;
  bit arbiter_last_grant = 1'b0;
  bit arbiter_last_clean = 1'b0;
  bit lost_slot [SLOT_MAX];
  longint res_low_last = -100;
  longint res_empty_last = 0;
  int gnt_to_res_worst = 0;
  int gnt_to_res_checked = 0;
  int most_outstanding = 0;
  longint first_result_cycle = -1;
  longint last_result_cycle = -1;
  int results_seen = 0;
  real first_request_ns = -1.0;
  real last_result_ns = 0.0;
  int fills_seen = 0;
  int grants_seen = 0;
  int grants_by_slots [4];
  int taps_seen = 0;
  int missing_taps_seen = 0;
  int seam_taps_seen = 0;
  longint last_progress = 0;

  // Port history of the last cycles, for the directed store scenarios
  bit gnt_ready_seen [HISTORY];
  bit fill_ready_seen [HISTORY];
  bit fill_valid_seen [HISTORY];

  // Output stability while valid is held
  bit tap_held = 1'b0;
  logic [119:0] tap_held_value = '0;
  bit res_held = 1'b0;
  logic [63:0] res_held_value = '0;

  // res_rgba of the cycle before, for the check while res_valid is low
  logic [63:0] res_rgba_before = '0;

  // APB master state
  logic [31:0] desc_shadow [0:15];
  bit apb_abort = 1'b0;
  int apb_waits = 0;
  int apb_done_edge = 0;
  int apb_done_fall_edge = 0;
  bit release_check_pending = 1'b0;
  bit release_expect_request = 1'b0;

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #(2.3);
    forever #(pclk_period / 2.0) pclk = ~pclk;
  end

  // Watchdog
  initial begin
    void'($value$plusargs("limit_ns=%f", run_limit_ns));
    #(run_limit_ns);
    fail($sformatf("watchdog: run still going after %0.0f ns", run_limit_ns));
    finish_run();
  end

  task automatic finish_run();
    $display("FIGURE cycles %0d", cyc);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish(0);
  endtask

  // Core reset event: the neighbours drop their requests and forget what was in flight
  always @(negedge rst_n) begin
    if (started) begin
      fall_edges = 0;
      rise_edges = 0;
      resets_seen++;
      core_flush();
    end
  end

  always @(posedge rst_n) begin
    rise_edges = 0;
  end

  always @(negedge presetn) begin
    if (started) begin
      pclk_fall_edges = 0;
      pclk_rise_edges = 0;
      apb_abort = 1'b1;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      for (int i = 0; i < 16; i++)
        desc_shadow[i] = '0;
    end
  end

  always @(posedge presetn) begin
    pclk_rise_edges = 0;
  end

  function automatic void core_flush();
    req_valid = 1'b0;
    fill_valid = 1'b0;
    gnt_valid = 1'b0;
    request_shown = 1'b0;
    fill_shown = 1'b0;
    grant_shown = 1'b0;
    tap_held = 1'b0;
    res_held = 1'b0;

    // Restart at the next quad of the file
    if (requests_on) begin
      request_next = last_accepted_index + 1;
      while (request_next < request_end && !quad_start[request_next])
        request_next++;
      if (request_next >= request_end && requests_loop)
        request_next = 0;
    end
    previous_position = -1;
    request_idle = 0;
    accepted_head = accepted_tail;
    last_tap_cycle = -100;

    // The store keeps its contents through a core reset, so lines whose fills had their store slots well before
    // this one stay valid and are read again without a fill. Later fills may be lost, and their lines are dropped.
    for (int line = 0; line < LINES; line++) begin
      line_references[line] = 0;
      if (!(line_valid[line] && line_fills[line] == 4 && line_fill_slot[line] + 2 <= cyc))
        line_valid[line] = 1'b0;
    end
    taps_allocated = taps_tail;
    grants_head = grants_tail;
    fills_head = fills_tail;
    expect_head = expect_tail;
    arbiter_free = 0;
    arbiter_grant_done = 0;
    arbiter_fill_slot = 0;
    arbiter_last_grant = 1'b0;
  endfunction

  // Engine: check outputs at each rising edge, drive inputs a fifth of a cycle later
  initial begin
    wait (started);
    forever begin
      @(posedge clk);
      cyc++;
      monitor();
      if (errors >= ERROR_LIMIT)
        finish_run();
      #(clk_period * 0.2);
      drive();
    end
  end

  function automatic bit core_blocked();
    return !rst_n || rise_edges < 6;
  endfunction

  function automatic void monitor();
    bit in_reset_window;
    bit quiet;

    if (fall_edges < 100000)
      fall_edges++;
    if (rst_n)
      rise_edges++;
    else
      rise_edges = 0;
    if (fall_edges >= 4)
      core_defined = 1'b1;

    // Reset windows: readies low from the fourth edge after the pin falls to the sixth after it rises
    in_reset_window = (fall_edges >= 4) && (rise_edges <= 6);
    if (core_defined) begin
      if ($isunknown({req_ready, tap_valid, gnt_ready, fill_ready, res_valid}))
        fail($sformatf("unknown control output: req_ready %b tap_valid %b gnt_ready %b fill_ready %b res_valid %b",
                       req_ready, tap_valid, gnt_ready, fill_ready, res_valid));
      if (in_reset_window && (req_ready !== 1'b0 || gnt_ready !== 1'b0 || fill_ready !== 1'b0))
        fail($sformatf("ready high in reset, edge %0d after rst_n rose: req %b gnt %b fill %b", rise_edges, req_ready,
                       gnt_ready, fill_ready));
      if (fall_edges >= 4 && rise_edges <= 7 && (tap_valid !== 1'b0 || res_valid !== 1'b0))
        fail($sformatf("valid high in reset, edge %0d after rst_n rose: tap %b res %b", rise_edges, tap_valid,
                       res_valid));
      if (rise_edges == 7 && (req_ready !== 1'b1 || gnt_ready !== 1'b1 || fill_ready !== 1'b1))
        fail($sformatf("readies not high at edge 7 after rst_n rose: req %b gnt %b fill %b", req_ready, gnt_ready,
                       fill_ready));
    end
    if (release_check_pending && rise_edges == 7) begin
      release_check_pending = 1'b0;
      hold_through_reset = 1'b0;
      if ((release_expect_request && !(req_valid && req_ready === 1'b1)) || !(fill_valid && fill_ready === 1'b1)
          || !(gnt_valid && gnt_ready === 1'b1))
        fail($sformatf("transfers held through reset not all accepted at edge 7: req %b/%b fill %b/%b gnt %b/%b",
                       req_valid, req_ready, fill_valid, fill_ready, gnt_valid, gnt_ready));
      else
        note($sformatf("%s held through reset accepted at edge 7 after rst_n rose",
                       release_expect_request ? "request, fill and grant" : "fill and grant"));
    end
    quiet = !rst_n || fall_edges <= 3 || !core_defined;
    gnt_ready_seen[cyc % HISTORY] = gnt_ready === 1'b1;
    fill_ready_seen[cyc % HISTORY] = fill_ready === 1'b1;
    fill_valid_seen[cyc % HISTORY] = fill_valid;
    if (core_defined && rst_n && rise_edges >= 7)
      check_readies();

    // res_rgba holds while res_valid is low. Only the edge at which the logic takes a core reset, the third after
    // rst_n falls, may load it with a result that the reset drops.
    if (core_defined && res_valid === 1'b0 && res_rgba !== res_rgba_before && fall_edges != 4)
      fail($sformatf("res_rgba changed with res_valid low: %s, the cycle before %s", rgba_text(res_rgba),
                     rgba_text(res_rgba_before)));
    res_rgba_before = res_rgba;

    // Transfers into the unit: fill before grant, as the store orders them
    if (core_defined) begin
      if (fill_valid && fill_ready === 1'b1)
        on_fill();
      if (gnt_valid && gnt_ready === 1'b1)
        on_grant();
      if (req_valid && req_ready === 1'b1)
        on_request();
    end

    // Transfers out of the unit
    if (!quiet) begin
      check_held_outputs();
      if (res_valid === 1'b1 && res_ready)
        on_result();
      if (tap_valid === 1'b1 && tap_ready)
        on_tap();
    end else begin
      tap_held = 1'b0;
      res_held = 1'b0;
    end

    // Histories for the no-stall latency rules
    if (!tap_ready) begin
      tap_low_last = cyc;
      tap_low_run++;
      tap_high_run = 0;
    end else begin
      tap_low_run = 0;
      tap_high_run++;
    end
    if (accepted_head == accepted_tail)
      tap_empty_last = cyc;
    if (!res_ready)
      res_low_last = cyc;
    if (expect_head == expect_tail)
      res_empty_last = cyc;
    if (expect_tail - expect_head > most_outstanding)
      most_outstanding = expect_tail - expect_head;
    if (expect_tail - expect_head > 16)
      fail($sformatf("%0d grants without a result: more than the 16 result credits", expect_tail - expect_head));
  endfunction

  // Ready outputs against the interface's exact rules

  function automatic void check_readies();
    int outstanding;
    bit grant_skid_free, fill_writable;
    outstanding = expect_tail - expect_head;
    grant_skid_free = arbiter_grant_done <= cyc + 1;
    fill_writable = arbiter_fill_slot <= cyc;
    if (outstanding >= 16 && gnt_ready !== 1'b0)
      fail("gnt_ready high with 16 grants waiting for their results");
    if (outstanding < 16 && grant_skid_free && gnt_ready !== 1'b1)
      fail($sformatf("gnt_ready low with %0d grants owed and the grant skid empty or on its last read slot",
                     outstanding));
    if (!grant_skid_free && gnt_ready !== 1'b0)
      fail($sformatf("gnt_ready high while the grant skid still has read slots after this cycle (last in cycle %0d)",
                     arbiter_grant_done - 1));
    if (fill_writable && fill_ready !== 1'b1)
      fail("fill_ready low with no fill waiting for its slot");
    if (!fill_writable && fill_ready !== 1'b0)
      fail($sformatf("fill_ready high while the fill skid waits for slot %0d behind an older grant",
                     arbiter_fill_slot));
    if (req_ready === 1'b0 && tap_valid !== 1'b1)
      fail("req_ready low with no tap request offered, so the tap skid cannot be full");
    if (tap_high_run >= 3 && req_ready !== 1'b1)
      fail("req_ready low although tap_ready was high in the three cycles before");
    if (tap_low_run >= 40 && accepted_tail - accepted_head >= 6 && req_ready !== 1'b0)
      fail("req_ready still high after tap_ready was low for 40 cycles with samples in flight");
  endfunction

  function automatic void check_held_outputs();
    logic [119:0] tap_now;
    tap_now = {tap_face, tap_x, tap_y, tap_level, tap_frac_x, tap_frac_y, tap_missing, tap_desc};
    if (tap_held && (tap_valid !== 1'b1 || tap_now !== tap_held_value))
      fail("tap request changed or withdrawn before tap_ready");
    tap_held = (tap_valid === 1'b1) && !tap_ready;
    tap_held_value = tap_now;
    if (res_held && (res_valid !== 1'b1 || res_rgba !== res_held_value))
      fail("result changed or withdrawn before res_ready");
    res_held = (res_valid === 1'b1) && !res_ready;
    res_held_value = res_rgba;
  endfunction

  // Request accepted
  function automatic void on_request();
    int slot;
    int position;
    slot = accepted_tail % RING;
    position = int'(req_quad);
    if (!request_shown) begin
      fail("request accepted that the bench did not present");
      return;
    end
    if (accepted_tail - accepted_head >= RING - 8)
      fail("bench ring overflow on requests");
    if (previous_position < 0 || position <= previous_position) begin
      // This request closes the quad before it, if that one is still open
      if (previous_position >= 0)
        quad_close[open_quad % RING] = cyc;
      open_quad = accepted_tail;
      quad_opened_cycle = cyc;
      quad_close[open_quad % RING] = -1;
      quad_size[open_quad % RING] = 0;
      if (!has_alt || midstream_state == 0)
        quad_mask[open_quad % RING] = 2'b01;
      else if (midstream_state == 2 && cyc > midstream_done_cycle)
        quad_mask[open_quad % RING] = 2'b10;
      else
        quad_mask[open_quad % RING] = 2'b11;
    end
    previous_position = (position == 3) ? -1 : position;
    accepted_rank[slot] = quad_size[open_quad % RING];
    quad_size[open_quad % RING]++;
    if (position == 3)
      quad_close[open_quad % RING] = cyc;
    accepted_index[slot] = request_shown_index;
    accepted_cycle[slot] = cyc;
    accepted_position[slot] = position;
    accepted_quad[slot] = open_quad;
    accepted_clean[slot] = (tap_empty_last >= tap_low_last) && (cyc - tap_low_last > 3);
    accepted_tail++;
    last_accepted_index = request_shown_index;
    request_shown = 1'b0;
    last_progress = cyc;
    if (first_request_ns < 0.0)
      first_request_ns = $realtime;

    // Idle cycles before the next request
    request_idle = 0;
    if (gap_percent > 0 && request_next < request_end
        && (gaps_inside_quads || quad_start[request_next]) && chance(gap_percent))
      request_idle = 1 + rnd(gap_longest);
  endfunction

  function automatic bit full_clean_quad(int first);
    if (accepted_tail - first < 4)
      return 1'b0;
    for (int k = 0; k < 4; k++) begin
      int slot;
      slot = (first + k) % RING;
      if (accepted_quad[slot] != first || accepted_position[slot] != k
          || accepted_cycle[slot] != accepted_cycle[first % RING] + k || !accepted_clean[slot])
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic string tap_text(logic [119:0] value);
    return $sformatf("face %h x %h y %h level %0d frac %h,%h missing %b desc %0d", value[119:108], value[107:68],
                     value[67:28], value[27:24], value[23:16], value[15:8], value[7:4], value[3:0]);
  endfunction

  // Tap request out: the expected words in order, each quad from one descriptor table whole
  function automatic void on_tap();
    logic [119:0] got, primary, alternate;
    logic [1:0] mask;
    int slot, index, quad, latency, tap;
    got = {tap_face, tap_x, tap_y, tap_level, tap_frac_x, tap_frac_y, tap_missing, tap_desc};
    last_progress = cyc;
    if (accepted_head == accepted_tail) begin
      fail({"tap request with no sample outstanding: ", tap_text(got)});
      return;
    end
    slot = accepted_head % RING;
    index = accepted_index[slot];
    quad = accepted_quad[slot];
    primary = tap_mem[index];
    alternate = has_alt ? tapalt_mem[index] : primary;
    mask = quad_mask[quad % RING];
    if ($isunknown(got))
      fail({"unknown bits in a tap request: ", tap_text(got)});
    if (got !== primary)
      mask[0] = 1'b0;
    if (!has_alt || got !== alternate)
      mask[1] = 1'b0;
    if (mask == 2'b00) begin
      if (landing_probe)
        fail($sformatf("tap of request %0d, its quad accepted %0d clk edges after the pclk edge that started a descriptor write: got %s, expected %s",
                       index, accepted_cycle[quad % RING] - landing_start_cycle, tap_text(got), tap_text(primary)));
      else if (quad_mask[quad % RING] == 2'b10)
        fail($sformatf("tap of request %0d (after the descriptor writes): got %s, expected %s", index, tap_text(got),
                       tap_text(alternate)));
      else if (has_alt && quad_mask[quad % RING] == 2'b11)
        fail($sformatf("tap of request %0d: got %s, expected %s or %s", index, tap_text(got), tap_text(primary),
                       tap_text(alternate)));
      else if (has_alt && quad_mask[quad % RING] == 2'b01 && midstream_state == 0)
        fail($sformatf("tap of request %0d (before the descriptor writes): got %s, expected %s", index,
                       tap_text(got), tap_text(primary)));
      else
        fail($sformatf("tap of request %0d: got %s, expected %s", index, tap_text(got), tap_text(primary)));
    end else begin
      quad_mask[quad % RING] = mask;
    end

    // Request to tap with no stall: a quad's first sample 21 cycles after its closing request, the rest one a cycle
    latency = int'(cyc - accepted_cycle[slot]);
    if (quad_close[quad % RING] < 0) begin
      fail($sformatf("tap of request %0d before its quad was closed", index));
    end else if (accepted_clean[quad % RING] && tap_low_last < accepted_cycle[quad % RING] - 3) begin
      longint due;
      due = quad_close[quad % RING] + 21 + accepted_rank[slot];
      if (due < last_tap_cycle + 1)
        due = last_tap_cycle + 1;
      req_to_tap_checked++;
      if (cyc != due)
        fail($sformatf("request %0d (position %0d, sample %0d of its quad, no stall): tap at cycle %0d, expected %0d (request to tap %0d cycles)",
                       index, accepted_position[slot], accepted_rank[slot], cyc, due, latency));
      if (full_clean_quad(quad) && latency > req_to_tap_worst)
        req_to_tap_worst = latency;
    end
    last_tap_cycle = cyc;

    // Once a quad has used a new entry, no later quad with that index uses the old one
    if (has_alt && quad_close[quad % RING] >= 0 && accepted_rank[slot] == quad_size[quad % RING] - 1) begin
      if (quad_mask[quad % RING] == 2'b10)
        desc_switched[tap_desc] = 1'b1;
      else if (quad_mask[quad % RING] == 2'b01 && desc_switched[tap_desc])
        fail($sformatf("quad at request %0d used the old entry %0d after an earlier quad used the new one", index,
                       tap_desc));
    end
    accepted_head++;

    // Hand the tap request to the cache controller
    if (taps_tail - taps_allocated >= RING - 8)
      fail("bench ring overflow on tap requests");
    tap = taps_tail % RING;
    taps_face[tap] = tap_face;
    taps_x[tap] = tap_x;
    taps_y[tap] = tap_y;
    taps_level[tap] = tap_level;
    taps_frac_x[tap] = tap_frac_x;
    taps_frac_y[tap] = tap_frac_y;
    taps_missing[tap] = tap_missing;
    taps_desc[tap] = tap_desc;
    taps_tail++;
    taps_seen++;
    if (tap_missing != 4'b0)
      missing_taps_seen++;
    if (tap_face[2:0] != tap_face[5:3] || tap_face[2:0] != tap_face[8:6] || tap_face[2:0] != tap_face[11:9])
      seam_taps_seen++;
  endfunction

  // Slot arbiter of the specification: one store access a cycle, in acceptance order, fill first
  function automatic longint arbiter_start(int slots, bit is_grant);
    longint start;
    start = (arbiter_free > cyc + 1) ? arbiter_free : cyc + 1;
    arbiter_free = start + slots;
    if (is_grant) begin
      arbiter_grant_done = start + slots;
      for (int k = 0; k < slots - 1; k++)
        if (start + k < SLOT_MAX)
          lost_slot[start + k] = 1'b1;
    end else begin
      arbiter_fill_slot = start;
      if (start < SLOT_MAX)
        lost_slot[start] = 1'b1;
    end
    return start;
  endfunction

  // Fill accepted
  function automatic void on_fill();
    int entry, line;
    logic [1:0] block;
    longint start;
    if (!fill_shown || fills_head == fills_tail) begin
      fail("fill accepted that the bench did not present");
      return;
    end
    entry = fills_head % RING;
    line = int'(fill_line);
    block = fill_block;
    for (int j = 0; j < 2; j++)
      for (int i = 0; i < 2; i++) begin
        shadow[line*16 + (2*block[1] + j)*4 + 2*block[0] + i] = fill_data[32*(2*j + i) +: 32];
        texel_filled[line*16 + (2*block[1] + j)*4 + 2*block[0] + i] = 1'b1;
      end
    line_fills[line]++;
    start = arbiter_start(1, 1'b0);
    line_fill_slot[line] = start;
    fills_accepted[entry] = cyc;
    arbiter_last_grant = 1'b0;
    fills_head++;
    fill_shown = 1'b0;
    fills_seen++;
    last_progress = cyc;
  endfunction

  // Grant accepted: the result follows from what the store holds now
  function automatic void on_grant();
    int entry, slots, line, tap;
    logic [127:0] texels;
    logic [63:0] expected;
    longint start;
    bit uncontended;
    if (!grant_shown || grants_head == grants_tail) begin
      fail("grant accepted that the bench did not present");
      return;
    end
    entry = grants_head % RING;
    tap = grants_tap[entry];
    texels = '0;
    for (int i = 0; i < 4; i++) begin
      logic [10:0] tap_slot;
      if (gnt_missing[i])
        continue;
      tap_slot = gnt_slot[11*i +: 11];
      texels[32*i +: 32] = shadow[int'(tap_slot[10:4])*16 + int'(tap_slot[3:2])*4 + int'(tap_slot[1:0])];
      if (!texel_filled[int'(tap_slot[10:4])*16 + int'(tap_slot[3:2])*4 + int'(tap_slot[1:0])])
        fail($sformatf("bench fault: tap %0d of a grant reads slot %h, which was never filled", i, tap_slot));
      if (tap >= 0) begin
        int t;
        t = tap % RING;
        if (texels[32*i +: 32] !== texture(taps_desc[t], taps_face[t][3*i +: 3], taps_level[t], taps_x[t][10*i +: 10],
                                            taps_y[t][10*i +: 10]))
          fail($sformatf("bench fault: line %0d does not hold the texel of tap %0d", tap_slot[10:4], i));
      end
    end
    expected = bilinear(texels, gnt_frac_x, gnt_frac_y, gnt_missing);
    if (grants_has_reference[entry]) begin
      if (expected !== grants_reference[entry])
        fail($sformatf("bench fault: the filter formula gives %h, the model's vector %h", expected,
                       grants_reference[entry]));
      expected = grants_reference[entry];
    end
    slots = grant_slots(gnt_slot, gnt_missing);
    grants_by_slots[slots] = grants_by_slots[slots] + 1;
    start = arbiter_start(slots, 1'b1);
    uncontended = (start == cyc + 1);
    if (!uncontended && arbiter_last_grant && arbiter_last_clean)
      fail("grant accepted during the replay slots of the grant before it; gnt_ready must stay low for them");
    arbiter_last_grant = 1'b1;
    arbiter_last_clean = uncontended;

    if (expect_tail - expect_head >= RING - 8)
      fail("bench ring overflow on results");
    expect_value[expect_tail % RING] = expected;
    expect_grant_cycle[expect_tail % RING] = cyc;
    grants_accepted[entry] = cyc;
    grants_result[entry] = expect_tail;
    expect_slots[expect_tail % RING] = slots;
    expect_start[expect_tail % RING] = start;
    expect_grant[expect_tail % RING] = {gnt_missing, gnt_frac_y, gnt_frac_x, gnt_slot};
    expect_uncontended[expect_tail % RING] = uncontended;
    expect_clean[expect_tail % RING] = res_empty_last >= res_low_last;
    expect_tail++;

    for (int i = 0; i < 4; i++) begin
      line = grants_line[entry][i];
      if (line >= 0) begin
        line_references[line]--;
        line_last_grant[line] = cyc;
      end
    end
    grants_head++;
    grant_shown = 1'b0;
    grants_seen++;
    last_progress = cyc;
  endfunction

  function automatic string rgba_text(logic [63:0] value);
    return $sformatf("R %h G %h B %h A %h", value[15:0], value[31:16], value[47:32], value[63:48]);
  endfunction

  // Result out, in grant order
  function automatic void on_result();
    int entry, latency, expected_latency;
    last_progress = cyc;
    if (expect_head == expect_tail) begin
      fail({"result with no grant outstanding: ", rgba_text(res_rgba)});
      return;
    end
    entry = expect_head % RING;
    if (res_rgba !== expect_value[entry])
      fail($sformatf("result of grant %0d (accepted in cycle %0d: slot %h frac %h,%h missing %b): got %s, expected %s",
                     expect_head, expect_grant_cycle[entry], expect_grant[entry][43:0], expect_grant[entry][51:44],
                     expect_grant[entry][59:52], expect_grant[entry][63:60], rgba_text(res_rgba),
                     rgba_text(expect_value[entry])));
    // Grant to result: 10 + (slots - 1), and one more for each fill served ahead of the grant's reads
    latency = int'(cyc - expect_grant_cycle[entry]);
    expected_latency = int'(expect_start[entry] - expect_grant_cycle[entry] - 1) + 10 + expect_slots[entry] - 1;
    if (expect_clean[entry] && res_low_last < expect_grant_cycle[entry]) begin
      gnt_to_res_checked++;
      if (expect_uncontended[entry] && latency > gnt_to_res_worst)
        gnt_to_res_worst = latency;
      if (latency != expected_latency)
        fail($sformatf("grant %0d with %0d slots, %0d cycles behind fills: grant to result %0d cycles, expected %0d",
                       expect_head, expect_slots[entry], expect_start[entry] - expect_grant_cycle[entry] - 1, latency,
                       expected_latency));
    end
    result_cycle[entry] = cyc;
    if (first_result_cycle < 0)
      first_result_cycle = cyc;
    last_result_cycle = cyc;
    last_result_ns = $realtime;
    results_seen++;
    expect_head++;
  endfunction

  // Drive: requests, readies, the controller's fills and grants

  function automatic void drive();
    bit blocked;
    blocked = core_blocked();

    // Readies of the neighbours: held high around a reset
    if (blocked || hold_through_reset) begin
      tap_ready = 1'b1;
      res_ready = 1'b1;
    end else begin
      tap_ready = (cyc < tap_low_until) ? 1'b0 : chance(tap_ready_percent);
      if (cyc + 1 == res_pulse_at)
        res_ready = 1'b1;
      else
        res_ready = (cyc < res_low_until) ? 1'b0 : chance(res_ready_percent);
    end

    if (!blocked || (hold_through_reset && fall_edges >= 4)) begin
      drive_request();
      if (auto_on && !blocked)
        allocate();
      if (manual_ports && !blocked)
        drive_manual();
      else
        drive_fill_and_grant(blocked);
    end
  endfunction

  function automatic void drive_request();
    if (request_shown)
      return;
    req_valid = 1'b0;
    if (!requests_on)
      return;
    if (request_next >= request_end && requests_loop && quad_start[0])
      request_next = 0;
    if (request_next >= request_end)
      return;
    if (request_idle > 0) begin
      request_idle--;
      return;
    end
    if (hold_requests && quad_start[request_next] && cyc + 1 != request_release_cycle)
      return;
    request_shown_index = request_next;
    {req_quad, req_desc, req_x, req_y, req_z} = req_mem[request_next][101:0];
    req_valid = 1'b1;
    request_shown = 1'b1;
    request_next++;
  endfunction

  // Line table of the controller

  function automatic logic [26:0] line_key_of(logic [3:0] desc, logic [2:0] face, logic [3:0] level, logic [9:0] x,
                                              logic [9:0] y);
    return {desc, face, level, x[9:2], y[9:2]};
  endfunction

  function automatic int find_line(logic [26:0] key);
    for (int line = 0; line < LINES; line++)
      if (line_valid[line] && line_key[line] == key)
        return line;
    return -1;
  endfunction

  function automatic bit line_allowed(int line);
    return !even_lines || (line % 2 == 0);
  endfunction

  function automatic int free_lines();
    int count;
    count = 0;
    for (int line = 0; line < LINES; line++)
      if (line_allowed(line) && line_references[line] == 0)
        count++;
    return count;
  endfunction

  function automatic int pick_victim();
    int start, line, best;
    start = rnd(LINES);
    if (victim_policy == 1) begin
      // Most recently read line first, so its fill follows its last grant closely
      best = -1;
      for (int k = 0; k < LINES; k++) begin
        line = (start + k) % LINES;
        if (line_allowed(line) && line_valid[line] && line_references[line] == 0
            && (best < 0 || line_last_grant[line] > line_last_grant[best]))
          best = line;
      end
      if (best >= 0)
        return best;
    end
    for (int k = 0; k < LINES; k++) begin
      line = (start + k) % LINES;
      if (line_allowed(line) && !line_valid[line] && line_references[line] == 0)
        return line;
    end
    for (int k = 0; k < LINES; k++) begin
      line = (start + k) % LINES;
      if (line_allowed(line) && line_references[line] == 0)
        return line;
    end
    return -1;
  endfunction

  function automatic void enqueue_fill(int line, int block, logic [127:0] data, int after_grants, bit paired);
    int entry;
    if (fills_tail - fills_head >= RING - 8)
      fail("bench ring overflow on fills");
    entry = fills_tail % RING;
    fills_line[entry] = line;
    fills_block[entry] = block;
    fills_data[entry] = data;
    fills_after_grants[entry] = after_grants;
    fills_paired[entry] = paired;
    fills_grant_mark[entry] = grants_tail;
    fills_offer[entry] = 0;
    fills_accepted[entry] = -1;
    fills_tail++;
  endfunction

  function automatic void enqueue_grant(logic [43:0] slot, logic [7:0] frac_x, logic [7:0] frac_y,
                                        logic [3:0] missing, int need_fills, bit same_cycle, longint earliest,
                                        int tap, bit has_reference, logic [63:0] reference);
    int entry;
    if (grants_tail - grants_head >= RING - 8)
      fail("bench ring overflow on grants");
    entry = grants_tail % RING;
    grants_slot[entry] = slot;
    grants_frac_x[entry] = frac_x;
    grants_frac_y[entry] = frac_y;
    grants_missing[entry] = missing;
    grants_need_fills[entry] = need_fills;
    grants_same_cycle[entry] = same_cycle;
    grants_earliest[entry] = earliest;
    grants_tap[entry] = tap;
    grants_has_reference[entry] = has_reference;
    grants_reference[entry] = reference;
    grants_accepted[entry] = -1;
    grants_result[entry] = -1;
    for (int i = 0; i < 4; i++)
      grants_line[entry][i] = -1;
    grants_tail++;
  endfunction

  // Take tap requests in order, find or replace their lines, queue fills and the grant
  function automatic void allocate();
    while (taps_allocated < taps_tail && grants_tail - grants_head < lookahead) begin
      int tap, new_lines, line, entry;
      logic [26:0] keys [4];
      logic [43:0] slot;
      bit miss;
      tap = taps_allocated % RING;

      // Enough free lines for this request's misses
      new_lines = 0;
      for (int i = 0; i < 4; i++) begin
        bit repeated;
        if (taps_missing[tap][i])
          continue;
        keys[i] = line_key_of(taps_desc[tap], taps_face[tap][3*i +: 3], taps_level[tap], taps_x[tap][10*i +: 10],
                              taps_y[tap][10*i +: 10]);
        repeated = 1'b0;
        for (int j = 0; j < i; j++)
          if (!taps_missing[tap][j] && keys[j] == keys[i])
            repeated = 1'b1;
        if (!repeated && find_line(keys[i]) < 0)
          new_lines++;
      end
      if (new_lines > free_lines())
        return;

      slot = '0;
      miss = 1'b0;
      entry = grants_tail % RING;
      for (int i = 0; i < 4; i++) begin
        logic [9:0] x, y;
        if (taps_missing[tap][i])
          continue;
        x = taps_x[tap][10*i +: 10];
        y = taps_y[tap][10*i +: 10];
        line = find_line(keys[i]);
        if (line < 0) begin
          line = pick_victim();
          line_valid[line] = 1'b1;
          line_key[line] = keys[i];
          line_fills[line] = 0;
          miss = 1'b1;
          for (int block = 0; block < 4; block++) begin
            logic [127:0] data;
            for (int j = 0; j < 2; j++)
              for (int k = 0; k < 2; k++)
                data[32*(2*j + k) +: 32] = texture(taps_desc[tap], taps_face[tap][3*i +: 3], taps_level[tap],
                                                   {x[9:2], block[0], k[0]}, {y[9:2], block[1], j[0]});
            enqueue_fill(line, block, data, grants_head, 1'b0);
          end
        end
        line_references[line]++;
        slot[11*i +: 11] = {line[6:0], y[1:0], x[1:0]};
      end

      // Missing taps get a slot that would collide if it were read
      for (int i = 0; i < 4; i++) begin
        if (!taps_missing[tap][i])
          continue;
        if (colliding_missing_slots) begin
          logic [10:0] other;
          other = slot[11*((i + 1) % 4) +: 11];
          slot[11*i +: 11] = {other[10:5] ^ 6'b000001, other[4:0]} ^ {rnd(2) == 0 ? 11'b0 : 11'b00000001000};
        end else begin
          slot[11*i +: 11] = 11'(random32());
        end
      end

      enqueue_grant(slot, taps_frac_x[tap], taps_frac_y[tap], taps_missing[tap], fills_tail, same_cycle_on,
                    cyc + (miss ? rnd(miss_delay_longest + 1) : rnd(hit_delay_longest + 1)), taps_allocated, 1'b0,
                    '0);
      for (int i = 0; i < 4; i++)
        grants_line[entry][i] = taps_missing[tap][i] ? -1 : int'(slot[11*i + 4 +: 7]);
      taps_allocated++;
    end
  endfunction

  // The controller's own ordering rules, asserted on every fill and grant it offers

  // A fill that replaces a line waits until every grant queued before it that reads the line is accepted, also one
  // that is offered and waiting
  function automatic void assert_fill_legal(int entry);
    for (int g = grants_head; g < fills_grant_mark[entry] && g < grants_tail; g++)
      for (int i = 0; i < 4; i++)
        if (grants_line[g % RING][i] == fills_line[entry])
          fail($sformatf("controller offers a fill of line %0d while grant %0d, which reads its old texels, is not accepted",
                         fills_line[entry], g));
  endfunction

  // A grant whose line is being filled, a hit on a line under replacement too, waits for the line's fills. Only the
  // last one may be offered with it, and only when it cannot fall behind the grant: fill_ready already high for the
  // next cycle, or both readies rising together after a reset.
  function automatic void assert_grant_legal(int entry, bit last_fill_with_it);
    for (int f = fills_head; f < grants_need_fills[entry] && f < fills_tail; f++) begin
      if (last_fill_with_it && f == fills_head && f == grants_need_fills[entry] - 1)
        continue;
      for (int i = 0; i < 4; i++)
        if (grants_line[entry][i] == fills_line[f % RING])
          fail($sformatf("controller offers a grant on line %0d before fill %0d of that line is accepted",
                         fills_line[f % RING], f));
    end
  endfunction

  function automatic void show_grant(int entry);
    gnt_slot = grants_slot[entry];
    gnt_frac_x = grants_frac_x[entry];
    gnt_frac_y = grants_frac_y[entry];
    gnt_missing = grants_missing[entry];
    gnt_valid = 1'b1;
    grant_shown = 1'b1;
  endfunction

  function automatic void show_fill(int entry);
    fill_line = 7'(fills_line[entry]);
    fill_block = 2'(fills_block[entry]);
    fill_data = fills_data[entry];
    fill_valid = 1'b1;
    fill_shown = 1'b1;
  endfunction

  // Directed scenarios: each fill and grant is offered from its own cycle and held until accepted, with no ordering
  // rule, so a test can also break the controller's rules on purpose
  function automatic void drive_manual();
    if (!fill_shown)
      fill_valid = 1'b0;
    if (!grant_shown)
      gnt_valid = 1'b0;
    if (!fill_shown && fills_head < fills_tail && fills_offer[fills_head % RING] <= cyc + 1)
      show_fill(fills_head % RING);
    if (!grant_shown && grants_head < grants_tail && grants_earliest[grants_head % RING] <= cyc + 1)
      show_grant(grants_head % RING);
  endfunction

  // Present the head fill and the head grant under the controller's rules
  function automatic void drive_fill_and_grant(bit blocked);
    int fill_entry, grant_entry;
    bit fill_now, grant_allowed;

    if (!fill_shown)
      fill_valid = 1'b0;
    if (!grant_shown)
      gnt_valid = 1'b0;
    fill_entry = fills_head % RING;
    grant_entry = grants_head % RING;

    // Grant first: a fill only in cycles with no grant to give, so no grant waits behind a fill
    if (grant_first && !blocked && !grant_shown && !fill_shown && grants_head < grants_tail
        && grants_earliest[grant_entry] <= cyc && fills_head >= grants_need_fills[grant_entry]) begin
      assert_grant_legal(grant_entry, 1'b0);
      show_grant(grant_entry);
    end
    if (grant_first && !blocked && grant_shown)
      return;

    // Fill: after every grant that reads the line's old texels, and only with its partner grant if paired
    if (!fill_shown && fills_head < fills_tail && grants_head >= fills_after_grants[fill_entry]
        && (blocked || !chance(fill_gap_percent))) begin
      bit partner_ready;
      partner_ready = grants_head < grants_tail && grants_need_fills[grant_entry] == fills_head + 1
                      && grants_earliest[grant_entry] <= cyc && !grant_shown && fill_ready === 1'b1
                      && gnt_ready === 1'b1;
      if (!fills_paired[fill_entry] || partner_ready) begin
        assert_fill_legal(fill_entry);
        show_fill(fill_entry);
      end
    end
    fill_now = fill_shown && fill_valid;

    // Grant: in order, once every fill ahead of it is accepted, or its last fill goes in this same cycle
    if (!grant_shown && grants_head < grants_tail && grants_earliest[grant_entry] <= cyc
        && (!grant_first || blocked || (fill_now && fills_paired[fill_entry]))) begin
      grant_allowed = fills_head >= grants_need_fills[grant_entry];
      if (!grant_allowed && grants_same_cycle[grant_entry] && fill_now && fills_head + 1 == grants_need_fills[grant_entry]
          && fill_ready === 1'b1 && gnt_ready === 1'b1)
        grant_allowed = 1'b1;
      if ((fills_paired[fill_entry] || hold_through_reset) && fill_now
          && fills_head + 1 == grants_need_fills[grant_entry])
        grant_allowed = 1'b1;
      if (grant_allowed && (blocked || fills_paired[fill_entry] || !chance(grant_gap_percent))) begin
        assert_grant_legal(grant_entry, fill_now && (blocked || fill_ready === 1'b1));
        show_grant(grant_entry);
      end
    end
  endfunction

  // Waiting

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic bit traffic_idle();
    return (!requests_on || (request_next >= request_end && !request_shown)) && accepted_head == accepted_tail
           && taps_allocated == taps_tail && grants_head == grants_tail && fills_head == fills_tail
           && expect_head == expect_tail;
  endfunction

  task automatic wait_idle(string what);
    longint start;
    start = cyc;
    last_progress = cyc;
    while (!traffic_idle()) begin
      @(posedge clk);
      if (cyc - last_progress > 3000) begin
        fail($sformatf("%s: no progress for 3000 cycles (requests %0d/%0d, taps outstanding %0d, grants queued %0d, fills queued %0d, results outstanding %0d)",
                       what, request_next, request_end, accepted_tail - accepted_head, grants_tail - grants_head,
                       fills_tail - fills_head, expect_tail - expect_head));
        finish_run();
      end
    end
    #(clk_period * 0.3);
  endtask

  task automatic wait_requests_sent(int index);
    last_progress = cyc;
    while (requests_on && request_next < index && request_next < request_end) begin
      @(posedge clk);
      if (cyc - last_progress > 3000) begin
        fail("requests stopped being accepted");
        finish_run();
      end
    end
  endtask

  task automatic wait_quad_boundary();
    last_progress = cyc;
    while (request_shown || (request_next < request_end && !quad_start[request_next] && requests_on)) begin
      @(posedge clk);
      if (cyc - last_progress > 3000) begin
        fail("requests stopped being accepted inside a quad");
        finish_run();
      end
    end
  endtask

  // APB master

  task automatic apb_transfer(bit write, logic [7:0] address, logic [31:0] data, bit at_once,
                              output logic [31:0] read_data, output bit error, output bit done);
    int waits;
    read_data = '0;
    error = 1'b0;
    done = 1'b0;
    if (!at_once) begin
      @(posedge pclk);
      #(1.0);
    end
    apb_abort = 1'b0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;

    // A master reset by presetn abandons its transfer at once and leaves the bus to the next one
    @(posedge pclk or posedge apb_abort);
    if (apb_abort)
      return;
    #(1.0);
    if (apb_abort)
      return;
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(posedge pclk or posedge apb_abort);
      if (apb_abort)
        return;
      if (apb_pready === 1'b1) begin
        read_data = apb_prdata;
        error = apb_pslverr;
        done = 1'b1;
        apb_waits = waits;
        if ($isunknown({apb_pslverr, write ? 32'h0 : apb_prdata}))
          fail($sformatf("unknown APB read data or error at address %h", address));
        break;
      end
      waits++;
      if (waits > 300) begin
        fail($sformatf("APB %s at %h never completed", write ? "write" : "read", address));
        break;
      end
    end
    #(1.0);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic apb_write(int index, logic [31:0] value, bit at_once = 1'b0);
    logic [31:0] unused;
    bit error, done;
    apb_transfer(1'b1, 8'(index * 4), value, at_once, unused, error, done);
    if (done && error)
      fail($sformatf("APB write to entry %0d completed with pslverr", index));
    if (done)
      desc_shadow[index] = {12'h0, value[19:0]};
  endtask

  task automatic apb_check(int index, bit at_once = 1'b0);
    logic [31:0] value;
    bit error, done;
    apb_transfer(1'b0, 8'(index * 4), '0, at_once, value, error, done);
    if (done && (error || value !== desc_shadow[index]))
      fail($sformatf("APB read of entry %0d: got %h (pslverr %b), expected %h", index, value, error,
                     desc_shadow[index]));
  endtask

  task automatic apb_check_all();
    for (int i = 0; i < 16; i++)
      apb_check(i);
  endtask

  task automatic program_table(bit at_once = 1'b0);
    for (int i = 0; i < 16; i++)
      apb_write(i, desc_mem[i], at_once && i == 0);
  endtask

  always @(posedge pclk) begin
    if (started) begin
      if (pclk_fall_edges < 100000)
        pclk_fall_edges++;
      if (presetn)
        pclk_rise_edges++;
      else
        pclk_rise_edges = 0;
      if (pclk_fall_edges >= 4)
        apb_defined = 1'b1;
      if (apb_defined && $isunknown(apb_pready))
        fail("apb_pready unknown");
      if (pclk_fall_edges >= 4 && pclk_rise_edges <= 6 && apb_pready !== 1'b0)
        fail($sformatf("apb_pready high in APB reset, edge %0d after presetn rose", pclk_rise_edges));
      if (apb_defined && apb_pready === 1'b1 && !(apb_psel && apb_penable))
        fail("apb_pready high outside an access phase");
      if (apb_pready === 1'b1) begin
        apb_done_edge = pclk_rise_edges;
        apb_done_fall_edge = pclk_fall_edges;
      end
    end
  end

  // Start of every run

  task automatic start_traffic(int end_index);
    request_end = end_index;
    requests_on = 1'b1;
    auto_on = 1'b1;
  endtask

  function automatic void clear_tables();
    for (int line = 0; line < LINES; line++) begin
      line_valid[line] = 1'b0;
      line_references[line] = 0;
      line_fills[line] = 0;
      line_fill_slot[line] = 0;
      line_last_grant[line] = 0;
      line_last_reader[line] = -1;
    end
    for (int i = 0; i < LINES * 16; i++) begin
      shadow[i] = '0;
      texel_filled[i] = 1'b0;
    end
    for (int i = 0; i < 16; i++)
      desc_shadow[i] = '0;
    for (int k = 0; k < 4; k++)
      grants_by_slots[k] = 0;
    for (int i = 0; i < 16; i++)
      desc_switched[i] = 1'b0;
    for (int i = 0; i < SLOT_MAX; i++)
      lost_slot[i] = 1'b0;
  endfunction

  // Both resets fall just after time zero, so the synchronizers see an edge even from a random start state
  task automatic reset_assert();
    started = 1'b1;
    #(0.1);
    rst_n = 1'b0;
    presetn = 1'b0;
    #(0.05);
  endtask

  task automatic reset_release();
    #(32.85);
    rst_n = 1'b1;
    #(4.1);
    presetn = 1'b1;
  endtask

  task automatic print_figures();
    real throughput;
    int lost, window;
    lost = 0;
    for (longint s = first_result_cycle - 9; s <= last_result_cycle - 9; s++)
      if (s >= 0 && s < SLOT_MAX && lost_slot[s])
        lost++;
    window = int'(last_result_cycle - first_result_cycle + 1);
    if (results_seen == 0 || window - lost <= 0) begin
      fail("no results to measure throughput on");
      return;
    end
    throughput = 100.0 * results_seen / (window - lost);
    note($sformatf("%0d results in %0d cycles, %0d fill and replay slots; grants by slots 1/2/3: %0d/%0d/%0d", results_seen,
                   window, lost, grants_by_slots[1], grants_by_slots[2], grants_by_slots[3]));
    $display("FIGURE throughput_pct %0.2f", throughput);
    $display("FIGURE req_to_tap_cycles %0d", req_to_tap_worst);
    $display("FIGURE gnt_to_res_cycles %0d", gnt_to_res_worst);
    $display("FIGURE workload_from_ns %0.0f", first_request_ns);
    $display("FIGURE workload_to_ns %0.0f", last_result_ns);
  endtask

  task automatic summary();
    note($sformatf("taps %0d (%0d across seams, %0d with a missing tap), fills %0d, grants %0d (slots 1/2/3: %0d/%0d/%0d), results %0d",
                   taps_seen, seam_taps_seen, missing_taps_seen, fills_seen, grants_seen, grants_by_slots[1],
                   grants_by_slots[2], grants_by_slots[3], results_seen));
    note($sformatf("latency checked on %0d taps and %0d results; most grants outstanding %0d", req_to_tap_checked,
                   gnt_to_res_checked, most_outstanding));
  endtask

  `include "tmu_tb_tests.svh"

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
    if (random_state == 0)
      random_state = 1;
    note($sformatf("test %s, case %s, seed %0d, clock %0.3f ns", test_name, case_name, seed, clk_period));
    clear_tables();
    run_test();
    finish_run();
  end

endmodule
