include = ["signoff/tmu_2_1.limits.toml", "signoff/tmu.common.toml"]
name = "tmu-2.1"
design = "$source/design.json"

# Release 2.1's layout, and the release 2.0 final layout whose place in the chip it takes
[vars]
source = "build/power/source"
layout = "build/power/flow/final.def"
gds = "build/power/flow/final.gds"
synth = "build/power/synth/tmu.v"
start = "build/grade/flow/final.def"

[files]
synth = "$synth"
def = "$layout"
gds = "$gds"

# Function at 833 ps, and scan shift
[[mode]]
name = "func"
sdc = ["constraints/func_1g2.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Drop-in for release 2.0
[frozen]
start = "$start"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["M9"]
reason = "release 2.1 replaces release 2.0 at the same place in the chip's floorplan and the integrator swaps only the views, so its ports, pin shapes, pin order and outline are those of release 2.0 (which are release 1.1's), and its M9 supply straps, which meet the chip's grid, are exactly those of release 2.0"

# Release 2.1 has release 1.1's function, descriptor rule included, so the clamp's upper arm stays unreachable.
[[coverage.exclude]]
module = "tmu_addr_ctrl"
text = ["(size > 4'd10) ? 4'd10 : size"]
reason = "the descriptor rule refuses a write of log2_size above 10 and the APB reset clears every entry, so the clamp's upper arm is unreachable from release 1.1 on; release 1.0 reached it through the special case's entries of size 11 to 15"
