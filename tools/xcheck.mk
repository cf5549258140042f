# Four-state run of the bench in tests/xcheck: no control output may be unknown after reset.
# make -f tools/xcheck.mk xcheck

include $(dir $(lastword $(MAKEFILE_LIST)))tools.mk

XCHECK_DIR ?= build/own_checks/xcheck
XCHECK_THREADS ?= 2
XCHECK_TIMEOUT ?= 900
XCHECK_RTL ?= $(wildcard rtl/*.sv) $(wildcard tb/models/*.sv)

.PHONY: xcheck

# the kit cells that the RTL instantiates take their models from tb/models
xcheck:
	@mkdir -p $(XCHECK_DIR)/cache
	@status=0; \
	timeout $(XCHECK_TIMEOUT) $(SIM_EXE) sim --top xcheck_tb --timescale 1ns/1ps --threads 1 \
	  --build-threads $(XCHECK_THREADS) --cache $(XCHECK_DIR)/cache --seed 1 \
	  tests/xcheck/xcheck_tb.sv $(XCHECK_RTL) > $(XCHECK_DIR)/xcheck.log 2>&1 || status=$$?; \
	grep -E '^(resets|cycle|ctl_ready|XCHECK)' $(XCHECK_DIR)/xcheck.log || true; \
	if [ $$status -ne 0 ] || ! grep -q '^XCHECK PASS' $(XCHECK_DIR)/xcheck.log; then \
	  grep -q '^XCHECK' $(XCHECK_DIR)/xcheck.log || tail -n 20 $(XCHECK_DIR)/xcheck.log; \
	  echo "XCHECK FAIL (exit $$status), see $(XCHECK_DIR)/xcheck.log"; \
	  exit 1; \
	fi
