# Flow settings of release 2.1, by stage, where they differ from the 1.2 GHz grade's (read after flow/config.mk)

include flow/config_1g2.mk

# Clock tree
# Each SRAM has a clock gate of its own, which the tree step keeps in front of the SRAM's channel buffer.
export SRAM_CLOCK_GATES = 1

# The tree built on release 2.1's placement has one level more than the grade's, and arrives about 14 ps later at
# SS (the arrival check at the first tree, with placement estimates on both). Without the grade's root delay it
# comes back within the arrival limit of release 1.1's.
export CLOCK_ROOT_DELAY =
