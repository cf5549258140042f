Interface
=========

Balsamroot-TRN sits between the DDR5 PHY of one RDIMM channel (south edge) and the channel's memory controller (north edge).
It returns read data from twenty lanes as aligned 640-bit beats, passes write data to the PHY, and runs read and write training on command.
All times are given in ck_core cycles (T = 952 ps) unless stated.
D is the elastic buffer depth, the parameter ``ELASTIC_DEPTH`` (even, 4 to 10).

Ports
-----

===================================================== ======= ======== ======= ===========================================================
port                                                  dir     width    clock   function
===================================================== ======= ======== ======= ===========================================================
ck_core                                               in      1                core clock
rst_core_n                                            in      1        async   core reset, active low, also resets every lane
ctl_ready                                             out     1        ck_core high when every unit is out of reset and flushed
ctl_rd_valid                                          out     1        ck_core read beat valid
ctl_rd_sub                                            out     2        ck_core subchannels present in the beat (bit 0 A, bit 1 B)
ctl_rd_data                                           out     640      ck_core lane *i* in bits 32 *i* + 31 to 32 *i*
ctl_rd_ready                                          in      1        ck_core read beat accepted
ctl_wr_valid                                          in      2        ck_core write beat valid, bit 0 subchannel A, bit 1 B
ctl_wr_data                                           in      640      ck_core write data, same layout as ctl_rd_data
ctl_cmd_valid                                         out     1        ck_core training command valid
ctl_cmd_data                                          out     64       ck_core training command
ctl_cmd_ready                                         in      1        ck_core training command accepted
ctl_pkt_in_valid, ctl_pkt_in_last, ctl_pkt_in_data    in      1, 1, 64 ck_core request packet word
ctl_pkt_in_ready                                      out     1        ck_core request word accepted
ctl_pkt_out_valid, ctl_pkt_out_last, ctl_pkt_out_data out     1, 1, 64 ck_core response packet word
ctl_pkt_out_ready                                     in      1        ck_core response word accepted
rck0 to rck19                                         in      1 each           divided read strobe of lane *i*, duty cycle 45% to 55%
lane0_dq to lane19_dq                                 in      32 each  rck *i* lane data, DQ *d* of the nibble, UI *u*, in bit 8 *d* + *u*
lane0_vld to lane19_vld                               in      1 each   rck *i* lane word valid
rst_phy_n                                             in      1        async   lane reset, active low
phy_wr_valid                                          out     2        ck_core write beat valid per subchannel
phy_wr_data                                           out     640      ck_core write data to the PHY, same layout as ctl_rd_data
phy_dly_valid                                         out     1        ck_core write-delay update, one cycle
phy_dly_all                                           out     1        ck_core update applies to every DQ
phy_dly_bit                                           out     7        ck_core DQ number 0 to 79 when phy_dly_all is low
phy_dly_value                                         out     8        ck_core write-delay step
ck_scan                                               in      1                scan shift clock
scan_mode                                             in      1        static  selects ck_scan for every register
scan_en                                               in      1        ck_scan shift enable
scan_in, scan_out                                     in, out 16       ck_scan one bit per chain
===================================================== ======= ======== ======= ===========================================================

Every transfer on a valid/ready pair takes place at a rising ck_core edge where both are high.
A sender holds its valid and data stable until the transfer, except on the packet links when ``ctl_ready`` falls (section Packets).
DQ numbers run from 0 to 79: DQ *n* is DQ *n* mod 4 of lane *n* div 4.
Lanes 0 to 9 and DQ 0 to 39 form subchannel A, lanes 10 to 19 and DQ 40 to 79 subchannel B.

In normal operation ``scan_mode`` and ``scan_en`` are low.
With ``scan_mode`` high every register is clocked by ck_scan and every reset synchronizer is held released.
The tester and the SoC must hold ``scan_en`` at 0 whenever ``scan_mode`` is 0, and at 1 throughout a shift.
The block's timing relies on both, because hold is not checked at the scan flops' scan inputs in ``func`` nor at their functional inputs in ``shift``.

Clocks
------

The lane clocks run at the core period with drifting phases, asynchronous to ck_core and to each other.
Each must meet the following at its pin whenever it runs.

