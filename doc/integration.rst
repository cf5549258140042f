Integration
===========

Balsamroot-TRN is placed once per DDR5 channel, as a strip between the channel's PHY and its memory controller.
The die is 614.52 x 110.97 um, the outline frozen with the RTL, with the core inset by 2.16 um on every side.
Ports, registers and the rules seen at the ports are specified in Interface, and the floorplan, clocking and budgets in Specification.
Below, D is ``ELASTIC_DEPTH``, which is 6 in this block and can be read from the ID register.

Placement
---------

The block is placed with its south edge against the PHY and spans the PHY's length.
The controller is placed directly above its north edge.
The core is divided into 20 lane columns of equal width, numbered from lane 0 at the west end, so subchannel A (lanes 0 to 9) lies in the west half and subchannel B (lanes 10 to 19) in the east half.
A column is 30.51 um wide, and the centre of lane column *i* is at x = 2.16 + 30.51 (*i* + 0.5) um from the die's west edge.
The PHY's nibble for lane *i* must sit under that column, because the lane input window is specified at the block's pins and every lane's capture registers lie in the lane's region of the south band, within its column and 11 um of its pins (``make lane_places``).
The west edge carries only the test ports, beside the south band.
The floorplan figure in Specification, section Floorplan, shows the macros, bands and pin groups.

Pin order
---------

.. list-table::
   :header-rows: 1
   :widths: 7 45 8 8 32

   * - edge
     - pins
     - count
     - layer
     - order
   * - N
     - ``ctl_rd_data``, ``ctl_wr_data``
     - 1,280
     - M5
     - bits 32 *i* to 32 *i* + 31 of each, interleaved, within 8 um of the centre of lane column *i*
   * - N
     - ``ck_core``, ``rst_core_n``, ``ctl_ready``, ``ctl_rd_valid``, ``ctl_rd_sub``, ``ctl_rd_ready``, ``ctl_wr_valid``, ``ctl_cmd_*``, ``ctl_pkt_in_*``, ``ctl_pkt_out_*``
     - 209
     - M5
     - between the data pins of lanes 7 to 11, ``ck_core`` at the centre of the edge
   * - S
     - ``rck``\ *i*, ``lane``\ *i*\ ``_dq``, ``lane``\ *i*\ ``_vld``, bits 32 *i* to 32 *i* + 31 of ``phy_wr_data``
     - 1,320
     - M5
     - within 8 um of the centre of lane column *i*, ``rck``\ *i* and ``lane``\ *i*\ ``_vld`` in the middle of the lane's group
   * - S
     - ``phy_wr_valid``, ``phy_dly_*``, ``rst_phy_n``
     - 20
     - M5
     - in the gap at the middle of the edge
   * - W
     - ``ck_scan``, ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 35
     - M4
     - beside the south band
   * - core
     - ``VDD``, ``VSS``
     - 2
     - M9
     - straps over the whole core, described under Power

Read and write data of each lane run straight through its column, so the controller's data bits should leave it in the same order.
The LEF view gives the exact positions.

Clocks
------

Every functional clock enters through a test clock mux beside its pin, and the mux is part of the tree's insertion.
``ck_core`` enters at the centre of the north edge, and each ``rck``\ *i* at the centre of its lane's pins on the south edge.
The lane clocks are asynchronous to ``ck_core`` and to each other, so chip-level constraints must declare them asynchronous.
Each lane clock must have a duty cycle of 45% to 55% at the block's pin, after the PHY's divider and the wire to the pin (Interface, section Clocks).
``constraints/rck_duty.sdc`` adds that range to the ``func`` constraints of the block's sign-off.
The block's own crossings are bounded inside it and do not appear in the timing views.

The figures below are the clock report of the release 1.4 layout at SS with the 5% late derate (``make clock_report``, run 072).
They are the earliest and latest arrival at a register or macro clock pin, counted from the clock's pin.
The specification's limits are 350 ps of insertion and 80 ps of skew for every clock, and each lane tree is held to 145 ps of insertion so that no capture needs a delay cell.

======== ============== ========== ============ ============ ==========
clock    pin            sinks      earliest, ps insertion,   skew, ps
                                                ps
