MODEL_DIR := model/murphi
MODEL_BUILD := build/model
RUMUR_FLAGS := --threads 2 --deadlock-detection stuck

.PHONY: model model-protocol model-issue model-issue-resets

model: model-protocol model-issue model-issue-resets

model-protocol: $(MODEL_BUILD)/sequencer_protocol
	$(MODEL_BUILD)/sequencer_protocol

model-issue: $(MODEL_BUILD)/sequencer_issue
	$(MODEL_BUILD)/sequencer_issue

# two PHY resets in one run, at the shortest trefi whose deadline they leave intact (section Model check)
model-issue-resets: $(MODEL_BUILD)/sequencer_issue_resets
	$(MODEL_BUILD)/sequencer_issue_resets

$(MODEL_BUILD)/sequencer_issue_resets.m: $(MODEL_DIR)/sequencer_issue.m
	mkdir -p $(MODEL_BUILD)
	sed -e 's/^  TREFI: 16;$$/  TREFI: 18;/' -e 's/^  PHY_RESETS: 1;$$/  PHY_RESETS: 2;/' $< > $@
	[ $$(grep -c -E '^  (TREFI: 18|PHY_RESETS: 2);$$' $@) -eq 2 ]

$(MODEL_BUILD)/sequencer_issue_resets: $(MODEL_BUILD)/sequencer_issue_resets.m
	rumur $(RUMUR_FLAGS) --output $@.c $<
	$(CC) -O2 -mcx16 -o $@ $@.c -lpthread

$(MODEL_BUILD)/%: $(MODEL_DIR)/%.m
	mkdir -p $(MODEL_BUILD)
	rumur $(RUMUR_FLAGS) --output $@.c $<
	$(CC) -O2 -mcx16 -o $@ $@.c -lpthread
