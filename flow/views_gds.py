# GDS of the block held to its abstract, layer by layer

# Seen failing on three bad inputs: the abstract whose notches held open metal, a GDS copy with one M5 rectangle
# added beside a north pin, and a LEF copy with the M3 obstruction cut to the die's lower half. The hand-off notes
# (doc/integration.rst, View checks) give the commands.

import os
import re

import pya

views = os.environ["VIEWS_DIR"]
platform = os.environ["PLATFORM_DIR"]
gds_file = os.environ.get("VIEW_GDS", os.path.join(views, "tmu.gds"))
lef_file = os.environ.get("VIEW_LEF", os.path.join(views, "tmu.lef"))
tech_lef = os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")

failures = []


def fail(message):
    print(f"views: FAIL {message}")
    failures.append(message)


# Routing layers of the kit, bottom up
with open(tech_lef) as file:
    tech = file.read()
routing_layers = []
for name, body in re.findall(r"^LAYER (\S+)\s*\n(.*?)^END \1\b", tech, re.S | re.M):
    kind = re.search(r"^\s*TYPE (\w+) ;", body, re.M)
    if kind and kind.group(1) == "ROUTING":
        routing_layers.append(name)


# Abstract
# Only the statements that an abstract of a hard block needs are read. Any other fails, so that no shape of the
# LEF goes unseen.
def read_abstract(path):
    with open(path) as file:
        text = re.sub(r"#[^\n]*", "", file.read())
    statements = [statement.split() for statement in re.split(r";|\n", text)]
    statements = [words for words in statements if words]
    macro = {"pins": {}, "obstructions": {}, "origin": (0.0, 0.0), "foreign": None}
    scope = []
    layer = None
    for words in statements:
        keyword = words[0]
        inside = scope[-1] if scope else None
        if keyword == "END":
            if not scope:
                if words[1:] != ["LIBRARY"]:
                    raise ValueError(f"{path}: unexpected END {' '.join(words[1:])}")
                continue
            scope.pop()
            layer = None
        elif keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") and inside is None:
            continue
        elif keyword == "MACRO" and inside is None:
            macro["name"] = words[1]
            scope.append("MACRO")
        elif keyword == "CLASS" and inside == "MACRO":
            macro["class"] = " ".join(words[1:])
        elif keyword == "ORIGIN" and inside == "MACRO":
            macro["origin"] = (float(words[1]), float(words[2]))
        elif keyword == "FOREIGN" and inside == "MACRO":
            macro["foreign"] = (words[1], float(words[2]) if len(words) > 2 else 0.0, float(words[3]) if len(words) > 3 else 0.0)
        elif keyword == "SIZE" and inside == "MACRO" and words[2] == "BY":
            macro["size"] = (float(words[1]), float(words[3]))
        elif keyword == "SYMMETRY" and inside == "MACRO":
            macro["symmetry"] = words[1:]
        elif keyword == "PIN" and inside == "MACRO":
            pin = words[1]
            macro["pins"].setdefault(pin, [])
            scope.append("PIN")
        elif keyword in ("DIRECTION", "USE", "SHAPE") and inside == "PIN":
            continue
        elif keyword == "PORT" and inside == "PIN":
            scope.append("PORT")
        elif keyword == "OBS" and inside == "MACRO":
            scope.append("OBS")
        elif keyword == "LAYER" and inside in ("PORT", "OBS"):
            layer = words[1]
        elif keyword == "RECT" and inside in ("PORT", "OBS") and layer and len(words) == 5:
            rect = (layer, *map(float, words[1:]))
            if inside == "PORT":
                macro["pins"][pin].append(rect)
            else:
                macro["obstructions"].setdefault(layer, []).append(rect[1:])
        else:
            raise ValueError(f"{path}: statement not read: {' '.join(words)}")
    return macro


try:
    abstract = read_abstract(lef_file)
except (ValueError, IndexError, OSError) as error:
    fail(str(error))
    raise SystemExit(1)

layout = pya.Layout()
layout.read(gds_file)
top = layout.top_cell()
dbu = layout.dbu

# The GDS is placed at the FOREIGN point of the macro, and the outline counts from its ORIGIN
name, foreign_x, foreign_y = abstract["foreign"] or (abstract["name"], 0.0, 0.0)
origin_x, origin_y = abstract["origin"]
if name != top.name:
    fail(f"LEF places the GDS cell {name}, the GDS's top cell is {top.name}")
shift = pya.Trans(round(foreign_x / dbu), round(foreign_y / dbu))
width, height = abstract["size"]


def region_of(rects):
    region = pya.Region()
    for x1, y1, x2, y2 in rects:
        region.insert(pya.Box(round(x1 / dbu), round(y1 / dbu), round(x2 / dbu), round(y2 / dbu)))
    return region


def where(shape):
    box = shape if isinstance(shape, pya.Box) else shape.bbox()
    return f"({box.left * dbu:.3f} {box.bottom * dbu:.3f}) to ({box.right * dbu:.3f} {box.top * dbu:.3f})"


outline = region_of([(-origin_x, -origin_y, width - origin_x, height - origin_y)])

