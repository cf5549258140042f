source $::env(FLOW_DIR)/lane_groups.tcl
adopt_lane_cells
