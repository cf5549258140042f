Cell budget of synthesis and layout
===================================

The specification planned about 51,000 cells at depth 6 from estimates per unit, against an estimate of about 50,000 instances.
Synthesis of the RTL at commit 1f3f754 gives 74,614 cells with 22,463 registers besides the 15 macros, and run 035's routed layout holds 101,356 cells besides taps, fill and macros.
The specification's unit table now gives each unit's synthesized cells and registers from the unit report of ``make synth`` (Specification, section Units), and the plan is about 75,000 synthesized cells.
Against the estimates the deskew (17,283 cells) and the edge finder (14,274) came out at about twice their figures, and the top level holds 5,702 cells that no unit owns.
Of those, 4,685 are inverters that give the true value of a unit register where its inverted output leaves the unit, since the kit's flops have a QN output only.

``make depth_trial`` was run again on the same RTL, in 48 seconds with 4 threads:

==============  ========  =========
ELASTIC_DEPTH   cells     registers
==============  ========  =========
4               71,935    20,843
6               74,614    22,463
8               76,602    23,743
10              81,124    25,363
==============  ========  =========

Each step adds 64 entry registers per lane, and 17 more where the pointer width grows (from 4 to 6 and from 8 to 10).

Cells added by the layout
-------------------------

``make cell_classes`` (``flow/cell_classes.py``) assigns every cell of the final netlist that the synthesized netlist lacks to the stage database that first holds it, and classes it by the name that its step gives it, its master and, for a hold buffer, the endpoints that it reaches through combinational cells.
It reads each stage database with the router, one session of 2 threads a stage, and fails on any added cell that no rule takes.
On the bad case in ``tests/cases/cell_classes_unknown_*``, a lane pin buffer, a tie cell and one buffer under a name that no step gives, it stopped with::

    cell classes: cannot classify spare_buffer_0 (BUFx2_ASAP7_75t_R, first in 4_1_cts)
    cell classes: 1 added cells not classified

The same case without that buffer passed.
On run 035's layout, as the working build holds it after run 038 (final DEF byte for byte that of run 037), the script took 6 seconds::

    74614 synthesized cells and 101356 in the final netlist, macros left out: 26742 gained, 27376 added and 634 synthesized cells removed

The names come from these steps:

===========================================================  ======================================================================
name                                                         step
===========================================================  ======================================================================
``hold<n>``                                                  hold repair at the floorplan, after the trees and on the global routes
``eco_hold_<n>_<stage>``                                     hold ECO on the routed layout
``rebuffer<n>``                                              setup repair, and slew and load repair in timing-driven placement
``remap<n>``                                                 logic rebuilt by the setup repair
``load_slew<n>``                                             slew and load repair after placement and on the global routes
``input<n>``, ``output<n>``                                  port buffers at placement
``clkbuf_*``                                                 the tree builder, below the trunk taps, lane roots and clock gates
``trunk_*``, ``lane_root_<i>``, ``rck<i>_port``, ``scan_*``  the clock tree hooks
``scan_lockup_<c>_<n>``                                      scan stitching
===========================================================  ======================================================================

============================  ======  ========  ======
class                         cells   area um2  share
============================  ======  ========  ======
hold buffers, func            10,095  844.3     37.7%
hold buffers, shift           4,234   353.4     15.8%
slew and capacitance repair   6,166   505.6     23.1%
port buffers                  2,832   216.9     10.6%
setup repair                  2,226   165.9     8.3%
clock tree ck_core            1,013   216.0     3.8%
clock trees rck0 to rck19     692     152.1     2.6%
clock tree ck_scan            22      3.8       0.1%
tie cells                     61      2.7       0.2%
scan lockup latches           35      7.7       0.1%
synthesized cells removed     -634    -76.6     -2.4%
total                         26,742  2,391.6   100.0%
============================  ======  ========  ======

==========================  ======  =====  ======  ========  ======
hold buffers at             func    shift  cells   area um2  share
==========================  ======  =====  ======  ========  ======
lane captures               861     3,708  4,569   384.5     17.1%
SRAM inputs                 3,530   0      3,530   293.3     13.2%
write data inputs           2,728   82     2,810   248.4     10.5%
scan inputs                 2,735   66     2,801   218.1     10.5%
synchronizer first stages   0       378    378     31.6      1.4%
other register inputs       238     0      238     21.5      0.9%
output ports                3       0      3       0.2       0.0%
total                       10,095  4,234  14,329  1,197.6   53.6%
==========================  ======  =====  ======  ========  ======

Shares are of the 26,742 cells gained.
The setup repair holds 415 cells of rebuilt logic, and the port buffers are 1,383 on inputs and 1,449 on outputs.
Of the func hold buffers, 8,110 came from the pass after the trees and 1,985 from the pass on the global routes; of the shift ones, 4,090 from the pass after the trees and 144 from the ECO.
The ck_core tree holds the trunk (13 buffers), 9 tap delays, 740 buffers of the built tree and 251 below the 80 deskew entry gates.
Each lane tree holds its pin buffer and root and 17 to 51 built buffers, 248 of them in all below the lane entry gates.
The SRAM clock pins hang on the register trees, so there is no separate SRAM branch.
The flow adds no clock gate and no scan mux: the 200 synthesized gates were only resized (8.7 um2 more), and the scan mux is inside each scan flop, whose swap for the plain flop adds 1,648.5 um2 without a cell.
With these the cell area grows from 11,954 um2 at synthesis to 16,027 um2, the figure of run 035's sign-off.

Causes
------

