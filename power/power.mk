# Release 2.1: the 1.2 GHz grade with a clock gate in front of each SRAM, in a layout of its own
# Its source is the grade's copy (the 1.0 files with the eco/ and grade/ patches), then the patches in power/. The
# design file is the grade's, clk at 0.833 ns. Its flow settings that differ from the grade's stand in
# flow/config_2_1.mk, and it builds in a folder of its own.

POWER_DIR ?= build/power
POWER_PATCHES = $(sort $(wildcard power/*.patch))
POWER_PERIOD_NS = $(GRADE_PERIOD_NS)
POWER_SETTINGS = flow/config_2_1.mk
POWER_SDC = constraints/func_1g2.sdc
POWER_INCLUDE = power/power.mk
POWER_SPARES = doc/spare_cells_2_1.csv

# Copy with the release 1.1 and grade patches and the patches of release 2.1, the grade's design file, stages,
# proof and spare list
POWER_COPY_PATCHES = $(ECO_PATCHES) $(GRADE_PATCHES) $(POWER_PATCHES)
$(eval $(call release_copy,POWER,power))

# Release 2.1 rebuilt from its own commit, whose DEF and GDS must equal the ones that this checkout builds
# Later layouts run the power/ patches and the gated branches of the placement and tree steps too, so an edit there
# must leave release 2.1 as released.
$(eval $(call release_compare,2.1,89fcc8c,power-final,$(POWER_FLOW_DIR)))
