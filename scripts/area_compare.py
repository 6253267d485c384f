"""Two area tables side by side: netlist and final layout by unit and by kind, and hold buffers by end pin.

    python3 scripts/area_compare.py REFERENCE_AREA_CSV CANDIDATE_AREA_CSV REFERENCE_NAME CANDIDATE_NAME
"""

import csv
import sys
from collections import defaultdict


def read(path):
    areas = defaultdict(float)
    holds = defaultdict(int)
    with open(path) as handle:
        rows = list(csv.reader(handle))
    if not rows or rows[0] != ["layout", "unit", "kind", "cells", "area_um2"]:
        sys.exit(f"area-compare: {path} is not an area table")
    section = "area"
    for row in rows[1:]:
        if not row:
            continue
        if row[0] == "hold" and row[1] == "launch":
            section = "hold"
            continue
        if section == "area":
            if len(row) != 5:
                sys.exit(f"area-compare: {path}: unparsed line {','.join(row)}")
            layout, unit, kind, _, area = row
            areas[(layout, "unit", unit)] += float(area)
            areas[(layout, "kind", kind)] += float(area)
        else:
            if len(row) != 5 or row[0] != "hold":
                sys.exit(f"area-compare: {path}: unparsed line {','.join(row)}")
            holds[row[3]] += int(row[4])
    for layout in ("netlist", "final"):
        if not any(key[0] == layout for key in areas):
            sys.exit(f"area-compare: {path} has no {layout} rows")
    return areas, holds


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    reference, candidate = read(sys.argv[1]), read(sys.argv[2])
    names = sys.argv[3:5]
    for layout, title in (("netlist", "Synthesized netlist"), ("final", "Final layout")):
        for group in ("unit", "kind"):
            keys = sorted({key[2] for table in (reference[0], candidate[0]) for key in table
                           if key[0] == layout and key[1] == group})
            print(f"{title} by {group}, um2")
            print(f"    {group:<24} {names[0]:>12} {names[1]:>12} {'change':>10}")
            total = [0.0, 0.0]
            for key in keys:
                if layout == "final" and group == "kind" and key == "fill":
                    continue
                if layout == "final" and group == "unit" and key == "physical":
                    continue
                values = [table[0].get((layout, group, key), 0.0) for table in (reference, candidate)]
                total = [total[0] + values[0], total[1] + values[1]]
                print(f"    {key:<24} {values[0]:12.1f} {values[1]:12.1f} {values[1] - values[0]:+10.1f}")
            if group == "unit":
                print(f"    {'all, SRAMs in':<24} {total[0]:12.1f} {total[1]:12.1f} {total[1] - total[0]:+10.1f}")
            print()
    print("Hold buffers by end pin")
    for key in sorted(set(reference[1]) | set(candidate[1])):
        values = [reference[1].get(key, 0), candidate[1].get(key, 0)]
        print(f"    {key:<24} {values[0]:12d} {values[1]:12d} {values[1] - values[0]:+10d}")
    print(f"    {'all':<24} {sum(reference[1].values()):12d} {sum(candidate[1].values()):12d}"
          f" {sum(candidate[1].values()) - sum(reference[1].values()):+10d}")


main()
