include = ["signoff/tmu_1_2.limits.toml", "signoff/tmu.common.toml"]
name = "tmu-1.2"
design = "$source/design.json"

# Release 1.2's layout, and the release 1.1 final layout whose place in the chip it takes
[vars]
source = "build/base/source"
layout = "build/base/flow/final.def"
gds = "build/base/flow/final.gds"
synth = "build/base/synth/tmu.v"
start = "build/eco/flow/final.def"

[files]
synth = "$synth"
def = "$layout"
gds = "$gds"

# Function at 1.0 ns, and scan shift
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Drop-in for release 1.1
[frozen]
start = "$start"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["M9"]
reason = "release 1.2 replaces release 1.1 at the same place in the chip's floorplan and the integrator swaps only the views, so its ports, pin shapes, pin order and outline are those of release 1.1, and its M9 supply straps, which meet the chip's grid, are exactly those of release 1.1"

# Release 1.2 has release 1.1's function, descriptor rule included, so the clamp's upper arm stays unreachable.
[[coverage.exclude]]
module = "tmu_addr_ctrl"
text = ["(size > 4'd10) ? 4'd10 : size"]
reason = "the descriptor rule refuses a write of log2_size above 10 and the APB reset clears every entry, so the clamp's upper arm is unreachable from release 1.1 on; release 1.0 reached it through the special case's entries of size 11 to 15"
