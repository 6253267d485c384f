# Release 3.0: release 1.2's function in an outline of its own, with the area recovered
# Its source is release 1.2's copy (the 1.0 files with the eco/, grade/ and power/ patches) with the modules in
# area/rtl/ put over it, a design file at 1.0 ns, the release 1.0 constraints and the settings of
# flow/config_3_0.mk. It builds in a folder of its own.

AREA_DIR ?= build/area
AREA_MODULES = $(sort $(wildcard area/rtl/*.v))
AREA_PERIOD_NS = 1.0
AREA_SETTINGS = flow/config_3_0.mk
AREA_SDC = constraints/func.sdc
AREA_INCLUDE = area/area.mk
AREA_SPARES = doc/spare_cells_3_0.csv

# Copy with the patches of releases 1.1, 2.0 and 2.1 and release 3.0's modules, the design file at 1.0 ns,
# stages, proof and spare list
AREA_COPY_PATCHES = $(ECO_PATCHES) $(GRADE_PATCHES) $(POWER_PATCHES)
$(eval $(call release_copy,AREA,area))

# Release 3.0's pins for the outline that the floorplan script sizes from its netlist
# The floorplan runs without a pin list in a folder of its own, and the list is written for the outline it reports
# from release 1.1's (area/pin_list.py); the committed list must equal it.
AREA_OUTLINE_DIR = $(AREA_DIR)/outline

.PHONY: area-pin-list area-pin-list-write

area-pin-list: area-synth
	$(MAKE) --no-print-directory FLOW_SETTINGS=$(AREA_SETTINGS) SYNTH_DIR=$(AREA_SYNTH_DIR) FLOW_DIR=$(AREA_OUTLINE_DIR) \
	  RTL_FILES="$(AREA_RTL_FILES)" PIN_LIST= floorplan
	$(MAKE) --no-print-directory FLOW_SETTINGS=$(AREA_SETTINGS) area-pin-list-write
	@cmp -s $(AREA_DIR)/pins_3_0.txt area/pins_3_0.txt || \
	  { echo "area-pin-list: area/pins_3_0.txt differs from $(AREA_DIR)/pins_3_0.txt, written for $$(grep -m1 core $(AREA_OUTLINE_DIR)/reports/outline.rpt)"; exit 1; }
	@echo "area-pin-list: area/pins_3_0.txt holds release 3.0's $$(grep -vc '^#' area/pins_3_0.txt) signal pins for its outline"

# The script takes the floorplan's settings from the environment, so it runs in a make that reads release 3.0's.
area-pin-list-write:
	python3 area/pin_list.py --outline $(AREA_OUTLINE_DIR)/reports/outline.rpt > $(AREA_DIR)/pins_3_0.txt

# Area tables of release 1.2's and release 3.0's netlists and final layouts, side by side, with the hold buffers
# read on each flow's own extraction
.PHONY: area-tables

area-tables:
	$(BASE_MAKE) area-table TABLE_DB=$(BASE_FLOW_DIR)/final.odb TABLE_NETLIST=$(BASE_NETLIST) TABLE_OUT=$(BASE_DIR)/checks/area
	$(AREA_MAKE) area-table TABLE_DB=$(AREA_FLOW_DIR)/final.odb TABLE_NETLIST=$(AREA_NETLIST) TABLE_OUT=$(AREA_DIR)/checks/area
	python3 scripts/area_compare.py $(BASE_DIR)/checks/area/area.csv $(AREA_DIR)/checks/area/area.csv 1.2 3.0 \
	  > $(AREA_DIR)/checks/area/compare.txt
	cat $(AREA_DIR)/checks/area/compare.txt

# Release 3.0 rebuilt from its own commit, whose DEF and GDS must equal the ones that this checkout builds
# Release 4.0 starts from release 3.0's copy and runs the same flow scripts, so an edit there must leave release 3.0
# as released.
$(eval $(call release_compare,3.0,3776ad4,area-final,$(AREA_FLOW_DIR)))
