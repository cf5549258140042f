source $::env(FLOORPLAN_PLAN)
set block [ord::get_db_block]

# lane regions: the lane receiver, and the write-path output registers and pattern LFSRs of the
# lane's 32 bits; other cells may share a region
set groups {}
foreach entry $floorplan_regions {
  lassign $entry name left bottom right top
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [ord::microns_to_dbu $left] [ord::microns_to_dbu $bottom] \
    [ord::microns_to_dbu $right] [ord::microns_to_dbu $top]
  dict set groups $name [odb::dbGroup_create $region $name]
}

set members {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^g_lane\[(\d+)\]\.u_lane_receiver\.} $name -> lane]} {
  } elseif {[regexp {^u_write_path\.phy_wr_data\[(\d+)\]} $name -> bit]} {
    set lane [expr {$bit / 32}]
  } elseif {[regexp {^u_write_path\.phy_wr_valid\[(\d+)\]} $name -> subchannel]} {
    # each subchannel's valid beside its pin at the middle of the south edge
    set lane [expr {9 + $subchannel}]
  } elseif {[regexp {^u_pattern_generator\.g_dq\[(\d+)\]\.} $name -> dq]} {
    set lane [expr {$dq / 4}]
  } elseif {[regexp {^g_lane_clock\[(\d+)\]\.} $name -> lane]} {
  } else {
    continue
  }
  [dict get $groups lane$lane] addInst $inst
  dict incr members lane$lane
}

dict for {name group} $groups {
  if {![dict exists $members $name]} {
    error "regions: $name has no cells"
  }
  puts "regions: $name holds [dict get $members $name] cells"
}
