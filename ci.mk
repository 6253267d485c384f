# Continuous integration, in steps that pass or fail on their own

CI_DIR ?= build/ci

# Two steps run side by side. The flow keeps its own thread count, so its results stay those of a lone run, and
# sign-off's bench and mutant runs take six threads, so that a pair of steps fits the machine's cores.
CI_JOBS ?= 2
CI_SIGNOFF_JOBS ?= 6
# The longest steps come first, so that the two jobs end close together.
CI_STEPS = function-3.0 function-4.0 function function-1.1 units-3.0 units-4.0 flow equiv early floorplan function-1g2 \
	function-2.1 flow-2.1 equiv-2.1 early-2.1 floorplan-2.1 function-1.2 flow-1.2 equiv-1.2 early-1.2 floorplan-1.2 \
	flow-3.0 equiv-3.0 early-3.0 floorplan-3.0 flow-4.0 equiv-4.0 early-4.0 floorplan-4.0

.PHONY: ci $(addprefix ci-,$(CI_STEPS))

# Every step runs, but those that need a placed design are counted as failed without running once its flow fails.
# A copy that two steps read is made once, as a prerequisite of both, before either starts.
ci:
	@rm -rf $(CI_DIR)/passed
	@mkdir -p $(CI_DIR)/passed
	-@$(MAKE) --no-print-directory -k -j $(CI_JOBS) --output-sync=target $(addprefix ci-,$(CI_STEPS))
	@for step in $(CI_STEPS); do [ -e $(CI_DIR)/passed/$$step ] || echo "failed: $$step"; done
	@passed=$$(ls $(CI_DIR)/passed | wc -l); \
	echo "$$passed passed, $$(( $(words $(CI_STEPS)) - passed )) failed"; \
	[ $$passed -eq $(words $(CI_STEPS)) ]

# Bench, coverage and mutants on the RTL
ci-function:
	$(SIGNOFF) run signoff/tmu.toml --only lock,design,bench,coverage,mutants -j $(CI_SIGNOFF_JOBS) --out $(CI_DIR)/function
	@touch $(CI_DIR)/passed/function

# The same on the release 1.1 copy, with the patched RTL, bench and cases
ci-function-1.1: eco-source
	$(SIGNOFF) run signoff/tmu_1_1.toml --only lock,design,bench,coverage,mutants -j $(CI_SIGNOFF_JOBS) --out $(CI_DIR)/function-1.1
	@touch $(CI_DIR)/passed/function-1.1

# Synthesis, floorplan and placement, which stop on an unconstrained endpoint, a constraint that names no object,
# an illegal macro or a broken supply strap; a cell supply pin on no net fails the floorplan check
ci-flow:
	$(MAKE) --no-print-directory def
	@touch $(CI_DIR)/passed/flow

ci-equiv: ci-flow
	$(MAKE) --no-print-directory equiv EQUIV_DIR=$(CI_DIR)/equiv
	@touch $(CI_DIR)/passed/equiv

ci-early: ci-flow
	$(SIGNOFF) run signoff/tmu.toml --early $(FLOW_DIR)/placed.def -j $(CI_SIGNOFF_JOBS) --out $(CI_DIR)/early
	@touch $(CI_DIR)/passed/early

ci-floorplan: ci-flow
	$(MAKE) --no-print-directory check-floorplan
	@touch $(CI_DIR)/passed/floorplan

# The 1.2 GHz grade: bench, coverage and mutants on its copy
# Its layout is frozen and make signoff rebuilds it and proves its netlist, so its flow is left out here. The proof
# needs the stitched netlist of the placed design, whose scan ports the synthesized one lacks.
ci-function-1g2: grade-source
	$(SIGNOFF) run signoff/tmu_1g2.toml --only lock,design,bench,coverage,mutants -j $(CI_SIGNOFF_JOBS) --out $(CI_DIR)/function-1g2
	@touch $(CI_DIR)/passed/function-1g2

