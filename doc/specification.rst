Specification
=============

Balsamroot-TRN is the read-alignment and training engine of one DDR5-8400 RDIMM channel.
The channel has two 40-bit subchannels run at 1:4, so each DQ delivers 8 bits per 952 ps core cycle and each x4 nibble arrives from the PHY as a 32-bit lane on its own divided read strobe.
The block captures the twenty lanes, aligns them per subchannel and returns 640 bits per core cycle to the memory controller on a valid/ready link.
For training it drives per-DQ LFSR patterns into the write path, counts errors per DQ bit at each write-delay step, reduces each delay sweep to pass-window edges at each Vref step, and steps write delay, Vref and DFE taps while it issues the reads, writes and refreshes that training needs.

The block is placed between the PHY, along its south edge, and the controller, along its north edge.
The SoC holds twelve copies, one per channel.
It is one flat block on ASAP7 at 1.05 GHz with about 82,000 synthesized cells (first estimated at 50,000 instances) and 15 SRAM macros.
Throughput is 640 bits per core cycle at every elastic buffer depth.

Ports, registers, packets, commands and the rules seen at the ports are specified in Interface.
The sequencer's command protocol is specified in Sequencer.
Below, T is the core period of 952 ps and D is the elastic buffer depth ``ELASTIC_DEPTH`` (even, 4 to 10, planned 6).

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 10 22 14 30 24

   * - clock
     - source
     - period
     - sinks
     - tree target at SS
   * - ck_core
     - controller, pin at the middle of the north edge
     - 952 ps
     - every core register and all 15 macros
     - insertion at most 350 ps, skew at most 80 ps
   * - rck\ *i*
     - PHY, pin on the south edge under lane *i*
     - 952 ps, mesochronous with drifting phase
     - capture registers, buffer entries, write pointer and read-pointer synchronizer of lane *i* (about 250 registers at depth 6, estimate)
     - insertion at most 350 ps, skew at most 80 ps, and short enough at the capture registers for hold
   * - ck_scan
     - test pin on the west edge
     - 10 ns
     - every register in shift mode
     - none beyond its own timing

The lane clocks are asynchronous to ck_core and to each other.
The block has two modes.
In ``func`` ck_core and rck0 to rck19 run, and in ``shift`` ck_scan alone clocks every register.
Setup and hold are checked at SS (0.63 V, 100 C), and hold also at FF.
Clock uncertainty is 30 ps for setup and 10 ps for hold.

Each functional clock has a test clock mux (``clock_mux``) beside its pin.
``scan_mode`` selects ck_scan at all 21 muxes, so that in ``shift`` every register is clocked by ck_scan through the functional trees.
The mux is part of its tree's insertion.

Resets
------

The block has two active-low reset inputs, ``rst_core_n`` from the controller side and ``rst_phy_n`` from the PHY side.
Both are asynchronous at the pins and act through one reset synchronizer (``reset_sync``) per reset and clock domain.
A synchronizer asserts its output asynchronously and releases it through two stages on its own clock.
Every other register has a synchronous reset taken from its domain's synchronizer, because ASAP7 scan flops have no asynchronous reset.
The synchronizers are the only registers with an asynchronous reset, and they stay out of the scan chains.
``scan_mode`` holds every synchronizer released.
Every clock keeps running through both resets.

``rst_core_n`` resets every register of the core and of every lane.
Both pointers of each elastic buffer return to zero while neither side samples the other.
When it ends, the core drains both subchannels as described under Overrun and flush below.

``rst_phy_n`` resets the capture and status registers of every lane but freezes each lane's write pointer, because a live Gray pointer must never move by more than one code.
The core pops and discards every word that becomes visible, clears the alignment FIFOs, release registers and arrival state of both subchannels, and aborts a running sweep with error code 2.
Each lane resumes from its frozen pointer.
``rst_phy_n`` changes no register of the register map.

``ctl_ready`` is low from the assertion of either reset until every unit behind the controller ports has left reset and the drain of each subchannel has ended.
The port behaviour during and after each reset is given in Interface, section Resets.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

