# Proofs of the blend in row form, in pieces: its units over every input, its corner and filled stages
# against release 1.2's by the equivalence checker, and the whole filter beside release 1.2's on random inputs

BLEND_RTL ?= area/rtl/tmu_filter.v
BLEND_UNITS ?= area/rtl/tmu_filter_row.v area/rtl/tmu_filter_column.v area/rtl/tmu_filter_round.v
BLEND_RELEASE_RTL = rtl/tmu_filter.v
BLEND_DIR ?= build/blend/check
BLEND_THREADS ?= 4
BLEND_CYCLES ?= 20000000
BLEND_SEED ?= 1
BLEND_EQUIV_WALL_S ?= 600
BLEND_EQUIVALENCE = tclsh tools/blend_equiv.tcl
BLEND_VERILATOR = verilator --cc --exe --build -O3 -Wno-fatal -j $(BLEND_THREADS) -CFLAGS -O2

# First lines of the stages after the filled stage, where the front of each file ends
BLEND_RELEASE_MARKER = "  // Product stage: each weight times each half of its texel, at most 65536 * 15"
BLEND_MARKER = "  // Row stage: the y = 0 row (lanes 0 and 1) and the difference of the two rows"

.PHONY: blend blend-units blend-lockstep blend-equiv

blend: blend-units blend-lockstep blend-equiv

# Every input of the row, column and rounding units
blend-units: $(BLEND_DIR)/units/blend_units
	@for unit in row first column round; do $< $$unit || exit 1; done

$(BLEND_DIR)/units/blend_units: tests/blend/blend_units.sv tests/blend/blend_units.cpp $(BLEND_RTL) $(BLEND_UNITS)
	@rm -rf $(BLEND_DIR)/units && mkdir -p $(BLEND_DIR)/units
	@$(BLEND_VERILATOR) --top-module blend_units -Mdir $(BLEND_DIR)/units -o blend_units \
	  tests/blend/blend_units.sv $(BLEND_RTL) $(BLEND_UNITS) tests/blend/blend_units.cpp > $(BLEND_DIR)/units.log 2>&1 || \
	  { tail -20 $(BLEND_DIR)/units.log; exit 1; }

# Release 1.2's filter under another module name, beside this one, cycle by cycle
blend-lockstep: $(BLEND_DIR)/lockstep/blend_lockstep
	@$< $(BLEND_CYCLES) $(BLEND_SEED)

$(BLEND_DIR)/lockstep/blend_lockstep: tests/blend/blend_lockstep.sv tests/blend/blend_lockstep.cpp $(BLEND_RTL) $(BLEND_UNITS) $(BLEND_RELEASE_RTL)
	@rm -rf $(BLEND_DIR)/lockstep && mkdir -p $(BLEND_DIR)/lockstep
	@sed 's/^module tmu_filter (/module release_filter (/' $(BLEND_RELEASE_RTL) > $(BLEND_DIR)/release_filter.v
	@grep -q "^module release_filter (" $(BLEND_DIR)/release_filter.v || { echo "blend: no module tmu_filter in $(BLEND_RELEASE_RTL)"; exit 1; }
	@$(BLEND_VERILATOR) --top-module blend_lockstep -Mdir $(BLEND_DIR)/lockstep -o blend_lockstep \
	  tests/blend/blend_lockstep.sv $(BLEND_RTL) $(BLEND_UNITS) $(BLEND_DIR)/release_filter.v rtl/tmu_clock_gate.v \
	  tb/cells/ICGx1_ASAP7_75t_L.v tests/blend/blend_lockstep.cpp > $(BLEND_DIR)/lockstep.log 2>&1 || \
	  { tail -20 $(BLEND_DIR)/lockstep.log; exit 1; }

# Corner and filled stages of both files, cut out by tests/blend/front_cut.tcl
blend-equiv:
	@mkdir -p $(BLEND_DIR)/front
	@tclsh tests/blend/front_cut.tcl $(BLEND_RELEASE_RTL) $(BLEND_RELEASE_MARKER) $(BLEND_DIR)/front/release_front.v
	@tclsh tests/blend/front_cut.tcl $(BLEND_RTL) $(BLEND_MARKER) $(BLEND_DIR)/front/area_front.v
	@$(BLEND_EQUIVALENCE) $(BLEND_DIR)/front/equiv $(BLEND_DIR)/front/release_front.v $(BLEND_DIR)/front/area_front.v \
	  rtl/tmu_clock_gate.v $(PLATFORM_DIR) $(BLEND_THREADS) $(BLEND_EQUIV_WALL_S)
