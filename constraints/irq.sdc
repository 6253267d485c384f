# Parity interrupt, from a pclk flop, with the APB outputs' budget

set_output_delay {*}$apb -max 4000 [get_ports irq_parity]
set_output_delay {*}$apb -min 0 [get_ports irq_parity]
