# Murphi models of the controller protocol and the store pipeline

RUMUR ?= rumur
MODEL_CC ?= gcc
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODEL_BUILD ?= build/model/murphi

# Variant 0 is the design and must pass. Every other variant breaks one rule
# and must stop on the message given here.
protocol_variants := 0 1 2 3 4
protocol_expect_1 := grant reads texels of another address
protocol_expect_2 := grant reads texels of another address
protocol_expect_3 := grant reads a block never filled
protocol_expect_4 := liveness property "every sample is granted" violated

store_pipeline_variants := 0 1 2 3 4 5 6 7
store_pipeline_expect_1 := a read misses the latest fill accepted before or with its grant
store_pipeline_expect_2 := grant skid overwritten
store_pipeline_expect_3 := result FIFO overflow
store_pipeline_expect_4 := fill skid overwritten
store_pipeline_expect_5 := gnt_ready is high exactly when
store_pipeline_expect_6 := credits equal the results owed
store_pipeline_expect_7 := results leave out of grant order

define model_run
$(MODEL_BUILD)/$(1)_$(2).log: model/murphi/$(1).m
	@mkdir -p $(MODEL_BUILD)
	sed 's/^  VARIANT: 0;/  VARIANT: $(2);/' $$< > $(MODEL_BUILD)/$(1)_$(2).m
	$(RUMUR) --threads $(MODEL_THREADS) --pack-state off --deadlock-detection off --colour off \
	  --output $(MODEL_BUILD)/$(1)_$(2).c $(MODEL_BUILD)/$(1)_$(2).m
	$(MODEL_CC) -std=c11 -O2 -mcx16 -o $(MODEL_BUILD)/$(1)_$(2) $(MODEL_BUILD)/$(1)_$(2).c -lpthread
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1)_$(2) > $$@.run 2>&1; echo "exit status $$$$?" >> $$@.run
	@if [ $(2) = 0 ]; then \
	  grep -q "No error found" $$@.run || { tail -40 $$@.run; echo "$(1): the design model fails"; exit 1; }; \
	else \
	  grep -qF '$$($(1)_expect_$(2))' $$@.run || { tail -40 $$@.run; echo "$(1) variant $(2): expected error not found"; exit 1; }; \
	fi
	@mv $$@.run $$@
	@echo "$(1) variant $(2): $$$$(grep -A2 -E 'No error found|error trace for|violated' $$@ | grep -v -E '^\s*$$$$|error trace for' | head -1 | sed 's/^\s*//')"
	@grep -E "states, .* rules fired" $$@

MODEL_LOGS += $(MODEL_BUILD)/$(1)_$(2).log
endef

$(foreach v,$(protocol_variants),$(eval $(call model_run,protocol,$(v))))
$(foreach v,$(store_pipeline_variants),$(eval $(call model_run,store_pipeline,$(v))))

.PHONY: model
model: $(MODEL_LOGS)
