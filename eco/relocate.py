"""Points the file lists of a patched copy's design.json at the copy, since sign-off reads them from the project's root."""

import json
import sys

source = sys.argv[1].rstrip("/")
path = f"{source}/design.json"
with open(path) as handle:
    design = json.load(handle)


def inside(names):
    return [f"{source}/{name}" for name in names]


design["files"] = inside(design["files"])
design["inc"] = inside(design["inc"])
design["model"] = f"{source}/{design['model']}"
for key in ("files", "inc", "data"):
    design["bench"][key] = inside(design["bench"][key])

with open(path, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
