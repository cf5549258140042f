# The constraints count port budgets from the clock tree's mean arrival, which they measure as they
# are read and a chip-level timer can't. Each such reference is written out as one register clock
# pin near the mean at both corners, with its early and late arrival at each corner for a timer
# that has only the Liberty views.
set mode $::env(HANDOFF_MODE)
set source_file $::env(HANDOFF_SOURCE)
set out_file $::env(HANDOFF_OUT)
set corners {slow fast}

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_def $::env(HANDOFF_DEF)
foreach corner $corners {
  read_spef -corner $corner $::env(HANDOFF_SPEF)
}

set ::clock_tree_built 1
read_sdc $source_file
set_propagated_clock [all_clocks]

# the mean-arrival references of the constraints, as the constraints left them
set text [read [set channel [open $source_file]]]
close $channel
set references {}
foreach {line variable clock} [regexp -all -inline -line {^[ \t]*set[ \t]+(\w+)[ \t]+\[at_mean_arrival[ \t]+(\w+)\][ \t]*$} $text] {
  set words [set ::$variable]
  if {[lindex $words 0] ne "-clock" || [lindex $words 2] ne "-reference_pin" || [llength $words] != 4} {
    error "hand-off sdc: $clock has no reference pin ($variable is '$words'); is the clock tree missing?"
  }
  dict set references $variable [list $clock [get_full_name [lindex $words 3]] $line]
}
if {![dict size $references]} {
  error "hand-off sdc: $source_file has no mean-arrival reference"
}

# This timer passes no clock edge through a clock gate whose test enable is held at 1, so with
# scan_en held in shift the registers behind the lane and alignment entry gates drop out of the
# mean, which sign-off counts them in. The means are taken with scan_en free, which changes no
# clock path, and the reference is the register nearest them among those that keep their clock
# with scan_en held, so that the SDC as shipped still finds it clocked.
set enable [get_ports scan_en]
if {![regexp -line {^\s*set_case_analysis\s+(\S+)\s+\[get_ports scan_en\]} $text -> enable_value]} {
  error "hand-off sdc: $source_file does not hold scan_en"
}
proc rising_arrival {pin clock corner} {
  with_output_to_variable report [list report_arrival -scene $corner -digits 6 $pin]
  if {[regexp "\\($clock \\^\\) r (\[-0-9.e\]+):(\[-0-9.e\]+)" $report -> early late]} {
    return [list $early $late]
  }
  return {}
}
# a register counts as clocked when a rising edge reaches it, which is the active edge of all of them
proc clocked {pin corner} {
  with_output_to_variable report [list report_arrival -scene $corner -digits 3 $pin]
  regexp {\^\) r -?[0-9]} $report
}

set first [lindex $corners 0]
set unclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![clocked $pin $first]} { dict set unclocked $pin 1 }
}
set candidates {}
dict for {variable reference} $references {
  set clock [lindex $reference 0]
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[dict exists $unclocked $pin] || [string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    dict lappend candidates $clock $pin
  }
}

unset_case_analysis $enable
set held [dict size $unclocked]
set free 0
foreach pin [dict keys $unclocked] {
  if {![clocked $pin $first]} { incr free }
}
if {$free} {
  error "hand-off sdc: $free registers receive no clock in $mode even with scan_en free"
}
set notes {}
dict for {variable reference} $references {
  lassign $reference clock held_pin definition
  foreach corner $corners {
    dict set means $clock $corner [mean_clock_arrival $clock $corner]
  }
  set best {}
  foreach candidate [dict get $candidates $clock] {
    set off 0
    set arrivals {}
    foreach corner $corners {
      set arrival [rising_arrival $candidate $clock $corner]
      if {![llength $arrival]} { set off Inf; break }
      lassign $arrival early late
      set off [expr {max($off, abs(($early + $late) / 2 - [dict get $means $clock $corner]))}]
      lappend arrivals $corner $early $late
    }
    set name [get_full_name $candidate]
    if {![llength $best] || $off < [lindex $best 0] || ($off == [lindex $best 0] && [string compare $name [lindex $best 1]] < 0)} {
      set best [list $off $name $arrivals]
    }
  }
  if {![llength $best] || [lindex $best 0] == Inf} {
    error "hand-off sdc: no register keeps $clock with scan_en at $enable_value"
  }
  lassign $best off pin arrivals
  dict set references $variable [list $clock $pin $definition]
  foreach {corner early late} $arrivals {
    set mean [dict get $means $clock $corner]
    lappend notes [format "# %s at %s: mean %.1f ps over the registers, reference pin early %.3f late %.3f ps" \
      $clock $corner $mean $early $late]
    puts [format "hand-off sdc: %s %s %s mean %.3f ps, reference %s early %.3f late %.3f ps (%s with scan_en held)" \
      $mode $clock $corner $mean $pin $early $late $held_pin]
  }
}
set_case_analysis $enable_value $enable
puts "hand-off sdc: $mode registers without a clock: $held with scan_en at $enable_value, none with it free"

# resolved copy of the constraints
set lines {}
foreach line [split [string trimright $text \n] \n] {
  if {[regexp {^\s*source\s} $line]} continue
  set skip 0
  dict for {variable reference} $references {
    lassign $reference clock pin definition
    if {$line eq $definition} {
      set skip 1
      lappend lines "# the $clock budgets below count from one register clock pin, the one nearest the mean"
      lappend lines "# arrival of the $clock tree at both corners of the routed layout, with scan_en free"
      lappend lines "# With the Liberty views, count them from the view's $clock pin plus the late arrival"
      lappend lines "# below for each -max delay and the early arrival for each -min delay."
      lappend lines {*}[lsearch -all -inline $notes "# $clock at *"]
      if {$held} {
        lappend lines "# A timer that passes no clock through a clock gate with its test enable at 1 leaves"
        lappend lines "# $held registers behind the lane and alignment entry gates without a clock here."
      }
    }
    set line [string map [list "{*}\$$variable" "-clock $clock -reference_pin \[get_pins {$pin}\]"] $line]
  }
  if {$skip} continue
  lappend lines $line
}
set result [join $lines \n]
foreach pattern {at_mean_arrival mean_clock_arrival {\{\*\}\$} {^\s*source\s}} {
  if {[regexp -line $pattern $result match]} {
    error "hand-off sdc: '$match' is left in the resolved constraints"
  }
}

# the block's trees are built, so its clocks are propagated wherever these constraints are read
lappend lines "" "# clock trees of the routed block" "set_propagated_clock \[all_clocks\]"
set result [join $lines \n]

set generator "# generated by flow/handoff_sdc.tcl from constraints/[file tail $source_file] on [file tail $::env(HANDOFF_DEF)] with [file tail $::env(HANDOFF_SPEF)]"
set channel [open $out_file w]
puts $channel "$generator\n$result"
close $channel
puts "hand-off sdc: $mode written to $out_file"
