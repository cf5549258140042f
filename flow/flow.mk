# synthesis and layout of balsamroot; included by the top Makefile
FLOW_SOURCE := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT := $(abspath $(FLOW_SOURCE)/..)
include $(PROJECT)/tools/tools.mk

FLOW_HOME ?= /opt/orfs/flow
export PYTHONDONTWRITEBYTECODE := 1
FLOW_THREADS ?= 8
FLOW_BUILD ?= $(PROJECT)/build/flow
FLOW_TOP := balsamroot
RTL_FILES ?= $(filter %_pkg.sv,$(wildcard $(PROJECT)/rtl/*.sv)) $(filter-out %_pkg.sv,$(wildcard $(PROJECT)/rtl/*.sv))
FLOW_SDC := $(PROJECT)/constraints/func.sdc

SYNTH_NETLIST := $(FLOW_BUILD)/synth/$(FLOW_TOP).v
PLAN := $(FLOW_BUILD)/floorplan/plan.tcl
FLOW_HOOKS := $(addprefix $(FLOW_SOURCE)/,pins.tcl macros.tcl post_floorplan.tcl scan_swap.tcl regions.tcl clock_muxes.tcl pdn.tcl scan_stitch.tcl channel_mouths.tcl channel_mouths_release.tcl lane_groups.tcl pre_detail_place.tcl scan_enable_net.tcl scan_enable_tree.tcl)

# each stage restarts when its own group of settings in config.mk changes
SETTINGS := $(FLOW_BUILD)/settings
STAGE_SETTINGS = python3 $(FLOW_SOURCE)/stage_settings.py $(FLOW_SOURCE)/config.mk $@
.PHONY: FORCE
$(SETTINGS)/place.mk: FORCE
	$(STAGE_SETTINGS) "" "synthesis, done before the flow" macros corners floorplan placement
$(SETTINGS)/cts.mk: FORCE
	$(STAGE_SETTINGS) "clock trees" "timing repair"
$(SETTINGS)/route.mk: FORCE
	$(STAGE_SETTINGS) "global route" "detailed route"
$(SETTINGS)/final.mk: FORCE
	$(STAGE_SETTINGS) "final report"

ORFS_WORK := $(FLOW_BUILD)
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/$(FLOW_TOP)/base

# the platform resets its own list, so it is given on the command line; flops without a scan twin are barred
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* ICG*
# The stock flow's stage rules write some files as side effects of others, so it runs one job at
# a time even under a parallel make (make ci); each step takes its threads from NUM_CORES.
ORFS := $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_SOURCE)/config.mk WORK_HOME=$(ORFS_WORK) FLOW_BUILD=$(FLOW_BUILD) \
  NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE)' \
  -o $(ORFS_RESULTS)/1_2_yosys.v -o $(ORFS_RESULTS)/1_2_yosys.sdc

.PHONY: synth floorplan place place_timing check_floorplan

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL_FILES) $(FLOW_SDC) $(SYNTH_SCRIPT) $(FLOW_SOURCE)/unit_cells.py
	mkdir -p $(@D)
	cd $(PROJECT) && DESIGN_NAME=$(FLOW_TOP) SDC_FILE=$(FLOW_SDC) FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(FLOW_THREADS) \
	  $(SYNTH_CMD) $(@D) $(RTL_FILES) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	python3 $(FLOW_SOURCE)/unit_cells.py $@ > $(@D)/units.rpt
	cat $(@D)/units.rpt

$(PLAN): $(SYNTH_NETLIST) $(FLOW_SOURCE)/floorplan.py
	python3 $(FLOW_SOURCE)/floorplan.py $< $(@D) --top $(FLOW_TOP)

# the flow starts from the synthesized netlist and the constraints, and a new netlist, plan or
# hook starts it afresh
$(ORFS_RESULTS)/1_2_yosys.v: $(SYNTH_NETLIST) $(PLAN) $(FLOW_SDC) $(FLOW_HOOKS) $(SETTINGS)/place.mk
	mkdir -p $(@D)
	rm -f $(@D)/1_* $(@D)/2_* $(@D)/3_*
	cp $< $@
	cp $(FLOW_SDC) $(ORFS_RESULTS)/1_2_yosys.sdc

floorplan: $(PLAN) $(ORFS_RESULTS)/1_2_yosys.v
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place
	ODB_FILE=$(ORFS_RESULTS)/3_place.odb DEF_FILE=$(FLOW_BUILD)/$(FLOW_TOP)_placed.def $(PNR_CMD) $(FLOW_SOURCE)/write_def.tcl

# setup at the slow corner after placement
place_timing: place
	$(ORFS) run RUN_SCRIPT=$(FLOW_SOURCE)/report_place.tcl
	head -4 $(ORFS_WORK)/reports/asap7/$(FLOW_TOP)/base/place_timing.rpt

# the placed design against the floorplan and scan plan
check_floorplan: place
	python3 $(FLOW_SOURCE)/check_floorplan.py $(FLOW_BUILD)/$(FLOW_TOP)_placed.def $(FLOW_SOURCE)/config.mk $(FLOW_BUILD)/floorplan/outline.mk

# clock trees and their repair; a changed hook starts the stage afresh
CTS_HOOKS := $(addprefix $(FLOW_SOURCE)/,clock_trunk.tcl scan_clock.tcl cts_repair.tcl clock_report.tcl lane_groups.tcl) \
  $(PROJECT)/tools/trunk_routing.tcl $(PROJECT)/tools/shift_lane_ends.tcl $(PROJECT)/constraints/shift.sdc $(SETTINGS)/cts.mk
CTS_DONE := $(FLOW_BUILD)/cts.done

.PHONY: cts route eco final clock_report

$(CTS_DONE): $(ORFS_RESULTS)/3_place.odb $(CTS_HOOKS)
	rm -f $(ORFS_RESULTS)/4_* $(ORFS_RESULTS)/5_* $(ORFS_RESULTS)/6_*
	$(ORFS) cts
	touch $@

ORFS_REPORTS := $(ORFS_WORK)/reports/asap7/$(FLOW_TOP)/base
ORFS_LOGS := $(ORFS_WORK)/logs/asap7/$(FLOW_TOP)/base

cts: place $(CTS_DONE)
	python3 $(FLOW_SOURCE)/clock_report.py $(ORFS_REPORTS)/cts_clock_arrivals.csv

# global route with its repair, then detailed route only on a route without overflow
ROUTE_HOOKS := $(FLOW_SOURCE)/grt_layers.tcl $(FLOW_SOURCE)/grt_repair.tcl $(FLOW_SOURCE)/lane_groups.tcl $(SETTINGS)/route.mk
GRT_DONE := $(FLOW_BUILD)/grt.done
ROUTE_DONE := $(FLOW_BUILD)/route.done

$(GRT_DONE): $(CTS_DONE) $(ROUTE_HOOKS)
	rm -f $(ORFS_RESULTS)/5_* $(ORFS_RESULTS)/6_* $(ORFS_REPORTS)/congestion*.rpt
	$(ORFS) do-5_1_grt
	touch $@

$(ROUTE_DONE): $(GRT_DONE)
	python3 $(FLOW_SOURCE)/route_overflow.py $(ORFS_REPORTS)/congestion_post_grt_repair.rpt $(ORFS_LOGS)/5_1_grt.log
	rm -f $(ORFS_RESULTS)/5_2_* $(ORFS_RESULTS)/5_3_* $(ORFS_RESULTS)/6_*
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

route: place $(ROUTE_DONE)

# hold ECO on the routed layout, judged at each corner before and after by OpenROAD from a DEF
ECO_DIR := $(FLOW_BUILD)/eco
ECO_DONE := $(FLOW_BUILD)/eco.done
ECO_HOOKS := $(addprefix $(FLOW_SOURCE)/,eco.tcl eco_judge.tcl via_resistance.tcl lane_groups.tcl) $(SETTINGS)/eco.mk
# $(1) the layout (routed or eco), $(2) the corner, $(3) the mode, $(4) more settings
ECO_SDC_shift := $(PROJECT)/constraints/shift.sdc
ECO_SDC_func := $(PROJECT)/constraints/func.sdc $(PROJECT)/constraints/rck_duty.sdc
ECO_JUDGE = $(ORFS) run OPENROAD_EXE=$(ECO_TIMER) RUN_SCRIPT=$(FLOW_SOURCE)/eco_judge.tcl \
  RUN_LOG_NAME_STEM=5_4_eco_judge_$(1)_$(3)_$(2) ECO_JUDGE_CORNER=$(2) ECO_JUDGE_DEF=$(ECO_DIR)/$(1).def \
  ECO_JUDGE_MODE=$(3) ECO_JUDGE_SDC="$(ECO_SDC_$(3))" \
  ECO_JUDGE_OUT=$(ECO_DIR)/$(1)_$(3)_$(2).txt ECO_JUDGE_SLEW_OUT=$(ECO_DIR)/$(1)_$(3)_$(2)_slew.txt $(4)
ECO_TIMER ?= openroad

$(SETTINGS)/eco.mk: FORCE
	$(STAGE_SETTINGS) "hold eco"

$(ECO_DONE): $(ROUTE_DONE) $(ECO_HOOKS)
	rm -rf $(ECO_DIR) $(ORFS_RESULTS)/5_4_* $(ORFS_RESULTS)/6_*
	mkdir -p $(ECO_DIR)
	ODB_FILE=$(ORFS_RESULTS)/5_3_fillcell.odb DEF_FILE=$(ECO_DIR)/routed.def $(PNR_CMD) $(FLOW_SOURCE)/write_def.tcl
	$(call ECO_JUDGE,routed,slow,shift)
	$(call ECO_JUDGE,routed,fast,shift)
	$(call ECO_JUDGE,routed,slow,func,ECO_CLOCK_OUT=$(ECO_DIR)/routed_clock.txt)
	$(call ECO_JUDGE,routed,fast,func)
	$(ORFS) run RUN_SCRIPT=$(FLOW_SOURCE)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco ECO_CLOCK_JUDGEMENT=$(ECO_DIR)/routed_clock.txt \
	  ECO_JUDGEMENTS="$(foreach mode,shift func,slow $(ECO_DIR)/routed_$(mode)_slow.txt fast $(ECO_DIR)/routed_$(mode)_fast.txt)" \
	  ECO_SLEW_JUDGEMENTS="$(foreach mode,shift func,$(ECO_DIR)/routed_$(mode)_slow_slew.txt $(ECO_DIR)/routed_$(mode)_fast_slew.txt)"
	ODB_FILE=$(ORFS_RESULTS)/5_4_eco.odb DEF_FILE=$(ECO_DIR)/eco.def $(PNR_CMD) $(FLOW_SOURCE)/write_def.tcl
	$(call ECO_JUDGE,eco,slow,shift,ECO_JUDGE_REQUIRE=1)
	$(call ECO_JUDGE,eco,fast,shift,ECO_JUDGE_REQUIRE=1)
	$(call ECO_JUDGE,eco,slow,func,ECO_JUDGE_REQUIRE=1)
	$(call ECO_JUDGE,eco,fast,func,ECO_JUDGE_REQUIRE=1)
	cp $(ORFS_RESULTS)/5_4_eco.odb $(ORFS_RESULTS)/5_route.odb
	touch $@

eco: route $(ECO_DONE)

# final database, parasitics, DEF and GDS
FINAL_DEF := $(ORFS_RESULTS)/6_final.def
FINAL_GDS := $(ORFS_RESULTS)/6_final.gds
FINAL_DONE := $(FLOW_BUILD)/final.done

$(FINAL_DONE): $(ECO_DONE) $(SETTINGS)/final.mk
	rm -f $(ORFS_RESULTS)/6_*
	$(ORFS) do-finish do-gds
	touch $@

final: eco $(FINAL_DONE)

# tree targets on the final layout with its extracted wires
clock_report: final
	$(ORFS) run RUN_SCRIPT=$(FLOW_SOURCE)/final_clocks.tcl CLOCK_ARRIVALS=$(ORFS_REPORTS)/final_clock_arrivals.csv
	python3 $(FLOW_SOURCE)/clock_report.py $(ORFS_REPORTS)/final_clock_arrivals.csv

include $(FLOW_SOURCE)/views.mk

