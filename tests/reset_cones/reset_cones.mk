RESET_CONES_DIR ?= build/reset_cones
RESET_CONES_RTL ?= $(shell python3 -c 'import json; print(*json.load(open("design.json"))["files"])')
RESET_CONES_TOP ?= $(shell python3 -c 'import json; print(json.load(open("design.json"))["top"])')
RESET_CONES_CHECK := timeout 600 python3 tests/reset_cones/reset_cones.py

# $(1) folder, $(2) RTL files
define reset_cones_elaborate
	mkdir -p $(1)
	timeout 600 yosys -q -l $(1)/elaborate.log -p "read_slang --threads 4 tests/reset_cones/cells.sv $(2) \
	  --top $(RESET_CONES_TOP) --ignore-assertions; hierarchy -top $(RESET_CONES_TOP); proc; flatten; \
	  memory_collect; memory_map; opt_clean; write_json $(1)/netlist.json" > /dev/null
endef

.PHONY: reset_cones reset_cones_case

reset_cones:
	$(call reset_cones_elaborate,$(RESET_CONES_DIR),$(RESET_CONES_RTL))
	$(RESET_CONES_CHECK) $(RESET_CONES_DIR)/netlist.json tests/reset_cones/allowed.txt --table $(RESET_CONES_DIR)/cones.txt

# release 1.2's sequencer used the PHY reset unregistered in its next-state logic, so the check must
# fail on it and name those registers and no others
RESET_CONES_CASE := $(RESET_CONES_DIR)/sequencer_release_1_2
reset_cones_case:
	mkdir -p $(RESET_CONES_CASE)
	git show a3b4d14:rtl/sequencer.sv > $(RESET_CONES_CASE)/sequencer.sv
	$(call reset_cones_elaborate,$(RESET_CONES_CASE),$(patsubst rtl/sequencer.sv,$(RESET_CONES_CASE)/sequencer.sv,$(RESET_CONES_RTL)))
	! $(RESET_CONES_CHECK) $(RESET_CONES_CASE)/netlist.json tests/reset_cones/allowed.txt > $(RESET_CONES_CASE)/check.log
	cat $(RESET_CONES_CASE)/check.log
	grep -q '^RESET CONES FAIL' $(RESET_CONES_CASE)/check.log
	grep -Eq '^phy_rst_core_n +u_sequencer\.phase +data .*NOT ALLOWED$$' $(RESET_CONES_CASE)/check.log
	! grep 'NOT ALLOWED$$' $(RESET_CONES_CASE)/check.log | grep -Ev '^phy_rst_core_n +u_sequencer\.'
