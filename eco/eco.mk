# Release 1.1: a metal-only change on the release 1.0 layout
# The patches in eco/ change a copy of the RTL, bench, model and case generator. The 1.0 files stay as they are.

ECO_DIR ?= build/eco
ECO_SOURCE = $(ECO_DIR)/source
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_COPIED = rtl tb model tests design.json
ECO_RTL_FILES = $(sort $(wildcard $(ECO_SOURCE)/rtl/*.v))
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_NETLIST = $(ECO_SYNTH_DIR)/tmu.v
ECO_FLOW_DIR = $(ECO_DIR)/flow

.PHONY: eco-source eco-synth

eco-source: $(ECO_SOURCE)/design.json

$(ECO_DIR)/source.sha: FORCE
	$(call stamp,$(shell find $(ECO_COPIED) -type f -not -path '*/__pycache__/*' | sort) $(ECO_PATCHES) eco/eco.mk)

# Copy, patches, the cases from the patched generator, and the design's file list pointed at the copy
$(ECO_SOURCE)/design.json: $(ECO_DIR)/source.sha
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r $(ECO_COPIED) $(ECO_SOURCE)/
	for file in $(ECO_PATCHES); do patch -d $(ECO_SOURCE) -p1 -s --no-backup-if-mismatch < $$file || exit 1; done
	python3 $(ECO_SOURCE)/model/gen_cases.py > $(ECO_DIR)/cases.log
	python3 eco/relocate.py $(ECO_SOURCE)

# Synthesis of the patched RTL, the reference for the equivalence checks of the changed layout
# The synthesis stage decides from its inputs' content whether to run again, so this target always asks it.
eco-synth: $(ECO_SOURCE)/design.json
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL_FILES)"

# Gates of the patch
# The rule and its OR into the decode are synthesized onto the spare cells' types alone, and listed pin by pin.
ECO_GATES_DIR = $(ECO_DIR)/gates
ECO_GATES = $(ECO_GATES_DIR)/gates.csv
ECO_GATES_RTL = eco/tmu_desc_rule_splice.v $(ECO_SOURCE)/rtl/tmu_desc_rule.v

.PHONY: eco-gates

eco-gates: $(ECO_GATES)

$(ECO_GATES_DIR)/gates.sha: $(ECO_SOURCE)/design.json FORCE
	$(call stamp,$(ECO_GATES_RTL) tools/eco_gates.tcl eco/gate_list.tcl,SPARE_MIX SPARE_TIE)

$(ECO_GATES): $(ECO_GATES_DIR)/gates.sha
	ECO_GATES_DIR=$(ECO_GATES_DIR) ECO_GATES_RTL="$(ECO_GATES_RTL)" $(ECO_GATE_SYNTHESIS) > $(ECO_GATES_DIR)/synth.log 2>&1 || \
	  { tail -20 $(ECO_GATES_DIR)/synth.log; exit 1; }
	tclsh eco/gate_list.tcl $(ECO_GATES_DIR)/gates.v $@

# The metal-only stage on the release 1.0 final database, then its GDS and pictures
.PHONY: eco-metal

eco-metal: $(ECO_FLOW_DIR)/final.def $(ECO_FLOW_DIR)/final.gds $(ECO_FLOW_DIR)/final.png $(ECO_FLOW_DIR)/metal_eco.png

$(ECO_FLOW_DIR)/metal_eco.sha: $(FLOW_DIR)/final.odb $(ECO_GATES) FORCE
	$(call stamp,$(FLOW_DIR)/eco.sha $(ECO_GATES) flow/metal_eco.tcl flow/spares.tcl flow/setup.tcl flow/report.tcl \
	  $(CONSTRAINTS),MIN_ROUTING_LAYER MAX_ROUTING_LAYER ROUTE_TIME_LIMIT)

# The stage's report holds the layout to the place stage's record of the spares, so the record comes along.
$(ECO_FLOW_DIR)/final.odb $(ECO_FLOW_DIR)/final.def $(ECO_FLOW_DIR)/final.v $(ECO_FLOW_DIR)/metal_eco_spares.csv &: \
  $(ECO_FLOW_DIR)/metal_eco.sha
	cp $(FLOW_DIR)/spare_cells.csv $(ECO_FLOW_DIR)/spare_cells.csv
	FLOW_DIR=$(ECO_FLOW_DIR) ECO_START_DIR=$(FLOW_DIR) ECO_GATES=$(ECO_GATES) $(LAYOUT) flow/metal_eco.tcl \
	  > $(ECO_FLOW_DIR)/metal_eco.log 2>&1 || { tail -20 $(ECO_FLOW_DIR)/metal_eco.log; exit 1; }
	head -17 $(ECO_FLOW_DIR)/reports/metal_eco.rpt

$(ECO_FLOW_DIR)/final.gds: $(ECO_FLOW_DIR)/final.def flow/gds.py
	FLOW_DIR=$(ECO_FLOW_DIR) $(STREAM) flow/gds.py > $(ECO_FLOW_DIR)/gds.log 2>&1 || { tail -20 $(ECO_FLOW_DIR)/gds.log; exit 1; }
	tail -3 $(ECO_FLOW_DIR)/gds.log

$(ECO_FLOW_DIR)/final.png: $(ECO_FLOW_DIR)/final.def flow/picture.tcl
	PICTURE_DEF=$(ECO_FLOW_DIR)/final.def $(PICTURE) flow/picture.tcl > $(ECO_FLOW_DIR)/picture.log 2>&1 || \
	  { tail -20 $(ECO_FLOW_DIR)/picture.log; exit 1; }

# The change's nets, highlighted
$(ECO_FLOW_DIR)/metal_eco.png: $(ECO_FLOW_DIR)/final.def flow/metal_eco_picture.tcl
	FLOW_DIR=$(ECO_FLOW_DIR) $(HIGHLIGHT_PICTURE) flow/metal_eco_picture.tcl > $(ECO_FLOW_DIR)/metal_eco_picture.log 2>&1 || \
	  { tail -20 $(ECO_FLOW_DIR)/metal_eco_picture.log; exit 1; }

# Spare cells of the release 1.1 layout, free or in use
# The list is copied into doc/ only when the spares in use are exactly those that the stage took.
ECO_SPARE_DB ?= $(ECO_FLOW_DIR)/final.odb
SPARE_LIST_ENV = FLOW_DIR=$(ECO_FLOW_DIR) SPARE_DB=$(ECO_SPARE_DB) SPARE_LIST=$(ECO_FLOW_DIR)/spare_use.csv \
	SPARE_RECORD=$(ECO_FLOW_DIR)/metal_eco_spares.csv

.PHONY: eco-spare-list

eco-spare-list: $(ECO_SPARE_DB) $(ECO_FLOW_DIR)/metal_eco_spares.csv
	$(SPARE_LIST_ENV) $(LAYOUT) flow/spare_list.tcl > $(ECO_FLOW_DIR)/spare_list.log 2>&1 || \
	  { tail -5 $(ECO_FLOW_DIR)/spare_list.log; exit 1; }
	tail -2 $(ECO_FLOW_DIR)/spare_list.log
	cp $(ECO_FLOW_DIR)/spare_use.csv doc/spare_cells_1_1.csv

# Equivalence of the release 1.1 netlist with the patched RTL, guided by the patched RTL's synthesis stages
# The settings are private to this target: handed down to the netlist's own prerequisites, the copy's RTL would
# rebuild the release 1.0 layout from the patched source.
.PHONY: eco-equiv

eco-equiv: private RTL_FILES = $(ECO_RTL_FILES)
eco-equiv: private EQUIV_NETLIST = $(ECO_FLOW_DIR)/final.v
eco-equiv: private EQUIV_DIR = $(ECO_DIR)/equiv
eco-equiv: private EQUIV_HINTS = $(ECO_SYNTH_DIR)/stages
eco-equiv: $(ECO_FLOW_DIR)/final.v eco-synth
	@$(EQUIV_ENV) $(EQUIVALENCE)

# Hand-off views of the release 1.1 layout
.PHONY: views-1.1

views-1.1: eco-metal
	$(MAKE) --no-print-directory views VIEWS_DIR=build/views-1.1 VIEWS_LAYOUT=$(ECO_FLOW_DIR)

# make views builds both releases' views; the release 1.1 pass is the same target on another folder
ifeq ($(VIEWS_DIR),build/views)
views: views-1.1
endif

# Releases 1.1 and 1.0 rebuilt from their own commits, whose DEF and GDS must equal the ones that this checkout
# builds
$(eval $(call release_compare,1.1,98d8782,eco-metal,$(ECO_FLOW_DIR)))
$(eval $(call release_compare,1.0,319876c,gds,$(FLOW_DIR)))