======== ============== ========== ============ ============ ==========
ck_core  north, centre  19,222     261.1        325.7        64.6
rck0     south, lane 0  258        91.3         102.1        10.8
rck1     south, lane 1  259        87.7         98.0         10.3
rck2     south, lane 2  259        87.8         98.0         10.2
rck3     south, lane 3  258        87.5         103.2        15.7
rck4     south, lane 4  258        89.4         99.3         9.9
rck5     south, lane 5  259        88.6         101.3        12.7
rck6     south, lane 6  259        86.9         98.3         11.4
rck7     south, lane 7  259        88.8         105.9        17.1
rck8     south, lane 8  258        89.9         99.3         9.4
rck9     south, lane 9  259        88.2         101.6        13.4
rck10    south, lane 10 260        89.1         99.9         10.8
rck11    south, lane 11 258        90.0         110.2        20.2
rck12    south, lane 12 259        91.8         101.0        9.2
rck13    south, lane 13 259        88.2         106.3        18.1
rck14    south, lane 14 259        86.6         100.0        13.4
rck15    south, lane 15 258        87.1         104.4        17.3
rck16    south, lane 16 258        89.1         98.8         9.7
rck17    south, lane 17 259        87.6         104.9        17.3
rck18    south, lane 18 259        91.0         104.0        13.0
rck19    south, lane 19 258        86.9         107.4        20.5
======== ============== ========== ============ ============ ==========

The ``ck_core`` sinks include the clock pins of all 15 macros.
In shift mode ``ck_scan`` reaches every register through the 21 test clock muxes and the functional trees, and the clock report does not cover it.

The controller and PHY ports are timed against the mean arrival of the ``ck_core`` tree at its registers, which the controller's tree is to match.
The hand-off SDCs of the release 1.4 layout give that mean arrival as 275.6 ps at SS and 192.8 ps at FF, and the mean arrival of ``ck_scan`` in shift as 480.0 ps at SS and 330.3 ps at FF (release 1.3: 256.2, 180.1, 464.1 and 318.3 ps).
The core tree's taps of release 1.4 carry delay buffers that balance them against its deepest tap, which moved the mean about 20 ps later than in release 1.3.
The chip's clock distribution must therefore reach the block's ``ck_core`` pin earlier than the controller's registers by that mean arrival, at each corner.

Each Liberty view gives the insertion at every clock pin for its own corner as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs.
Its setup, hold and clock-to-output arcs are counted from the clock pin and already contain the tree, so chip-level timing must not add the figures above again.
The stand-alone SDCs of the views have the mean-arrival reference of the port delays resolved, so they can be read without the block's own constraint scripts.
The views carry no input driving cell and no source latency, so that the chip's own drivers and clock arrival are counted once.

All twenty lane clocks and ``ck_core`` must run whenever either reset is asserted.

Port budgets
------------

The budgets below are what the block's constraints set at the pins, in both corners.
Their derivation and the placement that follows from them are given in Specification, section Timing budgets.

============================= ============================================= ==============================
ports                         budget                                        counted from
============================= ============================================= ==============================
``lane``\ *i*\ ``_dq``,       valid from 150 to 400 ps after the strobe     ``rck``\ *i* at the pin
``lane``\ *i*\ ``_vld``       edge
controller inputs             input delay at most 430 ps, at least 0        mean ``ck_core`` arrival
controller outputs            output delay 430 ps, hold 0                   mean ``ck_core`` arrival
``phy_*`` outputs             output delay 380 ps, hold 0                   mean ``ck_core`` arrival
``rst_core_n``, ``rst_phy_n`` asynchronous, distributed within 600 ps       none
``scan_in``, ``scan_out``     3,000 ps each way at 100 MHz, in shift only   mean ``ck_scan`` arrival
============================= ============================================= ==============================

Every input was timed with a ``BUFx2_ASAP7_75t_R`` driver and every output with a 4 fF load.
A chip that drives the pins more weakly, or loads them more, must time the block flat with its netlist and SPEF.
The controller's outputs may change as early as its clock edge, and the block's link inputs carry the hold buffering for that.

Controller obligations
----------------------

At depth 6 the controller must keep the following rules, which the testbench also applies:

