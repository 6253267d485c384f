"""Static IR drop of a sign-off run at its worst node and at a given point, per rail.

    python3 scripts/ir_point.py RUN X Y [RADIUS]

RUN is a sign-off output folder (its ir/VDD.voltage.csv and ir/VSS.voltage.csv are read), X and Y a point in um.
The drop at the point is the worst of the nodes within RADIUS um of it in x and in y (1.5 by default).
"""

import csv
import sys

SUPPLY_V = 0.7

if len(sys.argv) not in (4, 5):
    sys.exit(__doc__)
run, x, y = sys.argv[1], float(sys.argv[2]), float(sys.argv[3])
radius = float(sys.argv[4]) if len(sys.argv) == 5 else 1.5

for rail in ("VDD", "VSS"):
    path = f"{run}/ir/{rail}.voltage.csv"
    nodes = []
    with open(path) as handle:
        for row in csv.DictReader(handle):
            voltage = float(row["Voltage"])
            drop = SUPPLY_V - voltage if rail == "VDD" else voltage
            nodes.append((100 * drop / SUPPLY_V, float(row["X location"]), float(row["Y location"]), row["Instance"]))
    if not nodes:
        sys.exit(f"ir-point: {path} holds no node")
    worst = max(nodes)
    near = [node for node in nodes if abs(node[1] - x) <= radius and abs(node[2] - y) <= radius]
    if not near:
        sys.exit(f"ir-point: no {rail} node within {radius} um of ({x}, {y}) in {path}")
    print(f"{rail}: worst {worst[0]:.2f}% at ({worst[1]:.1f}, {worst[2]:.1f}) {worst[3]}; "
          f"{max(near)[0]:.2f}% at ({x}, {y}), worst of {len(near)} nodes within {radius} um")
