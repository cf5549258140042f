# hand-off views of the final layout
VIEW_DIR ?= $(FLOW_BUILD)/views
VIEW_SDC := $(VIEW_DIR)/func_no_driver.sdc

.PHONY: views

# the timing views are written from the constraints without the driving cell, which
# a model would otherwise count into every arc from an input
$(VIEW_SDC): $(FLOW_SDC)
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(VIEW_DIR)/$(FLOW_TOP)_slow.lib $(VIEW_DIR)/$(FLOW_TOP)_fast.lib: $(VIEW_DIR)/$(FLOW_TOP)_%.lib: $(FINAL_DONE) $(VIEW_SDC) $(FLOW_SOURCE)/views.tcl
	$(ORFS) run RUN_SCRIPT=$(FLOW_SOURCE)/views.tcl VIEW_CORNER=$* VIEW_DIR=$(VIEW_DIR) VIEW_SDC=$(VIEW_SDC)

$(VIEW_DIR)/$(FLOW_TOP).lef: $(FINAL_DONE) $(FLOW_SOURCE)/views.tcl
	mkdir -p $(@D)
	$(ORFS) run RUN_SCRIPT=$(FLOW_SOURCE)/views.tcl VIEW_DIR=$(VIEW_DIR)

views: final $(VIEW_DIR)/$(FLOW_TOP)_slow.lib $(VIEW_DIR)/$(FLOW_TOP)_fast.lib $(VIEW_DIR)/$(FLOW_TOP).lef
	cp $(FINAL_GDS) $(VIEW_DIR)/$(FLOW_TOP).gds
	cp $(ORFS_RESULTS)/6_final.v $(VIEW_DIR)/$(FLOW_TOP).v
	cp $(ORFS_RESULTS)/6_final.spef $(VIEW_DIR)/$(FLOW_TOP).spef
	cp $(PROJECT)/constraints/func.sdc $(PROJECT)/constraints/shift.sdc $(VIEW_DIR)/
	ls $(VIEW_DIR)
