"""Writes release 4.0's signal pins from release 3.0's list, or checks a list, for a die of the size given.

    python3 parity/pin_list.py --outline FLOW_DIR/reports/outline.rpt > parity/pins_4_0.txt
    python3 parity/pin_list.py --die WIDTH HEIGHT --check LIST

Every pin of release 3.0 keeps its edge, layer, shape and order, respaced as area/pin_list.py respaces release
1.1's, and irq_parity goes on the south edge right after the APB group. The flow's CORE_MARGIN, TAP_STRIP,
SRAM_CHANNEL, SRAM_GAP, SRAM_MACRO and PLATFORM_DIR come from the environment, as make exports them.
"""

import argparse
import importlib.util
import os
import re
import sys

spec = importlib.util.spec_from_file_location("release_3_0_pins", os.path.join(os.path.dirname(__file__), "..", "area", "pin_list.py"))
pins_3_0 = importlib.util.module_from_spec(spec)
spec.loader.exec_module(pins_3_0)

# Release 3.0's list, die, strip east of the SRAM row and SRAM, in DEF units
REFERENCE = "area/pins_3_0.txt"
REFERENCE_DIE = (143208, 100440)
REFERENCE_TAP_STRIP = 21114
REFERENCE_SRAM_LEF = "lef/fakeram7_256x32.lef"
NEW_PIN = "irq_parity"
# The interrupt takes the shape of the APB group's other single-bit output
NEW_PIN_SHAPE_OF = "apb_pready"

pins_3_0.REFERENCE = REFERENCE


def fail(message):
    sys.exit(f"pin list: {message}")


def south_centre(box):
    return (box[0] + box[2]) // 2


# The interrupt's track is MIN_TRACKS past the APB group's last pin along the south edge, inside the group's region.
def add_interrupt(pins, die):
    apb = sorted(south_centre(box) for name, _, box in pins if pins_3_0.group_of(name) == "APB")
    track = int(die.track("south", apb[-1])) + pins_3_0.MIN_TRACKS
    if track > die.track_range("APB")[1]:
        fail(f"{NEW_PIN} does not fit after the APB group on the south edge")
    layer, box = next((layer, box) for name, layer, box in pins if name == NEW_PIN_SHAPE_OF)
    shape = (box[3] - box[1], box[2] - box[0])
    return pins + [(NEW_PIN, layer, die.box("south", die.centre("south", track), shape))]


# Checks
# Release 3.0's pins as area/pin_list.py checks release 1.1's on its own die, and the interrupt on the south edge,
# on a track of the APB region, east of every APB pin and clear of the pins on its layer.
def check(pins, reference, old, new, spacings):
    named = [pin for pin in pins if pin[0] == NEW_PIN]
    others = [pin for pin in pins if pin[0] != NEW_PIN]
    errors = [error.replace("release 1.1's", "release 3.0's") for error in pins_3_0.check(others, reference, old, new, spacings)]
    if len(named) != 1:
        return errors + [f"{NEW_PIN} is listed {len(named)} times"]
    _, layer, box = named[0]
    centre = south_centre(box)
    _, low, high = new.regions["APB"]
    if new.edge_of(box) != "south" or not low <= centre <= high:
        errors.append(f"{NEW_PIN} is not on the south edge inside the APB region, {low} to {high}")
    if new.track("south", centre) != int(new.track("south", centre)):
        errors.append(f"{NEW_PIN} is off the tracks of the south edge")
    apb = [south_centre(other) for name, _, other in others if pins_3_0.group_of(name) == "APB"]
    if apb and centre < max(apb):
        errors.append(f"{NEW_PIN} stands among the APB pins rather than after them")
    for name, other_layer, other in others:
        if other_layer != layer:
            continue
        gap = max(other[0] - box[2], box[0] - other[2], other[1] - box[3], box[1] - other[3])
        if gap < spacings.get(layer, 0):
            errors.append(f"{NEW_PIN} and {name} on {layer}: {gap} apart, the layer needs {spacings[layer]}")
    return errors


def main():
    parser = argparse.ArgumentParser()
    size = parser.add_mutually_exclusive_group(required=True)
    size.add_argument("--die", nargs=2, metavar=("WIDTH", "HEIGHT"), help="die in um")
    size.add_argument("--outline", help="the floorplan's outline report")
    parser.add_argument("--check", metavar="LIST", help="check this list instead of writing one")
    arguments = parser.parse_args()
    platform = os.environ.get("PLATFORM_DIR")
    macro = os.environ.get("SRAM_MACRO")
    if not platform or not macro:
        fail("PLATFORM_DIR and SRAM_MACRO must be set")

    settings = {
        "margin": pins_3_0.setting(None, "CORE_MARGIN"),
        "tap_strip": pins_3_0.setting(None, "TAP_STRIP"),
        "channel": pins_3_0.setting(None, "SRAM_CHANNEL"),
        "gap": pins_3_0.setting(None, "SRAM_GAP"),
        "sram": pins_3_0.read_sram(os.path.join(platform, "lef", macro + ".lef")),
    }
    tracks = open(os.path.join(platform, "openRoad/make_tracks.tcl")).read()
    m5 = re.search(r"make_tracks M5 -x_offset ([\d.]+) -x_pitch ([\d.]+)", tracks)
    if m5 is None:
        fail("no M5 tracks in the platform's track script")
    settings["m5_offset"], settings["pitch"] = pins_3_0.microns(m5.group(1)), pins_3_0.microns(m5.group(2))
    spacings = pins_3_0.read_spacings(os.path.join(platform, pins_3_0.TECH_LEF))

    if arguments.outline:
        width, height = pins_3_0.read_outline(arguments.outline)
    else:
        width, height = pins_3_0.microns(arguments.die[0]), pins_3_0.microns(arguments.die[1])
    old = pins_3_0.Die(*REFERENCE_DIE, dict(settings, tap_strip=REFERENCE_TAP_STRIP,
                                            sram=pins_3_0.read_sram(os.path.join(platform, REFERENCE_SRAM_LEF))))
    new = pins_3_0.Die(width, height, settings)
    reference = pins_3_0.read_list(REFERENCE)

    reference_errors = pins_3_0.check(reference, reference, old, old, spacings)
    if reference_errors:
        fail(f"{REFERENCE} fails on release 3.0's own die: {reference_errors[0]}")

    pins = pins_3_0.read_list(arguments.check) if arguments.check else add_interrupt(pins_3_0.derive(reference, old, new), new)
    errors = check(pins, reference, old, new, spacings)
    if errors:
        for error in errors[:20]:
            print(f"pin list: {error}", file=sys.stderr)
        fail(f"{len(errors)} faults on a die of {width / pins_3_0.UNITS:.3f} x {height / pins_3_0.UNITS:.3f} um")

    if arguments.check:
        print(f"pin list: {arguments.check} passes, {len(pins)} pins on a die of {width / pins_3_0.UNITS:.3f} x "
              f"{height / pins_3_0.UNITS:.3f} um")
        return
    print(f"# Signal pins of release 4.0 for a die of {width / pins_3_0.UNITS:.3f} x {height / pins_3_0.UNITS:.3f} um, "
          f"in units of {pins_3_0.UNITS} per um, from {REFERENCE} by parity/pin_list.py")
    for name, layer, box in pins:
        print(name, layer, *box)


main()
