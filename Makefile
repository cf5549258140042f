# Balsamroot-TRN
.DEFAULT_GOAL := all
SHELL := /bin/bash
SIGNOFF ?= signoff
CONFIG := signoff/balsamroot.toml

include tools/tools.mk
include flow/flow.mk
include model/model.mk
include model/murphi/model.mk
include tools/sim.mk

.PHONY: all ci ci-function ci-early ci-floorplan signoff lock

all: place

lock:
	$(SIGNOFF) lock

# the checks that CI runs at every landing
ci: ci-function place ci-floorplan ci-early

ci-function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants --out build/ci/function

ci-floorplan: place
	python3 flow/check_floorplan.py $(FLOW_BUILD)/$(FLOW_TOP)_placed.def flow/config.mk $(FLOW_BUILD)/floorplan/outline.mk

ci-early: place
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_BUILD)/$(FLOW_TOP)_placed.def --out build/ci/early

# the whole sign-off run, after the layout
signoff:
	$(SIGNOFF) run $(CONFIG) --out build/signoff/full
