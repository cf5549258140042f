# hand-off views of the final layout
VIEW_VARIANT := base
VIEW_DIR ?= build/views
VIEW_RESULTS := $(ORFS_RESULTS)
VIEW_DONE := $(FINAL_DONE)
VIEW_LAYOUT := $(VIEW_RESULTS)/6_final.def
VIEW_MODES := func shift
VIEW_CORNERS := slow fast
VIEW_THREADS ?= 1
VIEW_TIMER ?= openroad
VIEW_TIMEOUT ?= 1800
VIEW_RUN = $(ORFS) FLOW_VARIANT=$(VIEW_VARIANT) run NUM_CORES=$(VIEW_THREADS) RUN_LOG_NAME_STEM=views_$(1)

VIEW_SPEF := $(VIEW_DIR)/$(FLOW_TOP).spef
VIEW_LEF := $(VIEW_DIR)/$(FLOW_TOP).lef
VIEW_SDCS := $(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/$(FLOW_TOP)_$(mode).sdc)
VIEW_LIBS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(FLOW_TOP)_$(mode)_$(corner).lib))
VIEW_GRAY := $(VIEW_DIR)/gray_bus.txt
VIEW_COPIES := $(VIEW_DIR)/$(FLOW_TOP).gds $(VIEW_DIR)/$(FLOW_TOP).v
VIEW_COMMITTED := $(VIEW_LEF) $(VIEW_LIBS) $(VIEW_SDCS)

.PHONY: views views_check views_check_case views_copy

# parasitics
# OpenROAD's extraction of the final DEF is the one that sign-off times, so the SPEF, the
# Liberty views, the reference pins of the SDCs and the Gray-bus report are all taken from it
# rather than from the router's own extraction.
$(VIEW_SPEF): $(VIEW_DONE) $(FLOW_SOURCE)/view_extract.tcl $(FLOW_SOURCE)/via_resistance.tcl
	mkdir -p $(@D)
	$(call VIEW_RUN,extract) OPENROAD_EXE=$(VIEW_TIMER) RUN_SCRIPT=$(FLOW_SOURCE)/view_extract.tcl \
	  VIEW_DEF=$(VIEW_LAYOUT) VIEW_SPEF=$@.part
	mv $@.part $@

# stand-alone constraints
$(VIEW_SDCS): $(VIEW_DIR)/$(FLOW_TOP)_%.sdc: $(PROJECT)/constraints/%.sdc $(VIEW_SPEF) $(FLOW_SOURCE)/handoff_sdc.tcl
	$(call VIEW_RUN,sdc_$*) OPENROAD_EXE=$(VIEW_TIMER) RUN_SCRIPT=$(FLOW_SOURCE)/handoff_sdc.tcl \
	  HANDOFF_MODE=$* HANDOFF_SOURCE=$< HANDOFF_DEF=$(VIEW_LAYOUT) HANDOFF_SPEF=$(VIEW_SPEF) HANDOFF_OUT=$@.part
	mv $@.part $@

# the timing views are written from the constraints without the driving cell, which
# a model would otherwise count into every arc from an input
$(VIEW_DIR)/no_driver/%.sdc: $(VIEW_DIR)/%.sdc
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

# one session for each view, since with several corners loaded the fast view would take the
# slow corner's delays
.SECONDEXPANSION:
$(VIEW_LIBS): $(VIEW_DIR)/$(FLOW_TOP)_%.lib: $(VIEW_DIR)/no_driver/$(FLOW_TOP)_$$(word 1,$$(subst _, ,$$*)).sdc $(VIEW_SPEF) $(FLOW_SOURCE)/views.tcl
	$(call VIEW_RUN,$*) RUN_SCRIPT=$(FLOW_SOURCE)/views.tcl VIEW_NAME=$(FLOW_TOP)_$* \
	  VIEW_CORNER=$(word 2,$(subst _, ,$*)) VIEW_SDC=$< VIEW_SPEF=$(VIEW_SPEF) VIEW_OUT=$@.part
	mv $@.part $@

$(VIEW_LEF): $(VIEW_DONE) $(FLOW_SOURCE)/views.tcl
	mkdir -p $(@D)
	$(call VIEW_RUN,lef) RUN_SCRIPT=$(FLOW_SOURCE)/views.tcl VIEW_OUT=$@.part
	mv $@.part $@

$(VIEW_DIR)/$(FLOW_TOP).gds: $(VIEW_DONE)
	mkdir -p $(@D)
	cp $(VIEW_RESULTS)/6_final.gds $@

$(VIEW_DIR)/$(FLOW_TOP).v: $(VIEW_DONE)
	mkdir -p $(@D)
	cp $(VIEW_RESULTS)/6_final.v $@

# Gray buses at both corners on the shipped parasitics and the stand-alone func constraints.
# The report reads only the bounds between clocks, not the port budgets, so its copy of the SDC
# drops the reference pins. With them every filtered search took minutes, since the input
# arrivals then wait on the clock tree's.
$(VIEW_DIR)/gray_bus/func.sdc: $(VIEW_DIR)/$(FLOW_TOP)_func.sdc
	mkdir -p $(@D)
	sed 's/ -reference_pin \[get_pins {[^}]*}\]//' $< > $@
	! grep -q reference_pin $@

