Release run of 1.2 at commit a3b4d14 from a clean checkout
===========================================================

``make signoff SIGNOFF_FLAGS=--release`` was run in a fresh clone of commit a3b4d14, with an empty ``build/`` and an empty HOME, and took 1 hour 33 minutes (13.9 GB at most).
It rebuilt the layout from synthesis, built and read back the views (the views check passes, 4 sessions), ran the whole sign-off with the release bars and ``-j 12`` (52 minutes), and then every own check on the final layout.
Commit a3b4d14 differs from the layout of run 067 (commit 8cc98c3) only by the record, documents, the order of ``make ci``, the stock flow's ``-j 1`` and the views check's reading of make's notice (record 068).

::

    SIGNOFF PASS balsamroot: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    figures: ... synth_cells=86505 ... cell_area_um2=17552 wire_length_um=1.2764e+06 power_mw=164.76
             period_ns=0.952 setup_slack_ns=0.063794 hold_slack_ns=0.010007 ...

The rebuilt layout gave run 067's figures to the last digit (record, 19 of 19), and the committed views equal the rebuilt ones (rebuilt, 7 of 7).
``signoff/pending`` held the project's one own row, the cells that the layout adds.
Lock is not applicable in a clone that has no specification lock beside it; run 067 compared it (lock, 3 of 3).

The own checks on the rebuilt layout:

=============================== ==================================================================
check                           result
=============================== ==================================================================
clock report, SS                ck_core 321.5 ps insertion, 75.4 ps skew; lane trees 98.9 to
                                111.6 ps insertion, 8.7 to 21.6 ps skew
Gray buses                      worst at SS 90.0 ps spread (98.1 ps with clock arrivals) and
                                183.2 ps end to end; at FF 37.8 ps (42.5 ps) and 84.1 ps
scan shift                      16 chains, 24,239 flops and 35 lockup latches, 0 mismatches
four-state check                control outputs known in all 200 cycles after reset
layout figures                  60.9% core utilization, SLVT 7.7% of 106,694 cells
lane places                     6,360 lane receiver registers, all within their regions
model check                     0 comparisons over 5 ps in func and shift at SS and FF
=============================== ==================================================================

These are run 067's results.

``make signoff`` ended with exit status 0.
