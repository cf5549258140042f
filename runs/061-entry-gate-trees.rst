Trees below the lane entry gates
================================

Run 060 found 221 clock pins over sign-off's 60 ps of clock slew at TT, every one of them a register driven straight from a lane entry gate (an ICGx4 with its 32 registers).
This run let the tree builder build a tree below each lane entry gate, as it does below the core's gates, together with the other fixes of record 060 (functional inputs asynchronous in shift, ``phy_wr_valid`` in the regions, lockup latches in their lanes' groups) and the designed ``scan_en`` tree of ``flow/scan_enable_tree.tcl``.
It was judged after the trees and at global route, and not routed in detail.

========================================= ================ ================
after the trees (flow's estimate, SS)     run 060          this run
========================================= ================ ================
lane trees, latest pin                    108 to 133 ps    up to 158 ps
lane trees, skew                          up to 51 ps      up to 75 ps
hold buffers after the trees, func        4,279            5,374
hold buffers on the global routes, func   869              1,938
hold buffers at lane registers            about 130        about 2,000
========================================= ================ ================

The built trees put one or two buffer levels below each gate, so the entry registers came 40 to 50 ps after the capture registers that feed them, and every bit of every entry took hold buffers on the capture-to-entry path.
The lane trees also passed the 145 ps bound of Specification, section Clock structure.
The trees were taken out again.
Each lane entry gate now gets a twin on the same clock and enables, placed among the half of the registers on its side, and each gate drives 16 registers straight, with no level between the gate and its registers (run 062).

The SRAM inputs took 3,902 hold buffers here against 2,585 in run 060: with the trees' new arrivals the SRAM clock pins came only 7 ps before the comparator's registers, against 16 ps in run 060, since the pins are moved against the mean of all registers, not against the registers that drive them.
