`timescale 1ns/1ps

// Grants in which taps share a slot next to a collision in the same bank, for every order of the taps
// With HAS_PARITY the patterns run again after a fill with inverted parity, and every tap that reads one of its
// words must be counted once in PAR_STATUS, shared and replayed reads included.
module tmu_shared_slots_tb;

  localparam int REPORT_LIMIT = 10;
  localparam int FIRST_LINE = 2;
  localparam int LAST_LINE = 11;
  localparam int RESULT_WAIT_LIMIT = 40;

  // Tap labels: a word of the tested bank, a bank of its own, or missing
  localparam int WORDS = 3;
  localparam int OWN_BANK = 3;
  localparam int MISSING = 4;
  localparam int LABELS = 5;

  // Ports
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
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
  logic tap_ready = 1'b1;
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
  logic res_ready = 1'b1;
  wire [63:0] res_rgba;

  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [7:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
`ifdef HAS_PARITY
  wire irq_parity;
`endif

  tmu dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .req_valid   (req_valid),
    .req_ready   (req_ready),
    .req_x       (req_x),
    .req_y       (req_y),
    .req_z       (req_z),
    .req_quad    (req_quad),
    .req_desc    (req_desc),
    .tap_valid   (tap_valid),
    .tap_ready   (tap_ready),
    .tap_face    (tap_face),
    .tap_x       (tap_x),
    .tap_y       (tap_y),
    .tap_level   (tap_level),
    .tap_frac_x  (tap_frac_x),
    .tap_frac_y  (tap_frac_y),
    .tap_missing (tap_missing),
    .tap_desc    (tap_desc),
    .gnt_valid   (gnt_valid),
    .gnt_ready   (gnt_ready),
    .gnt_slot    (gnt_slot),
    .gnt_frac_x  (gnt_frac_x),
    .gnt_frac_y  (gnt_frac_y),
    .gnt_missing (gnt_missing),
    .fill_valid  (fill_valid),
    .fill_ready  (fill_ready),
    .fill_line   (fill_line),
    .fill_block  (fill_block),
    .fill_data   (fill_data),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_rgba    (res_rgba),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
`ifdef HAS_PARITY
    .apb_pslverr (apb_pslverr),
    .irq_parity  (irq_parity)
