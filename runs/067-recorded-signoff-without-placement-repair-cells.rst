Recorded sign-off of the layout without the placement's repair cells
=====================================================================

The layout of commit 8cc98c3 leaves the netlist to the repairs after global placement, keeps the lane capture inputs out of the hold repair on the global routes, and has the hold ECO judge func as well as shift (records 065 and 066).
It routed with no gcell over capacity and no router violation; the hold ECO added 168 buffers, 120 at scan inputs and 48 at controller write-data inputs.
``make views`` built and read back its views (4 sessions pass), which were copied to ``views/`` at commit e8df8e5; the LEF is byte for byte release 1.1's.
The whole sign-off run with ``--record`` and ``-j 12`` took 57 minutes of the 67 that ``make signoff`` took, beside a CI run::

    SIGNOFF PASS balsamroot: 29 passed; not applicable: frozen, antenna, levels, faults, record
    figures: ... synth_cells=86505 ... cell_area_um2=17552 wire_length_um=1.2764e+06 power_mw=164.76
             period_ns=0.952 setup_slack_ns=0.063794 hold_slack_ns=0.010007 ...

``runs/signoff.csv`` now holds this run's figures (commit 3bae189).

============================ ===================================================================
check                        result
============================ ===================================================================
setup, SS / TT / FF          +63.8 / +201.8 / +255.3 ps (SS: packet port ``slice_select[15]``
                             to ``ctl_pkt_out_data[6]``)
hold func, SS / FF           +30.2 / +10.0 ps (``ctl_wr_data`` into the write path's input
                             registers)
hold shift, SS / FF          +27.1 / +10.0 ps (FF: scan hop from lane 8's capture register to
                             an alignment entry)
clock slew at TT             50.5 ps at most, 0 of 24,358 pins over 60 ps
port skew, ck_core           40.1 ps at most at SS against 47.6 ps
crossings                    7 of 7
coverage                     99.1% of lines, 97.3% of branches
mutants                      29 of 30 and 19 of 20 (survivors 7 and 94)
IR drop                      1.07% VDD, 1.17% VSS
power                        164.8 mW
goals                        4 of 4 (cell area 17,552 of 17,900 um2, power 164.8 of 168 mW)
============================ ===================================================================

The project's own checks on the same layout, in the same ``make signoff``:

=============================== ==================================================================
check                           result
=============================== ==================================================================
clock report, SS                ck_core 321.5 ps insertion, 75.4 ps skew; lane trees 98.9 to
                                111.6 ps insertion, 8.7 to 21.6 ps skew
Gray buses                      worst at SS 90.0 ps spread (98.1 ps with clock arrivals) and
                                183.2 ps end to end, lane 0's read pointer; at FF 37.8 ps
                                (42.5 ps) and 84.1 ps
scan shift                      16 chains, 24,239 flops and 35 lockup latches, 0 mismatches
four-state check                control outputs known in all 200 cycles after reset
lane places                     6,360 lane receiver registers, all within their regions
layout figures                  60.9% core utilization, SLVT 7.7% of 106,694 cells
model check                     func and shift at SS and FF within 5 ps, worst 3.2 ps
                                (``scan_in[13]`` setup in shift); lane inputs 70.6 ps of
                                hold at FF in the views, within 1.3 ps of the flat timing
cell classes                    20,189 cells added to the 86,505 synthesized, none at a lane
                                capture
=============================== ==================================================================

``make signoff`` ended with exit status 0.

Against run 063, the layout added 2,514 fewer cells, 158 um2 less cell area, 0.6 mW less power and 6% less wire.
No lane capture has a hold buffer, so that target of the release is met, and ``signoff/pending`` keeps only the cells added (20,189 against 16,000).
Setup at SS lost 16.5 ps: without the placement's own buffers, the setup repair after the trees buffers the packet port's 1,280-bit readout on placed wires, and its slice select registers to the output register are the worst path.
The ck_core skew rose from 61.4 to 75.4 ps (``u_sequencer.seq_error[3]`` the latest sink), within the 80 ps limit, and the worst Gray bus from 48.4 to 90.0 ps of spread at SS (lane 0's read pointer), within 150 ps; neither cause was traced.

Fresh timer sessions with the hand-off SDCs
-------------------------------------------

A fresh OpenSTA session for each mode and corner read the kit's Liberty files that the flow reads at that corner (AO, INVBUF, OA, SIMPLE and SEQ, in LVT, RVT and SLVT) with the two SRAM views, sign-off's netlist and extraction of this run, and ``views/balsamroot_func.sdc`` or ``views/balsamroot_shift.sdc`` alone.
The session's script was not committed; it reads the files above and reports the worst setup and hold.

==================== ================= ================= ===================================================
mode, corner         setup, fresh      hold, fresh       against sign-off
==================== ================= ================= ===================================================
func SS              +63.8 ps          +30.6 ps          setup equal; hold 0.4 ps higher
func FF              +256.1 ps         +10.7 ps          hold 0.7 ps higher (``ctl_wr_data[187]``)
shift SS             +200.9 ps         +27.1 ps          equal
shift FF             +377.8 ps         +10.0 ps          equal (lane 8's scan hop)
==================== ================= ================= ===================================================

The hand-off SDCs count the port delays from one reference register for both corners, where sign-off's constraints take the mean arrival at each corner, as record 058 found; the difference stays under 1 ps.

CI
--

``.ci/run`` in a fresh clone of commit 0782124 stopped after 354 s: under ``make ci``'s four jobs the stock flow's floorplan step found no rule for a file that another of its rules writes.
The stock flow now runs one job at a time (commit a284784), and ``.ci/run`` in a fresh clone of that commit with an empty HOME passed in 1,431 s, beside this sign-off run; its early sign-off took 1,225 s of it, and the function checks ran beside the flow.

Unchecked
---------

The TT views are not compared with the layout.
