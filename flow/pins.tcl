source $::env(FLOORPLAN_PLAN)
set block [ord::get_db_block]
set die [$block getDieArea]
set die_bottom [ord::dbu_to_microns [$die yMin]]
set die_top [ord::dbu_to_microns [$die yMax]]
set die_left [ord::dbu_to_microns [$die xMin]]

foreach entry $floorplan_pins {
  lassign $entry edge layer name place
  switch $edge {
    bottom { set location [list $place $die_bottom] }
    top { set location [list $place $die_top] }
    left { set location [list $die_left $place] }
  }
  place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
    error "pins: [$bterm getName] has no place in the plan"
  }
}
