# hand-off views of the final layout
VIEW_DIR ?= $(FLOW_BUILD)/views
VIEW_MODES := func shift
VIEW_LIBS := $(foreach mode,$(VIEW_MODES),$(foreach corner,slow fast,$(VIEW_DIR)/$(FLOW_TOP)_$(mode)_$(corner).lib))

.PHONY: views

# the timing views are written from the constraints without the driving cell, which
# a model would otherwise count into every arc from an input
$(VIEW_DIR)/%_no_driver.sdc: $(PROJECT)/constraints/%.sdc
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

# one session for each view, since with several corners loaded the fast view would take the
# slow corner's delays
.SECONDEXPANSION:
$(VIEW_LIBS): $(VIEW_DIR)/$(FLOW_TOP)_%.lib: $(FINAL_DONE) $(VIEW_DIR)/$$(word 1,$$(subst _, ,$$*))_no_driver.sdc $(FLOW_SOURCE)/views.tcl
	$(ORFS) run RUN_SCRIPT=$(FLOW_SOURCE)/views.tcl RUN_LOG_NAME_STEM=views_$* VIEW_NAME=$(FLOW_TOP)_$* \
	  VIEW_CORNER=$(word 2,$(subst _, ,$*)) VIEW_DIR=$(VIEW_DIR) VIEW_SDC=$(VIEW_DIR)/$(word 1,$(subst _, ,$*))_no_driver.sdc

$(VIEW_DIR)/$(FLOW_TOP).lef: $(FINAL_DONE) $(FLOW_SOURCE)/views.tcl
	mkdir -p $(@D)
	$(ORFS) run RUN_SCRIPT=$(FLOW_SOURCE)/views.tcl RUN_LOG_NAME_STEM=views_lef VIEW_DIR=$(VIEW_DIR)

views: final $(VIEW_LIBS) $(VIEW_DIR)/$(FLOW_TOP).lef
	cp $(FINAL_GDS) $(VIEW_DIR)/$(FLOW_TOP).gds
	cp $(ORFS_RESULTS)/6_final.v $(VIEW_DIR)/$(FLOW_TOP).v
	cp $(ORFS_RESULTS)/6_final.spef $(VIEW_DIR)/$(FLOW_TOP).spef
	cp $(PROJECT)/constraints/func.sdc $(PROJECT)/constraints/shift.sdc $(VIEW_DIR)/
	ls $(VIEW_DIR)
