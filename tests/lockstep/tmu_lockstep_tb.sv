`timescale 1ns/1ps

// Own cases for the lockstep wrapper: quad orders with tap stalls (+test=quads) and random traffic (+test=random)
module tmu_lockstep_tb;

  localparam int PATTERNS = 5;
  localparam int PATTERN_QUADS = 7;
  localparam int STAGES = 6;
  localparam int GAPS = 8;
  localparam int FILLER_QUADS = 8;
  localparam int STORE_BLOCKS = 512;
  localparam int VARIANT_LIMIT = 3000;
  localparam int ERROR_LIMIT = 20;
  localparam int FIFO_BOUND = 9;

  // Run setup
  string test_name = "quads";
  int seed = 1;
  longint random_cycles = 20000;

  // Clocks, resets and ports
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

  // Quad LOD of the old copy
  // These names are release 1.2's. A sample enters the unit when write is high, a quad's level stages start when
  // closes_quad is high, lod_valid[j] marks a quad in stage j, and the level leaves stage 5 in a cycle without
  // stall_lod.
  wire       probe_reset_n = dut.u_old.u_address.u_quad.reset_n;
  wire       probe_write = dut.u_old.u_address.u_quad.write;
  wire       probe_in_valid = dut.u_old.u_address.u_quad.in_valid;
  wire [1:0] probe_position = dut.u_old.u_address.u_quad.in_position;
  wire       probe_first = dut.u_old.u_address.u_quad.in_first;
  wire       probe_closes = dut.u_old.u_address.u_quad.closes_quad;
  wire       probe_stall = dut.u_old.u_address.u_quad.stall_lod;
  wire [5:0] probe_lod_valid = dut.u_old.u_address.u_quad.lod_valid;
`ifdef LOCKSTEP_PARITY
  // The old copy is release 3.0 here, whose sample FIFO is a ring of nine slots with a lap bit on each pointer.
  wire [3:0] probe_write_slot = dut.u_old.u_address.u_quad.write_slot;
  wire       probe_write_lap = dut.u_old.u_address.u_quad.write_lap;
  wire [3:0] probe_read_slot = dut.u_old.u_address.u_quad.read_slot;
  wire       probe_read_lap = dut.u_old.u_address.u_quad.read_lap;
  wire [4:0] probe_occupancy = {1'b0, probe_write_slot} - {1'b0, probe_read_slot}
                                + ((probe_write_lap == probe_read_lap) ? 5'd0 : 5'd9);
