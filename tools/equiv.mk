# equivalence of a netlist of the flow with the RTL
# make equiv                          the netlist after placement
# make equiv EQUIV_NETLIST=FILE       another netlist of the flow
# make equiv-mutant                   the placed netlist with one gate changed, which must fail

EQUIV_SOURCE := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
EQUIV_PROJECT := $(abspath $(EQUIV_SOURCE)/..)
include $(EQUIV_SOURCE)/tools.mk

FLOW_HOME ?= /opt/orfs/flow
FLOW_TOP ?= balsamroot
FLOW_BUILD ?= $(EQUIV_PROJECT)/build/flow
EQUIV_RTL ?= $(filter %_pkg.sv,$(wildcard $(EQUIV_PROJECT)/rtl/*.sv)) $(filter-out %_pkg.sv,$(wildcard $(EQUIV_PROJECT)/rtl/*.sv))
EQUIV_SDC ?= $(EQUIV_PROJECT)/constraints/func.sdc
EQUIV_THREADS ?= 4
EQUIV_WALL ?= 600

# eqcheck refuses a path through a symbolic link, and build/ is one
EQUIV_BUILD ?= $(or $(realpath $(EQUIV_PROJECT)/build),$(EQUIV_PROJECT)/build)/equiv
EQUIV_PLACED_ODB ?= $(FLOW_BUILD)/results/asap7/$(FLOW_TOP)/base/3_place.odb
EQUIV_PLACED := $(EQUIV_BUILD)/placed/$(FLOW_TOP)_placed.v
EQUIV_NETLIST ?= $(EQUIV_PLACED)
EQUIV_MUTATION := $(EQUIV_PROJECT)/tests/cases/equiv_and_gate_made_or.sed

# the slow corner as synthesis reads it, macros last
EQUIV_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS := $(foreach vt,LVT RVT SLVT,$(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz $(EQUIV_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz $(EQUIV_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
  $(EQUIV_LIB_DIR)/fakeram_256x128.lib $(EQUIV_LIB_DIR)/fakeram7_64x256.lib
EQUIV_COMMA := ,
EQUIV_LIB_LIST := $(subst ' ','$(EQUIV_COMMA) ',$(patsubst %,'%',$(EQUIV_LIBS)))

EQUIV_SYNTH := $(EQUIV_BUILD)/synth/$(FLOW_TOP).v
EQUIV_REF := $(EQUIV_BUILD)/in/ref.v
EQUIV_JOB_TEMPLATE := $(EQUIV_SOURCE)/equiv_job.yaml

.PHONY: equiv equiv-mutant

# synthesis of the flow again, with its stages as hints; the netlist is the same at any thread count
$(EQUIV_SYNTH): $(EQUIV_RTL) $(EQUIV_SDC) $(SYNTH_SCRIPT) $(EQUIV_SOURCE)/equiv_synth.tcl
	rm -rf $(@D)
	mkdir -p $(@D)
	cd $(EQUIV_PROJECT) && DESIGN_NAME=$(FLOW_TOP) SDC_FILE=$(EQUIV_SDC) FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(EQUIV_THREADS) \
	  $(SYNTH_EXE) $(EQUIV_SOURCE)/equiv_synth.tcl $(@D) $(EQUIV_RTL) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)

# the RTL as reference; the scan outputs are tied low there and driven by the chains in the layout
$(EQUIV_REF): $(EQUIV_RTL)
	mkdir -p $(@D)
	cd $(EQUIV_PROJECT) && $(SYNTH_EXE) ref --top $(FLOW_TOP) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  --threads $(EQUIV_THREADS) --findings $(@D)/ref.findings -o $@ $(EQUIV_RTL) > $(@D)/ref.log 2>&1 || (tail -20 $(@D)/ref.log; exit 1)

$(EQUIV_PLACED): $(EQUIV_PLACED_ODB) $(EQUIV_SOURCE)/equiv_netlist.tcl
	mkdir -p $(@D)
	ODB_FILE=$< NETLIST_FILE=$@ $(PNR_EXE) -exit -no_init -threads $(EQUIV_THREADS) $(EQUIV_SOURCE)/equiv_netlist.tcl > $(@D)/netlist.log 2>&1 || (tail -20 $(@D)/netlist.log; exit 1)

# the candidates, one folder below the working folder as eqcheck wants
$(EQUIV_BUILD)/in/netlist.v: $(EQUIV_NETLIST) $(EQUIV_SOURCE)/equiv_drop_port.py FORCE
	mkdir -p $(@D)
	python3 $(EQUIV_SOURCE)/equiv_drop_port.py scan_out $< $@

$(EQUIV_BUILD)/in/mutant.v: $(EQUIV_PLACED) $(EQUIV_MUTATION) $(EQUIV_SOURCE)/equiv_drop_port.py
	mkdir -p $(@D)
	sed -f $(EQUIV_MUTATION) $< > $@.full
	! cmp -s $< $@.full
	python3 $(EQUIV_SOURCE)/equiv_drop_port.py scan_out $@.full $@
	rm $@.full

$(EQUIV_BUILD)/%.yaml: $(EQUIV_JOB_TEMPLATE) FORCE
	sed -e "s|@NAME@|$*|g" -e "s|@LIBERTY@|$(EQUIV_LIB_LIST)|" -e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@WALL@|$(EQUIV_WALL)|" $< > $@

.PHONY: FORCE

# only exit 0 is a proof; 2 (no answer) fails as well
EQUIV_RUN = cd $(EQUIV_BUILD) && rm -f $(1).json && start=$$(date +%s); \
  $(EQUIV_EXE) --config $(1).yaml > $(1).out 2>&1; status=$$?; \
  grep -h 'Verdict:' $(1).out | cut -c 1-400; \
  python3 -c "import json; c = json.load(open('$(1).json'))['comparison']; print('points compared', c['compare_points_compared'], 'of', c['compare_points_comparable'], 'differences', c['differences_found'])" 2> /dev/null || echo "no report"; \
  echo "$(1): exit $$status after $$(( $$(date +%s) - start )) s, see $(EQUIV_BUILD)/$(1).log"

equiv: $(EQUIV_REF) $(EQUIV_SYNTH) $(EQUIV_BUILD)/in/netlist.v $(EQUIV_BUILD)/netlist.yaml
	@$(call EQUIV_RUN,netlist); exit $$status

equiv-mutant: $(EQUIV_REF) $(EQUIV_SYNTH) $(EQUIV_BUILD)/in/mutant.v $(EQUIV_BUILD)/mutant.yaml
	@$(call EQUIV_RUN,mutant); if [ $$status -ne 1 ]; then echo "mutant: not found unequal"; exit 1; fi
