# Sign-off settings of the block that every release shares
# Each configuration names its own modes, since the grade times function mode with constraints of its own.

# Activity for power comes from the sustained stream, between its first request and last result
[power]
workload = "test=workload,case=workload"
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"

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

# APB handshake between pclk and clk

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request"]
to = ["u_desc.u_request_sync.first_stage"]
reason = "the APB request enters the core through a two-flop synchronizer and stays high until the acknowledge has come back"

[[crossing]]
scheme = "synchroniser"
from = ["u_desc.acknowledge"]
to = ["u_apb.u_acknowledge_sync.first_stage"]
reason = "the acknowledge returns to pclk through a two-flop synchronizer and stays high until the request has fallen"

[[crossing]]
scheme = "qualified"
from = ["u_apb.hold_write", "u_apb.hold_index", "u_apb.hold_data"]
to = ["u_desc.write_select", "u_desc.read_data", "u_desc.entry[*].value"]
reason = "the holding register is loaded in the pclk cycle that raises the request and stays put until the acknowledge has crossed back, and the core reads it only once the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_desc.read_data"]
to = ["u_apb.apb_prdata"]
reason = "the core copies the entry before it raises the acknowledge and keeps it until the next request, and the APB side takes the copy only once the synchronized acknowledge is high"

# Resets

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.async_stage"]
modes = ["func"]
reason = "the core reset pin is asynchronous and reaches only the clear pins of its synchronizer, which releases it on clk"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.async_stage"]
modes = ["func"]
reason = "the APB reset pin is asynchronous and reaches only the clear pins of its synchronizer, which releases it on pclk"

[[crossing]]
scheme = "reset"
from = ["u_apb_reset.plain_stage[1]"]
to = ["u_desc_reset.async_stage"]
modes = ["func"]
reason = "the APB reset, synchronized to pclk, clears the descriptor table's own synchronizer, which releases it on clk only after the APB side is out of reset"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn", "u_apb_reset.plain_stage[1]"]
modes = ["shift"]
reason = "in scan shift the tester holds both reset pins high, and the pclk chain passes through the APB reset synchronizer's plain stages, whose shifting may clear the descriptor table's synchronizer, which is in no chain"
