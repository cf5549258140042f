Recorded sign-off of the two-word pop
=====================================

The whole sign-off run with ``--record`` on the layout of run 044, in the working checkout at commit 7f05f80 (the sign-off inputs of cd8e390) and on 12 cores, took 62 minutes and passed::

    SIGNOFF PASS balsamroot: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... synth_cells=82155 die_area_um2=68193 core_area_um2=65078 cell_area_um2=16987 wire_length_um=9.832e+05 power_mw=164.16 period_ns=0.952 setup_slack_ns=0.10961 hold_slack_ns=0.010038

The figures moved beyond the record's 2% with the RTL change, so ``runs/signoff.csv`` was written from this run.
The timing audit of func at SS took most of the run (47 minutes), while other jobs shared the cores.

=============================  ============  ============
figure                         run 035       run 045
=============================  ============  ============
synthesized cells              74,614        82,155
placed cells                   101,356       109,528
die                            613.44 um     614.52 um
func setup at SS, TT, FF       +75, +191,    +110, +206,
                               +251 ps       +253 ps
func hold at SS, FF            +28, +10 ps   +26, +10 ps
shift hold at SS, FF           +28, +10 ps   +26, +10 ps
cell area                      16,027 um2    16,987 um2
utilization                    58.6%         60.0%
power on the workload          160.1 mW      164.2 mW
IR drop, worst rail            1.17%         1.00%
mutants caught, all            29 of 30      27 of 30
mutants caught, control        19 of 20      18 of 20
lines, branches covered        99.1%, 97.2%  99.1%, 97.3%
=============================  ============  ============

Three new mutants survive, all in the new read logic: the second push stuck at 0 on one alignment entry of lane 4 (24), a wrong read code after a double pop on lane 11 (28), and the waited-pop check of lane 12 disabled (111).
The bench never made two words visible at once on those lanes, nor an overrun that only the waited-pop check can catch, so each gets a better test.
Mutant 7 (a lane entry gate's clock inverted) and mutant 94 (the count discard forced outside RUN) survive as before.
Not run here: the project's own checks, which follow in the release run.
