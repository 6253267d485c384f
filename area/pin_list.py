"""Writes release 3.0's signal pins from release 1.1's list, or checks a list, for a die of the size given.

    python3 area/pin_list.py --outline FLOW_DIR/reports/outline.rpt > area/pins_3_0.txt
    python3 area/pin_list.py --die WIDTH HEIGHT --check LIST

The flow's CORE_MARGIN, TAP_STRIP, SRAM_CHANNEL, SRAM_GAP and PLATFORM_DIR come from the environment, as make
exports them, or from the options.
"""

import argparse
import os
import re
import sys

# Release 1.1's list and die, in DEF units
REFERENCE = "grade/pins_1_1.txt"
REFERENCE_DIE = (155736, 108540)
# Release 1.1's strip east of the SRAM row, which its pins were placed for
REFERENCE_TAP_STRIP = 21600
UNITS = 1000
MIN_TRACKS = 2
TECH_LEF = "lef/asap7_tech_1x_201209.lef"
SRAM_LEF = "lef/fakeram7_256x32.lef"


def fail(message):
    sys.exit(f"pin list: {message}")


def microns(text):
    return round(float(text) * UNITS)


def setting(value, name):
    value = value if value is not None else os.environ.get(name)
    if value in (None, ""):
        fail(f"{name} is not set (give it as an option or in the environment)")
    return microns(value)


def read_list(path):
    pins = []
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 6:
            fail(f"{path}:{number}: unread line: {line.strip()[:60]}")
        name, layer, *box = fields
        try:
            pins.append((name, layer, tuple(int(value) for value in box)))
        except ValueError:
            fail(f"{path}:{number}: unread line: {line.strip()[:60]}")
    if not pins:
        fail(f"{path}: no pins")
    return pins


def read_outline(path):
    text = open(path).read()
    die = re.search(r"die (\d+\.\d+) x (\d+\.\d+) um", text)
    if die is None:
        fail(f"{path}: no die line")
    return microns(die.group(1)), microns(die.group(2))


# Layer spacings
# A pin is a short wire end on, so its neighbours along the edge need the side spacing, and any other shape near
# its corners the corner spacing, whichever is larger.
def read_spacings(path):
    spacings = {}
    for layer, body in re.findall(r"^LAYER (\S+)\n(.*?)^END \1", open(path).read(), re.S | re.M):
        values = [float(value) for value in re.findall(r"^\s*SPACING ([\d.]+) ;", body, re.M)]
        values += [float(value) for value in re.findall(r"CORNERSPACING .*?SPACING ([\d.]+)", body, re.S)]
        if values:
            spacings[layer] = microns(max(values))
    return spacings


def read_sram(path):
    text = open(path).read()
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", text)
    clock = re.search(r"PIN clk\b.*?RECT ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) ;", text, re.S)
    if size is None or clock is None:
        fail(f"{path}: no size or no clk pin")
    return microns(size.group(1)), microns(size.group(2)), (microns(clock.group(2)) + microns(clock.group(4))) // 2


