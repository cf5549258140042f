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

.PHONY: gray_bus scan_shift layout_figures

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

scan_shift:
	@SCAN_THREADS=$(OWN_CHECKS_THREADS) bash $(OWN_CHECKS_SOURCE)/tests/scan/run_scan.sh \
	  $(if $(LAYOUT_NETLIST),--netlist $(LAYOUT_NETLIST),--def $(LAYOUT_DEF)) \
	  $(if $(SCAN_STITCHING),--stitching $(SCAN_STITCHING)) --work $(OWN_CHECKS_DIR)/scan_shift

layout_figures:
	@python3 $(OWN_CHECKS_SOURCE)/flow/layout_figures.py $(LAYOUT_DEF) $(LAYOUT_SETTINGS)
