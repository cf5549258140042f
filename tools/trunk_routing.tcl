# laypnr: the core clock trunk is routed on M6 and M7 alone, where its wide wires are cheapest,
# and its estimates are priced on those layers
set_net_routing -layers M6-M7 [get_nets [lmap net $::clock_trunk_nets { $net getName }]]
