`timescale 1ns/1ps

// Old and new copies of the block on the same inputs, driving the ports from the new one
// With LOCKSTEP_PARITY the new copy is release 4.0 and the old one release 3.0: irq_parity comes from the new copy
// alone, and transfers to the parity registers go to the new copy only.
module tmu #(
  parameter BANKS = 8
) (
  input           clk,
  input           rst_n,
  input           pclk,
  input           presetn,
  input           scan_en,
  input  [16:0]   scan_in,
  output [16:0]   scan_out,

  input           req_valid,
  output          req_ready,
  input  [31:0]   req_x,
  input  [31:0]   req_y,
  input  [31:0]   req_z,
  input  [1:0]    req_quad,
  input  [3:0]    req_desc,

  output          tap_valid,
  input           tap_ready,
  output [11:0]   tap_face,
  output [39:0]   tap_x,
  output [39:0]   tap_y,
  output [3:0]    tap_level,
  output [7:0]    tap_frac_x,
  output [7:0]    tap_frac_y,
  output [3:0]    tap_missing,
  output [3:0]    tap_desc,

  input           gnt_valid,
  output          gnt_ready,
  input  [43:0]   gnt_slot,
  input  [7:0]    gnt_frac_x,
  input  [7:0]    gnt_frac_y,
  input  [3:0]    gnt_missing,

  input           fill_valid,
  output          fill_ready,
  input  [6:0]    fill_line,
  input  [1:0]    fill_block,
  input  [127:0]  fill_data,

  output          res_valid,
  input           res_ready,
  output [63:0]   res_rgba,

  input           apb_psel,
  input           apb_penable,
  input           apb_pwrite,
  input  [7:0]    apb_paddr,
  input  [31:0]   apb_pwdata,
  output [31:0]   apb_prdata,
  output          apb_pready,
`ifdef LOCKSTEP_PARITY
  output          apb_pslverr,
  output          irq_parity
`else
  output          apb_pslverr
`endif
);

  // Outputs of the old copy
  wire [16:0] old_scan_out;
  wire        old_req_ready;
  wire        old_tap_valid;
  wire [11:0] old_tap_face;
  wire [39:0] old_tap_x;
  wire [39:0] old_tap_y;
  wire [3:0]  old_tap_level;
  wire [7:0]  old_tap_frac_x;
  wire [7:0]  old_tap_frac_y;
  wire [3:0]  old_tap_missing;
  wire [3:0]  old_tap_desc;
  wire        old_gnt_ready;
  wire        old_fill_ready;
  wire        old_res_valid;
  wire [63:0] old_res_rgba;
  wire [31:0] old_apb_prdata;
  wire        old_apb_pready;
  wire        old_apb_pslverr;

  // APB select of the old copy
  // After a parity transfer the old copy can complete the next transfer before the new one, whose acknowledge is
  // still falling. Its select is then held low until the access phase ends, to avoid serving a transfer twice.
`ifdef LOCKSTEP_PARITY
  bit old_served = 1'b0;
  wire parity_transfer = apb_psel && (apb_paddr == 8'h60 || apb_paddr == 8'h64 || apb_paddr == 8'h68);
  wire old_held = old_served && apb_penable;
  wire old_apb_psel = apb_psel && !parity_transfer && !old_held;
  wire old_apb_penable = apb_penable && !parity_transfer && !old_held;
`else
  wire old_apb_psel = apb_psel;
  wire old_apb_penable = apb_penable;
