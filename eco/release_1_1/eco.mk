# release 1.1: the patched sources, built as a copy of the frozen rtl/ and tb/
ECO_SOURCE := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ECO_SRC := build/eco/src
ECO_PATCHES := $(sort $(wildcard $(ECO_SOURCE)/*.patch))
ECO_RTL_FILES = $(filter %_pkg.sv,$(wildcard $(ECO_SRC)/rtl/*.sv)) $(filter-out %_pkg.sv,$(wildcard $(ECO_SRC)/rtl/*.sv))

.PHONY: eco_src

eco_src: $(ECO_SRC)/applied

$(ECO_SRC)/applied: $(wildcard rtl/*.sv tb/*.sv tb/*.mk tb/models/*.sv) $(ECO_PATCHES)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

# synthesis of the patched RTL, as for the frozen design
ECO_BUILD := build/eco
ECO_SYNTH := $(ECO_BUILD)/synth/$(FLOW_TOP).v

$(ECO_SYNTH): $(ECO_SRC)/applied $(FLOW_SDC) $(SYNTH_SCRIPT)
	mkdir -p $(@D)
	DESIGN_NAME=$(FLOW_TOP) SDC_FILE=$(FLOW_SDC) FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(FLOW_THREADS) \
	  $(SYNTH_CMD) $(@D) $(ECO_RTL_FILES) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	python3 $(FLOW_SOURCE)/unit_cells.py $@ > $(@D)/units.rpt

# edits of the routed database, from the patched netlist and the layout's netlist
ECO_EDITS := $(ECO_BUILD)/edits/edits.tcl
ECO_LIBERTY := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_UNITS := u_deskew. g_lane[

$(ECO_EDITS): $(ECO_SYNTH) $(FINAL_DONE) $(FLOW_SOURCE)/eco_netlist.py
	mkdir -p $(@D)
	python3 $(FLOW_SOURCE)/eco_netlist.py $(ECO_SYNTH) $(ORFS_RESULTS)/6_final.v --units $(ECO_UNITS) \
	  --liberty '$(ECO_LIBERTY)/asap7sc7p5t_*_RVT_TT_nldm_2*.lib*' $(ECO_LIBERTY)/fakeram_256x128.lib \
	  $(ECO_LIBERTY)/fakeram7_64x256.lib --edits $@ --report $(@D)/edits.rpt

# the ECO on the release 1.0 routed database, as a flow variant of its own
ECO_VARIANT := eco
ECO_RESULTS := $(ORFS_WORK)/results/asap7/$(FLOW_TOP)/$(ECO_VARIANT)
ECO_REPORTS := $(ORFS_WORK)/reports/asap7/$(FLOW_TOP)/$(ECO_VARIANT)
ECO_ROUTED := $(ECO_BUILD)/routed.done
ECO_FINAL := $(ECO_BUILD)/final.done
ECO_FINAL_DEF := $(ECO_RESULTS)/6_final.def
ORFS_ECO := $(ORFS) FLOW_VARIANT=$(ECO_VARIANT)

.PHONY: functional_eco eco_final

# repair of the new cells: setup and hold margins in ps, and the slew and capacitance margin in percent
ECO_SETUP_MARGIN ?= 80
ECO_HOLD_MARGIN_PS ?= 15
ECO_SLEW_MARGIN ?= 25
ECO_ROUTED_SETUP_MARGIN ?= 40
ECO_ENABLE_BUFFER ?= BUFx4_ASAP7_75t_R
# ports that get a buffer at their pin: lane15_vld's net runs 64 um from its pin to its input buffer,
# and its 13.4 fF lumped at the pin put the shift view's hold at FF 5.1 ps above flat timing (run 055)
ECO_PIN_BUFFERS ?= lane15_vld
ECO_PIN_BUFFER ?= BUFx2_ASAP7_75t_R

$(ECO_ROUTED): $(ECO_EDITS) $(FLOW_SOURCE)/functional_eco.tcl
	rm -rf $(ECO_RESULTS)
	mkdir -p $(ECO_RESULTS)
	cp $(ORFS_RESULTS)/6_final.odb $(ECO_RESULTS)/5_5_frozen.odb
	cp $(ORFS_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_5_frozen.sdc
	$(ORFS_ECO) run RUN_SCRIPT=$(FLOW_SOURCE)/functional_eco.tcl RUN_LOG_NAME_STEM=5_5_functional_eco \
	  ECO_EDITS=$(abspath $(ECO_EDITS)) ECO_FROZEN_CHAINS=$(ORFS_RESULTS)/scan_chains.txt \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN_PS=$(ECO_HOLD_MARGIN_PS) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) \
	  ECO_ROUTED_SETUP_MARGIN=$(ECO_ROUTED_SETUP_MARGIN) ECO_ENABLE_BUFFER=$(ECO_ENABLE_BUFFER) \
	  ECO_PIN_BUFFERS='$(ECO_PIN_BUFFERS)' ECO_PIN_BUFFER=$(ECO_PIN_BUFFER) ECO_EXCEPTIONS=$(abspath $(ECO_BUILD))/frozen.toml
	touch $@

functional_eco: $(ECO_ROUTED)

$(ECO_FINAL): $(ECO_ROUTED) $(SETTINGS)/final.mk
	rm -f $(ECO_RESULTS)/6_*
	$(ORFS_ECO) do-finish do-gds
	touch $@

eco_final: $(ECO_FINAL)

# tree targets on the ECO layout with its extracted wires
.PHONY: eco_clock_report
eco_clock_report: $(ECO_FINAL)
	$(ORFS_ECO) run RUN_SCRIPT=$(FLOW_SOURCE)/final_clocks.tcl CLOCK_ARRIVALS=$(ECO_REPORTS)/final_clock_arrivals.csv
	python3 $(FLOW_SOURCE)/clock_report.py $(ECO_REPORTS)/final_clock_arrivals.csv
