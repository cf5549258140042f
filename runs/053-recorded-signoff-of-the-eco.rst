Recorded sign-off of the release 1.1 ECO
========================================

The ECO layout of commit de24283 (signatures on 65,536 patterns) was signed off by the whole run of ``signoff/balsamroot_eco.toml`` with ``--record`` and ``-j 14``, in 66 minutes, and the own checks were run on the same layout::

    SIGNOFF PASS balsamroot_eco: 30 passed; not applicable: antenna, levels, faults, record
    figures: ... synth_cells=86505 ... power_mw=170.06 period_ns=0.952 setup_slack_ns=0.092844 hold_slack_ns=0.011557

============================ =====================================================
check                        result
============================ =====================================================
equivalence                  6 of 6, against the patched synthesis
frozen                       6 of 6: 17,428 cells added, 8,505 removed, none moved or resized, 37,352 nets rerouted
setup, SS / TT / FF          +92.8 / +189.3 / +240.2 ps
hold func, SS / FF           +35.5 / +13.3 ps
hold shift, SS / FF          +35.5 / +11.6 ps
coverage                     99.1% of lines, 97.3% of branches
mutants                      29 of 30 and 19 of 20 (survivors 7 and 94)
IR drop                      1.01%
power                        170.1 mW (99.3 mW of it the SRAMs' stated figures)
rebuilt                      8 of 8: the committed views and the frozen table
============================ =====================================================

Own checks on the same layout: scan shift through 16 chains of 24,239 flops and 39 lockup latches with no mismatch, the four-state check on the ECO netlist, the clock report (ck_core skew 68.5 ps and insertion 318.0 ps, lanes 5.0 to 18.1 ps and 177.0 to 253.6 ps), the Gray buses (worst 132.0 ps and 435.8 ps at SS) and the layout figures (61.7% utilization, SLVT 8.2%) passed.
The model check passed in func at SS and FF and in shift at SS, and failed one comparison in shift at FF::

    lane15 inputs  hold        20.1      25.2      5.1  lane15_vld FAIL
    shift FF balsamroot_shift_fast.lib: 1 of 50 comparisons failed, tolerance 5.0 ps

The same comparison read 4.96 ps on release 1.0's layout; it is listed in ``signoff/pending`` and stated in the integration notes.
The run with ``--release`` from a clean checkout was not made in this session.
