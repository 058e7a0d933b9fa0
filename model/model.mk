# Murphi models, run outside CI

MODEL_BUILD ?= build/model
MODELS := axi_order pick_pipeline
RUMUR_FLAGS := --threads 3 --deadlock-detection stuck --pack-state off

.PHONY: model
model: $(MODELS:%=$(MODEL_BUILD)/%.log)

# a verifier that errors, times out or prints no verdict fails the target
$(MODEL_BUILD)/%.log: model/%.m
	@mkdir -p $(MODEL_BUILD)
	@echo "model $*: generating the verifier"
	rumur $(RUMUR_FLAGS) --output $(MODEL_BUILD)/$*.c $<
	cc -O2 -mcx16 -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	@echo "model $*: checking, at most 300 s"
	timeout 300 $(MODEL_BUILD)/$* > $@.part 2>&1 || { tail -60 $@.part; exit 1; }
	grep -q "No error found" $@.part
	mv $@.part $@
	@grep -E "states, .* rules fired" $@
