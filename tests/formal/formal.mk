# make discard_proof [DISCARD_VARIANT=no_discard]
FORMAL_DIR ?= build/formal
DISCARD_VARIANT ?= run_match
DISCARD_TIMEOUT ?= 1800
DISCARD_DIR := $(FORMAL_DIR)/$(DISCARD_VARIANT)

.PHONY: discard_proof discard_bmc

$(DISCARD_DIR)/sequencer_mutant.sv: tests/formal/mutate_sequencer.py rtl/sequencer.sv
	@mkdir -p $(DISCARD_DIR)
	python3 tests/formal/mutate_sequencer.py $(DISCARD_VARIANT) rtl/sequencer.sv $@

# only a status of PASS passes, so an unknown or timed-out run fails
discard_proof discard_bmc: discard_%: $(DISCARD_DIR)/sequencer_mutant.sv tests/formal/discard_miter.sv tests/formal/discard.sby rtl/comparator.sv
	@status=0; \
	SEQUENCER_MUTANT=$< timeout $(DISCARD_TIMEOUT) sby -f -d $(DISCARD_DIR)/$* tests/formal/discard.sby $* \
	  > $(DISCARD_DIR)/$*.log 2>&1 || status=$$?; \
	grep -E 'summary|DONE' $(DISCARD_DIR)/$*.log || tail -n 20 $(DISCARD_DIR)/$*.log; \
	if [ $$status -ne 0 ] || [ "$$(cat $(DISCARD_DIR)/$*/status 2>/dev/null | cut -d' ' -f1)" != PASS ]; then \
	  echo "DISCARD $* FAIL ($(DISCARD_VARIANT), exit $$status), see $(DISCARD_DIR)/$*.log"; \
	  exit 1; \
	fi; \
	echo "DISCARD $* PASS ($(DISCARD_VARIANT))"