`else
  wire [4:0] probe_write_pointer = dut.u_old.u_address.u_quad.write_pointer;
  wire [4:0] probe_read_pointer = dut.u_old.u_address.u_quad.read_pointer;
  wire [4:0] probe_occupancy = probe_write_pointer - probe_read_pointer;
`endif

  // The new copy's quad LOD keeps release 1.2's ports, so its inputs must be the old copy's in every cycle.
  wire [48:0] old_lod_inputs = {dut.u_old.u_address.u_quad.in_valid, dut.u_old.u_address.u_quad.in_first,
                                dut.u_old.u_address.u_quad.in_position, dut.u_old.u_address.u_quad.in_face,
                                dut.u_old.u_address.u_quad.in_u, dut.u_old.u_address.u_quad.in_v,
                                dut.u_old.u_address.u_quad.stall_queue, dut.u_old.u_address.u_quad.stall_lod,
                                dut.u_old.u_address.u_quad.in_desc};
  wire [48:0] new_lod_inputs = {dut.u_new.u_address.u_quad.in_valid, dut.u_new.u_address.u_quad.in_first,
                                dut.u_new.u_address.u_quad.in_position, dut.u_new.u_address.u_quad.in_face,
                                dut.u_new.u_address.u_quad.in_u, dut.u_new.u_address.u_quad.in_v,
                                dut.u_new.u_address.u_quad.stall_queue, dut.u_new.u_address.u_quad.stall_lod,
                                dut.u_new.u_address.u_quad.in_desc};

  // Errors and the end of a run

  int errors = 0;

  // Cycle n is the cycle that the n-th rising edge of clk closes. Processes woken by an edge read cycle as the
  // number of that edge less one, because it is updated after them.
  longint cycle = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("ERROR at %0.3f ns, cycle %0d: %s", $realtime, cycle + 1, message);
  endfunction

  function automatic void note(string message);
    $display("note at %0.3f ns, cycle %0d: %s", $realtime, cycle + 1, message);
  endfunction

  // Random numbers
  int unsigned random_state = 32'h1234_5679;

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

  function automatic real uniform(real low, real high);
    return low + (high - low) * real'(random32() & 32'hFF_FFFF) / 16777216.0;
  endfunction

  // Clocks
  always #0.5 clk = ~clk;

  initial begin
    #2.3;
    forever #5.0 pclk = ~pclk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Requests

  typedef struct {
    logic [1:0]  position;
    logic [3:0]  desc;
    logic [31:0] x;
    logic [31:0] y;
    logic [31:0] z;
    int          gap;
    int          quad;
  } request_t;

  longint requests_sent = 0;
  longint last_request_cycle = 0;

  // Front end's view of the quad framing, by the specification's rule
  bit front_open = 1'b0;
  logic [1:0] front_last = 2'd0;
  int quad_count = 0;

  // One expected entry for each accepted request, in order, until it enters the quad LOD
  typedef struct {
    logic [1:0] position;
    bit         first;
    int         quad;
  } sample_t;

  sample_t expected_samples [$];
  bit watch_framing = 1'b0;

  // What each quad is: pattern, index in the pattern and gap, or -1 for a quad of other traffic
  int quad_pattern [int];
  int quad_index [int];
  int quad_gap [int];

  // One request, held until taken, with the pattern it belongs to (-1 for none) and the gap of its variant
  task automatic send_request(request_t request, int pattern, int gap);
    sample_t sample;
    repeat (request.gap) @(posedge clk);
    req_valid <= 1'b1;
    req_x <= request.x;
    req_y <= request.y;
    req_z <= request.z;
    req_quad <= request.position;
    req_desc <= request.desc;
    do
      @(posedge clk);
    while (!req_ready);
    req_valid <= 1'b0;

    // Framing of the accepted request
    sample.position = request.position;
    sample.first = !front_open || request.position <= front_last;
    if (sample.first) begin
      quad_count++;
      quad_pattern[quad_count] = pattern;
      quad_index[quad_count] = request.quad;
      quad_gap[quad_count] = gap;
    end
    sample.quad = quad_count;
    front_open = request.position != 2'd3;
    front_last = request.position;
    if (watch_framing)
      expected_samples.push_back(sample);
    last_request_cycle = cycle + 1;
    requests_sent++;
  endtask

  // Directions on face +Z of a 1024 face, from texel coordinates at level 0
  function automatic logic [31:0] float_bits(real value);
    return $shortrealtobits(shortreal'(value));
  endfunction

  function automatic request_t texel_request(logic [1:0] position, logic [3:0] desc, real texel_x, real texel_y,
                                             int gap, int quad);
    request_t request;
    request.position = position;
    request.desc = desc;
    request.x = float_bits(texel_x / 512.0 - 1.0);
    request.y = float_bits(1.0 - texel_y / 512.0);
    request.z = float_bits(1.0);
    request.gap = gap;
    request.quad = quad;
    return request;
  endfunction

  // A position of a quad whose position 0 is at (base_x, base_y), with its x pair step_x and y pair step_y apart
  function automatic request_t quad_request(logic [1:0] position, logic [3:0] desc, real base_x, real base_y,
                                            real step_x, real step_y, int gap, int quad);
    real texel_x;
    real texel_y;
    texel_x = base_x + (position[0] ? step_x : 0.0);
    texel_y = base_y + (position[1] ? step_y : 0.0);
    return texel_request(position, desc, texel_x, texel_y, gap, quad);
  endfunction

  // Taps and results
  longint taps_taken = 0;
  longint results_taken = 0;
  longint grants_taken = 0;
  longint fills_taken = 0;

  always @(posedge clk) begin
    if (tap_valid === 1'b1 && tap_ready)
      taps_taken++;
    if (res_valid === 1'b1 && res_ready)
      results_taken++;
    if (gnt_valid && gnt_ready === 1'b1)
      grants_taken++;
    if (fill_valid && fill_ready === 1'b1)
      fills_taken++;
  end

  // No unknown control output once both resets have been released, and no unknown field in a transfer
  bit started = 1'b0;

  always @(negedge clk) begin
    if (started) begin
      if ($isunknown({req_ready, tap_valid, gnt_ready, fill_ready, res_valid, apb_pready}))
        fail($sformatf("unknown control output: req_ready %b, tap_valid %b, gnt_ready %b, fill_ready %b, res_valid %b, apb_pready %b",
                       req_ready, tap_valid, gnt_ready, fill_ready, res_valid, apb_pready));
      if (tap_valid === 1'b1 && $isunknown({tap_face, tap_x, tap_y, tap_level, tap_frac_x, tap_frac_y, tap_missing, tap_desc}))
        fail("unknown bit in a tap request");
      if (res_valid === 1'b1 && $isunknown(res_rgba))
        fail("unknown bit in a result");
    end
  end

  // Watching the old copy's quad LOD
  // Each sample that enters is checked against the framing that the front end expects, each close against the
  // rule, and a shadow of lod_valid carries the quad numbers through the six stages, so that a stall can be put on a
  // quad and a stage.
  bit lod_open = 1'b0;
  int lod_last_quad = 0;
  int shadow [STAGES];
  int most_occupancy = 0;
  longint closes_seen = 0;
  longint stalled_closes = 0;

  // Stalls met in the level stages, by pattern, quad and stage for back-to-back requests, and by pattern and gap
  int stalled_back_to_back [PATTERNS][PATTERN_QUADS][STAGES];
  int stalled_by_gap [PATTERNS][GAPS];

  // Cycles in which a pattern's samples entered the quad LOD
  longint pattern_first_write = -1;
  longint pattern_last_write = -1;
  int pattern_writes = 0;

  initial
    for (int stage = 0; stage < STAGES; stage++)
      shadow[stage] = -1;

  always @(posedge clk) begin
    int closed;
    if (probe_reset_n === 1'b1) begin
      if ((old_lod_inputs[48] === 1'b1 || new_lod_inputs[48] === 1'b1) && old_lod_inputs !== new_lod_inputs)
        fail($sformatf("quad LOD inputs {valid, first, position, face, u, v, stalls, desc} 'h%0h in the old copy and 'h%0h in the new copy",
                       old_lod_inputs, new_lod_inputs));
      if (int'(probe_occupancy) > most_occupancy)
        most_occupancy = int'(probe_occupancy);

      // Shadow against the stage valid bits
      for (int stage = 0; stage < STAGES; stage++)
        if (watch_framing && probe_lod_valid[stage] !== (shadow[stage] >= 0))
          fail($sformatf("stage %0d of the quad LOD valid %b, the bench expects %0d", stage, probe_lod_valid[stage],
                         shadow[stage] >= 0));

      // Stall on a quad in its level stages
      if (probe_stall === 1'b1)
        for (int stage = 0; stage < STAGES; stage++)
          if (shadow[stage] > 0 && quad_pattern.exists(shadow[stage]) && quad_pattern[shadow[stage]] >= 0) begin
            int quad;
            quad = shadow[stage];
            if (quad_gap[quad] == 0)
              stalled_back_to_back[quad_pattern[quad]][quad_index[quad]][stage]++;
            stalled_by_gap[quad_pattern[quad]][quad_gap[quad]]++;
          end

      // Sample entering
      closed = -1;
      if (probe_write === 1'b1 && watch_framing) begin
        sample_t sample;
        bit closes;
        if (expected_samples.size() == 0) begin
          fail("a sample entered the quad LOD with no request outstanding");
        end else begin
          sample = expected_samples.pop_front();
          if (probe_position !== sample.position || probe_first !== sample.first)
            fail($sformatf("sample of quad %0d entered the quad LOD as position %0d, first %b; expected %0d, first %b",
                           sample.quad, probe_position, probe_first, sample.position, sample.first));
          closes = sample.position == 2'd3 || (sample.first && lod_open);
          if (probe_closes !== closes)
            fail($sformatf("quad close %b at position %0d, expected %b", probe_closes, sample.position, closes));
          if (closes)
            closed = (sample.position == 2'd3) ? sample.quad : lod_last_quad;
          lod_open = sample.position != 2'd3;
          lod_last_quad = sample.quad;
          if (quad_pattern[sample.quad] >= 0) begin
            if (pattern_writes == 0)
              pattern_first_write = cycle + 1;
            pattern_last_write = cycle + 1;
            pattern_writes++;
          end
        end
      end
      if (closed >= 0) begin
        closes_seen++;
        if (probe_stall === 1'b1)
          fail("a quad closed in a stalled cycle");
      end

      // Stages move on in cycles without stall
      if (probe_stall !== 1'b1) begin
        for (int stage = STAGES - 1; stage > 0; stage--)
          shadow[stage] = shadow[stage - 1];
        shadow[0] = closed;
      end
    end else begin
      for (int stage = 0; stage < STAGES; stage++)
        shadow[stage] = -1;
      lod_open = 1'b0;
    end
  end

  // Stalls in random runs: quads whose level stages met a stall
  always @(posedge clk)
    if (probe_reset_n === 1'b1 && probe_stall === 1'b1 && probe_lod_valid != 6'd0)
      stalled_closes++;

  // Tap port
  // In the quad cases tap_ready is high but for one window, whose first and last cycles the variant sets.
  longint tap_low_from = -1;
  longint tap_low_to = -1;
  bit tap_random = 1'b0;
  int tap_mode = 0;
  int res_mode = 0;
  bit res_random = 1'b0;

  always @(posedge clk) begin
    longint next_cycle;
    next_cycle = cycle + 2;
    if (tap_random) begin
      if (rnd(200) == 0)
        tap_mode = rnd(4);
      case (tap_mode)
        0: tap_ready <= 1'b1;
        1: tap_ready <= chance(80);
        2: tap_ready <= chance(40);
        default: tap_ready <= chance(3);
      endcase
    end else begin
      tap_ready <= !(next_cycle >= tap_low_from && next_cycle <= tap_low_to);
    end
    if (res_random) begin
      if (rnd(200) == 0)
        res_mode = rnd(4);
      case (res_mode)
        0: res_ready <= 1'b1;
        1: res_ready <= chance(70);
        2: res_ready <= chance(30);
        default: res_ready <= chance(2);
      endcase
    end
  end

  // Store fills and grants
  // The whole store is filled first, so that no grant reads a word never written.
  bit filter_traffic = 1'b0;
  int grant_percent = 60;
  int fill_percent = 20;

  function automatic logic [127:0] random_texels();
    return {random32(), random32(), random32(), random32()};
  endfunction

  task automatic fill_store();
    for (int block = 0; block < STORE_BLOCKS; block++) begin
      fill_valid <= 1'b1;
      fill_line <= 7'(block / 4);
      fill_block <= 2'(block % 4);
      fill_data <= random_texels();
      do
        @(posedge clk);
      while (fill_ready !== 1'b1);
      fill_valid <= 1'b0;
    end
  endtask

  function automatic logic [43:0] random_slots();
    logic [43:0] slots;
    logic [6:0] line;
    logic [1:0] x;
    logic [1:0] y;
    line = 7'(rnd(128));
    x = 2'(rnd(4));
    y = 2'(rnd(4));
    for (int tap = 0; tap < 4; tap++) begin
      logic [10:0] slot;
      slot = {line, y + 2'(tap / 2), x + 2'(tap % 2)};
      if (chance(15))
        slot = 11'(rnd(2048));
      else if (chance(10))
        slot = {7'(rnd(128)), slot[3:0]};
      else if (chance(5) && tap > 0)
        slot = slots[11 * (tap - 1) +: 11];
      slots[11 * tap +: 11] = slot;
    end
    return slots;
  endfunction

  function automatic logic [3:0] random_missing();
    if (chance(75))
      return 4'd0;
    if (chance(80))
      return 4'd1 << rnd(4);
    return 4'(rnd(16));
  endfunction

  // Grants are held until taken, and their fields change only with a new grant.
  always @(posedge clk) begin
    if (!filter_traffic) begin
      gnt_valid <= 1'b0;
    end else if (!gnt_valid || gnt_ready === 1'b1) begin
      gnt_valid <= chance(grant_percent);
      gnt_slot <= random_slots();
      gnt_frac_x <= 8'(rnd(256));
      gnt_frac_y <= 8'(rnd(256));
      gnt_missing <= random_missing();
    end
  end

  always @(posedge clk) begin
    if (filter_traffic) begin
      if (!fill_valid || fill_ready === 1'b1) begin
        fill_valid <= chance(fill_percent);
        fill_line <= 7'(rnd(128));
        fill_block <= 2'(rnd(4));
        fill_data <= random_texels();
      end
    end
  end

  // APB master
  task automatic apb_transfer(bit write, logic [7:0] address, logic [31:0] data);
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(posedge pclk);
    apb_penable <= 1'b1;
    do
      @(posedge pclk);
    while (apb_pready !== 1'b1);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  // Descriptor words {bias, max_level, min_level, log2_size}
  function automatic logic [31:0] descriptor(int size, int low, int high, int bias);
    return {12'd0, 8'(bias), 4'(high), 4'(low), 4'(size)};
  endfunction

  task automatic program_quad_table();
    apb_transfer(1'b1, 8'h00, descriptor(10, 0, 10, 0));
    apb_transfer(1'b1, 8'h04, descriptor(10, 0, 10, 24));
    apb_transfer(1'b1, 8'h08, descriptor(10, 2, 8, -16));
    apb_transfer(1'b1, 8'h0C, descriptor(10, 3, 10, 0));
  endtask

  // Resets
  task automatic start_up();
    rst_n = 1'b0;
    presetn = 1'b0;
    wait_cycles(20);
    #0.3;
    rst_n = 1'b1;
    presetn = 1'b1;
    wait_cycles(30);
    started = 1'b1;
  endtask

  // Quad cases
  // A variant sends whole quads back to back first, so that a tap leaves in every cycle while the pattern is in the
  // quad LOD and one cycle of tap_ready low fills the skid. Then come the pattern, with the gap before each of its
  // requests, and a whole quad that closes the pattern's last quad. tap_ready is low from stall_from to stall_to
  // cycles after the cycle that is two before the pattern's first sample can enter the quad LOD. A stall only
  // follows where taps queue, so with larger gaps the later cycles of the window often stall nothing.
  string pattern_name [PATTERNS] = '{"0, 1, 0, 1", "0, 2, 0, 2", "0, 1, 1, 2, 3", "0 then 0, 1",
                                     "0, 1, 2, 0, 0, 0, 0, 0, 0"};
  int pattern_length [PATTERNS] = '{4, 4, 5, 3, 9};
  int pattern_positions [PATTERNS][9] = '{'{0, 1, 0, 1, 0, 0, 0, 0, 0}, '{0, 2, 0, 2, 0, 0, 0, 0, 0},
                                          '{0, 1, 1, 2, 3, 0, 0, 0, 0}, '{0, 0, 1, 0, 0, 0, 0, 0, 0},
                                          '{0, 1, 2, 0, 0, 0, 0, 0, 0}};
  int pattern_quads [PATTERNS] = '{2, 2, 2, 2, 7};

  // Pair steps in texels: even quads of a pattern far apart (level 5 or so), odd ones close (level 0 to 2), and
  // the whole quads around them at level 6 and 3, so that a quad that takes another's difference gets another level
  function automatic real pattern_step(int quad, bit axis_leads);
    if (axis_leads)
      return (quad % 2 == 0) ? 24.0 : 0.75;
    return (quad % 2 == 0) ? 1.5 : 3.0;
  endfunction

  int variants_run = 0;
  int variants_in_spacing [PATTERNS][GAPS];

  task automatic quad_variant(int pattern, int gap, int stall_from, int stall_to);
    longint sent_before;
    longint first_cycle;
    int quad;
    int closing_quad;
    real base_x;
    real base_y;
    int wait_limit;

    sent_before = requests_sent;
    pattern_writes = 0;
    pattern_first_write = -1;
    pattern_last_write = -1;

    // Whole quads ahead
    for (int filler = 0; filler < FILLER_QUADS; filler++) begin
      base_x = uniform(100.0, 900.0);
      base_y = uniform(100.0, 900.0);
      for (int position = 0; position < 4; position++)
        send_request(quad_request(2'(position), 4'd0, base_x, base_y, 64.0, 64.0, 0, 0), -1, gap);
    end

    // Pattern
    quad = -1;
    for (int index = 0; index < pattern_length[pattern]; index++) begin
      int position;
      bit opens;
      position = pattern_positions[pattern][index];
      opens = index == 0 || position <= pattern_positions[pattern][index - 1];
      if (opens) begin
        quad++;
        base_x = uniform(200.0, 800.0);
        base_y = uniform(200.0, 800.0);
      end
      send_request(quad_request(2'(position), 4'(quad % 2), base_x, base_y, pattern_step(quad, pattern != 1),
                                pattern_step(quad, pattern == 1), index == 0 ? 0 : gap, quad), pattern, gap);
      if (index == 0) begin
        first_cycle = last_request_cycle;
        tap_low_from = first_cycle + 8 + stall_from;
        tap_low_to = first_cycle + 8 + stall_to;
      end
    end

    // Whole quad that closes the last one
    base_x = uniform(200.0, 800.0);
    base_y = uniform(200.0, 800.0);
    for (int position = 0; position < 4; position++)
      send_request(quad_request(2'(position), 4'd2, base_x, base_y, 8.0, 2.0, position == 0 ? gap : 0, 0), -1, gap);

    // Drain
    wait_limit = VARIANT_LIMIT;
    while ((taps_taken < requests_sent || probe_lod_valid != 6'd0 || probe_occupancy != 5'd0) && wait_limit > 0) begin
      @(posedge clk);
      wait_limit--;
    end
    if (wait_limit == 0)
      fail($sformatf("pattern %s, gap %0d: %0d taps for %0d requests after %0d cycles", pattern_name[pattern], gap,
                     taps_taken, requests_sent, VARIANT_LIMIT));
    wait_cycles(4);
    tap_low_from = -1;
    tap_low_to = -1;

    // Arrival at the quad LOD with the spacing sent
    if (pattern_writes != pattern_length[pattern])
      fail($sformatf("pattern %s: %0d of its samples entered the quad LOD", pattern_name[pattern], pattern_writes));
    else if (pattern_last_write - pattern_first_write == longint'((pattern_length[pattern] - 1) * (gap + 1)))
      variants_in_spacing[pattern][gap]++;
    variants_run++;
  endtask

  task automatic run_quads();
    int stalled;
    int missing;
    fill_store();
    filter_traffic = 1'b1;
    res_random = 1'b1;
    program_quad_table();
    watch_framing = 1'b1;
    wait_cycles(20);

    for (int pattern = 0; pattern < PATTERNS; pattern++) begin
      for (int gap = 0; gap < GAPS; gap++) begin
        int span;
        span = pattern_length[pattern] * (gap + 1) + 12;
        quad_variant(pattern, gap, -1000, -1000);
        for (int start = 0; start <= span; start++) begin
          quad_variant(pattern, gap, start, start);
          quad_variant(pattern, gap, start, start + 2);
        end
      end
      note($sformatf("pattern %s done, %0d variants so far", pattern_name[pattern], variants_run));
    end

    // Every pattern arrived at the quad LOD as sent, back to back and with each gap
    for (int pattern = 0; pattern < PATTERNS; pattern++)
      for (int gap = 0; gap < GAPS; gap++)
        if (variants_in_spacing[pattern][gap] == 0)
          fail($sformatf("pattern %s with gap %0d never entered the quad LOD with the spacing sent",
                         pattern_name[pattern], gap));

    // Stall coverage
    for (int pattern = 0; pattern < PATTERNS; pattern++) begin
      string by_gap;
      by_gap = "";
      for (int gap = 0; gap < GAPS; gap++)
        by_gap = {by_gap, $sformatf(" %0d", stalled_by_gap[pattern][gap])};
      note($sformatf("pattern %s: entered with the spacing sent in %0d variants at gap 0; stalled quad stages by gap 0 to 7:%s",
                     pattern_name[pattern], variants_in_spacing[pattern][0], by_gap));
      for (int quad = 0; quad < pattern_quads[pattern]; quad++) begin
        string stages;
        stages = "";
        stalled = 0;
        for (int stage = 0; stage < STAGES; stage++) begin
          stages = {stages, $sformatf(" %0d", stalled_back_to_back[pattern][quad][stage])};
          if (stalled_back_to_back[pattern][quad][stage] > 0)
            stalled++;
        end
        note($sformatf("pattern %s, quad %0d, back to back: variants stalled in level stages 0 to 5:%s",
                       pattern_name[pattern], quad, stages));
        if (stalled != STAGES && pattern < 4)
          fail($sformatf("pattern %s, quad %0d: a stall met only %0d of the %0d level stages", pattern_name[pattern],
                         quad, stalled, STAGES));
      end
    end

    note($sformatf("%0d variants, %0d requests, %0d quad closes, most samples in the sample FIFO %0d", variants_run,
                   requests_sent, closes_seen, most_occupancy));
    if (most_occupancy != FIFO_BOUND)
      fail($sformatf("the sample FIFO held at most %0d samples, not the specification's bound of %0d",
                     most_occupancy, FIFO_BOUND));
    if (expected_samples.size() != 0)
      fail($sformatf("%0d samples never entered the quad LOD", expected_samples.size()));
  endtask

  // Random traffic

  // Special words, taken now and then for one component
  logic [31:0] special_words [8] = '{32'h0000_0000, 32'h8000_0000, 32'h0000_0001, 32'h807F_FFFF, 32'h7F80_0000,
                                     32'hFF80_0000, 32'h7FC0_0000, 32'h3F80_0000};

  function automatic request_t random_direction(logic [1:0] position, logic [3:0] desc, int face, real major,
                                                real base_s, real base_t, real step_s, real step_t, int gap);
    request_t request;
    real component [3];
    real s;
    real t;
    int axis;
    s = base_s + (position[0] ? step_s : 0.0);
    t = base_t + (position[1] ? step_t : 0.0);
    axis = face / 2;
    component[axis] = (face % 2) ? -major : major;
    component[(axis + 1) % 3] = major * s;
    component[(axis + 2) % 3] = major * t;
    request.position = position;
    request.desc = desc;
    request.x = float_bits(component[0]);
    request.y = float_bits(component[1]);
    request.z = float_bits(component[2]);
    if (chance(2)) begin
      case (rnd(3))
        0: request.x = special_words[rnd(8)];
        1: request.y = special_words[rnd(8)];
        default: request.z = special_words[rnd(8)];
      endcase
    end
    request.gap = gap;
    request.quad = 0;
    return request;
  endfunction

  function automatic real random_step();
    real step;
    step = 2.0 ** (-real'(rnd(14) + 1));
    if (chance(50))
      step = -step;
    return step * uniform(0.6, 1.4);
  endfunction

  function automatic real random_coordinate();
    if (chance(25))
      return chance(50) ? uniform(0.97, 1.0) : uniform(-1.0, -0.97);
    return uniform(-1.0, 1.0);
  endfunction

  function automatic logic [31:0] random_descriptor();
    int size;
    int low;
    int high;
    size = rnd(11);
    high = rnd(11);
    low = rnd(high + 1);
    if (chance(5))
      return random32();
    return descriptor(size, low, high, rnd(256));
  endfunction

  bit random_running = 1'b0;

  task automatic random_requests();
    int face;
    real major;
    real base_s;
    real base_t;
    real step_s;
    real step_t;
    int gap_mode;
    int position;
    int desc;
    position = 3;
    gap_mode = 0;
    while (random_running) begin
      int gap;
      if (rnd(100) == 0)
        gap_mode = rnd(3);
      gap = (gap_mode == 0) ? 0 : (gap_mode == 1) ? (chance(70) ? 0 : rnd(4)) : rnd(12);

      // Next position: mostly whole quads, else any
      if (chance(70))
        position = (position + 1) % 4;
      else
        position = rnd(4);
      if (position == 0 || chance(10)) begin
        face = rnd(6);
        major = chance(50) ? 1.0 : uniform(0.01, 100.0);
        base_s = random_coordinate();
        base_t = random_coordinate();
        step_s = random_step();
        step_t = random_step();
        desc = rnd(16);
      end
      send_request(random_direction(2'(position), 4'(desc), face, major, base_s, base_t, step_s, step_t, gap), -1,
                   0);
    end
  endtask

  task automatic random_apb();
    while (random_running) begin
      int choice;
      repeat (rnd(20)) @(posedge pclk);
      choice = rnd(10);
`ifdef LOCKSTEP_PARITY
      // Parity registers of the new copy: enables, injections, acknowledges and reads
      if (chance(25)) begin
        apb_transfer(chance(60), 8'h60 + 8'(4 * rnd(3)), random32());
        continue;
      end
`endif
      if (choice < 6)
        apb_transfer(1'b1, 8'(4 * rnd(16)), random_descriptor());
      else if (choice < 9)
        apb_transfer(1'b0, 8'(4 * rnd(16)), 32'd0);
      else
        apb_transfer(chance(50), 8'(rnd(256)), random32());
    end
  endtask

  // Core and APB resets now and then, at a random point in a cycle
  task automatic random_resets();
    while (random_running) begin
      int quiet;
      quiet = 2000 + rnd(8000);
      while (random_running && quiet > 0) begin
        @(posedge clk);
        quiet--;
      end
      if (!random_running)
        break;
      #(0.05 + uniform(0.0, 0.9));
      if (chance(70)) begin
        rst_n = 1'b0;
        wait_cycles(1 + rnd(20));
        #(uniform(0.0, 0.9));
        rst_n = 1'b1;
      end else begin
        presetn = 1'b0;
        #(0.3 + uniform(0.0, 60.0));
        presetn = 1'b1;
      end
    end
  endtask

  task automatic run_random();
    fill_store();
    for (int index = 0; index < 16; index++)
      apb_transfer(1'b1, 8'(4 * index), random_descriptor());
    @(posedge clk);
    filter_traffic = 1'b1;
    res_random = 1'b1;
    tap_random = 1'b1;
    random_running = 1'b1;
    fork
      random_requests();
      random_apb();
      random_resets();
      begin
        wait_cycles(int'(random_cycles));
        random_running = 1'b0;
      end
    join

    // Drain with every port ready
    tap_random = 1'b0;
    res_random = 1'b0;
    res_ready <= 1'b1;
    filter_traffic = 1'b0;
    wait_cycles(300);
    note($sformatf("%0d requests, %0d taps, %0d grants, %0d results, %0d fills; %0d stalled cycles with a quad in the level stages; most samples in the sample FIFO %0d",
                   requests_sent, taps_taken, grants_taken, results_taken, fills_taken, stalled_closes, most_occupancy));
    if (taps_taken == 0 || results_taken == 0 || stalled_closes == 0)
      fail("the random run moved no traffic or met no stall");
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", random_cycles));
    random_state = 32'h1234_5679 ^ (32'(seed) * 32'h9E37_79B9);
    if (random_state == 0)
      random_state = 1;
    note($sformatf("test %s, seed %0d", test_name, seed));
    start_up();
    if (test_name == "quads")
      run_quads();
    else if (test_name == "random")
      run_random();
    else
      fail({"no test named ", test_name});
    if (errors == 0)
      $display("LOCKSTEP-CASES PASS");
    else
      $display("LOCKSTEP-CASES FAIL (%0d errors)", errors);
    $finish(0);
  end

endmodule
