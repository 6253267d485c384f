// Strengthening invariants of the ring bound, for its proof by induction.
// A ghost copy of the ring, kept in order from its head, records for each waiting sample its first-sample bit, its
// position, whether its write closed a quad, and its age in unstalled cycles. It follows the module's writes and
// departures. The module's control (its pointers, the first-sample bits of its slots, lod_valid, queue_count and
// quad_open) must agree with the copy, and the copy must look like the request stage's framing at one write per
// cycle, with every quad's level on time. All are asserted, from the first reset on; none is assumed.
module tmu_quad_lod_ring_invariants (
  input        clk,
  input        checking,
  input        reset_n,
  input        stall,
  input        in_valid,
  input  [1:0] in_position,
  input        in_first,
  input        quad_open,
  input  [1:0] last_position,

  // the module's control, probed after flattening
  input  [3:0] write_slot,
  input        write_lap,
  input  [3:0] read_slot,
  input        read_lap,
  input  [8:0] slot_first,
  input  [5:0] lod_valid,
  input  [1:0] queue_count,
  input        module_quad_open,
  input        depart
);

  localparam [3:0] AGE_LIMIT = 4'd15;

  genvar entry;
  genvar stage;

  function [2:0] ones;
    input [5:0] bits;
    integer index;
    begin
      ones = 3'd0;
      for (index = 0; index < 6; index = index + 1)
        ones = ones + {2'd0, bits[index]};
    end
  endfunction

  // Ghost copy of the ring
  wire        write;
  wire        closing;
  wire [3:0]  kept;
  reg  [3:0]  count;
  wire [9:0]  entry_first;
  wire [9:0]  entry_closes;
  wire [19:0] entry_position;
  wire [39:0] entry_age;

  assign write = in_valid && !stall;
  assign closing = in_position == 2'd3 || (in_first && quad_open);
  assign kept = count - {3'd0, depart};

  always @(posedge clk) begin
    if (!reset_n)
      count <= 4'd0;
    else
      count <= kept + {3'd0, write};
  end

  assign entry_first[9] = 1'b0;
  assign entry_closes[9] = 1'b0;
  assign entry_position[19:18] = 2'd0;
  assign entry_age[39:36] = 4'd0;

  generate
    for (entry = 0; entry < 9; entry = entry + 1) begin : copy
      reg        first;
      reg [1:0]  position;
      reg        closes;
      reg [3:0]  age;
      wire [3:0] older;

      assign older = depart ? entry_age[4 * entry + 4 +: 4] : age;

      always @(posedge clk) begin
        if (write && kept == entry) begin
          first <= in_first;
          position <= in_position;
          closes <= closing;
          age <= 4'd0;
        end else begin
          if (depart) begin
            first <= entry_first[entry + 1];
            position <= entry_position[2 * entry + 2 +: 2];
            closes <= entry_closes[entry + 1];
          end
          age <= (!stall && older != AGE_LIMIT) ? older + 4'd1 : older;
        end
      end

      assign entry_first[entry] = first;
      assign entry_closes[entry] = closes;
      assign entry_position[2 * entry +: 2] = position;
      assign entry_age[4 * entry +: 4] = age;
    end
  endgenerate

  // The module's ring against the copy
  wire [4:0] ring_count;
  wire [8:0] ring_first;

  assign ring_count = (write_lap == read_lap) ? {1'b0, write_slot} - {1'b0, read_slot} :
                      {1'b0, write_slot} + 5'd9 - {1'b0, read_slot};

  generate
    for (entry = 0; entry < 9; entry = entry + 1) begin : ring
      wire [4:0] sum;
      wire [3:0] at;

      assign sum = {1'b0, read_slot} + entry;
      assign at = (sum >= 5'd9) ? sum - 5'd9 : sum[3:0];
      assign ring_first[entry] = |(slot_first & (9'd1 << at));
    end
  endgenerate

  // Quads in the copy
  wire [8:0]  entry_valid;
  wire [9:0]  first_before;
  wire [39:0] last_first;
  wire [8:0]  entry_pending;
  wire [8:0]  entry_queued;
  wire [1:0]  tail_position;

  assign first_before[0] = 1'b0;
  assign last_first[3:0] = 4'd0;
  assign tail_position = (count == 4'd0) ? 2'd0 : entry_position[2 * (count - 4'd1) +: 2];

  generate
    for (entry = 0; entry < 9; entry = entry + 1) begin : order
      wire [1:0] position;
      wire [3:0] age;
      wire       lone;
      wire [3:0] origin;

      assign position = entry_position[2 * entry +: 2];
      assign age = entry_age[4 * entry +: 4];
      assign entry_valid[entry] = entry < count;

      // Whether a first sample is ahead of this entry, and where the last one is
      assign first_before[entry + 1] = first_before[entry] || (entry_valid[entry] && entry_first[entry]);
      assign last_first[4 * entry + 4 +: 4] = (entry_valid[entry] && entry_first[entry]) ? entry :
                                              last_first[4 * entry +: 4];

      // The quad that this entry closes is its own (a lone position 3, or a quad's position 3) or the one before it.
      // It still waits for its level while its first sample is in the ring.
      assign lone = entry_first[entry] && position == 2'd3;
      assign origin = lone ? entry : last_first[4 * entry +: 4];
      assign entry_pending[entry] = entry_valid[entry] && entry_closes[entry] && (lone || first_before[entry]);
      assign entry_queued[entry] = entry_pending[entry] && age >= 4'd6;

      always @(*) begin
        if (checking && entry_valid[entry]) begin
          // The module's slot holds the same first-sample bit
          assert (ring_first[entry] == entry_first[entry]);
          // A quad keeps its first sample in the ring until its level is out, and waits for it with that sample no
          // further from the head than 8 less its closing's age
          if (entry_closes[entry] && age < 4'd6)
            assert (entry_pending[entry]);
          if (entry_pending[entry])
            assert ({1'b0, origin} + {1'b0, age} <= 5'd8);
        end
      end

      // Framing of the request stage, from the sample written before
      if (entry == 0) begin : head
        always @(*) begin
          if (checking && entry_valid[0]) begin
            if (position == 2'd3)
              assert (entry_closes[0]);
            if (entry_closes[0] && position != 2'd3)
              assert (entry_first[0]);
          end
        end
      end else begin : behind
        wire [1:0] previous;

        assign previous = entry_position[2 * entry - 2 +: 2];

        always @(*) begin
          if (checking && entry_valid[entry]) begin
            assert (entry_first[entry] == (previous == 2'd3 || position <= previous));
            assert (entry_closes[entry] == (position == 2'd3 || (entry_first[entry] && previous != 2'd3)));
            // One write per cycle
            assert (entry_age[4 * entry - 4 +: 4] > age || entry_age[4 * entry - 4 +: 4] == AGE_LIMIT);
          end
        end
      end
    end
  endgenerate

  // The LOD stages and the level queue hold the quads that closed in the ring, by age
  wire [5:0] closed_at;

  generate
    for (stage = 0; stage < 6; stage = stage + 1) begin : lod_stage
      wire [8:0] match;

      for (entry = 0; entry < 9; entry = entry + 1) begin : scan
        assign match[entry] = entry_valid[entry] && entry_closes[entry] && entry_age[4 * entry +: 4] == stage;
      end

      assign closed_at[stage] = |match;
    end
  endgenerate

  always @(*) begin
    if (checking) begin
      assert (write_slot <= 4'd8 && read_slot <= 4'd8);
      assert ((write_lap == read_lap) ? write_slot >= read_slot : write_slot <= read_slot);
      assert (ring_count == {1'b0, count});
      assert (module_quad_open == quad_open);
      if (count != 4'd0) begin
        assert (last_position == tail_position);
        assert (quad_open == (tail_position != 2'd3));
      end else begin
        assert (!quad_open);
      end
      if (quad_open)
        assert (first_before[9]);
      assert (lod_valid == closed_at);
      assert (entry_queued[8:6] == 3'd0);
      assert ({1'b0, queue_count} == ones(entry_queued[5:0]));
    end
  end

endmodule
