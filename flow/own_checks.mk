# The project's own checks on a layout, beside the sign-off command.
# make -f flow/own_checks.mk gray_bus scan_shift layout_figures
# make -f flow/own_checks.mk gray_bus LAYOUT_DEF=.../6_final.def LAYOUT_SPEF=.../6_final.spef
# make -f flow/own_checks.mk scan_shift LAYOUT_NETLIST=.../6_final.v

OWN_CHECKS_SOURCE := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
OWN_CHECKS_DIR ?= build/own_checks

# the layout under test; the placed design until the routed one is given
LAYOUT_DEF ?= build/flow/balsamroot_placed.def
LAYOUT_NETLIST ?=
LAYOUT_SPEF ?=
LAYOUT_SETTINGS ?= flow/config.mk build/flow/floorplan/outline.mk
SCAN_STITCHING ?= build/flow/results/asap7/balsamroot/base/scan_chains.txt
OWN_CHECKS_THREADS ?= 4

.PHONY: gray_bus scan_shift scan_shift_enable_case func_scan_enable_case layout_figures

# both corners side by side, one thread each; a run that stops early leaves its table without its end line
GRAY_DIR := $(OWN_CHECKS_DIR)/gray_bus
GRAY_TIMEOUT ?= 1200
GRAY_RUN = GRAY_CORNER=$(1) GRAY_DEF=$(LAYOUT_DEF) GRAY_NETLIST=$(LAYOUT_NETLIST) GRAY_SPEF=$(LAYOUT_SPEF) \
  GRAY_OUT=$(GRAY_DIR)/$(1).tsv timeout $(GRAY_TIMEOUT) openroad -exit -no_init -threads 1 \
  $(OWN_CHECKS_SOURCE)/flow/gray_bus_report.tcl > $(GRAY_DIR)/$(1).log 2>&1

gray_bus:
	@mkdir -p $(GRAY_DIR)
	@rm -f $(GRAY_DIR)/ss.tsv $(GRAY_DIR)/ff.tsv
	@slow=0; fast=0; \
	$(call GRAY_RUN,ss) & slow_run=$$!; \
	$(call GRAY_RUN,ff) & fast_run=$$!; \
	wait $$slow_run || slow=$$?; \
	wait $$fast_run || fast=$$?; \
	for corner in ss ff; do grep -E '^(Error|\[ERROR)' $(GRAY_DIR)/$$corner.log || true; done; \
	status=0; \
	python3 $(OWN_CHECKS_SOURCE)/flow/gray_bus_report.py $(GRAY_DIR)/ss.tsv $(GRAY_DIR)/ff.tsv > $(GRAY_DIR)/report.txt || status=1; \
	cat $(GRAY_DIR)/report.txt; \
	if [ $$slow -ne 0 ] || [ $$fast -ne 0 ]; then echo "FAIL gray buses: timing runs ended with $$slow (ss) and $$fast (ff)"; status=1; fi; \
	exit $$status

# the report must fail on lane 7's write pointer, whose bits spread over the limit only through one
# capture clock pin moved 200 ps later, and on nothing else
GRAY_CASE_DIR := $(OWN_CHECKS_DIR)/gray_bus_skew_case
GRAY_CASE := $(OWN_CHECKS_SOURCE)/tests/cases/gray_bus_capture_clock_moved
GRAY_CASE_MISS := FAIL ss: lane 7 write pointer spreads over [0-9.]* ps with clock skew
.PHONY: gray_bus_skew_case
gray_bus_skew_case:
	@mkdir -p $(GRAY_CASE_DIR)
	@if python3 $(OWN_CHECKS_SOURCE)/flow/gray_bus_report.py $(GRAY_CASE)_ss.tsv $(GRAY_CASE)_ff.tsv > $(GRAY_CASE_DIR)/report.txt; then \
	  cat $(GRAY_CASE_DIR)/report.txt; echo "gray_bus passed with a capture clock moved 200 ps"; exit 1; fi
	@grep -x '$(GRAY_CASE_MISS)' $(GRAY_CASE_DIR)/report.txt
	@! grep '^FAIL' $(GRAY_CASE_DIR)/report.txt | grep -v -x -e '$(GRAY_CASE_MISS)' -e 'FAIL gray buses: .*'
	@echo "gray_bus failed on the spread with clock skew alone, as it must"

