# Continuous integration, in steps that pass or fail on their own

CI_DIR ?= build/ci
CI_STEPS = function function-1.1 flow equiv early floorplan

.PHONY: ci $(addprefix ci-,$(CI_STEPS))

# Every step runs, but those that need the placed design are counted as failed without running once the flow fails.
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
