// Cube-map addressing and bilinear filter unit.
module tmu #(
  parameter BANKS = 8
) (
  input           clk,
  input           rst_n,
  input           pclk,
  input           presetn,
  input           scan_en,
  // Scan chains are stitched after placement, so scan_in has no load here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  [16:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output [16:0]   scan_out,

  // sample request
  input           req_valid,
  output          req_ready,
  input  [31:0]   req_x,
  input  [31:0]   req_y,
  input  [31:0]   req_z,
  input  [1:0]    req_quad,
  input  [3:0]    req_desc,

  // tap request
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

  // grant
  input           gnt_valid,
  output          gnt_ready,
  input  [43:0]   gnt_slot,
  input  [7:0]    gnt_frac_x,
  input  [7:0]    gnt_frac_y,
  input  [3:0]    gnt_missing,

  // fill
  input           fill_valid,
  output          fill_ready,
  input  [6:0]    fill_line,
  input  [1:0]    fill_block,
  input  [127:0]  fill_data,

  // result
  output          res_valid,
  input           res_ready,
  output [63:0]   res_rgba,

  // APB
  input           apb_psel,
  input           apb_penable,
  input           apb_pwrite,
  input  [7:0]    apb_paddr,
  // Register bits 31:20 are not stored, so those write data bits have no load.
  /* verilator lint_off UNUSEDSIGNAL */
  input  [31:0]   apb_pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output [31:0]   apb_prdata,
  output          apb_pready,
  output          apb_pslverr
);

  wire         core_reset_n;
  // The APB slave's synchronized reset also clears the descriptor table's synchronizer.
  /* verilator lint_off SYNCASYNCNET */
  wire         apb_reset_n;
  /* verilator lint_on SYNCASYNCNET */
  wire         desc_reset_n;
  wire         request;
  wire         acknowledge;
  wire         hold_write;
  wire [3:0]   hold_index;
  wire [19:0]  hold_data;
  wire [19:0]  read_data;
  wire [19:0]  apb_read_value;
  wire [319:0] descriptors;

  assign scan_out = 17'd0;

  // resets
  tmu_reset_sync u_core_reset (
    .clk           (clk),
    .async_reset_n (rst_n),
    .reset_n       (core_reset_n)
  );

  tmu_reset_sync u_apb_reset (
    .clk           (pclk),
    .async_reset_n (presetn),
    .reset_n       (apb_reset_n)
  );

  // The descriptor table leaves reset only after the APB slave has, so the core never sees a request left over
  // from before the reset.
  tmu_reset_sync u_desc_reset (
    .clk           (clk),
    .async_reset_n (apb_reset_n),
    .reset_n       (desc_reset_n)
  );

  // descriptors
  tmu_apb u_apb (
    .pclk        (pclk),
    .reset_n     (apb_reset_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata[19:0]),
    .apb_prdata  (apb_read_value),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .request     (request),
    .hold_write  (hold_write),
    .hold_index  (hold_index),
    .hold_data   (hold_data),
    .acknowledge (acknowledge),
    .read_data   (read_data)
  );

  assign apb_prdata = {12'd0, apb_read_value};

  tmu_desc_table u_desc (
    .clk         (clk),
    .reset_n     (desc_reset_n),
    .request     (request),
    .hold_write  (hold_write),
    .hold_index  (hold_index),
    .hold_data   (hold_data),
    .acknowledge (acknowledge),
    .read_data   (read_data),
    .descriptors (descriptors)
  );

  // address pipeline
  tmu_address_path u_address (
    .clk         (clk),
    .reset_n     (core_reset_n),
    .scan_en     (scan_en),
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
    .descriptors (descriptors)
  );

  // filter pipeline
  tmu_filter_path #(
    .BANKS (BANKS)
  ) u_filter (
    .clk         (clk),
    .reset_n     (core_reset_n),
    .scan_en     (scan_en),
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
    .res_rgba    (res_rgba)
  );

endmodule
