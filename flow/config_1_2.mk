# Flow settings of release 1.2, by stage, where they differ from flow/config.mk (read after it)

# Floorplan
# The pins are release 1.1's, shape for shape (grade/pins_1_1.txt, from its final DEF by grade/pin_list.py).
export PIN_LIST = grade/pins_1_1.txt

# Clock tree
# Each SRAM has a clock gate of its own, which the tree step keeps in front of the SRAM's channel buffer.
export SRAM_CLOCK_GATES = 1

# The scan enable reads 44 ps later into its one-period bound at the first tree than release 1.0's did at the same
# stage, and 24 more test enables hang on it, so its paths are repaired once more with the built tree, as the
# grade's are.
export CTS_SHIFT_REPAIR = 1
