set block [ord::get_db_block]
set core [$block getCoreArea]
set left [$core xMin]
set column [expr {([$core xMax] - $left) / 20.0}]

# A leaf drives at most 48 loads within a box of 40 um width plus height, about 60 fF and 100 ps
# at SS, and a branch eight leaves within 100 um.
set leaf_size 48
set leaf_span [ord::microns_to_dbu 40.0]
set branch_size 8
set branch_span [ord::microns_to_dbu 100.0]
set buffer_master BUFx12f_ASAP7_75t_R

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# groups of at most size items {x y ...} and at most span across, cut along the longer side
# in proportion to their count
proc split_groups {items size span} {
  set count [llength $items]
  set xs [lsort -integer [lmap item $items { lindex $item 0 }]]
  set ys [lsort -integer [lmap item $items { lindex $item 1 }]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {$count <= $size && $width + $height <= $span} { return [list $items] }
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set parts [expr {max(2, ($count + $size - 1) / $size)}]
  set cut [expr {$count * ($parts / 2) / $parts}]
  concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $size $span] \
    [split_groups [lrange $sorted $cut end] $size $span]
}

proc mean_point {items} {
  set x 0
  set y 0
  foreach item $items {
    incr x [lindex $item 0]
    incr y [lindex $item 1]
  }
  list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]
}

proc make_buffer {name master point input} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation {*}$point
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm Y] connect $output
  return $output
}

# loads of scan_en, free of earlier buffers
source $::env(FLOW_DIR)/scan_enable_net.tcl
$port_net setDoNotTouch 0
foreach iterm $sinks { $iterm disconnect }

# loads by column of the strip, one column per lane pitch
set by_column {}
foreach iterm $sinks {
  lassign [centre [$iterm getInst]] x y
  set index [expr {max(0, min(19, int(($x - $left) / $column)))}]
  dict lappend by_column $index [list $x $y $iterm]
}

# The spine runs east from the pin at the mean height of the loads, one stage per column, where
# legalization moves a stage off a macro. Each stage drives the next one and its column's branches,
# and each branch drives up to eight leaves.
set spine_y [lindex [mean_point [concat {*}[dict values $by_column]]] 1]
set pin [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
set spine_net [make_buffer scan_en_root $buffer_master [list $left [$pin yMin]] $port_net]
set tree_nets [list $port_net $spine_net]
set leaves 0
set branches 0
for {set index 0} {$index < 20} {incr index} {
  if {![dict exists $by_column $index]} continue
  set x [expr {int($left + ($index + 0.5) * $column)}]
  set spine_net [make_buffer scan_en_spine_$index $buffer_master [list $x $spine_y] $spine_net]
  lappend tree_nets $spine_net

  set column_leaves {}
  foreach group [split_groups [dict get $by_column $index] $leaf_size $leaf_span] {
    set name scan_en_leaf_${index}_[llength $column_leaves]
    set point [mean_point $group]
    lappend column_leaves [list {*}$point $name $group]
  }
  set column_branches [split_groups $column_leaves $branch_size $branch_span]
  for {set branch 0} {$branch < [llength $column_branches]} {incr branch} {
    set group [lindex $column_branches $branch]
    set branch_net [make_buffer scan_en_branch_${index}_$branch $buffer_master [mean_point $group] $spine_net]
    lappend tree_nets $branch_net
    foreach leaf $group {
      lassign $leaf leaf_x leaf_y name members
      set leaf_net [make_buffer $name $buffer_master [list $leaf_x $leaf_y] $branch_net]
      lappend tree_nets $leaf_net
      set owners {}
      foreach member $members {
        set iterm [lindex $member 2]
        $iterm connect $leaf_net
        set owner [[$iterm getInst] getGroup]
        if {$owner ne "NULL"} { dict incr owners [$owner getName] }
      }
      # Legalization keeps cells out of a lane region unless they belong to its group, and moved
      # leaves of the south band some 30 um away, so a leaf joins the group of most of its loads.
      dict for {owner count} $owners {
        if {2 * $count > [llength $members]} { [$block findGroup $owner] addInst [$block findInst $name] }
      }
      incr leaves
    }
  }
  incr branches [llength $column_branches]
}

# the later repairs leave the tree's nets as built; legalization still moves its buffers
set_dont_touch [lmap net $tree_nets { $net getName }]
global_connect
puts "scan enable: [llength $sinks] loads on $leaves leaves, $branches branches and a spine of [dict size $by_column]"
