# Timing repair on the global routes can leave a weak inverter of its own on a net with many
# loads, which extraction then finds over the slew limit, so slew and load are repaired once
# more on the routes, after it.
global_route -start_incremental
estimate_parasitics -global_routing
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
