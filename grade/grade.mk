# The 1.2 GHz grade (release 2.0): release 1.1's function in a layout of its own, clk at 833 ps
# Its source is a copy made as the release 1.1 copy is (the 1.0 files with the eco/ patches), then the patches in
# grade/, if any. The copy's design file has clk at 0.833 ns; the release 1.1 copy keeps 1.0 ns. Its flow settings
# that differ from flow/config.mk stand in flow/config_1g2.mk, and it builds in a folder of its own.

GRADE_DIR ?= build/grade
GRADE_PATCHES = $(sort $(wildcard grade/*.patch))
GRADE_PERIOD_NS = 0.833
GRADE_SETTINGS = flow/config_1g2.mk
GRADE_SDC = constraints/func_1g2.sdc
GRADE_INCLUDE = grade/grade.mk
GRADE_SPARES = doc/spare_cells_1g2.csv

# Copy with the release 1.1 patches and the grade's, the grade's design file, stages, proof and spare list
GRADE_COPY_PATCHES = $(ECO_PATCHES) $(GRADE_PATCHES)
$(eval $(call release_copy,GRADE,grade))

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

# Release 2.0 rebuilt from its own commit, whose DEF and GDS must equal the ones that this checkout builds
$(eval $(call release_compare,2.0,41aa715,grade-final,$(GRADE_FLOW_DIR)))
