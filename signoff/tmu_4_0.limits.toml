# Strawberry-TMU: the specification's limits for the flat block tmu in release 4.0, the 1.0 GHz part with parity
# on its texel store for the data-centre chip. Every limit is release 3.0's, with 34-bit SRAMs, the interrupt's port
# budget and the bench's parity figures.
kind = "block"
kit = "asap7"

# Planned size is about 48,000 cells; this is a ceiling at twice that.
cells = 96000

[limits]
# The data-centre chip's grid above the M9 straps gives each block the same share as the base chip's, which was
# closed with release 1.1's own drop of 1.60% and takes the rest of the 3% budget.
ir_drop_pct = 1.60

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_256x34 = 2.5

[timing]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "tap_*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "gnt_*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "fill_*"
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# The parity interrupt leaves from a pclk flop and goes to the chip's interrupt controller on the APB side.
[[timing.port]]
name = "irq_*"
modes = ["func"]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[goal]]
figure = "bench_throughput_pct"
min = 99.9

[[goal]]
figure = "bench_req_to_tap_cycles"
max = 26

[[goal]]
figure = "bench_gnt_to_res_cycles"
max = 13

# Release 3.0 has a die of 143.208 x 100.440 um (14,383.8 um2) under a ceiling of 16,000 um2. Release 4.0 keeps that
# ceiling, with its outline sized from its own netlist at 54% starting utilization.
[[goal]]
figure = "die_area_um2"
max = 16000.0

# Release 3.0 drew 37.59 mW on the workload; release 4.0 keeps the ceiling of 40.0 mW, 2.5 mW per SRAM included.
[[goal]]
figure = "power_mw"
max = 40.0

# In every run, each tap that reads a word written with a parity bit inverted is counted, and no other tap is.
[[goal]]
figure = "bench_min_parity_detected_pct"
min = 100

[[goal]]
figure = "bench_max_parity_false_errors"
max = 0
