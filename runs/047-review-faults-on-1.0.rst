Review faults P1 to P4 on release 1.0
=====================================

The four faults that the review of the two-word pop found (design review P1 to P4) were written as read-path regression cases and run on the release 1.0 RTL with ``make readpath_review READPATH_SOURCE=rtl``, seed 21, at depths 4, 6, 8 and 10.
The work tree was commit 8be4c81 with the new cases, and ``rtl/`` was unchanged.
Every fault fails on release 1.0 in at least one of its cases, and 11 of the 37 runs pass.

The cases run the twenty lane receivers and the deskew unit of ``tests/readpath`` with two additions.
A model of ``sync_cell`` (``tests/readpath/sync_cell_delay.sv``) replaces ``rtl/sync_cell.sv`` in these builds and delays each bit of a pointer bus by its own amount, so a lane's pointer can be placed at a chosen distance from its ck_core sampling edge, with bit 1 skewed against the others.
The testbench also knows when an overrun is real: it flags every lane write into an entry whose word the core has not yet popped.
A declared ``LANE_OVERFLOW`` with no such rewrite in the 8 cycles before it, a rewrite that is not declared within 8 cycles, and a ``LANE_LAP`` on a lane that never had a rewrite are errors.
The lane that drives each case is traced with ``make readpath_review_trace``.
Its trace columns give the write pointer, the binary synchronized write pointer (one cycle after the synchronizer), the read pointer, the words shown and popped, the alignment FIFO occupancy, the ready input, the check of a waited pop, and the two pointers that the lane side compares for the lap alarm.
Pointers are biased (2 to 13 at depth 6, 0 to 7 at depth 4).

=============  ===================================================================================================
case           stimulus
=============  ===================================================================================================
P1-equal       lane 0 with its write pointer at its sampling edge (150 ps bus, rck jitter of ±5 ps) and a wait of
               3 cycles with a full alignment FIFO, the other lanes on 550 ps buses; bursts of 40 with D - 4
               ready-low cycles in each
P1-fast        as P1-equal, pointer bit 1 of lane 0 100 ps faster than the other bits
P1-slow        as P1-equal, pointer bit 1 of lane 0 100 ps slower
P2-ready       offsets trained to a two-cycle spread, then lane 5 drifts later and lanes 9 and 0 earlier
               through their sampling edges in one stream of 1,000 beats, ready high
P2-stall       as P2-ready, with D - 4 ready-low cycles after the crossings (depths 6 to 10)
P3-drift       lane 0 drifts earlier through its sampling edge (a double pop), then D - 4 ready-low cycles
P3-stall       the P1 geometry without jitter, D - 4 ready-low cycles in each burst
P3-bus600      both pointer buses of every lane at 600 ps, rck phases wandering by 450 ps, no stall
P4-phy-reset   ``rst_phy_n`` for 12 cycles in a burst, reads returning in the drain, and lane 3 stepped 40 ps
               earlier across its sampling edge once it pops each word as it shows (depths 4 and 6)
P4-core-reset  as P4-phy-reset with ``rst_core_n``
P4-overrun     as P4-phy-reset with a stall of D + 4 cycles instead of a reset
=============  ===================================================================================================

P1
--

All twelve runs fail, with no rewrite behind any declared overrun:

=====  ===============  ===============  ===============
depth  P1-equal         P1-fast          P1-slow
=====  ===============  ===============  ===============
4      fail, 159        fail, 302        fail, 139
6      fail, 163        fail, 188        fail, 134
8      fail, 146        fail, 179        fail, 110
10     fail, 122        fail, 153        fail, 104
=====  ===============  ===============  ===============

The figures are the overruns declared, each with a flush.
At depth 6 in P1-equal the first is on lane 0 at cycle 132, at the first stall::

    P1-equal D=6 seed=21 READPATH FAIL 167 errors beats 1136/1160 of 1160/1160 overflow 163 flush 163 rewrites 0 unbacked 163

