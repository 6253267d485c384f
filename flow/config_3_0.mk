# Flow settings of release 3.0, by stage, where they differ from flow/config.mk (read after it)

# Floorplan
# Release 3.0's own core, frozen with its RTL: the floorplan script's outline for the netlist of the freeze, at 54%
# starting utilization and an aspect of 1.45 with release 1.0's frozen core cleared (die 143.208 x 100.440 um)
export CORE_WIDTH = 138.888
export CORE_HEIGHT = 96.120

# The strip east of the SRAM row is 0.486 um narrower than release 1.0's, so that both ends of the row stand just
# past an M5 strap pair of the core grid. With release 1.0's strip the rows west of the row ended 10.7 um from the
# nearest pair, which fed them only through the M2 rails, and the first routed layout dropped 2.9% on VDD and 3.2%
# on VSS there, against the specification's 1.60%.
export TAP_STRIP = 21.114

# The pins are release 1.1's, each edge in the same order, layers and shapes, with each group spaced again inside
# its region of the smaller outline (area/pins_3_0.txt, from grade/pins_1_1.txt by area/pin_list.py).
export PIN_LIST = area/pins_3_0.txt

# The tap generator gets a region of its own at the top of the strip east of the SRAM row, under the tap pins,
# for the first placement. Release 1.2's placer put it in the middle of the south band.
export TAP_REGION = u_address.u_taps

# Clock tree
# Each SRAM has a clock gate of its own, which the tree step keeps in front of the SRAM's channel buffer.
export SRAM_CLOCK_GATES = 1

# The scan enable drives the same test enables as release 1.2's, whose first tree left its paths 44 ps later into
# their one-period bound than release 1.0's, so they are repaired once more with the built tree.
export CTS_SHIFT_REPAIR = 1

# The SRAMs keep release 1.2's aim. Aimed instead at the earliest fast-corner clock of the bank registers that
# drive their inputs (SRAM_CLOCK_AIM = banks, with tree nets within 120 um of the channel mouths), the first routed
# layout took 134 hold buffers on the SRAM inputs against 219, but 2,017 in all against 1,976, and the SRAMs then
# came so early that the clock skew at SS was 90.1 ps against the specification's 80 ps.
