# Release 4.0: release 3.0 with parity on the texel store, an error log on APB and an interrupt
# Its source is release 3.0's copy (the 1.0 files with the eco/, grade/ and power/ patches and the modules of
# area/rtl/), with the modules of parity/rtl/ added, the patches of parity/ applied over them, the model of the
# 256x34 SRAM among the cell models, a design file at 1.0 ns and the settings of flow/config_4_0.mk. It builds in a
# folder of its own.

PARITY_DIR ?= build/parity
PARITY_MODULES = $(AREA_MODULES) $(sort $(wildcard parity/rtl/*.v))
PARITY_LATE_PATCHES = $(sort $(wildcard parity/*.patch))
PARITY_CELLS = $(sort $(wildcard parity/cells/*.v))
PARITY_PERIOD_NS = 1.0
PARITY_SETTINGS = flow/config_4_0.mk
PARITY_SDC = constraints/func_4_0.sdc
PARITY_INCLUDE = parity/parity.mk
PARITY_SPARES = doc/spare_cells_4_0.csv

PARITY_COPY_PATCHES = $(AREA_COPY_PATCHES)
$(eval $(call release_copy,PARITY,parity))

# The equivalence check reads the copy's SRAM from the Liberty that its settings name.
parity-equiv: export SRAM_MACRO = fakeram7_256x34

# Cell models of the copy, with its 256x34 SRAM, for the own simulations of its RTL and netlists
PARITY_CELL_MODELS = $(sort $(wildcard $(PARITY_SOURCE)/tb/cells/*.v))
PARITY_SRAM_MODEL = $(PARITY_SOURCE)/tb/cells/fakeram7_256x34.v

# Release 4.0's pins for the outline that the floorplan script sizes from its netlist
# The floorplan runs without a pin list in a folder of its own, and the list is written for the outline it reports
# from release 3.0's (parity/pin_list.py); the committed list must equal it.
PARITY_OUTLINE_DIR = $(PARITY_DIR)/outline

.PHONY: parity-pin-list parity-pin-list-write

parity-pin-list: parity-synth
	$(MAKE) --no-print-directory FLOW_SETTINGS=$(PARITY_SETTINGS) SYNTH_DIR=$(PARITY_SYNTH_DIR) FLOW_DIR=$(PARITY_OUTLINE_DIR) \
	  RTL_FILES="$(PARITY_RTL_FILES)" PIN_LIST= floorplan
	$(MAKE) --no-print-directory FLOW_SETTINGS=$(PARITY_SETTINGS) parity-pin-list-write
	@cmp -s $(PARITY_DIR)/pins_4_0.txt parity/pins_4_0.txt || \
	  { echo "parity-pin-list: parity/pins_4_0.txt differs from $(PARITY_DIR)/pins_4_0.txt, written for $$(grep -m1 core $(PARITY_OUTLINE_DIR)/reports/outline.rpt)"; exit 1; }
	@echo "parity-pin-list: parity/pins_4_0.txt holds release 4.0's $$(grep -vc '^#' parity/pins_4_0.txt) signal pins for its outline"

# The script takes the floorplan's settings from the environment, so it runs in a make that reads release 4.0's.
parity-pin-list-write:
	python3 parity/pin_list.py --outline $(PARITY_OUTLINE_DIR)/reports/outline.rpt > $(PARITY_DIR)/pins_4_0.txt

# Static IR drop of release 4.0's first placement, which must stay under the bar before the layout goes on
.PHONY: parity-ir

parity-ir: parity-place
	$(PARITY_MAKE) check-ir IR_DB=$(PARITY_FLOW_DIR)/place.odb CHECKS_DIR=$(PARITY_DIR)/checks

# Area tables of release 3.0's and release 4.0's netlists and final layouts, side by side, with the hold buffers
# read on each flow's own extraction
.PHONY: parity-tables

parity-tables:
	$(AREA_MAKE) area-table TABLE_DB=$(AREA_FLOW_DIR)/final.odb TABLE_NETLIST=$(AREA_NETLIST) TABLE_OUT=$(AREA_DIR)/checks/area
	$(PARITY_MAKE) area-table TABLE_DB=$(PARITY_FLOW_DIR)/final.odb TABLE_NETLIST=$(PARITY_NETLIST) TABLE_OUT=$(PARITY_DIR)/checks/area
	python3 scripts/area_compare.py $(AREA_DIR)/checks/area/area.csv $(PARITY_DIR)/checks/area/area.csv 3.0 4.0 \
	  > $(PARITY_DIR)/checks/area/compare.txt
	cat $(PARITY_DIR)/checks/area/compare.txt

# Release 3.0's bench with its data and its twelve runs on release 4.0's RTL, judged by sign-off's lock, design and
# bench checks
# PARITY_LOCKED_SOURCE names another copy of release 4.0's RTL, such as an altered one.
PARITY_LOCKED_SOURCE ?= $(PARITY_SOURCE)
PARITY_LOCKED_DIR ?= $(PARITY_DIR)/locked-bench
PARITY_LOCKED_JOBS ?= $(THREADS)

.PHONY: parity-locked-bench

parity-locked-bench: area-source
	@if [ "$(PARITY_LOCKED_SOURCE)" = "$(PARITY_SOURCE)" ]; then $(MAKE) --no-print-directory parity-source; fi
	@[ -f $(PARITY_LOCKED_SOURCE)/rtl/tmu_parity_log.v ] || \
	  { echo "parity-locked-bench: $(PARITY_LOCKED_SOURCE) holds no release 4.0 RTL"; exit 1; }
	@rm -rf $(PARITY_LOCKED_DIR)
	@mkdir -p $(PARITY_LOCKED_DIR)
	python3 scripts/bench_design.py $(PARITY_LOCKED_SOURCE)/design.json $(AREA_SOURCE)/design.json \
	  $(PARITY_LOCKED_DIR)/design.json
	$(SIGNOFF) run signoff/tmu_4_0_locked_bench.toml --only lock,design,bench -D design=$(PARITY_LOCKED_DIR)/design.json \
	  -j $(PARITY_LOCKED_JOBS) --out $(PARITY_LOCKED_DIR)/signoff

# The descriptor reset, shared-slot and ring bound checks on release 4.0's copy, with the parity cases of the first
# two
.PHONY: check-units-4.0

check-units-4.0: parity-source
	@status=0; \
	$(MAKE) --no-print-directory check-desc-reset DESC_RESET_RTL="$(PARITY_RTL_FILES)" \
	  DESC_RESET_DEFINES="+define+HAS_SCAN_EN +define+HAS_PARITY" CHECKS_DIR=$(PARITY_DIR)/checks || status=1; \
	$(MAKE) --no-print-directory check-shared-slots SHARED_SLOTS_RTL="$(PARITY_RTL_FILES)" \
	  SHARED_SLOTS_MODELS="$(sort $(wildcard $(PARITY_SOURCE)/tb/cells/*.v))" SHARED_SLOTS_DEFINES=+define+HAS_PARITY \
	  CHECKS_DIR=$(PARITY_DIR)/checks || status=1; \
	$(MAKE) --no-print-directory lod-bound LOD_NEW=$(PARITY_SOURCE)/rtl/tmu_quad_lod.v \
	  LOD_CLOCK_GATE=$(PARITY_SOURCE)/rtl/tmu_clock_gate.v LOD_DIR=$(PARITY_DIR)/checks/lod || status=1; \
	exit $$status
