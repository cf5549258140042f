# clock arrivals of the final layout at the slow corner, from its extracted parasitics
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/clock_report.tcl
