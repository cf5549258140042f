New packet port and the route after the repairs
================================================

Run 031 rebuilt the layout from synthesis with the packet port that clears its link state while ``ctl_ready`` is low (design review S5), the ck_core pin without its buffer, the stitcher that connects the lockup latches' supplies, and the hold ECO stage.
Synthesis gave 74,629 cells with 22,463 registers, one register fewer than before.

Overflow after the repairs
--------------------------

The overflow gate stopped the run before detailed routing::

    global route: 1 gcells with horizontal congestion
    global route: overflow from x 412 to 412 um, y 21 to 21 um

The gcell lies at the pin edge of map 7, with capacity 8 and usage 9, on readout nets from edge table 3 that pass map 7 on their way to the packet port's readout logic west of it.
The first full global route already had this one gcell over, and the incremental updates after the repairs kept it.
A soft placement blockage of 5 um in front of every SRAM's pin edge (run 031a, in a separate build folder) only moved the gcell into the south band under map 7 (x 412 um, y 11 um, capacity 20 and usage 21), so it was dropped.
A full global route of the repaired design, after the incremental updates, ended with no overflow.
The router still wrote the earlier route's markers into that route's report (GRT-1279), so the gate now reads the last congestion table in the log, and uses the report only to locate an overflow.
A log whose last table shows one gcell over (``tests/cases/grt_overflow.log``) fails the gate.

Run 032
-------

With the full route in the repair hook, run 032 routed with 0 violations.
The hold ECO found 2 judged pins within 10 ps at SS and 57 at FF, put 62 buffers on 58 pins, and left the worst judged pin at +28.2 ps at SS and above +10 ps at FF.
Building the layout again at the commit of the hook gave the same DEF, byte for byte.

=============================  ============  ============
figure                         run 028       run 032
=============================  ============  ============
func setup at SS (sign-off)    +54.7 ps      +75.3 ps
hold, worst of func and shift  -13.3 ps      +3.0 ps
ck_core insertion, skew        365.5, 62.2   325.1, 70.3
lane insertion                 158-229 ps    167-234 ps
Gray buses at SS, worst        366, 103 ps   404, 125 ps
SLVT share                     5.3%          6.1%
=============================  ============  ============

Sign-off's slack and electrical checks passed on run 032 (``--only slack,electrical``, 4 minutes).
The Gray-bus figures of run 032 come from OpenROAD's extraction of the routed layout, which the hold ECO writes, and those of run 028 from the router's own, which read hold 12 to 16 ps more optimistic on the same layout.
The worst Gray bus is lane 1's read pointer at SS, 25 ps inside its 150 ps spread.