# Geometry of one die
# The regions are those that the flow's pin constraints give each group. M5 tracks start from the die's origin;
# the floorplan takes the M4 tracks' offset from the SRAM clock pins, at a fixed height under the core's top.
class Die:
    def __init__(self, width, height, settings):
        self.width, self.height = width, height
        margin = settings["margin"]
        sram_width, sram_height, clock_y = settings["sram"]
        row_width = 4 * (2 * sram_width + settings["channel"]) + 3 * settings["gap"]
        row_east = width - margin - settings["tap_strip"]
        row_west = row_east - row_width
        middle = height // 2
        self.regions = {
            "result": ("west", middle + 2000, height - 4000),
            "request": ("west", 4000, middle - 2000),
            "grant and fill": ("north", row_west, row_east),
            "tap": ("north", row_east + 1000, width - 4000),
            "APB": ("south", 4000, width // 3),
            "scan": ("south", width // 3, width - 12000),
            "clock": ("south", width - 6000, width - 2000),
        }
        self.pitch = settings["pitch"]
        self.offsets = {
            "west": (height - margin - sram_height + clock_y) % self.pitch,
            "north": settings["m5_offset"],
            "south": settings["m5_offset"],
        }

    def track(self, edge, centre):
        return (centre - self.offsets[edge]) / self.pitch

    def centre(self, edge, track):
        return self.offsets[edge] + track * self.pitch

    def first_track(self, edge, low):
        return -(-(low - self.offsets[edge]) // self.pitch)

    # A group's last track keeps the minimum pitch from the first track of a region that starts where it ends
    def track_range(self, group):
        edge, low, high = self.regions[group]
        first = self.first_track(edge, low)
        last = (high - self.offsets[edge]) // self.pitch
        for other_edge, other_low, _ in self.regions.values():
            if other_edge == edge and high <= other_low:
                last = min(last, self.first_track(edge, other_low) - MIN_TRACKS)
        return first, last

    def box(self, edge, centre, shape):
        depth, width = shape
        if edge == "west":
            return (0, centre - width // 2, depth, centre + width // 2)
        if edge == "north":
            return (centre - width // 2, self.height - depth, centre + width // 2, self.height)
        return (centre - width // 2, 0, centre + width // 2, depth)

    def edge_of(self, box):
        left, bottom, right, top = box
        edges = [edge for edge, touches in
                 (("west", left == 0), ("north", top == self.height), ("south", bottom == 0),
                  ("east", right == self.width)) if touches]
        return edges[0] if len(edges) == 1 else None


def group_of(name):
    if name.startswith("res_"):
        return "result"
    if name.startswith("req_"):
        return "request"
    if name.startswith(("gnt_", "fill_")):
        return "grant and fill"
    if name.startswith("tap_"):
        return "tap"
    if name.startswith("apb_") or name in ("pclk", "presetn", "scan_in[16]", "scan_out[16]"):
        return "APB"
    if name in ("rst_n", "scan_en") or re.fullmatch(r"scan_(in|out)\[\d+\]", name):
        return "scan"
    if name == "clk":
        return "clock"
    fail(f"port {name} belongs to no group")


def along(edge, box):
    return (box[1] + box[3]) // 2 if edge == "west" else (box[0] + box[2]) // 2


# Respacing of one group
# Each pin keeps its distance in tracks from the start of its group's region where the group fits the new
# region. Where it does not, the tracks beyond the minimum pitch between neighbours, and ahead of the first pin,
# shrink by one factor for the whole group, so clusters stay clusters and the order is kept.
def respace(tracks, old_first, first, last):
    offsets = [track - tracks[0] for track in tracks]
    lead = tracks[0] - old_first
    room = last - first
    if lead + offsets[-1] <= room:
        return [first + lead + offset for offset in offsets]
    slack = [lead] + [offsets[index] - offsets[index - 1] - MIN_TRACKS for index in range(1, len(offsets))]
    if min(slack) < 0:
        fail("release 1.1's pins stand closer than the minimum pitch")
    spare = room - MIN_TRACKS * (len(tracks) - 1)
    if spare < 0:
        return None
    total = sum(slack)
    placed = []
    running = 0
    for index, extra in enumerate(slack):
        running += extra
        placed.append(first + MIN_TRACKS * index + (running * spare) // total)
    return placed


def derive(reference, old, new):
    shapes = {}
    groups = {}
    for name, layer, box in reference:
        edge = old.edge_of(box)
        if edge is None:
            fail(f"{REFERENCE}: {name} is on no single edge of release 1.1's die")
        left, bottom, right, top = box
        shapes[name] = (layer, (right - left, top - bottom) if edge == "west" else (top - bottom, right - left))
        groups.setdefault(group_of(name), []).append((along(edge, box), name, edge))

    placed = {}
    for group, members in groups.items():
        members.sort()
        edge = members[0][2]
        if any(member[2] != edge or member[2] != old.regions[group][0] for member in members):
            fail(f"{REFERENCE}: group {group} is not on its edge")
        tracks = [old.track(edge, centre) for centre, _, _ in members]
        if any(track != int(track) for track in tracks):
            fail(f"{REFERENCE}: group {group} has a pin off release 1.1's tracks")
        new_tracks = respace([int(track) for track in tracks], old.track_range(group)[0], *new.track_range(group))
        if new_tracks is None:
            fail(f"group {group} ({len(members)} pins) does not fit its region on the die")
        for track, (_, name, _) in zip(new_tracks, members):
            layer, shape = shapes[name]
            placed[name] = (layer, new.box(edge, new.centre(edge, track), shape))
    return [(name, *placed[name]) for name, _, _ in reference]


# Checks
# Every port of release 1.1 once, on one edge and inside the die, on a track, inside its group's region, in release 1.1's order
# along each edge, and clear of every other pin on its layer by the layer's spacing.
def check(pins, reference, old, new, spacings):
    errors = []
    names = [name for name, _, _ in pins]
    expected = [name for name, _, _ in reference]
    if sorted(names) != sorted(expected):
        missing = sorted(set(expected) - set(names))
        extra = sorted(set(names) - set(expected))
        repeated = sorted({name for name in names if names.count(name) > 1})
        errors.append(f"ports differ from release 1.1's: missing {missing[:5]}, extra {extra[:5]}, twice {repeated[:5]}")

    reference_shapes = {name: (layer, box[2] - box[0], box[3] - box[1]) for name, layer, box in reference}
    reference_edges = {name: old.edge_of(box) for name, _, box in reference}
    order = {}
    for name, layer, box in pins:
        edge = new.edge_of(box)
        old_edge = reference_edges.get(name)
        if edge is None or box[0] < 0 or box[1] < 0 or box[2] > new.width or box[3] > new.height:
            errors.append(f"{name} is on no single edge of the die, or reaches past it")
            continue
        if name in reference_shapes and (layer, box[2] - box[0], box[3] - box[1]) != reference_shapes[name]:
            errors.append(f"{name}: layer or size differs from release 1.1's")
        if edge != old_edge:
            errors.append(f"{name} is on the {edge} edge, release 1.1 has it on the {old_edge}")
        centre = along(edge, box)
        if new.track(edge, centre) != int(new.track(edge, centre)):
            errors.append(f"{name} is off the tracks of its edge")
        group_edge, low, high = new.regions[group_of(name)]
        if edge != group_edge or not low <= centre <= high:
            errors.append(f"{name} is outside its group's region, {low} to {high}")
        order.setdefault(edge, []).append((centre, name))

    reference_order = {}
    for name, _, box in reference:
        reference_order.setdefault(old.edge_of(box), []).append((along(old.edge_of(box), box), name))
    for edge, members in order.items():
        now = [name for _, name in sorted(members)]
        before = [name for _, name in sorted(reference_order.get(edge, []))]
        if now != before:
            first = next((index for index, pair in enumerate(zip(now, before)) if pair[0] != pair[1]), min(len(now), len(before)))
            errors.append(f"order along the {edge} edge differs from release 1.1's from place {first + 1}")

    by_layer = {}
    for name, layer, box in pins:
        by_layer.setdefault(layer, []).append((box, name))
    for layer, shapes in by_layer.items():
        if layer not in spacings:
            errors.append(f"no spacing for layer {layer} in the technology LEF")
            continue
        shapes.sort()
        for index, (box, name) in enumerate(shapes):
            for other, other_name in shapes[index + 1:]:
                if other[0] - box[2] >= spacings[layer]:
                    break
                gap = max(other[0] - box[2], box[1] - other[3], other[1] - box[3])
                if gap < spacings[layer]:
                    errors.append(f"{name} and {other_name} on {layer}: {gap} apart, the layer needs {spacings[layer]}")
    return errors


def main():
    parser = argparse.ArgumentParser()
    size = parser.add_mutually_exclusive_group(required=True)
    size.add_argument("--die", nargs=2, metavar=("WIDTH", "HEIGHT"), help="die in um")
    size.add_argument("--outline", help="the floorplan's outline report")
    parser.add_argument("--check", metavar="LIST", help="check this list instead of writing one")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR"))
    parser.add_argument("--margin", help="CORE_MARGIN")
    parser.add_argument("--tap-strip", help="TAP_STRIP")
    parser.add_argument("--channel", help="SRAM_CHANNEL")
    parser.add_argument("--gap", help="SRAM_GAP")
    arguments = parser.parse_args()
    if not arguments.platform:
        fail("PLATFORM_DIR is not set (give --platform)")

    settings = {
        "margin": setting(arguments.margin, "CORE_MARGIN"),
        "tap_strip": setting(arguments.tap_strip, "TAP_STRIP"),
        "channel": setting(arguments.channel, "SRAM_CHANNEL"),
        "gap": setting(arguments.gap, "SRAM_GAP"),
        "sram": read_sram(os.path.join(arguments.platform, SRAM_LEF)),
    }
    tracks = open(os.path.join(arguments.platform, "openRoad/make_tracks.tcl")).read()
    m5 = re.search(r"make_tracks M5 -x_offset ([\d.]+) -x_pitch ([\d.]+)", tracks)
    if m5 is None:
        fail("no M5 tracks in the platform's track script")
    settings["m5_offset"], settings["pitch"] = microns(m5.group(1)), microns(m5.group(2))
    spacings = read_spacings(os.path.join(arguments.platform, TECH_LEF))

    if arguments.outline:
        width, height = read_outline(arguments.outline)
    else:
        width, height = microns(arguments.die[0]), microns(arguments.die[1])
    old = Die(*REFERENCE_DIE, dict(settings, tap_strip=REFERENCE_TAP_STRIP))
    new = Die(width, height, settings)
    reference = read_list(REFERENCE)

    reference_errors = check(reference, reference, old, old, spacings)
    if reference_errors:
        fail(f"{REFERENCE} fails on release 1.1's own die: {reference_errors[0]}")

    pins = read_list(arguments.check) if arguments.check else derive(reference, old, new)
    errors = check(pins, reference, old, new, spacings)
    if errors:
        for error in errors[:20]:
            print(f"pin list: {error}", file=sys.stderr)
        fail(f"{len(errors)} faults on a die of {width / UNITS:.3f} x {height / UNITS:.3f} um")

    if arguments.check:
        print(f"pin list: {arguments.check} passes, {len(pins)} pins on a die of {width / UNITS:.3f} x {height / UNITS:.3f} um")
        return
    print(f"# Signal pins of release 3.0 for a die of {width / UNITS:.3f} x {height / UNITS:.3f} um, in units of "
          f"{UNITS} per um, from {REFERENCE} by area/pin_list.py")
    for name, layer, box in pins:
        print(name, layer, *box)


if __name__ == "__main__":
    main()
