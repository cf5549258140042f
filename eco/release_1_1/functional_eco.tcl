# Functional ECO of the release 1.0 routed database: the patched RTL's changed logic, from the
# edits that flow/eco_netlist.py derived, placed among the held cells, clocked, stitched into the
# scan chains, repaired and routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_frozen.odb 5_5_frozen.sdc
set block [ord::get_db_block]
set db [ord::get_db]

set frozen_cells {}
foreach inst [$block getInsts] {
  dict set frozen_cells [$inst getName] 1
}
remove_fillers
global_route -start_incremental

# database edits
set touched {}
set siblings {}
set added_registers {}

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

# the database keeps bus brackets of flattened names escaped
proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc find_inst {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    set inst [$::block findInst $name]
  }
  if {$inst eq "NULL"} { error "eco: no cell $name" }
  return $inst
}

# only nets of the ECO's own names are created; every other net must exist
proc find_or_create_net {name} {
  set net [$::block findNet [db_name $name]]
  if {$net eq "NULL"} {
    set net [$::block findNet $name]
  }
  if {$net eq "NULL"} {
    if {![string match eco_* $name]} { error "eco: no net $name in the layout" }
    set net [odb::dbNet_create $::block [db_name $name]]
  }
  return $net
}

proc eco_remove {name} {
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
  odb::dbInst_destroy $inst
}

proc eco_create {name master_name} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} { error "eco: no cell type $master_name" }
  odb::dbInst_create $::block $master [db_name $name]
}

# flops become their scan twins, and clock gates take the type that their neighbours have
proc eco_create_register {name master_name sibling_name} {
  set sibling [find_inst $sibling_name]
  if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} $master_name -> edge size flavor]} {
    set master_name SDF${edge}x${size}_ASAP7_75t_$flavor
  } elseif {[string match ICG* $master_name]} {
    set master_name [[$sibling getMaster] getName]
  } else {
    error "eco: no rule for a new $master_name"
  }
  eco_create $name $master_name
  dict set ::siblings $name $sibling
  lappend ::added_registers $name
}