`else
    .apb_pslverr (apb_pslverr)
`endif
  );

  // Clocks
  always #0.5 clk = ~clk;

  initial begin
    #3.3;
    forever #5.0 pclk = ~pclk;
  end

  // Rising edges of clk
  // Inputs change and outputs are read on the falling edge, so a value read there is the one that the next
  // rising edge takes.
  longint edges = 0;

  always @(posedge clk)
    edges++;

  // Texels written, by store slot, and the slots written with inverted parity
  logic [31:0] texel [2048];
  bit injected [2048];
  bit injected_read [2048];
  int error_taps = 0;
  int failures = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= REPORT_LIMIT)
      $error("%0.1f ns: %s", $realtime, message);
  endfunction

  function automatic logic [10:0] texel_slot(int line, int x, int y);
    return {7'(line), 2'(y), 2'(x)};
  endfunction

  // Filter of the specification, for one sample
  function automatic logic [63:0] filtered(logic [127:0] texels, logic [7:0] frac_x, logic [7:0] frac_y,
                                           logic [3:0] missing);
    logic [63:0] result;
    longint weight [4];
    weight[0] = longint'(256 - frac_x) * longint'(256 - frac_y);
    weight[1] = longint'(frac_x) * longint'(256 - frac_y);
    weight[2] = longint'(256 - frac_x) * longint'(frac_y);
    weight[3] = longint'(frac_x) * longint'(frac_y);
    for (int channel = 0; channel < 4; channel++) begin
      longint value [4];
      longint others;
      longint sum;
      for (int tap = 0; tap < 4; tap++)
        value[tap] = missing[tap] ? 0 : longint'(texels[32*tap + 8*channel +: 8]);
      if ($countones(missing) == 1) begin
        others = value[0] + value[1] + value[2] + value[3];
        for (int tap = 0; tap < 4; tap++)
          if (missing[tap])
            value[tap] = (2 * others + 3) / 6;
      end
      sum = 0;
      for (int tap = 0; tap < 4; tap++)
        sum += weight[tap] * value[tap];
      result[16*channel +: 16] = 16'((sum * 257 + 32768) >> 16);
    end
    return result;
  endfunction

  // Fills
  task automatic fill(int line, int block, logic [127:0] data);
    @(negedge clk);
    fill_valid = 1'b1;
    fill_line = 7'(line);
    fill_block = 2'(block);
    fill_data = data;
    while (fill_ready !== 1'b1)
      @(negedge clk);
    @(negedge clk);
    fill_valid = 1'b0;

    // Texel (i, j) of the block is texel number 2j + i of the data
    for (int j = 0; j < 2; j++)
      for (int i = 0; i < 2; i++)
        texel[texel_slot(line, 2 * (block % 2) + i, 2 * (block / 2) + j)] = data[32 * (2 * j + i) +: 32];
  endtask

  // Grants, one at a time, each waiting for its result
  int grants = 0;
  int results = 0;
  int grants_by_slots [5];
  int pattern_count = 0;

  task automatic grant(string what, logic [43:0] slot, logic [7:0] frac_x, logic [7:0] frac_y, logic [3:0] missing,
                       int slots);
    logic [127:0] texels;
    logic [63:0] expected;
    longint accepted;
    longint transferred;
    int waits;

    for (int tap = 0; tap < 4; tap++) begin
      texels[32*tap +: 32] = texel[slot[11*tap +: 11]];
      if (!missing[tap] && injected[slot[11*tap +: 11]]) begin
        error_taps++;
        injected_read[slot[11*tap +: 11]] = 1'b1;
      end
    end
    expected = filtered(texels, frac_x, frac_y, missing);

    @(negedge clk);
    gnt_valid = 1'b1;
    gnt_slot = slot;
    gnt_frac_x = frac_x;
    gnt_frac_y = frac_y;
    gnt_missing = missing;
    waits = 0;
    while (gnt_ready !== 1'b1 && waits < RESULT_WAIT_LIMIT) begin
      @(negedge clk);
      waits++;
    end
    if (gnt_ready !== 1'b1) begin
      fail($sformatf("%s: grant never accepted", what));
      gnt_valid = 1'b0;
      return;
    end
    accepted = edges + 1;
    @(negedge clk);
    gnt_valid = 1'b0;
    grants++;
    grants_by_slots[slots]++;

    // Result
    waits = 0;
    while (res_valid !== 1'b1 && waits < RESULT_WAIT_LIMIT) begin
      @(negedge clk);
      waits++;
    end
    if (res_valid !== 1'b1) begin
      fail($sformatf("%s: no result", what));
      return;
    end
    transferred = edges + 1;
    if (res_rgba !== expected)
      fail($sformatf("%s: result %h, expected %h (slots %h, texels %h, fractions %0d and %0d, missing %b)",
                     what, res_rgba, expected, slot, texels, frac_x, frac_y, missing));
    if (transferred - accepted != 10 + slots - 1)
      fail($sformatf("%s: result %0d edges after the grant, expected %0d", what, transferred - accepted,
                     10 + slots - 1));
    @(negedge clk);
  endtask

  // Results, counted as they are transferred
  always @(negedge clk) begin
    if (rst_n && edges > 20) begin
      if (res_valid === 1'b1)
        results++;
      else if (res_valid !== 1'b0)
        fail($sformatf("res_valid is %b", res_valid));
    end
  end

  // Label patterns of the four taps
  // Words are named in the order of their first tap, at least two taps share a word and a second word is read
  // in the same bank. A missing tap gets a slot in the bank on a fourth word, which must not be read.
  function automatic bit wanted(int label [4], output int slots);
    int next_word;
    int uses [WORDS];
    bit shared;
    next_word = 0;
    shared = 1'b0;
    for (int word = 0; word < WORDS; word++)
      uses[word] = 0;
    for (int tap = 0; tap < 4; tap++) begin
      if (label[tap] < WORDS) begin
        if (label[tap] > next_word)
          return 1'b0;
        if (label[tap] == next_word)
          next_word++;
        uses[label[tap]]++;
      end
    end
    for (int word = 0; word < WORDS; word++)
      if (uses[word] > 1)
        shared = 1'b1;
    slots = next_word;
    return shared && next_word >= 2;
  endfunction

  function automatic string label_text(int label [4]);
    string text;
    string names;
    names = "ABCx-";
    text = "";
    for (int tap = 0; tap < 4; tap++)
      text = {text, names.substr(label[tap], label[tap])};
    return text;
  endfunction

  // Slot of a tap in tested bank {line[0], y[0], x[0]}
  function automatic logic [10:0] labelled_slot(int bank, int tap, int label);
    int x0;
    int y0;
    int line0;
    int other;
    x0 = bank % 2;
    y0 = (bank / 2) % 2;
    line0 = bank / 4;
    case (label)
      0: return texel_slot(2 + line0, x0, y0);
      1: return texel_slot(4 + line0, x0, y0);
      2: return texel_slot(6 + line0, x0 + 2, y0 + 2);
      OWN_BANK: begin
        other = bank ^ (tap + 1);
        return texel_slot(10 + other / 4, other % 2, (other / 2) % 2);
      end
      default: return texel_slot(8 + line0, x0, y0);
    endcase
  endfunction

  task automatic shared_slot_grants();
    for (int code = 0; code < LABELS ** 4; code++) begin
      int label [4];
      int slots;
      for (int tap = 0; tap < 4; tap++)
        label[tap] = (code / (LABELS ** tap)) % LABELS;
      if (!wanted(label, slots))
        continue;
      pattern_count++;
      for (int bank = 0; bank < 8; bank++) begin
        logic [43:0] slot;
        logic [3:0] missing;
        for (int tap = 0; tap < 4; tap++) begin
          slot[11*tap +: 11] = labelled_slot(bank, tap, label[tap]);
          missing[tap] = label[tap] == MISSING;
        end
        grant($sformatf("taps %s in SRAM %0d", label_text(label), bank), slot, 8'($urandom_range(255, 1)),
              8'($urandom_range(255, 1)), missing, slots);
      end
    end
  endtask

`ifdef HAS_PARITY
  // APB master, changing on the rising edge of pclk
  task automatic apb_transfer(bit write, logic [7:0] address, logic [31:0] data, output logic [31:0] read_data);
    int waits;
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(posedge pclk);
    apb_penable <= 1'b1;
    waits = 0;
    do begin
      @(posedge pclk);
      waits++;
    end while (apb_pready !== 1'b1 && waits < 20);
    if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0)
      fail($sformatf("APB transfer to %h: pready %b, pslverr %b", address, apb_pready, apb_pslverr));
    read_data = apb_prdata;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  // Overflow is set once a second word in error is read.
  function automatic void check_status(string after, logic [31:0] status, int count, int words);
    if (status !== {16'(count), 14'd0, words > 1, count > 0})
      fail($sformatf("PAR_STATUS %h after %s, expected %0d taps in error on %0d words", status, after, count, words));
  endfunction

  // Line 2, block 0 again with the same texels and the low half's parity inverted
  task automatic inject_block();
    logic [31:0] unused;
    logic [127:0] data;
    apb_transfer(1'b1, 8'h60, 32'h0000_0006, unused);
    for (int j = 0; j < 2; j++)
      for (int i = 0; i < 2; i++) begin
        data[32 * (2 * j + i) +: 32] = texel[texel_slot(FIRST_LINE, i, j)];
        injected[texel_slot(FIRST_LINE, i, j)] = 1'b1;
      end
    fill(FIRST_LINE, 0, data);
  endtask

  always @(negedge clk)
    if (presetn && edges > 20 && irq_parity !== 1'b0)
      fail($sformatf("irq_parity is %b with the interrupt disabled", irq_parity));
`endif

  task automatic wait_core_ready();
    int waits = 0;
    while (!(gnt_ready === 1'b1 && fill_ready === 1'b1) && waits < 200) begin
      @(negedge clk);
      waits++;
    end
    if (waits == 200)
      fail("gnt_ready and fill_ready never rose after reset");
  endtask

  initial begin
    // Both resets
    repeat (8) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    repeat (7) @(negedge clk);
    rst_n = 1'b1;
    wait_core_ready();

    // Every texel that a grant can name
    for (int line = FIRST_LINE; line <= LAST_LINE; line++)
      for (int block = 0; block < 4; block++)
        fill(line, block, {$urandom, $urandom, $urandom, $urandom});
    repeat (4) @(negedge clk);

    shared_slot_grants();
    repeat (20) @(negedge clk);

`ifdef HAS_PARITY
    begin
      logic [31:0] status;
      int words;
      apb_transfer(1'b0, 8'h64, 32'd0, status);
      check_status("the patterns", status, 0, 0);
      inject_block();
      repeat (4) @(negedge clk);
      error_taps = 0;
      pattern_count = 0;
      shared_slot_grants();
      repeat (20) @(negedge clk);
      apb_transfer(1'b0, 8'h64, 32'd0, status);
      words = 0;
      foreach (injected_read[slot])
        words += injected_read[slot];
      check_status("the patterns on the injected block", status, error_taps, words);
      $display("parity: %0d taps read an injected word, PAR_STATUS %h", error_taps, status);
      if (error_taps == 0)
        fail("no tap read an injected word");
    end
`endif

    $display("%0d patterns in each of 8 SRAMs: grants %0d (2 slots %0d, 3 slots %0d), results %0d", pattern_count,
             grants, grants_by_slots[2], grants_by_slots[3], results);
    if (failures > 0 || grants == 0 || results != grants)
      $fatal(1, "SHARED-SLOTS FAIL: %0d errors", failures);
    $display("SHARED-SLOTS PASS");
    $finish;
  end

  // Watchdog
  initial begin
    #100000;
    $fatal(1, "SHARED-SLOTS FAIL: watchdog at %0.1f ns", $realtime);
  end

endmodule