# Release 2.1: bench, coverage and mutants on its copy, the descriptor table's reset alone, its flow through global
# placement, and the same checks of the placed design
ci-function-2.1: power-source
	$(SIGNOFF) run signoff/tmu_2_1.toml --only lock,design,bench,coverage,mutants -j $(CI_SIGNOFF_JOBS) --out $(CI_DIR)/function-2.1
	$(MAKE) --no-print-directory check-desc-reset DESC_RESET_RTL="$(POWER_RTL_FILES)" DESC_RESET_DEFINES=+define+HAS_SCAN_EN \
	  CHECKS_DIR=$(CI_DIR)/function-2.1
	$(MAKE) --no-print-directory check-shared-slots SHARED_SLOTS_RTL="$(POWER_RTL_FILES)" CHECKS_DIR=$(CI_DIR)/function-2.1
	@touch $(CI_DIR)/passed/function-2.1

ci-flow-2.1: power-source
	$(MAKE) --no-print-directory power-def
	@touch $(CI_DIR)/passed/flow-2.1

ci-equiv-2.1: ci-flow-2.1
	$(MAKE) --no-print-directory power-equiv POWER_EQUIV_NETLIST=$(POWER_FLOW_DIR)/placed.v POWER_EQUIV_DIR=$(CI_DIR)/equiv-2.1
	@touch $(CI_DIR)/passed/equiv-2.1

ci-early-2.1: ci-flow-2.1
	$(SIGNOFF) run signoff/tmu_2_1.toml --early $(POWER_FLOW_DIR)/placed.def -j $(CI_SIGNOFF_JOBS) --out $(CI_DIR)/early-2.1
	@touch $(CI_DIR)/passed/early-2.1

ci-floorplan-2.1: ci-flow-2.1
	$(POWER_MAKE) check-floorplan
	@touch $(CI_DIR)/passed/floorplan-2.1

# Release 1.2: the lock, design and bench checks on its copy, whose design file differs from release 2.1's, its flow
# through global placement, and the same checks of the placed design
# Coverage and mutants of the RTL that it shares with release 2.1 stay with release 2.1's step.
ci-function-1.2: base-source
	$(SIGNOFF) run signoff/tmu_1_2.toml --only lock,design,bench -j $(CI_SIGNOFF_JOBS) --out $(CI_DIR)/function-1.2
	@touch $(CI_DIR)/passed/function-1.2

ci-flow-1.2: base-source
	$(MAKE) --no-print-directory base-def
	@touch $(CI_DIR)/passed/flow-1.2

ci-equiv-1.2: ci-flow-1.2
	$(MAKE) --no-print-directory base-equiv BASE_EQUIV_NETLIST=$(BASE_FLOW_DIR)/placed.v BASE_EQUIV_DIR=$(CI_DIR)/equiv-1.2
	@touch $(CI_DIR)/passed/equiv-1.2

ci-early-1.2: ci-flow-1.2
	$(SIGNOFF) run signoff/tmu_1_2.toml --early $(BASE_FLOW_DIR)/placed.def -j $(CI_SIGNOFF_JOBS) --out $(CI_DIR)/early-1.2
	@touch $(CI_DIR)/passed/early-1.2

ci-floorplan-1.2: ci-flow-1.2
	$(BASE_MAKE) check-floorplan
	@touch $(CI_DIR)/passed/floorplan-1.2

# Release 3.0: the lock, design, bench, coverage and mutants on its copy, whose RTL is its own, the proofs of its
# changed units, the lockstep bench against release 1.2, the descriptor reset and shared-slot benches, its flow
# through global placement, and the same checks of the placed design
ci-function-3.0: area-source base-source
	$(SIGNOFF) run signoff/tmu_3_0.toml --only lock,design,bench,coverage,mutants -j $(CI_SIGNOFF_JOBS) --out $(CI_DIR)/function-3.0
	$(MAKE) --no-print-directory check-desc-reset DESC_RESET_RTL="$(AREA_RTL_FILES)" DESC_RESET_DEFINES=+define+HAS_SCAN_EN \
	  CHECKS_DIR=$(CI_DIR)/function-3.0
	$(MAKE) --no-print-directory check-shared-slots SHARED_SLOTS_RTL="$(AREA_RTL_FILES)" CHECKS_DIR=$(CI_DIR)/function-3.0
	@touch $(CI_DIR)/passed/function-3.0

