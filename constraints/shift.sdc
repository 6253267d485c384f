# Scan test: both clocks at 100 MHz, shift and capture

set clk_period 10000
set pclk_period 10000
source constraints/clocks.sdc
source constraints/ports.sdc
source constraints/crossings.sdc

# The scan enable is left free, so that shift, capture and the enable's own fan-out to every scan flop and clock
# gate are timed. It reaches registers of both clocks, so it has a budget against each, of the core ports' size:
# a budget against the other clock is then held to the crossings' bound of one core period.
set_input_delay {*}$core -max 400 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$apb -max 400 -add_delay [get_ports scan_en]
set_input_delay {*}$apb -min 0 -add_delay [get_ports scan_en]
