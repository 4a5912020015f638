MODEL_BUILD := build/model
MODEL_NAMES := ispm_messages ispm_prefetch_pipeline
MODEL_THREADS := 2
MODEL_TIMEOUT := 300
RUMUR ?= rumur
MODEL_CFLAGS := -std=c11 -O2 -mcx16

.PHONY: model $(addprefix model-,$(MODEL_NAMES))

model: $(addprefix model-,$(MODEL_NAMES))

$(MODEL_BUILD):
	mkdir -p $@

$(MODEL_BUILD)/%.c: model/%.m | $(MODEL_BUILD)
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuck --pack-state off --output $@ $<

$(addprefix $(MODEL_BUILD)/,$(MODEL_NAMES)): $(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# a run past the time limit fails, as does any error or uncovered cover
$(addprefix model-,$(MODEL_NAMES)): model-%: $(MODEL_BUILD)/%
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1; \
	status=$$?; \
	grep -v 'states explored' $(MODEL_BUILD)/$*.log | tail -n 40; \
	exit $$status
