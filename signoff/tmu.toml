include = "signoff/tmu.limits.toml"
design = "design.json"

# Activity for power comes from the sustained stream, between its first request and last result
[power]
workload = "test=workload,case=workload"
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"

[[macro]]
name = "fakeram7_256x32"