scan_shift:
	@SCAN_THREADS=$(OWN_CHECKS_THREADS) bash $(OWN_CHECKS_SOURCE)/tests/scan/run_scan.sh \
	  $(if $(LAYOUT_NETLIST),--netlist $(LAYOUT_NETLIST),--def $(LAYOUT_DEF)) \
	  $(if $(SCAN_STITCHING),--stitching $(SCAN_STITCHING)) --work $(OWN_CHECKS_DIR)/scan_shift

# the shift bench must stop on its scan_en assertion when scan_en is low at one shift edge
SCAN_CASE_DIR := $(OWN_CHECKS_DIR)/scan_shift_enable_case
scan_shift_enable_case:
	@mkdir -p $(SCAN_CASE_DIR)
	@if SCAN_THREADS=$(OWN_CHECKS_THREADS) bash $(OWN_CHECKS_SOURCE)/tests/scan/run_scan.sh \
	  $(if $(LAYOUT_NETLIST),--netlist $(LAYOUT_NETLIST),--def $(LAYOUT_DEF)) \
	  $(if $(SCAN_STITCHING),--stitching $(SCAN_STITCHING)) --plusarg +scan_en_drop=700 --work $(SCAN_CASE_DIR) \
	  > $(SCAN_CASE_DIR).log 2>&1; then cat $(SCAN_CASE_DIR).log; echo "scan_shift passed with scan_en low at a shift edge"; exit 1; fi
	@grep '^SCAN FAIL' $(SCAN_CASE_DIR).log
	@grep 'Assertion failed in scan_tb.shift_enable: scan_en low at a shift edge' $(SCAN_CASE_DIR)/scan.log
	@echo "scan_shift failed on its scan_en assertion, as it must"

# the RTL top's assertion must fire when scan_en is high for one ck_core cycle with scan_mode low
FUNC_CASE_DIR := $(OWN_CHECKS_DIR)/func_scan_enable_case
FUNC_CASE_RTL := $(wildcard $(OWN_CHECKS_SOURCE)/rtl/*.sv) $(wildcard $(OWN_CHECKS_SOURCE)/tb/models/*.sv)
func_scan_enable_case:
	@mkdir -p $(FUNC_CASE_DIR)
	@rm -rf $(FUNC_CASE_DIR)/obj
	@timeout 1800 verilator --binary --timing -j $(OWN_CHECKS_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module func_scan_enable_high -Mdir $(FUNC_CASE_DIR)/obj $(OWN_CHECKS_SOURCE)/tests/cases/func_scan_enable_high.sv \
	  $(FUNC_CASE_RTL) > $(FUNC_CASE_DIR)/build.log 2>&1 || { tail -n 20 $(FUNC_CASE_DIR)/build.log; exit 1; }
	@if timeout 300 $(FUNC_CASE_DIR)/obj/Vfunc_scan_enable_high > $(FUNC_CASE_DIR)/run.log 2>&1; then \
	  cat $(FUNC_CASE_DIR)/run.log; echo "the case ran to its end with scan_en high in function"; exit 1; fi
	@grep 'scan_en raised' $(FUNC_CASE_DIR)/run.log
	@grep 'Assertion failed in func_scan_enable_high.dut.scan_enable_low: scan_en high' $(FUNC_CASE_DIR)/run.log
	@! grep -q '^CASE END' $(FUNC_CASE_DIR)/run.log
	@echo "the RTL top failed its scan_en assertion in function, as it must"

layout_figures:
	@python3 $(OWN_CHECKS_SOURCE)/flow/layout_figures.py $(LAYOUT_DEF) $(LAYOUT_SETTINGS)
