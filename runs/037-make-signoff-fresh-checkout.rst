Sign-off from a fresh checkout with make signoff
================================================

``make signoff`` used to run the sign-off command alone on a layout that had to be built beforehand.
It now builds the layout through the hold ECO to GDS, runs the whole sign-off and then the project's own checks on the routed layout, each check running even when one before it fails.
CI now also runs the coverage check, beside the bench and the mutants.

Run 037 cloned the repository at commit cf4811c into an empty folder and ran ``make signoff`` there with 8 threads.
The flow took 10 minutes from synthesis to GDS, and the hold ECO read the same judgement as in run 035::

    hold eco: slow worst shift hold 28.2 ps, 0 judged pins within 10 ps
    hold eco: fast worst shift hold 9.6 ps, 11 judged pins within 10 ps

The whole sign-off run took 42 minutes, compared its figures with the record of run 035 and passed::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS balsamroot: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    figures: ... synth_cells=74614 die_area_um2=68073 ... cell_area_um2=16027 wire_length_um=9.2831e+05 power_mw=160.12 period_ns=0.952 setup_slack_ns=0.07527 hold_slack_ns=0.009601

The lock check did not apply in the clone, which has no locked limits beside it to compare with.
In the working checkout the function checks passed the same day with the lock compared::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  coverage     3 of 3 items passed, 67 s

The own checks then passed on the routed layout in 5 minutes, with the figures of run 035:

==============================  ============================================
check                           result
==============================  ============================================
clock report                    ck_core skew 70.3 ps, insertion 325.1 ps;
                                lanes skew 4.6 to 17.6 ps, insertion 167.1
                                to 233.6 ps
Gray buses                      worst 404.1 ps end to end and 124.5 ps
                                spread at SS, 187.6 ps and 43.6 ps at FF
scan shift                      22,379 flops and 35 lockup latches in 16
                                chains, 0 mismatches
four-state check                control outputs known in all 200 cycles
                                after reset
layout figures                  utilization 58.6%, SLVT 6.1% of 101,356
                                cells
==============================  ============================================

``make signoff`` took 56 minutes in all.
After the run the scan shift check also lists the registers on no chain and fails on any that is not a reset synchronizer stage.
Run again at commit 8e7b41b on the same routed netlist, it listed the 84 stages of the 42 reset synchronizers and passed.

Release run (run 038)
---------------------

``make final`` in the working checkout at commit ebbb41e gave the same final DEF as run 037's clone, byte for byte, in 10 minutes.
The whole sign-off run with ``--release`` on it took 47 minutes and passed, with the lock and the record compared::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS balsamroot: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
