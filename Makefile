# Balsamroot-TRN
.DEFAULT_GOAL := all
SHELL := /bin/bash
SIGNOFF ?= signoff
CONFIG := signoff/balsamroot.toml

# unchanged sources keep the dates they had, so that a fresh checkout restarts no stage
$(shell python3 flow/content_dates.py build/content_dates.json >&2)

include tools/tools.mk
include flow/flow.mk
include model/model.mk
include model/murphi/model.mk
include tools/sim.mk
include tests/readpath/readpath.mk
include flow/own_checks.mk
include tools/xcheck.mk
include tools/equiv.mk
include tests/formal/formal.mk
include flow/cell_classes.mk
include flow/pictures.mk
include flow/lane_places.mk
include tests/reset_cones/reset_cones.mk

.PHONY: all ci ci-function ci-early ci-floorplan floorplan_case floorplan_region_case sequencer_reset_case delay_reset_case signoff routed_checks lock depth_trial

all: place

lock:
	$(SIGNOFF) lock

# the checks that CI runs at every landing: the lock, the function checks, and the flow through
# global placement; the function checks run beside the flow, and the checks of the placed design
# beside each other, each target's output printed whole when it ends
.PHONY: ci-equiv
ci:
	$(MAKE) --no-print-directory -j 4 --output-sync=target ci-function sequencer-reset reset_cones ci-floorplan ci-equiv ci-early

# the proof reads the placed database, which the phony place target builds
ci-equiv: place
	$(MAKE) --no-print-directory equiv

ci-function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants,coverage --out build/ci/function

ci-floorplan: place
	python3 flow/check_floorplan.py $(FLOW_BUILD)/$(FLOW_TOP)_placed.def flow/config.mk $(FLOW_BUILD)/floorplan/outline.mk

# the floorplan check must fail on the placed design with its die one site column per lane wider
floorplan_case: place
	mkdir -p build/cases
	sed -f tests/cases/floorplan_wide_die.sed $(FLOW_BUILD)/$(FLOW_TOP)_placed.def > build/cases/floorplan_wide_die.def
	! grep -q '^DIEAREA ( 0 0 ) ( 614520 ' build/cases/floorplan_wide_die.def
	! python3 flow/check_floorplan.py build/cases/floorplan_wide_die.def flow/config.mk $(FLOW_BUILD)/floorplan/outline.mk

# the floorplan check must fail on the placed design with one capture register of lane 7 moved into
# lane 8's column of the band
floorplan_region_case: place
	mkdir -p build/cases
	sed -f tests/cases/floorplan_lane_register_out.sed $(FLOW_BUILD)/$(FLOW_TOP)_placed.def > build/cases/floorplan_lane_register_out.def
	grep -q 'u_lane_receiver.capture_valid$$_DFF_P_ .* PLACED ( 250020 ' build/cases/floorplan_lane_register_out.def
	! python3 flow/check_floorplan.py build/cases/floorplan_lane_register_out.def flow/config.mk $(FLOW_BUILD)/floorplan/outline.mk > build/cases/floorplan_lane_register_out.log
	cat build/cases/floorplan_lane_register_out.log
	grep -q "1 lane cells outside their lane's region, such as g_lane\[7\]" build/cases/floorplan_lane_register_out.log

# the sequencer-level reset bench must fail each of its cases on an older sequencer: cases 1 to 3 on
# release 1.2's, which used the PHY reset unregistered, and cases 4 to 6, with the fall reaching the
# buffer's valid bits first, on release 1.3's, which took an emptied buffer for an accepted MR write
CASES_DIR ?= build/cases
sequencer_reset_case:
	mkdir -p $(CASES_DIR)
	git show a3b4d14:rtl/sequencer.sv > $(CASES_DIR)/sequencer_release_1_2.sv
	! $(MAKE) --no-print-directory sequencer-reset BENCH_DIR=$(CASES_DIR)/tb SEQUENCER_RTL=$(CASES_DIR)/sequencer_release_1_2.sv
	for case in 1 2 3; do grep -q "BENCH FAIL.*case $$case:" $(CASES_DIR)/tb/logs/sequencer-reset.log || exit 1; done
	git show a3cb277:rtl/sequencer.sv > $(CASES_DIR)/sequencer_release_1_3.sv
	! $(MAKE) --no-print-directory sequencer-reset BENCH_DIR=$(CASES_DIR)/tb_release_1_3 SEQUENCER_RTL=$(CASES_DIR)/sequencer_release_1_3.sv
	for case in 4 5 6; do grep -q "BENCH FAIL.*case $$case, valid bits first:" $(CASES_DIR)/tb_release_1_3/logs/sequencer-reset.log || exit 1; done

