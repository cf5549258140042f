# synthesis, floorplan and placement of balsamroot; included by the top Makefile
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
FLOW_HOOKS := $(addprefix $(FLOW_SOURCE)/,config.mk pins.tcl macros.tcl scan_swap.tcl clock_muxes.tcl pdn.tcl scan_stitch.tcl)
ORFS_WORK := $(FLOW_BUILD)
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/$(FLOW_TOP)/base

# the platform resets its own list, so it is given on the command line; flops without a scan twin are barred
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* ICG*
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_SOURCE)/config.mk WORK_HOME=$(ORFS_WORK) FLOW_BUILD=$(FLOW_BUILD) \
  NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE)' \
  -o $(ORFS_RESULTS)/1_2_yosys.v -o $(ORFS_RESULTS)/1_2_yosys.sdc

.PHONY: synth floorplan place place_timing check_floorplan clock_trunk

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
$(ORFS_RESULTS)/1_2_yosys.v: $(SYNTH_NETLIST) $(PLAN) $(FLOW_SDC) $(FLOW_HOOKS)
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

# trial of the core clock trunk on the placed design, with insertion and skew at SS
clock_trunk: place
	$(ORFS) run RUN_SCRIPT=$(FLOW_SOURCE)/clock_trunk.tcl
	cat $(ORFS_WORK)/reports/asap7/$(FLOW_TOP)/base/clock_trunk.rpt
