lassign $argv out_dir
set rtl_files [lrange $argv 1 end]
set top $::env(DESIGN_NAME)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

set_thread_count $::env(NUM_CORES)

# slow corner cells, then the macros, whose ns and pF give way to the cells' ps and fF
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  foreach group {AO_ INVBUF_ OA_ SIMPLE_} date {211120 220122 211120 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${group}${vt}_SS_nldm_$date.lib.gz
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_64x256.lib

# every flop must have a scan twin, and scan flops come in after the floorplan
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDF* ICG*}

# registers keep the names of the text, for the scan swap and for the rtl checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# units stay apart only so that their cells can be counted
set_keep_hierarchy -all -across

# the depth trial overrides the buffer depth, every other run takes the RTL's own
set overrides {}
if {[info exists ::env(ELASTIC_DEPTH)]} {
  lappend overrides -parameter ELASTIC_DEPTH=$::env(ELASTIC_DEPTH)
}
read_rtl -top $top {*}$overrides {*}$rtl_files
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

synthesize -effort medium
report_results
report_cell_usage > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
write_netlist -flat -paths $out_dir/$top.v
