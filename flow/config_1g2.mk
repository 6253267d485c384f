# Flow settings of the 1.2 GHz grade, by stage, where they differ from flow/config.mk (read after it)

# Function mode at 833 ps; shift mode is unchanged
export SDC_FILE = constraints/func_1g2.sdc

# Synthesis
export SYNTH_VTS = LVT SLVT RVT
