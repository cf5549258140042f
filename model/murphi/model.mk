MODEL_DIR := model/murphi
MODEL_BUILD := build/model
RUMUR_FLAGS := --threads 2 --deadlock-detection stuck

.PHONY: model model-protocol model-issue

model: model-protocol model-issue

model-protocol: $(MODEL_BUILD)/sequencer_protocol
	$(MODEL_BUILD)/sequencer_protocol

model-issue: $(MODEL_BUILD)/sequencer_issue
	$(MODEL_BUILD)/sequencer_issue

$(MODEL_BUILD)/%: $(MODEL_DIR)/%.m
	mkdir -p $(MODEL_BUILD)
	rumur $(RUMUR_FLAGS) --output $@.c $<
	$(CC) -O2 -mcx16 -o $@ $@.c -lpthread
