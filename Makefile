# Strawberry-TMU build

include flow/config.mk
# A grade's own settings, by stage, over those above (the 1.2 GHz grade's: grade/grade.mk)
ifneq ($(FLOW_SETTINGS),)
include $(FLOW_SETTINGS)
endif
include tools/tools.mk

export SYNTH_DIR ?= build/synth
export FLOW_DIR ?= build/flow
export NETLIST = $(SYNTH_DIR)/tmu.v
CONSTRAINTS = $(SDC_FILE) $(SHIFT_SDC_FILE) constraints/clocks.sdc constraints/ports.sdc constraints/crossings.sdc \
	$(SDC_SOURCED_FILES)

.PHONY: synth floorplan place def picture cts route eco final gds spare-list check-floorplan early signoff signoff-1.0 \
	signoff-1.1 signoff-1g2 signoff-2.1 signoff-1.2 \
	signoff-3.0 signoff-4.0 release FORCE

synth: $(NETLIST)
floorplan: $(FLOW_DIR)/floorplan.odb
place: $(FLOW_DIR)/place.odb
def: $(FLOW_DIR)/placed.def
picture: $(FLOW_DIR)/placed.png
cts: $(FLOW_DIR)/cts.odb
route: $(FLOW_DIR)/route.odb
eco: $(FLOW_DIR)/final.odb
final: $(FLOW_DIR)/final.def $(FLOW_DIR)/final.png
gds: $(FLOW_DIR)/final.gds

# Content stamps
# A stage is redone when the content of its inputs or settings changes, whatever the dates of the files. The
# stamp keeps its date while its content stays the same.
stamp = @mkdir -p $(@D); { sha256sum $(1); $(foreach v,$(2),echo '$(v)=$($(v))';) } > $@.new; \
	if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(SYNTH_DIR)/synth.sha: FORCE
	$(call stamp,$(RTL_FILES) tools/synth.tcl $(CONSTRAINTS),BANKS DONT_USE SRAM_MACRO SYNTH_EFFORT SYNTH_EXTRA_DERATE SYNTH_VTS THREADS)

$(FLOW_DIR)/floorplan.sha: $(NETLIST) FORCE
	$(call stamp,$(NETLIST) flow/setup.tcl flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl flow/scan_swap.tcl flow/regions.tcl flow/report.tcl \
	  $(CONSTRAINTS) $(PIN_LIST),LAYOUT_DONT_USE SRAM_MACRO MIN_ROUTING_LAYER MAX_ROUTING_LAYER CORE_UTILIZATION CORE_ASPECT CORE_MARGIN SRAM_CHANNEL SRAM_GAP SRAM_HALO \
	  TAP_STRIP TAP_DISTANCE ROW_MIN_WIDTH CORE_WIDTH CORE_HEIGHT M8_STRAP_WIDTH SRAM_M5_PITCH SRAM_END_STRAPS SRAM_ROW_M8_PAIRS HOLD_BUFFERS_PER_SRAM_INPUT FLOPS_PER_SCAN_ENABLE_BUFFER \
	  FLOPS_PER_CLOCK_BUFFER PORT_BUFFER PIN_LIST TAP_REGION SRAM_BAND_REGION)

$(FLOW_DIR)/place.sha: $(FLOW_DIR)/floorplan.odb FORCE
	$(call stamp,$(FLOW_DIR)/floorplan.sha flow/place.tcl flow/scan.tcl flow/scan_stitch.tcl flow/scan_enable_branch.tcl flow/spare_cells.tcl flow/report.tcl,PLACE_DENSITY SCAN_ENABLE_PCLK_BRANCH \
	  SRAM_CLOCK_GATES PORT_BUFFER SLEW_MARGIN CAP_MARGIN SCAN_CHAINS_CLK SCAN_CHAINS_PCLK SPARE_MIX SPARE_TIE SPARE_COLUMNS SPARE_ROWS SPARE_MARGIN SRAM_HALO TAP_REGION SRAM_BAND_REGION)

