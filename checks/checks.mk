# Own checks of what sign-off does not measure, included by the top Makefile

include tools/checks.mk

CHECKS_DIR ?= build/checks
CHECK_SEED ?= 1
CHECK_THREADS ?= 4

# Newest layout database, whatever stage the flow has reached
LATEST_DB = $(shell find $(FLOW_DIR) -name '*.odb' -printf '%T@ %p\n' 2>/dev/null | sort -n | tail -1 | cut -d' ' -f2)

# Inputs
XCHECK_RTL ?= $(RTL_FILES)
XCHECK_NETLIST ?= $(NETLIST)
SCAN_DB ?= $(LATEST_DB)
SCAN_CHAIN_FILE ?= $(dir $(SCAN_DB))scan_chains.txt
SCAN_NETLIST ?= $(CHECKS_DIR)/scan/tmu.v
CLOCK_DB ?= $(LATEST_DB)
STAGE_DB ?= $(LATEST_DB)
VT_DB ?= $(LATEST_DB)
HOLD_DB ?= $(LATEST_DB)

# Simulation model of the SRAM macro for the gate-level runs
SRAM_MODEL ?= tb/cells/$(SRAM_MACRO).v

# Parasitics for the timing scripts, CORNER standing for each corner's name; empty for extraction or estimates
CHECK_SPEF ?=

# The specification's limits
CLOCK_CORNERS ?= slow typical fast
CLOCK_LATENCY_LIMIT_PS ?= 350
CLOCK_SKEW_LIMIT_PS ?= 80
SLVT_LIMIT_PCT ?= 35
ASPECT_MIN ?= 1.3
ASPECT_MAX ?= 1.6
STAGE_SLACK_MIN_PS ?= 0

# Worst setup paths printed for each stage below that limit
STAGE_PATHS ?= 0

# The plan's share of the clock trunk, reported beside the figure
CLOCK_TRUNK_PLAN_PS ?= 110

KIT_MODELS = $(CHECKS_DIR)/models/asap7_cells.v
TIMING_ENV = CHECK_THREADS=$(CHECK_THREADS) CHECK_SPEF=$(CHECK_SPEF)

# Runs a layout script into a log, shows its lines from the first that names the check (or the log's end, where
# it stopped before), and passes on its exit status
run_script = $(1) $(LAYOUT) $(2) > $(3) 2>&1; status=$$?; \
	if grep -q '^$(4)' $(3); then sed -n '/^$(4)/,$$p' $(3); else tail -20 $(3); fi; exit $$status

# Simulation into a log, passed only by a clean exit and the bench's own pass line
run_bench = $(1) > $(2) 2>&1; status=$$?; tail -4 $(2); \
	if [ $$status -ne 0 ] || ! grep -q '^$(3)' $(2); then echo "$(2): failed"; exit 1; fi

.PHONY: checks check-xcheck check-xcheck-rtl check-xcheck-netlist check-scan check-clock check-vt check-stages \
	hold-buffers

checks: check-xcheck check-scan check-clock check-vt check-stages

$(KIT_MODELS): tests/models/kit_cells.tcl
	@mkdir -p $(@D)
	@tclsh tests/models/kit_cells.tcl $(PLATFORM_DIR)/verilog/stdcell $@

