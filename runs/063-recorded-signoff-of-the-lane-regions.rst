Recorded sign-off of the lane regions
=====================================

The layout of commit a7888fb differs from run 062's by the scan stitching, which no longer lets a synchronizer's first stage drive a lockup latch, and by M4 keeping every track in global route.
It routed with no gcell over capacity and no router violation, and the hold ECO added 107 buffers at scan inputs.
``make views`` built and read back its views, which were copied to ``views/`` with the same commit; the LEF is byte for byte release 1.1's.
The whole sign-off run with ``--record`` and ``-j 10`` took 57 minutes::

    SIGNOFF PASS balsamroot: 29 passed; not applicable: frozen, antenna, levels, faults, record
    figures: ... synth_cells=86505 ... cell_area_um2=17709 wire_length_um=1.3541e+06 power_mw=165.38
             period_ns=0.952 setup_slack_ns=0.080268 hold_slack_ns=0.009618 ...

``runs/signoff.csv`` now holds this run's figures.

============================ ===================================================================
check                        result
============================ ===================================================================
setup, SS / TT / FF          +80.3 / +201.4 / +252.5 ps (SS: packet port read buffer to its
                             output register)
hold func, SS / FF           +44.1 / +13.1 ps (``ctl_wr_data``)
hold shift, SS / FF          +28.6 / +9.6 ps (FF: scan hop between lane 9's alignment entries)
clock slew at TT             54.5 ps at most, 0 of 24,358 pins over 60 ps
port skew, ck_core           26.5 ps at most against 47.6 ps
crossings                    7 of 7
coverage                     99.1% of lines, 97.3% of branches
mutants                      29 of 30 and 19 of 20 (survivors 7 and 94)
IR drop                      1.18% VDD, 1.32% VSS
power                        165.4 mW
goals                        4 of 4 (cell area 17,709 of 17,900 um2, power 165.4 of 168 mW)
============================ ===================================================================

The project's own checks on the same layout:

=============================== ==================================================================
check                           result
=============================== ==================================================================
clock report, SS                ck_core 307.0 ps insertion, 61.4 ps skew; lane trees 98.0 to
                                112.4 ps insertion, 9.2 to 23.7 ps skew
Gray buses                      worst at SS 48.4 ps spread (49.6 ps with clock arrivals) and
                                144.8 ps end to end; at FF 19.7 ps (28.5 ps) and 68.3 ps
scan shift                      16 chains, 24,239 flops and 35 lockup latches, 0 mismatches
four-state check                control outputs known in all 200 cycles after reset
lane places, floorplan check    6,360 lane receiver registers and 642 write-path output
                                registers in their regions; floorplan check passes
layout figures                  61.1% core utilization, SLVT 7.1% of 109,208 cells
model check                     func and shift at SS and FF within 5 ps, worst 4.3 ps
                                (``scan_in[4]`` hold in shift at FF)
cell classes                    22,703 cells added to the 86,505 synthesized
=============================== ==================================================================

The model check first failed 42 of 50 comparisons in shift at FF, on every input group: the functional inputs are asynchronous in shift since run 062 and have no hold and only a bare bound there.
``flow/model_check.py`` now leaves them out of the shift comparison, as it leaves out the resets, and keeps the outputs and the scan ports; ``make model_check_case`` still fails on a view with an arc removed.

Cells added by class, against release 1.0's layout (run 044, record 040; release 1.1 added 32,028 in all):

==================================================== ========= =========
class                                                run 044   run 063
==================================================== ========= =========
hold buffers, func                                   9,793     5,660
hold buffers, shift                                  4,701     748
slew and capacitance repair                          6,536     9,678
setup repair                                         2,033     3,562
port buffers                                         2,826     2,825
clock trees                                          1,833     1,586
reset and scan_en trees                              0         677
tie cells, lockup latches                            102       104
synthesized cells removed                            -451      -2,137
total                                                27,373    22,703
==================================================== ========= =========

The hold exceptions at the scan flops' unsampled pins and the shallow lane trees took 8,086 hold buffers away, and no lane capture needs one for hold; but the hold repair on the global routes still put 8 on lane capture inputs (lanes 5, 8, 11, 13 and 14), where sign-off's timing reads about 87 ps of hold at FF without them, and its cause was not traced.
Hold at the SRAM inputs took 3,274 buffers and at the controller write-data inputs 2,039.
The slew repair of timing-driven placement grew to 9,311, most of it on the packet port's readout, and the setup repair to 3,562; three layouts of the same flow added 20,969, 21,982 and 22,703 cells in all (records 060, 062 and this one).
The target of 16,000 is therefore missed, and ``signoff/pending`` holds it with this cause.

CI (``.ci/run`` in a fresh clone of commit 4178b3e with an empty HOME) passed in 1,610 s, over its 20-minute aim.
The early sign-off on the placed design took most of it: its audit of the shift constraints ran about 18 minutes, against about 7 for func, and the audits of the whole run ended last there too.
The shift constraints now hold a hold exception to every scan flop's D pin and bound 1,371 functional inputs as asynchronous.

Unchecked
---------

The release run from a clean checkout has not been made for this layout.
A fresh timer session with the stand-alone SDCs was not compared with sign-off on this layout, and the TT views are not compared with the layout.
