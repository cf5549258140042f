Sign-off timing on the new RTL
==============================

Run 016's layout (kit-cell gates and muxes) was put through sign-off's slack,
electrical and clocks checks from a scratch configuration. Function-mode hold
passed at every corner. What failed::

    fail slew/func/SS: 112 pins over; worst rebuffer3295/A 0.4016 ns (at most 0.32)
    fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[9]
    fail setup/func/SS: -0.14653 ns, scan_in[15] to g_lane[18].u_lane_receiver.capture_data[12]$_DFF_P_/SI; 8 endpoints
    fail hold/shift/FF: -0.083891 ns, scan_in[9] to g_lane[10].u_lane_receiver.g_entry[1].entry_word[31]$_DFF_P_/SI; 2677 endpoints

The slew misses sit on nets of timing repair's own inverters (an INVx1 driving
eleven inverters at ``rebuffer3291``), made after repair_design had run. A
post-route hook (``flow/grt_repair.tcl``) now repairs slew and load once more
on the global routes, after timing repair, and routes the changes
incrementally. The gate reads that hook's congestion report. This also left
no gcell over capacity, so run 018 went to detailed routing through the gate.

In shift, the core registers got ck_scan about 110 ps (FF) after the lane
registers through the single extra stage, and every lane to core path missed
hold. Five stages (``SCAN_LANE_DELAY``) bring them level.

======================  ==========  ==========
check (SS unless FF)    run 016     run 018
======================  ==========  ==========
setup func              -146.5 ps   -146.0 ps (7 ends)
hold func               met         met
hold shift              -132.7 ps   -134.3 ps (279 ends)
hold shift FF           2677 ends   575 ends
recovery shift          -94.2 ps    -113.5 ps (66 ends)
slew pins over          112         1
global route overflow   1 gcell     0
======================  ==========  ==========

Every function-mode setup miss left is a scan input into the first flop of a
chain in a lane domain, under the 600 ps crossing bound. Its input delay is
taken from the mean ck_core arrival (about 380 ps), so only about 190 ps is
left for 500 um of wire from the west edge. The same mean arrival, of
ck_scan this time, takes the reset inputs over their bound in shift
(``rst_phy_n`` to ``g_lane[19].u_lane_receiver.u_phy_reset_sync.stage1``),
and the near chains' scan inputs miss shift hold against the later lane
registers. These need the constraints for the test and reset inputs to be
looked at again, or a much shallower core tree. The clocks check (port skew,
clock slew at TT) was not run on run 018.
