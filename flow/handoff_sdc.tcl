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

# scan enable
# The kit's clock gate has its rising CLK to GCLK arc only in an arc without a condition, beside
# falling arcs under "ENA + !ENA * SE" and "!ENA * !SE". OpenSTA drops such an arc once a
# condition beside it is true, so a gate whose SE follows scan_en held at 1 passes no rising
# edge and the registers behind the lane and alignment entry gates lose their clock. Where the
# source holds scan_en at 1, the shift SDC therefore holds the scan flops' SE pins instead and
# leaves the gates' test enables to follow scan_en, whose tester budget is then that of scan_in.
# The rising arc has one delay whatever the enables, so no clock arrival changes.
if {![regexp -line {^[ \t]*set_case_analysis[ \t]+(\S+)[ \t]+\[get_ports scan_en\][ \t]*$} $text held_line enable_value]} {
  error "hand-off sdc: $source_file does not hold scan_en"
}
set enable [get_ports scan_en]
set flop_enables {[get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == SE"]}
set replacements {}
set additions {}
if {$enable_value eq "1"} {
  set held {}
  foreach pin [get_pins */SE] {
    if {[sta::pin_sim_logic_value $pin] eq "1"} { dict set held [get_full_name $pin] 1 }
  }
  set flops [subst $flop_enables]
  foreach pin $flops {
    set name [get_full_name $pin]
    if {![dict exists $held $name]} {
      error "hand-off sdc: $name is a scan enable that scan_en does not hold"
    }
    dict unset held $name
  }
  dict for {name value} $held {
    if {![string match ICG* [get_property [get_cells -of_objects [get_pins $name]] ref_name]]} {
      error "hand-off sdc: scan_en holds $name, which is neither a scan flop's nor a clock gate's"
    }
  }
  set gates [dict size $held]
  if {![llength $flops] || !$gates} {
    error "hand-off sdc: scan_en holds [llength $flops] scan flops and $gates clock gates in $mode"
  }
  dict set replacements $held_line [list \
    "# The enable is held at the scan flops' own pins and not at scan_en, because OpenSTA passes no" \
    "# clock through an entry clock gate whose test enable is held at 1. The gates' test enables" \
    "# follow scan_en, which is timed like scan_in below. With the Liberty views this line finds no" \
    "# pin and is left out, since the views were written under it." \
    "set_case_analysis 1 $flop_enables"]

  # scan_en gets the budget of the scan inputs, after their last line
  set budgets [regexp -all -inline -line {^[ \t]*set_input_delay[ \t].*\[get_ports scan_in\*\][ \t]*$} $text]
  if {![llength $budgets]} {
    error "hand-off sdc: $source_file gives scan_in no input delay"
  }
  set lines {"# scan_en reaches only the entry clock gates' test enables here"}
  foreach line $budgets {
    lappend lines [string map {{[get_ports scan_in*]} {[get_ports scan_en]}} $line]
  }
  dict set additions [lindex $budgets end] $lines

  unset_case_analysis $enable
  set_case_analysis 1 $flops
  foreach line [lrange $lines 1 end] {
    uplevel #0 $line
  }
  puts "hand-off sdc: $mode holds [llength $flops] scan flop enables; $gates clock gate test enables follow scan_en"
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
  if {![clocked $pin $first]} { lappend unclocked [get_full_name $pin] }
}
if {[llength $unclocked]} {
  error "hand-off sdc: [llength $unclocked] registers receive no clock in $mode, [lindex $unclocked 0] first"
}

set notes {}
dict for {variable reference} $references {
  lassign $reference clock held_pin definition
  foreach corner $corners {
    dict set means $clock $corner [mean_clock_arrival $clock $corner]
  }
  set best {}
  foreach candidate [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[string match fakeram* [get_property [get_cells -of_objects $candidate] ref_name]]} continue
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
    error "hand-off sdc: no register of $clock has a rising arrival at both corners"
  }
  lassign $best off pin arrivals
  dict set references $variable [list $clock $pin $definition]
  foreach {corner early late} $arrivals {
    set mean [dict get $means $clock $corner]
    lappend notes [format "# %s at %s: mean %.1f ps over the registers, reference pin early %.3f late %.3f ps" \
      $clock $corner $mean $early $late]
    puts [format "hand-off sdc: %s %s %s mean %.3f ps, reference %s early %.3f late %.3f ps (%s as read)" \
      $mode $clock $corner $mean $pin $early $late $held_pin]
  }
}
puts "hand-off sdc: $mode registers without a clock: none"

# resolved copy of the constraints
set lines {}
foreach line [split [string trimright $text \n] \n] {
  if {[regexp {^\s*source\s} $line]} continue
  set skip 0
  set written [list $line]
  if {[dict exists $replacements $line]} {
    set written [dict get $replacements $line]
  }
  if {[dict exists $additions $line]} {
    lappend written {*}[dict get $additions $line]
  }
  dict for {variable reference} $references {
    lassign $reference clock pin definition
    if {$line eq $definition} {
      set skip 1
      lappend lines "# the $clock budgets below count from one register clock pin, the one nearest the mean"
      lappend lines "# arrival of the $clock tree at both corners of the routed layout, under these constraints"
      lappend lines "# With the Liberty views, count them from the view's $clock pin plus the late arrival"
      lappend lines "# below for each -max delay and the early arrival for each -min delay."
      lappend lines {*}[lsearch -all -inline $notes "# $clock at *"]
    }
  }
  if {$skip} continue
  dict unset replacements $line
  dict unset additions $line
  foreach entry $written {
    dict for {variable reference} $references {
      lassign $reference clock pin definition
      set entry [string map [list "{*}\$$variable" "-clock $clock -reference_pin \[get_pins {$pin}\]"] $entry]
    }
    lappend lines $entry
  }
}
if {[dict size $replacements] || [dict size $additions]} {
  error "hand-off sdc: lines not found in $source_file: [concat [dict keys $replacements] [dict keys $additions]]"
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
