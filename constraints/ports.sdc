# Port budgets by interface, counted from the mean clock arrival at the registers

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# Sample request
set_input_delay {*}$core -max 450 [get_ports {req_valid req_x* req_y* req_z* req_quad* req_desc*}]
set_input_delay {*}$core -min 0 [get_ports {req_valid req_x* req_y* req_z* req_quad* req_desc*}]
set_output_delay {*}$core -max 450 [get_ports req_ready]
set_output_delay {*}$core -min 0 [get_ports req_ready]

# Tap request
set_output_delay {*}$core -max 400 [get_ports {tap_valid tap_face* tap_x* tap_y* tap_level* tap_frac_x* tap_frac_y* tap_missing* tap_desc*}]
set_output_delay {*}$core -min 0 [get_ports {tap_valid tap_face* tap_x* tap_y* tap_level* tap_frac_x* tap_frac_y* tap_missing* tap_desc*}]
set_input_delay {*}$core -max 400 [get_ports tap_ready]
set_input_delay {*}$core -min 0 [get_ports tap_ready]

# Grant
set_input_delay {*}$core -max 400 [get_ports {gnt_valid gnt_slot* gnt_frac_x* gnt_frac_y* gnt_missing*}]
set_input_delay {*}$core -min 0 [get_ports {gnt_valid gnt_slot* gnt_frac_x* gnt_frac_y* gnt_missing*}]
set_output_delay {*}$core -max 400 [get_ports gnt_ready]
set_output_delay {*}$core -min 0 [get_ports gnt_ready]

# Fill
set_input_delay {*}$core -max 500 [get_ports {fill_valid fill_line* fill_block* fill_data*}]
set_input_delay {*}$core -min 0 [get_ports {fill_valid fill_line* fill_block* fill_data*}]
set_output_delay {*}$core -max 500 [get_ports fill_ready]
set_output_delay {*}$core -min 0 [get_ports fill_ready]

# Result
set_output_delay {*}$core -max 450 [get_ports {res_valid res_rgba*}]
set_output_delay {*}$core -min 0 [get_ports {res_valid res_rgba*}]
set_input_delay {*}$core -max 450 [get_ports res_ready]
set_input_delay {*}$core -min 0 [get_ports res_ready]

# APB
set_input_delay {*}$apb -max 4000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$apb -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_output_delay {*}$apb -max 4000 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb -min 0 [get_ports {apb_prdata* apb_pready apb_pslverr}]

# Scan chains, half a period of their clock each side
set_input_delay {*}$core -max [expr {0.5 * $clk_period}] [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set_output_delay {*}$core -max [expr {0.5 * $clk_period}] [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$apb -max [expr {0.5 * $pclk_period}] [get_ports {scan_in[16]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$apb -max [expr {0.5 * $pclk_period}] [get_ports {scan_out[16]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[16]}]
