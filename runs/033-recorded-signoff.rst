Recorded and release sign-off from a fresh checkout
===================================================

Run 033 cloned the repository at commit 01f65a0 into an empty folder and ran ``make final clock_report`` there, then the whole sign-off run with ``--record``.
The flow took 10 minutes from synthesis to GDS, and its final DEF was the same, byte for byte, as run 032's in the working build folder.

Run 032's whole sign-off run had passed every check but ``record``, whose stored setup slack from run 028 (+55 ps) lay more than its tolerance below the new +75 ps::

    fail setup_slack_ns: 0.07527, recorded as 0.054725 (within 0.019)

A run with ``--release`` refuses ``--record`` ("CI and releases compare figures with the record; write it in a run of your own"), so run 033 records the figures without the release bars.

The run took 41 minutes and passed every check::

    SIGNOFF PASS balsamroot: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    figures: ... synth_cells=74614 die_area_um2=68073 ... power_mw=160.1 period_ns=0.952 setup_slack_ns=0.07527 hold_slack_ns=0.003008

Its notes say what the checks left out: the DRC deck ran on 149 of the die's 744 windows, LVS traced the GDS's metal and vias to the cells' pins without extracting devices (the kit has no LVS deck), equivalence and gate simulation compared func only (``scan_en`` and ``scan_mode`` at 0, scan outputs left out), and the SRAMs are black boxes with typical-only timing and stated power, so their paths, power and IR drop are estimates.
The two surviving mutants are a lane entry gate with its clock inverted and a count discard forced outside RUN, which change nothing at the ports in a zero-delay simulation.

=============================  ============  ============
figure                         run 028       run 033
=============================  ============  ============
func setup at SS, TT, FF       +55, +193,    +75, +191,
                               +254 ps       +251 ps
func hold at SS, FF            +27, +7 ps    +28, +9 ps
shift hold at SS, FF           -13, -5 ps    +28, +3 ps
ck_core insertion, skew        366, 62 ps    325, 70 ps
IR drop, worst rail            1.01%         1.17%
power on the workload          161 mW        160 mW
mutants caught, all            28 of 30      29 of 30
mutants caught, control        15 of 20      19 of 20
lines, branches covered        99.1%, 97.0%  99.1%, 97.2%
=============================  ============  ============

The project's own checks on the same layout: Gray buses pass at SS and FF (worst 404 ps end to end and 125 ps spread at SS, lane 1's read pointer), the scan shift passes through all 16 chains with 0 mismatches, SLVT is 6.1% of cells and the routed utilization 58.6%.

Release run (run 034)
---------------------

With the record committed (53ccd87), the whole sign-off run with ``--release`` on the same layout in the same clone took 41 minutes and passed, the record check included::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS balsamroot: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
