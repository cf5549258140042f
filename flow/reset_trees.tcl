set block [ord::get_db_block]
set core [$block getCoreArea]
set left [$core xMin]
set pair_width [expr {([$core xMax] - $left) / 10.0}]

# Each reset reaches the 42 stages of its 21 reset synchronizers, 20 of them in the lane regions
# along the south band, within the 600 ps bound on asynchronous inputs. Timing-driven placement
# strung up to 18 small buffers in series from rst_core_n to lane 19 (718 ps at global route,
# run 059), so each reset gets a designed tree: a root at its pin, a spine along the band from the
# pin's column both ways, one stage per lane pair, each stage driving the synchronizers of its pair.
proc reset_loads {port} {
  set block [ord::get_db_block]
  set queue [list [[$block findBTerm $port] getNet]]
  set cells {}
  set nets {}
  set loads {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^BUF} [[$inst getMaster] getName]]} {
        lappend cells $inst
        lappend queue [[$inst findITerm Y] getNet]
      } else {
        lappend loads $iterm
      }
    }
  }
  list $cells [lrange $nets 1 end] $loads
}

proc reset_buffer {name master x y input} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm Y] connect $output
  return $output
}

foreach port {rst_core_n rst_phy_n} {
  lassign [reset_loads $port] cells nets loads
  foreach iterm $loads { $iterm disconnect }
  foreach inst $cells { odb::dbInst_destroy $inst }
  foreach net $nets { odb::dbNet_destroy $net }

  set pairs {}
  foreach iterm $loads {
    set box [[$iterm getInst] getBBox]
    set pair [expr {max(0, min(9, int(([$box xMin] - $left) / $pair_width)))}]
    dict lappend pairs $pair $iterm
  }

  set port_net [[$block findBTerm $port] getNet]
  set pin [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {max([$core yMin], min([$core yMax] - [ord::microns_to_dbu 1.0], [$pin yMin]))}]
  set band_y [expr {[$core yMin] + [ord::microns_to_dbu 5.0]}]
  set root [reset_buffer ${port}_root BUFx12f_ASAP7_75t_R $pin_x $pin_y $port_net]
  set tree_nets [list $port_net $root]
  set home [expr {max(0, min(9, int(($pin_x - $left) / $pair_width)))}]

  # the spine: a stage at the pin's pair, then outward along the band one pair at a time
  set spine [dict create]
  set centre [reset_buffer ${port}_spine_$home BUFx12f_ASAP7_75t_R [expr {$left + ($home + 0.5) * $pair_width}] $band_y $root]
  dict set spine $home $centre
  foreach step {-1 1} {
    set previous $centre
    for {set pair [expr {$home + $step}]} {$pair >= 0 && $pair < 10} {incr pair $step} {
      set previous [reset_buffer ${port}_spine_$pair BUFx12f_ASAP7_75t_R [expr {$left + ($pair + 0.5) * $pair_width}] $band_y $previous]
      dict set spine $pair $previous
    }
  }
  dict for {pair net} $spine {
    lappend tree_nets $net
    if {[dict exists $pairs $pair]} {
      foreach iterm [dict get $pairs $pair] { $iterm connect $net }
    }
  }
  set_dont_touch [lmap net $tree_nets { $net getName }]
  puts "reset trees: $port to [llength $loads] synchronizer stages over a spine of [dict size $spine], [llength $cells] earlier buffers removed"
}
