`timescale 1ns/1ps

// Four-state run of tmu with light traffic: no output may be unknown once reset has acted
module tmu_xcheck_tb;

  localparam int ARM_EDGES = 8;
  localparam int REPORT_LIMIT = 20;
  localparam int FILLS = 16;

  // Ports
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n;
  logic presetn;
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
  logic tap_ready = 1'b0;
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
  logic res_ready = 1'b0;
  wire [63:0] res_rgba;

  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [7:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  // Release 4.0's parity interrupt
  wire irq_parity;

  tmu dut (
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
    .apb_pslverr (apb_pslverr)
`ifdef HAS_IRQ
    ,
    .irq_parity  (irq_parity)
`endif
  );

  // Clocks
  // pclk starts off the core clock's grid, as the two clocks are asynchronous.
  always #0.5 clk = ~clk;

  initial begin
    #3.3;
    forever #5.0 pclk = ~pclk;
  end

  // Unknown values
  int unknowns = 0;
  int samples = 0;
  int cycles = 0;
  bit core_armed = 1'b0;
  bit apb_armed = 1'b0;

  function automatic void expect_known(string name, logic [127:0] value);
    samples++;
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= REPORT_LIMIT)
        $error("%0.1f ns: %s is unknown (%h)", $realtime, name, value);
    end
  endfunction

  // Core outputs are sampled half a cycle after they change. Data count only while their valid is high.
  always @(negedge clk) begin
    cycles++;
    if (core_armed) begin
      expect_known("req_ready", req_ready);
      expect_known("tap_valid", tap_valid);
      expect_known("gnt_ready", gnt_ready);
      expect_known("fill_ready", fill_ready);
      expect_known("res_valid", res_valid);
      if (tap_valid === 1'b1) begin
        expect_known("tap_face", tap_face);
        expect_known("tap_x", tap_x);
        expect_known("tap_y", tap_y);
        expect_known("tap_level", tap_level);
        expect_known("tap_frac_x", tap_frac_x);
        expect_known("tap_frac_y", tap_frac_y);
        expect_known("tap_missing", tap_missing);
        expect_known("tap_desc", tap_desc);
      end
      if (res_valid === 1'b1)
        expect_known("res_rgba", res_rgba);
    end
  end

  always @(negedge pclk) begin
    if (apb_armed) begin
      expect_known("apb_pready", apb_pready);
      expect_known("apb_pslverr", apb_pslverr);
`ifdef HAS_IRQ
      expect_known("irq_parity", irq_parity);
`endif
      if (apb_psel && apb_penable && !apb_pwrite && apb_pready === 1'b1)
        expect_known("apb_prdata", apb_prdata);
    end
  end

  task automatic expect_all_known(string when);
    expect_known({"scan_out ", when}, scan_out);
    expect_known({"req_ready ", when}, req_ready);
    expect_known({"tap_valid ", when}, tap_valid);
    expect_known({"tap_face ", when}, tap_face);
    expect_known({"tap_x ", when}, tap_x);
    expect_known({"tap_y ", when}, tap_y);
    expect_known({"tap_level ", when}, tap_level);
    expect_known({"tap_frac_x ", when}, tap_frac_x);
    expect_known({"tap_frac_y ", when}, tap_frac_y);
    expect_known({"tap_missing ", when}, tap_missing);
    expect_known({"tap_desc ", when}, tap_desc);
    expect_known({"gnt_ready ", when}, gnt_ready);
    expect_known({"fill_ready ", when}, fill_ready);
    expect_known({"res_valid ", when}, res_valid);
    expect_known({"res_rgba ", when}, res_rgba);
    expect_known({"apb_prdata ", when}, apb_prdata);
    expect_known({"apb_pready ", when}, apb_pready);
    expect_known({"apb_pslverr ", when}, apb_pslverr);
`ifdef HAS_IRQ
    expect_known({"irq_parity ", when}, irq_parity);
