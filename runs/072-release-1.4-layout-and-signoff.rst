Layout and recorded sign-off of release 1.4
============================================

The RTL of commit 7c6557c holds the sweep's delay update until the MR write before it has been accepted (Specification, section Release notes, release 1.4).
Release 1.3's sequencer took an empty output buffer in DELAY for that acceptance, and the synchronized PHY reset empties the buffer one edge before the sequencer's register of the reset ends the sweep, so a lane reset that withdrew a held Vref write let ``phy_dly_valid`` pulse with the step's delay.
The layout was rebuilt from synthesis with release 1.3's floorplan: 85,887 cells synthesized (release 1.3: 86,546).

Tests of the fault
------------------

============================================= ========================================================= ====================
test                                          release 1.3                                               mended
============================================= ========================================================= ====================
commands run, lane reset at the Vref write    "delay update to 159 before the Vref write of its step    no update, DONE with
presented and at the Vref write chosen        was accepted"                                             code 2
``make sequencer-reset``, cases 4 to 6, fall  ``phy_dly_valid`` rose at edge E + 1 (cases 4 and 5) or   no pulse, DONE with
reaching the valid bits first                 at E + 2 (case 6, DFE write withdrawn)                    code 2
issue model, DELAY on the empty buffer alone  delay update ahead of its MR write's acceptance, 836      no error,
                                              states                                                    3,154,077 states
============================================= ========================================================= ====================

``make delay_reset_case`` and ``make sequencer_reset_case`` build the bench on release 1.3's RTL from git and must see these failures.
The DFE cases of the commands run pass on release 1.3 too, because a fall that reaches every register at one edge stops the program before the Vref write can be chosen; only the sequencer-level case 6 shows the DFE write's hazard.
The same cases with the fall reaching ``phy_reset_q`` first pass on every release, since the program then stops while the write is still presented.
The commands run grew from 36,158 to 36,971 cycles, and the twelve runs still take about 48 to 57 s together on a loaded machine.
The issue model now lets one PHY reset split between the valid bits and ``phy_reset_q`` at trefi 16, and ``make model`` runs a copy with two PHY resets at trefi 18 (4,859,223 states), since two split resets can lose a refresh of an urgent rank below that, as section Refresh allows.

Global route
------------

