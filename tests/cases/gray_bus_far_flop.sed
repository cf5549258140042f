# moves the read pointer register of lane 3, bit 2, about 300 um east of its synchronizer in a placed DEF
s/^\( *- g_lane\\\[3\\\]\.u_lane_receiver\.read_gray\\\[2\\\]\S* \S* + PLACED ( \)[0-9]* [0-9]* )/\1400000 50000 )/