$(VIEW_DIR)/gray_bus_%.tsv: $(VIEW_SPEF) $(VIEW_DIR)/gray_bus/func.sdc $(FLOW_SOURCE)/gray_bus_report.tcl
	GRAY_CORNER=$* GRAY_DEF=$(VIEW_LAYOUT) GRAY_SPEF=$(VIEW_SPEF) GRAY_SDC=$(VIEW_DIR)/gray_bus/func.sdc \
	  GRAY_OUT=$@.part FLOW_HOME=$(FLOW_HOME) timeout $(VIEW_TIMEOUT) $(VIEW_TIMER) -exit -no_init -threads 1 \
	  $(FLOW_SOURCE)/gray_bus_report.tcl > $(VIEW_DIR)/gray_bus/$*.log 2>&1 || (tail -5 $(VIEW_DIR)/gray_bus/$*.log; exit 1)
	mv $@.part $@

$(VIEW_GRAY): $(VIEW_DIR)/gray_bus_ss.tsv $(VIEW_DIR)/gray_bus_ff.tsv $(FLOW_SOURCE)/gray_bus_report.py
	python3 $(FLOW_SOURCE)/gray_bus_report.py $(filter %.tsv,$^) > $@.part || (cat $@.part; exit 1)
	mv $@.part $@
	tail -3 $@

views: $(VIEW_DONE) $(VIEW_COMMITTED) $(VIEW_SPEF) $(VIEW_COPIES) $(VIEW_GRAY) views_check
	ls -l $(VIEW_DIR)

# read-back of the views in fresh timer sessions; VIEW_CHECK_EDIT names a sed script that is
# applied to the hand-off SDCs first, to show the check failing
VIEW_CHECK_DIR := $(VIEW_DIR)/check
VIEW_CHECK_EDIT ?=
VIEW_CHECK = timeout $(VIEW_TIMEOUT) $(ORFS) FLOW_VARIANT=$(VIEW_VARIANT) run NUM_CORES=$(VIEW_THREADS) OPENROAD_EXE=sta RUN_SCRIPT=$(FLOW_SOURCE)/views_check.tcl \
  RUN_LOG_NAME_STEM=views_check_$(1)_$(2) CHECK_NETLIST=$(VIEW_DIR)/$(FLOW_TOP).v CHECK_SPEF=$(VIEW_SPEF) \
  CHECK_CORNER=$(2) CHECK_SDC=$(VIEW_CHECK_DIR)/$(1).sdc CHECK_OUT=$(VIEW_CHECK_DIR)/$(1)_$(2) \
  CHECK_LIBERTY=$(VIEW_DIR)/$(FLOW_TOP)_$(1)_$(2).lib > $(VIEW_CHECK_DIR)/$(1)_$(2).log 2>&1

views_check: $(VIEW_COMMITTED) $(VIEW_SPEF) $(VIEW_DIR)/$(FLOW_TOP).v $(FLOW_SOURCE)/views_check.tcl $(FLOW_SOURCE)/views_check.py
	rm -rf $(VIEW_CHECK_DIR)
	mkdir -p $(VIEW_CHECK_DIR)
	for mode in $(VIEW_MODES); do \
	  $(if $(VIEW_CHECK_EDIT),sed -f $(abspath $(VIEW_CHECK_EDIT)),cat) $(VIEW_DIR)/$(FLOW_TOP)_$$mode.sdc > $(VIEW_CHECK_DIR)/$$mode.sdc || exit 1; \
	done
	$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(call VIEW_CHECK,$(mode),$(corner)) &)) wait
	python3 $(FLOW_SOURCE)/views_check.py --top $(FLOW_TOP) --lef $(VIEW_LEF) --work $(VIEW_CHECK_DIR) --kit $(FLOW_HOME)/platforms/asap7/lib \
	  $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),--run $(mode)_$(corner)))

# the read-back must fail on a shift SDC that holds scan_en at the port, as release 1.0 shipped it
VIEW_CASE_DIR := $(VIEW_DIR)/check_case
VIEW_CASE_EDIT := $(PROJECT)/tests/cases/views_sdc_scan_en_held.sed
views_check_case: $(VIEW_COMMITTED) $(VIEW_SPEF) $(VIEW_DIR)/$(FLOW_TOP).v $(VIEW_CASE_EDIT)
	if $(MAKE) --no-print-directory views_check VIEW_CHECK_EDIT=$(VIEW_CASE_EDIT) VIEW_CHECK_DIR=$(VIEW_CASE_DIR) \
	  > $(VIEW_CASE_DIR).log 2>&1; then cat $(VIEW_CASE_DIR).log; echo "views_check passed the SDC with scan_en held"; exit 1; fi
	grep -A 6 '^session' $(VIEW_CASE_DIR).log
	grep -qx 'set_case_analysis 1 \[get_ports scan_en\]' $(VIEW_CASE_DIR)/shift.sdc
	for corner in $(VIEW_CORNERS); do \
	  grep -E "^FAIL shift_$$corner: [1-9][0-9]* of [0-9]+ registers without a clock" $(VIEW_CASE_DIR).log || exit 1; \
	done
	! grep -E '^FAIL func_' $(VIEW_CASE_DIR).log
	echo "views_check failed the SDC with scan_en held, as it must"

# committed copies of the views that the sign-off rebuilt check compares
views_copy: $(VIEW_COMMITTED)
	mkdir -p $(PROJECT)/views
	cp $(VIEW_COMMITTED) $(PROJECT)/views/

# the Liberty views against the flat layout
include $(FLOW_SOURCE)/model_check.mk
