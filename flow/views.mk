# Hand-off views of the routed block

VIEWS_DIR ?= build/views
VIEWS_THREADS ?= 4

# Routed layout the views are taken from. Pointed at a copy outside the flow's folder, make leaves the flow alone.
VIEWS_LAYOUT ?= $(FLOW_DIR)

# Fresh sessions of the open timer read the views back
VIEW_READER = openroad -exit -no_splash

VIEW_FILES = $(addprefix $(VIEWS_DIR)/,tmu.gds tmu.lef tmu_ss.lib tmu_ff.lib tmu.v tmu.spef tmu_func.sdc tmu_shift.sdc \
	tmu.def tmu.odb)
# clk of the models and of the flat block timed against them, in ps
VIEWS_CLK_PERIOD ?= 1000

VIEW_ENV = THREADS=$(VIEWS_THREADS) VIEWS_DIR=$(VIEWS_DIR) FLOW_DIR=$(VIEWS_LAYOUT) VIEWS_CLK_PERIOD=$(VIEWS_CLK_PERIOD)
VIEW_SDC_func = $(SDC_FILE)
VIEW_SDC_shift = $(SHIFT_SDC_FILE)

.PHONY: views

views: $(VIEWS_DIR)/check.rpt

# Content stamps
$(VIEWS_DIR)/layout.sha: $(VIEWS_LAYOUT)/final.odb FORCE
	$(call stamp,$(VIEWS_LAYOUT)/final.odb $(VIEWS_LAYOUT)/final.spef flow/setup.tcl)

$(VIEWS_DIR)/lef.sha: $(VIEWS_DIR)/layout.sha FORCE
	$(call stamp,$(VIEWS_DIR)/layout.sha flow/views_lef.tcl,MAX_ROUTING_LAYER)

$(VIEWS_DIR)/model_ss.sha $(VIEWS_DIR)/model_ff.sha: $(VIEWS_DIR)/layout.sha FORCE
	$(call stamp,$(VIEWS_DIR)/layout.sha flow/views.tcl constraints/views.sdc constraints/clocks.sdc constraints/crossings.sdc,\
	  VIEWS_CLK_PERIOD)

$(VIEWS_DIR)/sdc_func.sha $(VIEWS_DIR)/sdc_shift.sha: $(VIEWS_DIR)/layout.sha FORCE
	$(call stamp,$(VIEWS_DIR)/layout.sha flow/views_sdc.tcl $(CONSTRAINTS),LAYOUT_DONT_USE)

# Layout, routed database, netlist and parasitics as the flow left them
# The kit has one set of extraction rules, so one SPEF serves the slow and the fast corner.
$(VIEWS_DIR)/tmu.gds $(VIEWS_DIR)/tmu.def $(VIEWS_DIR)/tmu.odb $(VIEWS_DIR)/tmu.v: $(VIEWS_DIR)/tmu.%: $(VIEWS_LAYOUT)/final.%
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/tmu.spef: $(VIEWS_LAYOUT)/final.odb
	@mkdir -p $(@D)
	cp $(VIEWS_LAYOUT)/final.spef $@

# Abstract
$(VIEWS_DIR)/tmu.lef: $(VIEWS_DIR)/lef.sha
	$(VIEW_ENV) $(LAYOUT) flow/views_lef.tcl > $(VIEWS_DIR)/lef.log 2>&1 || { tail -20 $(VIEWS_DIR)/lef.log; exit 1; }
	grep -h '^views:' $(VIEWS_DIR)/lef.log

# Timing models, one corner a session
$(VIEWS_DIR)/tmu_ss.lib $(VIEWS_DIR)/tmu_ff.lib: $(VIEWS_DIR)/tmu_%.lib: $(VIEWS_DIR)/model_%.sha
	$(VIEW_ENV) VIEW_CORNER=$$(echo $* | tr a-z A-Z) $(LAYOUT) flow/views.tcl > $(VIEWS_DIR)/model_$*.log 2>&1 || \
	  { tail -20 $(VIEWS_DIR)/model_$*.log; exit 1; }
	grep -h '^views:' $(VIEWS_DIR)/model_$*.log

