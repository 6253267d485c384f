"""Sets the core clock of a copy's design.json to the grade's period, for the bench's period and the target.

The copy's file lists already point at the copy (eco/relocate.py); this gives clk the period of the 1.2 GHz grade
and names the grade's function-mode constraints and flow settings.
"""

import json
import sys

path, period_ns, sdc, settings = sys.argv[1], float(sys.argv[2]), sys.argv[3], sys.argv[4]
with open(path) as handle:
    design = json.load(handle)

clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
if len(clocks) != 1:
    sys.exit(f"{path}: expected one clock on port clk, found {len(clocks)}")
clocks[0]["period_ns"] = period_ns
clocks[0]["target_ns"] = period_ns
design["flow"]["sdc"] = [sdc]
design["flow"]["config"] = settings

with open(path, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
