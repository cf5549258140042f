source $::env(FLOW_DIR)/lane_groups.tcl
set block [ord::get_db_block]

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

# the trunk tap above a clock net, through the tree's buffers
proc tap_above {net} {
  for {set level 0} {$level < 12} {incr level} {
    if {[string match trunk_tap_*_clock [$net getName]]} { return [$net getName] }
    set inst [driver_inst $net]
    if {$inst eq "NULL" || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} { return "" }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# leaf nets of the core register trees: driven by a tree buffer below a tap, read by flops alone
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [driver_inst $net]
  if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} continue
  set flops 1
  set readers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr readers
    if {[[$iterm getMTerm] getName] ne "CLK" || [[$iterm getInst] findITerm GCLK] ne "NULL"} { set flops 0 }
  }
  if {!$flops || $readers == 0 || [tap_above $net] eq ""} continue
  set box [$driver getBBox]
  lappend leaves [list $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# each SRAM clock pin joins the register tree in its column, at its nearest leaf for now
foreach iterm $::sram_clock_pins {
  lassign [pin_centre $iterm] x y
  set best {}
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} { set best [list $net $distance] }
  }
  if {$best eq ""} { error "clock trees: no register leaf for [[$iterm getInst] getName]" }
  $iterm connect [lindex $best 0]
}

# registers whose data input a controller input port reaches through buffers alone
proc input_registers {} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || ![string match ctl_* [$bterm getName]]} continue
    set nets [list [$bterm getNet]]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^BUF} [[$inst getMaster] getName]]} {
          lappend nets [[$inst findITerm Y] getNet]
        } elseif {[$inst findITerm CLK] ne "NULL" && [$inst findITerm GCLK] eq "NULL" && [[$iterm getMTerm] getName] eq "D"} {
          lappend found [$inst findITerm CLK]
        }
      }
    }
  }
  return [lsort -unique $found]
}

proc net_arrival {net} {
  get_property [get_pins "[[driver_inst $net] getName]/Y"] arrival_max_rise
}

# Moves clock pins up their tree, a leaf at a time, to the net from which they arrive nearest the
# target. With a buffer of their own their arrival is one buffer step later.
proc hang_early {pins target step prefix} {
  set block [ord::get_db_block]
  set by_leaf {}
  foreach pin $pins {
    dict lappend by_leaf [[$pin getNet] getName] $pin
  }
  set moved 0
  dict for {leaf_name group} $by_leaf {
    set net [$block findNet $leaf_name]
    set chosen NULL
    set error [expr {abs([net_arrival $net] - $target)}]
    while {![string match trunk_tap_*_clock [$net getName]]} {
      set driver [driver_inst $net]
      if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} break
      set net [[$driver findITerm A] getNet]
      set arrival [expr {[net_arrival $net] + $step}]
      if {abs($arrival - $target) < $error} {
        set chosen $net
        set error [expr {abs($arrival - $target)}]
      }
      if {$arrival < $target} break
    }
    if {$chosen eq "NULL"} continue
    if {$step > 0} {
      lassign [pin_centre [lindex $group 0]] x y
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(LANE_LEAF_MASTER)] ${prefix}_$moved]
      $buffer setLocation [expr {int($x)}] [expr {int($y)}]
      $buffer setPlacementStatus PLACED
      set output [odb::dbNet_create $block ${prefix}_${moved}_clock]
      $output setSigType CLOCK
      [$buffer findITerm Y] connect $output
      [$buffer findITerm A] connect $chosen
      set chosen $output
    }
    foreach pin $group {
      $pin disconnect
      $pin connect $chosen
    }
    incr moved
  }
  return $moved
}

# The tap trees are built one at a time, and the taps with clock gates come out deepest. Each
# shallower tap gets delay buffers ahead of it, in steps of CLOCK_TAP_STEP, up to CLOCK_TAP_MARGIN
# short of the deepest. The estimate here puts the gated taps later than extraction does, so
# padding them level overshot on the routed layout.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set latest {}
foreach pin [all_registers -clock ck_core -clock_pins] {
  dict set latest [get_full_name $pin] [get_property $pin arrival_max_rise]
}

proc tree_sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)} $master] || [$inst findITerm GCLK] ne "NULL"} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend found {*}[tree_sinks [$output getNet]] }
      }
    } else {
      lappend found "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"
    }
  }
  return $found
}

