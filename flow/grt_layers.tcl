# The platform holds back a quarter of every layer. Mean usage is about 24%, and the last gcells
# over capacity lay at the macros' pin edges just above the south band, where the lanes' data
# leaves the band for the channels, one track over on M3 to M7; such layouts routed in detail
# without a violation, so the reserve is a twentieth. M6 is the only east-west layer over the
# macros, and its last three gcells over capacity sat at the maps' and tables' edges, and M4 holds
# the macros' pins, where one gcell of a later layout stood one track over at map 6's pin edge just
# above the band (run 063), so both keep every track. M3 carries the channels' vertical routes past
# the maps' pin edges, and a layout of release 1.4 ended one track over on M3 just above the
# mouth of the channel between maps 8 and 9 (run 072), so it keeps every track as well.
set_global_routing_layer_adjustment M2-M7 0.05
set_global_routing_layer_adjustment M3 0.0
set_global_routing_layer_adjustment M4 0.0
set_global_routing_layer_adjustment M6 0.0
