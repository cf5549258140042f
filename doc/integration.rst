Integration
===========

Balsamroot-TRN is integrated once per DDR5 channel, as a strip of about 600 x 106 um (planned) between the channel's PHY and its memory controller.
Its ports, registers and rules are specified in Interface, and its floorplan and clocking in Specification.
These notes give what the chip must provide around the block.

Placement
---------

The block is placed with its south edge against the PHY and spans the PHY's length.
The controller is placed directly above its north edge.
Lane *i* has its own 30 um column, numbered from lane 0 at the west end, so subchannel A lies in the west half and subchannel B in the east half.
The PHY's nibble for lane *i* must sit under that column, because the lane input window is specified at the block's pins and the capture registers sit at those pins.
The west edge carries only the test ports and can face the chip's test routing.

Pin order
---------

.. list-table::
   :header-rows: 1
   :widths: 8 56 36

   * - edge
     - pins
     - order
   * - N
     - ``ctl_rd_data`` and ``ctl_wr_data``
     - bits 32 *i* to 32 *i* + 31 of each above lane column *i*
   * - N
     - ``ck_core``, ``rst_core_n``, ``ctl_ready``, ``ctl_rd_valid``, ``ctl_rd_sub``, ``ctl_rd_ready``, ``ctl_wr_valid``, ``ctl_cmd_*``, ``ctl_pkt_in_*``, ``ctl_pkt_out_*``
     - at the middle, ``ck_core`` at the centre
   * - S
     - ``rck``\ *i*, ``lane``\ *i*\ ``_dq``, ``lane``\ *i*\ ``_vld`` and bits 32 *i* to 32 *i* + 31 of ``phy_wr_data``
     - centred on lane column *i*
   * - S
     - ``phy_wr_valid``, ``phy_dly_*``, ``rst_phy_n``
     - at the middle
   * - W
     - ``ck_scan``, ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - in the middle of the edge

Read and write data of each lane run straight through its column, so the controller's data bits should leave it in the same order.
The planned pin layers are M5 on the north and south edges and M4 on the west edge.
The LEF view gives the exact positions.

Clocks
------

``ck_core`` enters at the middle of the north edge.
The block's tree reaches its registers and macros with an insertion of at most 350 ps and a skew of at most 80 ps, to match the controller's tree.
The controller and PHY ports are timed against the mean arrival of this tree, so the chip's clock distribution must reach the block's ``ck_core`` pin earlier than the controller's registers by the block's insertion, as the Liberty views give it.

Each ``rck``\ *i* comes from the PHY under lane *i* and is timed at the pin together with its lane's data, which must be valid from 150 to 400 ps after the strobe edge at the block's pins.
The lane trees are shallow, so the PHY's strobe and data wires to the block should be short and matched per lane.
All twenty lane clocks must run whenever either reset is asserted.

``ck_scan`` runs at 100 MHz from a test pin and is used in scan shift only.

Controller obligations
----------------------

The controller must keep the following rules, which the testbench also applies:

- It sends write data and issues reads only while ``ctl_ready`` is high.
- It allows for reads that it issued before it saw ``ctl_ready`` fall, which the block discards.
- It abandons any packet that is unfinished in either direction when ``ctl_ready`` falls, and begins with a request header once ``ctl_ready`` rises again. A request whose last word went out in the cycle before ``ctl_ready`` fell has no effect, and a delay write sent within four cycles before ``rst_core_n`` is asserted must be sent again.
- It sets ``DRAIN`` above its longest read latency in core cycles. Because ``rst_core_n`` returns ``DRAIN`` to 64, that latency must also stay below 64 cycles, or the controller must stop issuing reads in time before it asserts ``rst_core_n``.
- Within an unbroken full-rate read stream it holds ``ctl_rd_ready`` low for no more than D - 4 cycles in total (2 cycles at the planned depth of 6), and each cycle without read data gives one back.
- Its outputs to the block arrive within 430 ps of the clock, and its inputs from the block need no more than 430 ps before the capturing edge, both against the mean arrival of the block's ``ck_core`` tree. Its outputs may change as early as the clock edge, and the block's inputs carry the hold buffering for that.

The exact rules and the tolerance at each depth are given in Interface, sections Read return and Resets.
A longer ready stall is not lost silently but costs a flush of the subchannel and a status bit.
The block's ``ELASTIC_DEPTH`` can be read from the ID register.

Reset sequencing
----------------

Both resets are active low and asynchronous at the pins.
Each must stay low for at least 8 ck_core cycles with every clock running.
At power-up both are asserted together and released once the clocks are stable.
``rst_phy_n`` alone resets the lanes and drains the read path, keeps the register contents, and aborts a running sweep.
``ctl_ready`` falls within two cycles of either reset's assertion and rises once the block has left reset and drained.
The controller waits for ``ctl_ready`` before it issues reads or sends write data, and may do so in the first cycle after it rises.
``scan_mode`` must be low in functional operation, because it holds every reset synchronizer released.

Scan
----

The block has 16 scan chains from ``scan_in[15:0]`` to ``scan_out[15:0]`` on the west edge, stitched by location.
``scan_mode`` is a static select that switches every register to ``ck_scan`` through the test clock muxes and holds the reset synchronizers released.
``scan_en`` enables shifting and is timed on ``ck_scan``.
Only shift mode is timed, at 100 MHz, and the chip's test controller drives the chains from its own pins.
In functional operation ``scan_mode`` and ``scan_en`` are tied low.

Power
-----

The supply pins ``VDD`` and ``VSS`` are straps on M9, and the chip's grid connects to them there.
M8 and M9 carry only power inside the block, and signals use M1 to M7.
The block holds static IR drop within 3% per rail from its M9 pins, analyzed with 4 mW per error map, 3 mW per edge table and the cell activity of the testbench's workload run.
Drops at the block and chip levels add, so the chip's grid must keep its own drop to the block's pins within the chip's total budget less the block's 3%.

Hand-off views
--------------

The Makefile builds the hand-off views from the routed block.

========== =======================================================================
view       contents
========== =======================================================================
GDS        layout with the SRAM macros merged
LEF        abstract with pins, obstructions and the M9 supply pins
Liberty    timing models of ``func`` and of ``shift`` at the slow corner (SS,
           0.63 V, 100 C) and at the fast corner, with each lane's ports timed
           against its own ``rck``\ *i*
netlist    routed Verilog netlist with the macros as instances
SPEF       extracted parasitics of the routed block
SDC        constraints for ``func`` and for ``shift``
Gray bus   report on the 40 Gray pointer buses from extracted parasitics
========== =======================================================================

The Gray-bus report lists every bus at both corners with its arrival spread across bits, which must be at most 150 ps, and its end-to-end delay, which must be at most 600 ps.
The block is complete when sign-off passes and this report shows all 40 buses within both bounds.
Each Liberty view is written in a session with its corner alone, because with both corners loaded the fast view takes the slow corner's clock-to-output delays and hides hold misses at the chip level.
The views carry no input driving cell and no source latency, so that the chip's own drivers and clock arrival are counted once.
Exceptions with ``-through`` or ``-to`` are not represented in the models.
The SRAM macros have typical-only timing views, so timing through them in the Liberty views is an estimate.
