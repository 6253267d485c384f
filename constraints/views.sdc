# Timing models of the block, with function mode's clocks and exceptions

# We leave out the port budgets, loads and driving cell, because the top sets its own on these pins and a driving
# cell here would be counted into every arc of the model. scan_en stays free, so that it keeps its arcs too.

# clk at 1 GHz, unless the views' make gives a grade's own period in ps
set clk_period 1000
if {[info exists ::env(VIEWS_CLK_PERIOD)]} { set clk_period $::env(VIEWS_CLK_PERIOD) }
set pclk_period 10000
source constraints/clocks.sdc
source constraints/crossings.sdc