- It sends write data and issues reads only while ``ctl_ready`` is high.
- It allows for reads that it issued before it saw ``ctl_ready`` fall, which the block discards in its drain.
- It sets ``DRAIN`` above the channel's longest read latency in core cycles. Because ``rst_core_n`` returns ``DRAIN`` to 64, that latency must also stay below 64 cycles, or the controller must stop issuing reads in time before it asserts ``rst_core_n``.
- Within one unbroken full-rate read stream it holds ``ctl_rd_ready`` low for at most D - 4 = 2 cycles in total, and each cycle in which no lane of a subchannel receives a word gives one cycle back.
- It abandons any packet that is unfinished in either direction when ``ctl_ready`` falls, and starts with a request header once ``ctl_ready`` rises again. A request whose last word went out in the cycle before ``ctl_ready`` fell has no effect.
- It sends again any delay write that it sent within four cycles before it asserted ``rst_core_n``.
- While a training command is presented it holds ``ctl_cmd_ready`` low for no longer than the refresh deadline allows, which is 1,260 cycles with two ranks and 755 with four at the reset values (Sequencer, section Refresh).

The exact rules and the tolerance at each depth are given in Interface, sections Read return, Packets and Resets.
A ready stall beyond the tolerance is not lost silently, but costs a flush of the subchannel, with the lane's ``LANE_OVERFLOW`` and the subchannel's ``FLUSH`` status bits set.

Reset sequencing
----------------

Both resets are active low and asynchronous at the pins.
Each must stay low for at least 8 ``ck_core`` cycles with every clock running (Interface, section Resets).
At power-up both are asserted together and held until the clocks are stable and 8 cycles have passed, and they can then be released together or in either order.
``rst_core_n`` resets every register of the core and of every lane, including the register map.
``rst_phy_n`` alone resets the lanes' capture and status registers, drains both subchannels, aborts a running sweep and keeps the register map.

``ctl_ready`` falls within two cycles of either reset's assertion.
With no traffic it rises ``DRAIN`` + 3 ``ck_core`` edges after the first edge with ``rst_core_n`` high, and ``DRAIN`` + 4 edges after the first edge with ``rst_phy_n`` high, which is 67 and 68 edges with ``DRAIN`` at its reset value.
The controller may send write data, issue reads and send packets in the first cycle after ``ctl_ready`` rises.
``scan_mode`` must be low in functional operation, because it holds every reset synchronizer released.

Scan
----

The block has 16 scan chains from ``scan_in[15:0]`` to ``scan_out[15:0]`` on the west edge, stitched by location after the first global placement.
Each chain takes a contiguous stretch of the strip, which makes 22,679 scan flops and 39 lockup latches in all.
Every chain starts on a register whose clock does not pass a clock gate, because the scan input's budget counts from the tree's mean arrival.
A lockup latch is placed wherever a chain passes from one clock tree to another, because behind the muxes the trees keep their different insertions in shift.

``scan_mode`` is a static select.
It switches all 21 test clock muxes to ``ck_scan``, so that every register is clocked through the functional trees, and it holds the reset synchronizers released.
``scan_en`` selects the scan inputs of every scan flop and has its own buffer tree.
In functional operation both are tied low.

The 84 stages of the 42 reset synchronizers, one for each reset in each of the 21 clock domains, are on no chain.
They are the only registers with an asynchronous reset, ASAP7 has no scan flop with one, and ``scan_mode`` holds them released during test, so their asynchronous assertion is not covered by scan.
The scan shift check lists the registers on no chain and fails on any other.

Only shift is timed, with ``scan_en`` and ``scan_mode`` high, at 100 MHz.
Capture with ``scan_en`` low is not a timed mode of the block, so the test program must treat captures across the lane and core domains as untimed.

Power
-----

The supply pins ``VDD`` and ``VSS`` are straps on M9, 29 of each, 1.6 um wide, running north to south over the full core height at a pitch of 21.6 um per net.
The chip's grid connects to them there.
M8 and M9 carry only power inside the block, and signals use M1 to M7.
The LEF obstructs every layer that the block occupies, so no chip-level wire can be routed over it.

