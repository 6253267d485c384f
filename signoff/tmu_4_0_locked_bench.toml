include = ["signoff/tmu_4_0.limits.toml"]
name = "tmu-4.0-locked-bench"
design = "$design"

# Release 4.0's RTL under release 3.0's bench, its data and its twelve runs, for the lock, design and bench checks
[vars]
design = "build/parity/locked-bench/design.json"

[[macro]]
name = "fakeram7_256x34"
