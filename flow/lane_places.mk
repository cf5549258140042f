# where each lane receiver's registers lie in the final layout
LANE_PLACES_DEF ?= $(FINAL_DEF)
LANE_PLACES_DIR ?= $(PROJECT)/build/lane_places

.PHONY: lane_places lane_places_case

lane_places: $(LANE_PLACES_DEF) $(FLOW_SOURCE)/lane_places.py
	mkdir -p $(LANE_PLACES_DIR)
	python3 $(FLOW_SOURCE)/lane_places.py $(LANE_PLACES_DEF) --out $(LANE_PLACES_DIR)/lanes.txt

# the report must refuse a lane register that it has no group for
lane_places_case: $(LANE_PLACES_DEF) $(FLOW_SOURCE)/lane_places.py
	mkdir -p $(LANE_PLACES_DIR)/case
	sed -f $(PROJECT)/tests/cases/lane_places_unknown_register.sed $(LANE_PLACES_DEF) > $(LANE_PLACES_DIR)/case/unknown_register.def
	grep -q 'u_lane_receiver\.lap_flag' $(LANE_PLACES_DIR)/case/unknown_register.def
	! python3 $(FLOW_SOURCE)/lane_places.py $(LANE_PLACES_DIR)/case/unknown_register.def 2> $(LANE_PLACES_DIR)/case/unknown_register.log
	cat $(LANE_PLACES_DIR)/case/unknown_register.log
	grep -q 'register in no group: lane 7 lap_flag' $(LANE_PLACES_DIR)/case/unknown_register.log
	echo "lane_places refused the unknown register, as it must"
