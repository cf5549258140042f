set block [ord::get_db_block]

# Every load of scan_en, found from the port through the buffers and inverters on the net. These
# are repair buffers or the tree of an earlier step, and all of them are taken out.
set port_net [[$block findBTerm scan_en] getNet]
set old_cells {}
set old_nets {}
set sinks {}
set queue [list $port_net 0]
while {[llength $queue]} {
  set queue [lassign $queue net inverted]
  lappend old_nets $net
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV)} $master]} {
      lappend old_cells $inst
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} { lappend queue $output [expr {$inverted ^ [string match INV* $master]}] }
    } elseif {$inverted} {
      error "scan enable: [$inst getName] reads scan_en inverted"
    } else {
      lappend sinks $iterm
    }
  }
}
foreach net $old_nets { $net setDoNotTouch 0 }
foreach inst $old_cells { $inst setDoNotTouch 0 }
foreach iterm $sinks { $iterm disconnect }
foreach inst $old_cells { odb::dbInst_destroy $inst }
foreach net [lrange $old_nets 1 end] { odb::dbNet_destroy $net }

# The loads wait on the port net, kept from repairs, until the tree is built on the final placement.
# Timing-driven placement would buffer the net otherwise, and a tree built before it would hold
# each leaf's loads together at their first places.
foreach iterm $sinks { $iterm connect $port_net }
set_dont_touch [$port_net getName]
puts "scan enable: [llength $sinks] loads held on the port net, [llength $old_cells] earlier buffers removed"
