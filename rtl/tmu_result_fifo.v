// Result FIFO of 16 entries: a head register that drives res_* and 15 entries behind it.
// A result goes straight into the head when the head is free and nothing waits, otherwise it is
// written behind. The store arbiter's credits keep the count at 16 or below, so the FIFO has no
// full flag.
module tmu_result_fifo (
  input         clk,
  input         reset_n,
  input         scan_en,

  input         result_valid,
  input  [63:0] result_rgba,

  output reg        res_valid,
  input             res_ready,
  output reg [63:0] res_rgba,

  output        result_pop
);

  localparam ENTRIES = 15;

  reg  [3:0] write_index;
  reg  [3:0] read_index;
  reg  [3:0] count;

  wire [63:0] entry_data [0:ENTRIES-1];

  assign result_pop = res_valid & res_ready;

  wire waiting = count != 4'd0;
  wire head_free = ~res_valid | res_ready;
  wire head_load = head_free & (waiting | result_valid);
  wire bypass = ~waiting;
  wire write_entry = result_valid & ~(head_free & bypass);
  wire read_entry = head_free & waiting;

  wire [3:0] write_next = (write_index == ENTRIES - 1) ? 4'd0 : write_index + 4'd1;
  wire [3:0] read_next = (read_index == ENTRIES - 1) ? 4'd0 : read_index + 4'd1;
  wire [3:0] count_up = count + 4'd1;
  wire [3:0] count_down = count - 4'd1;

  // Pointers and valid
  always @(posedge clk) begin
    if (!reset_n) begin
      res_valid <= 1'b0;
      write_index <= 4'd0;
      read_index <= 4'd0;
      count <= 4'd0;
    end else begin
      res_valid <= (res_valid & ~res_ready) | waiting | result_valid;
      if (write_entry)
        write_index <= write_next;
      if (read_entry)
        read_index <= read_next;
      if (write_entry & ~read_entry)
        count <= count_up;
      else if (read_entry & ~write_entry)
        count <= count_down;
    end
  end

  // Entries
  genvar entry;
  generate
    for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : g_entry
      wire entry_clk;
      reg  [63:0] data;

      tmu_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (write_entry & (write_index == entry[3:0])),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        data <= result_rgba;
      end

      assign entry_data[entry] = data;
    end
  endgenerate

  // Head register
  wire head_clk;

  tmu_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always @(posedge head_clk) begin
    res_rgba <= bypass ? result_rgba : entry_data[read_index];
  end

endmodule
