include = ["signoff/tmu_3_0.limits.toml", "signoff/tmu.common.toml"]
name = "tmu-3.0"
design = "$source/design.json"

# Release 3.0's layout, and the release 1.2 final layout whose ports and pin order it keeps
[vars]
source = "build/area/source"
layout = "build/area/flow/final.def"
gds = "build/area/flow/final.gds"
synth = "build/area/synth/tmu.v"
start = "build/base/flow/final.def"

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

# A new part with release 1.2's ports
[frozen]
start = "$start"
keep = ["ports", "pin_order"]
reason = "release 3.0 is a new part for the next chip with an outline, pin positions and M9 straps of its own, while its ports and the order of its pins along each edge are release 1.2's, so that the chip's netlist and its routing channels carry over"

# Release 3.0 has release 1.1's function, descriptor rule included, so the clamp's upper arm stays unreachable.
[[coverage.exclude]]
module = "tmu_addr_ctrl"
text = ["(size > 4'd10) ? 4'd10 : size"]
reason = "the descriptor rule refuses a write of log2_size above 10 and the APB reset clears every entry, so the clamp's upper arm is unreachable from release 1.1 on; release 1.0 reached it through the special case's entries of size 11 to 15"