============== ======= ===================================================
clock          period  high and low time
============== ======= ===================================================
rck0 to rck19  952 ps  each at least 428 ps, a duty cycle of 45% to 55%
============== ======= ===================================================

The lane registers use only the rising edge.
The high and low times matter to the pulse widths of the lane's cells, to the entry clock gates, whose latches are open while the clock is low, and to the scan lockup latches at the lane boundaries, which open on the falling edge.
Specification, section Clocks, derives the bound.

Read return
-----------

Lane capture and elastic buffer
  A lane word is captured at the rck edge that follows its launch and written into the lane's elastic buffer one rck edge later, if ``lane*_vld`` was high.
  The PHY cannot stall, so the writer never tests for a full buffer.

Pointer code
  Both pointers of an elastic buffer count modulo 2D.
  Pointer value *p* is carried across the clock boundary as ``g(p) = b xor (b >> 1)`` with ``b = p + (2^W - 2D) / 2``, where W is the smallest width with 2^W at least 2D.
  The sequence is cyclic with exactly one bit changing per step at every even depth.
  Buffer entry *p* mod D holds the word of pointer value *p*.

  ===== ===== ======= ===============================================================
  D     W     offset  codes for p = 0 to 2D - 1
  ===== ===== ======= ===============================================================
  4     3     0       000 001 011 010 110 111 101 100
  6     4     2       0011 0010 0110 0111 0101 0100 1100 1101 1111 1110 1010 1011
  8     4     0       reflected Gray code 0000 to 1000
  10    5     6       gray(6) to gray(25)
  ===== ===== ======= ===============================================================

Pop and alignment
  The core side pops a word as soon as its synchronized write pointer shows it and the lane's six-entry alignment FIFO has room.
  When two words are shown at once, both are popped in that cycle if the FIFO has room for both after the cycle's release.
  Lane *i*'s word becomes eligible ``LANE_OFFSET[i]`` cycles after it enters the alignment FIFO.
  A subchannel releases one word from each of its ten lanes in the first cycle in which the head of every one of its lanes is eligible and the output path can take the beat.
  Order is kept in every case.
  ``LANE_OFFSET[i]`` takes 0 to 3 cycles.
  An offset above the bound of Stall tolerance makes its lane wait longer, and each extra cycle takes one ready-low cycle from the tolerance, so a large enough error overruns the lane and flushes its subchannel with ``ctl_rd_ready`` high.
  The flushed words are lost, and ``LANE_OVERFLOW`` and ``FLUSH`` report them.
  The two subchannels are released independently.
  A beat carries the subchannels released together in one cycle, with their bits in ``ctl_rd_sub`` and the other subchannel's data bits undefined.

Arrival and slip
  At each release, each lane's wait is the number of cycles between its head becoming eligible and the release.
  ``LANE_ARRIVAL[i]`` records lane *i*'s wait minus the least wait of its subchannel, saturated at 3, at every release.
  Waits are counted up to 15 cycles, so after a longer stall the values read lower than the spread.
  It is kept through drains and cleared only by ``rst_core_n``.
  A word's offset is taken when it enters the alignment FIFO.
  Values recorded in a stream in which ``ctl_rd_ready`` stayed high, written to ``LANE_OFFSET`` (added to the offsets in force), make every lane of the subchannel eligible in the same cycle.
  Training uses only such values, because after a ready-low cycle in the stream a lane with a larger offset can read as late and set ``LANE_SLIP``.
  A release in which lane *i* became eligible more than one cycle after the earliest lane of its subchannel sets ``LANE_SLIP[i]``.

Latency
  With ``ctl_rd_ready`` high and the lane phases steady, a beat appears on ``ctl_rd_data`` at a ck_core edge later than 6T and no later than 7T + 650 ps after the rck edge that launched, at the pins, the word of the lane that became eligible last, plus that lane's offset in cycles.
  With steady phases every lane's word appears no earlier than 6T plus its own offset after its launch.
  A lane whose phase moves earlier can show it sooner by the phase that it moved in the two rck cycles after the launch.
  The one-cycle window comes from the free-running phase between rck *i* and ck_core.
  Within an unbroken stream the release never moves earlier.
  After the lane that became eligible last drifts earlier across a ck_core edge, each later beat of the stream appears one cycle later in that lane's window, and the upper bound grows by the phase that the lane has moved earlier since the stream's last gap.
  Inside the phase range of Stall tolerance the beat then appears less than 8T + 450 ps after that launch, plus the offset, and the window holds again from the stream's next gap.
  The bounds hold at the pins with ideal clocks; the placed design adds the difference between the ck_core and rck *i* insertion delays.

