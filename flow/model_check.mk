# the block's Liberty views of func and shift at SS and FF against the flat layout's sign-off timing
MODEL_CHECK_DIR ?= $(PROJECT)/build/model_check
MODEL_TIMER ?= sta
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 1800
MODEL_MODES ?= func shift
MODEL_SDC = $(VIEW_DIR)/$(FLOW_TOP)_$(1).sdc
MODEL_LIB_SS = $(VIEW_DIR)/$(FLOW_TOP)_$(1)_slow.lib
MODEL_LIB_FF = $(VIEW_DIR)/$(FLOW_TOP)_$(1)_fast.lib
MODEL_FLAT ?= $(abspath $(SIGNOFF_OUT))/timing
MODEL_TOLERANCE ?= 5

# the hand-off SDC names the corners as the flow does
MODEL_CORNER_SS := slow
MODEL_CORNER_FF := fast

# the wrapper drives the ports with the constraints' driving cell, and the constraints derate the SRAMs
MODEL_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
MODEL_CELLS_SS := $(MODEL_NLDM)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
MODEL_CELLS_FF := $(MODEL_NLDM)/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz
MODEL_MACROS := $(MODEL_NLDM)/fakeram_256x128.lib $(MODEL_NLDM)/fakeram7_64x256.lib

# $(call model_corner,MODE,CORNER,LIBRARY,OUTPUT): time the wrapped view and compare it, as one shell command
define model_corner
rm -f $(4)_wrapper.v $(4).tsv $(4).log $(4).rpt && \
python3 $(FLOW_SOURCE)/model_check.py wrapper $(3) $(4)_wrapper.v --cell $(FLOW_TOP) --top $(FLOW_TOP)_wrapper && \
{ CELL_LIBS='$(MODEL_CELLS_$(2)) $(MODEL_MACROS)' MODEL_LIB=$(3) MODEL_CORNER=$(MODEL_CORNER_$(2)) MODEL_SDC=$(call MODEL_SDC,$(1)) \
  WRAPPER_NETLIST=$(4)_wrapper.v WRAPPER_TOP=$(FLOW_TOP)_wrapper MODEL_SLACKS=$(4).tsv \
  timeout $(MODEL_TIMEOUT) $(MODEL_TIMER) -no_init -no_splash -exit -threads $(MODEL_THREADS) $(FLOW_SOURCE)/model_check.tcl \
  > $(4).log 2>&1 || { tail -5 $(4).log; false; }; } && \
! grep -i '^error' $(4).log && \
python3 $(FLOW_SOURCE)/model_check.py compare --flat $(MODEL_FLAT)/$(1)/$(2)/sta.tsv --model $(4).tsv \
  --mode $(1) --label '$(1) $(2) $(notdir $(3))' --tolerance $(MODEL_TOLERANCE) > $(4).rpt; \
status=$$?; cat $(4).rpt 2>/dev/null; exit $$status
endef

.PHONY: model_check model_check_case

# every mode and corner is reported before any failure counts
model_check:
	mkdir -p $(MODEL_CHECK_DIR)
	status=0; \
	$(foreach mode,$(MODEL_MODES),$(foreach corner,SS FF, \
	( $(call model_corner,$(mode),$(corner),$(call MODEL_LIB_$(corner),$(mode)),$(MODEL_CHECK_DIR)/$(mode)_$(corner)) ) || status=1;)) \
	exit $$status

# the slow func view with the setup arc of ctl_rd_ready taken out must fail the check
MODEL_CASE := $(MODEL_CHECK_DIR)/case/$(FLOW_TOP)_func_slow_arc_removed
model_check_case:
	mkdir -p $(dir $(MODEL_CASE))
	python3 $(PROJECT)/tests/cases/model_view_arc_removed.py $(call MODEL_LIB_SS,func) $(MODEL_CASE).lib ctl_rd_ready setup_rising
	if ( $(call model_corner,func,SS,$(MODEL_CASE).lib,$(MODEL_CASE)) ); then \
	  echo "model_check passed a view with an arc removed"; exit 1; fi
	grep -q '^ctl_rd_ready setup: timed in the flat report, no path in the model FAIL$$' $(MODEL_CASE).rpt
	echo "model_check failed the view with an arc removed, as it must"

# one input's hold path in the flat layout, from the driving cell and from ideal ramps, with the early
# arrivals of the hand-off SDC's and sign-off's reference pins:
# make model_check_port MODEL_PORT=lane15_vld MODEL_PORT_MODE=shift MODEL_PORT_CORNER=FF
MODEL_PORT ?= lane15_vld
MODEL_PORT_MODE ?= shift
MODEL_PORT_CORNER ?= FF
MODEL_PORT_CLOCK ?= ck_scan
MODEL_PORT_RAMPS ?= 10 40 20 40 10 0
MODEL_PORT_DIR = $(MODEL_CHECK_DIR)/port/$(MODEL_PORT_MODE)_$(MODEL_PORT_CORNER)_$(MODEL_PORT)
MODEL_PORT_RUN = PORT_NAME='$(MODEL_PORT)' PORT_CLOCK=$(MODEL_PORT_CLOCK) PORT_CORNER=$(MODEL_PORT_CORNER) PORT_SDC=$(call MODEL_SDC,$(MODEL_PORT_MODE)) \
  PORT_NETLIST=$(VIEW_DIR)/$(FLOW_TOP).v PORT_SPEF=$(VIEW_SPEF) FLOW_HOME=$(FLOW_HOME) PORT_REFERENCES="$$references" \
  timeout $(MODEL_TIMEOUT) $(MODEL_TIMER) -no_init -no_splash -exit -threads $(MODEL_THREADS) $(FLOW_SOURCE)/port_hold.tcl

.PHONY: model_check_port
model_check_port:
	mkdir -p $(MODEL_PORT_DIR)
	references="$$(sed -n 's/.*-clock $(MODEL_PORT_CLOCK) -reference_pin \[get_pins {\([^}]*\)}\].*/\1/p' $(call MODEL_SDC,$(MODEL_PORT_MODE)) | sort -u) \
	  $$(awk -F'\t' '$$1 == "reference" && $$2 == "$(MODEL_PORT_CLOCK)" {print $$3}' $(MODEL_FLAT)/$(MODEL_PORT_MODE)/$(MODEL_PORT_CORNER)/sta.tsv)"; \
	[ $$(echo $$references | wc -w) -eq 2 ] || { echo "model_check_port: expected two reference pins, found: $$references"; exit 1; }; \
	$(MODEL_PORT_RUN) > $(MODEL_PORT_DIR)/driven.log 2>&1 || { tail -5 $(MODEL_PORT_DIR)/driven.log; exit 1; }; \
	PORT_RAMPS='$(MODEL_PORT_RAMPS)' $(MODEL_PORT_RUN) > $(MODEL_PORT_DIR)/ramps.log 2>&1 || { tail -5 $(MODEL_PORT_DIR)/ramps.log; exit 1; }
	! grep -i '^error' $(MODEL_PORT_DIR)/driven.log $(MODEL_PORT_DIR)/ramps.log
	grep -hE '^===|slack|data arrival|library hold|clock reconvergence|/CLK ' $(MODEL_PORT_DIR)/driven.log $(MODEL_PORT_DIR)/ramps.log
