Shift hold at lane captures and synchronizers
=============================================

After run 024, only 1 of the 569 shift hold misses at SS was a scan input. The
others were data pins, which the shift pass had left out:

=============================================  =====  ==========
endpoint (run 024, SS)                          ends   worst
=============================================  =====  ==========
g_lane[*].u_lane_receiver.capture_data[*]/D     493    -33.6 ps
g_lane[*].u_lane_receiver.u_read_sync.stage1/D  64     -89.8 ps
g_lane[*].u_lane_receiver.capture_valid/D       11
=============================================  =====  ==========

In shift every register runs on ck_scan, and the lane registers get it after the
core registers, so the read pointer crossing from the core becomes a same-clock
path with a hold check. The lane inputs have a minimum input delay of 0 against
the mean scan clock arrival. Func never times the crossings for hold, and the
lane inputs have about 550 ps of setup in hand, so run 026 judges shift hold at
the register pins reached from the lane ports and at the data pins of every
synchronizer first stage as well. Hold repair found 750 ends at the tree step
and added 3,298 buffers.

=========================  ==========  ==========
final layout, extracted    run 024     run 026
=========================  ==========  ==========
shift hold SS              -89.8 ps    -15.5 ps
shift hold ends SS         569         1
shift hold FF              -44.2 ps    -9.7 ps
shift hold ends FF         664         1
func setup SS              +87.0 ps    +53.8 ps
func hold SS / FF          +25.2/+9.5  +24.7/+9.0
ck_core insertion          372.6 ps    376.1 ps
ck_core skew               58.8 ps     61.7 ps
lane insertion             158-230 ps  158-229 ps
lane skew                  4.6-16.3    4.5-15.5
design area                37,999 um2  38,235 um2
detailed route             0 viol.     0 viol.
=========================  ==========  ==========

The one end left is a scan input whose hold moved after routing::

    g_lane[6].u_lane_receiver.capture_data[31]$_DFF_P_/SI   -15.46 (VIOLATED)

These figures are the flow's own STA on the final database and SPEF, one
corner and one mode a session. Run 024 onwards placed with the scan stitching
that puts a synchronizer's first stage inside its domain's run rather than at
its end, which changed in the work tree during run 023.

Sign-off's slack and electrical checks were run on this layout from a
scratch configuration (run 027), and its clocks check was stopped unfinished. Func
setup and hold passed at every corner.
What failed::

    fail hold/shift/SS: -0.018346 ns (at least 0), scan_in[5] to g_lane[6].u_lane_receiver.capture_data[31]$_DFF_P_/SI; 1 of 47726 endpoints miss
    fail hold/shift/FF: -0.013601 ns (at least 0), scan_in[5] to g_lane[6].u_lane_receiver.capture_data[31]$_DFF_P_/SI; 2 of 47726 endpoints miss
    fail slew/func/SS: 8 pins over; worst u_edge_finder._19248_/B 0.4235 ns (at most 0.32)

The slew misses sit in the edge finder and were not looked at here.
