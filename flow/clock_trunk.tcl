set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]
set left [$core xMin]
set width [expr {[$core xMax] - [$core xMin]}]
set column [expr {$width / 20.0}]
set trunk_y [expr {[$core yMin] + [ord::microns_to_dbu $::env(CLOCK_TRUNK_Y)]}]

# clock wires are priced on M5, not at the platform's mean of all layers
set_wire_rc -clock -layer M5

proc input_iterms {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend found $iterm }
  }
  return $found
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

proc is_sink {inst} {
  expr {[[$inst getMaster] isBlock] || [$inst findITerm CLK] ne "NULL"}
}

# the net behind the test clock mux: from the port through single readers to the first net with many
proc clock_root {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  while 1 {
    set readers [lsort -unique [lmap iterm [input_iterms $net] { $iterm getInst }]]
    if {[llength $readers] != 1} { return $net }
    set inst [lindex $readers 0]
    if {[is_sink $inst]} { return $net }
    set net [output_net $inst]
  }
}

proc make_buffer {name master x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_clock]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  return $buffer
}

proc drive {buffer net} {
  [$buffer findITerm A] connect $net
  return [output_net $buffer]
}

proc centre {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# gated nets below a clock net, through every clock gate that it feeds
proc gated_nets {net} {
  set found {}
  foreach iterm [input_iterms $net] {
    set inst [$iterm getInst]
    if {[$inst findITerm GCLK] eq "NULL"} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} { lappend found $gated {*}[gated_nets $gated] }
  }
  return $found
}

# Each test clock mux stands at its pin, where a buffer would only add its 20 ps to the tree
# (run 030 for ck_core). A lane capture meets hold with no delay cell only on a shallow tree.
set trunk_cells {}
set port_nets {}
set ports {ck_core}
for {set lane 0} {$lane < 20} {incr lane} {
  lappend ports rck$lane
}
foreach port $ports {
  lappend port_nets [[$block findBTerm $port] getNet]
}

# each clock gate drives its 32 registers, which ICGx1 does only through a buffer of the tree
# the core gates (deskew entries) lie on the deepest taps, and the lane gates set each lane tree's
# insertion, so both take the fast flavour
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^ICGx1_ASAP7_75t_(\w+)$} $master -> flavor]} continue
  if {[string match u_deskew.* [$inst getName]] || [string match g_lane* [$inst getName]]} {
    $inst swapMaster [$db findMaster ICGx4_ASAP7_75t_SL]
  } else {
    $inst swapMaster [$db findMaster ICGx4_ASAP7_75t_$flavor]
  }
}

set buffer_master BUFx16f_ASAP7_75t_SL
set tap_master BUFx12f_ASAP7_75t_SL

# core trunk: a root below the north pin, a buffer at the centre of each half, a tap at each lane pair
set core_root [clock_root ck_core]
set core_sinks [input_iterms $core_root]

# each test clock mux is on the path to every register of its clock, and the fast flavour takes about 12 ps off it
foreach port $ports {
  foreach iterm [[clock_root $port] getITerms] {
    if {![$iterm isOutputSignal]} continue
    set mux [$iterm getInst]
    regsub {_[A-Z]+$} [[$mux getMaster] getName] _SL fast_master
    $mux swapMaster [$db findMaster $fast_master]
  }
}
set middle [expr {$left + $width / 2}]
set root [make_buffer trunk_root $buffer_master $middle [expr {[$core yMax] - [ord::microns_to_dbu 3.0]}]]
set root_net [drive $root $core_root]
lappend trunk_cells $root
set trunk_nets [list $root_net]
set taps {}
foreach half {0 1} {
  set buffer [make_buffer trunk_half_$half $buffer_master [expr {$left + (2 * $half + 1) * $width / 4}] $trunk_y]
  set half_net [drive $buffer $root_net]
  lappend trunk_cells $buffer
  lappend trunk_nets $half_net
  for {set pair [expr {5 * $half}]} {$pair < 5 * $half + 5} {incr pair} {
    set tap [make_buffer trunk_tap_$pair $tap_master [expr {$left + (2 * $pair + 1) * $column}] $trunk_y]
    lappend taps [drive $tap $half_net]
    lappend trunk_cells $tap
  }
}

# every core sink hangs on the tap of its lane pair; the SRAM clock pins wait for the register trees
set ::sram_clock_pins {}
foreach iterm $core_sinks {
  $iterm disconnect
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend ::sram_clock_pins $iterm
    continue
  }
  set pair [expr {max(0, min(9, int(([lindex [centre $iterm] 0] - $left) / (2 * $column))))}]
  $iterm connect [lindex $taps $pair]
}