$(FLOW_DIR)/cts.sha: $(FLOW_DIR)/place.odb FORCE
	$(call stamp,$(FLOW_DIR)/place.sha flow/cts.tcl flow/scan.tcl flow/scan_order.tcl flow/report.tcl,CTS_ROOT_BUFFER CTS_BUFFERS \
	  CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_MAX_SKEW CTS_NDR CTS_SHIFT_REPAIR CLOCK_ROOT_DELAY SLEW_MARGIN CAP_MARGIN SRAM_CLOCK_BUFFER SRAM_CLOCK_LEAD SRAM_CLOCK_REACH SRAM_CLOCK_AIM \
	  SRAM_CLOCK_GATES SRAM_DATA_CLOCK_DELAY SRAM_DATA_CLOCK_STAGES SRAM_HALO SETUP_MARGIN HOLD_MARGIN SCAN_CHAINS_CLK SCAN_CHAINS_PCLK)

$(FLOW_DIR)/route.sha: $(FLOW_DIR)/cts.odb FORCE
	$(call stamp,$(FLOW_DIR)/cts.sha flow/route.tcl flow/report.tcl,CLOCK_MIN_LAYER ROUTE_LAYER_ADJUSTMENT ROUTE_ITERATIONS ROUTE_TIME_LIMIT SLEW_MARGIN CAP_MARGIN \
	  SETUP_MARGIN HOLD_MARGIN)

$(FLOW_DIR)/eco.sha: $(FLOW_DIR)/route.odb FORCE
	$(call stamp,$(FLOW_DIR)/route.sha flow/eco.tcl flow/report.tcl,ECO_SETUP_MARGIN ECO_HOLD_MARGIN FILL_CELLS SLEW_MARGIN CAP_MARGIN)

# Synthesis
$(NETLIST): $(SYNTH_DIR)/synth.sha
	$(SYNTHESIS) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h "FLOW-040" $(SYNTH_DIR)/synth.log

# Floorplan, with the scan swap
$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/floorplan.sha
	$(LAYOUT) flow/floorplan.tcl > $(FLOW_DIR)/floorplan.log 2>&1 || { tail -20 $(FLOW_DIR)/floorplan.log; exit 1; }
	cat $(FLOW_DIR)/reports/outline.rpt

# Placement, with the scan chains stitched after the first global placement
$(FLOW_DIR)/place.odb $(FLOW_DIR)/placed.def $(FLOW_DIR)/placed.v &: $(FLOW_DIR)/place.sha
	$(LAYOUT) flow/place.tcl > $(FLOW_DIR)/place.log 2>&1 || { tail -20 $(FLOW_DIR)/place.log; exit 1; }
	cat $(FLOW_DIR)/reports/place_summary.rpt

$(FLOW_DIR)/placed.png: $(FLOW_DIR)/placed.def flow/picture.tcl
	$(PICTURE) flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1 || { tail -20 $(FLOW_DIR)/picture.log; exit 1; }

# Clock tree, with the SRAMs hung on the register tree, the scan chains stitched again in clock order, and timing
# repair
$(FLOW_DIR)/cts.odb: $(FLOW_DIR)/cts.sha
	$(LAYOUT) flow/cts.tcl > $(FLOW_DIR)/cts.log 2>&1 || { tail -20 $(FLOW_DIR)/cts.log; exit 1; }
	cat $(FLOW_DIR)/reports/cts_summary.rpt

# Global and detailed routing
$(FLOW_DIR)/route.odb: $(FLOW_DIR)/route.sha
	$(LAYOUT) flow/route.tcl > $(FLOW_DIR)/route.log 2>&1 || { tail -20 $(FLOW_DIR)/route.log; exit 1; }
	cat $(FLOW_DIR)/reports/route_summary.rpt

