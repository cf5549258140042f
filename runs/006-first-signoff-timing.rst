First sign-off timing
=====================

As a trial, the layout of run 005 was routed in detail past the overflow gate
(0 violations after 27 s), filled and merged, and sign-off's slack and
electrical checks were run on it. The netlist still has the behavioural clock
gates and muxes.

::

    fail setup/func/SS: -0.026757 ns, scan_in[13] to g_lane[15].u_lane_receiver.capture_data[16]$_DFF_P_/SI; 5 of 46840 endpoints miss
    fail recovery/shift/SS: -0.067965 ns, rst_core_n to g_lane[18].u_lane_receiver.u_core_reset_sync.stage2$_DFF_PN0_/RESETN; 44 of 84 endpoints miss
    fail hold/shift/SS: -0.27324 ns, g_lane[6].u_lane_receiver.lap_alarm$_DFFE_PP_/QN to g_lane[6].u_lane_receiver.u_lap_sync.stage1$_DFF_P_/D; 2268 of 46639 endpoints miss
    fail hold/shift/FF: -0.21801 ns, g_lane[2].u_lane_receiver.g_entry[5].entry_word[25]$_DFF_P_/QN to u_deskew.g_lane[2].g_entry[0].entry_word[25]$_DFF_P_/D; 3323 endpoints miss
    fail slew/func/SS: 28 pins over; worst rebuffer3406/A 0.3662 ns (at most 0.32)
    fail port_buffers: 21 ports meet logic with no buffer or pad between: ck_core, rck0, rck1, rck10, rck11 and 16 more

Function mode is close: five endpoints miss setup, all scan inputs that run
from the west edge to the first flop of a chain under the 600 ps crossing
bound. The flow met them on its estimate, so setup is now repaired to a
15 ps margin.

Shift mode fails because the scan clock was a chain of five buffers along the
south band with the core mux on a branch from its middle. The core registers
got ck_scan about 500 ps after the pin, through the whole core tree, and the
lanes at the west end 330 ps earlier, so every lane to core path missed hold.
The reset inputs, timed from the scan clock's mean arrival, lost the same
500 ps against their 600 ps bound. The scan clock now reaches the core mux
first, by three repeaters and a branch up the middle, and the lane muxes
after an extra stage through a balanced fishbone of their own.

The slew misses sit on three nets of repair buffers, so repair now keeps a
20% slew and 10% load margin. The clock ports now get a buffer at the pin
ahead of their test clock muxes.

The flow's own slack at global route was -251 ps, all at the OA222 standing
for the core clock mux, which sign-off, with the mux's gating check timed
differently, does not report.
