include = ["signoff/tmu.limits.toml", "signoff/tmu.common.toml"]
name = "tmu-1.1"
design = "build/eco/source/design.json"

# The release 1.1 layout, and the release 1.0 final layout that it was changed from
[vars]
layout = "build/eco/flow/final.def"
gds = "build/eco/flow/final.gds"
synth = "build/eco/synth/tmu.v"
start = "build/flow/final.def"

[files]
synth = "$synth"
def = "$layout"
gds = "$gds"

# Function at 1 GHz, and scan shift
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Metal only
[frozen]
start = "$start"
keep = ["ports", "placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V6", "M7", "V7", "M8", "V8", "M9"]
reason = "release 1.0 stands 256 times in the chip's database, so release 1.1 reconnects spare cells of its final layout (repair cells and fill included) with new wires and changes no base layer, pin, outline or clock tree; its wires stay on M1 to M6, so the masks from V6 up are those of release 1.0"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Release 1.1 refuses every APB write whose log2_size is above 10, and an APB reset clears the table to 0, so no
# entry can hold such a size and the clamp in the core's read of the table never takes its upper arm.
[[coverage.exclude]]
module = "tmu_addr_ctrl"
text = ["(size > 4'd10) ? 4'd10 : size"]
reason = "the descriptor rule refuses a write of log2_size above 10 and the APB reset clears every entry, so the clamp's upper arm is unreachable from release 1.1 on; release 1.0 reached it through the special case's entries of size 11 to 15"