=====  =====  ============  ====  =====  ====  =====  ==========================================================
cycle  write  synchronized  read  shown  FIFO  ready  note
=====  =====  ============  ====  =====  ====  =====  ==========================================================
124    2      11            11    2      4     1      pointer 12's word waits, because the full FIFO takes one
125    3      13            12    1      4     0      stall
126    4      13            12    2      4     0      stall
127    5      3             12    2      4     1      pointer 12 popped at the next edge (E, 128)
128    6      3             13    2      4     1      pointer 12's rewrite (pointer 6) written 145 ps before edge 129
131    9      7             4     2      4     1      check of pointer 12 sees a lead of 7
132    10     8             5     2      4     1      overrun declared
=====  =====  ============  ====  =====  ====  =====  ==========================================================

Lane 0's pointer settles within 5 ps of the ck_core edge.
Pointer 12's word could first have been popped at edge 125. It waited one cycle because the FIFO was full and then the two ready-low cycles, so it was popped at edge 128.
Its entry was rewritten about 800 ps after that pop, and the rewrite's pointer reached the first synchronizer stage at edge 129, which the check at E + 3 reads.
This is the review's case: the check cannot tell that rewrite from one before the pop.
At depth 4 the same follows with ready always high, when a double pop meets the full FIFO.
Skewing bit 1 by 100 ps either way changes the number of false overruns but not the outcome.

The first geometry tried for this case did not fail, and it shows what the fault needs.
There the other lanes arrived so that lane 0 waited 3 cycles only when its pointer was sampled at the earlier of the two edges around it.
After the two ready-low cycles its words waited only the two stall cycles, and each rewrite reached the synchronizer one cycle later than in the table above::

    TRACE cycle 230 lane 0 ... write 12, synchronized 10, read 8, shown 11, popped 10, fifo 4, release 11, overrun 0, ready 1
    TRACE cycle 233 lane 0 ... write 3, synchronized 12, read 11, shown 11, popped 10, fifo 4, release 11, overrun 0, ready 1
    TRACE cycle 234 lane 0 ... write 4, synchronized 13, read 12, shown 11, popped 10, fifo 4, release 11, overrun 0, ready 1, waited 1

The check of pointer 8 (popped at edge 231) sees a lead of 5, and its rewrite (pointer 2) reaches the first stage at edge 233, which is E + 2.
The fault therefore needs a binding lane whose pointer arrives just after its sampling edge while it waits 3 cycles.
The kept P1 cases launch the other lanes 2.4 cycles after lane 0 at the pins (``+lag=400``) to place it there.
With trained offsets the same alignment follows when another lane crosses its sampling edge later, as in P2.

P2
--

=====  ============================  ============================
depth  P2-ready                      P2-stall
=====  ============================  ============================
4      fail, 859 overruns            (same as P2-ready)
6      pass                          fail, 719 overruns
8      pass                          fail, 717 overruns
10     pass                          fail, 715 overruns
=====  ============================  ============================

Training set the offsets of lane 0 to 2, lanes 1 to 8 to 1 and lane 9 to 0.
Lane 5 crosses later first and moves the release one cycle later, so lane 0 waits 3 cycles with a full FIFO, and lane 9 crosses earlier next.
Lane 0 then crosses earlier at cycle 490 (depth 4), shows two words at once, and can pop only one::

    TRACE cycle 490 lane 0 rck 2.0 ps before ck, write 3, synchronized 0, read 0, shown 11, popped 10, fifo 4
    TRACE cycle 492 lane 0 rck 4.0 ps before ck, write 5, synchronized 3, read 2, shown 11, popped 10, fifo 4, lap 1
    TRACE cycle 495 lane 0 rck 7.0 ps before ck, write 0, synchronized 6, read 5, shown 11, popped 10, fifo 4, waited 1
    TRACE cycle 496 lane 0 rck 8.0 ps before ck, write 1, synchronized 7, read 6, shown 11, popped 10, fifo 4, overrun 1