proc eco_connect {inst_name pin net_name} {
  set inst [find_inst $inst_name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: $inst_name has no pin $pin" }
  set net [find_or_create_net $net_name]
  $iterm connect $net
  touch $net
}

proc eco_reconnect {inst_name pin net_name} {
  set inst [find_inst $inst_name]
  set iterm [$inst findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  eco_connect $inst_name $pin $net_name
}

# a new clock gate drives its registers through copies of the buffers behind its neighbour, each
# register on the copy of the branch that clocks its sibling
proc mirror_clock {old_net old_root new_root tag} {
  if {$old_net eq $old_root} {
    return $new_root
  }
  set buffer NULL
  foreach iterm [$old_net getITerms] {
    if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
  }
  if {$buffer eq "NULL" || ![string match BUF* [[$buffer getMaster] getName]]} {
    error "eco: the clock net [$old_net getName] is not driven by a buffer behind its gate"
  }
  set parent [mirror_clock [[$buffer findITerm A] getNet] $old_root $new_root $tag]
  set name "clkbuf_eco_${tag}_[$buffer getName]"
  set copy [$::block findInst $name]
  if {$copy eq "NULL"} {
    set copy [odb::dbInst_create $::block [$buffer getMaster] $name]
    [$copy findITerm A] connect $parent
    [$copy findITerm Y] connect [odb::dbNet_create $::block "clknet_eco_${tag}_[$buffer getName]"]
  }
  return [[$copy findITerm Y] getNet]
}

proc eco_gated_clock {flop_name gate_name} {
  set gate [find_inst $gate_name]
  set gated [[$gate findITerm GCLK] getNet]
  if {$gated eq "NULL"} { error "eco: $gate_name has no output net" }
  set sibling_gate [dict get $::siblings $gate_name]
  set sibling_clock [[[dict get $::siblings $flop_name] findITerm CLK] getNet]
  set clock [mirror_clock $sibling_clock [[$sibling_gate findITerm GCLK] getNet] $gated [$gate getId]]
  [[find_inst $flop_name] findITerm CLK] connect $clock
  connect_test_pins $flop_name
}

proc eco_clock_like {name} {
  set sibling [dict get $::siblings $name]
  [[find_inst $name] findITerm CLK] connect [[$sibling findITerm CLK] getNet]
  connect_test_pins $name
}

# the new registers take their scan enable through one new buffer for each enable net of their
# siblings, so that the held enable tree keeps its loads
proc connect_test_pins {name} {
  set sibling [dict get $::siblings $name]
  set enable [[$sibling findITerm SE] getNet]
  set buffer_name "eco_scan_enable_[$enable getId]"
  set buffer [$::block findInst $buffer_name]
  if {$buffer eq "NULL"} {
    set buffer [odb::dbInst_create $::block [$::db findMaster $::env(ECO_ENABLE_BUFFER)] $buffer_name]
    [$buffer findITerm A] connect $enable
    [$buffer findITerm Y] connect [odb::dbNet_create $::block "${buffer_name}_y"]
    touch $enable
  }
  [[find_inst $name] findITerm SE] connect [[$buffer findITerm Y] getNet]
}

source $::env(ECO_EDITS)
puts "eco: [llength $added_registers] registers and clock gates added"

# each new scan flop goes into its sibling's chain just ahead of it
set chain_record [open $::env(ECO_FROZEN_CHAINS)]
set chain_lines [split [string trimright [read $chain_record] \n] \n]
close $chain_record
set ahead {}
foreach name $added_registers {
  set inst [find_inst $name]
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set sibling [dict get $siblings $name]
  set scan_input [$sibling findITerm SI]
  set previous [$scan_input getNet]
  [$inst findITerm SI] connect $previous
  $scan_input disconnect
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block [db_name "${name}_scan"]]
    [$inst findITerm QN] connect $output
  }
  $scan_input connect $output
  touch $previous
  touch $output
  dict lappend ahead [string map {\\ {}} [$sibling getName]] $name
}
set stitched 0
set record [open $::env(RESULTS_DIR)/scan_chains.txt w]
foreach line $chain_lines {
  lassign [split $line \t] chain escaped domain
  set name [string map {\\ {}} $escaped]
  if {[dict exists $ahead $name]} {
    foreach added [dict get $ahead $name] {
      puts $record "$chain\t[string map {[ \\[ ] \\]} $added]\t$domain"
      incr stitched
    }
  }
  puts $record $line
}
close $record
puts "eco: $stitched scan flops stitched ahead of their siblings"

# each port in ECO_PIN_BUFFERS gets a buffer at its pin that drives the port's old net, so that the
# port's load in the timing views is one cell input and not a long wire lumped at the pin
set pinned {}
foreach port $::env(ECO_PIN_BUFFERS) {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} { error "eco: no port $port" }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 0} { error "eco: the port $port drives no cell" }
  set inner [odb::dbNet_create $block "eco_pin_$port"]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $inner
  }
  set name "eco_pin_buffer_$port"
  set buffer [eco_create $name $::env(ECO_PIN_BUFFER)]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $inner
  touch $net
  touch $inner
  set pin [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  dict set pinned $name 1
  puts "eco: $name at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) um drives [llength $loads] pins of $port"
}

# nets that lost every pin
set emptied 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched $name
    incr emptied
  }
}
puts "eco: $emptied empty nets removed"

# new cells start at the mean place of the cells they connect to, then legalize around the held ones
set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $frozen_cells [$inst getName]]} {
    lappend new_cells $inst
  }
}
set placed {}
for {set pass 0} {$pass < 6} {incr pass} {
  foreach inst $new_cells {
    if {[dict exists $pinned [$inst getName]]} {
      dict set placed [$inst getName] 1
      continue
    }
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} continue
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {$cell eq $inst} continue
        if {[dict exists $frozen_cells [$cell getName]] || [dict exists $placed [$cell getName]]} {
          set box [$cell getBBox]
          incr x [expr {([$box xMin] + [$box xMax]) / 2}]
          incr y [expr {([$box yMin] + [$box yMax]) / 2}]
          incr count
        }
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] 1
    }
  }
}
foreach inst $new_cells {
  if {![dict exists $placed [$inst getName]]} {
    error "eco: [$inst getName] connects to no placed cell"
  }
}
puts "eco: [llength $new_cells] new cells placed"

