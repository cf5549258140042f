Release run of 1.1 at commit 294814d from a clean checkout
==========================================================

``make signoff SIGNOFF_FLAGS=--release`` was run in a fresh clone of commit 294814d with an empty ``build/``, on a machine that held no earlier build, and took 2 hours 24 minutes (16.4 GB at most).
It rebuilt the release 1.0 layout and the ECO with the buffer at the ``lane15_vld`` pin, built the views, ran the whole sign-off of ``signoff/balsamroot_eco.toml`` (61 minutes) and of ``signoff/balsamroot.toml`` (51 minutes) one after the other with ``-j 12``, and then the own checks on the ECO layout.
The ECO stage wrote the same lines as in run 057::

    eco: eco_pin_buffer_lane15_vld at (475.212, 2.16) um drives 1 pins of lane15_vld
    eco: 14048 new cells placed
    eco: 6875 routed nets cleared for routing again, 26691 nets touched
    eco: the repair on global routes added 424 cells
    eco: 17510 cells added, 1688 of them clock sinks and buffers, and 8505 removed

Run 057's build folder was gone with its machine, so the layout files were not compared byte for byte.
Sign-off compared what was committed from it: the eight committed views and the frozen table equal the rebuilt ones (rebuilt, 8 of 8), and the figures equal the record that run 057 wrote (record, 19 of 19).

Both configurations passed with the release bars::

    SIGNOFF PASS balsamroot_eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS balsamroot: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

==================================== ==================================== ==================================
figure                               release 1.1 (ECO configuration)      release 1.0
==================================== ==================================== ==================================
setup slack, SS func                 +95.2 ps                             +109.6 ps
hold slack, worst of func and shift  +11.1 ps (shift, FF)                 +10.0 ps
synthesized cells                    86,505                               82,155
cell area                            18,091 um2                           16,987 um2
power on the workload                170.03 mW                            164.16 mW
mutants caught                       29 of 30 and 19 of 20                29 of 30 and 19 of 20
cells added, removed                 17,510 and 8,505                     
cells moved, resized                 0 and 0                              
nets rerouted                        37,557                               
record compared with                 run 057                              run 045
==================================== ==================================== ==================================

The survivors are mutants 7 and 94 in both, as in runs 046, 054 and 057.

Own checks on the ECO layout::

    ck_core   19198     15     250.2     318.1     67.9  u_deskew.g_lane[2].write_pointer[2]$_DFF_P_/CLK
    worst at ss: end to end 433.8 ps (lane 19 read), spread 130.3 ps (lane 19 read)
    worst at ff: end to end 201.8 ps (lane 19 read), spread 54.9 ps (lane 19 read)
    PASS gray buses: 40 buses against 150 ps spread and 600 ps end to end at ss and ff
    total 24239 flops and 39 lockup latches in 16 chains
    SCAN PASS 16 chains shifted 1689 times
    XCHECK PASS control outputs known in all 200 cycles after reset
    PASS layout figures: utilization 61.7%, SLVT 8.1% of 118533 cells (limit 35%)
    func SS balsamroot_func_slow.lib: 0 of 46 comparisons failed, tolerance 5.0 ps; 0 ports untimed in the model
    func FF balsamroot_func_fast.lib: 0 of 46 comparisons failed, tolerance 5.0 ps; 0 ports untimed in the model
    shift SS balsamroot_shift_slow.lib: 0 of 50 comparisons failed, tolerance 5.0 ps; 0 ports untimed in the model
    lane3 inputs   hold        19.8      24.1      4.3  lane3_dq[4]
    shift FF balsamroot_shift_fast.lib: 0 of 50 comparisons failed, tolerance 5.0 ps; 0 ports untimed in the model

The lane trees read 5.1 to 17.2 ps of skew and 177.0 to 253.7 ps of insertion (rck10 the longest), as in run 057.
``make signoff`` ended with exit status 0.

Shift hold in a fresh timer session
-----------------------------------

The comparison made on release 1.0, a fresh OpenSTA session with the hand-off shift SDC, was repeated by hand on this layout at FF: OpenSTA 3.1.0 read the kit's FF Liberty (AO, INVBUF, OA, SIMPLE and SEQ in LVT, RVT and SLVT) and the two SRAM views, sign-off's netlist ``layout/final.v`` and extraction ``parasitics/FF.spef`` of this run, and ``views/balsamroot_shift.sdc``.
It reads the same worst endpoint as sign-off, 1.5 ps higher::

    u_write_path.in_data[115]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  327.08  339.68   12.60 (MET)

Data delay, capture arrival (313.7 ps) and hold time agree with sign-off's path; the difference is the launch reference.
The hand-off SDC counts the port delays from one reference pin for both corners (``u_deskew.skid_data[1][431]``, 278.4 ps at FF), while sign-off's constraints resolve the mean-arrival reference at each corner (``g_lane[2].u_lane_receiver.second_code[1]``, 276.9 ps at FF).
This is the cause already listed for the lane inputs' views in the README; no tolerance applies to this comparison.
The session was not scripted in the repository, and was not repeated at SS.

CI at the same commit, ``.ci/run`` in a fresh clone with an empty HOME, passed in 860 s.
