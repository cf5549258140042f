Release run of 1.1 from a clean checkout
========================================

``make signoff SIGNOFF_FLAGS=--release`` was run in a fresh clone of commit c9c276d with an empty ``build/``, and took 2 hours 34 minutes (16.2 GB at most).
It rebuilt the release 1.0 layout and the ECO in 26 minutes, built the views, then ran the whole sign-off of ``signoff/balsamroot_eco.toml`` and of ``signoff/balsamroot.toml`` one after the other with ``-j 12``, and then the own checks on the ECO layout.
Both final DEFs and netlists equal those of run 053 byte for byte, and both GDS files equal them record for record apart from the library's and structures' dates.

Both configurations passed with the release bars::

    SIGNOFF PASS balsamroot_eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS balsamroot: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ECO configuration compared its figures with the record that run 053 wrote (record, 19 of 19), held the eight committed views and the frozen table equal to the rebuilt ones (rebuilt, 8 of 8), and compared the layout with release 1.0's (frozen, 6 of 6).
The release 1.0 configuration compared its figures with the record of run 045 (19 of 19).

==================================== ==================================== ==================================
figure                               release 1.1 (ECO configuration)      release 1.0
==================================== ==================================== ==================================
setup slack, SS func                 +92.8 ps                             +109.6 ps
hold slack, worst of func and shift  +11.6 ps (shift, FF)                 +10.0 ps
synthesized cells                    86,505                               82,155
power on the workload                170.06 mW                            164.16 mW
IR drop                              1.01%                                
mutants caught                       29 of 30 and 19 of 20                29 of 30 and 19 of 20
cells added, removed                 17,428 and 8,505                     
cells moved, resized                 0 and 0                              
nets rerouted                        37,352                               
run time                             63.6 minutes                         58.7 minutes
==================================== ==================================== ==================================

The survivors are mutants 7 and 94 in both, as in runs 046 and 053.

Own checks on the ECO layout::

    ck_core   19198     15     249.5     318.0     68.5  u_deskew.g_lane[2].head_pointer[2]$_DFF_P_/CLK
    PASS gray buses: 40 buses against 150 ps spread and 600 ps end to end at ss and ff
    SCAN PASS 16 chains shifted 1689 times
    XCHECK PASS control outputs known in all 200 cycles after reset
    PASS layout figures: utilization 61.7%, SLVT 8.2% of 118451 cells (limit 35%)
    func SS balsamroot_func_slow.lib: 0 of 46 comparisons failed, tolerance 5.0 ps; 0 ports untimed in the model
    func FF balsamroot_func_fast.lib: 0 of 46 comparisons failed, tolerance 5.0 ps; 0 ports untimed in the model
    shift SS balsamroot_shift_slow.lib: 0 of 50 comparisons failed, tolerance 5.0 ps; 0 ports untimed in the model
    lane15 inputs  hold        20.1      25.2      5.1  lane15_vld FAIL
    shift FF balsamroot_shift_fast.lib: 1 of 50 comparisons failed, tolerance 5.0 ps; 0 ports untimed in the model

The lane trees read 5.0 to 18.1 ps of skew and 177.0 to 253.6 ps of insertion, the worst Gray bus (lane 19's read pointer) 132.0 ps of spread and 435.8 ps end to end at SS and 55.8 ps and 202.9 ps at FF, and the scan shift passed 24,239 flops and 39 lockup latches with no mismatch, all as in run 053.
``make signoff`` therefore ended with an error, from the model check's one comparison, which is listed in ``signoff/pending`` and traced in record 055.
