# Asynchronous resets and the APB handshake between clk and pclk

# The resets are asynchronous at the pins and reach only the synchronizers' clear pins. We bound them to one period
# of the receiving clock and drop hold, because release is retimed by the synchronizer.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# Handshake and held data cross through two-flop synchronizers, and the held words are stable for at least two
# cycles of the receiving clock before they are read. We bound every crossing to one core period and drop hold.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
