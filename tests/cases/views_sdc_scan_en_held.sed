# the shift SDC holding scan_en at the port, as release 1.0 shipped it, under which the entry clock gates pass no clock
s/^set_case_analysis 1 \[get_pins -of_objects \[get_cells -filter "ref_name =~ SDFH\*"\] -filter "lib_pin_name == SE"\]$/set_case_analysis 1 [get_ports scan_en]/