`endif
  endtask

  // Requests
  // Components come from a short list of values that reach every face, the seams and the invalid directions.
  logic [31:0] components [8] = '{32'h3f800000, 32'hbf800000, 32'h3f000000, 32'hbe800000,
                                  32'h3f7ff000, 32'h00000000, 32'h7fc00000, 32'h00400000};
  int requests_allowed = 0;
  int requests_issued = 0;
  int requests_accepted = 0;

  always @(posedge clk) begin
    if (req_valid && req_ready === 1'b1) begin
      req_valid <= 1'b0;
      requests_accepted <= requests_accepted + 1;
    end
    if ((!req_valid || req_ready === 1'b1) && requests_issued < requests_allowed && $urandom_range(3) != 0) begin
      req_valid <= 1'b1;
      req_x <= components[$urandom_range(7)];
      req_y <= components[$urandom_range(7)];
      req_z <= components[$urandom_range(7)];
      req_quad <= 2'(requests_issued);
      req_desc <= 4'($urandom_range(5));
      requests_issued <= requests_issued + 1;
    end
  end

  // Taps
  int taps_accepted = 0;

  always @(posedge clk) begin
    tap_ready <= $urandom_range(7) != 0;
    if (tap_valid === 1'b1 && tap_ready)
      taps_accepted <= taps_accepted + 1;
  end

  // Fills
  // Lines 0 to 3 are filled whole before the first grant, so that no grant reads a word never written.
  int fills_allowed = 0;
  int fills_issued = 0;
  int fills_accepted = 0;

  always @(posedge clk) begin
    if (fill_valid && fill_ready === 1'b1) begin
      fill_valid <= 1'b0;
      fills_accepted <= fills_accepted + 1;
    end
    if ((!fill_valid || fill_ready === 1'b1) && fills_issued < fills_allowed) begin
      fill_valid <= 1'b1;
      fill_line <= 7'(fills_issued / 4 % 4);
      fill_block <= 2'(fills_issued);
      fill_data <= {$urandom, $urandom, $urandom, $urandom};
      fills_issued <= fills_issued + 1;
    end
  end

  // Grants, one for each tap request, with slots in the filled lines
  int grants_issued = 0;
  int grants_accepted = 0;

  function automatic logic [10:0] filled_slot();
    return {5'd0, 2'($urandom_range(3)), 4'($urandom_range(15))};
  endfunction

  always @(posedge clk) begin
    if (gnt_valid && gnt_ready === 1'b1) begin
      gnt_valid <= 1'b0;
      grants_accepted <= grants_accepted + 1;
    end
    if ((!gnt_valid || gnt_ready === 1'b1) && grants_issued < taps_accepted && fills_accepted >= FILLS
        && $urandom_range(2) != 0) begin
      gnt_valid <= 1'b1;
      gnt_slot <= {filled_slot(), filled_slot(), filled_slot(), filled_slot()};
      gnt_frac_x <= 8'($urandom);
      gnt_frac_y <= 8'($urandom);
      gnt_missing <= $urandom_range(7) == 0 ? 4'(1 << $urandom_range(3)) : 4'd0;
      grants_issued <= grants_issued + 1;
    end
  end

  // Results
  int results = 0;

  always @(posedge clk) begin
    res_ready <= $urandom_range(9) != 0;
    if (res_valid === 1'b1 && res_ready)
      results <= results + 1;
  end

  // APB master
  int apb_transfers = 0;

  task automatic apb_transfer(bit write, logic [7:0] address, logic [31:0] data);
    int waits = 0;
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(posedge pclk);
    apb_penable <= 1'b1;
    do begin
      @(posedge pclk);
      waits++;
    end while (apb_pready !== 1'b1 && waits < 100);
    if (apb_pready !== 1'b1)
      $error("APB %s at %h never completed", write ? "write" : "read", address);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
    apb_transfers++;
  endtask

  task automatic apb_traffic();
    for (int index = 0; index < 6; index++)
      apb_transfer(1'b1, 8'(4 * index), {12'd0, 8'($urandom_range(32)), 4'(10), 4'($urandom_range(2)),
                                         4'($urandom_range(3, 10))});
    apb_transfer(1'b1, 8'h44, 32'h12345);
    apb_transfer(1'b0, 8'h04, 32'd0);
    apb_transfer(1'b0, 8'h42, 32'd0);
  endtask

  // Sequencer
  // Counters that the drivers read are moved on the falling edge only.
  task automatic wait_core_ready();
    int waits = 0;
    while (!(req_ready === 1'b1 && gnt_ready === 1'b1 && fill_ready === 1'b1) && waits < 200) begin
      @(negedge clk);
      waits++;
    end
    if (waits == 200)
      $error("the core ports never became ready after reset");
  endtask

  task automatic send_quads(int quads);
    @(negedge clk);
    requests_allowed = requests_issued + 4 * quads;
  endtask

  task automatic wait_idle(string what);
    int quiet = 0;
    int waits = 0;
    while (quiet < 40 && waits < 3000) begin
      @(negedge clk);
      waits++;
      if (requests_issued < requests_allowed || req_valid || tap_valid !== 1'b0 || gnt_valid
          || grants_issued < taps_accepted || res_valid !== 1'b0)
        quiet = 0;
      else
        quiet++;
    end
    if (quiet < 40)
      $error("traffic did not drain %s", what);
  endtask

  initial begin
    // Both resets, every input known
    rst_n = 1'b0;
    presetn = 1'b0;
    fork
      begin
        repeat (ARM_EDGES) @(posedge clk);
        core_armed = 1'b1;
      end
      begin
        repeat (ARM_EDGES) @(posedge pclk);
        apb_armed = 1'b1;
      end
    join
    @(negedge pclk);
    presetn = 1'b1;
    repeat (7) @(negedge clk);
    rst_n = 1'b1;
    wait_core_ready();

    // Descriptors, texels and a first stream
    fork
      apb_traffic();
      begin
        @(negedge clk);
        fills_allowed = FILLS;
        send_quads(6);
      end
    join
    wait_idle("after both resets");
    expect_all_known("after the first stream");

    // Core reset alone, in mid-stream
    send_quads(6);
    repeat (30) @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    wait_core_ready();
    send_quads(4);

    // APB reset alone, while the core streams
    repeat (10) @(negedge pclk);
    presetn = 1'b0;
    repeat (2) @(negedge pclk);
    presetn = 1'b1;
    apb_traffic();
    wait_idle("after the APB reset");
    expect_all_known("at the end");

    $display("requests %0d, taps %0d, grants %0d, results %0d, fills %0d, APB transfers %0d",
             requests_accepted, taps_accepted, grants_accepted, results, fills_accepted, apb_transfers);
    $display("%0d cycles, %0d output samples, %0d unknown", cycles, samples, unknowns);
    if (unknowns > 0 || requests_accepted == 0 || results == 0 || fills_accepted < FILLS)
      $fatal(1, "XCHECK FAIL");
    $display("XCHECK PASS");
    $finish;
  end

  // Watchdog
  initial begin
    #50000;
    $fatal(1, "XCHECK FAIL: watchdog at %0.1f ns", $realtime);
  end

endmodule
