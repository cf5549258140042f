Lane regions, designed lane trees and the scan flops' hold exceptions
======================================================================

Release 1.2 lays out release 1.1's function again (86,505 synthesized cells, the same netlist as release 1.1's ECO synthesis) on a floorplan that keeps each lane against the PHY edge.
The changes were tried one at a time and judged at placement, after the clock trees and at global route, each run taking about 3 minutes to the trees with 8 threads.
Figures below are the flow's own estimates at those stages, not sign-off's.

Changes
-------

- Each lane has an inclusive region of the south band over its pin group, holding its lane receiver, the 32 write-path output registers of its bits and the four LFSRs of its DQ (``flow/regions.tcl``).
- ``constraints/shift.sdc`` drops hold at the scan flops' D pins and ``constraints/func.sdc`` at their SI pins, with the assertions that they rest on (commit 1ee3ddd).
- The test clock muxes of the lanes stand at their pins with no buffer ahead, take the fast flavour, and each lane tree is built by the clock-tree hook: a root at the pin, the six entry gates on the root and leaf buffers of at most 24 registers.
- The SRAM clock pins and the controller input registers move up their trees to arrive earlier than the mean register.
- The partial blockages of the channel mouths in global placement, the global route's reserve and the designed reset trees followed from the overflow and the paths read at global route.

Trials
------

===== ================================================ ================ ================ ============ ========================
trial change                                           rck insertion ps ck_core ps       hold buffers global route
===== ================================================ ================ ================ ============ ========================
1     regions, hold exceptions, lane trees by the tree 144 to 224       337.7 / 67.2     4,520 + 518  not run
      builder, no lane pin buffer
2     lane trees designed                              115 to 160       353.1 / 66.4     4,887 + 693  not run
3     SRAM pins and controller inputs two levels up    115 to 160       353.6 / 118.8    3,033 + 1,159 not run
7     both moved to arrive 20 and 15 ps early          115 to 164       355.8 / 90.4     4,488 + 784  15 gcells over
8     reserve 0.05 on M2 to M7                         as 7             as 7             as 7         6 gcells over
11    channel mouths at 40% in global placement        as 7             as 7             as 7         3 gcells over, M6
13    M6 without reserve, channel mouths left out      as 7             as 7             as 7         9 gcells over, M3
14    channel mouths again, released after global      as 7             353.8 / 84.1     5,184 + 747  no overflow, setup
      placement                                                                                       -81.2 ps
15    lane cells adopted into their groups, designed   108 to 133       345.8 / 67.6     4,279 + 627  no overflow, setup
      reset trees                                                                                     +35.3 ps, no DRC
===== ================================================ ================ ================ ============ ========================

The rck figure is the latest pin of each lane tree at SS, the ck_core figure its latest pin and skew, and the hold buffers those of the func and shift passes after the trees.
Before this work the same passes added 8,110 and 4,090 hold buffers (run 035, record 040).

Findings
--------

The regions hold: in trial 1 every one of the 6,360 lane receiver registers lay in its lane's column of the band (``make lane_places`` on the placed DEF), against 936 in the lowest 10 um before.

With the tree builder the lane trees kept three to five levels below the root, 145 to 208 ps to a capture register, and lane 11's capture needed a hold buffer.
Built by the hook, a capture register is two cells behind the mux, 81 to 84 ps at SS in trial 15, and the latest pins are the entry registers behind their gates and the lockup latches.

Moving the SRAM clock pins two levels up put the macros 70 ps ahead of the latest register, over the 80 ps skew (trial 3).
The moves are now made against the mean register arrival, after the taps are padded level.

The global route first found 15 gcells one track over capacity at the macros' pin edges and at the channels' south ends just above the band (trial 7).
The last of them, on M3 at the band's top edge, came from the lane port buffers: the router's legalizer keeps every cell out of a lane region unless it belongs to the region's group, so all 660 lane input buffers stood above the band (trial 14), and each pin's net ran through the band and back.
``flow/lane_groups.tcl`` now adds to a lane's group every cell whose connections all lie in that group or on the lane's pins, before each legalization (663 cells at placement).

At global route in trial 14 the worst setup path was ``rst_core_n`` to lane 19's reset synchronizer, -81.2 ps against the 600 ps bound, through 18 small buffers that timing-driven placement had strung in series across the strip.
``flow/reset_trees.tcl`` replaces them after global placement with a designed tree for each reset: a root at its pin and a spine of one buffer per lane pair along the band, outward from the pin's pair.

Global placement without its timing-driven mode (a side run) added 615 fewer cells by the trees, but its setup repair then needed 6,264 buffers, so it was not kept.

Unchecked
---------

All figures above are estimates of the flow before detailed routing, and trials 4 to 6, which tuned how far the pins move, are left out.
