# Hold of the routed layout in one mode at one corner, for the hold ECO. The router's own
# extraction and timer put the scan inputs' hold 12 to 16 ps better than sign-off did (run 028),
# so this runs in OpenROAD, whose extraction sign-off uses, from a DEF. Every judged pin within
# ECO_HOLD_MARGIN goes to ECO_JUDGE_OUT with its slack. ECO_JUDGE_MODE is shift or func, timed
# by the constraints in ECO_JUDGE_SDC.
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib $::env([string toupper $::env(ECO_JUDGE_CORNER)]_LIB_FILES) {
  read_liberty $lib
}
read_def $::env(ECO_JUDGE_DEF)

set spef [file rootname $::env(ECO_JUDGE_DEF)].spef
if {![file exists $spef]} {
  source $::env(FLOW_DIR)/via_resistance.tcl
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
}
read_spef $spef

set ::clock_tree_built 1
foreach sdc $::env(ECO_JUDGE_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
set mode $::env(ECO_JUDGE_MODE)

# This timer passes no clock edge through a clock gate whose test enable is held at 1, so with
# scan_en held the lane and alignment entry registers go untimed in shift. Sign-off times them,
# and a scan chain that starts at one read -199 ps of hold at SS (run 042), so the enable is left
# free here.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

# the pins that the shift hold pass judges: scan inputs, synchronizer first stages and the
# registers that any input port reaches. The write data registers, which scan leaves out, came
# within 3 ps of shift hold at FF in run 033 (ctl_wr_data[479]); an input port's path has the
# port budget of setup to spare in function, so a delay buffer there costs no register path.
# In func the scan inputs have no hold check, and the same rule takes the registers that input
# ports reach: the write-data inputs came 4 to 6 ps short of the margin at FF there (run 066).
proc judged {path} {
  set name [get_full_name [get_property $path endpoint]]
  # a port's pin is named without an instance
  set start [get_full_name [get_property $path startpoint]]
  expr {[string match */SI $name] || [string match *sync.stage1*/D $name] || ![string match */* $start]}
}

set out [open $::env(ECO_JUDGE_OUT) w]
set count 0
set short 0
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $::env(ECO_HOLD_MARGIN)] {
  set name [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  if {[judged $path]} {
    puts $out "$name $slack"
    incr count
    if {$slack < 0} { incr short }
  } else {
    puts $out "# $name $slack not judged"
  }
}
close $out
puts [format "hold eco: %s worst %s hold %.1f ps, %d judged pins within %s ps" \
  $::env(ECO_JUDGE_CORNER) $mode [expr {[sta::worst_slack_cmd min] * 1e12}] $count $::env(ECO_HOLD_MARGIN)]

# drivers of the nets over the slew limit, which the global routes read under it
with_output_to_variable slew_report { report_check_types -max_slew -violators }
set drivers {}
foreach line [split $slew_report \n] {
  if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
    set net [get_nets -of_objects [get_pins $name]]
    foreach driver [get_pins -of_objects $net -filter "direction == output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] $name
    }
  }
}
set out [open $::env(ECO_JUDGE_SLEW_OUT) w]
dict for {driver pin} $drivers {
  puts $out "$driver $pin"
}
close $out
puts "hold eco: $::env(ECO_JUDGE_CORNER) [dict size $drivers] drivers of nets over the slew limit"

# The tree builder can leave a branch of the core tree behind weak buffers (run 070: two BUFx6f
# levels below tap 0 put 19 sinks 94 ps behind the earliest at SS; run 072: a BUFx4 three levels
# above 76 sinks of tap 2, which also drives three early leaves, put them 80 ps behind). For each
# ck_core sink later than ECO_CLOCK_SKEW behind the earliest, every generated buffer between its
# clock pin and the designed tree goes to ECO_CLOCK_OUT. The walk stops at the first trunk, tap or
# early leaf buffer.
if {[info exists ::env(ECO_CLOCK_OUT)]} {
  set sinks {}
  foreach pin [all_registers -clock ck_core -clock_pins] {
    lappend sinks [list [get_property $pin arrival_max_rise] $pin]
  }
  set earliest [lindex [lsort -real -index 0 $sinks] 0 0]
  # arrivals come in the constraints' unit, ps
  set limit [expr {$earliest + $::env(ECO_CLOCK_SKEW)}]
  set late {}
  foreach sink $sinks {
    lassign $sink arrival pin
    if {$arrival <= $limit} continue
    set load $pin
    for {set level 0} {$level < 12} {incr level} {
      set driver [get_pins -of_objects [get_nets -of_objects $load] -filter "direction == output"]
      set buffer [get_cells -of_objects $driver]
      set name [get_full_name $buffer]
      if {![string match clkbuf_* $name]} break
      dict set late $name [get_full_name $pin]
      set load [get_pins -of_objects $buffer -filter "direction == input"]
    }
  }
  set out [open $::env(ECO_CLOCK_OUT) w]
  dict for {buffer pin} $late {
    puts $out "$buffer $pin"
  }
  close $out
  puts [format "clock eco: earliest ck_core sink %.1f ps, %d tree buffers above sinks later than %.1f ps" \
    $earliest [dict size $late] $limit]
}

# after the ECO no judged pin may miss and no net may exceed the slew limit
if {[info exists ::env(ECO_JUDGE_REQUIRE)] && $short > 0} {
  error "hold eco: $short judged pins still miss $mode hold at $::env(ECO_JUDGE_CORNER)"
}
if {[info exists ::env(ECO_JUDGE_REQUIRE)] && [dict size $drivers] > 0} {
  error "hold eco: [dict size $drivers] nets still over the slew limit at $::env(ECO_JUDGE_CORNER)"
}
