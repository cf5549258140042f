# Shift hold of the routed layout at one corner, for the hold ECO. The router's own extraction
# and timer put the scan inputs' hold 12 to 16 ps better than sign-off did (run 028), so this
# runs in OpenROAD, whose extraction sign-off uses, from a DEF. Every judged pin within
# ECO_HOLD_MARGIN goes to ECO_JUDGE_OUT with its slack.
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
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]

# the pins that the shift hold pass judges: scan inputs, synchronizer first stages and the
# registers that any input port reaches. The write data registers, which scan leaves out, came
# within 3 ps of shift hold at FF in run 033 (ctl_wr_data[479]); an input port's path has the
# port budget of setup to spare in function, so a delay buffer there costs no register path.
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
puts [format "hold eco: %s worst shift hold %.1f ps, %d judged pins within %s ps" \
  $::env(ECO_JUDGE_CORNER) [expr {[sta::worst_slack_cmd min] * 1e12}] $count $::env(ECO_HOLD_MARGIN)]

# after the ECO no judged pin may miss
if {[info exists ::env(ECO_JUDGE_REQUIRE)] && $short > 0} {
  error "hold eco: $short judged pins still miss shift hold at $::env(ECO_JUDGE_CORNER)"
}
