# Release 3.0's RTL in lockstep with release 1.2's, and release 4.0's with release 3.0's, compared at the ports in
# every cycle

ifndef simulate
include tools/checks.mk
endif

CHECK_SEED ?= 1

LOCKSTEP_DIR ?= build/lockstep
LOCKSTEP_SOURCE ?= build/base/source

# Release 1.2's RTL, and release 3.0's as release 1.2's with area/rtl/*.v over it
LOCKSTEP_AREA_RTL = $(sort $(wildcard area/rtl/*.v))
LOCKSTEP_OLD_RTL ?= $(sort $(wildcard $(LOCKSTEP_SOURCE)/rtl/*.v))
LOCKSTEP_NEW_RTL ?= $(filter-out $(addprefix $(LOCKSTEP_SOURCE)/rtl/,$(notdir $(LOCKSTEP_AREA_RTL))),$(LOCKSTEP_OLD_RTL)) \
	$(LOCKSTEP_AREA_RTL)

# Release 1.2's bench, its cell models and its list of runs
LOCKSTEP_BENCH ?= $(LOCKSTEP_SOURCE)/tb/tmu_tb.sv
LOCKSTEP_CELLS ?= $(sort $(wildcard $(dir $(LOCKSTEP_BENCH))cells/*.v))
LOCKSTEP_DESIGN ?= $(LOCKSTEP_SOURCE)/design.json

# Defines of the wrapper and the own cases (+define+LOCKSTEP_PARITY for release 4.0)
LOCKSTEP_DEFINES ?=

# Random runs: seeds and cycles of each, and how many long runs go side by side (each takes about 1.4 cores)
LOCKSTEP_SEEDS ?= 1 2 3 4
LOCKSTEP_CYCLES ?= 100000
LOCKSTEP_LONG_SEEDS ?= $(shell seq 101 124)
LOCKSTEP_LONG_CYCLES ?= 10000000
LOCKSTEP_JOBS ?= 3

LOCKSTEP_BENCH_FILES = $(LOCKSTEP_DIR)/bench.f
LOCKSTEP_CASES_FILES = $(LOCKSTEP_DIR)/cases.f

# A run passes on a clean exit with its own pass line and the wrapper's; a failed run shows its first difference or
# error and the end of its log. Release 4.0's runs also show their windows after parity transfers.
lockstep_windows = sed -n 's/^LOCKSTEP: \([0-9]*\) windows .*, \([0-9]*\) completions .*/, \1 windows, \2 completions not compared/p'
lockstep_run = $(call simulate,$(1),$(2)) $(3) > $(4) 2>&1; status=$$?; \
	if [ $$status -eq 0 ] && grep -q '^$(5)' $(4) && grep -q '^LOCKSTEP PASS' $(4); then \
	  echo "passed: $(4) ($$(grep -h '^LOCKSTEP PASS' $(4) | cut -d' ' -f6) clk cycles compared$$($(lockstep_windows) $(4)))"; \
	else \
	  grep -m 3 -h '^LOCKSTEP MISMATCH\|^ERROR' $(4); tail -2 $(4); echo "failed: $(4)"; exit 1; \
	fi

.PHONY: check-lockstep check-lockstep-bench check-lockstep-cases check-lockstep-long lockstep-copies

check-lockstep: check-lockstep-bench check-lockstep-cases

# Both copies with their modules renamed, under the wrapper module tmu, and the file lists of the two benches
# Without area/rtl files the new side is release 1.2 again, which only a given LOCKSTEP_NEW_RTL may ask for.
lockstep-copies:
	@if [ "$(origin LOCKSTEP_NEW_RTL)" = file ] && [ -z "$(LOCKSTEP_AREA_RTL)" ]; then \
	  echo "lockstep-copies: area/rtl holds no file of release 3.0; give LOCKSTEP_NEW_RTL to compare other files"; exit 1; fi
	@for file in $(LOCKSTEP_BENCH) $(LOCKSTEP_DESIGN) $(LOCKSTEP_CELLS); do \
	  [ -f $$file ] || { echo "lockstep-copies: $$file is missing"; exit 1; }; done
	@[ -n "$(LOCKSTEP_CELLS)" ] || { echo "lockstep-copies: no cell models beside $(LOCKSTEP_BENCH)"; exit 1; }
	@rm -rf $(LOCKSTEP_DIR)/old $(LOCKSTEP_DIR)/new
	@mkdir -p $(LOCKSTEP_DIR)/logs
	@tclsh tests/lockstep/prefix_modules.tcl old_ $(LOCKSTEP_DIR)/old $(LOCKSTEP_OLD_RTL)
	@tclsh tests/lockstep/prefix_modules.tcl new_ $(LOCKSTEP_DIR)/new $(LOCKSTEP_NEW_RTL)
	@changed=""; for file in $(LOCKSTEP_NEW_RTL); do \
	  old=$$(printf '%s\n' $(LOCKSTEP_OLD_RTL) | grep "/$$(basename $$file)\$$"); \
	  if [ -z "$$old" ]; then changed="$$changed $$(basename $$file)(new)"; \
	  elif ! cmp -s $$file $$old; then changed="$$changed $$(basename $$file)"; fi; \
	done; echo "lockstep-copies: files of the new side that differ from the old side:$${changed:- none}"
	@{ $(if $(LOCKSTEP_DEFINES),printf '%s\n' $(LOCKSTEP_DEFINES);) cat $(LOCKSTEP_DIR)/old/files.f $(LOCKSTEP_DIR)/new/files.f; \
	  printf '%s\n' $(LOCKSTEP_CELLS) tests/lockstep/tmu_lockstep.sv; } > $(LOCKSTEP_DIR)/designs.f
	@{ cat $(LOCKSTEP_DIR)/designs.f; echo "+incdir+$(dir $(LOCKSTEP_BENCH))"; echo $(LOCKSTEP_BENCH); } > $(LOCKSTEP_BENCH_FILES)
	@{ cat $(LOCKSTEP_DIR)/designs.f; echo tests/lockstep/tmu_lockstep_tb.sv; } > $(LOCKSTEP_CASES_FILES)

# Every run of release 1.2's bench, as its design file lists them
check-lockstep-bench: lockstep-copies
	@python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
	  $(LOCKSTEP_DESIGN) > $(LOCKSTEP_DIR)/bench_runs.txt
	@[ -s $(LOCKSTEP_DIR)/bench_runs.txt ] || { echo "check-lockstep-bench: no runs in $(LOCKSTEP_DESIGN)"; exit 1; }
	@failed=0; while read -r arguments; do \
	  log=$(LOCKSTEP_DIR)/logs/bench.$$(echo $$arguments | tr -d '+' | tr ' =' '._').log; \
	  ( $(call lockstep_run,$(LOCKSTEP_BENCH_FILES),tmu_tb,$$arguments,$$log,BENCH PASS) ) || failed=$$((failed + 1)); \
	done < $(LOCKSTEP_DIR)/bench_runs.txt; \
	echo "check-lockstep-bench: $$(wc -l < $(LOCKSTEP_DIR)/bench_runs.txt) runs, $$failed failed"; [ $$failed -eq 0 ]

# Quad orders with tap stalls, then short random runs
check-lockstep-cases: lockstep-copies
	@failed=0; \
	( $(call lockstep_run,$(LOCKSTEP_CASES_FILES),tmu_lockstep_tb,+test=quads,$(LOCKSTEP_DIR)/logs/quads.log,LOCKSTEP-CASES PASS) ) \
	  || failed=$$((failed + 1)); \
	for seed in $(LOCKSTEP_SEEDS); do \
	  ( $(call lockstep_run,$(LOCKSTEP_CASES_FILES),tmu_lockstep_tb,+test=random +seed=$$seed +cycles=$(LOCKSTEP_CYCLES),\
	    $(LOCKSTEP_DIR)/logs/random.$$seed.log,LOCKSTEP-CASES PASS) ) || failed=$$((failed + 1)); \
	done; \
	echo "check-lockstep-cases: $$(( $(words $(LOCKSTEP_SEEDS)) + 1 )) runs, $$failed failed"; [ $$failed -eq 0 ]

# Longer random runs, LOCKSTEP_JOBS at a time, outside CI
check-lockstep-long: lockstep-copies
	@rm -f $(LOCKSTEP_DIR)/logs/long.*
	@running=0; for seed in $(LOCKSTEP_LONG_SEEDS); do \
	  ( ( $(call lockstep_run,$(LOCKSTEP_CASES_FILES),tmu_lockstep_tb,+test=random +seed=$$seed +cycles=$(LOCKSTEP_LONG_CYCLES),\
	    $(LOCKSTEP_DIR)/logs/long.$$seed.log,LOCKSTEP-CASES PASS) ); echo $$? > $(LOCKSTEP_DIR)/logs/long.$$seed.status ) & \
	  running=$$((running + 1)); \
	  if [ $$running -eq $(LOCKSTEP_JOBS) ]; then wait; running=0; fi; \
	done; wait; \
	failed=0; for seed in $(LOCKSTEP_LONG_SEEDS); do \
	  [ "$$(cat $(LOCKSTEP_DIR)/logs/long.$$seed.status 2>/dev/null)" = 0 ] || failed=$$((failed + 1)); \
	done; \
	echo "check-lockstep-long: $(words $(LOCKSTEP_LONG_SEEDS)) runs of $(LOCKSTEP_LONG_CYCLES) cycles, $$failed failed"; \
	[ $$failed -eq 0 ]

# Release 4.0's RTL against release 3.0's at every port but irq_parity, on release 3.0's bench and the own cases, then
# on every run of release 4.0's own bench
# Transfers to 0x60, 0x64 and 0x68 go to release 4.0 alone, and its APB outputs are not compared for them, nor for
# the completions that its handshake delays after them.
# LOCKSTEP_4_0_NEW_RTL names other files for release 4.0's side, such as an altered copy.
LOCKSTEP_4_0_DIR ?= $(PARITY_DIR)/lockstep
LOCKSTEP_4_0_NEW_RTL ?= $(PARITY_RTL_FILES)
LOCKSTEP_4_0_BENCH = $(PARITY_SOURCE)/tb/tmu_tb.sv
lockstep_4_0 = LOCKSTEP_SOURCE=$(AREA_SOURCE) LOCKSTEP_OLD_RTL="$(AREA_RTL_FILES)" LOCKSTEP_NEW_RTL="$(LOCKSTEP_4_0_NEW_RTL)" \
	LOCKSTEP_CELLS="$(sort $(wildcard $(PARITY_SOURCE)/tb/cells/*.v))" LOCKSTEP_DEFINES=+define+LOCKSTEP_PARITY

.PHONY: check-lockstep-4.0

check-lockstep-4.0: area-source parity-source
	@status=0; \
	$(MAKE) --no-print-directory check-lockstep $(lockstep_4_0) LOCKSTEP_DIR=$(LOCKSTEP_4_0_DIR) || status=1; \
	if [ ! -f parity/bench.patch ] || cmp -s $(LOCKSTEP_4_0_BENCH) $(AREA_SOURCE)/tb/tmu_tb.sv; then \
	  echo "check-lockstep-4.0: release 4.0's own bench is not in this checkout, so its runs were not compared"; status=1; \
	else \
	  $(MAKE) --no-print-directory check-lockstep-bench $(lockstep_4_0) LOCKSTEP_BENCH=$(LOCKSTEP_4_0_BENCH) \
	    LOCKSTEP_DESIGN=$(PARITY_SOURCE)/design.json LOCKSTEP_DIR=$(LOCKSTEP_4_0_DIR)-own || status=1; \
	fi; \
	exit $$status