The IR-drop limits of the block and of the chip are shared, because their drops add.
The block's share is 3% of the supply on each rail, measured from its M9 pins.
Run 072's sign-off read 1.37% (9.6 mV) on VDD and 1.29% on VSS, with 4 mW per error map, 3 mW per edge table and the cell activity of the testbench's workload; the worst points of both rails lie just above the south band, at a clock buffer of the core tree's tap 5.
The chip's grid must keep its own drop to the block's pins within the chip's total budget less the block's 3%.
The same run read 164.6 mW on the workload at full read rate, with the macros' stated powers in it.
Both figures rest on the SRAMs' stated powers and typical-only views, so they are estimates.

Hold at the fast corner
-----------------------

Hold at FF has 10.3 ps in hand in ``func`` and 8.7 ps in ``shift`` in run 072; the hold ECO on the routed layout holds both above zero and adds buffers wherever its own timing finds a judged pin within the flow's 10 ps margin.
In ``shift`` the worst is a scan hop from an alignment entry of lane 4 to a comparator register, inside the block and not in the Liberty views; only a flat chip-level run sees it, and with its own extraction and derates it may read it a few picoseconds worse than the block's sign-off did.
In ``func`` the worst is at the controller input ``ctl_wr_data[547]`` into the write path's input register, a port path that the func views carry.
Flat timing at the top has read hold inside a block 4 to 6 ps worse than the block's own run, so a chip-level flat run should expect the block's 10 ps to shrink by about that much.
Hold at SS has 28.6 ps in ``shift`` and 32.1 ps in ``func``.
On the release 1.2 layout a fresh OpenSTA session with the block's netlist, the SPEF of each corner and each stand-alone SDC read the worst hold 0.7 ps higher than sign-off in ``func`` at FF, 0.4 ps higher at SS, and equal in ``shift``, because the stand-alone SDCs count the port delays from one reference pin for both corners (record 067); a chip-level run with those SDCs should allow for it.
At the chip level the points to watch are the controller's hold at the block's link inputs, which assumes the controller's tree matches the block's mean ``ck_core`` arrival, the match of each lane's strobe and data wires between the PHY and the block's pins, and the slew of the clocks at the block's pins.

Hand-off views
--------------

The views are those of the release 1.4 layout.
The abstract is byte for byte that of releases 1.0 to 1.3, so a chip floorplan made with it stands, while the Liberty views and SDCs are new.
The timing views and the abstract are committed in ``views/``.
``make views`` builds the rest from the final layout into ``build/views/``, where they are never committed.

=============================== ===================== ======================================================================
file                            where                 contents
=============================== ===================== ======================================================================
``balsamroot.lef``              ``views/``            abstract with pins, obstructions and the M9 supply pins
``balsamroot_func_slow.lib``    ``views/``            ``func`` at SS, 0.63 V, 100 C
``balsamroot_func_fast.lib``    ``views/``            ``func`` at FF, 0.77 V, 0 C
``balsamroot_shift_slow.lib``   ``views/``            ``shift`` at SS
``balsamroot_shift_fast.lib``   ``views/``            ``shift`` at FF
``balsamroot_func.sdc``         ``views/``            constraints of ``func``, standing alone
``balsamroot_shift.sdc``        ``views/``            constraints of ``shift``, standing alone
``balsamroot.gds``              ``build/views/``      layout with the SRAM macros merged
``balsamroot.v``                ``build/views/``      routed Verilog netlist with the macros as instances
``balsamroot.spef``             ``build/views/``      extracted parasitics of the routed block
Gray-bus report                 ``build/views/``      the 40 Gray pointer buses at SS and FF from extracted parasitics
=============================== ===================== ======================================================================

