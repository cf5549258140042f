# The platform holds back a quarter of every layer. Mean usage is about 18%, and the last gcells
# over capacity are on the horizontal layers of the south band, where the packet port's readout
# runs along the strip; such layouts routed in detail without a violation, so the reserve is a
# tenth above M4 and a twentieth on M2 to M4.
set_global_routing_layer_adjustment M2-M7 0.10
set_global_routing_layer_adjustment M2-M4 0.05
