set block [ord::get_db_block]
set core [$block getCoreArea]
set scan_net [[$block findBTerm ck_scan] getNet]

# the mux inputs that ck_scan reaches through buffers and inverters, with the inversions on the way
proc scan_loads {net inverted} {
  upvar 1 loads loads repeaters repeaters
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      lappend repeaters $inst
      scan_loads [output_net $inst] $inverted
    } elseif {[regexp {^INV} $master]} {
      lappend repeaters $inst
      scan_loads [output_net $inst] [expr {!$inverted}]
    } else {
      lappend loads [list $iterm $inverted]
    }
  }
}
set loads {}
set repeaters {}
scan_loads $scan_net 0
set polarity [lsort -unique [lmap load $loads { lindex $load 1 }]]
if {[llength $polarity] != 1} {
  error "scan clock: ck_scan reaches its muxes with both polarities"
}
set mux_count [llength [lsort -unique [lmap load $loads { [[lindex $load 0] getInst] getName }]]]
if {$mux_count != 21} {
  error "scan clock: ck_scan reaches $mux_count cells, not the 21 test clock muxes"
}

# the repair buffers of placement give way to the designed tree
foreach load $loads {
  [lindex $load 0] disconnect
}
set old_nets [lmap inst $repeaters { output_net $inst }]
foreach inst $repeaters {
  odb::dbInst_destroy $inst
}
foreach net [lsort -unique $old_nets] {
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# In shift every register runs on ck_scan, so the core tree behind its mux is as deep as the
# lane trees plus the difference between them. The core mux therefore gets the scan clock first,
# by repeaters along the south band and up the middle, and the lane muxes get it later, through
# SCAN_LANE_DELAY extra stages and a balanced fishbone along the south band. An inverter at the
# head keeps the polarity.
set south_y [expr {[$core yMin] + [ord::microns_to_dbu 1.0]}]
set left [$core xMin]
set width [expr {[$core xMax] - [$core xMin]}]
set middle [expr {$left + $width / 2}]
set head_master [expr {$polarity ? "INVx11_ASAP7_75t_SL" : "BUFx12f_ASAP7_75t_SL"}]
set scan_cells {}

set head [make_buffer scan_head $head_master [expr {$left + [ord::microns_to_dbu 1.0]}] $south_y]
set net [drive $head $scan_net]
lappend scan_cells $head
foreach step {1 2} {
  set repeater [make_buffer scan_core_$step BUFx12f_ASAP7_75t_SL [expr {$left + $step * $width / 6}] $south_y]
  set net [drive $repeater $net]
  lappend scan_cells $repeater
}
set centre [make_buffer scan_centre BUFx12f_ASAP7_75t_SL $middle $south_y]
set centre_net [drive $centre $net]
lappend scan_cells $centre

set north [make_buffer scan_north BUFx12f_ASAP7_75t_SL $middle [expr {[$core yMax] - [ord::microns_to_dbu 6.0]}]]
set north_net [drive $north $centre_net]
lappend scan_cells $north

set net $centre_net
for {set step 0} {$step < $::env(SCAN_LANE_DELAY)} {incr step} {
  set delay [make_buffer scan_lane_delay_$step BUFx4_ASAP7_75t_SL $middle $south_y]
  set net [drive $delay $net]
  lappend scan_cells $delay
}
set lane_root $net

set column [expr {$width / 20.0}]
set pair_nets {}
foreach half {0 1} {
  set buffer [make_buffer scan_half_$half BUFx12f_ASAP7_75t_SL [expr {$left + (2 * $half + 1) * $width / 4}] $south_y]
  set half_net [drive $buffer $lane_root]
  lappend scan_cells $buffer
  for {set pair [expr {5 * $half}]} {$pair < 5 * $half + 5} {incr pair} {
    set buffer [make_buffer scan_pair_$pair BUFx6f_ASAP7_75t_SL [expr {$left + (2 * $pair + 1) * $column}] $south_y]
    lappend pair_nets [drive $buffer $half_net]
    lappend scan_cells $buffer
  }
}

foreach load $loads {
  set iterm [lindex $load 0]
  lassign [centre $iterm] x y
  if {$y > ([$core yMin] + [$core yMax]) / 2} {
    $iterm connect $north_net
  } else {
    $iterm connect [lindex $pair_nets [expr {max(0, min(9, int(($x - $left) / (2 * $column))))}]]
  }
}
lappend trunk_cells {*}$scan_cells
set_dont_touch [lmap cell $scan_cells { [output_net $cell] getName }]
puts "scan clock: [llength $loads] mux inputs, the core mux first and the lane muxes after $::env(SCAN_LANE_DELAY) extra stages"
