# Strawberry-TMU: the specification's limits for the flat block tmu in release 3.0, the 1.0 GHz part with its
# area recovered in an outline of its own for the next chip. Every limit is release 1.2's, with a smaller ceiling
# on the die area.
kind = "block"
kit = "asap7"

# Planned size is about 48,000 cells; this is a ceiling at twice that.
cells = 96000

[limits]
# The next chip's grid above the M9 straps is planned with the same share for each block as the base chip's, which
# was closed with release 1.1's own drop of 1.60% and takes the rest of the 3% budget.
ir_drop_pct = 1.60

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_256x32 = 2.5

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

[[goal]]
figure = "bench_throughput_pct"
min = 99.9

[[goal]]
figure = "bench_req_to_tap_cycles"
max = 26

[[goal]]
figure = "bench_gnt_to_res_cycles"
max = 13

# Releases 1.0 to 1.2 have a die of 155.736 x 108.540 um (16,903.6 um2). Release 3.0 must be at least 5.3% smaller,
# with the outline sized from its own netlist at 54% starting utilization.
[[goal]]
figure = "die_area_um2"
max = 16000.0

# Release 1.2 drew 38.60 mW on the workload; release 3.0 must keep within release 1.2's ceiling of 40.0 mW, the
# same 2.5 mW per SRAM included.
[[goal]]
figure = "power_mw"
max = 40.0
