# core clock
create_clock -name ck_core -period 952 [get_ports ck_core]

# lane clocks
for {set lane 0} {$lane < 20} {incr lane} {
  create_clock -name rck$lane -period 952 [get_ports rck$lane]
}

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# test clock muxes select the functional clocks and scan shift is off in this mode
set_case_analysis 0 [get_ports scan_mode]
# scan enable is held low, so the scan flops capture their functional data
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the SRAM views are typical only, so their delays get twice the cells' derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# lane data, timed at the pins against its own strobe
for {set lane 0} {$lane < 20} {incr lane} {
  set lane_inputs [get_ports [list lane${lane}_dq* lane${lane}_vld]]
  set_input_delay -clock rck$lane -max 400 $lane_inputs
  set_input_delay -clock rck$lane -min 150 $lane_inputs
}

# controller and phy ports, against the mean arrival of the core tree
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival ck_core]

set ctl_inputs [get_ports {ctl_rd_ready ctl_wr_* ctl_cmd_ready ctl_pkt_in_valid ctl_pkt_in_last ctl_pkt_in_data* ctl_pkt_out_ready}]
set_input_delay {*}$core_outside -max 430 $ctl_inputs
set_input_delay {*}$core_outside -min 0 $ctl_inputs

set ctl_outputs [get_ports {ctl_ready ctl_rd_valid ctl_rd_sub* ctl_rd_data* ctl_cmd_valid ctl_cmd_data* ctl_pkt_in_ready ctl_pkt_out_valid ctl_pkt_out_last ctl_pkt_out_data*}]
set_output_delay {*}$core_outside -max 430 $ctl_outputs
set_output_delay {*}$core_outside -min 0 $ctl_outputs

set phy_outputs [get_ports phy_*]
set_output_delay {*}$core_outside -max 380 $phy_outputs
set_output_delay {*}$core_outside -min 0 $phy_outputs

# lane and core crossings
# Gray pointers, buffer entries read under the synchronized pointer, status bits and reset handshakes
# cross through two-stage synchronizers, so the two sides are never timed against each other. The
# 600 ps bound keeps every Gray bus within one core cycle of its synchronizer and holds the skew
# between its bits well under the period.
set_max_delay 600 -ignore_clock_latency -from [get_clocks rck*] -to [get_clocks ck_core]
# hold has no meaning across these asynchronous clocks, and the bound above keeps the setup side
set_false_path -hold -from [get_clocks rck*] -to [get_clocks ck_core]
# read pointers and reset handshakes return to each lane through its own synchronizers
set_max_delay 600 -ignore_clock_latency -from [get_clocks ck_core] -to [get_clocks rck*]
# hold has no meaning across these asynchronous clocks, and the bound above keeps the setup side
set_false_path -hold -from [get_clocks ck_core] -to [get_clocks rck*]

# asynchronous resets
set resets [get_ports {rst_core_n rst_phy_n}]
# both resets assert asynchronously into the reset synchronizers, and the bound keeps their
# distribution along the strip within one core cycle
set_max_delay 600 -ignore_clock_latency -from $resets
# an asynchronous input has no hold relation to any clock
set_false_path -hold -from $resets

# test ports, used only in shift mode; ck_scan and scan_out are timed here against the core clock
# with a nominal 100 ps so that no port is left untimed
set_input_delay {*}$core_outside -max 100 [get_ports ck_scan]
set_input_delay {*}$core_outside -min 0 [get_ports ck_scan]
set_output_delay {*}$core_outside -max 100 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]
# scan_en is held low in this mode, so scan_in feeds no capture and is taken as asynchronous; its
# wires into every domain's scan inputs keep the crossings' 600 ps bound from the pin
set scan_inputs [get_ports scan_in*]
set_max_delay 600 -ignore_clock_latency -from $scan_inputs
# an asynchronous input has no hold relation to any clock
set_false_path -hold -from $scan_inputs

# scan inputs
set scan_flops [get_cells -quiet -filter "ref_name =~ SDF*" *]
if {[llength $scan_flops]} {
  # The kit's scan flops check hold at SI also without the condition on SE, but with scan_en held
  # at 0 in this mode SI is never captured, so its hold check is dropped here. The RTL top asserts
  # in every simulation that scan_en is 0 at each ck_core edge while scan_mode is 0. Synthesis
  # reads this file before the flops are swapped for their scan twins, when the list is empty.
  set_false_path -hold -to [get_pins -of_objects $scan_flops -filter "lib_pin_name == SI"]
}
