include = ["signoff/tmu_1g2.limits.toml", "signoff/tmu.common.toml"]
name = "tmu_1g2"
design = "build/grade/source/design.json"

# The grade's layout, and the release 1.1 final layout whose place in the chip it takes
[vars]
layout = "build/grade/flow/final.def"
gds = "build/grade/flow/final.gds"
synth = "build/grade/synth/tmu.v"
start = "build/eco/flow/final.def"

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

# Drop-in for release 1.1
[frozen]
start = "$start"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["M9"]
reason = "the grade replaces release 1.1 at the same place in the chip's floorplan and the integrator swaps only the views, so its ports, pin shapes, pin order and outline are those of release 1.1, and its M9 supply straps, which meet the chip's grid, are exactly those of release 1.1"

# The grade has release 1.1's function, descriptor rule included, so the clamp's upper arm stays unreachable.
[[coverage.exclude]]
module = "tmu_addr_ctrl"
text = ["(size > 4'd10) ? 4'd10 : size"]
reason = "the descriptor rule refuses a write of log2_size above 10 and the APB reset clears every entry, so the clamp's upper arm is unreachable from release 1.1 on; release 1.0 reached it through the special case's entries of size 11 to 15"
