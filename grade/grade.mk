# The 1.2 GHz grade (release 2.0): release 1.1's function in a layout of its own, clk at 833 ps
# Its source is a copy made as the release 1.1 copy is (the 1.0 files with the eco/ patches), then the patches in
# grade/, if any. The copy's design file has clk at 0.833 ns; the release 1.1 copy keeps 1.0 ns. Its flow settings
# that differ from flow/config.mk stand in flow/config_1g2.mk, and it builds in a folder of its own.

GRADE_DIR ?= build/grade
GRADE_SOURCE = $(GRADE_DIR)/source
GRADE_PATCHES = $(sort $(wildcard grade/*.patch))
GRADE_PERIOD_NS = 0.833
GRADE_SETTINGS = flow/config_1g2.mk
GRADE_RTL_FILES = $(sort $(wildcard $(GRADE_SOURCE)/rtl/*.v))
GRADE_SYNTH_DIR = $(GRADE_DIR)/synth
GRADE_NETLIST = $(GRADE_SYNTH_DIR)/tmu.v
GRADE_FLOW_DIR = $(GRADE_DIR)/flow

# The grade's flow is the release 1.0 flow on the copy's RTL, with the grade's settings and folders
GRADE_MAKE = $(MAKE) --no-print-directory FLOW_SETTINGS=$(GRADE_SETTINGS) SYNTH_DIR=$(GRADE_SYNTH_DIR) \
	FLOW_DIR=$(GRADE_FLOW_DIR) RTL_FILES="$(GRADE_RTL_FILES)"

.PHONY: grade-source grade-synth grade-place grade-def grade-final

grade-source: $(GRADE_SOURCE)/design.json

$(GRADE_DIR)/source.sha: FORCE
	$(call stamp,$(shell find $(ECO_COPIED) -type f | sort) $(ECO_PATCHES) $(GRADE_PATCHES) eco/relocate.py \
	  grade/design_file.py grade/grade.mk,GRADE_PERIOD_NS)

# Copy, the release 1.1 patches, the grade's patches, the cases from the patched generator, and the design file
# pointed at the copy with the grade's period
$(GRADE_SOURCE)/design.json: $(GRADE_DIR)/source.sha
	rm -rf $(GRADE_SOURCE)
	mkdir -p $(GRADE_SOURCE)
	cp -r $(ECO_COPIED) $(GRADE_SOURCE)/
	for file in $(ECO_PATCHES) $(GRADE_PATCHES); do \
	  patch -d $(GRADE_SOURCE) -p1 -s --no-backup-if-mismatch < $$file || exit 1; \
	done
	python3 $(GRADE_SOURCE)/model/gen_cases.py > $(GRADE_DIR)/cases.log
	python3 eco/relocate.py $(GRADE_SOURCE)
	python3 grade/design_file.py $@ $(GRADE_PERIOD_NS) constraints/func_1g2.sdc $(GRADE_SETTINGS)

# The stages decide from their inputs' content whether to run again, so these targets always ask them.
grade-synth: grade-source
	$(GRADE_MAKE) synth

grade-place: grade-source
	$(GRADE_MAKE) place

grade-def: grade-source
	$(GRADE_MAKE) def picture

grade-final: grade-source
	$(GRADE_MAKE) final gds

# Equivalence of the grade's netlist with the copy's RTL, guided by the grade synthesis's stages
# The settings are private to this target, as for eco-equiv. The netlist comes from grade-final (or grade-def, for
# the placed one), which this target does not run.
GRADE_EQUIV_NETLIST ?= $(GRADE_FLOW_DIR)/final.v
GRADE_EQUIV_DIR ?= $(GRADE_DIR)/equiv

.PHONY: grade-equiv

grade-equiv: private RTL_FILES = $(GRADE_RTL_FILES)
grade-equiv: private EQUIV_NETLIST = $(GRADE_EQUIV_NETLIST)
grade-equiv: private EQUIV_DIR = $(GRADE_EQUIV_DIR)
grade-equiv: private EQUIV_HINTS = $(GRADE_SYNTH_DIR)/stages
grade-equiv: grade-synth
	@$(EQUIV_ENV) $(EQUIVALENCE)

# The grade's pins, as release 1.1's final layout has them
# The list is committed, so that the grade builds without the release layouts; this target writes it again from
# release 1.1's final DEF and fails where the committed list differs.
.PHONY: grade-pin-list

grade-pin-list: $(ECO_FLOW_DIR)/final.def
	@mkdir -p $(GRADE_DIR)
	python3 grade/pin_list.py $(ECO_FLOW_DIR)/final.def | tail -n +2 > $(GRADE_DIR)/pins_1_1.txt
	@tail -n +2 grade/pins_1_1.txt | cmp -s - $(GRADE_DIR)/pins_1_1.txt || \
	  { echo "grade-pin-list: grade/pins_1_1.txt differs from release 1.1's pins in $(ECO_FLOW_DIR)/final.def"; exit 1; }
	@echo "grade-pin-list: grade/pins_1_1.txt holds release 1.1's $$(tail -n +2 grade/pins_1_1.txt | wc -l) signal pins"

# Spare cells of the grade's layout, free or in use
# The grade takes no spare, so the record it is checked against lists none, and any spare in use fails the target.
.PHONY: grade-spare-list

grade-spare-list: $(GRADE_FLOW_DIR)/final.odb
	printf 'gate,cell,spare,cluster,distance_um\n' > $(GRADE_DIR)/spares_taken.csv
	FLOW_DIR=$(GRADE_FLOW_DIR) SPARE_DB=$(GRADE_FLOW_DIR)/final.odb SPARE_LIST=$(GRADE_FLOW_DIR)/spare_use.csv \
	  SPARE_RECORD=$(GRADE_DIR)/spares_taken.csv SPARE_TARGET="make grade-spare-list" \
	  $(LAYOUT) flow/spare_list.tcl > $(GRADE_DIR)/spare_list.log 2>&1 || { tail -5 $(GRADE_DIR)/spare_list.log; exit 1; }
	tail -2 $(GRADE_DIR)/spare_list.log
	cp $(GRADE_FLOW_DIR)/spare_use.csv doc/spare_cells_1g2.csv

# Release 2.0 rebuilt from its own commit, whose DEF and GDS must equal the ones that this checkout builds
# The rebuild takes no variable from this make's command line.
RELEASE_2_0 = 41aa715
RELEASE_2_0_DIR = build/release-2.0

.PHONY: release-2.0-compare

release-2.0-compare: grade-final
	rm -rf $(RELEASE_2_0_DIR)
	mkdir -p $(RELEASE_2_0_DIR)
	git archive $(RELEASE_2_0) | tar -x -C $(RELEASE_2_0_DIR)
	env -u MAKEFLAGS -u MFLAGS -u MAKEOVERRIDES $(MAKE) -C $(RELEASE_2_0_DIR) --no-print-directory grade-final > $(RELEASE_2_0_DIR)/build.log 2>&1 || \
	  { tail -20 $(RELEASE_2_0_DIR)/build.log; exit 1; }
	cmp $(RELEASE_2_0_DIR)/build/grade/flow/final.def $(GRADE_FLOW_DIR)/final.def
	$(LAYOUT_COMPARE) $(RELEASE_2_0_DIR)/build/grade/flow/final.gds $(GRADE_FLOW_DIR)/final.gds
	@echo "release 2.0 ($(RELEASE_2_0)) rebuilt: DEF and GDS equal to this checkout's"
