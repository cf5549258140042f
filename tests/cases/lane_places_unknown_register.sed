# a lane register under a name that the report has no group for
s/^\( *- g_lane\\\[7\\\]\.u_lane_receiver\.\)lap_alarm\(\$_DFFE_PP_ SDFH\)/\1lap_flag\2/