# Constraints of each mode, flat
$(VIEWS_DIR)/tmu_func.sdc $(VIEWS_DIR)/tmu_shift.sdc: $(VIEWS_DIR)/tmu_%.sdc: $(VIEWS_DIR)/sdc_%.sha
	$(VIEW_ENV) VIEW_MODE=$* SDC_FILE=$(VIEW_SDC_$*) $(LAYOUT) flow/views_sdc.tcl > $(VIEWS_DIR)/sdc_$*.log 2>&1 || \
	  { tail -20 $(VIEWS_DIR)/sdc_$*.log; exit 1; }
	grep -h '^views:' $(VIEWS_DIR)/sdc_$*.log

# Checks
# The LEF and the models are read back by the open timer and held to the routed DEF, and a small top places the
# LEF and routes to pins at both ends and the middle of each row. The GDS must lie within the LEF's obstructions and
# pins. A top that holds each model is timed at every port against the flat block, from the netlist and SPEF views,
# with a 5 fF load on the outputs as in the integration notes. Each flat SDC is timed on the netlist and SPEF views
# and must give the slack of the committed constraints.
VIEWS_PORT_LOAD ?= 5
VIEW_LOGS = $(addprefix $(VIEWS_DIR)/,check.log trial.log check_gds.log flat_ss.log timing_ss.log flat_ff.log timing_ff.log \
	check_func.log check_shift.log)
VIEW_CHECKS = flow/views_check.tcl flow/views_trial.tcl flow/views_gds.py flow/views_ports.tcl flow/views_flat.tcl \
	flow/views_timing.tcl flow/views_check_sdc.tcl constraints/views.sdc constraints/clocks.sdc constraints/crossings.sdc

$(VIEWS_DIR)/check.rpt: $(VIEW_FILES) $(VIEWS_LAYOUT)/final.def $(VIEW_CHECKS)
	@status=0; \
	$(VIEW_ENV) $(VIEW_READER) flow/views_check.tcl > $(VIEWS_DIR)/check.log 2>&1 || status=1; \
	$(VIEW_ENV) $(LAYOUT) flow/views_trial.tcl > $(VIEWS_DIR)/trial.log 2>&1 || status=1; \
	$(VIEW_ENV) $(STREAM) flow/views_gds.py > $(VIEWS_DIR)/check_gds.log 2>&1 || status=1; \
	for corner in ss ff; do \
	  $(VIEW_ENV) VIEW_CORNER=$$corner VIEW_LOAD=$(VIEWS_PORT_LOAD) $(LAYOUT) flow/views_flat.tcl > $(VIEWS_DIR)/flat_$$corner.log 2>&1 || status=1; \
	  $(VIEW_ENV) VIEW_CORNER=$$corner VIEW_LOAD=$(VIEWS_PORT_LOAD) $(LAYOUT) flow/views_timing.tcl > $(VIEWS_DIR)/timing_$$corner.log 2>&1 || \
	    status=1; \
	done; \
	for mode in func shift; do \
	  $(VIEW_ENV) VIEW_MODE=$$mode $(LAYOUT) flow/views_check_sdc.tcl > $(VIEWS_DIR)/check_$$mode.log 2>&1 || status=1; \
	done; \
	grep -h '^views:' $(VIEW_LOGS) | tee $@.new; \
	if [ $$status -ne 0 ]; then tail -n 5 $(VIEW_LOGS); rm -f $@.new; exit 1; fi; \
	mv $@.new $@

# Hand-off views of the 1.2 GHz grade, from its own settings and constraints, with clk at its period
# The integrator swaps them for release 1.1's and touches nothing else, so the grade's LEF pins are compared with
# release 1.1's as well. Both parts run whatever the other gave.
VIEWS_1G2_DIR = build/views-1g2
VIEWS_1G2_CLK_PERIOD = 833

.PHONY: views-1g2 views-1g2-pins

views-1g2: grade-final views-1.1
	@status=0; \
	$(MAKE) --no-print-directory views VIEWS_DIR=$(VIEWS_1G2_DIR) VIEWS_LAYOUT=$(GRADE_FLOW_DIR) FLOW_SETTINGS=$(GRADE_SETTINGS) \
	  VIEWS_CLK_PERIOD=$(VIEWS_1G2_CLK_PERIOD) || status=1; \
	$(MAKE) --no-print-directory views-1g2-pins || status=1; \
	exit $$status