``rst_core_n`` must stay low until every register has taken its reset and every synchronizer that crosses between ck_core and a lane clock holds the reset value of its sending side.
Otherwise a side that leaves reset could sample a pointer from before the reset.
The bound is built up as follows:

1. The reset reaches every synchronizer within 600 ps, the bound on asynchronous inputs.
2. A synchronizer's output may assert too close to the next edge of its clock, so the registers of its domain take the reset at the second edge after it, within 2T.
3. The zeroed pointer, or the reset value of a status bit, reaches the first stage of the receiving synchronizer after the crossing delay δ (under 650 ps, see Read return). That stage samples it at the next edge of the receiving clock, at most T + δ later, and the second stage one edge after that.

The total is at most 600 ps + 2T + (T + δ) + T, which is 4T + 1.25 ns or about 5.3 cycles.
The lane clocks run at the core frequency, so the same count holds in every domain.

``rst_phy_n`` clears less.
The lane capture registers take the reset by the second rck edge, so no word is written after 600 ps + 2T.
The core's own synchronizer of ``rst_phy_n`` starts the drain by the second ck_core edge, also within 600 ps + 2T, about 2.6 cycles.
Words that were written before that become visible to the core within 2T + δ and are discarded by the drain, which runs until ``DRAIN`` quiet cycles after the reset ends, so they add nothing to the minimum length.

Interface specifies 8 cycles for both resets.
This covers the longer bound of ``rst_core_n`` with more than two cycles of margin, and one figure serves the controller and the testbench for both inputs.

Units
-----

Cell counts are those of the synthesized netlist at depth 6 of the RTL of commit 07fa7c1, from which the layout of run 042 was built, as the unit report of ``make synth`` gives them.
A unit's count includes its synchronizers and clock gates, and the 15 macros are left out of the counts.

.. list-table::
   :header-rows: 1
   :widths: 18 14 46 11 11

   * - unit
     - clock
     - function
     - cells
     - registers
   * - ``lane_receiver`` x20
     - rck\ *i* and ck_core
     - capture registers, elastic buffer, Gray write and read pointers with their synchronizers, overrun check, lap alarm and reset status
     - 11,691
     - 6,360
   * - ``deskew``
     - ck_core
     - alignment FIFOs (four entries per lane), lane offsets, subchannel release, stall, two-entry skid buffer, read return to the controller
     - 22,342
     - 6,051
   * - ``write_path``
     - ck_core
     - controller write data, pattern mux, PHY write outputs
     - 2,584
     - 1,284
   * - ``pattern_generator``
     - ck_core
     - 80 per-DQ DDR5 LFSRs, 8 bits per DQ per cycle
     - 2,410
     - 640
   * - ``comparator``
     - ck_core
     - expected pattern, per-DQ error count, 80 saturating 16-bit counters, error-map writes
     - 12,603
     - 2,262
   * - ``edge_finder``
     - ck_core
     - per-bit pass-window search over a sweep, edge-table writes
     - 14,376
     - 3,558
   * - ``sequencer``
     - ck_core
     - sweep control, PHY delay updates, Vref and DFE mode-register writes, command queue with refresh interval and per-rank timing
     - 1,985
     - 377
   * - ``packet_port``
     - ck_core
     - in-band packet decode, registers, result readout
     - 7,457
     - 2,227
   * - wrappers at the top level
     -
     - ``reset_sync``, ``clock_mux``, ``error_map`` (fakeram_256x128), ``edge_table`` (fakeram7_64x256)
     - 566
     - 4
   * - top level
     -
     - inverters that give the true value of a unit's register where its inverted output leaves the unit, and logic between units
     - 6,156
     - 0

The planned size is therefore about 82,000 synthesized cells (82,170 cells with 22,763 registers), besides the macros.
The first estimate of about 51,000 did not count the top-level inverters, and the deskew and edge finder came out at about twice their estimates.
The two-word pop of Buffer residency added 7,556 cells to the 74,614 of the RTL freeze, 5,059 of them in the deskew unit's alignment FIFO inputs and 1,746 in the lane receivers' second read port.
The layout adds about 27,000 cells to these, mostly hold buffers, repair buffers, clock trees and port buffers, and the record of run 040 accounts for them by class.

