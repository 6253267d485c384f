# Release copies
# Releases 2.0, 2.1, 1.2 and 3.0 each build from a copy of the 1.0 files with patches (and, for release 3.0,
# whole modules put over the patched files), a design file at its own period, and settings of its own, in a
# folder of its own. One rule serves them all; each copy's include sets, before calling it:
#   NAME_DIR           build folder
#   NAME_COPY_PATCHES  patches applied in order after the copy
#   NAME_MODULES       files put over the copy's rtl/ after the patches (may be empty)
#   NAME_LATE_PATCHES  patches applied after the modules (may be empty; release 4.0's on release 3.0's modules)
#   NAME_CELLS         simulation models of macros put into the copy's tb/cells/ (may be empty)
#   NAME_PERIOD_NS     clk period of the copy's design file
#   NAME_SDC           constraints the design file points at
#   NAME_SETTINGS      flow settings over flow/config.mk
#   NAME_INCLUDE       the copy's own make include, which its source stamp covers
#   NAME_SPARES        the integration notes' list of its spare cells
# and calls $(eval $(call release_copy,NAME,name)) for the targets name-source, name-synth, name-place,
# name-def, name-cts, name-final, name-equiv and name-spare-list.

define release_copy
$(1)_SOURCE = $$($(1)_DIR)/source
$(1)_RTL_FILES = $$(sort $$(wildcard $$($(1)_SOURCE)/rtl/*.v))
$(1)_SYNTH_DIR = $$($(1)_DIR)/synth
$(1)_NETLIST = $$($(1)_SYNTH_DIR)/tmu.v
$(1)_FLOW_DIR = $$($(1)_DIR)/flow
$(1)_MAKE = $$(MAKE) --no-print-directory FLOW_SETTINGS=$$($(1)_SETTINGS) SYNTH_DIR=$$($(1)_SYNTH_DIR) \
	FLOW_DIR=$$($(1)_FLOW_DIR) RTL_FILES="$$($(1)_RTL_FILES)"

.PHONY: $(2)-source $(2)-synth $(2)-place $(2)-def $(2)-cts $(2)-final

$(2)-source: $$($(1)_SOURCE)/design.json

$$($(1)_DIR)/source.sha: FORCE
	$$(call stamp,$$(shell find $$(ECO_COPIED) -type f -not -path '*/__pycache__/*' | sort) $$($(1)_COPY_PATCHES) $$($(1)_MODULES) $$($(1)_LATE_PATCHES) $$($(1)_CELLS) eco/relocate.py \
	  grade/design_file.py scripts/design_files.py copies.mk $$($(1)_INCLUDE),$(1)_PERIOD_NS $(1)_SDC $(1)_SETTINGS)

# Copy, patches, modules, the cases from the patched generator, and the design file pointed at the copy
$$($(1)_SOURCE)/design.json: $$($(1)_DIR)/source.sha
	rm -rf $$($(1)_SOURCE)
	mkdir -p $$($(1)_SOURCE)
	cp -r $$(ECO_COPIED) $$($(1)_SOURCE)/
	for file in $$($(1)_COPY_PATCHES); do \
	  patch -d $$($(1)_SOURCE) -p1 -s --no-backup-if-mismatch < $$$$file || exit 1; \
	done
	$$(if $$($(1)_MODULES),cp $$($(1)_MODULES) $$($(1)_SOURCE)/rtl/)
	$$(if $$($(1)_MODULES),python3 scripts/design_files.py $$($(1)_SOURCE) $$($(1)_MODULES))
	for file in $$($(1)_LATE_PATCHES); do \
	  patch -d $$($(1)_SOURCE) -p1 -s --no-backup-if-mismatch < $$$$file || exit 1; \
	done
	$$(if $$($(1)_CELLS),cp $$($(1)_CELLS) $$($(1)_SOURCE)/tb/cells/)
	python3 $$($(1)_SOURCE)/model/gen_cases.py > $$($(1)_DIR)/cases.log
	python3 eco/relocate.py $$($(1)_SOURCE)
	python3 grade/design_file.py $$@ $$($(1)_PERIOD_NS) $$($(1)_SDC) $$($(1)_SETTINGS)

# The stages decide from their inputs' content whether to run again, so these targets always ask them.
$(2)-synth: $(2)-source
	$$($(1)_MAKE) synth

$(2)-place: $(2)-source
	$$($(1)_MAKE) place

$(2)-def: $(2)-source
	$$($(1)_MAKE) def picture

$(2)-cts: $(2)-source
	$$($(1)_MAKE) cts

$(2)-final: $(2)-source
	$$($(1)_MAKE) final gds

# Equivalence of the copy's netlist with its RTL, guided by its synthesis's stages
# The netlist comes from name-final (or name-def, for the placed one), which this target does not run.
$(1)_EQUIV_NETLIST ?= $$($(1)_FLOW_DIR)/final.v
$(1)_EQUIV_DIR ?= $$($(1)_DIR)/equiv

.PHONY: $(2)-equiv

$(2)-equiv: private RTL_FILES = $$($(1)_RTL_FILES)
$(2)-equiv: private EQUIV_NETLIST = $$($(1)_EQUIV_NETLIST)
$(2)-equiv: private EQUIV_DIR = $$($(1)_EQUIV_DIR)
$(2)-equiv: private EQUIV_HINTS = $$($(1)_SYNTH_DIR)/stages
$(2)-equiv: $(2)-synth
	@$$(EQUIV_ENV) $$(EQUIVALENCE)

# Spare cells of the copy's layout, free or in use
# These releases take no spare, so the record they are checked against lists none, and any spare in use fails.
.PHONY: $(2)-spare-list

$(2)-spare-list: $$($(1)_FLOW_DIR)/final.odb
	printf 'gate,cell,spare,cluster,distance_um\n' > $$($(1)_DIR)/spares_taken.csv
	FLOW_DIR=$$($(1)_FLOW_DIR) SPARE_DB=$$($(1)_FLOW_DIR)/final.odb SPARE_LIST=$$($(1)_FLOW_DIR)/spare_use.csv \
	  SPARE_RECORD=$$($(1)_DIR)/spares_taken.csv SPARE_TARGET="make $(2)-spare-list" \
	  $$(LAYOUT) flow/spare_list.tcl > $$($(1)_DIR)/spare_list.log 2>&1 || { tail -5 $$($(1)_DIR)/spare_list.log; exit 1; }
	tail -2 $$($(1)_DIR)/spare_list.log
	cp $$($(1)_FLOW_DIR)/spare_use.csv $$($(1)_SPARES)
endef

# A released commit rebuilt in a folder of its own, its DEF and GDS compared with this checkout's
# $(1) release, $(2) commit, $(3) target that builds the layout, $(4) the layout's flow folder. The rebuild takes
# no variable from this make's command line.
define release_compare
RELEASE_$(subst .,_,$(1)) = $(2)

.PHONY: release-$(1)-compare

release-$(1)-compare: $(3)
	rm -rf build/release-$(1)
	mkdir -p build/release-$(1)
	git archive $(2) | tar -x -C build/release-$(1)
	env -u MAKEFLAGS -u MFLAGS -u MAKEOVERRIDES $$(MAKE) -C build/release-$(1) --no-print-directory $(3) > build/release-$(1)/build.log 2>&1 || \
	  { tail -20 build/release-$(1)/build.log; exit 1; }
	cmp build/release-$(1)/$(4)/final.def $(4)/final.def
	$$(LAYOUT_COMPARE) build/release-$(1)/$(4)/final.gds $(4)/final.gds
	@echo "release $(1) ($(2)) rebuilt: DEF and GDS equal to this checkout's"
endef
