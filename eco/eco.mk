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
	$(call stamp,$(shell find $(ECO_COPIED) -type f | sort) $(ECO_PATCHES) eco/eco.mk)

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

# The release 1.1 layout, as sign-off and the hand-off views take it
.PHONY: eco-layout views-1.1 release-1.0-compare

eco-layout: $(ECO_FLOW_DIR)/final.gds $(ECO_FLOW_DIR)/final.png

views-1.1: eco-layout
	$(MAKE) --no-print-directory views VIEWS_DIR=build/views-1.1 VIEWS_LAYOUT=$(ECO_FLOW_DIR)

# Release 1.0 rebuilt from its own commit, whose DEF and GDS must equal the ones that this checkout builds
RELEASE_1_0 = 319876c
RELEASE_1_0_DIR = build/release-1.0

release-1.0-compare: $(FLOW_DIR)/final.gds
	rm -rf $(RELEASE_1_0_DIR)
	mkdir -p $(RELEASE_1_0_DIR)
	git archive $(RELEASE_1_0) | tar -x -C $(RELEASE_1_0_DIR)
	$(MAKE) -C $(RELEASE_1_0_DIR) --no-print-directory gds > $(RELEASE_1_0_DIR)/build.log 2>&1 || \
	  { tail -20 $(RELEASE_1_0_DIR)/build.log; exit 1; }
	cmp $(RELEASE_1_0_DIR)/build/flow/final.def $(FLOW_DIR)/final.def
	$(LAYOUT_COMPARE) $(RELEASE_1_0_DIR)/build/flow/final.gds $(FLOW_DIR)/final.gds
	@echo "release 1.0 ($(RELEASE_1_0)) rebuilt: DEF and GDS equal to this checkout's"
