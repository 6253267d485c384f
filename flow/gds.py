# GDS of tmu: the routed DEF over the kit's cell layouts

import os

import pya

platform = os.environ["PLATFORM_DIR"]
build = os.environ["FLOW_DIR"]

# The kit's KLayout set-up gives the layer map. Its LEF paths are relative, so we name every LEF by its full path.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    os.environ["SRAM_MACRO"] + ".lef",
)]

# Cells come in empty and take their layout from the kit's GDS. The SRAM has no layout in the kit and stays an
# empty cell, which sign-off takes as a black box with its LEF pins.
lefdef.macro_resolution_mode = 2
layout = pya.Layout()
layout.read(os.path.join(build, "final.def"), options)
top = layout.top_cell()

cells = pya.LoadLayoutOptions()
cells.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.AddToCell
for flavour in ("L", "SL", "R"):
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds"), cells)

# Library cells that the design does not use
unused = [cell.cell_index() for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]
for index in unused:
    layout.prune_cell(index, -1)

empty = sorted({layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).is_empty()})
print(f"top {top.name}, {len(list(top.each_child_cell()))} cells used, {len(unused)} unused library cells left out")
print(f"cells without layout: {', '.join(empty) if empty else 'none'}")
if any(not name.startswith("fakeram7_") for name in empty):
    # Under the viewer a message given to SystemExit ends the script with status 0
    print("a cell other than the SRAM has no layout", flush=True)
    raise SystemExit(1)

layout.write(os.path.join(build, "final.gds"))
print(f"wrote {os.path.join(build, 'final.gds')}")