The first global route ended with one gcell edge over its adjusted capacity, so the flow did not start detailed routing::

    [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
    M3    2013281    500545    24.86%    0 /  1 /  1
    violation type: Vertical congestion ... capacity:25 usage:26 ... bbox = (520.4100, 27.9300) - (520.9800, 28.5000)

The edge lies 0.5 um above the mouth of the channel between maps 8 and 9, where the channels' vertical routes pass the maps' pin edges, the same congestion for which M4 and M6 keep every track.
M3 now keeps every track as well (commit 8bd2628); the next route had no overflow and read +23.5 ps of setup slack after its repairs (the first read −45.8 ps on its last route).

Core clock tree
---------------

The tree step padded taps 0, 2 and 5 to 8 with seven delay buffers against tap 9, which it estimated deepest at 349.1 ps; tap 2, estimated shallowest at 284.8 ps, got two. Its clock report read 81.7 ps of skew.
On the routed layout the hold ECO's judgement found 76 sinks of tap 2 at 343 to 346 ps, 80.4 ps behind the earliest sink (the clock pin of edge table 3, 265.7 ps), and two of tap 0 at 337.5 ps::

    clock eco: earliest ck_core sink 265.7 ps, 7 tree buffers above sinks later than 335.7 ps
    Error: eco.tcl, 64 hold eco: no stronger cell for clkbuf_3_9__f_trunk_tap_0_clock (BUFx12f_ASAP7_75t_SL)

Tap 2's late sinks hang from four BUFx12f leaves below ``clkbuf_3_6__f`` (BUFx12f), below ``clkbuf_1_5_0`` (BUFx4), which also drives three early leaves of controller input registers.
The judgement named only the two buffers nearest each sink, both BUFx12f already, which the ECO's doubling rule cannot strengthen.
A timer session on the routed layout tried sizes in place:

=============================================================== ====================== ===============
change                                                          tap 2's late sinks, ps latest sink, ps
=============================================================== ====================== ===============
none                                                            346.1                  346.1
``clkbuf_1_5_0`` BUFx8                                          336.4                  337.6
``clkbuf_1_5_0`` BUFx12f                                        326.2                  337.6
``clkbuf_1_5_0`` BUFx16f                                        328.3                  337.6
as above, and ``clkbuf_3_6__f`` and its four leaves BUFx16f     327.0                  337.6
``clkbuf_1_5_0`` and tap 0's leaf ``clkbuf_leaf_46`` BUFx12f    326.2                  329.9
=============================================================== ====================== ===============

The judgement now lists every generated buffer up to the designed tree, and the ECO replaces those weaker than BUFx12f by BUFx12f and keeps the rest (commit 8bd2628)::

    clock eco: earliest ck_core sink 265.7 ps, 9 tree buffers above sinks later than 335.7 ps
    hold eco: 9 clock tree buffers above late sinks, 2 of them weaker than BUFx12f_ASAP7_75t_SL

The early leaves below ``clkbuf_1_5_0`` moved about 20 ps earlier with it.
The judgements after the ECO read the worst hold at FF as +10.3 ps in func and +8.7 ps in shift over the whole layout, and no judged pin missed.

============================ =============== =====================
clock report, ck_core, SS    after the trees routed, after the ECO
============================ =============== =====================
earliest sink                282.1 ps        261.1 ps
latest sink                  363.8 ps        325.7 ps
skew                         81.7 ps         64.6 ps
============================ =============== =====================

The taps' delay buffers moved the mean register arrival from 256.2 to 275.6 ps at SS, which the hand-off SDCs state.

Sign-off
--------

A first ``make signoff SIGNOFF_FLAGS=--record`` compared the new views with the committed ones of release 1.3 and failed ``rebuilt``; it was stopped, the views were copied with ``make views_copy``, and the second run took 52 minutes for the sign-off and 3 for the own checks::

    SIGNOFF PASS balsamroot: 29 passed; not applicable: frozen, antenna, levels, faults, record

==================== ====================================================================
check                result
==================== ====================================================================
setup, SS / TT / FF  +60.9 / +188.9 / +253.0 ps (SS: ``ctl_pkt_out_ready`` to
                     ``u_packet_port.out_valid``)
hold func, SS / FF   +32.1 / +10.3 ps (``ctl_wr_data`` into the write path)
hold shift, SS / FF  +28.6 / +8.7 ps (FF: an alignment entry to a comparator scan input)
clock slew at TT     48.7 ps at most, 0 of 24,380 pins over 60 ps
port skew, ck_core   31.1 ps at most at SS against 47.6 ps
IR drop              1.37% VDD, 1.29% VSS
coverage             99.1% of lines, 97.4% of branches
mutants              29 of 30 and 19 of 20 (survivors 7 and 94, as in release 1.3)
goals                cell area 17,552 of 17,900 um2, power 164.6 of 168 mW
==================== ====================================================================

=============================== ==================================================================
own check                       result
=============================== ==================================================================
clock report, SS                ck_core 325.7 ps insertion, 64.6 ps skew; lane trees 98.0 to
                                110.2 ps, 9.2 to 20.5 ps skew
Gray buses                      worst 46.4 ps spread (46.1 ps with the clock arrivals) and
                                143.1 ps end to end at SS, 18.7 ps and 66.8 ps at FF
scan shift                      16 chains shifted 1,645 times, 0 mismatches
four-state check                control outputs known in all 200 cycles after reset
layout figures                  utilization 60.9%, SLVT 7.5% of 105,597 cells
lane places                     6,360 lane registers in their regions, 642 write outputs in the band
model check                     0 of 108 comparisons over 5 ps; largest 3.6 ps (``scan_in[4]``
                                hold in shift at FF)
sequencer-level reset bench     pass, six cases
reset cones                     2 entries, each allowed
=============================== ==================================================================

========================== ======================= =======================
figure                     run 071 (release 1.3)   run 072
========================== ======================= =======================
cells synthesized          86,546                  85,887
cells added by the layout  20,398                  21,128
setup repair               6,709                   6,326
hold buffers, func         5,317                   5,889
slew and capacitance       2,396                   3,068
port buffers               2,828                   2,832
clock trees                1,593                   1,492
wire length                1,274,530 um            1,305,849 um
setup slack at SS          +64.5 ps                +60.9 ps
hold slack at FF           +10.0 ps                +8.7 ps
ck_core skew at SS         78.5 ps                 64.6 ps
========================== ======================= =======================

The layout adds 21,128 cells against the 16,000 asked, 730 more than release 1.3, mostly slew repair after placement and hold at the SRAM inputs; ``signoff/pending`` holds the miss.
Hold in shift at FF is 1.3 ps short of the flow's 10 ps margin, which the ECO's judgement requires only above zero; sign-off's limit is 0.
Not run here: the release bars, which the release run from a clean checkout applies, and ``make model``, which ran in its own build folder (issue model 59 s, two PHY resets 92 s, protocol model 118 s).
