# Continuous integration, in steps that pass or fail on their own

CI_DIR ?= build/ci
CI_STEPS = function function-1.1 flow equiv early floorplan function-1g2 flow-1g2 equiv-1g2 early-1g2 floorplan-1g2

.PHONY: ci $(addprefix ci-,$(CI_STEPS))

# Every step runs, but those that need a placed design are counted as failed without running once its flow fails.
ci:
	@rm -rf $(CI_DIR)/passed
	@mkdir -p $(CI_DIR)/passed
	-@$(MAKE) --no-print-directory -k $(addprefix ci-,$(CI_STEPS))
	@for step in $(CI_STEPS); do [ -e $(CI_DIR)/passed/$$step ] || echo "failed: $$step"; done
	@passed=$$(ls $(CI_DIR)/passed | wc -l); \
	echo "$$passed passed, $$(( $(words $(CI_STEPS)) - passed )) failed"; \
	[ $$passed -eq $(words $(CI_STEPS)) ]

# Bench, coverage and mutants on the RTL
ci-function:
	$(SIGNOFF) run signoff/tmu.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI_DIR)/function
	@touch $(CI_DIR)/passed/function

# The same on the release 1.1 copy, with the patched RTL, bench and cases
ci-function-1.1:
	$(MAKE) --no-print-directory eco-source
	$(SIGNOFF) run signoff/tmu_1_1.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI_DIR)/function-1.1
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
	$(SIGNOFF) run signoff/tmu.toml --early $(FLOW_DIR)/placed.def -j $(THREADS) --out $(CI_DIR)/early
	@touch $(CI_DIR)/passed/early

ci-floorplan: ci-flow
	$(MAKE) --no-print-directory check-floorplan
	@touch $(CI_DIR)/passed/floorplan

# The 1.2 GHz grade: bench, coverage and mutants on its copy, its flow through global placement, and the same checks
# of the placed design
ci-function-1g2:
	$(MAKE) --no-print-directory grade-source
	$(SIGNOFF) run signoff/tmu_1g2.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI_DIR)/function-1g2
	@touch $(CI_DIR)/passed/function-1g2

ci-flow-1g2:
	$(MAKE) --no-print-directory grade-def
	@touch $(CI_DIR)/passed/flow-1g2

ci-equiv-1g2: ci-flow-1g2
	$(MAKE) --no-print-directory grade-equiv GRADE_EQUIV_NETLIST=$(GRADE_FLOW_DIR)/placed.v GRADE_EQUIV_DIR=$(CI_DIR)/equiv-1g2
	@touch $(CI_DIR)/passed/equiv-1g2

ci-early-1g2: ci-flow-1g2
	$(SIGNOFF) run signoff/tmu_1g2.toml --early $(GRADE_FLOW_DIR)/placed.def -j $(THREADS) --out $(CI_DIR)/early-1g2
	@touch $(CI_DIR)/passed/early-1g2

ci-floorplan-1g2: ci-flow-1g2
	$(GRADE_MAKE) check-floorplan
	@touch $(CI_DIR)/passed/floorplan-1g2
