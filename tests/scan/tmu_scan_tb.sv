`timescale 1ns/1ps

// Shift of a random pattern through all 17 scan chains of the stitched netlist, in shift mode at 100 MHz
module tmu_scan_tb;

  localparam int CHAINS = 17;
  localparam int PATTERN_BITS = 200;
  localparam int REPORT_LIMIT = 20;

  // Ports
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic scan_en = 1'b1;
  logic [16:0] scan_in = '0;
  wire [16:0] scan_out;

  // The resets stay released and every functional input low, as only the shift path is under test.
  tmu dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .pclk        (pclk),
    .presetn     (1'b1),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .req_valid   (1'b0),
    .req_ready   (),
    .req_x       (32'd0),
    .req_y       (32'd0),
    .req_z       (32'd0),
    .req_quad    (2'd0),
    .req_desc    (4'd0),
    .tap_valid   (),
    .tap_ready   (1'b0),
    .tap_face    (),
    .tap_x       (),
    .tap_y       (),
    .tap_level   (),
    .tap_frac_x  (),
    .tap_frac_y  (),
    .tap_missing (),
    .tap_desc    (),
    .gnt_valid   (1'b0),
    .gnt_ready   (),
    .gnt_slot    (44'd0),
    .gnt_frac_x  (8'd0),
    .gnt_frac_y  (8'd0),
    .gnt_missing (4'd0),
    .fill_valid  (1'b0),
    .fill_ready  (),
    .fill_line   (7'd0),
    .fill_block  (2'd0),
    .fill_data   (128'd0),
    .res_valid   (),
    .res_ready   (1'b0),
    .res_rgba    (),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (8'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (),
    .apb_pready  (),
    .apb_pslverr ()
  );

  // Chain table
  // Each line holds a chain's length and whether it inverts. ASAP7's scan flop has only QN, so every flop
  // inverts, and a link through an inverter (into a synchronizer's second stage) inverts back.
  logic [31:0] table_lines [CHAINS];
  int length [CHAINS];
  bit invert [CHAINS];
  int longest = 0;
  string table_file;

  // Patterns and counts
  bit pattern [CHAINS][];
  int edges [CHAINS];
  int checked [CHAINS];
  int mismatches = 0;

  task automatic read_table();
    if (!$value$plusargs("chains=%s", table_file))
      table_file = "build/checks/scan/chains.hex";
    for (int chain = 0; chain < CHAINS; chain++)
      table_lines[chain] = 'x;
    $readmemh(table_file, table_lines);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(table_lines[chain]) || table_lines[chain][31:4] == 0)
        $fatal(1, "SCAN FAIL: no length for chain %0d in %s", chain, table_file);
      length[chain] = table_lines[chain][31:4];
      invert[chain] = table_lines[chain][0];
      if (length[chain] > longest)
        longest = length[chain];
      pattern[chain] = new[length[chain] + PATTERN_BITS];
      for (int bit_index = 0; bit_index < $size(pattern[chain]); bit_index++)
        pattern[chain][bit_index] = 1'($urandom);
    end
  endtask

  // One shift edge of a chain
  // After edge e the chain's last flop holds the bit that entered at edge e - length + 1, so scan_out shows it
  // until the next edge.
  task automatic shift(int chain);
    int entered;
    int expected;
    entered = edges[chain] - length[chain] + 1;
    if (entered >= 0 && entered < $size(pattern[chain])) begin
      expected = pattern[chain][entered] ^ invert[chain];
      checked[chain]++;
      if (scan_out[chain] !== 1'(expected)) begin
        mismatches++;
        if (mismatches <= REPORT_LIMIT)
          $error("chain %0d, edge %0d: scan_out %b, expected bit %0d of the pattern%s (%0d)", chain, edges[chain],
                 scan_out[chain], entered, invert[chain] ? " inverted" : "", expected);
      end
    end
    edges[chain]++;
    if (edges[chain] < $size(pattern[chain]))
      scan_in[chain] <= pattern[chain][edges[chain]];
  endtask

  // Clocks at 100 MHz, chains 0 to 15 on clk and chain 16 on pclk, a quarter period apart
  initial begin
    read_table();
    for (int chain = 0; chain < CHAINS; chain++)
      scan_in[chain] = pattern[chain][0];
    fork
      forever begin
        #5.0 clk = 1'b1;
        #5.0 clk = 1'b0;
        for (int chain = 0; chain < 16; chain++)
          shift(chain);
      end
      begin
        #2.5;
        forever begin
          #5.0 pclk = 1'b1;
          #5.0 pclk = 1'b0;
          shift(16);
        end
      end
    join_none

    #((2 * longest + PATTERN_BITS + 4) * 10.0);
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d on %s: %0d flops, %s, %0d bits checked", chain, chain < 16 ? "clk " : "pclk", length[chain],
               invert[chain] ? "inverting" : "not inverting", checked[chain]);
      if (checked[chain] != PATTERN_BITS + length[chain]) begin
        mismatches++;
        $error("chain %0d: %0d bits checked, not %0d", chain, checked[chain], PATTERN_BITS + length[chain]);
      end
    end
    if (mismatches > 0)
      $fatal(1, "SCAN FAIL: %0d mismatches", mismatches);
    $display("SCAN PASS");
    $finish;
  end

endmodule
