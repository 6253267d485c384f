# Windows of the die that sign-off's DRC runs checked, from the clipped GDS of each window

import glob
import os
import sys

try:
    import klayout.db as db
except ImportError:
    import pya as db

# Sign-off cuts the die into 10 um windows, 16 by 11 on this outline
COLUMNS, ROWS = 16, 11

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

        # Cuts that cross the window's edge are kept whole, and on some layers a window holds only those, so the
        # window is the grid square that holds most of the centres of the cuts of every via layer.
        votes = {}
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if (info.layer, info.datatype) not in VIA_LAYERS:
                continue
            shapes = top.begin_shapes_rec(index)
            while not shapes.at_end():
                centre = shapes.shape().dbbox().transformed(shapes.dtrans()).center()
                column = int((centre.x - die.left) / die.width() * COLUMNS)
                row = int((centre.y - die.bottom) / die.height() * ROWS)
                votes[(column, row)] = votes.get((column, row), 0) + 1
                shapes.next()
        if not votes:
            fail(f"drc-windows: {name} holds no shape to place it by")
        windows.add(max(votes, key=votes.get))
    if len(windows) != len(files):
        fail(f"drc-windows: {run} has {len(files)} windows, placed on {len(windows)} grid squares")
    new = len(windows - seen)
    seen |= windows
    print(f"drc-windows: {run}: {len(windows)} windows, {new} not in an earlier run, {len(seen)} of "
          f"{COLUMNS * ROWS} so far")

missing = sorted((column, row) for column in range(COLUMNS) for row in range(ROWS) if (column, row) not in seen)
print(f"drc-windows: {len(seen)} of {COLUMNS * ROWS} windows checked, unchecked (column, row): {missing}")
