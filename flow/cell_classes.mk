# cells that the flow added after synthesis, by class; this needs the names of flow.mk, so it is
# included after it
CELL_CLASSES_DIR ?= $(PROJECT)/build/cell_classes
CELL_CLASSES_THREADS ?= 2
CELL_CLASSES_STAGES := 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn \
  3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp \
  4_1_cts 5_1_grt 5_2_route 5_3_fillcell 5_4_eco
CELL_CLASSES_LISTS := $(foreach stage,$(CELL_CLASSES_STAGES),$(CELL_CLASSES_DIR)/stages/$(stage).txt)

.PHONY: cell_classes

# cell names of each stage database
$(CELL_CLASSES_DIR)/stages/%.txt: FLOW_THREADS = $(CELL_CLASSES_THREADS)
$(CELL_CLASSES_DIR)/stages/%.txt: $(ORFS_RESULTS)/%.odb $(FLOW_SOURCE)/stage_cells.tcl
	@mkdir -p $(@D)
	STAGE_ODB=$< STAGE_CELLS=$@.part $(PNR_CMD) $(FLOW_SOURCE)/stage_cells.tcl > $(@:.txt=.log) 2>&1 || (tail -5 $(@:.txt=.log); exit 1)
	mv $@.part $@

# The synthesized netlist is the copy that the flow started from, since a later synthesis may not
# have been laid out yet.
cell_classes: $(CELL_CLASSES_LISTS)
	python3 $(FLOW_SOURCE)/cell_classes.py --synth $(ORFS_RESULTS)/1_2_yosys.v --netlist $(ORFS_RESULTS)/6_final.v \
	  --cts-log $(ORFS_LOGS)/4_1_cts.log --hold-message '$(PNR_HOLD_MESSAGE)' --platform $(FLOW_HOME)/platforms/asap7 --out $(CELL_CLASSES_DIR) \
	  $(foreach stage,$(CELL_CLASSES_STAGES),--stage $(stage)=$(CELL_CLASSES_DIR)/stages/$(stage).txt)
