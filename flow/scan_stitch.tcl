set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 16

proc all_cells_placed {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isPlaced]} { return 0 }
  }
  return 1
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# the flop or port that a data input reads, seen through buffers and inverters
proc data_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return NULL }
    set cell [$driver getInst]
    if {[regexp {^(BUF|HB|INV)} [[$cell getMaster] getName]]} {
      set net [[$cell findITerm A] getNet]
    } else {
      return $cell
    }
  }
  return NULL
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# a net that nothing reads loses its driver, back through buffers to the tie cell
proc drop_unread {net} {
  if {[llength [$net getBTerms]] > 0} { return }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { return }
    set driver $iterm
  }
  if {$driver ne "NULL"} {
    set cell [$driver getInst]
    if {![regexp {^(BUF|TIE)} [[$cell getMaster] getName]]} { return }
    set inputs {}
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    odb::dbInst_destroy $cell
    foreach input $inputs { drop_unread $input }
  }
  odb::dbNet_destroy $net
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# a first placement gives the flops their places
if {![all_cells_placed]} {
  global_placement -density [place_density_with_lb_addon]
}

# each register's functional clock, as the constraints trace it through muxes and gates
proc plain_name {name} { string map {\\ {}} $name }
set domain_of {}
foreach clock [all_clocks] {
  foreach cell [all_registers -clock [get_name $clock] -cells] {
    dict set domain_of [plain_name [get_full_name $cell]] [get_name $clock]
  }
}

# scan flops with their domain and place
set flops {}
set domain_size {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set name [plain_name [$inst getName]]
  if {![dict exists $domain_of $name]} { error "scan: $name has no clock" }
  set domain [dict get $domain_of $name]
  lassign [centre $inst] x y
  lappend flops [list $inst $domain $x $y]
  dict incr domain_size $domain
}
set core_domain [lindex [lsort -integer -decreasing -stride 2 -index 1 $domain_size] 0]

# the first stage of a synchronizer reads a register of another domain
set first_stage {}
foreach flop $flops {
  lassign $flop inst domain
  set source [data_source [$inst findITerm D]]
  if {$source eq "NULL"} continue
  set source_name [plain_name [$source getName]]
  if {[dict exists $domain_of $source_name] && [dict get $domain_of $source_name] ne $domain} {
    dict set first_stage [plain_name [$inst getName]] 1
  }
}

# chains take equal runs of flops from west to east; inside a run the lane domains
# come first and the core domain last, each domain snaking up the rows
set flops [lsort -integer -index 2 $flops]
set total [llength $flops]
set row_band [ord::microns_to_dbu 5.0]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set run [lrange $flops [expr {$chain * $total / $chain_count}] [expr {($chain + 1) * $total / $chain_count - 1}]]
  set by_domain {}
  foreach flop $run { dict lappend by_domain [lindex $flop 1] $flop }
  set order {}
  foreach domain [lsort [dict keys $by_domain]] {
    if {$domain ne $core_domain} { lappend order $domain }
  }
  if {[dict exists $by_domain $core_domain]} { lappend order $core_domain }
  set chain_flops {}
  foreach domain $order {
    set band_flops {}
    foreach flop [dict get $by_domain $domain] {
      lassign $flop inst name x y
      set band [expr {$y / $row_band}]
      lappend band_flops [list $band [expr {$band % 2 ? -$x : $x}] $flop]
    }
    set segment {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $band_flops]] {
      lappend segment [lindex $entry 2]
    }
    # a synchronizer's first stage never drives a lockup latch, so it never ends its domain's run
    for {set index [expr {[llength $segment] - 1}]} {$index >= 0} {incr index -1} {
      if {![dict exists $first_stage [plain_name [[lindex $segment $index 0] getName]]]} break
    }
    if {$index >= 0} {
      set segment [concat [lreplace $segment $index $index] [list [lindex $segment $index]]]
    }
    set chain_flops [concat $chain_flops $segment]
  }
  # A chain never starts on a register behind a clock gate. The scan input's budget counts from
  # the tree's mean arrival, and a gated branch of a lane entry came 237 ps later at SS (run 042),
  # which only a chain of delay buffers longer than the input's 600 ps bound in func could cover.
  # Nor does it start on a synchronizer's first stage, which would then drive a lockup latch
  # when the register moved to the front is of another domain (lane 8 in run 062).
  for {set index 0} {$index < [llength $chain_flops]} {incr index} {
    set inst [lindex $chain_flops $index 0]
    if {[dict exists $first_stage [plain_name [$inst getName]]]} continue
    set clock_driver [driver_of [[$inst findITerm CLK] getNet]]
    if {$clock_driver eq "NULL" || ![string match ICG* [[[$clock_driver getInst] getMaster] getName]]} break
  }
  if {$index == [llength $chain_flops]} { error "scan: chain $chain holds only gated registers" }
  set first [lindex $chain_flops $index]
  set chain_flops [concat [list $first] [lreplace $chain_flops $index $index]]

  # Moving the chain's first register can leave a synchronizer's first stage at the end of its
  # domain's run, where it would drive the lockup latch, so such a stage trades places with the
  # latest other register of its run.
  for {set index 1} {$index < [llength $chain_flops] - 1} {incr index} {
    lassign [lindex $chain_flops $index] inst domain
    if {[lindex $chain_flops [expr {$index + 1}] 1] eq $domain} continue
    if {![dict exists $first_stage [plain_name [$inst getName]]]} continue
    for {set other [expr {$index - 1}]} {$other >= 1} {incr other -1} {
      if {[lindex $chain_flops $other 1] ne $domain} { set other 0; break }
      if {![dict exists $first_stage [plain_name [[lindex $chain_flops $other 0] getName]]]} break
    }
    if {$other < 1} { error "scan: chain $chain has only synchronizer first stages before a lockup latch" }
    set swapped [lindex $chain_flops $other]
    lset chain_flops $other [lindex $chain_flops $index]
    lset chain_flops $index $swapped
  }

  # a chain never ends on the first stage of a synchronizer
  for {set index [expr {[llength $chain_flops] - 1}]} {$index >= 0} {incr index -1} {
    if {![dict exists $first_stage [plain_name [[lindex $chain_flops $index 0] getName]]]} break
  }
  if {$index < 0} { error "scan: chain $chain holds only synchronizer first stages" }
  set last [lindex $chain_flops $index]
  set chain_flops [concat [lreplace $chain_flops $index $index] [list $last]]
  lappend chains $chain_flops
}

# stitch, with a lockup latch on the clock of the flop before it where a chain changes domain
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
set latches 0
set record [open $::env(RESULTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set previous [port_net "scan_in\[$chain\]"]
  set previous_domain ""
  set previous_clock NULL
  foreach flop [lindex $chains $chain] {
    lassign $flop inst domain
    if {$previous_domain ne "" && $domain ne $previous_domain} {
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$latches"]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect $previous_clock
      set previous [output_net $latch Q]
      puts $record "$chain\t[$latch getName]\t$previous_domain"
      incr latches
    }
    [$inst findITerm SI] connect $previous
    puts $record "$chain\t[$inst getName]\t$domain"
    set previous [output_net $inst QN]
    set previous_domain $domain
    set previous_clock [[$inst findITerm CLK] getNet]
  }
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set old [$bterm getNet]
  $bterm disconnect
  if {$old ne "NULL"} { drop_unread $old }
  $bterm connect $previous
}
close $record
puts "scan: $total flops in $chain_count chains, $latches lockup latches"

# the lockup latches are new instances, which the grid's connection rules have not yet reached
global_connect

source $::env(FLOW_DIR)/scan_enable_net.tcl