# Repair on the routed database, fill, and the views for sign-off
$(FLOW_DIR)/final.odb $(FLOW_DIR)/final.def $(FLOW_DIR)/final.v &: $(FLOW_DIR)/eco.sha
	$(LAYOUT) flow/eco.tcl > $(FLOW_DIR)/eco.log 2>&1 || { tail -20 $(FLOW_DIR)/eco.log; exit 1; }
	cat $(FLOW_DIR)/reports/final_summary.rpt

$(FLOW_DIR)/final.png: $(FLOW_DIR)/final.def flow/picture.tcl
	PICTURE_DEF=$(FLOW_DIR)/final.def $(PICTURE) flow/picture.tcl > $(FLOW_DIR)/final_picture.log 2>&1 || \
	  { tail -20 $(FLOW_DIR)/final_picture.log; exit 1; }

# Cells from the kit's GDS, merged under the routed DEF
$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.def flow/gds.py
	$(STREAM) flow/gds.py > $(FLOW_DIR)/gds.log 2>&1 || { tail -20 $(FLOW_DIR)/gds.log; exit 1; }
	tail -3 $(FLOW_DIR)/gds.log

# Spare cells as the place stage recorded them, for the integration notes
spare-list: $(FLOW_DIR)/place.odb
	cp $(FLOW_DIR)/spare_cells.csv doc/spare_cells.csv

check-floorplan: $(FLOW_DIR)/place.odb
	$(LAYOUT) scripts/check_floorplan.tcl

early: $(FLOW_DIR)/placed.def
	$(SIGNOFF) run signoff/tmu.toml --early $(FLOW_DIR)/placed.def

# Sign-off of the four layouts, one after the other, each followed by the project's own checks on it
# Every part runs whatever an earlier one gave, and the target fails if any failed. The floorplan check leaves fill
# out of the utilization.
SIGNOFF_OUT ?= build/be/signoff
SIGNOFF_OUT_1_1 = $(SIGNOFF_OUT)-1.1
SIGNOFF_OUT_1G2 = $(SIGNOFF_OUT)-1g2
SIGNOFF_OUT_2_1 = $(SIGNOFF_OUT)-2.1
SIGNOFF_OUT_1_2 = $(SIGNOFF_OUT)-1.2
SIGNOFF_OUT_3_0 = $(SIGNOFF_OUT)-3.0
SIGNOFF_OUT_4_0 = $(SIGNOFF_OUT)-4.0
layout_checks = CLOCK_DB=$(1)/final.odb STAGE_DB=$(1)/final.odb VT_DB=$(1)/final.odb SCAN_DB=$(1)/final.odb \
	CHECK_DB=$(1)/final.odb

signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff-1.0 || status=1; \
	$(MAKE) --no-print-directory signoff-1.1 || status=1; \
	$(MAKE) --no-print-directory signoff-1g2 || status=1; \
	$(MAKE) --no-print-directory signoff-2.1 || status=1; \
	$(MAKE) --no-print-directory signoff-1.2 || status=1; \
	$(MAKE) --no-print-directory signoff-3.0 || status=1; \
	$(MAKE) --no-print-directory signoff-4.0 || status=1; \
	exit $$status

signoff-1.0: $(FLOW_DIR)/final.gds $(FLOW_DIR)/final.png
	@status=0; \
	$(SIGNOFF) run signoff/tmu.toml $(SIGNOFF_FLAGS) -D layout=$(FLOW_DIR)/final.def -D gds=$(FLOW_DIR)/final.gds \
	  -D synth=$(NETLIST) -j $(THREADS) --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory -k checks check-floorplan $(call layout_checks,$(FLOW_DIR)) || status=1; \
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(FLOW_DIR)/final.v EQUIV_DIR=$(CHECKS_DIR)/equiv_final || status=1; \
	$(MAKE) --no-print-directory release-1.0-compare || status=1; \
	exit $$status

