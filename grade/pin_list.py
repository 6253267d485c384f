"""Writes the signal pins of a routed DEF as one line each: name, layer, and the box in DEF units.

The 1.2 GHz grade takes its pins from release 1.1's final layout, so that it drops into the same place in the chip:
    python3 grade/pin_list.py build/eco/flow/final.def > grade/pins_1_1.txt
"""

import re
import sys

text = open(sys.argv[1]).read()
units = re.search(r"UNITS DISTANCE MICRONS (\d+) ;", text)
section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.S | re.M)
if not units or not section:
    sys.exit(f"{sys.argv[1]}: no units or no PINS section")

pins = []
for entry in section.group(2).split(";\n"):
    if not entry.strip():
        continue
    name = re.match(r"\s*- (\S+) ", entry)
    if name is None:
        sys.exit(f"{sys.argv[1]}: unread pin entry: {entry.strip()[:60]}")
    if "+ SPECIAL" in entry:
        continue
    shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
    placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
    if len(shapes) != 1 or placed is None or placed.group(3) != "N":
        sys.exit(f"{sys.argv[1]}: pin {name.group(1)} is not one placed shape in orientation N")
    layer, left, bottom, right, top = shapes[0]
    x, y = int(placed.group(1)), int(placed.group(2))
    pins.append(f"{name.group(1)} {layer} {x + int(left)} {y + int(bottom)} {x + int(right)} {y + int(top)}")

print(f"# Signal pins of {sys.argv[1]}, in units of {units.group(1)} per um, written by grade/pin_list.py")
print("\n".join(pins))