# held cells are locked around each legalization and get their own status back after it
set frozen_status {}
foreach inst [$block getInsts] {
  if {[dict exists $frozen_cells [$inst getName]]} {
    dict set frozen_status [$inst getName] [$inst getPlacementStatus]
  }
}

proc hold_frozen {} {
  foreach inst [$::block getInsts] {
    if {[dict exists $::frozen_cells [$inst getName]] && [$inst getPlacementStatus] ni {FIXED COVER}} {
      $inst setPlacementStatus LOCKED
    }
  }
}

proc release_frozen {} {
  foreach inst [$::block getInsts] {
    if {[dict exists $::frozen_status [$inst getName]]} {
      $inst setPlacementStatus [dict get $::frozen_status [$inst getName]]
    }
  }
}

hold_frozen
detailed_placement -max_displacement {60 20}
check_placement -verbose

# repair on the new cells only: the held cells keep their types and places, since the repair
# legalizes what it inserts
foreach inst [$block getInsts] {
  if {[dict exists $frozen_cells [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
estimate_parasitics -placement
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -repair_tns 100
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS)
foreach inst [$block getInsts] {
  if {[dict exists $frozen_cells [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
detailed_placement -max_displacement {60 20}
release_frozen
check_placement -verbose

# nets of new or moved cells are routed again
foreach inst [$block getInsts] {
  if {![dict exists $frozen_cells [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
}
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: $rerouted routed nets cleared for routing again, [dict size $touched] nets touched"
global_connect
global_route -end_incremental

# a second repair of the new cells on the global routes, which estimate the wires better than
# the placement did
set before [llength [$block getInsts]]
foreach inst [$block getInsts] {
  if {[dict exists $frozen_cells [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
hold_frozen
estimate_parasitics -global_routing
report_worst_slack -max
global_route -start_incremental
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_ROUTED_SETUP_MARGIN) -skip_pin_swap
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS)
foreach inst [$block getInsts] {
  if {[dict exists $frozen_cells [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
detailed_placement -max_displacement {60 20}
release_frozen
check_placement -verbose
foreach inst [$block getInsts] {
  if {![dict exists $frozen_cells [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}
global_connect
global_route -end_incremental
puts "eco: the repair on global routes added [expr {[llength [$block getInsts]] - $before}] cells"
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
if {![design_is_routed]} {
  error "eco: unrouted nets after the ECO"
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb

# the cells that the ECO removed and the clock sinks and buffers that it added, as the frozen
# comparison's exceptions
set present {}
set added {}
set added_count 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  dict set present $name 1
  if {[dict exists $frozen_cells [$inst getName]] || [[$inst getMaster] isFiller]} continue
  incr added_count
  if {[regexp {^(SDF|ICG)} [[$inst getMaster] getName]] || [string match clkbuf_eco_* $name]} {
    lappend added $name
  }
}
set removed {}
foreach name [dict keys $frozen_cells] {
  set name [string map {\\ {}} $name]
  if {![dict exists $present $name] && ![string match FILLER* $name] && ![string match *FILLCELL* $name]} {
    lappend removed $name
  }
}
set exceptions [open $::env(ECO_EXCEPTIONS) w]
puts $exceptions "# generated by flow/functional_eco.tcl: the cells that the functional ECO added and removed"
puts $exceptions "\[frozen\]"
puts $exceptions "start = \"build/flow/results/asap7/balsamroot/base/6_final.def\""
puts $exceptions "keep = \[\"outline\", \"pins\", \"pin_order\", \"placement\", \"clock_tree\"\]"
puts $exceptions "reason = \"the functional ECO of release 1.1 removed [llength $removed] cells and added [llength $added] clock sinks and clock buffers among $added_count cells\""
puts $exceptions "except = \["
foreach name [concat [lsort $added] [lsort $removed]] {
  puts $exceptions "  \"$name\","
}
puts $exceptions "\]"
close $exceptions
puts "eco: $added_count cells added, [llength $added] of them clock sinks and buffers, and [llength $removed] removed"
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