``make depth_trial`` gives 76,802, 82,170, 84,086 and 89,540 cells at depths 4, 6, 8 and 10 for the same RTL.
Each step of 2 in D adds the 1,280 entry registers of two entries in twenty lanes and their two read muxes, and the steps from 4 to 6 and from 8 to 10 add 420 registers more, because the pointers then gain a bit.
A step therefore moves between 1,900 and 5,500 cells.
Every depth from 4 to 10 sustains full throughput, and a deeper buffer buys tolerance of controller stalls.
Depth 6 is kept, the planned value, because it gives the controller two ready-low cycles that depth 4 lacks.

Read return
-----------

A word passes seven register stages between the lane pins and the controller edge, beyond the lane's offset.

====== ======== =============================================== ==================================
stage  clock    register                                        place
====== ======== =============================================== ==================================
1      rck\ *i* capture of ``lane``\ *i*\ ``_dq`` and ``_vld``  south band, at the lane's pins
2      rck\ *i* buffer entry and Gray write pointer             south band
3, 4   ck_core  write-pointer synchronizer                      south band, beside the lane
5      ck_core  pop into the lane's alignment FIFO              south band
offset ck_core  wait in the alignment FIFO, 0 to 3 cycles       channel
6      ck_core  subchannel release                              channel, centred in the subchannel
7      ck_core  ``ctl_rd_data`` output register and skid buffer north side, above the lane
====== ======== =============================================== ==================================

Only valid words are written.
The writer never stalls and never tests for a full buffer, because the PHY cannot stall.
Both pointers count modulo 2D in the cyclic Gray sequence of Interface, section Read return, which is exact at every even depth.

The crossings between rck\ *i* and ck_core are the two Gray pointer buses of each lane, the buffer entries (read only under the synchronized write pointer), and single-bit status and reset handshakes through ``sync_cell``.
No configuration crosses into a lane domain.

Latency
~~~~~~~

Let the word be launched at the lane pins at rck edge t.
It is captured at t + T and written with its pointer at t + 2T.
The first ck_core edge that samples the new pointer follows after φ, with δ < φ ≤ T + δ.
Here δ is the crossing delay of the pointer bus with the first stage's setup time, under 650 ps because the bus is bounded at 600 ps.
The pointer leaves the synchronizer one edge later, and the word is popped at the next edge, at t + 4T + φ.
A lane's word becomes eligible for release ``LANE_OFFSET[i]`` cycles after it enters the alignment FIFO, and the last lane of a subchannel to become eligible is released at the next edge.
The output register loads it one edge after that.
The word therefore reaches ``ctl_rd_data`` 6T + φ after its launching edge, plus the offset of the subchannel's last eligible lane.
This is the one-cycle window of Interface, section Read return, and φ moves within it with the phase between rck\ *i* and ck_core.

The count holds between register clock edges, as in the testbench.
In the placed design the window moves earlier by the difference between ck_core insertion and the lane's rck insertion, because the ports are timed at the pins.

Buffer residency
~~~~~~~~~~~~~~~~

The core pops each word as soon as its synchronized write pointer shows it and the lane's alignment FIFO has room.
A word written at stage 2 is therefore read from its entry 2T + φ later, at most 3T + δ.
Its entry is next written D words, or D·T, later.
Since δ is less than T, 3T + δ is less than 4T, so depth 4 suffices at full rate with more than T - δ (about 300 ps) to spare.

That bound needs every word to be popped in the cycle that first shows it.
When a lane's phase drifts through its sampling point within one unbroken stream, its words are written at intervals slightly shorter than T, and at the crossing two words become visible at one ck_core edge.
With one pop per cycle the second word, and every later word of that stream, would stay one cycle longer in the elastic buffer, up to 4T + δ, which is more than depth 4 holds.
The core therefore pops both words in that cycle when the lane's alignment FIFO has room for two.
The extra word is held in the alignment FIFO, where it adds one cycle to the lane's wait until the stream's next gap.
This is the wait of 3 cycles after a drift that the next paragraph counts.
The read pointer shown to the lane side advances one step per cycle, so its Gray code still changes one bit at a time and trails the core's pointer by a word after a double pop.

