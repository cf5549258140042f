First layout of the two-word pop
================================

The RTL of commit 07fa7c1 (two-word pop, waited-pop overrun check) was laid out in the frozen outline of 614.52 x 110.97 um with the flow of commit b3e0d3c, in a private copy of the checkout at the same sources, in 18 minutes on 8 threads.
Synthesis gave 82,170 cells (74,614 before), and the placed utilization rose from 56.1% to 57.4%.
The timing on the global routes was +68 ps of setup and +9.7 ps of hold, as before, and the hold ECO judged +26.7 ps at SS and +10.0 ps at FF after its 118 pins.

Sign-off's timing and electrical checks (``--only timing``) failed on two counts::

    fail slew/func/SS: 16 pins over; worst rebuffer3813/A 0.3452 ns (at most 0.32), rebuffer3794/A 0.3443 ns (at most 0.32)
    fail hold/shift/SS: -0.19874 ns (at least 0), scan_in[11] to g_lane[12].u_lane_receiver.g_entry[1].entry_word[30]$_DFF_P_/SI; 1 of 48326 endpoints miss

The 16 pins are the loads of two inverters (``rebuffer10825`` and ``rebuffer3585``, both INVx1) that timing repair on the global routes left on nets of nine loads.
The slew repair after it read them under the limit with its 20% margin, and the extraction of the routed layout read them at 0.345 and 0.329 ns.

Chain 11 now starts on a lane 12 buffer entry, whose clock passes the entry's clock gate and five levels of its own branch and arrives 237 ps after the reference register of the scan input's budget at SS.
The hold ECO never saw the path: its timer passes no clock edge through a clock gate whose test enable is held at 1, and the shift constraints hold ``scan_en`` at 1, so every register behind an entry gate was untimed there.
Sign-off times them.

Both are fixed in the ECO of run 043.
Not run here: the rest of sign-off and the own checks.
