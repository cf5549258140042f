Clock ECO and release run of 1.3 at commit a3cb277
====================================================

Run 070's layout missed the core tree's skew target (94.1 ps at SS) on one branch of tap 0, whose two BUFx6f levels had 64 to 68 ps of output slew (record 070).
The hold ECO's OpenROAD judgement of the routed layout at SS in func now lists the generated buffers that drive every ck_core sink later than 70 ps behind the earliest, and the ECO gives them twice their drive or more in place, as it does to slew drivers, and routes their nets again (commit 583ccd5).
On this layout the judgement read the earliest sink at 247.8 ps and listed three buffers::

    clock eco: earliest ck_core sink 247.8 ps, 3 tree buffers above sinks later than 317.8 ps
    hold eco: clkbuf_leaf_31_trunk_tap_0_clock BUFx8_ASAP7_75t_SL becomes BUFx24_ASAP7_75t_SL
    hold eco: clkbuf_3_6__f_trunk_tap_0_clock BUFx6f_ASAP7_75t_SL becomes BUFx12f_ASAP7_75t_SL
    hold eco: clkbuf_leaf_32_trunk_tap_0_clock BUFx8_ASAP7_75t_SL becomes BUFx24_ASAP7_75t_SL

The rule's next size above BUFx8 without the ``f`` suffix is BUFx24, so a leaf of two registers also got it; that costs area and no timing.
The hold ECO added its 128 delay buffers as in run 070, and its judgements after the ECO found no pin within the 10 ps margin at either corner in either mode.

========================= =================== ===================
clock report, ck_core     run 070             run 071
========================= =================== ===================
earliest sink             244.1 ps            244.1 ps
latest sink               338.2 ps            322.6 ps
skew                      94.1 ps (miss)      78.5 ps
========================= =================== ===================

The latest sink is still below the strengthened leaf (``u_comparator.g_dq[14].count[2]``), so 1.5 ps of the 80 ps remain.

Release run
-----------

``make signoff SIGNOFF_FLAGS="--release --record"`` was started in a fresh clone of commit a3cb277 with an empty ``build/`` and an empty HOME.
It rebuilt the layout from synthesis and built the views, which equal the committed ones byte for byte, but sign-off refuses ``--record`` with ``--release`` (``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``), so that make's sign-off step stopped at once; its own checks then ran on the layout.
``make signoff SIGNOFF_FLAGS=--release`` was then run in the same clone: make found the layout and views up to date and ran the whole sign-off with the release bars (72 minutes beside a CI run) and every own check::

    SIGNOFF PASS balsamroot: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    figures: ... synth_cells=86546 ... cell_area_um2=17550 wire_length_um=1.2745e+06 power_mw=164.79
             period_ns=0.952 setup_slack_ns=0.064515 hold_slack_ns=0.010008 ...

The record check compared these figures with run 070's in ``runs/signoff.csv`` (19 of 19 within 2%); the clock ECO moved none of them by more than 0.1%.
Lock is not applicable in a clone that has no specification lock beside it; run 070 compared it (3 of 3).

==================== ====================================================================
check                result
==================== ====================================================================
setup, SS / TT / FF  +64.5 / +175.8 / +225.9 ps (SS: ``u_comparator.g_dq[61].state[3]`` to
                     ``errors[1]``)
hold func, SS / FF   +31.3 / +11.0 ps
hold shift, SS / FF  +25.2 / +10.0 ps
clock slew at TT     52.7 ps at most, 0 of 24,381 pins over 60 ps
port skew, ck_core   26.5 ps at most at SS against 47.6 ps
IR drop              1.41% VDD, 1.32% VSS
coverage             99.1% of lines, 97.3% of branches
mutants              29 of 30 and 19 of 20 (survivors 7 and 94)
goals                cell area 17,550 of 17,900 um2, power 164.8 of 168 mW
==================== ====================================================================

The project's own checks on the same layout, in the same ``make signoff``:

=============================== ==================================================================
check                           result
=============================== ==================================================================
clock report, SS                ck_core 322.6 ps insertion, 78.5 ps skew; lane trees 97.7 to
                                109.5 ps insertion, 9.5 to 20.5 ps skew
Gray buses                      worst at SS 61.9 ps spread (62.0 ps with clock arrivals), lane
                                2's read pointer, and 152.9 ps end to end; at FF 24.3 ps
                                (24.4 ps) and 70.4 ps
scan shift                      16 chains, 24,262 flops and 35 lockup latches, 0 mismatches
four-state check                control outputs known after reset
layout figures                  60.9% core utilization, SLVT 6.7% of 105,631 cells
lane places                     6,360 lane receiver registers, all within their regions
model check                     func and shift at SS and FF, 0 of 108 comparisons over the 5 ps tolerance
sequencer-level reset bench     3 cases pass
reset cones                     2 hazard entries, each allowed
=============================== ==================================================================

The second ``make signoff`` ended with exit status 0 after 86 minutes.
``.ci/run`` in a fresh clone of commit a3cb277 with an empty HOME passed in 1,619 s, beside this run.

Unchecked
---------

The TT views are not compared with the layout, and no fresh timer session was run with the hand-off SDCs of this layout.
The tree step still leaves the late branch (98.2 ps after the trees); the ECO mends it after routing.
