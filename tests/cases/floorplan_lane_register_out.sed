/^ *- g_lane\\\[7\\\]\.u_lane_receiver\.capture_valid\$_DFF_P_ /s/+ PLACED ( [0-9]* \([0-9]*\) )/+ PLACED ( 250020 \1 )/
