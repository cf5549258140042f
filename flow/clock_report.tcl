# late arrival at the slow corner of every register and macro clock pin, one line a pin
set arrivals [open $::env(CLOCK_ARRIVALS) w]
puts $arrivals "clock,pin,kind,arrival_ps"
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach pin [all_registers -clock $name -clock_pins] {
    set master [[ord::get_db] findMaster [get_property [$pin instance] ref_name]]
    set kind [expr {$master ne "NULL" && [$master isBlock] ? "macro" : "register"}]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      puts $arrivals "$name,[get_full_name $pin],$kind,"
    } else {
      puts $arrivals [format "%s,%s,%s,%.1f" $name [get_full_name $pin] $kind $arrival]
    }
  }
}
close $arrivals