`endif

  old_tmu #(
    .BANKS (BANKS)
  ) u_old (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (old_scan_out),
    .req_valid   (req_valid),
    .req_ready   (old_req_ready),
    .req_x       (req_x),
    .req_y       (req_y),
    .req_z       (req_z),
    .req_quad    (req_quad),
    .req_desc    (req_desc),
    .tap_valid   (old_tap_valid),
    .tap_ready   (tap_ready),
    .tap_face    (old_tap_face),
    .tap_x       (old_tap_x),
    .tap_y       (old_tap_y),
    .tap_level   (old_tap_level),
    .tap_frac_x  (old_tap_frac_x),
    .tap_frac_y  (old_tap_frac_y),
    .tap_missing (old_tap_missing),
    .tap_desc    (old_tap_desc),
    .gnt_valid   (gnt_valid),
    .gnt_ready   (old_gnt_ready),
    .gnt_slot    (gnt_slot),
    .gnt_frac_x  (gnt_frac_x),
    .gnt_frac_y  (gnt_frac_y),
    .gnt_missing (gnt_missing),
    .fill_valid  (fill_valid),
    .fill_ready  (old_fill_ready),
    .fill_line   (fill_line),
    .fill_block  (fill_block),
    .fill_data   (fill_data),
    .res_valid   (old_res_valid),
    .res_ready   (res_ready),
    .res_rgba    (old_res_rgba),
    .apb_psel    (old_apb_psel),
    .apb_penable (old_apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (old_apb_prdata),
    .apb_pready  (old_apb_pready),
    .apb_pslverr (old_apb_pslverr)
  );

  new_tmu #(
    .BANKS (BANKS)
  ) u_new (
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
`ifdef LOCKSTEP_PARITY
    .apb_pslverr (apb_pslverr),
    .irq_parity  (irq_parity)
`else
    .apb_pslverr (apb_pslverr)
`endif
  );

  // APB outputs left out of the compare
  // A parity transfer opens a window in which the two copies' APB slaves may be a few pclk cycles apart, because
  // the new copy's handshake still has its acknowledge to drop. Completions in the window are compared only where
  // both copies show them at once, and apb_prdata and apb_pslverr also where the new copy completes a transfer that
  // the old copy has completed already. The window closes at a pclk edge where both slaves are idle, with apb_psel
  // low or with their last completions at the same edge.
  // A parity read's data stay in the new copy's apb_prdata until the next transfer that loads the old copy's, so
  // apb_prdata is left out until then. Bits 31:20 of apb_prdata are 0 in the old copy but unknown in the new one
  // until the first load, so they are compared from that load on.
`ifdef LOCKSTEP_PARITY
  bit parity_transfer_seen = 1'b0;
  bit apart = 1'b0;
  bit same_completion = 1'b1;
  bit prdata_apart = 1'b0;
  bit prdata_loaded = 1'b0;
  longint parity_transfers = 0;
  longint windows = 0;
  longint window_edges = 0;
  longint completions_skipped = 0;
  longint old_holds = 0;
  wire old_prdata_load = u_old.u_apb.error_start || (u_old.u_apb.answer && !u_old.u_apb.hold_write);
  wire old_idle = !u_old.u_apb.request && !u_old.acknowledge && !u_old.u_apb.acknowledge_sync && !old_apb_pready;
  wire new_idle = !u_new.u_apb.request && !u_new.acknowledge && !u_new.u_apb.acknowledge_sync && !apb_pready;
  wire window = parity_transfer || apart;
  wire both_complete = old_apb_pready && apb_pready;

  always @(posedge pclk) begin
    parity_transfer_seen <= parity_transfer;
    if (parity_transfer && !parity_transfer_seen)
      parity_transfers++;

    // window
    if (parity_transfer && !apart)
      windows++;
    if (window)
      window_edges++;
    if (parity_transfer)
      apart <= 1'b1;
    else if (old_idle && new_idle && (!apb_psel || same_completion))
      apart <= 1'b0;
    if (old_apb_pready || apb_pready)
      same_completion <= both_complete;
    if (window && !parity_transfer && apb_pready && !old_apb_pready)
      completions_skipped++;

    // old copy held after its own completion
    if (!apb_psel || !apb_penable)
      old_served <= 1'b0;
    else if (window && old_apb_pready && !apb_pready) begin
      old_served <= 1'b1;
      old_holds++;
    end

    // read data
    if (parity_transfer)
      prdata_apart <= 1'b1;
    else if (old_prdata_load)
      prdata_apart <= 1'b0;
    if (old_prdata_load)
      prdata_loaded <= 1'b1;
  end

  // Taps in error in the new copy, whose results must still equal the old copy's
  longint parity_error_taps = 0;

  always @(posedge clk)
    if (!$isunknown(u_new.u_parity_log.error_lanes))
      parity_error_taps += $countones(u_new.u_parity_log.error_lanes);

  wire compare_completion = !window || both_complete;
  wire compare_answer = compare_completion || (apb_pready && old_served);
  wire compare_read_data = compare_answer && !prdata_apart;
  wire [31:0] prdata_compared = prdata_loaded ? 32'hFFFF_FFFF : 32'h000F_FFFF;
`else
  wire compare_completion = 1'b1;
  wire compare_answer = 1'b1;
  wire compare_read_data = 1'b1;
  wire [31:0] prdata_compared = 32'hFFFF_FFFF;