The lane captures take 4,569 hold buffers.
In func a lane's data may change 150 ps after its rck edge at the pin (the specification's lane budget), while the capture clock arrives through the pin buffer, the test clock mux, the lane root and the lane tree, 167 to 234 ps after the pin at SS, so each of the 660 lane input paths needs about 1.3 buffers.
In shift the lane ports have a minimum input delay of 0 against the mean arrival of the scan tree, at which the lane registers are clocked once the five lane delay stages have brought them level with the core, so each lane input path must itself supply the register's hold time, the 10 ps uncertainty and any lateness of its register behind that mean (about 5.6 buffers each).
These are D pins, which a scan flop does not take while ``scan_en`` is 1, but the kit's scan flops have a hold check on D without a condition beside the two that are conditioned on SE low, so the timer checks them in shift (runs 024 and 026).
The same unconditioned check on SI makes func time the chains' QN to SI hops although ``scan_en`` is held at 0, which accounts for the 2,735 func buffers at scan inputs.
Below the test clock muxes the same leaves clock the chains in shift, which is why the shift pass found only 66 scan inputs more to buffer.

The 2,810 buffers at the write data inputs follow from the controller link budget, whose minimum input delay is 0 against the mean arrival of the core tree, so each of the 642 ``ctl_wr_data`` and ``ctl_wr_valid`` paths must make up its register's clock lateness, hold time and uncertainty (about 4.2 buffers each in func, and 82 more in the shift ECO of run 035).

The 3,530 buffers at SRAM inputs follow from the 50 ps of hold that the fakeram views ask at every input pin.
Nearly all sit on the write data of the error maps (the comparator's 1,280 count bits) and the edge tables (the edge finder's 1,280 edge bits).
2,678 of them lie on a register output that also reaches the unit's own registers (the counters and edge registers themselves), and the script counts a buffer that reaches several groups in the SRAM group first.
The post-tree hook already takes the SRAM clock pins one level above their register leaf, to spare most of these buffers.

The slew and capacitance repair is almost all the timing-driven placement's own repair (6,081 cells), which places buffers while it spreads the cells and keeps them.
By the unit that each repair buffer serves, the packet port takes 2,286 (its 1,280-bit read buffer, loaded from the maps and tables along the strip, meets in one readout mux of twenty 64-bit slices), the top-level cells 1,041, the ``scan_en`` tree to 22,579 scan enable pins 711, and the deskew, edge finder and comparator about 540 each.
The setup repair's 1,873 buffers and inverters serve mostly the packet port (547), ``scan_en`` (344), the lane receivers (310) and the top-level cells (296).
The port buffers are placed on every signal port (7 input and 2 output buffers were removed again by the repairs).

Area recovery
-------------

Nothing in the design or flow was changed for area.
A later recovery could remove these classes, none of which was tried:

- The shift hold buffers at D pins (lane captures, synchronizer first stages and write data inputs, 4,168 cells, 348 um2), by a shift-mode hold exception to the D pins of the scan flops with its written reason, and the shift pass and the hold ECO judging SI pins alone. It needs a rebuild and a whole sign-off run, and a capture mode, if one is added, would time these pins again.
- Most of the func buffers at the write data inputs (2,728), by a minimum input delay from the controller's own minimum clock-to-output and wire at FF in place of 0. The figure must come from the controller and be agreed in the interface budget.
- Part of the SRAM input buffers (3,530). The count rests on the fakeram views, and the production SRAM's views decide it. Within this kit, clocking the SRAMs from an earlier point of the tree trades hold at their inputs for setup into them, which needs a tree trial with the clock report and a sign-off run.
- The port buffers of ports that are registered at their pins (up to 2,832), by limiting the placement's port buffering to the ports that need it, provided that sign-off's slew, load and port budget checks pass without them.

The func buffers at the lane captures and scan inputs, the clock trees, ties, lockup latches and the setup repair follow from the budgets or serve both modes, and the timing-driven placement's repair would shrink only with changes to the packet port's readout in RTL or floorplan.
Together the four classes above hold about 13,000 cells, an upper bound that no trial has checked.

Unchecked
---------

The split of the tree step's hold buffers between func and shift rests on the rising index of their names and on the counts of the two passes in the stage log (8,110 and 4,090).
The script checks that the stage database holds exactly that many new hold buffers and fails otherwise, but it cannot see a pass that named its buffers out of order.
The causes above were read from the constraints, the cell names and the netlist's connections, not from a timing report of each buffer.
The figures above are those of run 035's layout.

The layout of run 044
---------------------

``make cell_classes`` was run again on the layout of run 044 (RTL of commit 07fa7c1 with the two-word pop, flow of commit cd8e390)::

    82155 synthesized cells and 109528 in the final netlist, macros left out: 27373 gained, 27824 added and 451 synthesized cells removed

============================  ======  ========  ======
class                         cells   area um2  share
============================  ======  ========  ======
hold buffers, func            9,793   816.5     35.8%
hold buffers, shift           4,701   381.8     17.2%
slew and capacitance repair   6,536   526.5     23.9%
port buffers                  2,826   210.1     10.3%
setup repair                  2,033   149.0     7.4%
clock tree ck_core            990     207.6     3.6%
clock trees rck0 to rck19     821     178.0     3.0%
clock tree ck_scan            22      3.8       0.1%
tie cells                     63      2.8       0.2%
scan lockup latches           39      8.6       0.1%
synthesized cells removed     -451    -58.9     -1.6%
total                         27,373  2,425.8   100.0%
============================  ======  ========  ======

The classes and their causes are those of run 035.
The lane trees hold 129 buffers more, 294 of them below the lane entry gates (248 in run 035), and the shift hold buffers at the lane captures rose from 3,708 to 4,153; the cause of either rise was not traced.
The ECO's 78 buffers include 20 at scan inputs of registers behind entry clock gates, which its judgement now times (run 043).
