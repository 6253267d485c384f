"""Writes a design file with a copy's RTL from one design file and the bench, data and runs of another, for the
function checks.

    python3 scripts/bench_design.py RTL_DESIGN BENCH_DESIGN OUT
"""

import json
import sys

rtl_path, bench_path, out_path = sys.argv[1:4]
with open(rtl_path) as handle:
    design = json.load(handle)
with open(bench_path) as handle:
    bench = json.load(handle)["bench"]

if not bench.get("plusargs"):
    sys.exit(f"bench-design: {bench_path} lists no runs")
design["bench"] = bench

# The file serves the function checks alone, so it names no flow of its own.
design["flow"] = None

with open(out_path, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
