foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
# clock wires are priced on M5, not at the platform's mean of all layers
set_wire_rc -clock -layer M5

set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]
set left [$core xMin]
set width [expr {[$core xMax] - [$core xMin]}]
set column [expr {$width / 20.0}]
set trunk_y [expr {[$core yMin] + [ord::microns_to_dbu 70.0]}]

proc plain_name {name} { string map {\\ {}} $name }

# the root of a clock: from its port through the test clock mux to the first net with many readers
proc clock_root {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  while 1 {
    set readers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { dict set readers [$iterm getInst] 1 }
    }
    if {[dict size $readers] != 1} { return $net }
    set inst [lindex [dict keys $readers] 0]
    if {[[$inst getMaster] isBlock] || [$inst findITerm CLK] ne "NULL"} { return $net }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
    }
  }
}

proc make_buffer {name master x y input} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  return $output
}

proc centre_x {iterm} {
  set box [[$iterm getInst] getBBox]
  expr {([$box xMin] + [$box xMax]) / 2}
}

# trunk: root at the north pin, a buffer at each quarter of the strip, a tap per lane pair
set root [clock_root ck_core]
set core_sinks {}
foreach iterm [$root getITerms] {
  if {[$iterm isInputSignal]} { lappend core_sinks $iterm }
}
set root_x [expr {$left + $width / 2}]
set spine [make_buffer trunk_root BUFx16f_ASAP7_75t_L $root_x [expr {[$core yMax] - [ord::microns_to_dbu 4.0]}] $root]
set halves {}
foreach half {0 1} {
  set x [expr {$left + ($half * 2 + 1) * $width / 4}]
  lappend halves [make_buffer trunk_half_$half BUFx16f_ASAP7_75t_L $x $trunk_y $spine]
}
set taps {}
for {set pair 0} {$pair < 10} {incr pair} {
  set x [expr {$left + (2 * $pair + 1) * $column}]
  lappend taps [make_buffer trunk_tap_$pair BUFx12f_ASAP7_75t_L $x $trunk_y [lindex $halves [expr {$pair / 5}]]]
}

# every sink, SRAM clock pins among them, hangs on the tap of its lane pair's columns
foreach iterm $core_sinks {
  set pair [expr {max(0, min(9, int(([centre_x $iterm] - $left) / (2 * $column))))}]
  $iterm disconnect
  $iterm connect [lindex $taps $pair]
}

# lane trees from their own roots, and the nets behind clock gates
set tree_nets $taps
for {set lane 0} {$lane < 20} {incr lane} {
  lappend tree_nets [clock_root rck$lane]
}
set gated {}
foreach net $tree_nets {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend gated [$output getNet] }
    }
  }
}
set tree_nets [concat $tree_nets $gated]
puts "trunk: [llength $core_sinks] core sinks on 10 taps, [llength $tree_nets] nets for the tree builder"

detailed_placement
foreach name {trunk_root trunk_half_0 trunk_half_1} {
  [$block findInst $name] setPlacementStatus FIRM
}
for {set pair 0} {$pair < 10} {incr pair} {
  [$block findInst trunk_tap_$pair] setPlacementStatus FIRM
}
clock_tree_synthesis -clk_nets [lmap net $tree_nets { $net getName }] -max_skew 40 \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# insertion and skew over every register and SRAM clock pin of each clock, at SS
set report [open $::env(REPORTS_DIR)/clock_trunk.rpt w]
puts $report [format "%-8s %6s %6s %9s %9s %9s %8s" clock pins srams early_ps late_ps skew_ps sram_ps]
set latest_pins {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set early {}
  set late {}
  set sram_late {}
  foreach pin [all_registers -clock $name -clock_pins] {
    set max [get_property $pin arrival_max_rise]
    set min [get_property $pin arrival_min_rise]
    if {$max eq "" || $min eq ""} continue
    lappend early $min
    lappend late $max
    if {[string match *fakeram* [get_property [$pin instance] ref_name]]} { lappend sram_late $max }
  }
  set latest [lsort -real -index 1 -decreasing [lmap pin [all_registers -clock $name -clock_pins] {
    list [get_full_name $pin] [get_property $pin arrival_max_rise]
  }]]
  lappend latest_pins $name [lrange $latest 0 2]
  set sram_text [expr {[llength $sram_late] ? [format %.1f [tcl::mathfunc::max {*}$sram_late]] : "-"}]
  puts $report [format "%-8s %6d %6d %9.1f %9.1f %9.1f %8s" $name [llength $late] [llength $sram_late] \
    [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] \
    [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}] $sram_text]
}

# latest clock pins of each clock
puts $report ""
dict for {name pins} $latest_pins {
  foreach entry $pins { puts $report [format "%-8s %8.1f %s" $name [lindex $entry 1] [lindex $entry 0]] }
}

# arrival at each stage of the trunk
puts $report "\n[format "%-14s %7s %7s %8s %8s" stage x_um y_um in_ps out_ps]"
set stages {trunk_root trunk_half_0 trunk_half_1}
for {set pair 0} {$pair < 10} {incr pair} {
  lappend stages trunk_tap_$pair
}
foreach name $stages {
  lassign [[$block findInst $name] getLocation] x y
  puts $report [format "%-14s %7.1f %7.1f %8.1f %8.1f" $name [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
    [get_property [get_pins $name/A] arrival_max_rise] [get_property [get_pins $name/Y] arrival_max_rise]]
}
close $report
report_worst_slack -max
report_worst_slack -min
