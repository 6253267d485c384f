# Release 1.2: the 1.0 GHz part with release 2.1's clock gates, in a layout of its own
# Its source is release 2.1's RTL (the 1.0 files with the eco/, grade/ and power/ patches) with a design file at
# 1.0 ns, the release 1.0 constraints and the settings of flow/config_1_2.mk. It builds in a folder of its own.

BASE_DIR ?= build/base
BASE_SOURCE = $(BASE_DIR)/source
BASE_PERIOD_NS = 1.0
BASE_SETTINGS = flow/config_1_2.mk
BASE_RTL_FILES = $(sort $(wildcard $(BASE_SOURCE)/rtl/*.v))
BASE_SYNTH_DIR = $(BASE_DIR)/synth
BASE_NETLIST = $(BASE_SYNTH_DIR)/tmu.v
BASE_FLOW_DIR = $(BASE_DIR)/flow

BASE_MAKE = $(MAKE) --no-print-directory FLOW_SETTINGS=$(BASE_SETTINGS) SYNTH_DIR=$(BASE_SYNTH_DIR) \
	FLOW_DIR=$(BASE_FLOW_DIR) RTL_FILES="$(BASE_RTL_FILES)"

.PHONY: base-source base-synth base-place base-def base-cts base-final

base-source: $(BASE_SOURCE)/design.json

$(BASE_DIR)/source.sha: FORCE
	$(call stamp,$(shell find $(ECO_COPIED) -type f | sort) $(ECO_PATCHES) $(GRADE_PATCHES) $(POWER_PATCHES) \
	  eco/relocate.py grade/design_file.py base/base.mk,BASE_PERIOD_NS)

# Copy, the patches of releases 1.1, 2.0 and 2.1, the cases from the patched generator, and the design file
# pointed at the copy with the 1.0 GHz period
$(BASE_SOURCE)/design.json: $(BASE_DIR)/source.sha
	rm -rf $(BASE_SOURCE)
	mkdir -p $(BASE_SOURCE)
	cp -r $(ECO_COPIED) $(BASE_SOURCE)/
	for file in $(ECO_PATCHES) $(GRADE_PATCHES) $(POWER_PATCHES); do \
	  patch -d $(BASE_SOURCE) -p1 -s --no-backup-if-mismatch < $$file || exit 1; \
	done
	python3 $(BASE_SOURCE)/model/gen_cases.py > $(BASE_DIR)/cases.log
	python3 eco/relocate.py $(BASE_SOURCE)
	python3 grade/design_file.py $@ $(BASE_PERIOD_NS) constraints/func.sdc $(BASE_SETTINGS)

# The stages decide from their inputs' content whether to run again, so these targets always ask them.
base-synth: base-source
	$(BASE_MAKE) synth

base-place: base-source
	$(BASE_MAKE) place

base-def: base-source
	$(BASE_MAKE) def picture

base-cts: base-source
	$(BASE_MAKE) cts

base-final: base-source
	$(BASE_MAKE) final gds

# Equivalence of release 1.2's netlist with its copy's RTL, guided by its synthesis's stages
# The netlist comes from base-final (or base-def, for the placed one), which this target does not run.
BASE_EQUIV_NETLIST ?= $(BASE_FLOW_DIR)/final.v
BASE_EQUIV_DIR ?= $(BASE_DIR)/equiv

.PHONY: base-equiv

base-equiv: private RTL_FILES = $(BASE_RTL_FILES)
base-equiv: private EQUIV_NETLIST = $(BASE_EQUIV_NETLIST)
base-equiv: private EQUIV_DIR = $(BASE_EQUIV_DIR)
base-equiv: private EQUIV_HINTS = $(BASE_SYNTH_DIR)/stages
base-equiv: base-synth
	@$(EQUIV_ENV) $(EQUIVALENCE)

# Spare cells of release 1.2's layout, free or in use
# Release 1.2 takes no spare, so the record it is checked against lists none, and any spare in use fails the target.
.PHONY: base-spare-list

base-spare-list: $(BASE_FLOW_DIR)/final.odb
	printf 'gate,cell,spare,cluster,distance_um\n' > $(BASE_DIR)/spares_taken.csv
	FLOW_DIR=$(BASE_FLOW_DIR) SPARE_DB=$(BASE_FLOW_DIR)/final.odb SPARE_LIST=$(BASE_FLOW_DIR)/spare_use.csv \
	  SPARE_RECORD=$(BASE_DIR)/spares_taken.csv SPARE_TARGET="make base-spare-list" \
	  $(LAYOUT) flow/spare_list.tcl > $(BASE_DIR)/spare_list.log 2>&1 || { tail -5 $(BASE_DIR)/spare_list.log; exit 1; }
	tail -2 $(BASE_DIR)/spare_list.log
	cp $(BASE_FLOW_DIR)/spare_use.csv doc/spare_cells_1_2.csv
