// Request stage and stall control of the address pipeline.
// Each accepted request is captured with its quad framing, and a quad's first sample reads its descriptor entry once
// for all samples of the quad. The stall is a registered copy of the tap skid's full flag and freezes every stage,
// and req_ready is a flop of its own, low while the stall is on and during reset.
module tmu_addr_ctrl (
  input             clk,
  input             reset_n,
  input             scan_en,

  // sample request
  input             req_valid,
  output reg        req_ready,
  input      [31:0] req_x,
  input      [31:0] req_y,
  input      [31:0] req_z,
  input      [1:0]  req_quad,
  input      [3:0]  req_desc,

  input      [319:0] descriptors,
  input             skid_full_next,

  // stall copies
  output reg        stall_face,
  output reg        stall_recip,
  output reg        stall_project,
  output reg        stall_queue,
  output reg        stall_lod,
  output reg        stall_taps,

  // captured sample
  output reg        out_valid,
  output reg [31:0] out_x,
  output reg [31:0] out_y,
  output reg [31:0] out_z,
  output reg        out_first,
  output reg [1:0]  out_position,

  // quad descriptor
  output reg [3:0]  out_desc,
  output reg [3:0]  out_log2_size,
  output reg [3:0]  out_min_level,
  output reg [3:0]  out_max_level,
  output reg [7:0]  out_bias
);

  wire        accept;
  wire        opens_quad;
  wire        request_clk;
  wire        descriptor_clk;
  wire [19:0] entry [0:15];
  wire [19:0] selected;
  reg         quad_open;
  reg  [1:0]  last_position;

  assign accept = req_valid && req_ready;

  // Stall and ready
  // Every copy takes the same input, so they agree in every cycle. One copy per unit keeps the fanout local, and
  // synthesis must keep them apart.
  always @(posedge clk) begin
    if (!reset_n) begin
      req_ready <= 1'b0;
      stall_face <= 1'b0;
      stall_recip <= 1'b0;
      stall_project <= 1'b0;
      stall_queue <= 1'b0;
      stall_lod <= 1'b0;
      stall_taps <= 1'b0;
    end else begin
      req_ready <= !skid_full_next;
      stall_face <= skid_full_next;
      stall_recip <= skid_full_next;
      stall_project <= skid_full_next;
      stall_queue <= skid_full_next;
      stall_lod <= skid_full_next;
      stall_taps <= skid_full_next;
    end
  end

  // Quad framing
  assign opens_quad = !quad_open || (req_quad <= last_position);

  always @(posedge clk) begin
    if (!reset_n) begin
      quad_open <= 1'b0;
      last_position <= 2'd0;
    end else if (accept) begin
      quad_open <= (req_quad != 2'd3);
      last_position <= req_quad;
    end
  end

  // Descriptor entries
  // The face size is limited to 1024 ahead of the entry multiplexer, which keeps req_desc a few gates from its flops.
  genvar index;
  generate
    for (index = 0; index < 16; index = index + 1) begin : table_entry
      wire [3:0] size;

      assign size = descriptors[20 * index + 3 : 20 * index];
      assign entry[index][19:4] = descriptors[20 * index + 19 : 20 * index + 4];
      assign entry[index][3:0] = (size > 4'd10) ? 4'd10 : size;
    end
  endgenerate

  assign selected = entry[req_desc];

  // Valid
  // The stage holds while req_ready is low, which covers both the stall and the reset release.
  always @(posedge clk) begin
    if (!reset_n)
      out_valid <= 1'b0;
    else if (req_ready)
      out_valid <= req_valid;
  end

  // Sample registers
  tmu_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always @(posedge request_clk) begin
    out_x <= req_x;
    out_y <= req_y;
    out_z <= req_z;
    out_first <= opens_quad;
    out_position <= req_quad;
  end

  // Quad descriptor registers
  // They load on a quad's first sample only and hold for its other samples.
  tmu_clock_gate u_descriptor_gate (
    .clk         (clk),
    .enable      (accept && opens_quad),
    .test_enable (scan_en),
    .gated_clk   (descriptor_clk)
  );

  always @(posedge descriptor_clk) begin
    out_desc <= req_desc;
    out_log2_size <= selected[3:0];
    out_min_level <= selected[7:4];
    out_max_level <= selected[11:8];
    out_bias <= selected[19:12];
  end

endmodule