Every later word of lane 0 waits one cycle in the elastic buffer, and at depth 4 each of them is declared.
The drain pops one word a cycle while the stream goes on, so lane 0 keeps its extra word and is declared again in every cycle until the stream ends (475 of 1,200 beats delivered at depth 6).
At depth 6 and above the extra cycle is harmless with ready high, as the review said, but it takes one ready-low cycle from the allowance, and D - 4 ready-low cycles then fail at every depth.

P3
--

=====  ====================  ====================  ====================
depth  P3-drift              P3-stall              P3-bus600
=====  ====================  ====================  ====================
4      fail, lane 0          fail, 20 lanes        fail, 20 lanes
6      pass                  fail, lanes 0, 10     pass
8      pass                  fail, lanes 0, 10     pass
10     pass                  fail, lanes 0, 10     pass
=====  ====================  ====================  ====================

No case has an overrun, so every ``LANE_LAP`` is false.
At depth 6 P3-stall sets the alarm on lanes 0 and 10 at the first stall, with no double pop::

    TRACE cycle 125 lane 0 ... write 3, synchronized 12, read 10, ... ready 1, lane sees 2 over 9
    TRACE cycle 127 lane 0 ... write 5, synchronized 2, read 12, ... ready 1, lane sees 4 over 10
    TRACE cycle 128 lane 0 ... write 6, synchronized 3, read 13, ... ready 1, lane sees 5 over 10
    TRACE cycle 130 lane 0 ... write 8, synchronized 5, read 3, ... lap 1, lane sees 7 over 12

At most 5 words are unread (write 15 against read 10 at cycle 125), but the lane compares its write pointer with a read pointer that still shows the stall three cycles later, and sees a lead of 7.
The review's reasoning holds, and the double pop is not needed for it.
P3-drift and P3-bus600 did not fail at depths 6 to 10.
In P3-drift the lane that crossed earlier has its pointer just before its sampling edge, so its words stay a short time in the buffer, and the largest lead that lane 0 sees is 5.
In P3-bus600 with random phases the largest lead that lanes 0, 5 and 13 see is 6, which equals D.
Both cases stay in the regression, and P3-stall covers the fault at every depth.

P4
--

=====  ====================  ====================  ==============================
depth  P4-phy-reset          P4-core-reset         P4-overrun
=====  ====================  ====================  ==============================
4      fail, 37 overruns     fail, 37 overruns     fail, 31 lane overruns false
6      pass                  pass                  fail, 24 lane overruns false
=====  ====================  ====================  ==============================

At depth 4 the step of lane 3 at cycle 725 shows two words at once during the drain, which pops one a cycle::

    STEP cycle 725 lane 3 moved 40 ps earlier during the drain
    TRACE cycle 727 lane 3 rck 170.0 ps before ck, write 5, synchronized 2, read 2, shown 11, popped 10, fifo 0
    TRACE cycle 732 lane 3 rck 170.0 ps before ck, write 2, synchronized 0, read 7, shown 11, popped 10, waited 1
    TRACE cycle 733 lane 3 rck 170.0 ps before ck, write 3, synchronized 1, read 0, shown 11, popped 10, overrun 1

The second word waits a cycle, is checked, and is declared, and so is every later word until the reads stop, after either reset alike.
In P4-overrun the forced stall declares its own overruns, and then lanes 0 and 10, which were not overrun, are declared from cycle 740 at depth 6 while the drain pops their backlog one word a cycle as new words arrive.
This goes beyond the review's P4, because the false status after a forced overrun does not need the step, and it shows at depth 6 too.
At depth 6 the reset cases pass, as the review expected.
Every depth-4 case also sets a false ``LANE_LAP`` on lane 3 at cycle 111, before any event, which is P3.

Runs and limits
---------------

Seeds 22, 23 and 24 gave the same outcome as seed 21 for every case and depth, and in the cases with set phases the seed moves only the stalls and the jitter.
The rewrite flag counts a write at the rck edge before the pop's ck_core edge, with no data-path delay from the entry.
The cases were not run on the top-level bench, whose own stalls run is unchanged.
The check that an undeclared rewrite fails was seen to fail with ``make readpath_review_case``, which runs P4-overrun on a lane receiver that never declares an overrun (515 missed rewrites).