# The release 1.1 layout against the patched RTL, with the checks' own folder
# Only the checks' own variables name the copy's RTL and netlist, since RTL_FILES and NETLIST handed to a sub-make
# would rebuild the release 1.0 layout from the patched source.
signoff-1.1: eco-metal eco-synth
	@status=0; \
	$(SIGNOFF) run signoff/tmu_1_1.toml $(SIGNOFF_FLAGS) -D layout=$(ECO_FLOW_DIR)/final.def -D gds=$(ECO_FLOW_DIR)/final.gds \
	  -D synth=$(ECO_NETLIST) -D start=$(FLOW_DIR)/final.def -j $(THREADS) --out $(SIGNOFF_OUT_1_1) || status=1; \
	$(MAKE) --no-print-directory -k checks check-floorplan $(call layout_checks,$(ECO_FLOW_DIR)) CHECKS_DIR=$(ECO_DIR)/checks \
	  XCHECK_RTL="$(ECO_RTL_FILES)" XCHECK_NETLIST=$(ECO_NETLIST) || status=1; \
	$(MAKE) --no-print-directory eco-equiv || status=1; \
	$(MAKE) --no-print-directory release-1.1-compare || status=1; \
	exit $$status

# The 1.2 GHz grade against its copy's RTL, with the release 1.1 final layout as the frozen start
# The checks run in the grade's own make, whose settings, folders and RTL give the grade's constraints and leave
# the release layouts alone.
signoff-1g2: grade-final eco-metal
	@status=0; \
	$(SIGNOFF) run signoff/tmu_1g2.toml $(SIGNOFF_FLAGS) -D layout=$(GRADE_FLOW_DIR)/final.def -D gds=$(GRADE_FLOW_DIR)/final.gds \
	  -D synth=$(GRADE_NETLIST) -D start=$(ECO_FLOW_DIR)/final.def -j $(THREADS) --out $(SIGNOFF_OUT_1G2) || status=1; \
	$(GRADE_MAKE) -k checks check-floorplan $(call layout_checks,$(GRADE_FLOW_DIR)) CHECKS_DIR=$(GRADE_DIR)/checks \
	  XCHECK_RTL="$(GRADE_RTL_FILES)" XCHECK_NETLIST=$(GRADE_NETLIST) || status=1; \
	$(MAKE) --no-print-directory grade-equiv || status=1; \
	$(MAKE) --no-print-directory check-arrival ARRIVAL_DB=$(GRADE_FLOW_DIR)/final.odb ARRIVAL_REF_DB=$(ECO_FLOW_DIR)/final.odb \
	  CHECKS_DIR=$(GRADE_DIR)/checks || status=1; \
	$(MAKE) --no-print-directory grade-pin-list || status=1; \
	$(MAKE) --no-print-directory release-2.0-compare || status=1; \
	exit $$status

# Release 2.1 against its copy's RTL, with the release 2.0 final layout as the frozen start
# Its clock arrival is held to release 1.1's, as the grade's is.
signoff-2.1: power-final grade-final eco-metal
	@status=0; \
	$(SIGNOFF) run signoff/tmu_2_1.toml $(SIGNOFF_FLAGS) -D source=$(POWER_SOURCE) -D layout=$(POWER_FLOW_DIR)/final.def \
	  -D gds=$(POWER_FLOW_DIR)/final.gds -D synth=$(POWER_NETLIST) -D start=$(GRADE_FLOW_DIR)/final.def -j $(THREADS) \
	  --out $(SIGNOFF_OUT_2_1) || status=1; \
	$(POWER_MAKE) -k checks check-floorplan $(call layout_checks,$(POWER_FLOW_DIR)) CHECKS_DIR=$(POWER_DIR)/checks \
	  XCHECK_RTL="$(POWER_RTL_FILES)" XCHECK_NETLIST=$(POWER_NETLIST) || status=1; \
	$(MAKE) --no-print-directory power-equiv || status=1; \
	$(MAKE) --no-print-directory check-desc-reset DESC_RESET_RTL="$(POWER_RTL_FILES)" DESC_RESET_DEFINES=+define+HAS_SCAN_EN \
	  CHECKS_DIR=$(POWER_DIR)/checks || status=1; \
	$(MAKE) --no-print-directory check-shared-slots SHARED_SLOTS_RTL="$(POWER_RTL_FILES)" CHECKS_DIR=$(POWER_DIR)/checks || status=1; \
	$(MAKE) --no-print-directory check-arrival ARRIVAL_DB=$(POWER_FLOW_DIR)/final.odb ARRIVAL_REF_DB=$(ECO_FLOW_DIR)/final.odb \
	  CHECKS_DIR=$(POWER_DIR)/checks || status=1; \
	$(MAKE) --no-print-directory release-2.1-compare || status=1; \
	exit $$status

