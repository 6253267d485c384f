# Timing models of the block, with function mode's clocks and exceptions

# We leave out the port budgets, loads and driving cell, because the top sets its own on these pins and a driving
# cell here would be counted into every arc of the model. scan_en stays free, so that it keeps its arcs too.

set clk_period 1000
set pclk_period 10000
source constraints/clocks.sdc
source constraints/crossings.sdc
