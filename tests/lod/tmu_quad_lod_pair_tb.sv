`timescale 1ns/1ps

// Four-state run of release 1.2's quad LOD beside the new one, on random traffic under the request stage's framing
module tmu_quad_lod_pair_tb;

  logic        clk = 1'b0;
  logic        reset_n = 1'b0;
  logic        stall = 1'b0;
  logic        in_valid = 1'b0;
  logic [2:0]  in_face = '0;
  logic [17:0] in_u = '0;
  logic [17:0] in_v = '0;
  logic        in_first = 1'b0;
  logic [1:0]  in_position = '0;
  logic [3:0]  in_desc = '0;
  logic [3:0]  in_log2_size = '0;
  logic [3:0]  in_min_level = '0;
  logic [3:0]  in_max_level = '0;
  logic [7:0]  in_bias = '0;
  wire  [49:2] old_out;
  wire  [49:2] new_out;
  wire  [3:0]  old_desc;
  wire  [3:0]  new_desc;

  tmu_quad_lod_pair u_pair (
    .clk           (clk),
    .reset_n       (reset_n),
    .stall         (stall),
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
    .old_valid     (old_out[49]),
    .old_face      (old_out[48:46]),
    .old_u         (old_out[45:28]),
    .old_v         (old_out[27:10]),
    .old_level     (old_out[9:6]),
    .old_log2_size (old_out[5:2]),
    .old_desc      (old_desc),
    .new_valid     (new_out[49]),
    .new_face      (new_out[48:46]),
    .new_u         (new_out[45:28]),
    .new_v         (new_out[27:10]),
    .new_level     (new_out[9:6]),
    .new_log2_size (new_out[5:2]),
    .new_desc      (new_desc)
  );


  always #0.5 clk = !clk;

  int cycles = 200000;
  int mismatches = 0;
  int samples = 0;
  bit quad_open = 0;
  int last_position = 0;

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    repeat (3) @(posedge clk);
    reset_n <= 1'b1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      #0.1;
      stall = ($urandom_range(9) == 0);
      in_valid = ($urandom_range(3) != 0);
      in_position = (quad_open && $urandom_range(2) != 0) ? 2'(last_position + 1) : 2'($urandom_range(3));
      in_first = !quad_open || in_position <= last_position;
      in_face = (in_first || $urandom_range(3) == 0) ? 3'($urandom_range(5)) : in_face;
      in_u = in_u + 18'($urandom_range(2047)) - 18'd1023;
      in_v = in_v + 18'($urandom_range(2047)) - 18'd1023;
      in_desc = 4'($urandom);
      in_log2_size = 4'($urandom_range(10));
      in_min_level = 4'($urandom);
      in_max_level = 4'($urandom);
      in_bias = 8'($urandom);
      if (in_valid && !stall) begin
        quad_open = in_position != 2'd3;
        last_position = in_position;
      end
    end
    repeat (40) @(posedge clk);
    $display("%0d samples out, %0d cycles with a mismatch", samples, mismatches);
    if (mismatches == 0 && samples > 0)
      $display("LOD-PAIR PASS");
    else
      $error("LOD-PAIR FAIL");
    $finish;
  end

  // Every output bit, unknown ones included, on every cycle
  always @(negedge clk) begin
    if (old_out !== new_out || old_desc !== new_desc) begin
      if (mismatches < 5)
        $display("mismatch at %t: %h against %h", $time, old_out, new_out);
      mismatches++;
    end
    if (old_out[49] === 1'b1)
      samples++;
  end

endmodule
