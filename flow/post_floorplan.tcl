source $::env(FLOW_DIR)/scan_swap.tcl
source $::env(FLOW_DIR)/regions.tcl
