# Release 1.2: the 1.0 GHz part with release 2.1's clock gates, in a layout of its own
# Its source is release 2.1's RTL (the 1.0 files with the eco/, grade/ and power/ patches) with a design file at
# 1.0 ns, the release 1.0 constraints and the settings of flow/config_1_2.mk. It builds in a folder of its own.

BASE_DIR ?= build/base
BASE_PERIOD_NS = 1.0
BASE_SETTINGS = flow/config_1_2.mk
BASE_SDC = constraints/func.sdc
BASE_INCLUDE = base/base.mk
BASE_SPARES = doc/spare_cells_1_2.csv

# Copy with the patches of releases 1.1, 2.0 and 2.1, the design file at 1.0 ns, stages, proof and spare list
BASE_COPY_PATCHES = $(ECO_PATCHES) $(GRADE_PATCHES) $(POWER_PATCHES)
$(eval $(call release_copy,BASE,base))

# Release 1.2 rebuilt from its own commit, whose DEF and GDS must equal the ones that this checkout builds
# Release 3.0 starts from release 1.2's copy and runs the same flow scripts, so an edit there must leave release 1.2
# as released.
$(eval $(call release_compare,1.2,861e99d,base-final,$(BASE_FLOW_DIR)))