The alignment FIFO must not push this back.
At full rate a lane whose words wait w cycles for release holds w + 1 words in its alignment FIFO, one entered at each edge from its pop to its release.
Four entries therefore hold any wait up to 3 cycles, provided that an entry released at an edge can be refilled at the same edge.
The wait of a lane is the cycle in which the subchannel's last lane becomes eligible, less the lane's pop cycle.
With offsets at zero it is at most the spread of 2 cycles, and with offsets trained to the spread it is at most 3 cycles once a lane has drifted through its sampling point.
Offsets larger than the spread make lanes wait longer, and each cycle of wait beyond 3 holds a word one cycle longer in the elastic buffer and takes one cycle from the stall tolerance below.

Stall tolerance
~~~~~~~~~~~~~~~

``ctl_rd_ready`` holds the output register directly from its pin, and a registered copy stops the release.
The two-entry skid buffer takes the two beats that the release sends before the copy takes effect.
The release then stops for as many cycles as ready was low, and within an unbroken full-rate stream the output never catches up, so every ready-low cycle leaves one more word queued on every lane.
The queue first fills the alignment FIFO, which has 3 - w spare entries, and then the elastic buffer.
A word may stay in the elastic buffer until just before its entry is rewritten, D·T after it was written, and without a stall it stays at most 3T + δ.
The elastic buffer therefore absorbs k stall cycles as long as 3T + δ + kT < D·T, which holds for every phase when k ≤ D - 4.
The lane that binds has a wait of 3 cycles and no spare alignment entries, so the stream tolerates D - 4 ready-low cycles at the least.
This is 0 cycles at depth 4 and 2 cycles at the planned depth of 6.
Each cycle in which a subchannel's lanes receive no word lets every queue shrink by one, so it returns one cycle of the allowance.
Interface gives the rule per depth for the controller.

Overrun and flush
~~~~~~~~~~~~~~~~~

The synchronized write pointer lags the real one by up to 2T + δ, so a test of the visible lead against D misses an overrun of one or two words.
The core therefore also checks each pop.
The pop of pointer p reads entry p mod D at a ck_core edge E.
A write of pointer p + D before E rewrote the entry, and that write becomes visible in the synchronized pointer after edge E + 2 at the latest.
The check compares p with the synchronized pointer held after edge E + 2 and declares an overrun when the pointer leads p by more than D.
It cannot tell a rewrite just before E from one just after it, because both reach the synchronizer's first stage at edge E + 1.
A word popped in the first cycle that shows it has stayed at most 3T + δ, so its entry is intact at every depth, but at depth 4 the pointer of its rewrite can reach the synchronizer just before edge E + 1 in the worst phase, and earlier still while the lane's phase drifts.
The check is therefore made only for words that waited at least one cycle after they were shown, which are exactly the words whose pointer the delayed binary write pointer already holds at the pop.
This is the check three cycles after a pop in Interface, counting the cycle in which the pop is issued.
With equal delays on the pointer bits, the value p + D + 1 reaches the synchronizer after edge E + 1 inside the stall tolerance, so no overrun is declared.
In the worst phase at the full tolerance this margin is only the difference between the delays of the two pointer bits involved, which the 150 ps spread bound limits.
Comparing one edge later would declare overruns inside the tolerance.

An overrun sets the lane's sticky overflow status and starts a flush of its subchannel.
A flush, and the end of either reset, start a drain.
The core pops and discards every word that becomes visible on the subchannel's lanes until all ten have been quiet for ``DRAIN`` cycles, and then restarts them together from empty buffers, so that a spread wider than the gap cannot leave the lanes a word apart.
The lane side also compares its write pointer with the synchronized read pointer and keeps a sticky lap alarm as a diagnostic.
The registers and rules are given in Interface, section Read return.

