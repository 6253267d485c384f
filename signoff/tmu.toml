include = "signoff/tmu.limits.toml"
design = "design.json"

# Activity for power comes from the sustained stream, between its first request and last result
[power]
workload = "test=workload,case=workload"
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"

[[macro]]
name = "fakeram7_256x32"

# The layout under judgement; -D layout=... picks another stage's DEF
[vars]
layout = "build/flow/placed.def"

[files]
synth = "build/synth/tmu.v"
def = "$layout"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan ports, clock and reset drivers, and every port in shift mode
[[timing.port]]
name = "*"
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and their chains stitched after the first placement"
