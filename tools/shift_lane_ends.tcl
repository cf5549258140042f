# laypnr: the register pins that the lane ports reach, for the shift hold pass; laypnr has
# get_fanout in place of all_fanout
set ::shift_lane_ends [get_fanout -from [get_ports {lane*_dq* lane*_vld}] -endpoints_only]
