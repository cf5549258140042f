foreach file [concat $::env(CELL_LIBS) [list $::env(MODEL_LIB) $::env(MODEL_SDC)]] {
  if {![file readable $file]} { error "model check: cannot read $file" }
}
foreach lib $::env(CELL_LIBS) {
  read_liberty $lib
}
read_liberty $::env(MODEL_LIB)
read_verilog $::env(WRAPPER_NETLIST)
link_design $::env(WRAPPER_TOP)

# The hand-off SDC counts port delays from a register clock pin inside the block, which the wrapper
# does not have. The timer takes that pin's late arrival for every -max delay and its early arrival
# for every -min delay, inputs and outputs alike, so each such delay is moved onto the view's clock
# pin by the arrival that the SDC states for its corner.
set corner $::env(MODEL_CORNER)
set sdc_file $::env(MODEL_SDC)
set text [read [set channel [open $sdc_file]]]
close $channel
set reference {}
foreach {line clock early late} [regexp -all -inline -line \
    "^# (\\w+) at $corner: .*reference pin early (\[-0-9.\]+) late (\[-0-9.\]+) ps" $text] {
  dict set reference $clock [list $early $late]
}
set pattern { -reference_pin \[get_pins \{[^\}]*\}\]}
set referenced [regexp -all $pattern $text]
if {!$referenced || ![dict size $reference]} {
  error "model check: $sdc_file has $referenced reference pins and no reference arrival at $corner"
}
regsub -all $pattern $text {} text

# a case value on the block's own pins was applied when the view was written, and the wrapper has no such pins
set internal_cases [regsub -all -line {^[ \t]*set_case_analysis[ \t]+\S+[ \t]+\[get_pins .*$} $text {} text]
puts "model check: $internal_cases case values on the block's pins left out"

set ::moved 0
proc move_port_delay {command args} {
  set clock [lindex $args [expr {[lsearch -exact $args -clock] + 1}]]
  if {![dict exists $::reference $clock]} {
    return [uplevel 1 [list layout_$command {*}$args]]
  }
  set max [expr {"-max" in $args}]
  if {$max == ("-min" in $args)} {
    error "$command $args: expected -min or -max"
  }
  lassign [dict get $::reference $clock] early late
  set input [expr {$command eq "set_input_delay"}]
  set offset [expr {$max ? $late : $early}]
  set at [lsearch -regexp -start 1 $args {^-?[0-9.]+$}]
  set delay [lindex $args $at]
  set args [lreplace $args $at $at [expr {$input ? $delay + $offset : $delay - $offset}]]
  incr ::moved
  uplevel 1 [list layout_$command {*}$args]
}
foreach command {set_input_delay set_output_delay} {
  rename $command layout_$command
  proc $command {args} "move_port_delay $command {*}\$args"
}

# hand-off constraints as moved
# The view's clock-to-output arcs carry no derate, so the constraints' own derate is left on the
# view's instance as on any cell. Its setup and hold arcs already contain the block's derate, and
# the constraints derate no timing checks.
eval $text
if {$::moved != $referenced} {
  error "model check: $::moved port delays moved, $referenced had a reference pin"
}

# worst slack at each port
set out [open $::env(MODEL_SLACKS) w]
foreach {side delay} {setup max hold min} {
  foreach end [find_timing_paths -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1] {
    set pin [$end pin]
    set name [get_full_name $pin]
    if {[$pin is_top_level_port]} {
      set direction output
    } elseif {[string match u_block/* $name]} {
      set direction input
      set name [string range $name 8 end]
    } else {
      error "endpoint $name is neither a port nor a pin of the view"
    }
    puts $out [join [list slack $side $name $direction [format %.6f [expr {[$end slack] * 1e9}]]] \t]
  }
}
puts $out end
close $out
