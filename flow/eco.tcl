# Hold ECO of the routed layout. The shift hold pass after the clock trees judges the scan and
# port inputs on estimated wires, and the routed wires left a few of them up to 13 ps short at SS
# (run 028). Each pin that the judgement at either corner finds within ECO_HOLD_MARGIN gets a
# chain of delay buffers beside it, and only the touched nets are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set block [ord::get_db_block]

set count {}
foreach {corner file} $::env(ECO_JUDGEMENTS) {
  set step $::env(ECO_HOLD_STEP_[string toupper $corner])
  set judgement [open $file]
  while {[gets $judgement line] >= 0} {
    if {[string match #* $line]} continue
    lassign $line name slack
    set buffers [expr {int(ceil(($::env(ECO_HOLD_MARGIN) - $slack) / $step))}]
    if {![dict exists $count $name] || $buffers > [dict get $count $name]} {
      dict set count $name $buffers
    }
  }
  close $judgement
}
puts "hold eco: [dict size $count] pins within $::env(ECO_HOLD_MARGIN) ps at a corner"

# drivers of nets over the slew limit get twice their drive or more, in place
set resized {}
foreach file $::env(ECO_SLEW_JUDGEMENTS) {
  set judgement [open $file]
  while {[gets $judgement line] >= 0} {
    lassign $line name
    dict set resized $name double
  }
  close $judgement
}

# The core tree's buffers above its late sinks that are weaker than ECO_CLOCK_CELL become that
# cell, and stronger ones are kept. Doubling gave BUFx24 to a leaf of two registers (run 071), and
# a BUFx12f branch has no cell of twice its drive.
set clock_listed 0
set judgement [open $::env(ECO_CLOCK_JUDGEMENT)]
while {[gets $judgement line] >= 0} {
  lassign $line name
  incr clock_listed
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![regexp {^BUFx(\d+)} [[$inst getMaster] getName] -> drive]} {
    error "hold eco: cannot resize the clock buffer $name"
  }
  regexp {^BUFx(\d+)} $::env(ECO_CLOCK_CELL) -> clock_drive
  if {$drive < $clock_drive && ![dict exists $resized $name]} {
    dict set resized $name clock
  }
}
close $judgement
set clock_resized [llength [lsearch -all [dict values $resized] clock]]
puts "hold eco: $clock_listed clock tree buffers above late sinks, $clock_resized of them weaker than $::env(ECO_CLOCK_CELL)"
if {$clock_listed > 0 && $clock_resized == 0} {
  error "hold eco: no buffer above the late ck_core sinks is weaker than $::env(ECO_CLOCK_CELL)"
}

remove_fillers
global_route -start_incremental
set touched {}
dict for {name reason} $resized {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![regexp {^([A-Z0-9]+)x(\d+)(f?_.*)$} [[$inst getMaster] getName] -> base drive rest]} {
    error "hold eco: cannot resize the slew driver $name"
  }
  set stronger {}
  if {$reason eq "clock"} {
    set stronger [list 0 [[ord::get_db] findMaster $::env(ECO_CLOCK_CELL)]]
  } else {
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        if {[regexp "^${base}x(\\d+)${rest}\$" [$master getName] -> size] && $size >= 2 * $drive
            && ($stronger eq "" || $size < [lindex $stronger 0])} {
          set stronger [list $size $master]
        }
      }
    }
  }
  if {$stronger eq "" || [lindex $stronger 1] eq "NULL"} {
    error "hold eco: no stronger cell for $name ([[$inst getMaster] getName])"
  }
  puts "hold eco: $name [[$inst getMaster] getName] becomes [[lindex $stronger 1] getName]"
  $inst swapMaster [lindex $stronger 1]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
      lappend touched [$iterm getNet]
    }
  }
}
set index 0
dict for {name buffers} $count {
  set iterm [$block findITerm $name]
  if {$iterm eq "NULL"} {
    error "hold eco: no pin $name in the layout"
  }
  lappend touched [$iterm getNet]
  set box [$iterm getBBox]
  set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  for {set stage 0} {$stage < $buffers} {incr stage} {
    insert_buffer -buffer_cell $::env(ECO_HOLD_CELL) -load_pins [get_pins $name] -location $location \
      -buffer_name eco_hold_${index}_$stage -net_name eco_hold_${index}_$stage
  }
  puts "hold eco: $name gets $buffers buffers"
  incr index
}

# only the new buffers and the resized drivers move in legalization, each new buffer of a lane in
# its lane's group
source $::env(FLOW_DIR)/lane_groups.tcl
adopt_lane_cells
set locked {}
foreach inst [$block getInsts] {
  if {![string match eco_hold_* [$inst getName]] && ![dict exists $resized [$inst getName]]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_connect
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
if {![design_is_routed]} {
  error "hold eco: unrouted nets after the ECO"
}
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
