# Strawberry-TMU: the specification's limits for the flat block tmu in release 1.2, the 1.0 GHz part with its
# power recovered. Every limit is release 1.1's, the block's own IR drop keeps to release 1.1's share, and the
# block's power on the workload has a ceiling.
kind = "block"
kit = "asap7"

# Planned size is about 48,000 cells; this is a ceiling at twice that.
cells = 96000

[limits]
# The base chip's grid above the M9 straps was closed with release 1.1's own drop of 1.60% and takes the rest of
# the 3% budget, so release 1.2 may take no more than release 1.1 did.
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

# The 1.0 GHz block's frozen outline, so that release 1.2 drops into release 1.1's place: die 155.736 x 108.540 um.
[[goal]]
figure = "die_area_um2"
max = 16903.6

# Release 1.1 drew 51.13 mW on the workload; release 1.2 must draw at most 40.0 mW, the same 2.5 mW per SRAM
# included.
[[goal]]
figure = "power_mw"
max = 40.0