# Release 1.2 against its copy's RTL, with the release 1.1 final layout as the frozen start
# Its clock arrival is held to release 1.1's, read with the 1.0 ns constraints.
signoff-1.2: base-final eco-metal
	@status=0; \
	$(SIGNOFF) run signoff/tmu_1_2.toml $(SIGNOFF_FLAGS) -D source=$(BASE_SOURCE) -D layout=$(BASE_FLOW_DIR)/final.def \
	  -D gds=$(BASE_FLOW_DIR)/final.gds -D synth=$(BASE_NETLIST) -D start=$(ECO_FLOW_DIR)/final.def -j $(THREADS) \
	  --out $(SIGNOFF_OUT_1_2) || status=1; \
	$(BASE_MAKE) -k checks check-floorplan $(call layout_checks,$(BASE_FLOW_DIR)) CHECKS_DIR=$(BASE_DIR)/checks \
	  XCHECK_RTL="$(BASE_RTL_FILES)" XCHECK_NETLIST=$(BASE_NETLIST) || status=1; \
	$(MAKE) --no-print-directory base-equiv || status=1; \
	$(MAKE) --no-print-directory check-desc-reset DESC_RESET_RTL="$(BASE_RTL_FILES)" DESC_RESET_DEFINES=+define+HAS_SCAN_EN \
	  CHECKS_DIR=$(BASE_DIR)/checks || status=1; \
	$(MAKE) --no-print-directory check-shared-slots SHARED_SLOTS_RTL="$(BASE_RTL_FILES)" CHECKS_DIR=$(BASE_DIR)/checks || status=1; \
	$(MAKE) --no-print-directory check-arrival ARRIVAL_DB=$(BASE_FLOW_DIR)/final.odb ARRIVAL_SDC=constraints/func.sdc \
	  ARRIVAL_REF_DB=$(ECO_FLOW_DIR)/final.odb CHECKS_DIR=$(BASE_DIR)/checks || status=1; \
	$(MAKE) --no-print-directory release-1.2-compare || status=1; \
	exit $$status