Stall tolerance
  ``ctl_rd_ready`` gates the output register directly.
  Within one unbroken full-rate stream on the lanes, the controller may hold ``ctl_rd_ready`` low for at most D - 4 cycles in total, provided that:

  - The lanes of a subchannel arrive within two cycles of each other at the training of the offsets, or at the start of the stream when the offsets are zero.
  - Each offset is either zero or no larger than its lane's ``LANE_ARRIVAL`` value as measured with every offset at zero.
  - Each lane's phase relative to ck_core stays within a range shorter than 750 ps, from the training of the offsets to the end of the stream, or from the start of the stream when the offsets are zero. This is T less the 150 ps spread bound of a Gray pointer bus and 50 ps for the setup and hold window of the first synchronizer stage.
  - Each lane's phase changes by less than 100 ps over any ten consecutive rck cycles.

  A wider range would let the words of one lane arrive in three different cycles of one stream, and a lane whose phase kept drifting would add a cycle of wait at each crossing, which no finite FIFO holds.
  A faster change could let the rewrite of an entry come before the pop of a word that is popped in the first cycle that shows it, and such a pop is not checked (below).
  Each cycle in which no lane of a subchannel receives a word gives one cycle of that allowance back to the subchannel.

  ===== ========================================
  D     ready-low cycles tolerated per stream
  ===== ========================================
  4     0
  6     2
  8     4
  10    6
  ===== ========================================

  Inside this tolerance no overrun, flush or lap alarm is declared, and at zero stall every depth delivers 640 bits per core cycle.

Overrun
  An overrun is declared for lane *i* when its synchronized write pointer leads its read pointer by more than D, or when, three cycles after a pop of pointer *p* that was not popped in the first cycle that showed it, the synchronized write pointer leads *p* by more than D (the popped entry may have been rewritten before it was read).
  Let the pop take the word at ck_core edge E.
  The comparison uses the write pointer that the first synchronizer stage sampled at edge E + 1, which the second stage holds after E + 2 and the delayed binary copy after E + 3, and its result is registered at E + 4.
  Either sets ``LANE_OVERFLOW[i]`` and starts a flush of the lane's subchannel.
  A pop made during a drain is not checked three cycles later (section Flush and drain).
  While the phases meet the conditions of Stall tolerance, every rewrite of an entry before a pop made outside a drain is declared, and a word whose entry was rewritten before it was read never reaches ``ctl_rd_data``.
  A rewrite up to one cycle after the pop can be declared as well, although the word was read intact.
  Inside the stall tolerance a checked word leaves its entry at least 2T - 750 ps before the rewrite, and the rewrite reaches the first synchronizer stage more than 150 ps after the last edge at which the check could count it, so no overrun is declared.
  Beyond the tolerance an overrun may be declared for a word that was read intact.

Flush and drain
  During a drain of a subchannel every word that becomes visible on its lanes is popped and discarded.
  Its alignment FIFOs, release register and arrival state are cleared, and ``ctl_ready`` is low.
  A cycle is quiet when no lane of the subchannel shows a word that it has not yet popped, so a backlog of shown words keeps the drain running.
  The drain ends after ``DRAIN`` + 1 quiet cycles in a row.
  All ten lanes then restart together from empty buffers.
  A drain starts at an overrun (setting ``FLUSH[s]`` for the subchannel), at the end of ``rst_core_n`` and during and after ``rst_phy_n``.
  ``DRAIN`` must exceed the longest read latency of the channel, so that every read issued before ``ctl_ready`` fell has returned and been discarded when the drain ends.
  Beats already in the output register or the skid buffer are delivered, and the beat in the release register is discarded.
  Under ``rst_phy_n`` at most three beats are delivered after the assertion.
  A drain pops one word a cycle, so drained words can wait in their entries without any rewrite, and pops made during a drain are left out of the check three cycles after a pop.
  The lead test of the visible write pointer still runs, so a drain declares only real overruns, each of which sets ``LANE_OVERFLOW[i]`` and restarts the drain.
  A pop made before the drain is checked as usual, also when its result arrives during the drain.
  A rewrite of a drained word by one or two words may go undeclared, and the word is discarded.
  A lane may still write one word that it captured before ``rst_phy_n`` reached it, and its write pointer is held after that.

