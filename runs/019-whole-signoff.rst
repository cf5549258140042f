Whole sign-off of the current RTL
=================================

Run 019 rebuilt the layout from synthesis at commit 6785db0 (the read output words held by enable, the resets timed from their pins) and took it through the whole sign-off run.
The flow took 159 s from synthesis to GDS, and the sign-off run 60 minutes.
The testbench in the work tree at the time carried edits that were committed later with the mutation fixes.

::

    SIGNOFF FAIL balsamroot (not signed off): 25 passed; failed: crossings, slack, constrained, record
    figures: synth_cells=74938 die_area_um2=68193 core_area_um2=65078 cell_area_um2=15947
    power_mw=159.25 period_ns=0.952 setup_slack_ns=0.083831 hold_slack_ns=-0.099432

Func timing is met at every corner: setup slack +84 ps at SS, hold +30 ps at SS and +8 ps at FF.
Routing, DRC, LVS, placement, grid, macros, power, IR drop (1.05%), clocks, electrical, equivalence, the RTL check, gate simulation, coverage and mutants pass.

The misses:

- ``slack``: shift hold -99 ps at SS, -64 ps at FF, from scan_in into lane capture flops clocked late by the scan tree, and between flops of different trees.
  The flow repairs hold in func only.

  ::

      fail hold/shift/SS: -0.099432 ns, scan_in[0] to g_lane[0].u_lane_receiver.capture_data[0]$_DFF_P_/SI; 98 of 47726 endpoints miss

- ``crossings``: six first stages of read-pointer synchronizers drive a scan lockup latch, because each ended its domain's run in a chain.
  The stitcher now moves a first stage off the end of every domain's run.
- ``constrained``: with scan_in's setup cut in func, its paths into lane-domain scan inputs lost their crossing bound.
  scan_in is now asynchronous in func, under the 600 ps bound from the pin with hold cut, as the resets are.
- ``record``: no row yet in runs/signoff.csv.

The project's own checks on this layout:

==================================  =====================================  ==========
check                               result                                 target
==================================  =====================================  ==========
Gray buses at SS, end to end        worst 166.9 ps (lane 8 read)           600 ps
Gray buses at SS, spread            worst 78.7 ps (lane 18 read)           150 ps
Gray buses at FF                    worst 76.1 ps, spread 29.9 ps          as above
ck_core tree at SS                  skew 66.2 ps, insertion 422.2 ps       80, 350 ps
lane trees at SS                    skew 5.9 to 19.3 ps, insertion         80, 350 ps
                                    178 to 225 ps
utilization of the core             58.4%                                  52% start
SLVT share of cells                 6.1%                                   35%
==================================  =====================================  ==========
