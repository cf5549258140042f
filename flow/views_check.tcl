# read-back of the hand-off views at one corner in a fresh timer session: the kit's Liberty,
# the routed netlist, its SPEF and one stand-alone SDC, then the mode's own Liberty view
set corner $::env(CHECK_CORNER)
set out $::env(CHECK_OUT)
foreach file [list $::env(CHECK_NETLIST) $::env(CHECK_SPEF) $::env(CHECK_SDC) $::env(CHECK_LIBERTY)] {
  if {![file readable $file]} { error "views check: cannot read $file" }
}

foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(DESIGN_NAME)
read_sdc $::env(CHECK_SDC)
read_spef $::env(CHECK_SPEF)

# unconstrained ports and endpoints, unclocked registers, loops
check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints -no_clock -loops -generated_clocks

# registers that no rising clock edge reaches, the first few by name
set registers 0
set unclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  incr registers
  with_output_to_variable report [list report_arrival -digits 3 $pin]
  if {![regexp {\^\) r -?[0-9]} $report]} { lappend unclocked [get_full_name $pin] }
}
set channel [open $out.clocks w]
puts $channel "registers $registers unclocked [llength $unclocked]"
foreach pin [lrange $unclocked 0 19] {
  puts $channel "unclocked $pin"
}
close $channel

# port list of the netlist
set channel [open $out.ports w]
foreach port [get_ports *] {
  puts $channel "[get_full_name $port] [get_property $port direction]"
}
close $channel

# worst slacks at the ports and inside, for comparison with sign-off
# Path groups stand in for -from and -to, because a filtered search on ports with reference pins
# took minutes each.
group_path -name port_inputs -from [all_inputs]
group_path -name port_outputs -to [all_outputs]
proc worst {delay group} {
  set paths [find_timing_paths -path_delay $delay -sort_by_slack {*}[expr {$group eq "" ? {} : [list -path_group $group]}]]
  if {![llength $paths]} { return "none" }
  format %.1f [get_property [lindex $paths 0] slack]
}
set channel [open $out.slack w]
foreach {label group} {inputs port_inputs outputs port_outputs all {}} {
  puts $channel "$label setup [worst max $group] hold [worst min $group]"
}
close $channel

read_liberty $::env(CHECK_LIBERTY)
if {[llength [get_lib_cells -quiet */$::env(DESIGN_NAME)]] != 1} {
  error "views check: $::env(CHECK_LIBERTY) has no cell $::env(DESIGN_NAME)"
}
puts "views check: finished $corner [file tail $::env(CHECK_SDC)]"
