// Formal harness of the ring bound: the request stage's framing on the quad LOD unit, from a reset
module tmu_quad_lod_bound (
  input         reset_n,
  input         stall,
  input         in_valid,
  input  [2:0]  in_face,
  input  [17:0] in_u,
  input  [17:0] in_v,
  input  [1:0]  in_position,
  input  [3:0]  in_desc,
  input  [3:0]  in_log2_size,
  input  [3:0]  in_min_level,
  input  [3:0]  in_max_level,
  input  [7:0]  in_bias
);

  // Clock of the global time steps, so that the clock gates' falling edge is modelled
  reg clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  // Inputs come from registers of the clock's own domain and change only with its rising edge.
  always @($global_clock) begin
    if (!$rose(clk)) begin
      assume ($stable(reset_n));
      assume ($stable(stall));
      assume ($stable(in_valid));
      assume ($stable(in_face));
      assume ($stable(in_u));
      assume ($stable(in_v));
      assume ($stable(in_position));
      assume ($stable(in_desc));
      assume ($stable(in_log2_size));
      assume ($stable(in_min_level));
      assume ($stable(in_max_level));
      assume ($stable(in_bias));
    end
  end

  // Start in reset
  reg started = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
  end

  always @(*) begin
    if (!started)
      assume (!reset_n);
  end

  // Request stage framing
  reg        quad_open;
  reg  [1:0] last_position;
  wire       in_first;

  assign in_first = !quad_open || in_position <= last_position;

  always @(posedge clk) begin
    if (!reset_n) begin
      quad_open <= 1'b0;
      last_position <= 2'd0;
    end else if (in_valid && !stall) begin
      quad_open <= in_position != 2'd3;
      last_position <= in_position;
    end
  end

  /* verilator lint_off PINCONNECTEMPTY */
  tmu_quad_lod u_quad (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (1'b0),
    .stall_queue   (stall),
    .stall_lod     (stall),
    .in_valid      (in_valid),
    .in_face       (in_face),
    .in_u          (in_u),
    .in_v          (in_v),
    .in_first      (in_first),
    .in_position   (in_position),
    .in_desc       (in_desc),
    .in_log2_size  (in_log2_size),
    .in_min_level  (in_min_level),
    .in_max_level  (in_max_level),
    .in_bias       (in_bias),
    .out_valid     (),
    .out_face      (),
    .out_u         (),
    .out_v         (),
    .out_level     (),
    .out_log2_size (),
    .out_desc      ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Strengthening invariants, checked from the first reset on. The ports left open here take the module's control;
  // the proof's script connects them after flattening (connect -nounset -set u_invariants.<port> u_quad.<signal>).
  /* verilator lint_off PINCONNECTEMPTY */
  tmu_quad_lod_ring_invariants u_invariants (
    .clk              (clk),
    .checking         (started),
    .reset_n          (reset_n),
    .stall            (stall),
    .in_valid         (in_valid),
    .in_position      (in_position),
    .in_first         (in_first),
    .quad_open        (quad_open),
    .last_position    (last_position),
    .write_slot       (),
    .write_lap        (),
    .read_slot        (),
    .read_lap         (),
    .slot_first       (),
    .lod_valid        (),
    .queue_count      (),
    .module_quad_open (),
    .depart           ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
