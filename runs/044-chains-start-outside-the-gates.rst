Scan chains start outside the clock gates
=========================================

The stitcher now starts every chain on a register whose clock does not pass a clock gate, so that the scan input's budget, which counts from the tree's mean arrival, meets a register near that arrival (flow/scan_stitch.tcl).
The first such register of the chain's run moves to its head, and a lockup latch follows where that changes the domain, so the 16 chains over 22,679 scan flops now hold 39 lockup latches.

The layout was rebuilt from the floorplan with the ECO of run 043, in 13 minutes on 8 threads.
The global routes read +71.9 ps of setup and +9.4 ps of hold.
The ECO gave 78 delay buffers to 69 pins and resized two slew drivers (INVx1 to INVx2, BUFx2 to BUFx4), and its judgement afterwards read +26.4 ps at SS and +10.0 ps at FF in shift, with no net over the slew limit.

Sign-off's timing and electrical checks (``--only timing -v``) passed all 42 slack items and all 13 electrical items::

    pass setup/func/SS: 0.10961 ns (at least 0), g_error_map[3].u_error_map.u_ram/rd_out[1] to u_edge_finder.g_dq[24].pass$_DFF_P_/D
    pass hold/func/SS: 0.026424 ns (at least 0), u_comparator.g_dq[38].count[1]$_DFFE_PP_/QN to u_pattern_generator.g_dq[34].state[3]$_DFFE_PP_/SI
    pass hold/func/FF: 0.010038 ns (at least 0), u_deskew.g_lane[15].g_entry[3].entry_word[12]$_DFF_P_/QN to u_deskew.g_lane[15].g_entry[2].entry_word[8]$_DFF_P_/SI

=========================  ============  ============  ============
figure                     run 035       run 042       run 044
=========================  ============  ============  ============
synthesized cells          74,614        82,170        82,170
die                        613.44 um     614.52 um     614.52 um
setup at SS, func          +75 ps        +110 ps       +110 ps
hold at SS, FF             +28, +10 ps   -199 ps       +26, +10 ps
slew over the limit        0             16 pins       0
lockup latches             35            37            39
=========================  ============  ============  ============

Not run here: the rest of sign-off, which the whole run of the clean checkout covers.
