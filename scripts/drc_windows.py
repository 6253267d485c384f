# Windows of the die that sign-off's DRC runs checked, from the clipped GDS of each window

import glob
import math
import os
import sys

try:
    import klayout.db as db
except ImportError:
    import pya as db

# Sign-off cuts the die into windows of about 10 um, as many columns and rows as the die's width and height hold
# started 10 um steps (16 by 11 on release 1.0's outline, 15 by 11 on release 3.0's), each an equal share of the die
WINDOW_UM = 10.0

# The kit's cut layers, V0 to V8
VIA_LAYERS = {(18, 0), (21, 0), (25, 0), (35, 0), (45, 0), (55, 0), (65, 0), (75, 0), (85, 0)}


# Under the layout viewer a message given to SystemExit ends the script with status 0, so the message is printed
# and the status given alone
def fail(message):
    print(message, file=sys.stderr, flush=True)
    raise SystemExit(1)


runs = os.environ.get("DRC_RUNS", "").split()
if not runs:
    fail("drc-windows: no run folder given in DRC_RUNS")

seen = set()
grid = None
for run in runs:
    files = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
    if not files:
        fail(f"drc-windows: no window of {run}/drc")
    windows = set()
    for name in files:
        layout = db.Layout()
        layout.read(name)
        top = layout.top_cell()
        die = top.dbbox_per_layer(layout.find_layer(235, 0))
        if die.empty():
            fail(f"drc-windows: {name} has no die boundary")
        if grid is None:
            grid = (die, math.ceil(die.width() / WINDOW_UM - 1e-6), math.ceil(die.height() / WINDOW_UM - 1e-6))
        elif die != grid[0]:
            fail(f"drc-windows: {name} has the die {die}, where an earlier window had {grid[0]}")
        COLUMNS, ROWS = grid[1], grid[2]

        # Cuts that cross the window's edge are kept whole, and on some layers a window holds only those, or only
        # a row of cells that lies across its edge. Each via layer votes for the grid square of the middle of the
        # box round its cuts, and the square with most layers is the window's; where layers tie, the square that
        # holds most cut centres of those layers wins.
        layer_votes = {}
        cut_votes = {}
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if (info.layer, info.datatype) not in VIA_LAYERS:
                continue
            box = top.dbbox_per_layer(index)
            if box.empty():
                continue
            centre = box.center()
            square = (int((centre.x - die.left) / die.width() * COLUMNS), int((centre.y - die.bottom) / die.height() * ROWS))
            layer_votes[square] = layer_votes.get(square, 0) + 1
            shapes = top.begin_shapes_rec(index)
            while not shapes.at_end():
                centre = shapes.shape().dbbox().transformed(shapes.dtrans()).center()
                column = int((centre.x - die.left) / die.width() * COLUMNS)
                row = int((centre.y - die.bottom) / die.height() * ROWS)
                cut_votes[(column, row)] = cut_votes.get((column, row), 0) + 1
                shapes.next()
        if not layer_votes:
            fail(f"drc-windows: {name} holds no shape to place it by")
        windows.add(max(layer_votes, key=lambda square: (layer_votes[square], cut_votes.get(square, 0))))
    if len(windows) != len(files):
        fail(f"drc-windows: {run} has {len(files)} windows, placed on {len(windows)} grid squares")
    new = len(windows - seen)
    seen |= windows
    print(f"drc-windows: {run}: {len(windows)} windows, {new} not in an earlier run, {len(seen)} of "
          f"{COLUMNS * ROWS} so far")

COLUMNS, ROWS = grid[1], grid[2]
missing = sorted((column, row) for column in range(COLUMNS) for row in range(ROWS) if (column, row) not in seen)
print(f"drc-windows: {len(seen)} of {COLUMNS * ROWS} windows checked, unchecked (column, row): {missing}")