# Pin names, directions, uses, layers and shapes, and the block's size
VIEWS_PINS_REFERENCE ?= build/views-1.1/tmu.lef
VIEWS_PINS_LEF ?= $(VIEWS_1G2_DIR)/tmu.lef

views-1g2-pins:
	tclsh scripts/lef_pins.tcl $(VIEWS_PINS_REFERENCE) $(VIEWS_PINS_LEF)

ifeq ($(VIEWS_DIR),build/views)
views: views-1g2 views-2.1 views-1.2 views-3.0 views-4.0
endif

# Hand-off views of release 2.1, from its own settings, with clk at the grade's period
# It replaces release 2.0, so its LEF pins are compared with release 2.0's.
VIEWS_2_1_DIR = build/views-2.1

.PHONY: views-2.1

views-2.1: power-final views-1g2
	@status=0; \
	$(MAKE) --no-print-directory views VIEWS_DIR=$(VIEWS_2_1_DIR) VIEWS_LAYOUT=$(POWER_FLOW_DIR) FLOW_SETTINGS=$(POWER_SETTINGS) \
	  VIEWS_CLK_PERIOD=$(VIEWS_1G2_CLK_PERIOD) || status=1; \
	$(MAKE) --no-print-directory views-1g2-pins VIEWS_PINS_REFERENCE=$(VIEWS_1G2_DIR)/tmu.lef VIEWS_PINS_LEF=$(VIEWS_2_1_DIR)/tmu.lef \
	  || status=1; \
	exit $$status

# Hand-off views of release 1.2, from its own settings, with clk at 1.0 ns
# It replaces release 1.1, so its LEF pins are compared with release 1.1's.
VIEWS_1_2_DIR = build/views-1.2

.PHONY: views-1.2

views-1.2: base-final views-1.1
	@status=0; \
	$(MAKE) --no-print-directory views VIEWS_DIR=$(VIEWS_1_2_DIR) VIEWS_LAYOUT=$(BASE_FLOW_DIR) FLOW_SETTINGS=$(BASE_SETTINGS) \
	  || status=1; \
	$(MAKE) --no-print-directory views-1g2-pins VIEWS_PINS_REFERENCE=build/views-1.1/tmu.lef VIEWS_PINS_LEF=$(VIEWS_1_2_DIR)/tmu.lef \
	  || status=1; \
	exit $$status

# Hand-off views of release 3.0, from its own settings, with clk at 1.0 ns
# It is a new part with release 1.1's pins in its own outline, so its LEF pins are compared with release 1.1's by
# name, direction, use, layers, shape sizes and order along each edge, not by position or size.
VIEWS_3_0_DIR = build/views-3.0

.PHONY: views-3.0

views-3.0: area-final views-1.1
	@status=0; \
	$(MAKE) --no-print-directory views VIEWS_DIR=$(VIEWS_3_0_DIR) VIEWS_LAYOUT=$(AREA_FLOW_DIR) FLOW_SETTINGS=$(AREA_SETTINGS) \
	  || status=1; \
	tclsh scripts/lef_pin_order.tcl build/views-1.1/tmu.lef $(VIEWS_3_0_DIR)/tmu.lef || status=1; \
	exit $$status

# Hand-off views of release 4.0, from its own settings, with clk at 1.0 ns
# It is a new part with release 3.0's pins and irq_parity in its own outline, so its LEF pins are compared with
# release 3.0's as release 3.0's are with release 1.1's, irq_parity on the south edge the one addition.
VIEWS_4_0_DIR = build/views-4.0

.PHONY: views-4.0

views-4.0: parity-final views-3.0
	@status=0; \
	$(MAKE) --no-print-directory views VIEWS_DIR=$(VIEWS_4_0_DIR) VIEWS_LAYOUT=$(PARITY_FLOW_DIR) FLOW_SETTINGS=$(PARITY_SETTINGS) \
	  || status=1; \
	tclsh scripts/lef_pin_order.tcl $(VIEWS_3_0_DIR)/tmu.lef $(VIEWS_4_0_DIR)/tmu.lef "irq_parity south" || status=1; \
	exit $$status