Lap alarm
  The lane side compares its write pointer, delayed one rck cycle, with the synchronized read pointer and sets the sticky ``LANE_LAP[i]`` when the writer leads by more than D + 4.
  The read pointer reaches the lane side one step per cycle, so after a double pop it trails by a word until a cycle without a pop.
  Inside the stall tolerance the lane sees a lead of at most D + 2, or 7 at depth 4, so ``LANE_LAP`` stays clear.
  The lead is counted modulo 2D, so the alarm is set only by the leads below.
  It is a diagnostic only, cleared by either reset, and ``LANE_OVERFLOW`` reports every overrun except the rewrite of a drained word by one or two words.

  ===== ================================= ==================
  D     largest lead inside the tolerance leads that set it
  ===== ================================= ==================
  4     7                                 none
  6     8                                 11
  8     10                                13 to 15
  10    12                                15 to 19
  ===== ================================= ==================

Write path
----------

``phy_wr_valid`` and ``phy_wr_data`` follow ``ctl_wr_valid`` and ``ctl_wr_data`` by exactly two cycles.
While a sweep is running (sequencer state RUN), each DQ of a subchannel whose ``ctl_wr_valid`` bit is high carries its training pattern instead of the controller's data.
The controller sends write data only while ``ctl_ready`` is high.

Training patterns
-----------------

Each DQ *n* has its own 8-bit LFSR with the polynomial x^8 + x^6 + x^5 + x^4 + 1.
Its state *s* gives one bit per unit interval: the output is ``s[7]``, and the next state is ``{s[6:0], s[7] ^ s[5] ^ s[4] ^ s[3]}``.
UI 0 of a beat is the first output.
At the start of each delay step, DQ *n* loads ``PATTERN.seed[DQ_SELECT[n]] xor (n mod 40)``, so the DQs of a subchannel start in different states.
A start state of zero gives zeros on that DQ.
The LFSRs of a subchannel advance eight steps for each pattern beat of that subchannel.
``DQ_INVERT[n]`` inverts every bit of DQ *n*.
The comparator holds a second set of 80 LFSRs with the same rule, which advance on each compared read beat of their subchannel.

Error counting
--------------

Each read beat of a delay step that is transferred on the ``ctl_rd`` link is compared per DQ with the expected pattern.
The pattern is reloaded only at the start of the step and runs on from block to block, so read beat *k* is compared with the pattern of write beat *k* for every ``beats`` value from 1 to 65535.
DQ *n*'s counter adds the number of its eight bits that differ, and saturates at 65535.
At the end of the step every counter is written to its error map at the address of the step's delay, then cleared.

============ ===== ================ ===================== =================================================
memory       count macro            address               word
============ ===== ================ ===================== =================================================
error map    10    fakeram_256x128  delay step 0 to 255   map *m*: DQ 8 *m* + *j* count in bits 16 *j* + 15 to 16 *j*
edge table   5     fakeram7_64x256  Vref step 0 to 63     table *t*: DQ 16 *t* + *j* left edge in bits 16 *j* + 7 to 16 *j*, right edge in bits 16 *j* + 15 to 16 *j* + 8
============ ===== ================ ===================== =================================================

Edge finding
------------

After the last delay step of a Vref step, the edge finder reads every error map from address ``delay_first`` up to the first address at or above ``delay_last``, so a sweep whose first delay step lies above its last reads its one step alone.
A delay step passes for DQ *n* when its count is at most ``THRESHOLD``.
The pass window of DQ *n* is its longest run of consecutive passing steps, the lowest one where runs tie.
Its left edge is the window's first step and its right edge the last.
A DQ with no passing step gets left edge 255 and right edge 0.
The edges are written to the edge tables at the Vref step's address.

Sweep
-----

A sweep is started by ``CONTROL.start`` with the sequencer in IDLE or DONE.
It first writes ``MR.dfe_value`` to mode register ``MR.dfe_addr`` of the target rank.
Then, for each Vref step *v* from ``vref_first`` to ``vref_last``, it writes *v* to mode register ``MR.vref_addr``, and for each delay step *x* from ``delay_first`` to ``delay_last``:

