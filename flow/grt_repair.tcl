# Timing repair on the global routes can leave a weak inverter of its own on a net with many
# loads, which extraction then finds over the slew limit, so slew and load are repaired once
# more on the routes, after it.
global_route -start_incremental
estimate_parasitics -global_routing
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
source $::env(FLOW_DIR)/lane_groups.tcl
adopt_lane_cells
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_repair.rpt
# The incremental updates route only the repaired nets around the others, and left one gcell over
# capacity at the pin edge of map 7 (run 031), where a full route of the repaired design had none.
# The router keeps the earlier route's markers in its report (GRT-1279), so the overflow gate reads
# the last route's own table in the log.
global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
