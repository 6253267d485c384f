# Flow settings of the 1.2 GHz grade, by stage, where they differ from flow/config.mk (read after it)

# Function mode at 833 ps; shift mode is unchanged
export SDC_FILE = constraints/func_1g2.sdc

# Synthesis
# LVT is the base threshold and SLVT goes on the worst cones; RVT is left out.
export SYNTH_VTS = LVT SLVT

# Floorplan
# The pins are release 1.1's, shape for shape (grade/pins_1_1.txt, from its final DEF by grade/pin_list.py).
export PIN_LIST = grade/pins_1_1.txt

# Power grid
# M5 pairs over the SRAMs at half the release pitch, against the grade's share of the drop
export SRAM_M5_PITCH = 1.35

# Clock tree
# The scan enable's paths into the pclk registers are repaired once more with the built tree.
export CTS_SHIFT_REPAIR = 1

# With release 1.1's pins the tree of clk arrives about 11 ps before release 1.1's at SS, and the neighbours' port
# budgets count from that arrival. A BUFx2 ahead of the root brings it within 6 ps at SS and FF.
export CLOCK_ROOT_DELAY = BUFx2_ASAP7_75t_L
