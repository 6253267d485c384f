# Equivalence of the flow's last netlist with the RTL

include tools/equiv.mk

EQUIV_DIR ?= build/logic/equiv
EQUIV_NETLIST ?= $(FLOW_DIR)/placed.v
EQUIV_HINTS ?= $(SYNTH_DIR)/stages
EQUIV_THREADS ?= 4

# A proof that runs past this many seconds fails
EQUIV_WALL_S ?= 1200

# Scan is compared in function only: scan_en held low, and the stitched chain outputs, which the RTL ties low,
# taken off both designs
EQUIV_CLOCKS = clk pclk
EQUIV_HELD_PORTS = scan_en 0
EQUIV_REMOVED_PORTS = scan_out

EQUIV_ENV = EQUIV_DIR=$(EQUIV_DIR) EQUIV_NETLIST=$(EQUIV_NETLIST) EQUIV_HINTS=$(EQUIV_HINTS) \
	EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) EQUIV_CLOCKS='$(EQUIV_CLOCKS)' \
	EQUIV_HELD_PORTS='$(EQUIV_HELD_PORTS)' EQUIV_REMOVED_PORTS='$(EQUIV_REMOVED_PORTS)'

.PHONY: equiv

equiv: $(EQUIV_NETLIST)
	@$(EQUIV_ENV) $(EQUIVALENCE)
