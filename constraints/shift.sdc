# scan clock, through every test clock mux
create_clock -name ck_scan -period 10000 [get_ports ck_scan]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# test clock muxes select ck_scan for every register
set_case_analysis 1 [get_ports scan_mode]
# the chains shift, so every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the SRAM views are typical only, so their delays get twice the cells' derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# tester ports, against the mean arrival of the scan tree
source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival ck_scan]

set_input_delay {*}$scan_outside -max 3000 [get_ports scan_in*]
set_input_delay {*}$scan_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$scan_outside -max 3000 [get_ports scan_out*]
set_output_delay {*}$scan_outside -min 0 [get_ports scan_out*]

# functional ports; the functional clock ports are deselected by every test clock mux
set functional_clocks [get_ports {ck_core rck*}]
set_input_delay {*}$scan_outside -max 3000 $functional_clocks
set_input_delay {*}$scan_outside -min 0 $functional_clocks
# The tester holds the functional inputs through shift, and with scan_en at 1 no register captures
# them, so they are asynchronous here, under the bound that every asynchronous input keeps.
set functional_inputs [get_ports {lane*_dq* lane*_vld ctl_rd_ready ctl_wr_* ctl_cmd_ready ctl_pkt_in_valid ctl_pkt_in_last ctl_pkt_in_data* ctl_pkt_out_ready}]
set_max_delay 600 -ignore_clock_latency -from $functional_inputs
# an asynchronous input has no hold relation to the scan clock
set_false_path -hold -from $functional_inputs
set functional_outputs [get_ports -filter "direction == output" {ctl_* phy_*}]
set_output_delay {*}$scan_outside -max 3000 $functional_outputs
set_output_delay {*}$scan_outside -min 0 $functional_outputs

# asynchronous resets
set resets [get_ports {rst_core_n rst_phy_n}]
# an asynchronous input has no hold relation to the scan clock
set_false_path -hold -from $resets
# the reset synchronizers still assert asynchronously in this mode, under the same bound as in function
set_max_delay 600 -ignore_clock_latency -from $resets

# scan flop data inputs
# The kit's scan flops check hold at D also without the condition on SE, but scan_en is 1 through
# shift and D is never captured, so its hold check is dropped in this mode. SI stays timed. The
# scan shift bench asserts that scan_en is 1 at every shift edge.
set_false_path -hold -to [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*" *] -filter "lib_pin_name == D"]