Training path
-------------

A sweep covers up to 64 Vref steps, and each Vref step up to 256 write-delay steps.
At each delay step the sequencer sets the delay in the PHY, writes the pattern, and reads it back with refresh interleaved.
The comparator adds each DQ's errors, a popcount of its 8 bits of the beat, into that DQ's saturating 16-bit counter in a one-cycle loop.
At the end of the step the 80 counters are written to the ten error maps at the step's address and cleared.
After the last delay step of a Vref step, the edge finder reads the maps in parallel, finds each bit's widest pass window, and writes its left and right edges to the edge tables at the Vref address.
After the last Vref step the sequencer stops in DONE, which hands the maps and tables to packets.
The next DFE setting starts only on a packet command, so every sweep's tables can be read first.
A packet that reads a map or table while a sweep owns it gets a busy response.
A lane reset or an overrun flush during a sweep ends it in DONE with error code 2 or 3, and the step's counts are discarded.

============== ===== =============== =============== =================== ===========================
memory         count macro           size            address             covers
============== ===== =============== =============== =================== ===========================
error map *m*  10    fakeram_256x128 16.72 x 84 um   delay step 0 to 255 lanes 2\ *m* and 2\ *m* + 1
edge table *t* 5     fakeram7_64x256 33.25 x 46.8 um Vref step 0 to 63   maps 2\ *t* and 2\ *t* + 1
============== ===== =============== =============== =================== ===========================

The word layouts are given in Interface, section Error counting.
The macros are single-port.
A sweep writes each map once per step and the edge finder reads it afterwards, so training itself never contends for a port.
The testbench uses its own models of both macros with ordinary write behaviour, because the kit's 256x128 model ORs writes and the 64x256 macro has no model.
The macros have typical-only timing views, so every timing figure through them is an estimate.

Timing budgets
--------------

All budgets are at SS with the 5% derate.
The controller and PHY ports are timed against the mean arrival of the ck_core tree, which the controller's tree matches, and the lane ports against their own rck at the pins.

========================= ===================================== ==========================================
interface                 budget at SS                          placement
========================= ===================================== ==========================================
lane inputs               capture insertion about 130 ps + wire capture registers at the lane pins
PHY outputs               about 480 ps clock to pin             output registers at the south pins
controller links          about 430 ps each way                 link registers at the north pins
Gray pointer buses        under 100 ps (planned)                synchronizers within 20 um of their source
other crossings           600 ps                                reset buffered along the south band
core register to register about 750 ps of logic and wire        long paths registered at both ends
========================= ===================================== ==========================================

Lane inputs
  Lane data is valid from 150 to 400 ps after its rck edge at the pins and is captured at the next rck edge, so setup has about 500 ps to spare.
  Hold binds, because the next word may change 150 ps after the capturing edge while the capture clock arrives one tree insertion later.
  Insertion to the capture registers must stay below 150 ps less the 10 ps hold uncertainty and the register's hold time, plus the input wire's delay, which is about 130 ps plus the wire.
  The capture registers therefore sit at their pins on a shallow lane tree that includes the test clock mux.

PHY outputs
  The output delay of 380 ps leaves 572 ps of the cycle.
  Taking off 30 ps of uncertainty, 40 ps for a register clocked up to half the 80 ps skew after the tree's mean, and about 18 ps of derate on the 350 ps insertion leaves about 480 ps for clock-to-output and wire.
  The write-data and delay-update output registers sit at the south pins.

Controller links
  The input and output delays of 430 ps leave 522 ps, and the same deductions leave about 430 ps each way, so the link registers sit at the north pins.
  The controller's minimum input delay is not known and is taken as 0, so the link inputs need hold buffering at FF.
  ``ctl_rd_ready`` must reach the enables of all 640 output registers and the skid buffer across the strip within the input budget, so it has a buffer tree of its own along the north side.

