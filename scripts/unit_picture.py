# Placement picture of a layout's DEF with each unit in its own colour, the SRAMs outlined and a legend

import os
import re
import sys

import pya

platform = os.environ["PLATFORM_DIR"]
def_file = os.environ["UNITS_DEF"]
picture = os.environ["UNITS_PICTURE"]


def fail(message):
    print("unit-picture: " + message)
    sys.exit(1)


# Legend order: the address pipeline, the filter pipeline, the APB side, then what the flow added
UNITS = [
    ("u_address.u_control", r"u_address\.u_control\.", 0x1F4E9C),
    ("u_address.u_face", r"u_address\.u_face\.", 0x17BECF),
    ("u_address.u_recip", r"u_address\.u_recip\.", 0x2CA02C),
    ("u_address.u_project", r"u_address\.u_project\.", 0xA6D854),
    ("u_address.u_quad", r"u_address\.u_quad\.", 0x7B4FB8),
    ("u_address.u_taps", r"u_address\.u_taps\.", 0x4E79F0),
    ("u_filter.u_arbiter", r"u_filter\.u_arbiter\.", 0xF2C14E),
    ("u_filter.u_store", r"u_filter\.u_store\.", 0xD62728),
    ("u_filter.u_blend", r"u_filter\.u_blend\.", 0xFF7F0E),
    ("u_filter.u_results", r"u_filter\.u_results\.", 0x8C564B),
    ("u_desc", r"u_desc\.", 0xE377C2),
    ("u_apb", r"u_apb\.", 0x808000),
    ("reset synchronizers, enlarged", r"u_(core|apb|desc)_reset\.", 0x000000),
    ("other logic of the pipelines and top", None, 0x5E3C58),
    ("clock tree", r"(clkbuf|clkload|sram_clock_buffer)", 0x6E6E6E),
    ("hold and repair buffers", r"(hold|rebuffer|input|output|load_slew|remap|split|wire)\d", 0xA8A8A8),
    ("spare cells", r"spare_", 0x2F4F4F),
    ("fill and taps", None, 0xE4E4E4),
]
LABELS = [label for label, pattern, colour in UNITS]
RESETS = LABELS.index("reset synchronizers, enlarged")
OTHER = LABELS.index("other logic of the pipelines and top")
FILL = LABELS.index("fill and taps")
SRAM_MASTER = os.environ["SRAM_MACRO"]

# Cell sizes from the kit's LEF
sizes = {}
lefs = ["asap7sc7p5t_28_%s_1x_220121a.lef" % vt for vt in ("L", "SL", "R")] + [SRAM_MASTER + ".lef"]
for name in lefs:
    macro = None
    with open(os.path.join(platform, "lef", name)) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[macro] = (float(words[1]), float(words[3]))

# Placed instances from the DEF
units_per_micron = None
die = None
instances = []
with open(def_file) as layout:
    statement = ""
    inside = False
    for line in layout:
        if not inside:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units_per_micron = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                die = pya.Box(numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        statement += line
        if ";" not in line:
            continue
        match = re.match(r"\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                         statement, re.S)
        if not match:
            fail("unplaced or unparsed component: " + statement.strip())
        instances.append((match.group(1).replace("\\", ""), match.group(2), int(match.group(3)),
                          int(match.group(4)), match.group(5)))
        statement = ""
if units_per_micron is None or die is None or not instances:
    fail("no units, die area or components in " + def_file)

patterns = [re.compile(pattern) if pattern else None for label, pattern, colour in UNITS]


def unit_of(name, master):
    if master.startswith(("FILLER", "TAPCELL")):
        return FILL
    for index, pattern in enumerate(patterns):
        if pattern and pattern.match(name):
            return index
    return OTHER


# One layer for each unit, one for the SRAMs' outlines, one for the die and the legend's text
layout = pya.Layout()
layout.dbu = 1.0 / units_per_micron
top = layout.create_cell("units")
layers = [layout.layer(index + 1, 0) for index in range(len(UNITS))]
sram_layer = layout.layer(100, 0)
text_layer = layout.layer(101, 0)
die_layer = layout.layer(102, 0)
counts = [0] * len(UNITS)
srams = 0
for name, master, x, y, orientation in instances:
    if master not in sizes:
        fail("no LEF size for %s (%s)" % (master, name))
    width, height = (round(size * units_per_micron) for size in sizes[master])
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = pya.Box(x, y, x + width, y + height)
    if master == SRAM_MASTER:
        top.shapes(sram_layer).insert(box)
        srams += 1
        continue
    unit = unit_of(name, master)
    counts[unit] += 1
    # The synchronizers are 30 cells, drawn a micron larger all round so that they can be found
    if unit == RESETS:
        box = box.enlarged(units_per_micron, units_per_micron)
    top.shapes(layers[unit]).insert(box)
top.shapes(die_layer).insert(die)

# Legend to the right of the die: a swatch, the unit and its cell count
micron = units_per_micron
generator = pya.TextGenerator.default_generator()
text_height = 2.4
magnification = text_height / generator.dheight()
left = die.right + 8 * micron
pitch = round(die.height() / (len(UNITS) + 2))


def write(text, x, y):
    region = generator.text(text, layout.dbu, magnification)
    top.shapes(text_layer).insert(region.moved(x, y))


entries = [(layers[index], "%s  %d" % (label, counts[index])) for index, (label, pattern, colour) in
           enumerate(UNITS)]
entries.append((sram_layer, "SRAMs, outlined  %d" % srams))
write("cells by unit", left, die.top - pitch)
for row, (layer, label) in enumerate(entries):
    y = die.top - (row + 2) * pitch
    top.shapes(layer).insert(pya.Box(left, y, left + 4 * micron, y + 3 * micron))
    write(label, left + 6 * micron, y + round(0.3 * micron))

# Drawing
view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.clear_layers()


def show(layer_index, colour, frame, width, filled):
    properties = pya.LayerPropertiesNode()
    info = layout.get_info(layer_index)
    properties.source = "%d/%d@1" % (info.layer, info.datatype)
    properties.fill_color = colour
    properties.frame_color = frame
    properties.width = width
    properties.dither_pattern = 0 if filled else 1
    view.insert_layer(view.end_layers(), properties)


for index, (label, pattern, colour) in enumerate(UNITS):
    show(layers[index], colour, colour, 0, True)
show(die_layer, 0xFFFFFF, 0x000000, 1, False)
show(text_layer, 0x000000, 0x000000, 0, True)
show(sram_layer, 0xFFFFFF, 0x000000, 3, False)
view.max_hier()
bounds = top.bbox()
view.zoom_box(bounds.to_dtype(layout.dbu).enlarged(2, 2))
width = 1800
height = round(width * (bounds.height() + 4 * micron) / (bounds.width() + 4 * micron))
view.save_image(picture, width, height)
print("unit-picture: %d instances, %d SRAMs, wrote %s" % (len(instances), srams, picture))
for index, (label, pattern, colour) in enumerate(UNITS):
    print("unit-picture: %-40s %7d" % (label, counts[index]))
