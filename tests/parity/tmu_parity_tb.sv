`timescale 1ns/1ps

// Parity traffic on release 4.0's RTL, with the parity log's inputs and outputs traced for the model
module tmu_parity_tb;

  localparam int STORE_BLOCKS = 512;

  int seed = 1;
  longint cycles = 20000;
  real pclk_phase;

  // Clocks, resets and ports
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic scan_en = 1'b0;
  logic [16:0] scan_in = '0;
  wire [16:0] scan_out;

  wire req_ready;
  wire tap_valid;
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
  wire irq_parity;

  tmu dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .req_valid(1'b0),
    .req_ready(req_ready),
    .req_x(32'd0),
    .req_y(32'd0),
    .req_z(32'd0),
    .req_quad(2'd0),
    .req_desc(4'd0),
    .tap_valid(tap_valid),
    .tap_ready(1'b1),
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
    .apb_pslverr(apb_pslverr),
    .irq_parity(irq_parity)
  );

  // Probes into the log, the register port and the store
  wire        log_reset_n = dut.u_parity_log.reset_n;
  wire        control_write = dut.u_parity_log.control_write;
  wire        status_write = dut.u_parity_log.status_write;
  wire [31:0] write_data = dut.u_parity_log.write_data;
  wire        fill_write = dut.u_parity_log.fill_write;
  wire [1:0]  inject_halves = dut.u_parity_log.inject_halves;
  wire [3:0]  error_lanes = dut.u_parity_log.error_lanes;
  wire [7:0]  error_halves = dut.u_parity_log.error_halves;
  wire [43:0] error_slots = dut.u_parity_log.error_slots;
  wire        log_enable = dut.u_parity_log.enable;
  wire [1:0]  log_halves = dut.u_parity_log.halves;
  wire        log_pending = dut.u_parity_log.pending;
  wire        log_error = dut.u_parity_log.error;
  wire        log_overflow = dut.u_parity_log.overflow;
  wire [15:0] log_count = dut.u_parity_log.count;
  wire [10:0] log_slot = dut.u_parity_log.location_slot;
  wire [1:0]  log_location_halves = dut.u_parity_log.location_halves;
  wire        log_flag = dut.u_parity_log.flag;

  wire        take = dut.u_desc.take;
  wire        hold_write = dut.u_desc.hold_write;
  wire        hold_parity = dut.u_desc.hold_parity;
  wire [3:0]  hold_index = dut.u_desc.hold_index;
  wire        apb_reset_n = dut.u_apb.reset_n;

  wire        store_reset_n = dut.u_filter.u_store.reset_n;
  wire [6:0]  skid_line = dut.u_filter.u_store.skid_line;
  wire [1:0]  skid_block = dut.u_filter.u_store.skid_block;
  wire [127:0] skid_data = dut.u_filter.u_store.skid_data;
  wire [3:0]  lane_read = dut.u_filter.u_store.lane_read;
  wire [33:0] pair_data [4];
  wire [33:0] lane_word [4];
  wire [10:0] lane_slot [4];

  assign pair_data[0] = dut.u_filter.u_store.g_pair[0].write_data;
  assign pair_data[1] = dut.u_filter.u_store.g_pair[1].write_data;
  assign pair_data[2] = dut.u_filter.u_store.g_pair[2].write_data;
  assign pair_data[3] = dut.u_filter.u_store.g_pair[3].write_data;
  assign lane_word[0] = dut.u_filter.u_store.g_lane[0].texel;
  assign lane_word[1] = dut.u_filter.u_store.g_lane[1].texel;
  assign lane_word[2] = dut.u_filter.u_store.g_lane[2].texel;
  assign lane_word[3] = dut.u_filter.u_store.g_lane[3].texel;
  assign lane_slot[0] = dut.u_filter.u_store.g_lane[0].slot;
  assign lane_slot[1] = dut.u_filter.u_store.g_lane[1].slot;
  assign lane_slot[2] = dut.u_filter.u_store.g_lane[2].slot;
  assign lane_slot[3] = dut.u_filter.u_store.g_lane[3].slot;

  // Clocks
  // The pclk phase keeps its edges 0.1 ns or more away from clk's, so the trace's sampling never races an edge.
  always #0.5 clk = ~clk;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    pclk_phase = 0.1 + 0.1 * (seed % 4);
    #(pclk_phase);
    forever #5 pclk = ~pclk;
  end

  // Trace on clk, one record per falling edge
  // Record k holds the registers after rising edge k and what goes into edge k + 1. Quiet records are left out.
  longint clk_edges = 0;
  logic after_fill = 1'b0;
  logic [35:0] last_outputs = '0;

  always @(posedge clk) clk_edges <= clk_edges + 1;

  always @(negedge clk) begin
    logic [35:0] outputs;
    outputs = {log_enable, log_halves, log_pending, log_error, log_overflow, log_count, log_slot, log_location_halves,
               log_flag};
    if (!log_reset_n || control_write || status_write || fill_write || error_lanes != 0 || outputs !== last_outputs)
      $display("C %0d %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h", clk_edges, log_reset_n, control_write,
               status_write, write_data, fill_write, inject_halves, error_lanes, error_halves, error_slots, log_enable,
               log_halves, log_pending, log_error, log_overflow, log_count, log_slot, log_location_halves, log_flag);
    last_outputs = outputs;

    if (fill_write)
      $display("F %0d %h %h %h %h", clk_edges, store_reset_n, skid_line, skid_block, skid_data);
    if (after_fill)
      $display("D %0d %h %h %h %h", clk_edges, pair_data[0], pair_data[1], pair_data[2], pair_data[3]);
    after_fill = fill_write;

    if (lane_read != 0)
      $display("R %0d %h %h %h %h %h %h %h %h %h %h", clk_edges, store_reset_n, lane_read, lane_slot[0], lane_word[0],
               lane_slot[1], lane_word[1], lane_slot[2], lane_word[2], lane_slot[3], lane_word[3]);

    if (take && hold_parity)
      $display("A %0d %h %h %h", clk_edges, hold_write, hold_index[1:0], write_data);
  end

  // Trace on pclk, sampled as each rising edge takes it
  longint pclk_edges = 0;

  always @(posedge pclk) begin
    pclk_edges = pclk_edges + 1;
    $display("P %0d %h %h %h %h", pclk_edges, log_flag, irq_parity, apb_reset_n, presetn);
  end

  // Store traffic: fills, grants of whole footprints, grants with collisions, shared and missing taps
  function automatic logic [10:0] slot_of(int line, int x, int y);
    return {line[6:0], y[1:0], x[1:0]};
  endfunction

  function automatic logic [43:0] footprint();
    int line = $urandom_range(0, 127);
    int x = $urandom_range(0, 2);
    int y = $urandom_range(0, 2);
    return {slot_of(line, x + 1, y + 1), slot_of(line, x, y + 1), slot_of(line, x + 1, y), slot_of(line, x, y)};
  endfunction

  function automatic logic [43:0] scattered();
    logic [43:0] slots;
    for (int tap = 0; tap < 4; tap++)
      slots[11*tap +: 11] = $urandom_range(0, 2047);
    if ($urandom_range(0, 3) == 0)
      slots[32:22] = slots[10:0];
    return slots;
  endfunction

  function automatic logic [127:0] texels();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  task automatic fill(input int line, input int block);
    fill_valid <= 1'b1;
    fill_line <= line[6:0];
    fill_block <= block[1:0];
    fill_data <= texels();
    do @(posedge clk); while (!fill_ready);
    fill_valid <= 1'b0;
  endtask

  task automatic core_reset();
    gnt_valid <= 1'b0;
    fill_valid <= 1'b0;
    #($urandom_range(1, 99) * 0.01);
    rst_n = 1'b0;
    repeat ($urandom_range(1, 6)) @(posedge clk);
    #($urandom_range(1, 99) * 0.01);
    rst_n = 1'b1;
    repeat (7) @(posedge clk);
  endtask

  task automatic store_traffic();
    longint cycle = 0;
    for (int block = 0; block < STORE_BLOCKS; block++)
      fill(block / 4, block % 4);
    while (cycle < cycles) begin
      int draw = $urandom_range(0, 999);
      if (draw < 2) begin
        core_reset();
        cycle += 10;
        continue;
      end
      res_ready <= $urandom_range(0, 7) != 0;
      fill_valid <= draw >= 850;
      fill_line <= $urandom_range(0, 127);
      fill_block <= $urandom_range(0, 3);
      fill_data <= texels();
      gnt_valid <= draw < 700 || draw >= 950;
      gnt_slot <= draw < 500 ? footprint() : scattered();
      gnt_missing <= $urandom_range(0, 5) == 0 ? 4'b0001 << $urandom_range(0, 3) : ($urandom_range(0, 40) == 0 ? 4'hF : 4'h0);
      gnt_frac_x <= $urandom();
      gnt_frac_y <= $urandom();
      @(posedge clk);
      cycle++;
      while ((fill_valid && !fill_ready) || (gnt_valid && !gnt_ready)) begin
        if (fill_valid && fill_ready)
          fill_valid <= 1'b0;
        if (gnt_valid && gnt_ready)
          gnt_valid <= 1'b0;
        @(posedge clk);
        cycle++;
      end
    end
    gnt_valid <= 1'b0;
    fill_valid <= 1'b0;
    res_ready <= 1'b1;
  endtask

  // APB traffic on the parity registers, with the driver's acknowledges and short APB resets
  logic store_done = 1'b0;

  task automatic apb_transfer(input logic write, input logic [7:0] address, input logic [31:0] data,
                              output logic [31:0] read_value);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(posedge pclk);
    apb_penable <= 1'b1;
    do @(posedge pclk); while (!apb_pready);
    read_value = apb_prdata;
    if (apb_pslverr)
      $error("APB transfer to %h completed with pslverr", address);
    else if (!write)
      $display("B %0d %h %h", pclk_edges, address, apb_prdata);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic apb_reset();
    #1;
    presetn = 1'b0;
    repeat ($urandom_range(1, 5)) @(posedge pclk);
    #1;
    presetn = 1'b1;
    repeat (8) @(posedge pclk);
  endtask

  task automatic apb_traffic();
    logic [31:0] value;
    logic [31:0] status = '0;
    while (!store_done) begin
      int draw = $urandom_range(0, 99);
      if (draw < 25)
        apb_transfer(1'b1, 8'h60, ($urandom() & 32'hFFFFFFE0 & {32{$urandom_range(0, 1) == 1}}) | $urandom_range(0, 15),
                     value);
      else if (draw < 50) begin
        apb_transfer(1'b0, 8'h64, '0, status);
        apb_transfer(1'b0, 8'h68, '0, value);
      end
      else if (draw < 75)
        apb_transfer(1'b1, 8'h64, {$urandom_range(0, 4) == 0 ? 16'($urandom_range(0, 3)) : status[31:16],
                                   14'd0, 2'($urandom_range(0, 7) != 0)}, value);
      else if (draw < 85)
        apb_transfer(1'b0, 8'h60, '0, value);
      else if (draw < 90)
        apb_transfer(1'b1, 8'h68, $urandom(), value);
      else if (draw < 92)
        apb_reset();
      repeat ($urandom_range(0, 6)) @(posedge pclk);
    end
  endtask

  // Run
  initial begin
    rst_n = 1'b0;
    presetn = 1'b0;
    void'($urandom(seed));
    repeat (3) @(posedge pclk);
    #1;
    presetn = 1'b1;
    rst_n = 1'b1;
    repeat (3) @(posedge pclk);
    fork
      begin
        store_traffic();
        repeat (40) @(posedge clk);
        store_done = 1'b1;
      end
      apb_traffic();
    join
    repeat (8) @(posedge pclk);
    $display("TRACE END %0d %0d", clk_edges, pclk_edges);
    $finish;
  end

endmodule
