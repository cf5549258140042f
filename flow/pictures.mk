# pictures of the routed layout for the README and the specification
# make -f flow/pictures.mk pictures PICTURES_DEF=.../6_final.def

PICTURES_SOURCE := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PICTURES_DEF ?= build/flow/results/asap7/balsamroot/base/6_final.def
PICTURES_PYTHON ?= python3
PICTURES_SCRIPTS := $(PICTURES_SOURCE)/flow/layout_pictures.py $(PICTURES_SOURCE)/flow/floorplan.py

.PHONY: pictures

pictures: $(PICTURES_SOURCE)/doc/layout_placement.png $(PICTURES_SOURCE)/doc/floorplan.png

$(PICTURES_SOURCE)/doc/layout_placement.png: $(PICTURES_DEF) $(PICTURES_SCRIPTS)
	$(PICTURES_PYTHON) $(PICTURES_SOURCE)/flow/layout_pictures.py placement $< $@ --width 1600

$(PICTURES_SOURCE)/doc/floorplan.png: $(PICTURES_DEF) $(PICTURES_SCRIPTS)
	$(PICTURES_PYTHON) $(PICTURES_SOURCE)/flow/layout_pictures.py floorplan $< $@ --width 1800
