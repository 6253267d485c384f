// Descriptor table and the core half of the APB handshake, on clk. In the first cycle in which the synchronized
// request is high, a read copies its entry for the APB side, a write selects its entry, which changes on the next
// edge, and the acknowledge rises; it then follows the request back to low. The table and the acknowledge take only
// the APB reset, brought into this domain, so a core reset leaves the entries and a transfer in flight as they are.
module tmu_desc_table (
  input              clk,
  input              reset_n,
  input              request,
  input              hold_write,
  input      [3:0]   hold_index,
  input      [19:0]  hold_data,
  output reg         acknowledge,
  output reg [19:0]  read_data,
  output     [319:0] descriptors
);

  wire request_sync;
  wire take;
  reg  [15:0] write_select;

  // request synchronizer
  tmu_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  assign take = request_sync && !acknowledge;

  // acknowledge
  always @(posedge clk) begin
    if (!reset_n)
      acknowledge <= 1'b0;
    else
      acknowledge <= request_sync;
  end

  // One flop per entry carries the write strobe, so the synchronized request does not fan out to all 320 entry bits
  // in the cycle it arrives. The holding register stays put until the acknowledge has crossed back.
  always @(posedge clk) begin
    if (!reset_n)
      write_select <= 16'd0;
    else if (take && hold_write)
      write_select <= 16'd1 << hold_index;
    else
      write_select <= 16'd0;
  end

  // entries
  genvar i;
  generate
    for (i = 0; i < 16; i = i + 1) begin : entry
      reg [19:0] value;

      always @(posedge clk) begin
        if (!reset_n)
          value <= 20'd0;
        else if (write_select[i])
          value <= hold_data;
      end

      assign descriptors[20*i+19:20*i] = value;
    end
  endgenerate

  // read copy
  always @(posedge clk) begin
    if (take)
      read_data <= descriptors[20*hold_index +: 20];
  end

endmodule
