# Flow settings of release 4.0, by stage, where they differ from flow/config.mk (read after it)

# Function and shift mode with the parity interrupt's budget
export SDC_FILE = constraints/func_4_0.sdc
export SHIFT_SDC_FILE = constraints/shift_4_0.sdc
SDC_SOURCED_FILES = constraints/shift.sdc constraints/irq.sdc

# Synthesis
# The texel words carry two parity bits, so the texel store takes the kit's 34-bit SRAM.
export SRAM_MACRO = fakeram7_256x34

# Floorplan
# Release 4.0's own core, frozen with its RTL: the floorplan script's outline for the netlist of the freeze, at 54%
# starting utilization and an aspect of 1.45 (die 147.096 x 102.600 um)
export CORE_WIDTH = 142.776
export CORE_HEIGHT = 98.280

# The pins are release 3.0's, each edge in the same order, layers and shapes, respaced for this outline, with
# irq_parity after the APB group on the south edge (parity/pins_4_0.txt, from area/pins_3_0.txt by
# parity/pin_list.py).
export PIN_LIST = parity/pins_4_0.txt

# Release 3.0 shifted its SRAM row by 0.486 um to meet an M5 pair of the core grid at its west end. Here the grid
# adds pairs beside both ends wherever the row stands, and the strip east of the row is release 1.0's.
export SRAM_END_STRAPS = 1

# The rows right under the SRAM row and the top rows of the strip east of it are the next weakest, so each gets an
# M8 pair of its own. Release 4.0 has its own M9 straps, so the new M8 to M9 cuts change no frozen layer.
export SRAM_ROW_M8_PAIRS = 1

# The tap generator gets a region of its own at the top of the strip east of the SRAM row, under the tap pins, and
# the parity check and error log one in the band under the SRAM row, away from the west end of the top rows where
# the drop peaks.
export TAP_REGION = u_address.u_taps
export SRAM_BAND_REGION = u_parity_log.* u_filter.u_store.error_*

# Placement
# The pclk registers' scan enables hang from a buffer of their own at the port. On one tree with the core's, the
# first routed layout left scan_en to u_apb.hold_index[1] 14 ps short of the crossings' bound in shift mode, eight
# buffers deep.
export SCAN_ENABLE_PCLK_BRANCH = 1

# About 1% of the cells as spares, in a coarser grid of clusters than release 3.0's 1.4%
export SPARE_COLUMNS = 7
export SPARE_ROWS = 5

# Clock tree
# Each SRAM has a clock gate of its own, which the tree step keeps in front of the SRAM's channel buffer.
export SRAM_CLOCK_GATES = 1

# The SRAMs keep release 3.0's aim and the write-data registers the tree's clock. Their SRAM inputs take 244 hold
# buffers, 235 of them on write data: the SRAM holds its write data 50 ps after its clock, and at FF the SRAMs are
# clocked only 4.6 ps ahead of the write-data registers. Aimed 30 ps ahead (SRAM_CLOCK_LEAD = 30), they came 12.4
# ps ahead with as many buffers. One BUFx2 behind each write-data register's clock leaf (SRAM_DATA_CLOCK_DELAY)
# cut the SRAM inputs' buffers to 130 but moved them to the paths into those registers, 2,012 in all against
# 1,965, with the skew at 64.4 ps; two and three raised the skew to 86.9 and 103.5 ps against the specification's
# 80 ps.

# The scan enable drives the same test enables as release 3.0's, so its paths are repaired once more with the
# built tree.
export CTS_SHIFT_REPAIR = 1
