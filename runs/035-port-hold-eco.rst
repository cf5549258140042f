Hold ECO on every input port's registers
========================================

Run 033 passed sign-off with 3 ps of shift hold at FF, from ``ctl_wr_data[479]`` to ``u_write_path.in_data[479]``.
Shift mode also times the data inputs of the scan flops, and the hold path into a write data register's data input starts at its port, which the hold ECO did not judge: it took scan inputs, synchronizer first stages and the registers behind the lane ports.
OpenROAD's extraction of the routed layout read 64 of these registers within 10 ps at FF, the worst 2.3 ps short::

    # u_write_path.in_data[479]$_DFF_P_/D -2.302963 not judged

The ECO now judges every pin that an input port reaches.
A delay buffer on such a path costs only the port's setup budget, which has hundreds of picoseconds to spare in function.
Run 035 rebuilt the ECO and the final stages on run 032's routed database at commit 7c693fd: 122 pins got 144 delay buffers in all (run 032 had 62 on 58 pins), the router ended with no violation, and the judgement after the ECO read 28.2 ps at SS and 9.6 ps at FF.

The whole sign-off run with ``--record`` at commit 3f6e6eb took 44 minutes and passed::

    SIGNOFF PASS balsamroot: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... cell_area_um2=16027 wire_length_um=9.2831e+05 power_mw=160.12 period_ns=0.952 setup_slack_ns=0.07527 hold_slack_ns=0.009601

=============================  ============  ============
figure                         run 033       run 035
=============================  ============  ============
func setup at SS, TT, FF       +75, +191,    +75, +191,
                               +251 ps       +251 ps
func hold at SS, FF            +28, +9 ps    +28, +10 ps
shift hold at SS, FF           +28, +3 ps    +28, +10 ps
cell area                      16,021 um2    16,027 um2
power on the workload          160.1 mW      160.1 mW
IR drop, worst rail            1.17%         1.17%
mutants caught, all            29 of 30      29 of 30
mutants caught, control        19 of 20      19 of 20
lines, branches covered        99.1%, 97.2%  99.1%, 97.2%
=============================  ============  ============

The worst hold path at FF is now a scan shift path between two lane buffer entries, in both modes.
The run also took the testbench's new cases (delay writes before ``rst_core_n``, counts after an aborted sweep).
The two mutants that survive are the same as in run 033, and no test at the ports can catch either in a zero-delay simulation.
The lane entry gate's inverted clock writes the entry half a cycle early, before the write pointer moves, and the overrun check already allows a cycle for that.
The count discard forced outside RUN clears counters that are already zero there, since ``compare_enable`` is low outside RUN and every exit from RUN clears them.

The project's own checks on the new layout: the ck_core tree has 70.3 ps of skew and 325.1 ps of insertion, the lanes 4.6 to 17.6 ps of skew and 167 to 234 ps of insertion, as in run 033; the Gray buses pass at SS and FF (worst 404 ps end to end and 125 ps spread at SS); the scan shift passes through all 16 chains with 0 mismatches; SLVT is 6.1% of cells and the routed utilization 58.6%.
The hand-off views now include ``shift`` at both corners, each view written in a session of its own.

Release run (run 036)
---------------------

With the record committed (cfd4787), the whole sign-off run with ``--release`` on the same layout took 49 minutes and passed, the record check included::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS balsamroot: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

After run 036, ``make discard_proof`` proved the second mutant equivalent by k-induction on a miter of two sequencer and comparator pairs, in 4 minutes 38 seconds; on a copy that never discards, the induction step fails on the discard invariant (exit 2).
