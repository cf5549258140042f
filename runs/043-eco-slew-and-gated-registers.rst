Hold ECO over the gated registers, with slew repair
===================================================

The hold judgement of the ECO now leaves ``scan_en`` free, so that the registers behind the entry clock gates are timed in shift as sign-off times them (flow/eco_judge.tcl).
It also lists the drivers of every net over the slew limit in OpenROAD's extraction of the routed layout, and the ECO gives each of them the next size of at least twice its drive, in place, legalizes it with the new buffers and routes its nets again.
The judgement after the ECO fails on any such net that is left.

Run 042's routed database was taken again from the ECO, in 12 minutes.
The judgement found the chain head at -215.1 ps at SS and -136.3 ps at FF, and gave it 21 delay buffers, the count for FF at the 7 ps that the ECO assumes there.
Both inverters became INVx2, and the judgement after the ECO read +26.7 ps at SS and +10.0 ps at FF, with no net over the slew limit.

Sign-off's timing checks then passed slew and hold and failed setup in func::

    fail setup/func/SS: -0.094821 ns (at least 0), scan_in[11] to g_lane[12].u_lane_receiver.g_entry[1].entry_word[30]$_DFF_P_/SI; 1 of 48337 endpoints miss

In func the scan inputs are asynchronous and bounded at 600 ps end to end, and the 21 buffers took the path to 695 ps at SS, 30 ps a buffer.
At FF they gave about 11 ps each, so about 14 would have met both bounds, but a chain head 237 ps behind the budget's reference leaves little room in either mode.
Run 044 therefore starts every chain on a register outside the gates.