# Outline
extent = top.bbox().transformed(shift)
if not extent.inside(outline.bbox()):
    fail(f"GDS extends to {where(extent)}, beyond the LEF's outline of {width} x {height} um")

# Layers of the GDS, by the kit's map of layer names
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
layer_map = {}
for line in lefdef.layer_map.to_string().splitlines():
    match = re.match(r"(\S+) : (\d+)/(\d+)$", line.strip())
    if match:
        layer_map[match.group(1)] = (int(match.group(2)), int(match.group(3)))


def gds_shapes(layer_name):
    region = pya.Region()
    if layer_name in layer_map:
        index = layout.find_layer(*layer_map[layer_name])
        if index is not None:
            region.insert(top.begin_shapes_rec(index))
    return region.transformed(shift)


def gds_labels(layer_name):
    labels = pya.Texts()
    if layer_name in layer_map:
        index = layout.find_layer(*layer_map[layer_name])
        if index is not None:
            labels.insert(top.begin_shapes_rec(index))
    return labels.transformed(shift)


# Metal of each routing layer against the obstructions and pins of that layer
described = set(abstract["obstructions"]) | {rect[0] for rects in abstract["pins"].values() for rect in rects}
unknown = described - set(routing_layers)
if unknown:
    fail(f"LEF describes layers that are not routing layers of the kit: {', '.join(sorted(unknown))}")
checked_shapes = 0
for layer in routing_layers:
    metal = (gds_shapes(layer) + gds_shapes(layer + ".PIN")).merged()
    if layer not in described:
        if not metal.is_empty():
            fail(f"{layer}: {metal.count()} shapes in the GDS, and the LEF describes no {layer}")
        continue
    obstruction = region_of(abstract["obstructions"].get(layer, [])).merged()
    pins = {}
    for pin, rects in abstract["pins"].items():
        shapes = [rect[1:] for rect in rects if rect[0] == layer]
        if shapes:
            pins[pin] = region_of(shapes).merged()
    pin_area = pya.Region()
    for shapes in pins.values():
        pin_area += shapes
    checked_shapes += metal.count()

    # Every shape inside an obstruction or on a pin
    uncovered = metal - obstruction - pin_area
    if not uncovered.is_empty():
        examples = ", ".join(where(polygon) for polygon in list(uncovered.each())[:3])
        fail(f"{layer}: {uncovered.count()} pieces of metal outside the obstructions and pins, at {examples}")

    # Metal under every pin shape, and each label on a pin of its name
    bare = pin_area - metal
    for pin, shapes in pins.items():
        if shapes.bbox().overlaps(bare.bbox()) and not shapes.interacting(bare).is_empty():
            fail(f"{layer}: pin {pin} has no metal under part of its shape")
    for label in gds_labels(layer + ".LABEL").each():
        point = pya.Region(pya.Box(label.position(), label.position()).enlarged(1, 1))
        if label.string not in pins or pins[label.string].interacting(point).is_empty():
            fail(f"{layer}: label {label.string} at ({label.x * dbu:.3f} {label.y * dbu:.3f}) is not on a pin of that name")

    # Pin notches: the open area around the pins may hold each pin's own metal only. A piece of metal that reaches
    # into a notch must touch exactly one pin and stay within that pin's shapes there.
    notches = (outline - obstruction).merged()

    def pins_at(region):
        box = region.bbox().enlarged(1, 1)
        return sorted(pin for pin, shapes in pins.items() if shapes.bbox().overlaps(box) and not shapes.interacting(region).is_empty())

    faults = []
    for piece in metal.overlapping(notches).each():
        piece = pya.Region(piece)
        touched = pins_at(piece)
        inside = piece & notches
        if len(touched) == 1 and (inside - pins[touched[0]]).is_empty():
            continue
        nearby = pins_at(notches.interacting(inside))
        if nearby:
            area = "the notch of " + ", ".join(nearby[:4]) + (f" and {len(nearby) - 4} more pins" if len(nearby) > 4 else "")
        else:
            area = "an open area with no pin"
        if len(touched) != 1:
            faults.append(f"metal at {where(inside.bbox())} in {area} touches {len(touched)} pins ({', '.join(touched)})")
        else:
            faults.append(f"metal of {touched[0]} at {where((inside - pins[touched[0]]).bbox())} lies open in {area}")
    for fault in faults[:10]:
        fail(f"{layer}: {fault}")
    if len(faults) > 10:
        fail(f"{layer}: {len(faults) - 10} more pieces of metal in notches")
    print(f"views: {layer} of the GDS, {metal.count()} shapes, inside {len(abstract['obstructions'].get(layer, []))} "
          f"obstructions and {len(pins)} pins, {notches.count()} open areas")

if failures:
    print(f"views: {len(failures)} failures of the GDS against the LEF")
    raise SystemExit(1)
print(f"views: GDS {os.path.basename(gds_file)} lies within the obstructions and pins of {os.path.basename(lef_file)} on "
      f"{len(described)} layers, {checked_shapes} shapes, with nothing but each pin's own metal in its notch")
