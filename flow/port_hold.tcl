# hold path of one input port in the flat layout, with the constraints' driving cell or with ideal
# ramps, and the early arrival of the reference pins, to trace a model check difference
foreach name {PORT_NAME PORT_CLOCK PORT_CORNER PORT_SDC PORT_NETLIST PORT_SPEF PORT_REFERENCES} {
  if {![info exists ::env($name)]} { error "port hold: $name is not set" }
}
foreach file [list $::env(PORT_SDC) $::env(PORT_NETLIST) $::env(PORT_SPEF)] {
  if {![file readable $file]} { error "port hold: cannot read $file" }
}
set corner $::env(PORT_CORNER)
if {$corner ni {SS FF}} { error "port hold: corner $corner is neither SS nor FF" }

# libraries of the corner
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_64x256.lib

read_verilog $::env(PORT_NETLIST)
link_design balsamroot
read_spef $::env(PORT_SPEF)

# Port delays count from the clock's edge here, not from a reference pin, because a search behind a
# reference pin takes many minutes; the reference pins' own arrivals are reported below instead.
set text [read [set channel [open $::env(PORT_SDC)]]]
close $channel
set references [regsub -all { -reference_pin \[get_pins \{[^\}]*\}\]} $text {} text]
set ramps [expr {[info exists ::env(PORT_RAMPS)] ? $::env(PORT_RAMPS) : ""}]
if {$ramps ne ""} {
  regsub -all -line {^set_driving_cell .*$} $text {} text
}
eval $text
puts "port hold: $references reference pins taken out of the constraints"

set port [get_ports $::env(PORT_NAME)]
if {$ramps eq ""} {
  puts "=== $::env(PORT_NAME) from the driving cell"
  report_checks -from $port -path_delay min -format full_clock_expanded -fields {slew cap} -digits 2
} else {
  foreach {clock_ramp data_ramp} $ramps {
    set_input_transition $clock_ramp [get_ports $::env(PORT_CLOCK)]
    set_input_transition $data_ramp $port
    puts "=== $::env(PORT_NAME) from a $data_ramp ps ramp, clock ramp $clock_ramp ps"
    report_checks -from $port -path_delay min -format full_clock_expanded -fields {slew} -digits 2
  }
}

# with the driving cell on the clock port too, as the flat sign-off timing has it
if {$ramps eq ""} {
  foreach pin $::env(PORT_REFERENCES) {
    puts "=== reference $pin"
    report_checks -from [get_pins $pin] -path_delay min -format full_clock_expanded -digits 2
  }
}
