// Quad LOD and sample FIFO of the address pipeline.
// Projected samples wait in a nine-entry ring while their quad's level is worked out. A quad's x pair (position 1
// against 0) and y pair (position 2 against 0) each enter one shared pipeline in the cycle that their second
// position arrives, for the seam move, the differences, the squares and the leading one, and the larger key of the
// two is held until the quad reaches its level stage. Samples leave one per cycle, a quad's first sample as soon as
// its level is known, and only the global stall holds them.
module tmu_quad_lod (
  input             clk,
  input             reset_n,
  input             scan_en,
  input             stall_queue,
  input             stall_lod,

  // projected sample
  input             in_valid,
  input      [2:0]  in_face,
  input      [17:0] in_u,
  input      [17:0] in_v,
  input             in_first,
  input      [1:0]  in_position,
  input      [3:0]  in_desc,
  input      [3:0]  in_log2_size,
  input      [3:0]  in_min_level,
  input      [3:0]  in_max_level,
  input      [7:0]  in_bias,

  // sample with its level
  output reg        out_valid,
  output reg [2:0]  out_face,
  output reg [17:0] out_u,
  output reg [17:0] out_v,
  output reg [3:0]  out_level,
  output reg [3:0]  out_log2_size,
  output reg [3:0]  out_desc
);

  // Seam move control for position 0's face and the sample's face:
  // {opposite, swap U and V, negate U, U offset, negate V, V offset}, offsets 0, +S, +2S, -S.
  function [7:0] seam_control;
    input [2:0] origin_face;
    input [2:0] sample_face;
    begin
      case ({origin_face, sample_face})
        6'o01: seam_control = 8'b1_0_0_00_0_00;
        6'o10: seam_control = 8'b1_0_0_00_0_00;
        6'o23: seam_control = 8'b1_0_0_00_0_00;
        6'o32: seam_control = 8'b1_0_0_00_0_00;
        6'o45: seam_control = 8'b1_0_0_00_0_00;
        6'o54: seam_control = 8'b1_0_0_00_0_00;
        6'o02: seam_control = 8'b0_1_1_01_0_11;
        6'o03: seam_control = 8'b0_1_0_00_1_10;
        6'o04: seam_control = 8'b0_0_0_11_0_00;
        6'o05: seam_control = 8'b0_0_0_01_0_00;
        6'o12: seam_control = 8'b0_1_0_00_1_00;
        6'o13: seam_control = 8'b0_1_1_01_0_01;
        6'o14: seam_control = 8'b0_0_0_01_0_00;
        6'o15: seam_control = 8'b0_0_0_11_0_00;
        6'o20: seam_control = 8'b0_1_0_01_1_01;
        6'o21: seam_control = 8'b0_1_1_00_0_00;
        6'o24: seam_control = 8'b0_0_0_00_0_01;
        6'o25: seam_control = 8'b0_0_1_01_1_00;
        6'o30: seam_control = 8'b0_1_1_10_0_00;
        6'o31: seam_control = 8'b0_1_0_11_1_01;
        6'o34: seam_control = 8'b0_0_0_00_0_11;
        6'o35: seam_control = 8'b0_0_1_01_1_10;
        6'o40: seam_control = 8'b0_0_0_01_0_00;
        6'o41: seam_control = 8'b0_0_0_11_0_00;
        6'o42: seam_control = 8'b0_0_0_00_0_11;
        6'o43: seam_control = 8'b0_0_0_00_0_01;
        6'o50: seam_control = 8'b0_0_0_11_0_00;
        6'o51: seam_control = 8'b0_0_0_01_0_00;
        6'o52: seam_control = 8'b0_0_1_01_1_00;
        6'o53: seam_control = 8'b0_0_1_01_1_10;
        default: seam_control = 8'b0_0_0_00_0_00;
      endcase
    end
  endfunction

  // One coordinate moved across a seam, as an offset plus or minus the source coordinate
  function [20:0] unfolded;
    input [17:0] source;
    input        negate;
    input [1:0]  offset;
    input [20:0] width;
    reg   [20:0] base;
    begin
      case (offset)
        2'd1: base = width;
        2'd2: base = {width[19:0], 1'b0};
        2'd3: base = ~width + 21'd1;
        default: base = 21'd0;
      endcase
      unfolded = base + ({3'd0, source} ^ {21{negate}}) + {20'd0, negate};
    end
  endfunction

  // Distance from position 0
  function [19:0] distance;
    input [20:0] moved;
    input [17:0] origin;
    reg   [20:0] forward;
    reg   [19:0] backward;
    begin
      forward = moved - {3'd0, origin};
      backward = {2'd0, origin} - moved[19:0];
      distance = forward[20] ? backward[19:0] : forward[19:0];
    end
  endfunction

  // Leading one of a byte
  function [2:0] leading_one;
    input [7:0] bits;
    begin
      casez (bits)
        8'b1???????: leading_one = 3'd7;
        8'b01??????: leading_one = 3'd6;
        8'b001?????: leading_one = 3'd5;
        8'b0001????: leading_one = 3'd4;
        8'b00001???: leading_one = 3'd3;
        8'b000001??: leading_one = 3'd2;
        8'b0000001?: leading_one = 3'd1;
        default: leading_one = 3'd0;
      endcase
    end
  endfunction

  genvar index;
  genvar group;

  // Sample FIFO
  // A ring of nine slots, with a lap bit beside each pointer to tell a full ring from an empty one.
  wire        write;
  wire [47:0] in_word;
  wire [47:0] slot_word [0:8];
  wire [47:0] head_word;
  wire        head_valid;
  wire        head_first;
  wire        ring_full;
  wire        depart;
  reg  [3:0]  write_slot;
  reg         write_lap;
  reg  [3:0]  read_slot;
  reg         read_lap;

  assign write = in_valid && !stall_queue;
  assign in_word = {in_first, in_desc, in_log2_size, in_face, in_u, in_v};

  generate
    for (index = 0; index < 9; index = index + 1) begin : slot
      wire       slot_clk;
      reg [47:0] word;

      tmu_clock_gate u_gate (
        .clk         (clk),
        .enable      (write && write_slot == index),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always @(posedge slot_clk) begin
        word <= in_word;
      end

      assign slot_word[index] = word;
    end
  endgenerate

  assign head_word = slot_word[read_slot];
  assign head_valid = (write_slot != read_slot) || (write_lap != read_lap);
  assign ring_full = (write_slot == read_slot) && (write_lap != read_lap);
  assign head_first = head_word[47];

  // At most nine samples wait for any input order. A write meets a full ring only in a cycle in which the head
  // leaves, and then takes the head's slot as it is read.
  always @(posedge clk) begin
    if (!reset_n) begin
      write_slot <= 4'd0;
      write_lap <= 1'b0;
      read_slot <= 4'd0;
      read_lap <= 1'b0;
    end else begin
      if (write) begin
        write_slot <= (write_slot == 4'd8) ? 4'd0 : write_slot + 4'd1;
        write_lap <= write_lap ^ (write_slot == 4'd8);
      end
      if (depart) begin
        read_slot <= (read_slot == 4'd8) ? 4'd0 : read_slot + 4'd1;
        read_lap <= read_lap ^ (read_slot == 4'd8);
      end
    end
  end

  // Ring bound
  // A sample goes into a full ring only in a cycle in which the head leaves, and then takes the head's slot.
  always @(posedge clk) begin
    if (reset_n && write && ring_full)
      assert (depart);
  end

  // Quad framing
  // A quad closes on position 3, or when the next quad's first sample arrives while it is still open.
  wire       closes_quad;
  wire       lone_three;
  wire [3:0] in_high;
  wire [3:0] in_low;
  reg        quad_open;

  assign closes_quad = write && (in_position == 2'd3 || (in_first && quad_open));
  assign lone_three = in_first && in_position == 2'd3;
  assign in_high = (in_max_level < in_log2_size) ? in_max_level : in_log2_size;
  assign in_low = (in_min_level < in_high) ? in_min_level : in_high;

  always @(posedge clk) begin
    if (!reset_n)
      quad_open <= 1'b0;
    else if (write)
      quad_open <= (in_position != 2'd3);
  end

  // Position 0 and quad descriptor
  wire        origin_clk;
  wire        present_clk;
  wire        quad_clk;
  wire        origin_arrives;
  reg  [2:0]  origin_face;
  reg  [17:0] origin_u;
  reg  [17:0] origin_v;
  reg         origin_present;
  reg  [3:0]  quad_size;
  reg  [3:0]  quad_low;
  reg  [3:0]  quad_high;
  reg  [7:0]  quad_bias;

  assign origin_arrives = in_position == 2'd0;

  tmu_clock_gate u_origin_gate (
    .clk         (clk),
    .enable      (write && origin_arrives),
    .test_enable (scan_en),
    .gated_clk   (origin_clk)
  );

  always @(posedge origin_clk) begin
    origin_face <= in_face;
    origin_u <= in_u;
    origin_v <= in_v;
  end

  tmu_clock_gate u_present_gate (
    .clk         (clk),
    .enable      (write),
    .test_enable (scan_en),
    .gated_clk   (present_clk)
  );

  always @(posedge present_clk) begin
    origin_present <= origin_arrives || (origin_present && !in_first);
  end

  tmu_clock_gate u_quad_gate (
    .clk         (clk),
    .enable      (write && in_first),
    .test_enable (scan_en),
    .gated_clk   (quad_clk)
  );

  always @(posedge quad_clk) begin
    quad_size <= in_log2_size;
    quad_low <= in_low;
    quad_high <= in_high;
    quad_bias <= in_bias;
  end

  // Quad stages
  // Each closed quad takes its clamp range and bias along the six LOD stages. A quad opened by a lone position 3
  // has nothing to measure and takes its descriptor from that sample.
  wire       launch_clk;
  wire       move_clk;
  wire       difference_clk;
  wire       product_clk;
  wire       square_clk;
  wire       log_clk;
  reg  [5:0] lod_valid;
  reg  [3:0] launch_low;
  reg  [3:0] launch_high;
  reg  [7:0] launch_bias;
  reg  [3:0] move_low;
  reg  [3:0] move_high;
  reg  [7:0] move_bias;
  reg  [3:0] difference_low;
  reg  [3:0] difference_high;
  reg  [7:0] difference_bias;
  reg  [3:0] product_low;
  reg  [3:0] product_high;
  reg  [7:0] product_bias;
  reg  [3:0] square_low;
  reg  [3:0] square_high;
  reg  [7:0] square_bias;
  reg  [3:0] log_low;
  reg  [3:0] log_high;
  reg  [9:0] log_bias;

  always @(posedge clk) begin
    if (!reset_n)
      lod_valid <= 6'd0;
    else if (!stall_lod)
      lod_valid <= {lod_valid[4:0], closes_quad};
  end

  tmu_clock_gate u_launch_gate (
    .clk         (clk),
    .enable      (closes_quad),
    .test_enable (scan_en),
    .gated_clk   (launch_clk)
  );

  tmu_clock_gate u_move_gate (
    .clk         (clk),
    .enable      (lod_valid[0] && !stall_lod),
    .test_enable (scan_en),
    .gated_clk   (move_clk)
  );

  tmu_clock_gate u_difference_gate (
    .clk         (clk),
    .enable      (lod_valid[1] && !stall_lod),
    .test_enable (scan_en),
    .gated_clk   (difference_clk)
  );

  tmu_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (lod_valid[2] && !stall_lod),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  tmu_clock_gate u_square_gate (
    .clk         (clk),
    .enable      (lod_valid[3] && !stall_lod),
    .test_enable (scan_en),
    .gated_clk   (square_clk)
  );

  tmu_clock_gate u_log_gate (
    .clk         (clk),
    .enable      (lod_valid[4] && !stall_lod),
    .test_enable (scan_en),
    .gated_clk   (log_clk)
  );

  always @(posedge launch_clk) begin
    launch_low <= lone_three ? in_low : quad_low;
    launch_high <= lone_three ? in_high : quad_high;
    launch_bias <= lone_three ? in_bias : quad_bias;
  end

  always @(posedge move_clk) begin
    move_low <= launch_low;
    move_high <= launch_high;
    move_bias <= launch_bias;
  end

  always @(posedge difference_clk) begin
    difference_low <= move_low;
    difference_high <= move_high;
    difference_bias <= move_bias;
  end

  always @(posedge product_clk) begin
    product_low <= difference_low;
    product_high <= difference_high;
    product_bias <= difference_bias;
  end

  always @(posedge square_clk) begin
    square_low <= product_low;
    square_high <= product_high;
    square_bias <= product_bias;
  end

  // The bias is stored as bias - 120 so that the last stage adds it to the key and shifts. Its 8 there rounds to
  // the nearest level, and the 128 removes the 16 fraction bits of the squared length.
  always @(posedge log_clk) begin
    log_low <= square_low;
    log_high <= square_high;
    log_bias <= {{2{square_bias[7]}}, square_bias} - 10'd120;
  end

  // Pair pipeline
  // Positions arrive in order within a quad, so at most one pair becomes known in a cycle. Position 0 and the quad
  // descriptor hold until the next quad's position 0 or first sample, which comes one cycle after the pair's
  // second position at the earliest, and are read in place by the seam move and the differences.
  wire        pair_start;
  wire        pair_move_clk;
  wire        pair_difference_clk;
  wire        pair_product_clk;
  wire        pair_square_clk;
  wire [20:0] width;
  wire [7:0]  control;
  wire        swap;
  wire [17:0] source_u;
  wire [17:0] source_v;
  reg         pair_move_valid;
  reg         pair_difference_valid;
  reg         pair_product_valid;
  reg         pair_square_valid;
  reg  [20:0] pair_move_u;
  reg  [20:0] pair_move_v;
  reg         pair_move_opposite;
  reg  [19:0] pair_difference_u;
  reg  [19:0] pair_difference_v;
  reg  [39:0] pair_outer_u;
  reg  [39:0] pair_outer_v;
  reg  [19:0] pair_cross_u;
  reg  [19:0] pair_cross_v;
  reg  [39:0] pair_square;

  assign pair_start = write && !in_first && origin_present && (in_position == 2'd1 || in_position == 2'd2);
  assign width = 21'd256 << quad_size;

  always @(posedge clk) begin
    if (!reset_n) begin
      pair_move_valid <= 1'b0;
      pair_difference_valid <= 1'b0;
      pair_product_valid <= 1'b0;
      pair_square_valid <= 1'b0;
    end else if (!stall_lod) begin
      pair_move_valid <= pair_start;
      pair_difference_valid <= pair_move_valid;
      pair_product_valid <= pair_difference_valid;
      pair_square_valid <= pair_product_valid;
    end
  end

  tmu_clock_gate u_pair_move_gate (
    .clk         (clk),
    .enable      (pair_start),
    .test_enable (scan_en),
    .gated_clk   (pair_move_clk)
  );

  tmu_clock_gate u_pair_difference_gate (
    .clk         (clk),
    .enable      (pair_move_valid && !stall_lod),
    .test_enable (scan_en),
    .gated_clk   (pair_difference_clk)
  );

  tmu_clock_gate u_pair_product_gate (
    .clk         (clk),
    .enable      (pair_difference_valid && !stall_lod),
    .test_enable (scan_en),
    .gated_clk   (pair_product_clk)
  );

  tmu_clock_gate u_pair_square_gate (
    .clk         (clk),
    .enable      (pair_product_valid && !stall_lod),
    .test_enable (scan_en),
    .gated_clk   (pair_square_clk)
  );

  // seam move
  assign control = seam_control(origin_face, in_face);
  assign swap = control[6];
  assign source_u = swap ? in_v : in_u;
  assign source_v = swap ? in_u : in_v;

  always @(posedge pair_move_clk) begin
    pair_move_u <= unfolded(source_u, control[5], control[4:3], width);
    pair_move_v <= unfolded(source_v, control[2], control[1:0], width);
    pair_move_opposite <= control[7];
  end

  // differences
  // An opposite face counts one face width.
  always @(posedge pair_difference_clk) begin
    pair_difference_u <= pair_move_opposite ? {1'b0, width[18:0]} : distance(pair_move_u, origin_u);
    pair_difference_v <= pair_move_opposite ? 20'd0 : distance(pair_move_v, origin_v);
  end

  // half products
  // Each square is split at bit 10: (2^10 h + l)^2 = 2^20 h^2 + 2^11 h l + l^2.
  wire [9:0]  difference_u_high;
  wire [9:0]  difference_u_low;
  wire [9:0]  difference_v_high;
  wire [9:0]  difference_v_low;
  wire [19:0] outer_u_high;
  wire [19:0] outer_u_low;
  wire [19:0] outer_v_high;
  wire [19:0] outer_v_low;
  wire [19:0] cross_u_next;
  wire [19:0] cross_v_next;

  assign difference_u_high = pair_difference_u[19:10];
  assign difference_u_low = pair_difference_u[9:0];
  assign difference_v_high = pair_difference_v[19:10];
  assign difference_v_low = pair_difference_v[9:0];
  assign outer_u_high = difference_u_high * difference_u_high;
  assign outer_u_low = difference_u_low * difference_u_low;
  assign outer_v_high = difference_v_high * difference_v_high;
  assign outer_v_low = difference_v_low * difference_v_low;
  assign cross_u_next = difference_u_high * difference_u_low;
  assign cross_v_next = difference_v_high * difference_v_low;

  always @(posedge pair_product_clk) begin
    pair_outer_u <= {outer_u_high, outer_u_low};
    pair_outer_v <= {outer_v_high, outer_v_low};
    pair_cross_u <= cross_u_next;
    pair_cross_v <= cross_v_next;
  end

  // squared length
  always @(posedge pair_square_clk) begin
    pair_square <= pair_outer_u + pair_outer_v + {9'd0, pair_cross_u, 11'd0} + {9'd0, pair_cross_v, 11'd0};
  end

  // Leading one
  // Five byte groups work in parallel. Each finds its own leading one and the three bits after it, reaching into
  // the group below, and the highest group that holds a one is picked.
  wire [4:0] group_nonzero;
  wire [2:0] group_position [0:4];
  wire [2:0] group_fraction [0:4];
  wire [8:0] pair_key;
  wire       pair_nonzero;
  reg  [2:0] top_group;

  generate
    for (group = 0; group < 5; group = group + 1) begin : byte_group
      wire [10:0] window;

      if (group == 0) begin : lowest
        assign window = {pair_square[7:0], 3'd0};
      end else begin : upper
        assign window = {pair_square[8 * group + 7 : 8 * group], pair_square[8 * group - 1 : 8 * group - 3]};
      end

      assign group_nonzero[group] = |pair_square[8 * group + 7 : 8 * group];
      assign group_position[group] = leading_one(window[10:3]);
      assign group_fraction[group] = window[{1'b0, group_position[group]} +: 3];
    end
  endgenerate

  always @(*) begin
    casez (group_nonzero)
      5'b1????: top_group = 3'd4;
      5'b01???: top_group = 3'd3;
      5'b001??: top_group = 3'd2;
      5'b0001?: top_group = 3'd1;
      default: top_group = 3'd0;
    endcase
  end

  assign pair_key = {top_group, group_position[top_group], group_fraction[top_group]};
  assign pair_nonzero = |group_nonzero;

  // Held key
  // The key {exponent, three bits} grows with the squared length, so the quad keeps the larger of its pairs' keys.
  // The log stage takes it and clears it. A pair of the next quad can land on that same edge, and then starts the
  // new value, but never earlier, since its second position comes at least one cycle after this quad closed. A
  // quad without a pair therefore reads zero.
  wire       landing;
  wire       reading;
  wire [8:0] larger_key;
  reg  [8:0] held_key;
  reg        held_nonzero;
  reg  [8:0] log_key;
  reg        log_nonzero;

  assign landing = pair_square_valid && !stall_lod;
  assign reading = lod_valid[4] && !stall_lod;
  assign larger_key = (pair_key > held_key) ? pair_key : held_key;

  always @(posedge clk) begin
    if (!reset_n) begin
      held_key <= 9'd0;
      held_nonzero <= 1'b0;
    end else if (landing) begin
      held_key <= reading ? pair_key : larger_key;
      held_nonzero <= pair_nonzero || (held_nonzero && !reading);
    end else if (reading) begin
      held_key <= 9'd0;
      held_nonzero <= 1'b0;
    end
  end

  always @(posedge log_clk) begin
    log_key <= held_key;
    log_nonzero <= held_nonzero;
  end

  // Bias, clamp and nearest level
  // Only the carry of the four fraction bits is used.
  /* verilator lint_off UNUSEDSIGNAL */
  wire [9:0] biased;
  /* verilator lint_on UNUSEDSIGNAL */
  wire [5:0] rounded;
  wire       below;
  wire       above;
  wire [3:0] lod_level;

  assign biased = {1'b0, log_key} + log_bias;
  assign rounded = biased[9:4];
  assign below = rounded[5] || (rounded[4:0] < {1'b0, log_low});
  assign above = !rounded[5] && (rounded[4:0] > {1'b0, log_high});
  assign lod_level = (!log_nonzero || below) ? log_low : above ? log_high : rounded[3:0];

  // Level queue
  // A level waits here when its quad's first sample is still behind the samples of earlier quads. Those are at most
  // three, so at most three levels wait at once.
  wire       queue_clk;
  wire       result;
  wire       take;
  wire       push;
  wire       pop;
  wire [3:0] queue_head;
  reg  [1:0] queue_count;
  reg  [1:0] queue_write;
  reg  [1:0] queue_read;
  reg  [3:0] queue_level0;
  reg  [3:0] queue_level1;
  reg  [3:0] queue_level2;

  assign result = lod_valid[5] && !stall_lod;
  assign take = depart && head_first;
  assign push = result && !(take && queue_count == 2'd0);
  assign pop = take && queue_count != 2'd0;
  assign queue_head = (queue_read == 2'd0) ? queue_level0 : (queue_read == 2'd1) ? queue_level1 : queue_level2;

  always @(posedge clk) begin
    if (!reset_n) begin
      queue_count <= 2'd0;
      queue_write <= 2'd0;
      queue_read <= 2'd0;
    end else begin
      queue_count <= queue_count + {1'b0, push} - {1'b0, pop};
      if (push)
        queue_write <= (queue_write == 2'd2) ? 2'd0 : queue_write + 2'd1;
      if (pop)
        queue_read <= (queue_read == 2'd2) ? 2'd0 : queue_read + 2'd1;
    end
  end

  tmu_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  always @(posedge queue_clk) begin
    if (queue_write == 2'd0)
      queue_level0 <= lod_level;
    if (queue_write == 2'd1)
      queue_level1 <= lod_level;
    if (queue_write == 2'd2)
      queue_level2 <= lod_level;
  end

  // Departure
  // A quad's first sample needs its level, queued or leaving the LOD stages now. The others follow it directly.
  wire output_clk;
  wire level_clk;

  assign depart = head_valid && !stall_queue && (!head_first || queue_count != 2'd0 || lod_valid[5]);

  always @(posedge clk) begin
    if (!reset_n)
      out_valid <= 1'b0;
    else if (!stall_queue)
      out_valid <= depart;
  end

  tmu_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (depart),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always @(posedge output_clk) begin
    out_desc <= head_word[46:43];
    out_log2_size <= head_word[42:39];
    out_face <= head_word[38:36];
    out_u <= head_word[35:18];
    out_v <= head_word[17:0];
  end

  tmu_clock_gate u_level_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (level_clk)
  );

  always @(posedge level_clk) begin
    out_level <= (queue_count != 2'd0) ? queue_head : lod_level;
  end

endmodule
