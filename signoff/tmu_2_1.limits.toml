# Strawberry-TMU: the specification's limits for the flat block tmu in release 2.1, the 1.2 GHz grade with its
# power recovered. Every limit is that of the 1.2 GHz grade, and the block's power on the workload has a ceiling.
kind = "block"
kit = "asap7"

# Planned size is about 48,000 cells; this is a ceiling at twice that.
cells = 96000

# The chip's grid above the M9 straps was given 1.40% of the 3% budget at 1.0 GHz. It stays as it is for the
# grade and carries about 11% more current per instance, so the block's own share shrinks to 1.45%.
[limits]
ir_drop_pct = 1.45

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_256x32 = 2.5

[timing]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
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

# The 1.0 GHz block's frozen outline, so that the grade drops into the same place: die 155.736 x 108.540 um.
[[goal]]
figure = "die_area_um2"
max = 16903.6

# The 1.2 GHz grade drew 57.07 mW on the workload; release 2.1 must draw at most 46.0 mW, the same 2.5 mW per SRAM
# included.
[[goal]]
figure = "power_mw"
max = 46.0