set depth {}
for {set pair 0} {$pair < 10} {incr pair} {
  set arrivals [lmap pin [tree_sinks [$block findNet trunk_tap_${pair}_clock]] {
    expr {[dict exists $latest $pin] ? [dict get $latest $pin] : -1}
  }]
  dict set depth $pair [tcl::mathfunc::max {*}$arrivals]
}
set deepest [tcl::mathfunc::max {*}[dict values $depth]]
set step $::env(CLOCK_TAP_STEP)
dict for {pair late} $depth {
  set count [expr {max(0, int(($deepest - $::env(CLOCK_TAP_MARGIN) - $late) / $step + 0.5))}]
  set tap [$block findInst trunk_tap_$pair]
  lassign [$tap getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set input [[$tap findITerm A] getNet]
    set delay [make_buffer trunk_delay_${pair}_$index BUFx4_ASAP7_75t_SL $x $y]
    [$tap findITerm A] disconnect
    [$delay findITerm A] connect $input
    [$tap findITerm A] connect [output_net $delay]
  }
  puts [format "clock trees: tap %d ends at %.1f ps, %d delay buffers" $pair $late $count]
}
adopt_lane_cells
detailed_placement

# The SRAM inputs need about 50 ps of hold, and the registers that capture controller inputs
# hold against a minimum input delay of 0 from the tree's mean arrival. Both take their clock
# earlier than the mean, by SRAM_CLOCK_ADVANCE and CONTROLLER_INPUT_ADVANCE, which spares most of
# their hold buffers and stays inside the tree's skew. The taps are level by now.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set register_arrivals [lmap pin [all_registers -clock ck_core -clock_pins] { get_property $pin arrival_max_rise }]
set mean_arrival [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
set moved [hang_early $::sram_clock_pins [expr {$mean_arrival - $::env(SRAM_CLOCK_ADVANCE)}] 0 sram_leaf]
puts [format "clock trees: %d of %d SRAM clock pins moved up their tree, mean register arrival %.1f ps" \
  $moved [llength $::sram_clock_pins] $mean_arrival]
set input_pins [input_registers]
set moved [hang_early $input_pins [expr {$mean_arrival - $::env(CONTROLLER_INPUT_ADVANCE)}] $::env(CLOCK_LEAF_STEP) early_leaf]
puts "clock trees: [llength $input_pins] controller input registers, $moved leaves of them on early buffers"

adopt_lane_cells
detailed_placement

# port budgets count from the tree's mean arrival, so the constraints are read again
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set ::env(CLOCK_ARRIVALS) $::env(REPORTS_DIR)/cts_clock_arrivals.csv
source $::env(FLOW_DIR)/clock_report.tcl

repair_timing_helper
adopt_lane_cells
detailed_placement

# Shift hold is repaired from the sign-off constraints, since the flow's own hold scan_en and
# scan_mode at 0 and leave every scan path and scan input untimed. The first mode named in a
# session takes over the flow's one and its corners, so shift replaces func here, and func is
# read again into a mode of its own for the stage's constraints file. Func setup is not
# rechecked in the pass, so it pads only the pins below, and the later repairs time func again.
read_sdc -mode shift $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
# Here shift hold is judged at the scan inputs, at the synchronizers' first stages and at the
# lane capture registers alone. Every data pin under the scan clock took 3,878 buffers on paths
# that func has already repaired under its own clocks (run 022). The first stages are crossings,
# which func never times for hold, and the lane inputs have 550 ps of setup in hand; both missed
# shift hold on the routed layout by up to 90 ps at SS (run 024).
source $::env(SHIFT_LANE_ENDS_TCL)
set lane_ends {}
foreach pin $::shift_lane_ends {
  dict set lane_ends [get_full_name $pin] 1
}
set scan_inputs {}
set other_ends {}
foreach pin [all_registers -data_pins] {
  set name [get_property $pin lib_pin_name]
  set full_name [get_full_name $pin]
  if {$name eq "SI" || [dict exists $lane_ends $full_name] || ($name eq "D" && [string match *sync.stage1* $full_name])} {
    lappend scan_inputs $pin
  } else {
    lappend other_ends $pin
  }
}
if {[llength $scan_inputs] == 0} {
  error "shift mode: no scan inputs among the register data pins"
}
set_false_path -hold -to [concat $other_ends [get_ports scan_out*]]
puts "shift mode: hold judged at [llength $scan_inputs] scan and synchronizer inputs, [llength $other_ends] other data pins left out"
estimate_parasitics -placement
set shift_hold [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "shift mode: hold %.1f ps before its repair" $shift_hold]
report_tns -min
if {$shift_hold < -300} {
  error "shift mode: hold $shift_hold ps is far beyond the scan paths' own misses"
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
adopt_lane_cells
detailed_placement
estimate_parasitics -placement
puts [format "shift mode: hold %.1f ps after its repair" [expr {[sta::worst_slack_cmd min] * 1e12}]]

# the port budgets measure the tree, so the new mode gets its corners before its constraints
set_mode func
define_scene func_slow -mode func -liberty $::env(SLOW_LIB_FILES)
define_scene func_fast -mode func -liberty $::env(FAST_LIB_FILES)
estimate_parasitics -placement
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
check_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
