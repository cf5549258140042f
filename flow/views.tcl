# timing view of one mode at one corner, in a session with that corner alone, or the abstract with VIEW_CORNER unset
if {[info exists ::env(VIEW_CORNER)]} {
  set libraries [expr {$::env(VIEW_CORNER) eq "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}]
  foreach lib $libraries {
    read_liberty $lib
  }
}
read_db $::env(RESULTS_DIR)/6_final.odb

if {[info exists ::env(VIEW_CORNER)]} {
  # the model's arcs start at the ports, so the constraints carry no driving cell and no source latency
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC)
  read_spef $::env(RESULTS_DIR)/6_final.spef
  set_propagated_clock [all_clocks]
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name $::env(VIEW_NAME) $::env(VIEW_DIR)/$::env(VIEW_NAME).lib
} else {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
}
