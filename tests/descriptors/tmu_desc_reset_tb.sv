`timescale 1ns/1ps

// Reset of the descriptor table: every entry must read 0 after any reset, however short
// With HAS_PARITY the table also passes writes to the parity registers, which must leave every entry as it is.
module tmu_desc_reset_tb;

  localparam int ENTRIES = 16;
  localparam int WAIT_LIMIT = 20;

  logic clk = 1'b0;
  logic reset_n = 1'b0;
  logic request = 1'b0;
  logic hold_write = 1'b0;
  logic [3:0] hold_index = '0;
  logic [19:0] hold_data = '0;
  wire acknowledge;
  wire [319:0] descriptors;
`ifdef HAS_PARITY
  logic hold_parity = 1'b0;
  wire [31:0] read_data;
  wire control_write;
  wire status_write;
`else
  wire [19:0] read_data;
`endif

  tmu_desc_table dut (
    .clk         (clk),
    .reset_n     (reset_n),
`ifdef HAS_SCAN_EN
    .scan_en     (1'b0),
`endif
    .request     (request),
    .hold_write  (hold_write),
    .hold_index  (hold_index),
    .hold_data   (hold_data),
    .acknowledge (acknowledge),
    .read_data   (read_data),
`ifdef HAS_PARITY
    .hold_parity   (hold_parity),
    .control_write (control_write),
    .status_write  (status_write),
    .parity_value  (32'hC35A_96E1),
`endif
    .descriptors (descriptors)
  );

  always #0.5 clk = ~clk;

  // Expected contents
  logic [19:0] expected [ENTRIES];
  int failures = 0;

  // Distinct and non-zero, also when inverted
  function automatic logic [19:0] pattern(int index, int round);
    logic [19:0] value;
    value = 20'((index + 1) * 20'h9E375);
    return round == 0 ? value : ~value;
  endfunction

  // A wrong entry is reported once, and then expected to keep its value until the next reset or write.
  function automatic void check_table(string after);
    logic [19:0] value;
    for (int index = 0; index < ENTRIES; index++) begin
      value = descriptors[20*index +: 20];
      if (value !== expected[index]) begin
        failures++;
        $error("entry %0d reads %h after %s, expected %h", index, value, after, expected[index]);
        expected[index] = value;
      end
    end
  endfunction

  // Handshake of the APB side
  // Inputs change just after a rising edge, as from the flops that drive them in the block.
  task automatic start_transfer(int index, logic [19:0] value);
    hold_write <= 1'b1;
    hold_index <= 4'(index);
    hold_data <= value;
    request <= 1'b1;
  endtask

  task automatic finish_transfer(int index);
    int cycles;
    cycles = 0;
    do begin
      @(posedge clk);
      cycles++;
    end while (acknowledge !== 1'b1 && cycles < WAIT_LIMIT);
    if (acknowledge !== 1'b1) begin
      failures++;
      $error("write of entry %0d: acknowledge never rose", index);
    end
    request <= 1'b0;
    cycles = 0;
    do begin
      @(posedge clk);
      cycles++;
    end while (acknowledge !== 1'b0 && cycles < WAIT_LIMIT);
    if (acknowledge !== 1'b0) begin
      failures++;
      $error("write of entry %0d: acknowledge never fell", index);
    end
  endtask

  task automatic write_entry(int index, logic [19:0] value);
    start_transfer(index, value);
    finish_transfer(index);
    expected[index] = value;
    check_table($sformatf("the write of %h to entry %0d", value, index));
  endtask

  // Reset of a given length, then a write in the first cycle after it
  // The entries are checked half a cycle after the reset ends, before that write can land.
  task automatic pulse_reset(int cycles, int index, logic [19:0] value);
    string after;
    after = $sformatf("a reset of %0d cycle%s", cycles, cycles == 1 ? "" : "s");
    reset_n <= 1'b0;
    repeat (cycles) @(posedge clk);
    reset_n <= 1'b1;
    start_transfer(index, value);
    foreach (expected[entry])
      expected[entry] = '0;
    @(negedge clk);
    check_table(after);
    finish_transfer(index);
    expected[index] = value;
    check_table($sformatf("the write of %h to entry %0d in the first cycle after %s", value, index, after));
  endtask

`ifdef HAS_PARITY
  // Parity register writes
  int control_writes = 0;
  int status_writes = 0;

  always @(posedge clk) begin
    if (control_write === 1'b1)
      control_writes++;
    if (status_write === 1'b1)
      status_writes++;
  end

  task automatic write_parity_register(int register, logic [19:0] value);
    hold_parity <= 1'b1;
    start_transfer(register, value);
    finish_transfer(register);
    hold_parity <= 1'b0;
    check_table($sformatf("the write of %h to parity register %0d", value, register));
  endtask

  // Every register once, in the first cycle after a reset too: one strobe each for 0x60 and 0x64, none for 0x68
  task automatic parity_writes();
    if (control_writes != 0 || status_writes != 0) begin
      failures++;
      $error("descriptor writes strobed the parity registers (%0d, %0d)", control_writes, status_writes);
    end
    for (int register = 0; register < 3; register++)
      write_parity_register(register, pattern(register + 3, 1));
    reset_n <= 1'b0;
    repeat (2) @(posedge clk);
    reset_n <= 1'b1;
    foreach (expected[entry])
      expected[entry] = '0;
    write_parity_register(0, pattern(9, 0));
    repeat (2) @(posedge clk);
    if (control_writes != 2 || status_writes != 1) begin
      failures++;
      $error("parity register strobes: %0d control and %0d status, expected 2 and 1", control_writes, status_writes);
    end
    $display("DESC-RESET: 4 parity register writes, %0d control and %0d status strobes",
             control_writes, status_writes);
  endtask
`endif

  // Sequence
  initial begin
    foreach (expected[entry])
      expected[entry] = '0;
    repeat (4) @(posedge clk);
    reset_n <= 1'b1;
    @(negedge clk);
    check_table("the first reset");
    @(posedge clk);

    for (int round = 0; round < 2; round++) begin
      for (int index = 0; index < ENTRIES; index++)
        write_entry(index, pattern(index, round));
      if (round == 0)
        pulse_reset(4, 5, pattern(5, 1));
      else
        pulse_reset(1, 12, pattern(12, 0));
    end
`ifdef HAS_PARITY
    parity_writes();
`endif

    if (failures > 0)
      $fatal(1, "DESC-RESET FAIL: %0d mismatches", failures);
    $display("DESC-RESET PASS: %0d entries cleared by a reset of 4 cycles and of 1 cycle", ENTRIES);
    $finish;
  end

  // Watchdog
  initial begin
    #2000;
    $fatal(1, "DESC-RESET FAIL: watchdog at %0.1f ns", $realtime);
  end

endmodule
