Lane capture inputs out of the hold repair, and func hold in the hold ECO
=========================================================================

Each layout below leaves the netlist to the repairs after global placement, as the trial of record 065 did, and keeps the hold repair's slack in hand at ends that meet its margin, as run 063 did.
The repairs on the global routes now run in ``flow/grt_repair.tcl`` in the stock step's order, so that the lane capture inputs can be set dont_touch around the timing repair.
Each was laid out at 8 threads and judged by sign-off's slack check alone (``--only slack``), on its own output folder, beside other runs.

============================================ ========== ========== ========== ========== ==========
layout                                       cells      setup SS   hold FF    hold FF    lane capture
                                             added      func       func       shift      hold buffers
============================================ ========== ========== ========== ========== ==========
run 063 (commit a7888fb)                     22,703     +80.3 ps   +13.1 ps   +9.6 ps    8
lane capture nets dont_touch from the        20,144     +74.5 ps   +4.3 ps    +10.0 ps   1
input buffer's output
from the pin through the input buffer        20,141     +63.8 ps   +4.5 ps    +10.0 ps   0
and func hold judged in the hold ECO         20,189     see record 067
============================================ ========== ========== ========== ========== ==========

With only the nets from the input buffers to the capture registers kept out, the repair put its one buffer on ``lane9_dq[7]`` ahead of the input buffer, on the pin's own net; with every net from the pin to the register kept out (1,300 nets of 660 capture registers, 640 of which reach their pin through buffers alone; the 20 valid captures have a gate between), no lane capture has a hold buffer.
The hold repair on the global routes then found 767 buffers' worth of short ends elsewhere, against 1,209 in run 063 and 30 when it kept nothing in hand (record 065).

Func hold at FF now ended at +4.3 to +6.1 ps on five controller write-data inputs (``ctl_wr_data[449]``, ``[553]``, ``[597]``, ``[606]``, ``[456]``) into the write path's input registers, where run 063 had +13.1 ps at the same kind of pin.
The hold ECO on the routed layout judged shift alone.
It now also times func at both corners from the same extraction (OpenROAD's, which sign-off uses) and gives the registers that input ports reach their delay buffers by the same rule: on this layout it found 48 such pins within the 10 ps margin at FF, worst 4.5 ps, which was sign-off's figure to the tenth, and none at SS.
After the ECO its own judgement read +10.0 ps of func hold at FF and +30.2 ps at SS, and shift kept +10.0 and +23.9 ps.
The ECO added 168 buffers in all, 120 at scan inputs and 48 at write-data inputs.

Setup at SS fell to +63.8 ps on the packet port's readout (``slice_select[15]`` to ``ctl_pkt_out_data[6]``): without the placement's own buffers, the setup repair after the trees buffers the 1,280-bit readout on placed wires (1,594 of its 5,760 buffers in the trial of record 065 lead to packet port registers).

Cells added by class on the layout with the ECO judging both modes (``make cell_classes``):

==================================================== ========= =========
class                                                run 063   this one
==================================================== ========= =========
hold buffers, func (trees and global routes)         5,660     5,754
hold buffers, shift (trees) and hold ECO             748       743
slew and capacitance repair                          9,678     2,312
setup repair                                         3,562     7,019
port buffers                                         2,825     2,829
clock trees                                          1,586     1,585
reset and scan_en trees                              677       683
tie cells, lockup latches                            104       100
synthesized cells removed                            -2,137    -836
total                                                22,703    20,189
==================================================== ========= =========
