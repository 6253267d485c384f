# Function of release 4.0: clk at 1 GHz, pclk at 100 MHz, with the parity interrupt

set clk_period 1000
set pclk_period 10000
source constraints/clocks.sdc

# Scan shift is off in function
set_case_analysis 0 [get_ports scan_en]

source constraints/ports.sdc
source constraints/irq.sdc
source constraints/crossings.sdc
