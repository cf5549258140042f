# Legalization keeps a cell out of a lane region unless it belongs to the region's group, so cells
# that the flow adds between a lane's members, or between its pins and its members, join the
# group before each legalization. A cell joins when every cell that it connects to on its signal
# nets is in that one group or is another cell that joins with it, and every port it touches is
# one of the lane's pins.
proc ::lane_of_port {name} {
  if {[regexp {^(?:lane|rck)(\d+)} $name -> lane]} { return $lane }
  if {[regexp {^phy_wr_data\[(\d+)\]} $name -> bit]} { return [expr {$bit / 32}] }
  return ""
}

proc ::adopt_lane_cells {} {
  set block [ord::get_db_block]
  set adopted 0
  while 1 {
    set joined 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
      set lanes {}
      set free 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst} continue
          set group [$neighbour getGroup]
          if {$group eq "NULL"} {
            incr free
          } else {
            dict set lanes [$group getName] 1
          }
        }
        foreach bterm [$net getBTerms] {
          set lane [::lane_of_port [$bterm getName]]
          if {$lane eq ""} { incr free } else { dict set lanes lane$lane 1 }
        }
      }
      if {$free == 0 && [dict size $lanes] == 1} {
        [$block findGroup [lindex [dict keys $lanes] 0]] addInst $inst
        incr joined
      }
    }
    incr adopted $joined
    if {$joined == 0} break
  }
  puts "lane groups: $adopted cells joined their lane's group"
}