# Four-state run, on the RTL and on the synthesized netlist
XCHECK_DIR = $(CHECKS_DIR)/xcheck
# Release 4.0 passes its copy's cell models and +define+HAS_IRQ, which checks irq_parity too.
XCHECK_CELLS ?= $(wildcard tb/cells/*.v)
XCHECK_DEFINES ?=
XCHECK_RTL_FILES = $(XCHECK_DEFINES) $(XCHECK_RTL) $(XCHECK_CELLS) tests/xcheck/tmu_xcheck_tb.sv
XCHECK_NETLIST_FILES = $(XCHECK_DEFINES) $(XCHECK_NETLIST) $(KIT_MODELS) $(SRAM_MODEL) tests/xcheck/tmu_xcheck_tb.sv
XCHECK_RTL_RUN = $(call simulate,$(XCHECK_DIR)/rtl.f,tmu_xcheck_tb)
XCHECK_NETLIST_RUN = $(call simulate_netlist,$(XCHECK_DIR)/netlist.f,tmu_xcheck_tb)

check-xcheck: check-xcheck-rtl check-xcheck-netlist

check-xcheck-rtl:
	@mkdir -p $(XCHECK_DIR)
	@printf '%s\n' $(XCHECK_RTL_FILES) > $(XCHECK_DIR)/rtl.f
	@$(call run_bench,$(XCHECK_RTL_RUN),$(XCHECK_DIR)/rtl.log,XCHECK PASS)

check-xcheck-netlist: $(XCHECK_NETLIST) $(KIT_MODELS)
	@mkdir -p $(XCHECK_DIR)
	@printf '%s\n' $(XCHECK_NETLIST_FILES) > $(XCHECK_DIR)/netlist.f
	@$(call run_bench,$(XCHECK_NETLIST_RUN),$(XCHECK_DIR)/netlist.log,XCHECK PASS)

# Scan shift through every chain of the stitched database
SCAN_DIR = $(CHECKS_DIR)/scan
SCAN_ENV = SCAN_DB=$(SCAN_DB) SCAN_DIR=$(SCAN_DIR) SCAN_CHAIN_FILE=$(SCAN_CHAIN_FILE)
SCAN_FILES = $(SCAN_NETLIST) $(KIT_MODELS) $(SRAM_MODEL) tests/scan/tmu_scan_tb.sv
SCAN_RUN = $(call simulate_netlist,$(SCAN_DIR)/scan.f,tmu_scan_tb) +chains=$(SCAN_DIR)/chains.hex

check-scan: $(KIT_MODELS)
	@mkdir -p $(SCAN_DIR)
	@$(call run_script,$(SCAN_ENV),scripts/scan_chains.tcl,$(SCAN_DIR)/chains.log,scan chains)
	@printf '%s\n' $(SCAN_FILES) > $(SCAN_DIR)/scan.f
	@$(call run_bench,$(SCAN_RUN),$(SCAN_DIR)/scan.log,SCAN PASS)

# Clock insertion delay and skew, one session for each corner
CLOCK_ENV = $(TIMING_ENV) CHECK_DB=$(CLOCK_DB) CHECK_WORK=$(CHECKS_DIR)/clock \
	CLOCK_LATENCY_LIMIT_PS=$(CLOCK_LATENCY_LIMIT_PS) CLOCK_SKEW_LIMIT_PS=$(CLOCK_SKEW_LIMIT_PS) \
	CLOCK_TRUNK_PLAN_PS=$(CLOCK_TRUNK_PLAN_PS)

check-clock:
	@mkdir -p $(CHECKS_DIR)/clock
	@status=0; for corner in $(CLOCK_CORNERS); do \
	  ( $(call run_script,$(CLOCK_ENV) CHECK_CORNER=$$corner,scripts/check_clock.tcl,\
	    $(CHECKS_DIR)/clock/$$corner.log,check-clock) ) || status=1; \
	done; exit $$status

# Threshold mix, utilization and outline
VT_ENV = CHECK_DB=$(VT_DB) SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT) ASPECT_MIN=$(ASPECT_MIN) ASPECT_MAX=$(ASPECT_MAX)

check-vt:
	@mkdir -p $(CHECKS_DIR)/vt
	@$(call run_script,$(VT_ENV),scripts/check_cells.tcl,$(CHECKS_DIR)/vt/cells.log,check-vt)

# Worst slack per stage of both pipelines
STAGE_ENV = $(TIMING_ENV) CHECK_DB=$(STAGE_DB) CHECK_WORK=$(CHECKS_DIR)/stages \
	STAGE_SLACK_MIN_PS=$(STAGE_SLACK_MIN_PS) STAGE_REPORT=$(CHECKS_DIR)/stages/stage_slack.rpt \
	STAGE_PATHS=$(STAGE_PATHS) STAGE_PATHS_REPORT=$(CHECKS_DIR)/stages/stage_paths.rpt

check-stages:
	@mkdir -p $(CHECKS_DIR)/stages
	@$(call run_script,$(STAGE_ENV),scripts/stage_slack.tcl,$(CHECKS_DIR)/stages/stages.log,check-stages)

# Mean clock arrival against release 1.1's, one session for each corner and database
# The port budgets count from the block's own mean clock arrival, and the neighbours' budgets from release 1.1's,
# so a new layout must keep both that mean and the mean at its port registers near release 1.1's. Each database
# is read with its own constraints, and with its own parasitics file where given (CORNER standing for the
# corner's name), else with an extraction of its routed wires.
ARRIVAL_DB ?= $(LATEST_DB)
ARRIVAL_SDC ?= constraints/func_1g2.sdc
ARRIVAL_SPEF ?=
ARRIVAL_REF_DB ?= build/eco/flow/final.odb
ARRIVAL_REF_SDC ?= constraints/func.sdc
ARRIVAL_REF_SPEF ?=
ARRIVAL_LIMIT_PS ?= 10
ARRIVAL_DIR = $(CHECKS_DIR)/arrival
arrival_env = CHECK_THREADS=$(CHECK_THREADS) ARRIVAL_LIMIT_PS=$(ARRIVAL_LIMIT_PS) CHECK_CORNER=$$corner CHECK_DB=$(1) \
	SDC_FILE=$(2) CHECK_SPEF=$(3) CHECK_WORK=$(ARRIVAL_DIR)/$(4)_$$corner ARRIVAL_FIGURES=$(ARRIVAL_DIR)/$(4)_$$corner.txt \
	ARRIVAL_REF_FIGURES=$(5)
ARRIVAL_REF_ENV = $(call arrival_env,$(ARRIVAL_REF_DB),$(ARRIVAL_REF_SDC),$(ARRIVAL_REF_SPEF),reference,)
ARRIVAL_ENV = $(call arrival_env,$(ARRIVAL_DB),$(ARRIVAL_SDC),$(ARRIVAL_SPEF),layout,$(ARRIVAL_DIR)/reference_$$corner.txt)

.PHONY: check-arrival

check-arrival:
	@mkdir -p $(ARRIVAL_DIR)
	@status=0; for corner in slow fast; do \
	  rm -f $(ARRIVAL_DIR)/reference_$$corner.txt $(ARRIVAL_DIR)/layout_$$corner.txt; \
	  ( $(call run_script,$(ARRIVAL_REF_ENV),scripts/check_arrival.tcl,$(ARRIVAL_DIR)/reference_$$corner.log,check-arrival) ) \
	    || status=1; \
	  ( $(call run_script,$(ARRIVAL_ENV),scripts/check_arrival.tcl,$(ARRIVAL_DIR)/layout_$$corner.log,check-arrival) ) || status=1; \
	done; exit $$status

# The stage table of a layout beside another's, each database with its own constraints and parasitics
# Both are check-stages runs in folders of their own, and a run that fails fails the target, after the joined
# table. A run also fails on its own misses below STAGE_SLACK_MIN_PS, which a placed database has on hold before
# repair.
STAGE_COMPARE_DB ?= $(GRADE_FLOW_DIR)/place.odb
STAGE_COMPARE_SDC ?= constraints/func_1g2.sdc
STAGE_COMPARE_SPEF ?=
STAGE_REF_DB ?= build/flow/place.odb
STAGE_REF_SDC ?= constraints/func.sdc
STAGE_REF_SPEF ?=
STAGE_COMPARE_DIR = $(CHECKS_DIR)/stages_compare
STAGE_COMPARE_ENV = STAGE_REF_DB=$(STAGE_REF_DB) STAGE_REF_SDC=$(STAGE_REF_SDC) \
	STAGE_REF_REPORT=$(STAGE_COMPARE_DIR)/reference/stages/stage_slack.rpt STAGE_COMPARE_DB=$(STAGE_COMPARE_DB) \
	STAGE_COMPARE_SDC=$(STAGE_COMPARE_SDC) STAGE_COMPARE_REPORT=$(STAGE_COMPARE_DIR)/layout/stages/stage_slack.rpt \
	STAGE_COMPARE_OUT=$(STAGE_COMPARE_DIR)/stage_compare.rpt

.PHONY: check-stages-compare

check-stages-compare:
	@rm -f $(STAGE_COMPARE_DIR)/*/stages/stage_slack.rpt $(STAGE_COMPARE_DIR)/stage_compare.rpt
	@failed=""; \
	$(MAKE) --no-print-directory check-stages STAGE_DB=$(STAGE_REF_DB) SDC_FILE=$(STAGE_REF_SDC) CHECK_SPEF=$(STAGE_REF_SPEF) \
	  CHECKS_DIR=$(STAGE_COMPARE_DIR)/reference || failed="$$failed, the reference's run"; \
	$(MAKE) --no-print-directory check-stages STAGE_DB=$(STAGE_COMPARE_DB) SDC_FILE=$(STAGE_COMPARE_SDC) \
	  CHECK_SPEF=$(STAGE_COMPARE_SPEF) CHECKS_DIR=$(STAGE_COMPARE_DIR)/layout || failed="$$failed, the layout's run"; \
	$(STAGE_COMPARE_ENV) tclsh scripts/stage_compare.tcl || failed="$$failed, the joined table"; \
	[ -z "$$failed" ] || { echo "check-stages-compare: failed in$${failed#,}"; exit 1; }

# Static IR drop of the first placement on both rails
# The layout tool's own grid analysis has read above sign-off's on the same layout, and the block has no activity
# at placement, so the cells share the power ceiling less the SRAMs by area, and the bar stays under the limit.
IR_DB ?= $(FLOW_DIR)/place.odb
IR_LIMIT_PCT ?= 1.50
IR_POWER_MW ?= 40.0
IR_SRAM_MW ?= 2.5
IR_VOLTS ?= 0.70
IR_ENV = CHECK_THREADS=$(CHECK_THREADS) CHECK_DB=$(IR_DB) CHECK_SPEF= CHECK_WORK=$(CHECKS_DIR)/ir \
	IR_LIMIT_PCT=$(IR_LIMIT_PCT) IR_POWER_MW=$(IR_POWER_MW) IR_SRAM_MW=$(IR_SRAM_MW) IR_VOLTS=$(IR_VOLTS)

.PHONY: check-ir

check-ir:
	@mkdir -p $(CHECKS_DIR)/ir
	@rm -f $(CHECKS_DIR)/ir/ir.rpt
	@$(call run_script,$(IR_ENV),scripts/check_ir.tcl,$(CHECKS_DIR)/ir/ir.log,check-ir)

# Hold buffers of a database by path class, with its cell count and area
hold-buffers:
	@mkdir -p $(CHECKS_DIR)/hold
	@$(call run_script,HOLD_DB=$(HOLD_DB),scripts/hold_buffers.tcl,$(CHECKS_DIR)/hold/hold_buffers.log,hold-buffers)

# Windows of the die that the DRC of the given sign-off runs checked, each run drawn with its own --seed
DRC_RUNS ?= $(SIGNOFF_OUT)

.PHONY: drc-windows
drc-windows:
	@DRC_RUNS='$(DRC_RUNS)' $(STREAM) scripts/drc_windows.py

# Power of a signed-off layout by part: sign-off's figures beside a reference run's, the parts of the block, each
# SRAM with its shares of enabled and clocked cycles, and the registers' clock gates
POWER_SPLIT_DB ?= $(FLOW_DIR)/final.odb
POWER_SPLIT_RUN ?= $(SIGNOFF_OUT)
POWER_SPLIT_REF_RUN ?=
POWER_SPLIT_SRAM_MW ?= 2.5

.PHONY: power-split

power-split:
	@mkdir -p $(CHECKS_DIR)/power
	@$(call run_script,POWER_DB=$(POWER_SPLIT_DB) POWER_RUN=$(POWER_SPLIT_RUN) POWER_REF_RUN=$(POWER_SPLIT_REF_RUN) \
	  POWER_SRAM_MW=$(POWER_SPLIT_SRAM_MW),scripts/power_split.tcl,$(CHECKS_DIR)/power/power_split.log,power-split)

# Reset of the descriptor table alone, on either release's table
# Release 2.1's table has a scan_en port, which the bench ties low when DESC_RESET_DEFINES defines HAS_SCAN_EN.
# Release 4.0's also passes parity register writes, which the bench makes when it defines HAS_PARITY.
DESC_RESET_RTL ?= $(RTL_FILES)
DESC_RESET_DEFINES ?=
DESC_RESET_DIR = $(CHECKS_DIR)/desc_reset
DESC_RESET_FILES = $(filter %/tmu_desc_table.v %/tmu_sync.v %/tmu_clock_gate.v,$(DESC_RESET_RTL)) \
	tb/cells/ICGx1_ASAP7_75t_L.v tests/descriptors/tmu_desc_reset_tb.sv
DESC_RESET_RUN = $(call simulate,$(DESC_RESET_DIR)/desc_reset.f,tmu_desc_reset_tb)

.PHONY: check-desc-reset

check-desc-reset:
	@mkdir -p $(DESC_RESET_DIR)
	@printf '%s\n' $(DESC_RESET_DEFINES) $(DESC_RESET_FILES) > $(DESC_RESET_DIR)/desc_reset.f
	@$(call run_bench,$(DESC_RESET_RUN),$(DESC_RESET_DIR)/desc_reset.log,DESC-RESET PASS)

# Grants whose taps share a slot next to a collision in one bank, on either release's RTL
# SHARED_SLOTS_MODELS and SHARED_SLOTS_ARGS let the same bench run on another tmu, such as a netlist with its own
# cell models. Release 4.0 adds its parity cases with SHARED_SLOTS_DEFINES=+define+HAS_PARITY.
SHARED_SLOTS_RTL ?= $(RTL_FILES)
SHARED_SLOTS_MODELS ?= $(wildcard tb/cells/*.v)
SHARED_SLOTS_ARGS ?=
SHARED_SLOTS_DEFINES ?=
SHARED_SLOTS_DIR = $(CHECKS_DIR)/shared_slots
SHARED_SLOTS_FILES = $(SHARED_SLOTS_DEFINES) $(SHARED_SLOTS_RTL) $(SHARED_SLOTS_MODELS) tests/store/tmu_shared_slots_tb.sv
SHARED_SLOTS_RUN = $(call simulate,$(SHARED_SLOTS_DIR)/shared_slots.f,tmu_shared_slots_tb) $(SHARED_SLOTS_ARGS)

.PHONY: check-shared-slots

check-shared-slots:
	@mkdir -p $(SHARED_SLOTS_DIR)
	@printf '%s\n' $(SHARED_SLOTS_FILES) > $(SHARED_SLOTS_DIR)/shared_slots.f
	@$(call run_bench,$(SHARED_SLOTS_RUN),$(SHARED_SLOTS_DIR)/shared_slots.log,SHARED-SLOTS PASS)

# Slack of the scan enable's paths in shift mode at SS, on a placed, tree or routed database
SHIFT_ENABLE_DB ?= $(LATEST_DB)

.PHONY: shift-enable

shift-enable:
	@mkdir -p $(CHECKS_DIR)/shift
	@$(call run_script,$(TIMING_ENV) CHECK_DB=$(SHIFT_ENABLE_DB) CHECK_WORK=$(CHECKS_DIR)/shift,scripts/shift_enable.tcl,\
	  $(CHECKS_DIR)/shift/shift_enable.log,shift-enable)
