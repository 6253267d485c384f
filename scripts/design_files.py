"""Adds a copy's RTL files that its design.json does not list yet, after the file they belong with.

    python3 scripts/design_files.py SOURCE FILE...

A file named like tmu_filter_row.v goes after tmu_filter.v; any other new file goes at the end of the list.
"""

import json
import os
import sys

source, files = sys.argv[1].rstrip("/"), sys.argv[2:]
path = f"{source}/design.json"
with open(path) as handle:
    design = json.load(handle)
listed = design["files"]
for file in files:
    name = f"rtl/{os.path.basename(file)}"
    if name in listed:
        continue
    if not os.path.exists(f"{source}/{name}"):
        sys.exit(f"design-files: {source}/{name} is missing")
    stem = name[:-2]
    owners = [index for index, item in enumerate(listed) if stem.startswith(item[:-2] + "_")]
    listed.insert(owners[-1] + 1 if owners else len(listed), name)
with open(path, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
