# Release 2.1: the 1.2 GHz grade with a clock gate in front of each SRAM, in a layout of its own
# Its source is the grade's copy (the 1.0 files with the eco/ and grade/ patches), then the patches in power/. The
# design file is the grade's, clk at 0.833 ns. Its flow settings that differ from the grade's stand in
# flow/config_2_1.mk, and it builds in a folder of its own.

POWER_DIR ?= build/power
POWER_SOURCE = $(POWER_DIR)/source
POWER_PATCHES = $(sort $(wildcard power/*.patch))
POWER_SETTINGS = flow/config_2_1.mk
POWER_RTL_FILES = $(sort $(wildcard $(POWER_SOURCE)/rtl/*.v))
POWER_SYNTH_DIR = $(POWER_DIR)/synth
POWER_NETLIST = $(POWER_SYNTH_DIR)/tmu.v
POWER_FLOW_DIR = $(POWER_DIR)/flow

POWER_MAKE = $(MAKE) --no-print-directory FLOW_SETTINGS=$(POWER_SETTINGS) SYNTH_DIR=$(POWER_SYNTH_DIR) \
	FLOW_DIR=$(POWER_FLOW_DIR) RTL_FILES="$(POWER_RTL_FILES)"

.PHONY: power-source power-synth power-place power-def power-cts power-final

power-source: $(POWER_SOURCE)/design.json

$(POWER_DIR)/source.sha: FORCE
	$(call stamp,$(shell find $(ECO_COPIED) -type f | sort) $(ECO_PATCHES) $(GRADE_PATCHES) $(POWER_PATCHES) \
	  eco/relocate.py grade/design_file.py power/power.mk,GRADE_PERIOD_NS)

# Copy, the release 1.1 and grade patches, the patches of release 2.1, the cases from the patched generator, and
# the grade's design file pointed at the copy
$(POWER_SOURCE)/design.json: $(POWER_DIR)/source.sha
	rm -rf $(POWER_SOURCE)
	mkdir -p $(POWER_SOURCE)
	cp -r $(ECO_COPIED) $(POWER_SOURCE)/
	for file in $(ECO_PATCHES) $(GRADE_PATCHES) $(POWER_PATCHES); do \
	  patch -d $(POWER_SOURCE) -p1 -s --no-backup-if-mismatch < $$file || exit 1; \
	done
	python3 $(POWER_SOURCE)/model/gen_cases.py > $(POWER_DIR)/cases.log
	python3 eco/relocate.py $(POWER_SOURCE)
	python3 grade/design_file.py $@ $(GRADE_PERIOD_NS) constraints/func_1g2.sdc $(POWER_SETTINGS)

# The stages decide from their inputs' content whether to run again, so these targets always ask them.
power-synth: power-source
	$(POWER_MAKE) synth

power-place: power-source
	$(POWER_MAKE) place

power-def: power-source
	$(POWER_MAKE) def picture

power-cts: power-source
	$(POWER_MAKE) cts

power-final: power-source
	$(POWER_MAKE) final gds

# Equivalence of release 2.1's netlist with its copy's RTL, guided by its synthesis's stages
# The netlist comes from power-final (or power-def, for the placed one), which this target does not run.
POWER_EQUIV_NETLIST ?= $(POWER_FLOW_DIR)/final.v
POWER_EQUIV_DIR ?= $(POWER_DIR)/equiv

.PHONY: power-equiv

power-equiv: private RTL_FILES = $(POWER_RTL_FILES)
power-equiv: private EQUIV_NETLIST = $(POWER_EQUIV_NETLIST)
power-equiv: private EQUIV_DIR = $(POWER_EQUIV_DIR)
power-equiv: private EQUIV_HINTS = $(POWER_SYNTH_DIR)/stages
power-equiv: power-synth
	@$(EQUIV_ENV) $(EQUIVALENCE)

# Spare cells of release 2.1's layout, free or in use
# Release 2.1 takes no spare, so the record it is checked against lists none, and any spare in use fails the target.
.PHONY: power-spare-list

power-spare-list: $(POWER_FLOW_DIR)/final.odb
	printf 'gate,cell,spare,cluster,distance_um\n' > $(POWER_DIR)/spares_taken.csv
	FLOW_DIR=$(POWER_FLOW_DIR) SPARE_DB=$(POWER_FLOW_DIR)/final.odb SPARE_LIST=$(POWER_FLOW_DIR)/spare_use.csv \
	  SPARE_RECORD=$(POWER_DIR)/spares_taken.csv SPARE_TARGET="make power-spare-list" \
	  $(LAYOUT) flow/spare_list.tcl > $(POWER_DIR)/spare_list.log 2>&1 || { tail -5 $(POWER_DIR)/spare_list.log; exit 1; }
	tail -2 $(POWER_DIR)/spare_list.log
	cp $(POWER_FLOW_DIR)/spare_use.csv doc/spare_cells_2_1.csv
