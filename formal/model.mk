# Murphi models of the flow-context protocol (make model, outside CI)

MODEL_DIR := build/model
MODEL_NAMES := context_messages context_pipeline
MODEL_THREADS ?= 2

.PHONY: model

model: $(foreach name,$(MODEL_NAMES),$(MODEL_DIR)/$(name).log)

$(MODEL_DIR)/%.c: formal/%.m
	@mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --colour off --output $@ $<

$(MODEL_DIR)/%.bin: $(MODEL_DIR)/%.c
	gcc -O2 -mcx16 -o $@ $< -lpthread

# A model that finds an error, or runs past five minutes, fails the target.
$(MODEL_DIR)/%.log: $(MODEL_DIR)/%.bin
	timeout 300 ./$< > $@.tmp 2>&1 || { tail -40 $@.tmp; exit 1; }
	grep -q "No error found" $@.tmp
	mv $@.tmp $@
	grep -E "states, .* rules fired" $@ | tail -1
