Placement without its repair cells, and hold repair of missed ends only (trial)
=================================================================================

The lane capture hold buffers
-----------------------------

Record 063 left the cause of 8 hold buffers on lane capture inputs (lanes 5, 8, 11, 13 and 14) untraced.
A probe on run 063's tree-stage database repeated the stage after the trees in a session of its own: the global route, the slew repair, the setup repair and then the hold repair with the flow's margin of 10 ps, timing the 8 capture pins at both corners after each step.
Before the hold repair they read 82.2 to 86.9 ps of hold at FF and 58.1 to 62.6 ps at SS on the global routes, far above the margin, and the hold repair still added about 10 ps at each.
The router's hold repair keeps slack in hand at ends that already meet its margin; neither timer reads a miss there.
The driver of each of these pins is its port's input buffer, which drives the capture register alone.

The trial
---------

Two changes were laid out together in a build of their own, from synthesis to the final database, at 8 threads:

- global placement keeps its timing-driven weighting of nets but no longer keeps the buffers and sizes of its own repair passes (``GPL_KEEP_OVERFLOW = 0``), which had made 9,311 of the 22,703 cells added in run 063;
- every hold repair after the trees mends only the ends that miss its margin, with no slack kept in hand at the others.

=============================================== ============ ============
cells in the database, macros and fill left out run 063      trial
=============================================== ============ ============
after placement                                 100,731      93,869
after the trees and their repairs               107,893      105,082
after the global routes and their repairs       109,101      105,139
final (``make cell_classes``)                   109,208      105,273
=============================================== ============ ============

The layout added 18,768 cells (run 063: 22,703), 1,859 um2 of area against 2,121 um2.
The setup repair after the trees, which had found 792 endpoints short, now found 11,380 and added 5,760 buffers (against 47), a quarter of them on the packet port's paths; the slew repair after placement added 2,397.
The hold repair on the global routes found 20 short endpoints and added 30 buffers (run 063: 464 and 1,209), and no lane capture got one.

A sign-off run of the slack and electrical checks alone (``--only slack,electrical``) passed, but with hold at FF of +1.7 ps in func (``ctl_wr_data[172]`` into the write path's input register) and +2.2 ps in shift (the write data pins of error map 5's SRAM), where run 063 had +13.1 and +9.6 ps.
Setup at SS was +81.9 ps (run 063: +80.3 ps).

The hold repairs leave an end just at their margin in their own timing, which sign-off reads up to 8 ps lower after routing.
A block that keeps under 5 ps of hold loses it in flat timing at the top (Integration, section Hand-off views), so the repair of missed ends only was not kept, and the next layout keeps the hold repair's slack in hand.