1. sends one write-delay update with ``phy_dly_all`` high and ``phy_dly_value`` = *x*, then waits ``settle`` cycles;
2. reloads the LFSRs;
3. issues the step's ``beats`` write and read commands in blocks of at most 2048 beats, each block's writes followed by its reads of the same columns in the same order;
4. waits until ``beats`` read beats of each subchannel have been compared, at most ``TIMEOUT`` cycles after the last read command was accepted;
5. writes the counters to the error maps at address *x*.

Block *n* holds beats 2048 *n* to the lesser of 2048 *n* + 2047 and ``beats`` − 1, and beat *k* goes to column ``TRAIN_ADDR.column`` + *k* modulo 2048, so a block covers each column at most once and every column is read back before it is written again.
After the last delay step of a Vref step the edge finder writes the edge tables at address *v*.
After the last Vref step the sequencer enters DONE with error code 0.
DONE hands the maps and tables to packets.
``CONTROL.next`` in DONE adds ``MR.dfe_step`` to the DFE value and starts the next sweep, so every sweep's tables can be read first.
``CONTROL.stop`` returns the sequencer to IDLE and ends its refresh duty.
Where one write to CONTROL sets several bits, abort takes precedence over stop, stop over start and start over next.
start in RUN and next outside DONE are ignored.
next adds ``MR.dfe_step`` to the DFE value that the sequencer last wrote, and leaves ``MR.dfe_value`` unchanged.
A sweep whose first Vref or delay step lies above its last covers the first step alone.

A sweep ends in DONE with an error code, discarding the step's counts, when:

===== ========= ================================================================
code  name      cause
===== ========= ================================================================
0     none      the sweep completed
1     aborted   ``CONTROL.abort``
2     lane      ``rst_phy_n`` asserted during the sweep
3     flush     an overrun flush of either subchannel during the sweep
4     timeout   a step's reads did not return within ``TIMEOUT`` cycles
===== ========= ================================================================

``STATUS.error`` keeps the code until the next start or next.

Commands to the controller
--------------------------

=========== ==================================================================
bits        field
=========== ==================================================================
63 to 60    opcode: 1 write, 2 read, 3 refresh all banks, 4 mode-register write
57 to 56    rank
50 to 48    bank group
47 to 46    bank
45 to 28    row
26 to 16    column
15 to 8     mode register address
7 to 0      mode register data
=========== ==================================================================

Fields that an opcode does not use are zero.
Each write or read command moves one beat of each subchannel, at the column that section Sweep gives for its beat.
The sequencer issues commands in program order, each held on ``ctl_cmd_data`` until accepted.
From a sweep's start until it returns to IDLE, the sequencer owns refresh of every rank in ``REFRESH.rank_mask``:

- one refresh is owed to each rank every ``trefi`` cycles, counted from the sweep's start with nothing owed;
- a rank may owe at most four refreshes, and a rank that owes four has its refresh issued before any other command to any rank;
- owed refreshes are otherwise issued between delay steps and in DONE;
- no command goes to a rank within ``trfc`` cycles after a refresh to it was accepted, or within ``tmrd`` cycles after a mode-register write to it was accepted.

Registers
---------

Registers are 64 bits wide at byte addresses that are multiples of 8.
Fields not listed read as zero and ignore writes.
RW1C bits are cleared by writing 1.

======== ============== ====== ===================================================================== ============
address  name           access fields                                                                reset
======== ============== ====== ===================================================================== ============
0x000    ID             RO     [31:0] 0x42524e54, [39:32] ELASTIC_DEPTH                                constant
0x008    CONTROL        WO     [0] start, [1] next, [2] stop, [3] abort                              0
0x010    STATUS         RO     [1:0] state (0 IDLE, 1 RUN, 2 DONE), [7:4] error code,                0
                               [13:8] Vref step, [23:16] delay step, [32] ctl_ready
0x018    SWEEP          RW     [5:0] vref_first, [13:8] vref_last, [23:16] delay_first,              0x0001_1F00_FF00_3F00
                               [31:24] delay_last, [33:32] rank, [47:40] settle,
                               [63:48] beats (1 to 65535, 0 meaning 1)