Gray pointer buses
  Each of the 40 buses must arrive within 600 ps end to end with at most 150 ps of spread across its bits, so that a synchronizer never samples two changing bits.
  The first synchronizer stage is placed within 20 um of the pointer register, all bits leave one register bank and run the same distance, and the planned bus delay is under 100 ps.

Other crossings
  Buffer entries, status bits and reset handshakes are bounded at 600 ps.
  An entry is written at the rck edge that moves its pointer and is read at least two ck_core edges after the pointer is first sampled, so the bound leaves more than a cycle of margin.
  The two reset inputs are buffered along the south band within the same bound.

Core paths
  The period of 952 ps less 30 ps of uncertainty, up to 80 ps of skew and about 40 ps of derate leaves about 800 ps between register pins.
  After clock-to-output and setup, about 750 ps remain for logic and wire, roughly 15 to 20 gate levels at SS.
  Paths through the SRAMs take a 10% derate because their views are typical only.
  The subchannel release (ten lanes across half the strip), the stall broadcast and the ``ctl_rd_ready`` tree are the longest planned paths, are registered at each end, and are the first to be read at placement.
  SLVT cells are held to at most 35% of all cells.

Floorplan
---------

The core is a strip of about 6:1 that spans the PHY, with the controller directly above.
The cells and macros are estimated at about 33,500 um2, of which the macros take 21,825 um2 (ten maps of 1,404.5 um2 and five tables of 1,556.1 um2).
At the starting utilization of 52% the core needs about 64,000 um2.
Its height is set by the 84 um maps, their north and south halos and the 11 um south band, about 104 to 108 um.
At 106 um this leaves about 5.5 um for each halo.
The planned core is about 600 x 106 um, and the outline was fixed from the synthesized area at RTL freeze (core 610.20 x 106.65 um, die 614.52 x 110.97 um).
The floorplan takes that outline as given, so a later RTL change moves the utilization and never the die.

.. figure:: floorplan.png
   :width: 100%

   Floorplan of the routed layout of run 044, drawn from its DEF by ``flow/layout_pictures.py`` (``make pictures``).

========== ================== ====================================================================
band       height             contents
========== ================== ====================================================================
south      about 11 um        20 lane columns of 30 um in lane order with capture, buffers,
                              core-side synchronizers, write-path output registers and pattern
                              LFSRs
middle     84 um              five slices of four lanes, each with two error maps, one edge table
                              and their logic in channels between them
north side within the middle  ``ctl_rd_data`` registers and skid buffer, write-path input
           band               registers, sequencer and packet port at the middle, in the north
                              ends of the channels and above the edge tables
========== ================== ====================================================================

Lane 0 is at the west end, so subchannel A takes the west half and subchannel B the east half.
Slice *k* lies over lanes 4\ *k* to 4\ *k* + 3, is 120 um wide and holds maps 2\ *k* and 2\ *k* + 1 and table *k*, which cover those lanes.
The two maps are a mirrored pair facing a shared channel that holds the comparator counters of their 16 DQ.
The table faces the edge finder's channel.
The three macros take 66.7 um of the slice's width, which leaves about 53 um for halos and channels.
The tables sit at the south of the middle band and leave about 37 um above each for north-side registers.
Offset, eligibility and release registers use the remaining channel space, with each subchannel's release centred in its half.

Macros
~~~~~~

Both macros have their signal pins on M4 along one edge, which faces west in R0, and their supply pins as M4 stripes across the macro.
Macros are placed by script from the slice plan in R0 or MY only, with their pin edges facing the logic that they serve and halos on the other sides.
In each map pair the west map is MY and the east map R0, so both pin edges face the shared channel.

Pins
~~~~

==== ======================================================== ===== ==============================================
edge pins                                                     count order
==== ======================================================== ===== ==============================================
N    ``ctl_rd_data`` and ``ctl_wr_data``                      1,280 lane *i*'s 32 bits of each above lane column *i*
N    ``ck_core``, ``rst_core_n`` and the other ``ctl_`` ports 209   at the middle, ``ck_core`` at the centre
S    ``rck``\ *i*, ``lane``\ *i*\ ``_dq``, ``lane``\ *i*\
     ``_vld`` and lane *i*'s 32 bits of ``phy_wr_data``       1,320 centred on lane column *i*, 66 per column
