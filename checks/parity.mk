# Release 4.0's parity log against the model's parity part, on traffic traced from the RTL

ifndef simulate
include tools/checks.mk
endif

CHECK_SEED ?= 1

PARITY_MODEL_DIR ?= build/parity-model
PARITY_MODEL_SOURCE ?= $(PARITY_SOURCE)
PARITY_MODEL_SEEDS ?= 1 2 3 4
PARITY_MODEL_CYCLES ?= 100000
PARITY_MODEL_PATH ?= model

.PHONY: parity-model

# The trace passes when the run ends cleanly with its end line and the replay finds no difference.
parity-model:
	@if [ "$(PARITY_MODEL_SOURCE)" = "$(PARITY_SOURCE)" ]; then $(MAKE) --no-print-directory parity-source; fi
	@[ -f $(PARITY_MODEL_SOURCE)/rtl/tmu_parity_log.v ] || \
	  { echo "parity-model: $(PARITY_MODEL_SOURCE) holds no parity log, so nothing was compared"; exit 1; }
	@python3 -B $(PARITY_MODEL_PATH)/tmu_parity.py --self-test
	@rm -rf $(PARITY_MODEL_DIR)
	@mkdir -p $(PARITY_MODEL_DIR)
	@{ ls $(PARITY_MODEL_SOURCE)/rtl/*.v $(PARITY_MODEL_SOURCE)/tb/cells/*.v; echo tests/parity/tmu_parity_tb.sv; } \
	  > $(PARITY_MODEL_DIR)/files.f
	@failed=0; for seed in $(PARITY_MODEL_SEEDS); do \
	  log=$(PARITY_MODEL_DIR)/trace.$$seed.log; \
	  $(call simulate,$(PARITY_MODEL_DIR)/files.f,tmu_parity_tb) +seed=$$seed +cycles=$(PARITY_MODEL_CYCLES) > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 0 ] || grep -q '^ERROR\|Error:' $$log; then \
	    grep -m 3 -h '^ERROR\|Error' $$log; tail -2 $$log; echo "failed: $$log (simulation exit $$status)"; \
	    failed=$$((failed + 1)); \
	  elif ! python3 -B tests/parity/replay.py --model $(PARITY_MODEL_PATH) $$log; then \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "parity-model: $(words $(PARITY_MODEL_SEEDS)) runs, $$failed failed"; [ $$failed -eq 0 ]