0x020    MR             RW     [7:0] vref_addr, [15:8] dfe_addr, [23:16] dfe_value, [31:24] dfe_step 0x0100_700A
0x028    PATTERN        RW     [7:0] seed 0, [15:8] seed 1                                           0x5AA5
0x030    DQ_SELECT0     RW     DQ 0 to 63                                                            0
0x038    DQ_SELECT1     RW     [15:0] DQ 64 to 79                                                    0
0x040    DQ_INVERT0     RW     DQ 0 to 63                                                            0
0x048    DQ_INVERT1     RW     [15:0] DQ 64 to 79                                                    0
0x050    THRESHOLD      RW     [15:0]                                                                0
0x058    REFRESH        RW     [15:0] trefi, [27:16] trfc, [39:32] tmrd, [43:40] rank_mask            0x0310_0136_1000
0x060    TRAIN_ADDR     RW     [2:0] bank group, [4:3] bank, [22:5] row, [33:23] column              0
0x068    LANE_OFFSET    RW     lane *i* in [2 *i* + 1 : 2 *i*]                                       0
0x070    LANE_ARRIVAL   RO     lane *i* in [2 *i* + 1 : 2 *i*]                                       0
0x078    LANE_SLIP      RW1C   [19:0]                                                                0
0x080    LANE_OVERFLOW  RW1C   [19:0]                                                                0
0x088    LANE_LAP       RO     [19:0]                                                                0
0x090    FLUSH          RW1C   [1:0] subchannel A, B                                                 0
0x098    DRAIN          RW     [15:0] cycles                                                         64
0x0A0    TIMEOUT        RW     [15:0] cycles                                                         1024
======== ============== ====== ===================================================================== ============

At reset, SWEEP covers Vref steps 0 to 63 and delay steps 0 to 255 on rank 0 with one beat a step and 31 settle cycles.
MR addresses mode register 10 for Vref and 0x70 for the DFE tap, with value 0 and step 1.
REFRESH holds trefi 4096, trfc 310, tmrd 16 and both ranks.
Every register returns to its reset value on ``rst_core_n``.
The maps and tables are not reset, and an entry that a sweep is storing when ``rst_core_n`` asserts can take any value.
``rst_phy_n`` changes no register.
LANE_LAP follows the lane-side alarm, which either reset clears.
Register writes to SWEEP, MR, PATTERN, DQ_SELECT*, DQ_INVERT*, THRESHOLD, REFRESH and TRAIN_ADDR while the sequencer is in RUN are refused with status busy, so a sweep runs with one set of settings.

Packets
-------

Requests and responses are packets of 64-bit words on the ``ctl_pkt_in`` and ``ctl_pkt_out`` links, with ``last`` high on the final word.
The port handles one request at a time and answers every request with exactly one response, in order.
``ctl_pkt_in_ready`` is low while a response is pending and while ``ctl_ready`` is low, and high otherwise.

Request header (first word):

=========== =============================================================
bits        field
=========== =============================================================
63 to 56    opcode
55 to 48    tag, returned in the response
47 to 32    count (entries for a memory read)
31 to 0     address
=========== =============================================================

Response header: opcode and tag as received, [47:40] status, [15:0] number of data words that follow, and zero elsewhere.

====== ============== ==================== ===================================== =======================================
opcode name           request after header address                               response data
====== ============== ==================== ===================================== =======================================
0x01   register write one data word        register address                      none
0x02   register read  none                 register address                      one word
0x10   map read       none                 [11:8] map 0 to 9, [7:0] first step   two words per entry, low half first
0x11   table read     none                 [10:8] table 0 to 4, [5:0] first step four words per entry, low quarter first
0x20   delay write    none                 [15] all, [14:8] DQ, [7:0] value      none
====== ============== ==================== ===================================== =======================================

Address bits outside the fields must be zero, and a delay write with [15] low must name DQ 0 to 79, or the status is address.
A memory read returns ``count`` entries (1 to 256, 0 meaning 1) from the first step, wrapping at the memory's end.
A delay write sends one update on the ``phy_dly`` port.

Statuses are checked in the order opcode, length, address, busy, and any status other than ok is returned with the header alone.
A write to a read-only register is ignored and returns ok, and CONTROL reads as zero.
Register addresses are multiples of 8 up to 0x0A0 with bits 31 to 8 zero.
A memory read with ``count`` above 256 returns status length.
The count field of other requests is ignored.
``ctl_pkt_in_ready`` rises one cycle after the last word of a response is transferred.

