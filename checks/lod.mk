# Release 3.0's quad LOD against release 1.2's module, and the bound of its sample ring
# LOD_NEW and LOD_CLOCK_GATE name another copy's files, such as release 4.0's, for the same checks.

LOD_DIR ?= build/lod/checks
LOD_NEW ?= area/rtl/tmu_quad_lod.v
LOD_OLD ?= rtl/tmu_quad_lod.v
LOD_CLOCK_GATE ?= rtl/tmu_clock_gate.v
LOD_CELLS = $(LOD_CLOCK_GATE) tb/cells/ICGx1_ASAP7_75t_L.v
LOD_THREADS ?= 4
LOD_SEED ?= 1

# Depth of the exhaustive runs, in cycles, and length of the random run, in millions of cycles
LOD_ORDERS_DEPTH ?= 9
LOD_STALLS_DEPTH ?= 8
LOD_RANDOM_CYCLES ?= 20

# Time allowed to the proof of the ring bound, in seconds; an undecided proof fails
LOD_BOUND_TIME ?= 1800

LOD_OLD_COPY = $(LOD_DIR)/tmu_quad_lod_release_1_2.v
LOD_COMPARE = $(LOD_DIR)/obj/lod_compare
LOD_PAIR_FILES = tests/lod/tmu_quad_lod_pair_tb.sv tests/lod/tmu_quad_lod_pair.sv $(LOD_OLD_COPY) $(LOD_NEW) \
	$(LOD_CELLS)

.PHONY: lod-checks lod-compare lod-pair lod-bound

lod-checks: lod-compare lod-pair lod-bound

# Release 1.2's module under a name of its own, generated from its source
$(LOD_OLD_COPY): $(LOD_OLD)
	@mkdir -p $(@D)
	@sed 's/^module tmu_quad_lod (/module tmu_quad_lod_release_1_2 (/' $< > $@.new
	@grep -q '^module tmu_quad_lod_release_1_2 (' $@.new || { echo "lod: no module tmu_quad_lod in $<"; exit 1; }
	@mv $@.new $@

$(LOD_COMPARE): $(LOD_OLD_COPY) $(LOD_NEW) $(LOD_CELLS) tests/lod/tmu_quad_lod_pair.sv tests/lod/lod_compare.cpp
	@# The compiler's own make must not take this make's flags
	@env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL verilator --cc --exe --build -j $(LOD_THREADS) -O3 --x-assign 0 --x-initial 0 -CFLAGS -O2 \
	  --Mdir $(LOD_DIR)/obj --top-module tmu_quad_lod_pair -o lod_compare \
	  $(abspath tests/lod/tmu_quad_lod_pair.sv $(LOD_OLD_COPY) $(LOD_NEW) $(LOD_CELLS) tests/lod/lod_compare.cpp) \
	  -LDFLAGS -pthread > $(LOD_DIR)/build.log 2>&1 || { tail -20 $(LOD_DIR)/build.log; exit 1; }

# Own cases, every order of samples and idle cycles, every order with stalls, and random traffic with resets
lod-compare: $(LOD_COMPARE)
	@status=0; for run in "cases 0" "orders $(LOD_ORDERS_DEPTH)" "stalls $(LOD_STALLS_DEPTH)" \
	    "random $(LOD_RANDOM_CYCLES)"; do \
	  log=$(LOD_DIR)/compare_$${run% *}.log; \
	  LOD_THREADS=$(LOD_THREADS) $(LOD_COMPARE) $$run $(LOD_SEED) > $$log 2>&1; result=$$?; tail -2 $$log; \
	  if [ $$result -ne 0 ] || ! grep -q '^LOD-COMPARE PASS' $$log || grep -q 'Error' $$log; then \
	    echo "$$log: failed"; status=1; fi; \
	done; exit $$status

# Four-state run in the simulator, which also runs the ring's assertion
lod-pair: $(LOD_OLD_COPY)
	@printf '%s\n' $(LOD_PAIR_FILES) > $(LOD_DIR)/pair.f
	@$(call run_bench,$(call simulate,$(LOD_DIR)/pair.f,tmu_quad_lod_pair_tb),$(LOD_DIR)/pair.log,LOD-PAIR PASS)

# Search of the framing model at the ring's nine slots, then the proof of the ring's assertion on the module itself,
# under the request stage's framing, by k-induction with the invariants of tests/lod/ring_bound_invariants.sv
LOD_RING_SLOTS ?= 9

lod-bound:
	@mkdir -p $(LOD_DIR)/bound
	@python3 model/fifo_bound.py $(LOD_RING_SLOTS) > $(LOD_DIR)/bound/search.log 2>&1; status=$$?; \
	  cat $(LOD_DIR)/bound/search.log; [ $$status -eq 0 ] || { echo "lod-bound: the framing model exceeds a bound"; exit 1; }
	@sed -e 's|^RTL_QUAD_LOD|$(abspath $(LOD_NEW))|' -e 's|^RTL_CLOCK_GATE|$(abspath $(LOD_CLOCK_GATE))|' \
	  -e 's|^CELL_CLOCK_GATE|$(abspath tb/cells/ICGx1_ASAP7_75t_L.v)|' -e 's|^tests/lod/|$(abspath tests/lod)/|' \
	  tests/lod/ring_bound.sby > $(LOD_DIR)/bound/ring_bound.sby
	@cd $(LOD_DIR)/bound && timeout $(LOD_BOUND_TIME) sby -f ring_bound.sby > sby.log 2>&1; status=$$?; \
	  tail -3 sby.log; [ $$status -eq 0 ] && grep -q 'DONE (PASS' sby.log || { echo "lod-bound: no proof"; exit 1; }
