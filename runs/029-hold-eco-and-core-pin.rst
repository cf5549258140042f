Hold ECO on the routed layout and the core clock pin
=====================================================

Run 028 left two shift hold misses at SS after routing, both at scan inputs of lane 10, and the ck_core tree 16 ps over its insertion cap.

Shift hold ECO (run 029)
------------------------

The shift hold pass after the clock trees works on estimated wires.
The router's own extraction and timer, read on the routed layout, put the worst scan input at +3.0 ps at SS where sign-off read -13.3 ps, so a fix judged by them would have missed.
OpenROAD's extraction and timer, which sign-off also uses, read the same pin at -23.9 ps from a DEF of the layout, on the pessimistic side of sign-off.
The new eco stage therefore judges the scan inputs, lane captures and synchronizer first stages in OpenROAD at SS and at FF, places a chain of BUFx2 beside every pin within 10 ps (one buffer for each 15 ps short at SS or 7 ps at FF), routes the touched nets incrementally and judges again.
The stage fails if any judged pin still misses, and that second judgement was run once on the layout before the ECO, where it stopped with "3 judged pins still miss shift hold at slow".

On run 028's layout the ECO put 36 buffers on 29 pins, and the router ended with 0 violations::

    hold eco: slow worst shift hold 24.7 ps, 0 judged pins within 10 ps
    hold eco: fast worst shift hold 8.3 ps, 0 judged pins within 10 ps

Sign-off's slack and electrical checks on that layout passed, with every item of func and shift at SS, TT and FF met::

    PASS  electrical   13 of 13 items passed, 229 s
    figures: period_ns=0.952 setup_slack_ns=0.054725 hold_slack_ns=0.008666

Core clock pin (run 030)
------------------------

The buffer at the ck_core pin fed only the core test clock mux beside it and added 20 ps to every core clock path.
Run 030 rebuilt the clock trees and everything after them on run 028's netlist without it.

=========================  ============  ============
ck_core at SS, extracted   run 028       run 030
=========================  ============  ============
insertion                  365.5 ps      344.5 ps
skew                       62.2 ps       62.4 ps
earliest pin               303.3 ps      282.1 ps
=========================  ============  ============

The insertion figure is the project's clock report, which reads late arrivals with the 5% late derate of the constraints.
Sign-off was not run on run 030's layout, which was a trial in a separate build folder.

Supply pins
-----------

The floorplan check now also holds every supply pin of the placed design to VDD or VSS.
On run 028's placement it found the 35 scan lockup latches with both supply pins open::

    FAIL 70 supply pins not on VDD or VSS, such as scan_lockup_0_0/VDD

The stitcher creates them after the grid's global connection, which only the final report ran again, so the routed layout was connected and sign-off's grid and LVS checks had passed.
The stitcher now connects them itself.