Both links start again from a header whenever ``ctl_ready`` falls, whether for a reset or for the drain after an overrun.
While ``ctl_ready`` is low, ``ctl_pkt_in_ready`` and ``ctl_pkt_out_valid`` are low, so that no word is transferred in either direction.
A request or response whose last word has not been transferred when ``ctl_ready`` falls is abandoned by both sides.
The controller may then lower ``ctl_pkt_in_valid`` without a transfer, drops the response words that it has taken, and sends a header as its first word after ``ctl_ready`` rises.
The block likewise withdraws the response word it offers, discards the rest of the response, and takes the first word after ``ctl_ready`` rises as a header.
A request whose last word is transferred in cycle *t* is carried out if ``ctl_ready`` is high in cycle *t* + 1, and otherwise has no effect at all.
A register write takes effect at the end of cycle *t* + 2, and the sweep control that it causes follows in cycle *t* + 3.
A register read returns the value held in cycle *t* + 2.
The pulse of a delay write on ``phy_dly`` follows in cycle *t* + 4, because the sequencer registers the port behind its choice between sweep and packet updates. ``rst_core_n`` asserted before then can still cancel a request that ``ctl_ready`` let through. The controller repeats any delay write that it sent within four cycles before it asserted ``rst_core_n``.
A request that is carried out still loses its response if ``ctl_ready`` falls before the response's last word is transferred, so the controller reads back any setting that it needs to confirm.

====== ============ ===============================================================================
status name         meaning
====== ============ ===============================================================================
0      ok
1      busy         a map, table or delay request while the sequencer is in RUN, or a refused register write
2      opcode       unknown opcode, no data follows
3      address      address outside the register map or memory range
4      length       a register write without its data word, or extra words before ``last``
====== ============ ===============================================================================

Resets
------

Both resets are asynchronous at the pins and act through one reset synchronizer per clock domain.
Registers have synchronous resets taken from their domain's synchronizer.

===================== ============================================================= ===================
reset                 effect                                                        minimum low time
===================== ============================================================= ===================
``rst_core_n``        every register of the core and of every lane, pointers zeroed 8 cycles
``rst_phy_n``         each lane's capture and status registers, write pointer held;  8 cycles
                      the core drains both subchannels and aborts a running sweep
===================== ============================================================= ===================

The minimum covers two edges of every clock after the synchronizers assert, with margin for the lane clocks' phase.
Each reset alone leaves the read path as follows.

========================================= ======================================= ==========================================
state                                     after ``rst_core_n`` alone              after ``rst_phy_n`` alone
========================================= ======================================= ==========================================
core read pointer and shown pointer       zero                                    kept, then brought up to the lane's write
                                                                                  pointer by the drain, the shown pointer
                                                                                  one step a cycle
lane write pointer                        zero                                    held, after at most one more word
lane's copies of both pointers            zero, having followed both pointers     follow both pointers
                                          within the minimum low time
``LANE_LAP``                              clear                                   clear
``ctl_ready`` with no traffic             rises ``DRAIN`` + 3 edges after the     rises ``DRAIN`` + 4 edges after the first
                                          first ck_core edge with ``rst_core_n``  ck_core edge with ``rst_phy_n`` high
                                          high
========================================= ======================================= ==========================================

With traffic, every cycle in which a lane still shows a word delays the end of the drain, and ``ctl_ready`` rises correspondingly later.
``LANE_LAP`` stays clear after either reset unless a later stall goes beyond the stall tolerance.
``ctl_ready``, ``ctl_pkt_in_ready``, ``ctl_pkt_out_valid``, ``ctl_cmd_valid`` and ``ctl_rd_valid`` fall within two cycles of either reset's assertion at the pin, except that a beat already in the output register or skid buffer is still delivered under ``rst_phy_n``.
After the reset ends, ``ctl_ready`` rises once every synchronizer has released and each subchannel's drain has ended.
The controller must not issue a read or send write data while ``ctl_ready`` is low, and must allow for reads that it issued before it saw ``ctl_ready`` fall: these are discarded by the drain, which is why ``DRAIN`` must exceed the channel's read latency.
A packet or access in the first cycle after ``ctl_ready`` or ``ctl_pkt_in_ready`` rises is accepted normally.
