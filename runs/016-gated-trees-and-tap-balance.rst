Gated trees and tap balance
===========================

The RTL now instantiates the clock gates as ICGx1 cells and the test clock
muxes as an AO22 with an inverter. With the gated nets listed in the same
tree builder call as the taps and lane roots (run 013), the gated trees were
built alone and left unbalanced::

    ck_core   17339     15     272.6     499.7    227.1  u_deskew.g_output[16].output_word[23]$_DFF_P_/CLK  MISS
    rck10       260      0     164.1     374.2    210.1  g_lane[10].u_lane_receiver.g_entry[1].entry_word[31]$_DFF_P_/CLK  MISS

and hold repair added 14,107 buffers. Listing the gated nets first in the same
call changed nothing. The hook now builds the gated trees in a call of its
own, deepest first, and the flow's call then builds the tap and lane trees
over them, counting the time behind each gate (run 014). The lanes came to
3 to 24 ps of skew.

ck_core still spread over 146 ps, because each tap's tree is balanced only
within itself. The router's tree report gave the depth below each tap::

    trunk_tap_0  677 sinks   61.1 - 63.5 ps
    trunk_tap_3  3071 sinks  163.0 - 175.7 ps
    trunk_tap_7  2132 sinks  176.4 - 191.9 ps
    trunk_tap_8  1034 sinks  79.2 - 81.5 ps

The taps with gated registers are the deep ones. Run 016 swaps every ICGx1
for ICGx4, which drives its 32 registers without a buffer of the tree, and
puts delay buffers (BUFx4, about 20 ps each) ahead of each tap whose latest
sink is early against the deepest tap: 0 to 6 buffers a tap. The router's
own ``repair_clock_tree`` had changed no cell on the same tree.

==========================  ==========  ==========  ==========
final layout, SS, extracted  ck_core     rck0-19     target
==========================  ==========  ==========  ==========
skew                        71.2 ps     5.5-19.1    80 ps
insertion                   421.3 ps    168-290     350 ps
==========================  ==========  ==========  ==========

The ck_core insertion is 71 ps over its cap. About 225 ps of it is the trunk
to the tap outputs (port buffer, mux, root, half and tap buffers), and the
deepest gated tap adds 200 ps. The one gcell over capacity in the south band
(x 407 um, y 10 um) was left, and the layout routed in detail with 0
violations.
