Scan fixes and the recorded sign-off
====================================

Run 028 rebuilt the layout at commit 98564f3 with run 026's clock and shift-hold settings, the stitcher that keeps synchronizer first stages off the ends of scan runs, and scan_in taken as asynchronous in func under the 600 ps bound.
The flow took 159 s, and the whole sign-off run with ``--record`` took 41 minutes and ended in SIGNOFF FAIL with 25 checks passed.

The two scan misses of run 019 are gone: ``crossings`` finds no failing synchronizer, and the early run on the same constraints passes ``constrained``.
The shift hold pass leaves two endpoints::

    fail hold/shift/SS: -0.013293 ns (at least 0), scan_in[7] to g_lane[10].u_lane_receiver.read_pointer_lane[1]$_DFF_P_/SI; 2 of 47726 endpoints miss

==========================  ==============  ==============
figure                      run 019         run 028
==========================  ==============  ==============
func setup at SS            +84 ps          +55 ps
func hold at SS and FF      +30, +8 ps      +27, +7 ps
shift hold at SS            -99 ps, 98      -13 ps, 2
ck_core insertion, skew     422, 66 ps      366, 62 ps
Gray buses at SS, worst     167, 79 ps      366, 103 ps
scan shift, 16 chains       not run         pass
==========================  ==============  ==============

The Gray buses stay well within their 600 ps and 150 ps, but lane 1's read pointer grew from 167 to 366 ps end to end after the new stitching moved flops in its column.
The scan-shift bench needed models of the ICGx4 gates that the clock trees now use, and then shifted all 16 chains with no mismatch.