`endif

  // Compare
  // Every output is settled at a falling edge of either clock. Values are compared in four states, so an unknown
  // bit in one copy only is a difference, while a bit unknown in both passes here and is left to the benches.
  longint clk_compares = 0;
  longint pclk_compares = 0;
  bit mismatch = 1'b0;

  task automatic compare_port(string port, logic [63:0] old_value, logic [63:0] new_value);
    if (mismatch || old_value === new_value)
      return;
    mismatch = 1'b1;
    $display("LOCKSTEP MISMATCH at %0.3f ns: %s is 'h%0h in the old copy and 'h%0h in the new copy", $realtime, port,
             old_value, new_value);
    $error("lockstep mismatch on %s", port);
    $finish(1);
  endtask

  task automatic compare_ports();
    compare_port("scan_out", 64'(old_scan_out), 64'(scan_out));
    compare_port("req_ready", 64'(old_req_ready), 64'(req_ready));
    compare_port("tap_valid", 64'(old_tap_valid), 64'(tap_valid));
    compare_port("tap_face", 64'(old_tap_face), 64'(tap_face));
    compare_port("tap_x", 64'(old_tap_x), 64'(tap_x));
    compare_port("tap_y", 64'(old_tap_y), 64'(tap_y));
    compare_port("tap_level", 64'(old_tap_level), 64'(tap_level));
    compare_port("tap_frac_x", 64'(old_tap_frac_x), 64'(tap_frac_x));
    compare_port("tap_frac_y", 64'(old_tap_frac_y), 64'(tap_frac_y));
    compare_port("tap_missing", 64'(old_tap_missing), 64'(tap_missing));
    compare_port("tap_desc", 64'(old_tap_desc), 64'(tap_desc));
    compare_port("gnt_ready", 64'(old_gnt_ready), 64'(gnt_ready));
    compare_port("fill_ready", 64'(old_fill_ready), 64'(fill_ready));
    compare_port("res_valid", 64'(old_res_valid), 64'(res_valid));
    compare_port("res_rgba", old_res_rgba, res_rgba);
    if (compare_read_data)
      compare_port("apb_prdata", 64'(old_apb_prdata & prdata_compared), 64'(apb_prdata & prdata_compared));
    if (compare_completion)
      compare_port("apb_pready", 64'(old_apb_pready), 64'(apb_pready));
    if (compare_answer)
      compare_port("apb_pslverr", 64'(old_apb_pslverr), 64'(apb_pslverr));
  endtask

  always @(negedge clk) begin
    compare_ports();
    clk_compares++;
  end

  always @(negedge pclk) begin
    compare_ports();
    pclk_compares++;
  end

  final begin
`ifdef LOCKSTEP_PARITY
    $display("LOCKSTEP: %0d transfers to the parity registers went to the new copy only, %0d taps in error there",
             parity_transfers, parity_error_taps);
    $write("LOCKSTEP: %0d windows after parity transfers over %0d pclk edges, ", windows, window_edges);
    $display("%0d completions not compared in them, old copy held %0d times", completions_skipped, old_holds);
`endif
    if (mismatch)
      $display("LOCKSTEP FAIL");
    else if (clk_compares == 0 || pclk_compares == 0)
      $display("LOCKSTEP FAIL: no cycle compared");
    else
      $display("LOCKSTEP PASS: outputs equal at %0d clk and %0d pclk falling edges", clk_compares, pclk_compares);
  end

endmodule