# Release 3.0 against its copy's RTL, with the release 1.2 final layout as the frozen start
signoff-3.0: area-final base-final
	@status=0; \
	$(SIGNOFF) run signoff/tmu_3_0.toml $(SIGNOFF_FLAGS) -D source=$(AREA_SOURCE) -D layout=$(AREA_FLOW_DIR)/final.def \
	  -D gds=$(AREA_FLOW_DIR)/final.gds -D synth=$(AREA_NETLIST) -D start=$(BASE_FLOW_DIR)/final.def -j $(THREADS) \
	  --out $(SIGNOFF_OUT_3_0) || status=1; \
	$(AREA_MAKE) -k checks check-floorplan $(call layout_checks,$(AREA_FLOW_DIR)) CHECKS_DIR=$(AREA_DIR)/checks \
	  XCHECK_RTL="$(AREA_RTL_FILES)" XCHECK_NETLIST=$(AREA_NETLIST) || status=1; \
	$(MAKE) --no-print-directory area-equiv || status=1; \
	$(MAKE) --no-print-directory check-desc-reset DESC_RESET_RTL="$(AREA_RTL_FILES)" DESC_RESET_DEFINES=+define+HAS_SCAN_EN \
	  CHECKS_DIR=$(AREA_DIR)/checks || status=1; \
	$(MAKE) --no-print-directory check-shared-slots SHARED_SLOTS_RTL="$(AREA_RTL_FILES)" CHECKS_DIR=$(AREA_DIR)/checks || status=1; \
	$(MAKE) --no-print-directory blend BLEND_DIR=$(AREA_DIR)/checks/blend || status=1; \
	$(MAKE) --no-print-directory lod-compare lod-pair lod-bound LOD_DIR=$(AREA_DIR)/checks/lod || status=1; \
	$(MAKE) --no-print-directory check-store STORE_DIR=$(AREA_DIR)/checks/store || status=1; \
	$(MAKE) --no-print-directory recip-checks RECIP_DIR=$(AREA_DIR)/checks/recip || status=1; \
	$(MAKE) --no-print-directory check-lockstep LOCKSTEP_NEW_RTL="$(AREA_RTL_FILES)" LOCKSTEP_DIR=$(AREA_DIR)/checks/lockstep || status=1; \
	$(MAKE) --no-print-directory area-pin-list || status=1; \
	$(MAKE) --no-print-directory area-tables || status=1; \
	$(MAKE) --no-print-directory release-3.0-compare || status=1; \
	exit $$status

# Release 4.0 against its copy's RTL, with the release 3.0 final layout as the frozen start
# The own checks of the gate-level netlists take the copy's model of the 256x34 SRAM, and the four-state run checks
# irq_parity as well.
signoff-4.0: parity-final area-final
	@status=0; \
	$(SIGNOFF) run signoff/tmu_4_0.toml $(SIGNOFF_FLAGS) -D source=$(PARITY_SOURCE) -D layout=$(PARITY_FLOW_DIR)/final.def \
	  -D gds=$(PARITY_FLOW_DIR)/final.gds -D synth=$(PARITY_NETLIST) -D start=$(AREA_FLOW_DIR)/final.def -j $(THREADS) \
	  --out $(SIGNOFF_OUT_4_0) || status=1; \
	$(PARITY_MAKE) -k checks check-floorplan $(call layout_checks,$(PARITY_FLOW_DIR)) CHECKS_DIR=$(PARITY_DIR)/checks \
	  XCHECK_RTL="$(PARITY_RTL_FILES)" XCHECK_NETLIST=$(PARITY_NETLIST) XCHECK_CELLS="$(PARITY_CELL_MODELS)" \
	  XCHECK_DEFINES=+define+HAS_IRQ SRAM_MODEL=$(PARITY_SRAM_MODEL) || status=1; \
	$(MAKE) --no-print-directory parity-equiv || status=1; \
	$(MAKE) --no-print-directory parity-locked-bench || status=1; \
	$(MAKE) --no-print-directory check-units-4.0 || status=1; \
	$(MAKE) --no-print-directory check-lockstep-4.0 || status=1; \
	$(MAKE) --no-print-directory parity-model || status=1; \
	$(MAKE) --no-print-directory parity-pin-list || status=1; \
	$(MAKE) --no-print-directory parity-tables || status=1; \
	exit $$status

# Release: the same layouts and checks, with the sign-off held to the release bars, where nothing may be open, and
# the hand-off views of the four layouts built and checked (make views builds them all)
release:
	@status=0; \
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS="--release $(RELEASE_FLAGS)" SIGNOFF_OUT=build/be/release || status=1; \
	$(MAKE) --no-print-directory views || status=1; \
	exit $$status

include checks/checks.mk
include checks/paths.mk
include checks/equiv.mk
include checks/table.mk
include checks/blend.mk
include checks/lockstep.mk
include checks/lod.mk
include checks/store.mk
include checks/recip.mk
include checks/parity.mk
include ci.mk
include model/murphi/model.mk
include flow/views.mk
include copies.mk
include eco/eco.mk
include grade/grade.mk
include power/power.mk
include base/base.mk
include area/area.mk
include parity/parity.mk