# Release 3.0's unit proofs and benches, with the random and enumerated runs shortened to a tenth or one depth less;
# make signoff-3.0 runs them at full length
ci-units-3.0: area-source base-source
	$(MAKE) --no-print-directory blend BLEND_DIR=$(CI_DIR)/units-3.0/blend BLEND_CYCLES=2000000
	$(MAKE) --no-print-directory lod-compare lod-pair lod-bound LOD_DIR=$(CI_DIR)/units-3.0/lod LOD_ORDERS_DEPTH=8 LOD_STALLS_DEPTH=7 \
	  LOD_RANDOM_CYCLES=2
	$(MAKE) --no-print-directory check-store STORE_DIR=$(CI_DIR)/units-3.0/store
	$(MAKE) --no-print-directory recip-checks RECIP_DIR=$(CI_DIR)/units-3.0/recip RECIP_RANDOM_CYCLES=2
	$(MAKE) --no-print-directory check-lockstep LOCKSTEP_NEW_RTL="$(AREA_RTL_FILES)" LOCKSTEP_DIR=$(CI_DIR)/units-3.0/lockstep
	@touch $(CI_DIR)/passed/units-3.0

ci-flow-3.0: area-source
	$(MAKE) --no-print-directory area-def
	@touch $(CI_DIR)/passed/flow-3.0

ci-equiv-3.0: ci-flow-3.0
	$(MAKE) --no-print-directory area-equiv AREA_EQUIV_NETLIST=$(AREA_FLOW_DIR)/placed.v AREA_EQUIV_DIR=$(CI_DIR)/equiv-3.0
	@touch $(CI_DIR)/passed/equiv-3.0

ci-early-3.0: ci-flow-3.0
	$(SIGNOFF) run signoff/tmu_3_0.toml --early $(AREA_FLOW_DIR)/placed.def -j $(CI_SIGNOFF_JOBS) --out $(CI_DIR)/early-3.0
	@touch $(CI_DIR)/passed/early-3.0

ci-floorplan-3.0: ci-flow-3.0
	$(AREA_MAKE) check-floorplan
	@touch $(CI_DIR)/passed/floorplan-3.0

# Release 4.0: the lock, design, bench, coverage and mutants on its copy with its own bench, release 3.0's bench
# unchanged on its RTL, the descriptor reset, shared-slot and ring bound checks on its copy, the lockstep against
# release 3.0 and the parity model's check, its flow through global placement with the IR check of the first
# placement, and the same checks of the placed design
ci-function-4.0: parity-source area-source
	$(SIGNOFF) run signoff/tmu_4_0.toml --only lock,design,bench,coverage,mutants -j $(CI_SIGNOFF_JOBS) --out $(CI_DIR)/function-4.0
	$(MAKE) --no-print-directory parity-locked-bench PARITY_LOCKED_DIR=$(CI_DIR)/function-4.0-locked PARITY_LOCKED_JOBS=$(CI_SIGNOFF_JOBS)
	$(MAKE) --no-print-directory check-units-4.0
	@touch $(CI_DIR)/passed/function-4.0

# The lockstep's random runs and the model's traces at a quarter of their length; make signoff-4.0 runs them in full
ci-units-4.0: parity-source area-source
	$(MAKE) --no-print-directory check-lockstep-4.0 LOCKSTEP_CYCLES=25000
	$(MAKE) --no-print-directory parity-model PARITY_MODEL_DIR=$(CI_DIR)/units-4.0/model PARITY_MODEL_CYCLES=25000
	@touch $(CI_DIR)/passed/units-4.0

ci-flow-4.0: parity-source
	$(MAKE) --no-print-directory parity-def parity-ir
	@touch $(CI_DIR)/passed/flow-4.0

ci-equiv-4.0: ci-flow-4.0
	$(MAKE) --no-print-directory parity-equiv PARITY_EQUIV_NETLIST=$(PARITY_FLOW_DIR)/placed.v PARITY_EQUIV_DIR=$(CI_DIR)/equiv-4.0
	@touch $(CI_DIR)/passed/equiv-4.0

ci-early-4.0: ci-flow-4.0
	$(SIGNOFF) run signoff/tmu_4_0.toml --early $(PARITY_FLOW_DIR)/placed.def -j $(CI_SIGNOFF_JOBS) --out $(CI_DIR)/early-4.0
	@touch $(CI_DIR)/passed/early-4.0

ci-floorplan-4.0: ci-flow-4.0
	$(PARITY_MAKE) check-floorplan
	@touch $(CI_DIR)/passed/floorplan-4.0