# Lane trees, designed here and not by the tree builder: a root buffer at the pin, the entry clock
# gates on the root, and the other registers in groups along the column, each on a leaf buffer at
# its centre. Two stages from the mux keep a capture's clock early enough for hold with no delay
# cell.
set lane_nets {}
set leaf_size $::env(LANE_LEAF_SIZE)
for {set lane 0} {$lane < 20} {incr lane} {
  set lane_root [clock_root rck$lane]
  set pin [[lindex [[$block findBTerm rck$lane] getBPins] 0] getBBox]
  set buffer [make_buffer lane_root_$lane $tap_master [$pin xMin] [expr {[$core yMin] + [ord::microns_to_dbu 1.0]}]]
  set sinks [input_iterms $lane_root]
  foreach iterm $sinks { $iterm disconnect }
  set lane_net [drive $buffer $lane_root]
  lappend trunk_cells $buffer
  lappend lane_nets $lane_net

  # Driven straight from its gate, an entry's 32 registers read up to 77 ps of clock slew at TT,
  # against sign-off's 60 ps (run 060), and a buffer below the gate made them later than the
  # captures that feed them, which took about 2,300 hold buffers (run 061). So each gate gets a
  # twin on the same enables, and each drives the half of the registers on its side.
  set flops {}
  set twins 0
  foreach iterm $sinks {
    set gate [$iterm getInst]
    if {[$gate findITerm GCLK] ne "NULL"} {
      $iterm connect $lane_net
      set gated_net [[$gate findITerm GCLK] getNet]
      set loads [lsort -integer -index 0 [lmap load [input_iterms $gated_net] { list [lindex [centre $load] 0] $load }]]
      set half [lrange $loads [expr {[llength $loads] / 2}] end]
      set twin [odb::dbInst_create $block [$gate getMaster] lane_gate_${lane}_$twins]
      # the scan_en tree's nets are held from repairs, so one is opened for the twin's test enable
      foreach pin {CLK ENA SE} {
        set net [[$gate findITerm $pin] getNet]
        set held [$net isDoNotTouch]
        $net setDoNotTouch 0
        [$twin findITerm $pin] connect $net
        $net setDoNotTouch $held
      }
      set twin_net [odb::dbNet_create $block lane_gate_${lane}_${twins}_clock]
      $twin_net setSigType CLOCK
      [$twin findITerm GCLK] connect $twin_net
      set x 0
      set y 0
      foreach load $half {
        lassign [centre [lindex $load 1]] load_x load_y
        incr x $load_x
        incr y $load_y
        [lindex $load 1] disconnect
        [lindex $load 1] connect $twin_net
      }
      $twin setLocation [expr {$x / [llength $half]}] [expr {$y / [llength $half]}]
      $twin setPlacementStatus PLACED
      [$block findGroup lane$lane] addInst $twin
      lappend trunk_cells $twin
      incr twins
    } else {
      # a lockup latch that ends the lane's chain segment stays in the band beside its leaf
      if {[string match DLL* [[[$iterm getInst] getMaster] getName]]} {
        [$block findGroup lane$lane] addInst [$iterm getInst]
      }
      lappend flops [list [lindex [centre $iterm] 0] $iterm]
    }
  }
  set flops [lsort -integer -index 0 $flops]
  set groups [expr {([llength $flops] + $leaf_size - 1) / $leaf_size}]
  set size [expr {([llength $flops] + $groups - 1) / $groups}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $flops [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set x 0
    set y 0
    foreach member $members {
      lassign [centre [lindex $member 1]] member_x member_y
      incr x $member_x
      incr y $member_y
    }
    set count [llength $members]
    set leaf [make_buffer lane_leaf_${lane}_$group $::env(LANE_LEAF_MASTER) [expr {$x / $count}] [expr {$y / $count}]]
    set leaf_net [drive $leaf $lane_net]
    foreach member $members { [lindex $member 1] connect $leaf_net }
    lappend trunk_cells $leaf
    lappend lane_nets $leaf_net
    [$block findGroup lane$lane] addInst $leaf
  }
  [$block findGroup lane$lane] addInst $buffer
}

# scan clock tree to the 21 test clock muxes
source $::env(FLOW_DIR)/scan_clock.tcl

# the trunk is placed and kept; the tree builder works below the taps and lane roots
source $::env(FLOW_DIR)/lane_groups.tcl
adopt_lane_cells
detailed_placement
foreach cell $trunk_cells {
  $cell setPlacementStatus FIRM
}
set_dont_touch [lmap net $port_nets { $net getName }]
# double spacing only: the router tapers wide wires on M5 to M7 to the least width, since the
# cuts under them would have to be as wide
create_ndr -name clock_trunk -spacing {M5:M7 *2}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
# the router's own layer settings for the trunk, where it has them
if {[info exists ::env(CLOCK_TRUNK_ROUTING_TCL)]} {
  set ::clock_trunk_nets $trunk_nets
  source $::env(CLOCK_TRUNK_ROUTING_TCL)
}

# The trees behind the clock gates are built here, deepest first, and the flow's own call then
# builds the tap and lane trees over them. Built in one call, the gated trees were not balanced
# against the rest; built before, they count as time behind each gate.
set gated {}
foreach net $taps {
  lappend gated {*}[gated_nets $net]
}
set tree_args [list -buf_list $::env(CTS_BUF_LIST) -max_skew $::env(CTS_MAX_SKEW) -apply_ndr none]
if {[llength $gated]} {
  clock_tree_synthesis -clk_nets [lmap net [lreverse $gated] { $net getName }] {*}$tree_args
}
set tree_nets $taps
set ::env(CTS_ARGS) [concat [list -clk_nets [lmap net $tree_nets { $net getName }]] $tree_args]
puts "clock trunk: [llength $core_sinks] core sinks on [llength $taps] taps, [llength $::sram_clock_pins] SRAM clock pins held back,\
  [llength $gated] gated trees built first"
