# Scan shift: both clocks at 100 MHz

set clk_period 10000
set pclk_period 10000
source constraints/clocks.sdc

# Scan enable is held on while the chains shift
set_case_analysis 1 [get_ports scan_en]

source constraints/ports.sdc
source constraints/crossings.sdc
