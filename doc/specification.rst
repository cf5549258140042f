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
     - 952 ps, mesochronous with drifting phase, duty cycle 45% to 55%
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

Lane clock duty cycle
~~~~~~~~~~~~~~~~~~~~~

Each rck\ *i* must be high and low for at least 428 ps at its pin, a duty cycle of 45% to 55% (Interface, section Clocks).
The lane registers use only the rising edge, so the bound follows from the three places where the falling edge counts.
The figures were read at SS, unless FF is named, on the routed layout of release 1.0 with the stand-alone ``func`` constraints and the extraction of the hand-off views.

Entry clock gates
  Each buffer entry is written through its own clock gate (``clock_gate``, the kit's ICG cell), whose latch is open while rck is low and whose output is rck ANDed with the latch.
  The enable is launched at a rising edge from ``write_index`` and ``capture_valid`` and reaches the gate up to 554 ps after that edge at the pin.
  While rck is high the latch holds, so the changing enable can neither add nor cut a pulse, and the gate checks the enable against the next rising edge, a full period later.
  The duty cycle therefore does not enter the enable's timing.

Pulse widths
  At the slews of the lane trees the lane's flops, clock gates and lockup latches need up to about 100 ps high and 65 ps low at their clock pins in the kit's Liberty.
  The lane trees shorten the high time by up to 16 ps and the low time by up to 61 ps with the 5% derate, so the cells alone need about 120 ps high and 130 ps low at the pin.

Lockup latches
  A scan chain passes from one lane's segment to the next, or into the core, through a lockup latch that is clocked by the lane clock of the segment that ends and opens on its falling edge.
  These scan paths are idle in ``func`` but timed there.
  With a high time of 476 ps the worst of them has 142.7 ps of setup slack (287.7 ps at FF) and at least 460 ps of hold slack, so the high time can grow to 619 ps, a low time of 333 ps, before one of them fails.

The lower bound of 45% comes from the argument about the surviving mutant whose entry gate has its clock inverted.
With the clock inverted the latch would be open while rck is high, and the entry would be written at the falling edge with the enable that the latch held then.
The enable settles 56.1 ps before the falling edge reaches its gate at a 50% duty cycle and 8.5 ps before at 45%, so down to a high time of 428 ps such a gate writes the right word half a cycle early, as that argument assumes.
The upper bound of 55% leaves the lockup paths 95 ps of setup slack.

``constraints/rck_duty.sdc`` models the range for the ECO's sign-off.
Read after ``func.sdc``, it moves each lane clock's falling edge 47.6 ps earlier for hold and later for setup, and leaves the rising edges as they are.
With it the lockup paths read 95.1 ps of setup slack and 435.6 ps of hold slack at SS, and 240.1 ps and 412.7 ps at FF.

Resets
------

The block has two active-low reset inputs, ``rst_core_n`` from the controller side and ``rst_phy_n`` from the PHY side.
Both are asynchronous at the pins and act through one reset synchronizer (``reset_sync``) per reset and clock domain.
Every register other than the synchronizers has a synchronous reset taken from its domain's synchronizer, because ASAP7 scan flops have no asynchronous reset.
A synchronizer asserts its output asynchronously and releases it through two stages on its own clock.
Its assertion can come at any point of the clock cycle, so it can reach some D pins before an edge and others after it.
That is harmless where it clears the registers, but it would split the next state of registers that it steers without clearing them.
Where it is used as data it is therefore sampled by a register first, and the logic takes that register's output, as the sequencer and the deskew unit do with the synchronized ``rst_phy_n``.
The synchronizers are the only registers with an asynchronous reset, and they stay out of the scan chains.
``scan_mode`` holds every synchronizer released.
Every clock keeps running through both resets.

``rst_core_n`` resets the core and every lane.
Both pointers of each elastic buffer return to zero while neither side acts on what it receives from the other, the lane's write pointer in its own domain and the core's read pointer and shown pointer in ck_core.
The synchronizer stages, the core's delayed binary write pointer and the lane's delayed write pointer and received read pointer have no reset and follow their inputs, so within the minimum reset length they hold zero as well.
When it ends, the core drains both subchannels as described under Overrun and flush below.
The lap alarm is held clear during the reset and sees a lead of zero when it ends, so ``LANE_LAP`` stays clear.

``rst_phy_n`` resets the capture and status registers of every lane but freezes each lane's write pointer, because a live Gray pointer must never move by more than one code.
The core pops and discards every word that becomes visible, clears the alignment FIFOs, release registers and arrival state of both subchannels, and aborts a running sweep with error code 2.
Each lane resumes from its frozen pointer.
The core's read pointer and shown pointer are not reset, and the drain brings them up to the frozen write pointer, the shown pointer one step a cycle.
The lane's delayed write pointer and received read pointer keep following the two pointers.
The lap alarm is held clear during the reset.
A lane writes at most one more word after the reset reaches it, and the drain pops one a cycle, so when the reset ends the lead that the lane sees is at most one above its value before the reset, D + 3 inside the stall tolerance, and ``LANE_LAP`` stays clear.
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
The sequencer's output buffer is cleared by the same edge, and its own register of the reset, set by that edge too, ends a running sweep at the edge after it.
A command withdrawn from the buffer was never accepted, so a step whose Vref or DFE write is withdrawn sends no delay update to the PHY (Sequencer, section States).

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
     - alignment FIFOs (six entries per lane), lane offsets, subchannel release, stall, two-entry skid buffer, read return to the controller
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
2      rck\ *i* buffer entry and Gray write pointer             south band, in the lane's region
3, 4   ck_core  write-pointer synchronizer                      south band, in the lane's region
5      ck_core  pop into the lane's alignment FIFO              channel above the lane's region
offset ck_core  0 to 4 cycles in the six-entry alignment FIFO    channel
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
Here δ is the crossing delay of the pointer bus with the first stage's setup time, under 650 ps because the bus is bounded at 600 ps, and δ_min is the shortest delay of a pointer bit.
A bit that changes inside the first stage's setup and hold window can be taken at either edge.
In the kit's Liberty that window is under 35 ps at SS for slews up to 80 ps, and the budgets below take it as w = 50 ps.
The pointer leaves the synchronizer one edge later, and the word is popped at the next edge, at t + 4T + φ.
A lane's word becomes eligible for release ``LANE_OFFSET[i]`` cycles after it enters the alignment FIFO, and the last lane of a subchannel to become eligible is released at the next edge.
The output register loads it one edge after that.
The word therefore reaches ``ctl_rd_data`` 6T + φ after its launching edge, plus the offset of the subchannel's last eligible lane.
This is the one-cycle window of Interface, section Read return, and φ moves within it with the phase between rck\ *i* and ck_core.

Within an unbroken stream the release takes one beat per cycle, so it never moves earlier.
When the lane that becomes eligible last drifts earlier through its sampling point, its words become eligible a cycle sooner but are still released at the same edges.
Each later word of that lane then reaches ``ctl_rd_data`` 7T + φ after its launch, and the latency grows further as the phase moves on, until the stream's next gap lets the release wait for the words again.
Until that gap the latency is at most 7T + δ plus the phase that the lane has moved earlier since the last gap, which the 750 ps phase range of Buffer residency keeps under 8T + 450 ps.
A drift the other way moves the release later with the lane and keeps the window.

The count holds between register clock edges, as in the testbench.
In the placed design the window moves earlier by the difference between ck_core insertion and the lane's rck insertion, because the ports are timed at the pins.

Buffer residency
~~~~~~~~~~~~~~~~

The core pops each word as soon as its synchronized write pointer shows it and the lane's alignment FIFO has room.
A word written at stage 2 is therefore read from its entry 2T + φ later, at most 3T + δ.
Its entry is next written D words later.
Interface limits the change of a lane's phase over any ten consecutive rck cycles to Δ = 100 ps, so the rewrite comes at least D·T - Δ after the write at every depth.
Since 3T + δ + Δ is less than 4T, depth 4 suffices at full rate with more than T - δ - Δ (about 200 ps) to spare.
With a faster change the rewrite could come before the pop of a word that is popped in the first cycle that shows it.
Such a word is not checked (Overrun and flush), so it would be delivered rewritten with no overrun declared.

That bound needs every word to be popped in the cycle that first shows it.
When a lane's phase drifts earlier through its sampling point within one unbroken stream, its words are written at intervals slightly shorter than T, and at the crossing two words become visible at one ck_core edge.
With one pop per cycle the second word, and every later word of that stream, would stay one cycle longer in the elastic buffer.
The core therefore pops both words in that cycle when the lane's alignment FIFO has room for two after the cycle's release.
The extra word is held in the alignment FIFO, where it adds one cycle to the lane's wait until the stream's next gap.
A drift the other way leaves one edge without a word, which delays the subchannel's release by a cycle if that lane is the last to become eligible.
The sampling point of a word is its lane's phase plus the delay of the pointer bit that its write changes, so a lane whose phase lies within the bit spread of its sampling point alternates between two pop cycles, with the same double pops and empty edges.
The read pointer shown to the lane side advances one step per cycle, so its Gray code still changes one bit at a time and trails the core's pointer by a word after a double pop.

The alignment FIFO must not push this back.
At full rate a lane whose words wait w cycles for release holds w + 1 words in its alignment FIFO, one entered at each edge from its pop to its release, because an entry released at an edge can be refilled at the same edge.
The wait of a lane is the cycle in which the subchannel's last lane becomes eligible, less the lane's pop cycle.
Trained offsets make every lane eligible in the same cycle at the phases of the training, and the earliest lane then waits the spread of at most 2 cycles.
Interface requires each lane's phase to stay within a range shorter than 750 ps, from the training to the end of the stream.
This is T less the 150 ps spread bound of the pointer bus and the window w of the first stage.
The sampling points of a lane's words, with the window in which a bit can resolve to either edge, then span less than one cycle, so each lane pops at most one cycle away from its trained pop cycle, earlier or later.
The lanes drift independently, and in the worst case the earliest lane pops a cycle earlier while the latest lane pops a cycle later and moves the release a cycle later.
The earliest lane then waits 2 + 1 + 1 = 4 cycles and holds 5 words.
Offsets at zero give the same bound, with the spread taken at the start of the stream.
A wider range would let a lane pop the words of one stream in three different cycles, and a lane that kept drifting would add a cycle of wait at every crossing.
With a range just under T the earliest lane could pop two cycles early while the latest pops two cycles late, so the earliest lane fills its alignment FIFO with no stall and its words wait in the elastic buffer, where the rewrite of a waited word can fall inside the band of the waited-pop check (Overrun and flush).

The alignment FIFO therefore has six entries.
Five hold the wait of 4 cycles, and the sixth is a spare at the lane that binds, so that the first ready-low cycle of a stream is taken in the alignment FIFO and not in the elastic buffer.
Without a stall no word stays in the elastic buffer beyond the cycle that shows it, at every depth.
Offsets larger than the trained values make lanes wait longer, and each cycle of wait beyond 4 takes one cycle from the stall tolerance below.

Stall tolerance
~~~~~~~~~~~~~~~

``ctl_rd_ready`` holds the output register directly from its pin, and a registered copy stops the release.
The two-entry skid buffer takes the two beats that the release sends before the copy takes effect.
The release then stops for as many cycles as ready was low, and within an unbroken full-rate stream the output never catches up, so every ready-low cycle leaves one more word queued on every lane.
The queue first fills the alignment FIFO, which has 5 - w spare entries, and then the elastic buffer.
The lane that binds has a wait of 4 cycles and one spare entry, so its first ready-low cycle costs nothing and each later one holds its words one cycle longer in the elastic buffer.
After k ready-low cycles, with k at least 1, a word of that lane leaves its entry at most 3T + δ + (k - 1)T after it was written, and its entry is rewritten at least D·T - Δ after it was written.
The word leaves its entry (D - 2 - k)T - δ - Δ before the rewrite.
The waited-pop check of Overrun and flush needs more than T - δ_min + w here, and this holds for every phase and bit skew when k ≤ D - 4.
At k = D - 4 the word leaves 2T - δ - Δ before the rewrite.
The stream therefore tolerates D - 4 ready-low cycles, which is 0 cycles at depth 4 and 2 cycles at the planned depth of 6.
Each cycle in which a subchannel's lanes receive no word lets every queue shrink by one, so it returns one cycle of the allowance.
Interface gives the rule per depth for the controller, with its conditions on offsets and phase.

Overrun and flush
~~~~~~~~~~~~~~~~~

The synchronized write pointer lags the real one by up to 2T + δ, so a test of the visible lead against D misses an overrun of one or two words.
The core therefore also checks each pop.
The pop of pointer p reads entry p mod D at a ck_core edge E.
Its entry is rewritten by the write of pointer p + D, which moves the write pointer to p + D + 1.
The check compares p with the pointer that the synchronizer's first stage took at edge E + 1, which the delayed binary write pointer holds three cycles after the pop, and declares an overrun when that pointer leads p by more than D.
A rewrite before E reaches the first stage by edge E + 1 because δ is less than T, so it is always declared.
A rewrite up to T - δ_min + w after E can still be taken by the first stage at the same edge, so the check may also declare it although the word was read intact.
This band after the pop is the check's only uncertainty.

A word popped in the first cycle that shows it has stayed at most 3T + δ, and its entry is rewritten at least D·T - Δ after the write, so the entry is intact at every depth.
At depth 4 its rewrite can still fall inside the band, so the check is made only for words that waited at least one cycle after they were shown.
These are exactly the words whose pointer the delayed binary write pointer already holds at the pop.
The second word of a double pop is popped in the cycle that shows it and is not checked either.
Inside the stall tolerance a word waits in the elastic buffer only at a lane whose alignment FIFO is full, and it leaves its entry at least 2T - δ before the rewrite (Stall tolerance).
The band ends T - δ_min + w after the pop, so the rewrite misses it by at least T - (δ - δ_min) - w - Δ.
Within the 150 ps spread bound of the pointer bus δ - δ_min is at most 150 ps + w, so the margin is more than 600 ps.
With the bits of one bus 600 ps apart it is still more than 150 ps, so no overrun is declared inside the tolerance.
Beyond the tolerance a rewrite can fall in the band, and an overrun may then be declared for a word that was read intact.

An overrun sets the lane's sticky overflow status and starts a flush of its subchannel.
A flush, and the end of either reset, start a drain.
The core pops and discards every word that becomes visible on the subchannel's lanes until all ten lanes have been quiet for ``DRAIN`` + 1 cycles in a row, and then restarts them together from empty buffers, so that a spread wider than the gap cannot leave the lanes a word apart.
A cycle is quiet when no lane of the subchannel shows a word that it has not popped, so a backlog of shown words keeps the drain running while it is popped one word a cycle.
Inside a stream a lane is quiet for at most one cycle in a row, at the empty edge of a drift later, because the sampling points of its words span less than a cycle.
Any ``DRAIN`` of 1 or more therefore ends a drain only in a gap that all ten lanes share, and the limit that binds is the read latency of Interface, section Flush and drain.
A drain pops one word a cycle, so after a phase crossing, or after an overrun that left more than two shown words in a buffer, drained words wait in their entries and can meet the waited-pop check with no rewrite.
Pops made while the subchannel drains are therefore left out of the waited-pop check, since every drained word is discarded, and only the lead test of the visible write pointer judges them.
That test declares a lap only when the synchronized pointer, which lags the real one, already leads by more than D, so a drain declares only real overruns, and a rewrite of a drained word by one or two words goes undeclared.
A pop made before the drain started is checked as usual, also when its result arrives during the drain, and an overrun found then sets the lane's overflow status and starts the drain again.
The drain state reaches each lane receiver as a registered level, and a drain ends only after ``DRAIN`` quiet cycles, so every pop of the drain is marked and every pop after it is checked.

The lane side compares its write pointer, delayed one rck cycle, with the read pointer that it receives through its synchronizer, and keeps a sticky lap alarm as a diagnostic.
The received pointer is the shown pointer as the first stage sampled it, which trails the core's read pointer by a word after a double pop.
Between that sample and the compared write pointer the lane writes at most two more words, because the bus delay is less than a cycle.
Inside the stall tolerance a word stays in the elastic buffer less than (D - 1)T - Δ, or 4T - Δ at depth 4, so at most D - 1 words (4 at depth 4) are written and unread at any time.
The lane therefore sees a lead of at most D + 2, or 7 at depth 4, and the alarm is set only at a lead above D + 4.
The lead is counted modulo 2D, so at depth 4 the alarm is never set.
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
lane inputs               capture insertion under 145 ps         capture registers at the lane pins
PHY outputs               about 480 ps clock to pin             output registers (planned at the south pins)
controller links          about 430 ps each way                 link registers at the north pins
Gray pointer buses        under 100 ps (planned)                synchronizers within 20 um of their source
other crossings           600 ps                                reset buffered along the south band
core register to register about 690 ps of logic and wire        long paths registered at both ends
========================= ===================================== ==========================================

Lane inputs
  Lane data is valid from 150 to 400 ps after its rck edge at the pins and is captured at the next rck edge, so setup has about 500 ps to spare.
  Hold binds, because the next word may change 150 ps after the capturing edge while the capture clock arrives one tree insertion later.
  Insertion to the capture registers must stay below 150 ps less the 10 ps hold uncertainty and the register's hold time, plus the delay of the port's input buffer, which is about 145 ps at SS (section Clock structure).
  The capture registers therefore sit at their pins on a shallow lane tree that includes the test clock mux.

PHY outputs
  The output delay of 380 ps leaves 572 ps of the cycle.
  Taking off 30 ps of uncertainty, 40 ps for a register clocked up to half the 80 ps skew after the tree's mean, and about 18 ps of derate on the 350 ps insertion leaves about 480 ps for clock-to-output and wire.
  The write-data and delay-update output registers were planned at the south pins.
  The release 1.0 layout holds 4 of the 642 within 10 um of the south edge and most of them between 50 and 90 um (section Floorplan), and the outputs meet their output delay from there, since sign-off's worst setup slack was +110 ps (run 046).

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
  A scan flop's clock-to-output of about 80 ps and setup of 20 to 40 ps at SS leave about 690 ps for logic and wire, roughly 15 to 18 gate levels.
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

   Floorplan of the routed layout of run 063, drawn from its DEF by ``flow/layout_pictures.py`` (``make pictures``).

========== ================== ====================================================================
band       height             contents
========== ================== ====================================================================
south      11.07 um, 41 rows  20 lane regions of 30.53 um in lane order, each with its lane's pins,
                              lane receiver, write-path output registers and pattern LFSRs
middle     84 um and halos    five slices of four lanes, each with two error maps, one edge table
                              and their logic in channels between them, the alignment FIFOs at
                              the channels' south ends
north side within the middle  ``ctl_rd_data`` registers and skid buffer, write-path input
           band               registers, sequencer and packet port at the middle, in the north
                              ends of the channels and above the edge tables
========== ================== ====================================================================

Lane 0 is at the west end, so subchannel A takes the west half and subchannel B the east half.
Slice *k* lies over lanes 4\ *k* to 4\ *k* + 3, is 122 um wide and holds maps 2\ *k* and 2\ *k* + 1 and table *k*, which cover those lanes.
The two maps are a mirrored pair facing a shared channel that holds the comparator counters of their 16 DQ.
The table faces the edge finder's channel.
The three macros take 66.7 um of the slice's width, which leaves about 55 um for halos and channels.
The tables sit at the south of the middle band and leave about 37 um above each for north-side registers.

South band
~~~~~~~~~~

The south band holds every register that a lane clock drives, so that each lane tree stays inside its lane's column, and the registers that drive the PHY.
Each lane's share, after the scan flops are swapped in, is taken from the synthesized netlist of release 1.1:

==================================================================================================================================== ========
cells of one lane column                                                                                                             um2
==================================================================================================================================== ========
lane receiver (318 registers: capture, entries, pointers, synchronizers at both ends of the Gray buses, overrun check and lap alarm) 141
32 write-path output registers                                                                                                       12
four pattern LFSRs (32 registers)                                                                                                    12
66 port buffers                                                                                                                      5
lane tree (root, three leaf buffers, the entry gates' drive)                                                                         1
32 pattern multiplexers ahead of the output registers                                                                                4
total                                                                                                                                175
==================================================================================================================================== ========

The region's members come to 164 um2 in every lane (the placer's own figure).
A density of 55% leaves the rest of the column to the 66 pins' access and to the tap cells, and needs 318 um2, or 10.4 um of a 30.51 um column.
The band is therefore 41 rows high, 11.07 um, which puts it at 52% and keeps the outline: with the 84 um maps and their 2.16 um halos the north side keeps 7.3 um.
The alignment FIFOs cannot join the band, because their 195 um2 per lane would raise it to about 22 um, which the frozen die cannot give.

The south edge carries 66 pins per lane column (the lane's rck, valid and 32 data inputs and its 32 ``phy_wr_data`` outputs), spread over the middle 16 um of the column on M5.
That is one pin every 0.24 um, or five M5 tracks per pin, so the band is set by area and not by its pins.

Lane regions
~~~~~~~~~~~~

Each lane has a region of the south band over its own pin group, one lane column of 30.51 um wide and 11.07 um high, from x = 2.16 + 30.51\ *i* um, so that the regions tile the band.
The lane receiver, the 32 write-path output registers of the lane's bits and the four LFSRs of its DQ are members and must lie inside it, and other cells may use the space that they leave.
The layout's floorplan check holds the placed design to these regions.

Paths across the strip
~~~~~~~~~~~~~~~~~~~~~~

A word leaves the band at stage 5, the pop into its lane's alignment FIFO, which the placer puts in the channel nearest the lane's region.
Lanes 4\ *k* and 4\ *k* + 1 share the channel between the two maps of slice *k* with the slice's 16 counters.
Lanes 4\ *k* + 2 and 4\ *k* + 3 share the channel between the east map and the table with the edge finder's logic, and lane 4\ *k* + 3, whose column lies under the table, reaches it sideways along the band and the halo, 7 to 37 um.
The 32 bits of a lane then run north: the release register and the skid buffer in the channels and the ``ctl_rd_data`` register at the north edge, under the lane's pins.
Write data runs the other way, from the ``ctl_wr_data`` registers at the north edge through the pattern multiplexer to the output registers in the band, about 100 um.

The longest path across the strip is a subchannel's release.
``all_eligible`` is registered once per subchannel, broadcast to the ten lanes of the subchannel's half, and each lane's eligibility for the next cycle returns to a ten-input AND ahead of that register.
The farthest lane of a half lies about 150 um from its centre, so the loop covers about 300 um of wire.
East and west the signals run on M4, and on M6 over the macros, since M5 and M7 run north and south.
At SS a buffered M4 or M6 wire costs 0.8 to 1.0 ps/um with a buffer every 40 to 50 um, 240 to 300 ps here, and the AND, the eligibility logic, clock-to-output and setup take about 250 ps more.
With the 5% derate the loop takes 510 to 590 ps of the 800 ps between register pins, so it keeps more than 200 ps of slack.
The ``ctl_rd_ready`` tree along the north side has the same wire rate and must reach the 640 output registers within its 430 ps input budget, so its slack at SS is read first at each placement.

Counters, edge finder and macros
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The comparator's 80 counters are written to the error maps once per delay step, 128 bits per map, so each map pair's 16 counters sit in the channel between the two maps, beside both pin edges.
The edge finder reads both maps of its slice and writes its table, so its registers sit in the channel between the east map and the table.
Neither has a region: the placer puts them there from their connections to the macros' pins, and the layout pictures show it.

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

============ ========= ========= =========
layer        width um  pitch um  direction
============ ========= ========= =========
M1, M2 rails 0.018     0.54      along rows
M5           0.12      5.4       north-south
M6           0.288     5.4       east-west
M7           0.544     10.8      north-south
M8, M9       1.6       21.6      alternating
============ ========= ========= =========

The densest region is the south band, where every lane register toggles at the full rate on its own clock.
A lane column is estimated to draw about 0.66 mW at TT at the full rate, about 2 uW/um2, which is below a map's 2.85 uW/um2 and about a table's 1.9.
Between two M5 straps 5.4 um apart the M1 and M2 rails drop well under 1 mV, and the via stacks under 1 mV, against the 18.9 mV that 3% of 0.63 V allows, so the grid needs no change for the band.

Clock structure
---------------

The ck_core tree is designed rather than left to the tree builder.
Its root is the test clock mux beside the ck_core pin at the middle of the north edge.
A balanced spine runs east and west along the strip at 66 um on M6 and M7 with double-width rules and has one tap per lane pair, ten in all.
Below each tap the tree builder balances the registers and macro clock pins of that pair's two columns, down to the core-side synchronizers in the south band, 53 to 64 um below the taps, and up to the north edge, 40 um above them.
Taps that come out early are padded with delay buffers to within 20 ps of the latest.
The trunk is that of release 1.1, whose routed layout read 318 ps of insertion and 68 ps of skew at SS (run 057), so about 320 to 340 ps is expected with the core-side registers of the lanes in the band.

Two groups of pins take the core clock earlier than the mean register, within the 80 ps skew:

- The SRAM clock pins need about 50 ps of hold at every input in the macros' views, so each hangs on the net of its column's tree from which it arrives about 20 ps before the mean register.
- The ``ctl_wr_data`` and ``ctl_wr_valid`` registers capture inputs whose minimum input delay is 0 from the mean arrival, so each leaf of them gets a buffer of its own on the net from which they arrive about 15 ps before the mean.

Sign-off holds every register on a port path to within 47.6 ps of the mean arrival of those registers, so the second group must stay within that window.

The tree builder can still leave a branch behind weak buffers.
The hold ECO on the routed layout therefore lists every sink that arrives more than 70 ps after the earliest one at SS, and replaces each generated buffer between such a sink and the designed tree that is weaker than BUFx12f, the size of the tree's own branch points, by a BUFx12f in place, leaving the trunk, the taps and the early leaves as designed.

Each lane tree is designed too, and kept inside its lane's region.
The test clock mux stands at the ``rck`` pin in the first row, with no buffer ahead of it.
A root buffer beside it drives the six entry clock gates directly and three or four leaf buffers, each placed at the centre of a group of at most 24 of the lane's other registers, taken in order along the column.
Every lane register is therefore two cells behind the mux.

The insertion bound follows from hold at the capture registers in func at SS.
Lane data may change 150 ps after the rck edge at the pin, and reaches a capture register through the port's input buffer (BUFx2, at least 28.6 ps at SS from the driving cell's ramp), with the 5% early derate.
The capture clock arrives after the tree's insertion *L*, with the 5% late derate, and the register needs the 10 ps hold uncertainty and its hold time, which the kit's Liberty gives for SDFHx1 at SS as 12.0 ps at a clock slew of 43 ps and 16.9 ps at 61 ps.
The leaf buffers are therefore BUFx6f with at most 24 registers each, which keeps the capture clock's slew under about 45 ps.
So 150 + 0.95 x 28.6 - 12 - 10 >= 1.05 *L*, and *L* must stay below 148 ps.
Every lane tree is held to an insertion of 145 ps at SS at its latest pin, so that no capture needs a delay cell.
At FF the insertion is about half the slow one while the 150 ps stays, so FF adds no tighter bound.
The entry clock gates are ICGx4, the smallest that drives 32 registers within about 20 ps of a leaf buffer's delay, and each gate's registers take no buffer of their own.

The ck_scan tree runs from the west pin along the south band to the 20 lane muxes and up to the ck_core mux.
In shift the lane trees are about 200 ps shallower than the core tree, so the lane muxes get ck_scan through extra delay stages in the middle of the band, which keeps the arrivals at the chains' ends within the scan ports' budget.
Every chain passes between a lane region and the core through a lockup latch, which takes half a scan period of skew.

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

Release 1.1 is a functional ECO on the release 1.0 layout.
The frozen RTL stays as it is, and the change is a patch to it.
It fixes the four faults that the design review of the two-word pop found (Design review, section Review of the two-word pop, rows P1 to P4).

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - change
     - reason
   * - Each lane's alignment FIFO has six entries instead of four (Buffer residency).
     - With the lanes drifting independently the earliest lane can wait 4 cycles, which a four-entry FIFO cannot hold at full rate (P2). The sixth entry takes the first ready-low cycle at the binding lane, so that the waited-pop check clears its band at the stated tolerance (P1).
   * - Pops made during a drain are left out of the waited-pop check, and each lane receiver has the drain state of its subchannel as an input (Overrun and flush).
     - With one pop per cycle a drained word waited in its entry after a phase crossing, or behind the backlog of an overrun, and met the waited-pop check, so drains declared overruns that did not happen (P4).
   * - The lap alarm is set only at a lead above D + 4 (Overrun and flush).
     - The read pointer seen from the lane trails the core's, so the lane saw leads above D inside the stall tolerance with no lap (P3).
   * - Interface states that each lane's phase stays within a range shorter than 750 ps, from the training of the offsets to the end of the stream, and changes by less than 100 ps over any ten consecutive rck cycles. The stall tolerance per depth is unchanged.
     - The wait bound of 4 cycles rests on the range, which leaves room for the bit spread and the first synchronizer stage's setup and hold window, and the residency and check margins rest on the rate (Design review, section Review of the release 1.1 fix, rows F1 and F7).
   * - The ECO puts a buffer at the ``lane15_vld`` pin, ahead of the port's input buffer (layout only; the LEF is unchanged).
     - The port's net ran 64 um from its pin to its input buffer, so the Liberty views carried 13.4 fF lumped at the pin, and the hold of ``lane15_vld`` in ``shift`` at FF read 5.1 ps more in the view than in the flat layout, over the model check's 5 ps. With the buffer the pin's load is 0.8 fF and the difference 1.5 ps (Integration, section Hand-off views).

Release 1.1 was first built at commit c9c276d, which passed sign-off with the release bars from a clean checkout (run 054) with one comparison of its Liberty views with the layout over the model check's tolerance. The buffer at the ``lane15_vld`` pin closes it (run 057). Release 1.1 is commit 294814d, signed off with the release bars from a clean checkout in run 058.

Release 1.2 lays out release 1.1's function again on the floorplan of section Floorplan, with the same outline and pins.
Its RTL is release 1.1's, with the patch folded in and one assertion added at the top, and the testbench is release 1.1's.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - change
     - reason
   * - Each lane has a region of the south band that holds its lane receiver, write-path output registers and pattern LFSRs (section Lane regions).
     - The release 1.0 floorplan gave the lane receivers no region, so each lane tree spanned most of the block's height and every lane input carried hold buffers.
   * - The lane trees are designed by the clock-tree hook, two cells behind the mux, and held to 145 ps of insertion at SS (section Clock structure).
     - A capture register then meets hold in func with no delay cell.
   * - Hold is not checked at the scan flops' D pins in shift nor at their SI pins in func, and ``scan_en`` is asserted at 1 through shift and at 0 in func (Interface, section Ports).
     - The kit's scan flops check hold on both pins without the condition on SE, although the pin is not captured in that mode, which took about 7,300 hold buffers (record 040).
   * - The SRAM clock pins and the registers that capture controller inputs take the core clock earlier than the mean register, and the reset inputs and ``scan_en`` get designed trees.
     - Hold at the SRAM inputs and at the controller inputs, and the slew repair of long nets, took the next largest shares of the cells that the layout added.
   * - Global placement weights nets by timing but keeps none of the buffers and sizes of its own repair passes; the repair after placement and the setup repair after the trees buffer on the placed wires.
     - The placement's own repair made 9,311 of the 22,703 cells that the layout added (record 063); without it the layout adds 20,189 (record 066).
   * - The nets from each lane pin to its capture register are kept out of the hold repair on the global routes, and the hold ECO on the routed layout judges the registers that input ports reach in ``func`` as well as in ``shift``.
     - The hold repair put buffers on lane capture inputs that had over 80 ps of hold (record 065), and the controller write-data inputs ended 4 to 6 ps short of the flow's 10 ps hold margin at FF in ``func`` (record 066).

Release 1.2 is commit a3b4d14, signed off with the release bars from a clean checkout in run 069, on the layout whose recorded sign-off is run 067.
An earlier layout of the same floorplan, which kept the placement's own repair cells, passed the release bars at commit deca093 (run 064) and is superseded.

Release 1.3 mends three faults of the training path in the RTL and corrects Interface and Sequencer.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - change
     - reason
   * - A step is written and read back in blocks of at most 2048 beats, each block's writes before its reads, and the pattern runs on from block to block (Interface, section Sweep).
     - Beat *k* goes to column ``TRAIN_ADDR.column`` + *k* modulo 2048, so in a step of more than 2048 beats the writes from beat 2048 on overwrote columns that had not been read, and a clean channel counted errors.
   * - The edge finder reads the maps up to the first address at or above ``delay_last`` (Interface, section Edge finding).
     - A sweep whose first delay step lay above its last read on through address 255 and round to ``delay_last``, and took its edges from map entries of an earlier sweep.
   * - The sequencer takes the synchronized ``rst_phy_n`` through a register of its own before every use but the clear of its output buffer, so code 2 follows one edge later (section Resets).
     - The asynchronous assertion could reach some of the sequencer's registers before an edge and others after it, so a sweep cut short by a lane reset could end with code 0, an accepted command could be presented again, or a sweep could wait in END for good for an edge search that never started.
   * - The hold ECO on the routed layout strengthens the generated buffers above any ck_core sink that arrives more than 70 ps after the earliest (section Clock structure).
     - The layout of the mended RTL left one branch of tap 0 behind two BUFx6f levels, with 94.1 ps of skew at SS against the 80 ps target (record 070).
   * - Sequencer states the refresh deadline with the three cycles that the issue pipeline puts after a refresh or MR write, and when a refresh held across a stop and a start pays. Interface says that offsets are trained only from a stream with ``ctl_rd_ready`` high. Between them they state eleven rules that they had left open, among them the end of an early end, the packet address bits, the response header and the memories after ``rst_core_n``.
     - At ``trefi`` equal to the former bound a rank could lose a refresh or a sweep never end, and arrival values recorded across a ready stall show a lane with a larger offset as late.

Release 1.3 is commit a3cb277, signed off with the release bars from a clean checkout in run 071, on a layout rebuilt from synthesis with release 1.2's floorplan.

Release 1.4 mends one fault of the sequencer.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - change
     - reason
   * - The sweep's delay update waits for the acceptance of the MR write before it, not for an empty output buffer (Sequencer, section States).
     - The synchronized ``rst_phy_n`` empties the buffer an edge before the sequencer's register of the reset ends the sweep, so a reset that withdrew a held Vref or DFE write let the step's delay update reach the PHY.
   * - The hold ECO's step for a late branch of the core tree reaches every generated buffer up to the designed tree and brings the weaker ones to BUFx12f (section Clock structure).
     - The layout of the mended RTL put 76 sinks of tap 2 80 ps behind the earliest, below a BUFx4 three levels up that also drives three early leaves, and their leaf and branch buffers were already BUFx12f, which has no cell of twice its drive (record 072).
   * - Global routing keeps every track of M3, as of M4 and M6.
     - The layout of the mended RTL ended its global route one track over on M3 above the mouth of the channel between maps 8 and 9 (record 072).

Release 1.4 is commit 84bb321, signed off with the release bars from a clean checkout in run 073, on a layout rebuilt from synthesis with release 1.3's floorplan.
