# each test clock mux sits at its clock pin, in the first row inside the edge, so that the tree starts at the pin
set block [ord::get_db_block]
set core [$block getCoreArea]

proc row_at {y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] <= $y && $y < [$box yMax]} { return $row }
  }
  error "clock muxes: no row at [ord::dbu_to_microns $y] um"
}

proc overlaps {left bottom right top} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    if {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom} { return 1 }
  }
  return 0
}

set ports {ck_core}
for {set lane 0} {$lane < 20} {incr lane} {
  lappend ports rck$lane
}
foreach port $ports {
  set bterm [$block findBTerm $port]
  set readers {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isInputSignal]} { dict set readers [$iterm getInst] 1 }
  }
  if {[dict size $readers] != 1} {
    error "clock muxes: $port is read by [dict size $readers] cells, not by its mux alone"
  }
  set mux [lindex [dict keys $readers] 0]
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  if {[$pin yMin] >= [$core yMax]} {
    set row [row_at [expr {[$core yMax] - 1}]]
  } else {
    set row [row_at [$core yMin]]
  }
  set site [[$row getSite] getWidth]
  set row_box [$row getBBox]
  set width [[$mux getMaster] getWidth]
  set height [[$mux getMaster] getHeight]
  set centre [expr {([$pin xMin] + [$pin xMax]) / 2 - $width / 2}]
  set start [expr {[$row_box xMin] + (($centre - [$row_box xMin]) / $site) * $site}]
  for {set step 0} {$step < 200} {incr step} {
    set x [expr {$start + (($step % 2) ? -1 : 1) * (($step + 1) / 2) * $site}]
    if {![overlaps $x [$row_box yMin] [expr {$x + $width}] [expr {[$row_box yMin] + $height}]]} break
  }
  $mux setOrient [$row getOrient]
  $mux setLocation $x [$row_box yMin]
  $mux setPlacementStatus FIRM
}