S    ``phy_wr_valid``, ``phy_dly_*``, ``rst_phy_n``           20    at the middle
W    ``ck_scan``, ``scan_mode``, ``scan_en``, ``scan_in``,
     ``scan_out``                                             35    in the middle of the edge
==== ======================================================== ===== ==============================================

Read and write data of a lane thus run straight north and south through its column.
The planned pin layers are M5 on the north and south edges and M4 on the west edge.

Layers and power
~~~~~~~~~~~~~~~~

Signals route on M1 to M7, and over the macros on M5 to M7 because the macros block M1 to M4.
M8 and M9 carry only power.
The grid has rails on M1 and M2, straps on M5 to M7 and straps on M8 and M9, with the supply pins on M9.
A macro grid connects the SRAMs' M4 supply pins.
Static IR drop must stay within 3% per rail, analyzed with 4 mW per map and 3 mW per table, 55 mW for the macros in all, and with cell activity from the testbench's workload run.

Clock structure
---------------

The ck_core tree is designed rather than left to the tree builder.
Its root is the test clock mux beside the ck_core pin at the middle of the north edge.
A balanced spine runs east and west along the strip on M6 and M7 with double-width rules and has one tap per lane pair, ten in all.
Below each tap the tree builder balances the registers and macro clock pins of that pair's two columns.
The SRAM clock pins are not given a separate macro tree but hang on their column's register tree.
The insertion over the strip is estimated at about 360 ps against the 350 ps cap, so the trunk is tried on the first placed design.

Each lane tree is built alone from its pin and mux, within its 30 um column, and kept shallow for capture hold.
The ck_scan tree runs from the west pin along the south band to the 20 lane muxes and up to the ck_core mux.

Scan
----

The block has 16 scan chains, ``scan_in[j]`` to ``scan_out[j]``, stitched by location after the first global placement.
Each chain takes a contiguous stretch of the strip, so that no chain runs its length.
A chain passes from one clock tree to another only through a lockup latch, because in shift mode the trees keep their different insertions behind the muxes.
No chain ends on the first stage of a synchronizer.
No chain starts on a register behind a clock gate, because the scan input's budget counts from the tree's mean arrival and a gated branch can arrive more than 200 ps after it.
The reset synchronizers are left out, because they have no scan twin and ``scan_mode`` holds them released.
``scan_en`` has a buffer tree of its own.
A shift simulation through every chain checks the stitching.
It lists the registers that are on no chain (the 84 stages of the 42 reset synchronizers) and fails on any other.

Release notes
-------------

Release 1.0 contains the RTL frozen at commit cfbf6dd with the changes below, each made for the reason given.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - commit
     - change
     - reason
   * - 1f3f754
     - Both packet links start again from a header whenever ``ctl_ready`` falls.
     - A payload beat could be decoded as a header after a core reset (review row S5).
   * - 07fa7c1
     - A lane's two shown words are popped in one cycle when the alignment FIFO has room, and the overrun check three cycles after a pop tests only words that waited (Buffer residency, Overrun and flush). This adds 7,556 synthesized cells.
     - At depth 4 the read-path regression declared overruns with no stall after a lane's phase drifted through its sampling point (run 039).
   * - b3e0d3c
     - The floorplan takes the frozen outline of 614.52 x 110.97 um as given.
     - The die had followed each synthesis and narrowed by a site column per lane after the first change.
   * - cd8e390
     - The hold ECO times the registers behind clock gates in shift and resizes drivers of nets over the slew limit, and no scan chain starts on a register behind a clock gate.
     - The first layout of the two-word pop failed sign-off's slew check and shift hold by 199 ps at a chain head (runs 042 to 044).
   * - e650900, 3e9c95b
     - The hand-off SDCs stand alone, the views come from sign-off's extraction, and the Liberty views are judged against the flat layout.
     - A chip team's timer has no copy of the installed constraint script that the constraints source, and sign-off does not judge the views (run 041).