Each lane's ports are timed against its own ``rck``\ *i* in the Liberty views.
Each Liberty view is written in a session with its corner alone, because with both corners loaded the fast view takes the slow corner's clock-to-output delays and hides hold misses at the chip level.
Exceptions with ``-to`` (the bounds between clocks) are not represented in the models, and the 600 ps bounds on ``rst_*``, on ``scan_in*`` in ``func`` and on the functional inputs in ``shift`` appear as setup arcs without hold arcs.
``scan_mode`` has no arcs and must be tied at the chip level, and so must ``scan_en`` in ``func``.
In the ``shift`` views ``scan_en`` has setup and hold arcs against ``ck_scan``, which come from the entry clock gates' test enables.
The clock-to-output arcs carry no derate, so chip-level timing must derate the view's instance as it derates its own cells, while the setup and hold arcs already contain the block's 5% derate.
With the views, the port delays of the stand-alone SDCs count from the view's clock pin plus the late reference arrival that the SDC states for each ``-max`` delay and the early one for each ``-min`` delay.
``make model_check`` times the ``func`` and ``shift`` views so against the flat sign-off timing of the same layout.
With the views of the release 1.4 layout and its sign-off timing (run 072), every port group agreed within the check's tolerance of 5 ps in ``func`` and ``shift`` at SS and FF.
The largest difference is 3.6 ps, the hold of ``scan_in[4]`` in ``shift`` at FF.
The lane inputs read their hold in ``func`` 64 to 72 ps from the limit at SS and 87 to 93 ps at FF in the views, at most 1.3 ps optimistic against the flat timing, because their capture registers sit beside their pins on shallow lane trees, so the 5 ps of extra margin that release 1.1 asked for lane inputs timed with the views is no longer needed.
In ``shift`` the functional inputs are asynchronous, under the 600 ps bound, and are not compared.
In release 1.1 the hold of ``lane15_vld`` in ``shift`` at FF read 5.1 ps more in the view than flat, from the 13.4 fF of its 64 um net lumped at the pin, until a buffer at the pin closed it (runs 055 and 057).
OpenSTA passes no rising edge through the kit's clock gate once the gate's test enable is held at 1, because the gate's only rising arc has no condition and a condition beside it is then true.
A shift SDC that held ``scan_en`` at its port would thus leave every register behind the lane and alignment entry gates without a clock.
``balsamroot_shift.sdc`` therefore holds the SE pins of the scan flops at 1 and gives ``scan_en``, which then reaches only the gates' test enables, the budget of ``scan_in``.
With the Liberty views that case value finds no pin, and the shift views were written under it.
The views check fails on any register without a clock in either mode (``make views_check_case`` shows it failing on an SDC with ``scan_en`` held at the port).
The Gray-bus report lists every bus with its arrival spread across bits, which must be at most 150 ps, and its end-to-end delay, which must be at most 600 ps.
The report also gives each bus's spread with the clock arrivals at its launch and capture registers counted in, which must meet the same 150 ps.
In the release 1.4 layout, with both ends of every bus in its lane's region, the worst bus, lane 0's read pointer, reads 46.4 ps of spread (46.1 ps with the clock arrivals) and 143.1 ps end to end at SS, and 18.7 ps and 66.8 ps at FF, where the worst spread with the clock arrivals is 18.2 ps on lane 18's write pointer (run 072), on the same extraction that sign-off times (release 1.1: 130.3 ps and 433.8 ps at SS).

What was checked
----------------

Release 1.1 is commit 294814d, signed off with the release bars from a clean checkout in run 058.
Release 1.2 is commit a3b4d14, signed off with the release bars from a clean checkout in run 069, and release 1.3 is commit a3cb277 (run 071).
Release 1.4 is commit 84bb321, signed off with the release bars from a clean checkout in run 073; its layout passed the whole sign-off in the recorded run 072 with 29 checks, and every own check on it, the model check included.
The checks below left parts of the block unchecked, and the figures that rest on the SRAM views are estimates.

=============================== ===========================================================================================
check                           coverage
=============================== ===========================================================================================
DRC                             the kit's deck on the 149 of 744 windows that sign-off sampled, and the router's own
                                check, with no violation, on the whole layout
LVS                             metal and vias of the GDS traced to the cells' pins, without device extraction, because
                                the kit has no LVS deck
antenna                         not checked, because the kit has no antenna rules
equivalence                     ``func`` only, with ``scan_en`` and ``scan_mode`` at 0 and the scan outputs left out
gate-level simulation           ``func`` only, and ``shift`` by the scan shift simulation of all 16 chains on the
                                routed netlist, with no mismatch
setup and hold                  ``func`` and ``shift`` at SS, TT and FF with extracted parasitics, but not capture
SRAM timing                     typical-only views with a 10% derate, so every path through a macro is an estimate
power and IR drop               static only, with the SRAMs' stated powers, so both are estimates
Liberty views                   ``func`` and ``shift`` at SS and FF against the flat sign-off timing, per port group
                                within 5 ps; the TT corner not compared
=============================== ===========================================================================================
