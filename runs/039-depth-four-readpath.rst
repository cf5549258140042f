Depth 4 in the read-path regression
===================================

The read-path regression (``make readpath``: twenty lane receivers and the deskew unit, two seeds, five tests, with and without 450 ps of phase wander) passed at depths 6, 8 and 10 and failed every drifting run at depth 4 with overruns and no ready stall::

    D=4 seed=11 test=0 wander=450 ERROR overrun inside the tolerance: 109 READPATH FAIL 1 errors
    D=4 seed=12 test=0 wander=450 ERROR overrun inside the tolerance: 138 READPATH FAIL 1 errors

That contradicted the residency argument of Specification, section Buffer residency, which gives depth 4 about 300 ps to spare at full rate.

Trace
-----

``make readpath_trace`` traces one lane cycle by cycle.
In seed 11, test 0, the first false overrun is on lane 1 of subchannel A.
The lane's rck period is 951 ps there, so its edges move 1 ps earlier against ck_core every cycle.
At cycle 1594 its edge comes 0.5 ps after the ck_core edge, so the word written there waits almost a whole cycle before the synchronizer samples it, and at cycle 1595 the edge comes 0.5 ps before.
Pointers count modulo 8 at depth 4, the synchronized column is the binary write pointer one cycle behind the synchronizer, as the overrun check uses it, and the alignment FIFO holds 2 words with a release in every cycle:

=====  =====  ============  ====  ================================================
cycle  write  synchronized  read  note
=====  =====  ============  ====  ================================================
1593   2      7             7     pointer 7 is popped at the next edge
1594   3      0             0     word 2 written 0.5 ps after that edge
1595   4      1             1     word 3, in pointer 7's entry, written 0.5 ps before this edge
1596   5      2             2     words 2 and 3 shown together, one popped
1597   6      4             3     check of pointer 7 sees a lead of 5
1598   7      5             4     overrun declared
1599   0      6             5     one word left behind until the next gap
=====  =====  ============  ====  ================================================

Two faults show here.
Word 3 rewrote pointer 7's entry a cycle after its pop, but the check three cycles after the pop compares pointer 7 with a synchronized pointer that already holds word 3.
A rewrite just before a pop and one up to a cycle after it reach the synchronizer's first stage at the same edge, so the check cannot tell them apart, and at depth 4 a word popped at once stays up to 3T, so its rewrite can come within a cycle of the pop.
At cycle 1596 the crossing shows two words at one edge, and with one pop per cycle the second and every later word of the stream stay a cycle longer in the elastic buffer, up to 4T + δ, until the stream's next gap.

Fix
---

The core pops both shown words in one cycle when the alignment FIFO has room for two after the cycle's release, so the extra word waits in the alignment FIFO.
The read pointer that crosses to the lane still steps once a cycle, so its Gray code changes one bit at a time.
The check three cycles after a pop is made only for words that waited at least one cycle after they were shown, since a word popped at once has stayed at most 3T + δ and its entry is intact at every depth.
A word waited exactly when the delayed binary write pointer already holds it at the pop.
The specification (Buffer residency, Overrun and flush) and Interface (Pop and alignment, Overrun, Lap alarm) give the rules, and review row R1 names this run.

Each change alone leaves depth 4 failing, in runs at depth 4 with 450 ps of wander:

========================  =======  =======  =======  =======
overruns per run          seed 11  seed 11  seed 12  seed 12
                          test 0   test 5   test 0   test 5
========================  =======  =======  =======  =======
before                    109      70       138      81
two-word pop alone        56       33       64       20
waited-pop check alone    77       47       76       154
both                      0        0        0        0
========================  =======  =======  =======  =======

With both, ``make readpath`` passes all 80 runs at depths 4, 6, 8 and 10 (seeds 11 and 12, tests clean, stalls inside the tolerance, overrun beyond it, resets and training, each with and without wander), and the test beyond the tolerance still declares its overruns at every depth.
The top-level bench passes its twelve runs at depth 6.
``ELASTIC_DEPTH`` stays 6, the plan's value, which gives the controller two ready-low cycles that depth 4 lacks.

Not run here: the layout, sign-off and equivalence of the new RTL, which follow in the closing run.
The regression is written by the read path's author, and its lane model drifts by at most 1 ps a cycle with 450 ps of wander.
