# The repairs on the global routes, in the stock step's order (SKIP_INCREMENTAL_REPAIR is set, so
# that the lane capture inputs can be kept out of the timing repair): slew and load, then setup and
# hold, each followed by legalization and an incremental route of the nets it changed.
repair_design_helper
source $::env(FLOW_DIR)/lane_groups.tcl
adopt_lane_cells
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt
estimate_parasitics -global_routing
# The hold repair keeps slack in hand at ends that already meet its margin, and on the tree
# stage's database it put a buffer on 8 lane capture inputs that read 82 to 87 ps of hold at FF
# on these routes (run 063). The shallow lane trees give every lane capture its hold (Clock
# structure), so the nets from the lane pins through their input buffers to the capture
# registers are kept out of this repair, and sign-off's timing judges them. Kept from the buffer's
# output net alone, the repair put its buffer ahead of the input buffer instead (run 066).
proc lane_capture_path_nets {inst} {
  set nets {}
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    lappend nets $net
    if {[llength [$net getBTerms]]} {
      break
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  return $nets
}
set lane_capture_nets {}
set lane_capture_registers 0
set lane_capture_pins 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {\.capture_(data|valid)\M} [$inst getName]]} {
    incr lane_capture_registers
    set nets [lane_capture_path_nets $inst]
    if {[llength [[lindex $nets end] getBTerms]]} {
      incr lane_capture_pins
    }
    foreach net $nets {
      if {![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend lane_capture_nets $net
      }
    }
  }
}
# each data capture register reaches its pin through buffers; a valid capture has a gate between
if {$lane_capture_registers < 20 || $lane_capture_pins < $lane_capture_registers - 20} {
  error "global route repair: $lane_capture_pins of $lane_capture_registers lane capture registers reach their pin through buffers"
}
puts "global route repair: [llength $lane_capture_nets] nets from $lane_capture_pins pins to $lane_capture_registers lane capture registers kept out of the timing repair"
repair_timing_helper
foreach net $lane_capture_nets {
  $net setDoNotTouch 0
}
adopt_lane_cells
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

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
