# Function at the 1.2 GHz grade: clk at 833 ps, pclk at 100 MHz
# The clock, port and crossing files are those of release 1.0 and 1.1, so the port budgets stay the same in ps.

set clk_period 833
set pclk_period 10000
source constraints/clocks.sdc

# Scan shift is off in function
set_case_analysis 0 [get_ports scan_en]

source constraints/ports.sdc
source constraints/crossings.sdc