# the commands run must fail on release 1.3's RTL, whose sequencer sent the delay update after a lane
# reset had withdrawn the Vref write ahead of it, both when the write was presented and when it was
# chosen; the copied files keep their dates while unchanged, so that the bench is built once
RELEASE_1_3_RTL := $(CASES_DIR)/rtl_release_1_3
RELEASE_1_3_BENCH := $(CASES_DIR)/bench_release_1_3
delay_reset_case:
	mkdir -p $(RELEASE_1_3_RTL)
	for file in $$(git ls-tree --name-only a3cb277 rtl/ | grep '\.sv$$'); do \
	  git show a3cb277:$$file > $(RELEASE_1_3_RTL)/next; \
	  cmp -s $(RELEASE_1_3_RTL)/next $(RELEASE_1_3_RTL)/$${file#rtl/} || mv $(RELEASE_1_3_RTL)/next $(RELEASE_1_3_RTL)/$${file#rtl/}; \
	done
	rm -f $(RELEASE_1_3_RTL)/next
	$(MAKE) --no-print-directory -f tb/bench.mk bench-commands BENCH_DIR=$(RELEASE_1_3_BENCH) \
	  BENCH_RTL="$$(echo $(RELEASE_1_3_RTL)/*.sv) $(wildcard tb/models/*.sv)"
	grep -q '^commands *FAIL' $(RELEASE_1_3_BENCH)/logs/commands.result
	grep -q 'BENCH FAIL.*delay update to 159 before the Vref write of its step was accepted' $(RELEASE_1_3_BENCH)/logs/commands.log
	for when in presented chosen; do \
	  grep -q "BENCH FAIL.*Vref write withdrawn when $$when: 1 delay updates" $(RELEASE_1_3_BENCH)/logs/commands.log || exit 1; \
	done

ci-early: place
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_BUILD)/$(FLOW_TOP)_placed.def --out build/ci/early

# the layout, the views, the whole sign-off run, then the project's own checks on the final layout;
# each runs even when one before it fails
SIGNOFF_OUT ?= build/signoff/full
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 12
signoff: final
	@status=0; \
	$(MAKE) --no-print-directory -j 4 views || status=1; \
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory -k routed_checks || status=1; \
	$(MAKE) --no-print-directory sequencer-reset reset_cones || status=1; \
	if [ $$status -ne 0 ]; then echo "make signoff: a sign-off run or an own check failed"; fi; \
	exit $$status

# the own checks on the final layout, with the views' extraction, which is the one that sign-off times
# (the four-state run takes the cell models that the scan run builds from Liberty)
ROUTED_CHECKS := LAYOUT_DEF=$(FINAL_DEF) LAYOUT_SPEF=$(VIEW_SPEF) LAYOUT_NETLIST=$(ORFS_RESULTS)/6_final.v \
  SCAN_STITCHING=$(ORFS_RESULTS)/scan_chains.txt \
  XCHECK_RTL="$(ORFS_RESULTS)/6_final.v build/own_checks/scan_shift/cells.v $(wildcard tb/models/fakeram*.sv tb/models/ICG*.sv)"
routed_checks:
	@status=0; \
	$(MAKE) --no-print-directory -k clock_report gray_bus scan_shift xcheck $(ROUTED_CHECKS) || status=1; \
	$(MAKE) --no-print-directory layout_figures LAYOUT_DEF=$(FINAL_DEF) || status=1; \
	$(MAKE) --no-print-directory lane_places || status=1; \
	$(MAKE) --no-print-directory model_check MODEL_FLAT=$(abspath $(SIGNOFF_OUT))/timing || status=1; \
	exit $$status

# cell counts of the whole block at each accepted elastic buffer depth, from which the depth was chosen
DEPTHS := 4 6 8 10
depth_trial: $(addprefix build/depth/d,$(addsuffix /units.rpt,$(DEPTHS)))
	@for depth in $(DEPTHS); do printf 'ELASTIC_DEPTH %-3s ' $$depth; tail -n 1 build/depth/d$$depth/units.rpt; done

build/depth/d%/units.rpt: $(RTL_FILES) $(SYNTH_SCRIPT)
	mkdir -p $(@D)
	ELASTIC_DEPTH=$* DESIGN_NAME=balsamroot SDC_FILE=$(FLOW_SDC) FLOW_HOME=$(FLOW_HOME) NUM_CORES=4 \
	  $(SYNTH_CMD) $(@D) $(RTL_FILES) > $(@D)/synth.log 2>&1
	python3 flow/unit_cells.py $(@D)/balsamroot.v > $@
