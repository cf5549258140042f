set corner $::env(GRAY_CORNER)
if {$corner ni {ss ff}} { error "gray buses: corner $corner is neither ss nor ff" }
set out_file $::env(GRAY_OUT)
set def_file [expr {[info exists ::env(GRAY_DEF)] ? $::env(GRAY_DEF) : ""}]
set netlist [expr {[info exists ::env(GRAY_NETLIST)] ? $::env(GRAY_NETLIST) : ""}]
set spef [expr {[info exists ::env(GRAY_SPEF)] ? $::env(GRAY_SPEF) : ""}]
set sdc_file [expr {[info exists ::env(GRAY_SDC)] ? $::env(GRAY_SDC) : "constraints/func.sdc"}]
set platform $::env(FLOW_HOME)/platforms/asap7

foreach file [list $def_file $netlist $spef $sdc_file] {
  if {$file ne "" && ![file readable $file]} { error "gray buses: cannot read $file" }
}
if {$def_file eq "" && $netlist eq ""} { error "gray buses: give a DEF or a netlist" }
if {$def_file eq "" && $spef eq ""} { error "gray buses: a netlist alone has no parasitics, give its SPEF or a placed DEF" }

# libraries of the corner
set tag [string toupper $corner]
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$date.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_64x256.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_64x256.lef

# layout and constraints
if {$def_file ne ""} {
  read_def $def_file
} else {
  read_verilog $netlist
  link_design balsamroot
}
read_sdc $sdc_file

# The placed design has no tree and no extraction, so its clocks stay ideal and its wires
# get the platform's per-micron estimate along the placement.
if {$spef ne ""} {
  read_spef $spef
  set_propagated_clock [all_clocks]
  set parasitics "extracted ($spef), clocks propagated"
  set clocks propagated
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement (no SPEF), clocks ideal"
  set clocks ideal
}

# The func constraints false-path hold across the crossings, which leaves no early arrival to
# read; a zero minimum delay in its place gives the early arrival without clock latency.
foreach {launch capture} {rck* ck_core ck_core rck*} {
  unset_path_exceptions -hold -from [get_clocks $launch] -to [get_clocks $capture]
  set_min_delay 0 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
}

# pointer registers and first synchronizer stages by name
proc bits_of {pattern expression} {
  set found {}
  foreach cell [get_cells -quiet $pattern] {
    if {[regexp $expression [get_full_name $cell] -> lane bit]} {
      dict set found $lane $bit $cell
    }
  }
  return $found
}

proc pin_of {cell name} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq $name} { return $pin }
  }
  error "gray buses: [get_full_name $cell] has no pin $name"
}

# late and early arrival at the first stage, from the launch clock pin, over both edges
proc bit_delays {from to min_max} {
  set ends [find_timing_paths -from $from -to $to -path_delay $min_max -endpoint_path_count 8 -unique_edges_to_endpoint]
  set delays {}
  foreach end $ends {
    if {![$end is_path_delay]} {
      error "gray buses: [get_full_name $to] is not bounded by a path delay"
    }
    set launch [get_name [get_property $end startpoint_clock]]
    set capture [get_name [$end target_clk]]
    lappend delays [format %.2f:%s:%s:%s [sta::time_sta_ui [$end data_arrival_time]] [$end end_transition] $launch $capture]
  }
  return [lsort -unique $delays]
}

# late and early rise of the clock at a register clock pin, 0 with ideal clocks
proc clock_arrival {pin propagated} {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    error "gray buses: [get_full_name $pin] has [llength $clocks] clocks, not one"
  }
  if {!$propagated} { return [get_name [lindex $clocks 0]]:0.00:0.00 }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  set fall [get_property $pin arrival_min_fall]
  foreach value [list $late $early $fall] {
    if {![string is double -strict $value] || abs($value) > 1e6} {
      error "gray buses: no clock arrival at [get_full_name $pin]"
    }
  }
  # A pin below an odd number of inverters rises on the clock's falling edge, and its rise arrival
  # would then carry half a period. Such a tree is not expected here, so it stops the run.
  if {$late >= $fall} { error "gray buses: [get_full_name $pin] rises on the falling edge of its clock" }
  return [format %s:%.2f:%.2f [get_name [lindex $clocks 0]] $late $early]
}

set buses {
  write {^g_lane\[(\d+)\]\.u_lane_receiver\.write_gray\[(\d+)\]} *u_lane_receiver.write_gray*
        {^g_lane\[(\d+)\]\.u_lane_receiver\.u_write_sync\.stage1\[(\d+)\]} *u_lane_receiver.u_write_sync.stage1*
  read  {^g_lane\[(\d+)\]\.u_lane_receiver\.read_gray\[(\d+)\]} *u_lane_receiver.read_gray*
        {^g_lane\[(\d+)\]\.u_lane_receiver\.u_read_sync\.stage1\[(\d+)\]} *u_lane_receiver.u_read_sync.stage1*
}

set out [open $out_file w]
puts $out "corner\t$corner"
puts $out "parasitics\t$parasitics"
puts $out "clocks\t$clocks"
puts $out "design\t[expr {$def_file ne "" ? $def_file : $netlist}]"
puts $out "# bit lines: lane, bus, bit, register, first stage, late and early arrivals, launch and capture clock as clock:late:early"
foreach {bus source_expression source_pattern sink_expression sink_pattern} $buses {
  set sources [bits_of $source_pattern $source_expression]
  set sinks [bits_of $sink_pattern $sink_expression]
  foreach lane [lsort -integer [dict keys $sources]] {
    if {![dict exists $sinks $lane]} { error "gray buses: lane $lane has no first stage on its $bus pointer" }
    set source_bits [lsort -integer [dict keys [dict get $sources $lane]]]
    set sink_bits [lsort -integer [dict keys [dict get $sinks $lane]]]
    if {$source_bits ne $sink_bits} {
      error "gray buses: lane $lane $bus pointer has bits $source_bits, its first stage $sink_bits"
    }
    foreach bit $source_bits {
      set source [dict get $sources $lane $bit]
      set sink [dict get $sinks $lane $bit]
      set from [pin_of $source CLK]
      set to [pin_of $sink D]
      set late [bit_delays $from $to max]
      set early [bit_delays $from $to min]
      if {![llength $late] || ![llength $early]} {
        error "gray buses: no path from [get_full_name $from] to [get_full_name $to]"
      }
      set launch_clock [clock_arrival $from [expr {$clocks eq "propagated"}]]
      set capture_clock [clock_arrival [pin_of $sink CLK] [expr {$clocks eq "propagated"}]]
      puts $out [join [list bit $lane $bus $bit [get_full_name $source] [get_full_name $sink] \
        [join $late ,] [join $early ,] $launch_clock $capture_clock] "\t"]
    }
  }
  foreach lane [dict keys $sinks] {
    if {![dict exists $sources $lane]} { error "gray buses: lane $lane has a $bus first stage and no pointer register" }
  }
}
puts $out "end"
close $out
puts "gray buses: $corner written to $out_file"
