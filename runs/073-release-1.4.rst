Release run of 1.4 at commit 84bb321
=====================================

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit 84bb321 with an empty ``build/`` and an empty HOME.
It rebuilt the layout from synthesis, built the views, which equal the committed ones of run 072, and ran the whole sign-off with the release bars (58 minutes beside a CI run) and every own check::

    SIGNOFF PASS balsamroot: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    PASS  rebuilt      7 of 7 items passed
    PASS  goals        4 of 4 items passed
    PASS  record       19 of 19 items passed

The record check compared the figures with run 072's in ``runs/signoff.csv`` (19 of 19 within 2%); every figure equals run 072's, and ``rebuilt`` found the views byte for byte the committed ones, so the layout repeats exactly from committed files.
Lock is not applicable in a clone that has no specification lock beside it; run 072 compared it (3 of 3).

==================== ====================================================================
check                result
==================== ====================================================================
setup, SS / TT / FF  +60.9 / +188.9 / +253.0 ps (SS: ``ctl_pkt_out_ready`` to
                     ``u_packet_port.out_valid``)
hold func, SS / FF   +32.1 / +10.3 ps
hold shift, SS / FF  +28.6 / +8.7 ps
clock slew at TT     48.7 ps at most, 0 of 24,380 pins over 60 ps
port skew, ck_core   31.1 ps at most at SS against 47.6 ps
IR drop              1.37% VDD, 1.29% VSS
coverage             99.1% of lines, 97.4% of branches
mutants              29 of 30 and 19 of 20 (survivors 7 and 94)
goals                cell area 17,552 of 17,900 um2, power 164.6 of 168 mW
==================== ====================================================================

The project's own checks on the same layout, in the same ``make signoff`` (1 h 44 min in all):

=============================== ==================================================================
check                           result
=============================== ==================================================================
clock report, SS                ck_core 325.7 ps insertion, 64.6 ps skew, as in run 072
Gray buses                      worst 46.4 ps spread and 143.1 ps end to end at SS
scan shift                      16 chains shifted 1,645 times, 0 mismatches
four-state check                control outputs known in all 200 cycles after reset
layout figures                  utilization 60.9%, SLVT 7.5% of 105,597 cells
lane places                     6,360 lane registers in their regions
model check                     0 of 108 comparisons over 5 ps; largest 3.6 ps
sequencer-level reset bench     pass, six cases
reset cones                     2 entries, each allowed
=============================== ==================================================================

In the development checkout at the same commit, ``make sequencer_reset_case`` (12 s) saw cases 1 to 3 fail on release 1.2's sequencer and cases 4 to 6 on release 1.3's, and ``make delay_reset_case`` (3 min 25 s) saw the commands run fail on release 1.3's RTL with ``delay update to 159 before the Vref write of its step was accepted`` for the Vref write presented and chosen.

CI
--

``.ci/run`` in another fresh clone of commit 84bb321 with an empty HOME passed in 1,230 s beside the release run, over its 20-minute aim: the function checks, the six-case sequencer-level reset bench and the reset-cone check, the flow through placement, the floorplan check (58.9% utilization, 13,034 lane cells in their regions, 16 chains over 24,263 scan flops and 33 lockup latches), the equivalence proof of the placed netlist and the early sign-off.

Not run in either clone: ``make model`` (run in its own build folder for record 072), the two case targets above, and the lock comparison, which needs the specification lock beside the clone.
