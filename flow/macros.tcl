source $::env(FLOORPLAN_PLAN)
set block [ord::get_db_block]

# each map and table by its generate index in the top
foreach entry $floorplan_macros {
  lassign $entry master group index orient x y
  set prefix "$group\[$index\]."
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string first $prefix [string map {\\ {}} [$inst getName]]] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macros: [llength $found] instances of $master under $prefix"
  }
  set inst [lindex $found 0]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isPlaced]} {
    error "macros: [$inst getName] has no place in the plan"
  }
}
