include = ["signoff/tmu_4_0.limits.toml", "signoff/tmu.block.toml", "signoff/tmu.macro_4_0.toml"]
name = "tmu-4.0"
design = "$source/design.json"

# Release 4.0's layout, and the release 3.0 final layout whose ports and pin order it keeps
[vars]
source = "build/parity/source"
layout = "build/parity/flow/final.def"
gds = "build/parity/flow/final.gds"
synth = "build/parity/synth/tmu.v"
start = "build/area/flow/final.def"

[files]
synth = "$synth"
def = "$layout"
gds = "$gds"

# Function at 1.0 ns, and scan shift, each with the parity interrupt's budget
[[mode]]
name = "func"
sdc = ["constraints/func_4_0.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_4_0.sdc"]

# A new part with release 3.0's ports and one more
[frozen]
start = "$start"
keep = ["ports", "pin_order"]
except = ["irq_parity", "rst_n"]
reason = "release 4.0 is a new part for the data-centre chip with an outline, pin positions and M9 straps of its own, while its ports and the order of its pins along each edge are release 3.0's, so that the chip's netlist and routing channels carry over. irq_parity is the one new port, an output on the south edge right after the APB group, toward the chip's interrupt controller on the APB side. The check names a pin by the pin before it along its edge, so it also names rst_n, the next pin east of irq_parity, whose place in the order is unchanged (was after scan_in[16], is after irq_parity); make parity-pin-list shows every pin of release 3.0 in its order"

# Release 3.0's SRAM, which only the frozen start holds
[[macro]]
name = "fakeram7_256x32"

# Parity registers behind the APB handshake
# The holding register is now 32 bits wide, with a bit that selects the parity registers, and the core's read copy
# carries the parity registers' words as well as the descriptors.

[[crossing]]
scheme = "qualified"
from = ["u_apb.hold_write", "u_apb.hold_index", "u_apb.hold_parity", "u_apb.hold_data"]
to = ["u_desc.write_select", "u_desc.control_write", "u_desc.status_write", "u_desc.read_data", "u_parity_log.*"]
reason = "the holding register, its parity select included, is loaded in the pclk cycle that raises the request and stays put until the acknowledge has crossed back. The core decodes it and copies a parity register only once the synchronized request is high, and PAR_CONTROL and PAR_STATUS take the held word one clk edge after the registered write strobe that this decode sets"

# Parity interrupt
[[crossing]]
scheme = "synchroniser"
from = ["u_parity_log.flag"]
to = ["u_apb.u_flag_sync.first_stage"]
reason = "the core's parity flag is a level that enters pclk through a two-flop synchronizer, and irq_parity is a pclk flop behind it"

# Release 4.0 keeps release 1.1's descriptor rule, so the clamp's upper arm stays unreachable.
[[coverage.exclude]]
module = "tmu_addr_ctrl"
text = ["(size > 4'd10) ? 4'd10 : size"]
reason = "the descriptor rule refuses a write of log2_size above 10 and the APB reset clears every entry, so the clamp's upper arm is unreachable from release 1.1 on; release 1.0 reached it through the special case's entries of size 11 to 15"
