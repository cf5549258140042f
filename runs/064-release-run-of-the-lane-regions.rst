Release run of the lane regions at commit deca093
==================================================

``make signoff SIGNOFF_FLAGS=--release`` was run in a fresh clone of commit deca093, with an empty ``build/`` and an empty HOME, and took 1 hour 43 minutes (12.5 GB at most).
Commit deca093 holds the layout flow of run 063 (commit a7888fb) and its record; the commits between change only documents, records and the order in which ``make ci`` runs its targets.
It rebuilt the layout from synthesis, built the views, ran the whole sign-off with the release bars and ``-j 12`` (63 minutes, beside other runs), and then every own check on the final layout.

Sign-off passed with the release bars while ``signoff/pending`` held the project's two own rows (cells added by the layout, and the hold buffers on lane capture inputs)::

    SIGNOFF PASS balsamroot: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    figures: ... synth_cells=86505 ... cell_area_um2=17709 wire_length_um=1.3541e+06 power_mw=165.38
             period_ns=0.952 setup_slack_ns=0.080268 hold_slack_ns=0.009618 ...

The rebuilt layout gave run 063's figures to the last digit (record, 19 of 19), and the committed views equal the rebuilt ones (rebuilt, 7 of 7).
Lock is not applicable in a clone that has no specification lock beside it.

The own checks on the rebuilt layout gave run 063's results:

=============================== ==================================================================
check                           result
=============================== ==================================================================
clock report, SS                ck_core 307.0 ps insertion, 61.4 ps skew; lane trees 98.0 to
                                112.4 ps insertion, 9.2 to 23.7 ps skew
Gray buses                      worst at SS 48.4 ps spread (49.6 ps with clock arrivals) and
                                144.8 ps end to end; at FF 19.7 ps (28.5 ps) and 68.3 ps
scan shift                      16 chains, 24,239 flops and 35 lockup latches, 0 mismatches
four-state check                control outputs known in all 200 cycles after reset
layout figures                  61.1% core utilization, SLVT 7.1% of 109,208 cells
lane places                     6,360 lane receiver registers, all within their regions
model check                     0 comparisons over 5 ps in func and shift at SS and FF
=============================== ==================================================================

``make signoff`` ended with exit status 0.

The early sign-off in CI
------------------------

CI at commit 4178b3e took 1,610 s, and the early sign-off on the placed design about 1,180 s of it.
Three early runs on the placed design of run 063, side by side on the same machine, told where its time goes:

=================================================================== ======== ============================
shift constraints                                                   run      shift audit ended after
=================================================================== ======== ============================
as committed                                                        1,319 s  about 21 minutes
without the hold exception at the scan flops' D pins                1,336 s  about 21 minutes
without the bound and hold exception of the functional inputs       618 s    about 4 minutes
=================================================================== ======== ============================

The exception at the 24,239 D pins costs nothing measurable; the 1,371 functional inputs that shift bounds as asynchronous take the shift audit from about 4 to about 20 minutes.
Sign-off keeps the hold check of a clocked port, so these inputs cannot be given a clock and a cut hold check instead (run 060).
``make ci`` now runs the function checks beside synthesis and placement, and the floorplan check, the equivalence proof and the early sign-off beside each other, so that CI takes about the early sign-off's time and synthesis and placement.
