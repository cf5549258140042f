First routed layout of the lane regions
=======================================

The layout of commit c019a61 (trial 15 of record 059, rebuilt byte for byte as trial 19 in the canonical build) was routed with no global-route overflow and no router violation, passed the hold ECO, and was judged by sign-off's timing group alone (``signoff run --only timing`` with a copy of the configuration pointing at its build) and by the project's own checks.

=================================== ====================================================================
check                               result
=================================== ====================================================================
sign-off parasitics, electrical,    pass; setup +77.9 ps at SS, hold +9.0 ps
slack, corners, sdc, exceptions
sign-off constrained                fail: 1,371 ports timed against a clock for setup with hold cut
sign-off clocks                     fail: 221 clock pins over 60 ps of slew at TT, worst 77.1 ps at
                                    ``scan_lockup_9_21/CLK``
clock report, routed                ck_core 320.5 ps insertion, 63.4 ps skew; lane trees 105.0 to
                                    122.4 ps insertion, 25.0 to 41.7 ps skew
Gray buses (``make views``)         worst 158.0 ps end to end and 58.4 ps spread at SS (65.9 ps with
                                    clock skew), 72.0 and 23.1 ps at FF
views read-back                     pass
scan shift                          16 chains, 0 mismatches
lane places                         6,360 of 6,360 lane receiver registers in their lanes' regions;
                                    640 of 642 write-path output registers in the band
layout figures                      60.6% core utilization, SLVT 5.9% of 107,474 cells
cell classes                        20,969 cells added to the 86,505 synthesized (32,028 in release 1.1)
=================================== ====================================================================

The timing group took 46 minutes, most of it in the audits of func and shift at SS.

Causes and fixes
----------------

``constrained``: the shift constraints dropped hold at every scan flop's D pin, and with it the hold of every functional input, which the shift constraints timed against ck_scan (``ctl_cmd_ready``, ``ctl_pkt_in_data[0]`` and 1,369 more).
Sign-off keeps the hold check of a clocked port.
The tester holds the functional inputs through shift and no register captures them, so ``constraints/shift.sdc`` now makes them asynchronous in that mode, under the 600 ps bound, with hold cut from them as from the resets.

``clocks``: the lane trees' entry gates drove their 32 registers straight from the gate.
A timer run at TT on the same layout found that every register clock pin over 60 ps of slew hangs on an entry gate, so each gate now gets a tree of its own from the tree builder, as the core's entry gates do.
The lockup latches that end a lane's chain segment also join the lane's group, so that they stay in the band beside their leaf.

The two write-path output registers that are not in the regions are ``phy_wr_valid[0]`` and ``phy_wr_valid[1]``, 50 to 90 um up; they now join the regions of lanes 9 and 10, beside their pins at the middle of the south edge.

Unchecked
---------

The rest of sign-off (function, equivalence, layout, decks, power and IR drop) was not run on this layout, and the model check was not run.
