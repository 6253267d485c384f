// Parity error log, PAR_CONTROL and the interrupt flag, on clk. At each edge we first take an acknowledge written to
// PAR_STATUS off the count, then add the taps of the texel store's registered error vector, saturating, and the
// first of them while the count is 0 sets the location. A PAR_CONTROL write arms one injection, which stays pending
// until the next fill's write data are registered. Everything here takes the APB reset brought into the core
// domain, so a core reset alone keeps the log for the driver.
module tmu_parity_log (
  input             clk,
  input             reset_n,

  input             control_write,
  input             status_write,
  // Bits 15:4 of a control or status write are not stored.
  /* verilator lint_off UNUSEDSIGNAL */
  input      [31:0] write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input      [1:0]  read_index,
  output     [31:0] read_value,

  input             fill_write,
  output     [1:0]  inject_halves,

  input      [3:0]  error_lanes,
  input      [7:0]  error_halves,
  input      [43:0] error_slots,

  output reg        flag
);

  reg         enable;
  reg  [1:0]  halves;
  reg         pending;
  reg         error;
  reg         overflow;
  reg  [15:0] count;
  reg  [10:0] location_slot;
  reg  [1:0]  location_halves;

  // control
  always @(posedge clk) begin
    if (!reset_n) begin
      enable <= 1'b0;
      halves <= 2'b00;
    end
    else if (control_write) begin
      enable <= write_data[0];
      halves <= write_data[3:2];
    end
  end

  // A write that arms inject at the edge of a fill's write data leaves it armed for the next fill.
  always @(posedge clk) begin
    if (!reset_n)
      pending <= 1'b0;
    else if (control_write && write_data[1])
      pending <= 1'b1;
    else if (fill_write)
      pending <= 1'b0;
  end

  assign inject_halves = halves & {2{pending}};

  // acknowledge
  wire        acknowledge = status_write && write_data[0];
  wire [15:0] acknowledge_count = write_data[31:16];
  wire        covered = acknowledge && (acknowledge_count >= count);
  wire [15:0] count_left = acknowledge ? count - acknowledge_count : count;
  wire        empty = covered || (count == 16'd0);

  // taps in error
  wire [2:0]  taps = {2'b00, error_lanes[0]} + {2'b00, error_lanes[1]} + {2'b00, error_lanes[2]} + {2'b00, error_lanes[3]};
  wire        any_tap = |error_lanes;
  wire [16:0] count_sum = {1'b0, covered ? 16'd0 : count_left} + {14'd0, taps};
  wire [15:0] count_next = count_sum[16] ? 16'hffff : count_sum[15:0];

  // lowest lane in error
  wire [10:0] first_slot = error_lanes[0] ? error_slots[10:0] : error_lanes[1] ? error_slots[21:11] : error_lanes[2] ? error_slots[32:22] : error_slots[43:33];
  wire [1:0]  first_halves = error_lanes[0] ? error_halves[1:0] : error_lanes[1] ? error_halves[3:2] : error_lanes[2] ? error_halves[5:4] : error_halves[7:6];

  // A tap that reads the logged word again does not set overflow.
  wire [10:0] logged_slot = empty ? first_slot : location_slot;
  wire [3:0]  other_slot;

  genvar lane;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
      assign other_slot[lane] = error_lanes[lane] && (error_slots[11*lane +: 11] != logged_slot);
    end
  endgenerate

  // log
  always @(posedge clk) begin
    if (!reset_n) begin
      error <= 1'b0;
      overflow <= 1'b0;
      count <= 16'd0;
      location_slot <= 11'd0;
      location_halves <= 2'b00;
    end
    else begin
      error <= (error && !covered) || any_tap;
      overflow <= (overflow && !covered) || (acknowledge && !covered) || |other_slot;
      count <= count_next;
      if (any_tap && empty) begin
        location_slot <= first_slot;
        location_halves <= first_halves;
      end
      else if (covered) begin
        location_slot <= 11'd0;
        location_halves <= 2'b00;
      end
    end
  end

  // interrupt flag
  always @(posedge clk) begin
    if (!reset_n)
      flag <= 1'b0;
    else
      flag <= error && enable;
  end

  // register read
  wire [31:0] control_value = {27'd0, pending, halves, 1'b0, enable};
  wire [31:0] status_value = {count, 14'd0, overflow, error};
  wire [31:0] location_value = {19'd0, location_halves, location_slot};

  assign read_value = (read_index == 2'd0) ? control_value : (read_index == 2'd1) ? status_value : location_value;

endmodule
