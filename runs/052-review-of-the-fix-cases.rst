Review faults F1, F2, F6 and F7 on the release 1.1 fix
======================================================

The faults F1, F2, F6 and F7 of the review of the release 1.1 fix (Design review, section Review of the release 1.1 fix) were written as read-path regression cases and added to ``make readpath_review``.
They were run with seed 21 at depths 4, 6, 8 and 10 on the patched RTL (``build/eco/src/rtl`` after ``make eco_src``, ``eco/rtl.patch`` git blob 3923130, sha256 7203bc46) and once on release 1.0 (``rtl/``) for comparison.
The work tree was commit 6c7fb7d with the new cases.
All 93 runs pass on the patched RTL, the 37 runs of P1 to P4 among them, and 41 of 93 pass on release 1.0.

Testbench additions
-------------------

A lane's phase can now be moved earlier or later by a given amount in some cycles of every period (``+move_earlier``, ``+move_later``, ``+move``, ``+move_cycles``, ``+move_period``, ``+move_total``).
A step of 99 ps in every ten cycles is applied as 33 ps in each of three cycles, so that the rck low time stays above 428 ps, and F1-step applies it in one cycle.
The pointer bits of every lane can be spread over a range (``+bus_spread``), and the model of ``sync_cell`` takes a bit that changes less than ``+setup`` before an edge or less than ``+hold`` after it at that edge or the next one, at random.
Each run that uses the window prints how many bit changes fell inside it.
One lane's offset can be set alone (``+offset_lane``, ``+offset_value``), and ``+overrun_allowed`` accepts declared overruns, flushes and overruns with no rewrite behind them, while a misaligned or rewritten beat, a loss without ``FLUSH``, an undeclared rewrite and a false ``LANE_LAP`` still fail.

With ``+latency_check`` every beat is measured from the launch of the lanes that became eligible last (pop cycle plus offset) to the edge that loads ``ctl_rd_data``.
A lane's bound is 7T + 650 ps plus the phase that it has moved earlier since its own last gap, taken from the latest phase it held since then, and never more than 8T + 450 ps.
After a crossing several lanes tie as last eligible, and the beat must meet the bound of one of them.
Every lane's word must also appear later than 6T plus its own offset after its launch.
Each run prints, for lane 0 and every lane that it moves, offsets or binds, the pops that waited in the elastic buffer, the double pops and the fullest alignment FIFO.

Cases
-----

=============  ===================================================================================================
case           stimulus
=============  ===================================================================================================
F1-earlier     lanes launched together, lane 3 last eligible by one cycle (its pointer 30 ps after its sampling
               edge, the other lanes' 850 ps), every bit at 600 ps; lane 3 steps 99 ps earlier in every ten
               cycles throughout, bursts of 64 with gaps of 12, ready high
F1-later       as F1-earlier, stepping later
F1-step        as F1-earlier, each 99 ps in one cycle
F1-bus0        as F1-earlier with no bus delay
F1-stall       as F1-earlier with D - 4 ready-low cycles in every burst
F1-bind150     the P1 geometry (lane 0 waits 3 cycles with a full alignment FIFO, bursts of 40 with D - 4
               ready-low cycles in each), lane 0's bits at 150 ps, lane 0 stepping as in F1-earlier
F1-bind600     as F1-bind150 with lane 0's bits at 600 ps
F1-bind-skew   as F1-bind150 with lane 0's bit 1 at 600 ps and its other bits undelayed
F1-outside     the failing case of the row, at depth 4 only: the geometry of F1-earlier with lane 3 stepping
               450 ps earlier over four beats from beat 49 (``make readpath_review_outside``, not judged)
F2-steady      the geometry of F1-earlier with no movement, two streams of 400 beats, latency checked
F2-drift       as F2-steady, lane 3 drifting 1 ps a cycle earlier over 400 ps from cycle 100
F2-range       as F2-drift over 740 ps, in the first of two streams of 800 beats
F6-ready       lanes launched together, offset 3 on lane 2, whose arrival value is 0, lane 0 moving 250 ps
               earlier across its sampling edge and lane 2 250 ps later across its own, bits at 600 ps,
               streams of 700 beats, ready high, overruns allowed
F6-stall       as F6-ready with D - 4 ready-low cycles in every stream
F7-window      the P1 launch geometry without jitter, lane 0's pointer bit 0 at 370 ps after its sampling edge,
               bits at 450 to 600 ps on every lane, 20 ps setup and 10 ps hold, lane 0 moving 1 ps a cycle
               over 740 ps earlier in one stream of 1,200 beats, then D - 4 ready-low cycles at cycle 900
=============  ===================================================================================================

Results
-------

=============  ==============================  ======================================================
case           patched RTL (3923130)           release 1.0
=============  ==============================  ======================================================
F1-earlier     pass at 4 to 10                 fail at 4 (false ``LANE_LAP``), pass at 6 to 10
F1-later       pass at 4 to 10                 fail at 4 (false ``LANE_LAP``), pass at 6 to 10
F1-step        pass at 4 to 10                 fail at 4 (false ``LANE_LAP``), pass at 6 to 10
F1-bus0        pass at 4 to 10                 fail at 4 (false ``LANE_LAP``), pass at 6 to 10
F1-stall       pass at 4 to 10                 fail at 4 (false ``LANE_LAP``), pass at 6 to 10
F1-bind150     pass at 4 to 10                 fail at 4 to 10, overruns with no rewrite
F1-bind600     pass at 4 to 10                 fail at 4 to 10, overruns with no rewrite
F1-bind-skew   pass at 4 to 10                 fail at 4 to 10, overruns with no rewrite
F2-steady      pass at 4 to 10                 fail at 4 (false ``LANE_LAP``), pass at 6 to 10
F2-drift       pass at 4 to 10                 fail at 4 (false ``LANE_LAP``), pass at 6 to 10
F2-range       pass at 4 to 10                 fail at 4 (false ``LANE_LAP``), pass at 6 to 10
F6-ready       pass at 4 to 10, no overrun     fail at 4 (false ``LANE_LAP``, 1,209 overruns), pass at 6 to 10
F6-stall       pass at 4 to 10, no overrun     fail at 4 to 10 (false ``LANE_LAP``, 714 to 1,209 overruns)
F7-window      pass at 4 to 10                 fail at 4 (false ``LANE_LAP``), pass at 6 to 10
P1 to P4       37 of 37 pass                   11 of 37 pass, as in runs 047 and 048
=============  ==============================  ======================================================

On the patched RTL no run declared an overrun, flush or lap alarm, and every word was delivered.
The binding-lane cases of F1 are the ones in which words wait in the elastic buffer and are checked, and lane 0 crosses its sampling edge in them (depth 6)::

    F1-bind600    LANE 0: waited pops 757, double pops 13, alignment FIFO up to 6
    F1-bind-skew  LANE 0: waited pops 1002, double pops 122, alignment FIFO up to 6
    F1-stall      LANE 3: waited pops 0, double pops 24, alignment FIFO up to 4

In F1-stall the stepped lane is last eligible and absorbs the stall in its alignment FIFO, so none of its words waits in the elastic buffer.

F2 gives the same figures at every depth::

    F2-steady D=6 seed=21 READPATH PASS LATENCY last eligible 2400 beats, 6414.0 to 7234.0 ps, 0 with the bound grown by up to 0.0 ps, 0 beyond
    F2-drift D=6 seed=21 READPATH PASS LATENCY last eligible 2400 beats, 6414.0 to 7553.0 ps, 718 with the bound grown by up to 319.0 ps, 0 beyond
    F2-range D=6 seed=21 READPATH PASS LATENCY last eligible 3200 beats, 6414.0 to 7953.0 ps, 719 with the bound grown by up to 719.0 ps, 0 beyond

The latest beat came 7,953 ps (8T + 337 ps) after its launch, under the 8T + 450 ps of Interface, and every beat of the second stream and of subchannel B was inside the window of 6T to 7T + 650 ps.
The bound grew by 719 ps, not 740, because the first beats of the drift were launched before it started.
After lane 3 crosses, lanes 0 to 9 tie as last eligible, and the beat then comes up to T + 52 ps later than 7T + 650 ps after the launch of lanes whose phase did not move (691 beats in F2-range).
Interface speaks of "the lane that became eligible last", and it does not say which lane of such a tie the bound refers to.
Only the moved lane meets the grown bound.

F6 declared no overrun at any depth on the patched RTL, with ready high and with D - 4 ready-low cycles, although lane 0 filled its six alignment entries and, in F6-stall at depth 6, waited in the elastic buffer for 370 pops.
The row's outcome of 8 entries needed and a flush was not reached with these phases, so F6 records that the offset beyond the precondition cost stall tolerance without data loss here, and it does not show the overrun that Interface now allows.

F7-window passed at every depth with 28 to 31 bit changes of lane 0 inside the window per run.
At depth 6 the D - 4 ready-low cycles at cycle 900 filled lane 0's alignment FIFO without a wait in the elastic buffer, and at depths 8 and 10 lane 0 made 321 waited pops, all checked with no overrun declared.
With seeds 22, 23 and 24 all 12 further runs pass, and lane 0's double pops at depth 6 (50 with seed 21, then 51, 52 and 54) show that the window resolved differently from seed to seed.

The reviewer's step
-------------------

``make readpath_review_outside`` ran the failing case of F1 once on the patched RTL at depth 4.
Lane 3's word 49 is delivered rewritten, with no overrun declared, as the row describes::

    ERROR 156: sub 0 misaligned or old beat tag 49 expected 49
    ERROR 161: lane 3 entry rewritten before its pop and not declared
    REVIEW depth 4 test 6 seed 21: beats 512/512 of 512/512 overflow 0 flush 0 rewrites 1 unbacked 0 missed 1 ...
    READPATH FAIL 3 errors

One beat was rewritten where the row's cycle model found two.
The same step of 450 ps spread as 99 ps in every ten cycles is the case F1-step, which passes, so the rate bound of Interface is what keeps this word intact.

Checks seen to fail
-------------------

``make readpath_latency_case`` shows the latency check failing twice.
F2-range with the bound held at the window (``+latency_growth=0``) fails with 639 beats beyond 7T + 650 ps, which is the claim that the review removed::

    ERROR 268: lane 3 beat 161 latency 7315.0 ps beyond 7314.0 ps (moved earlier 0.0 ps since beat 0)

A deskew unit that makes every word eligible a cycle late (``tests/cases/readpath_eligible_late.sed``) fails F2-steady at depth 6::

    ERROR 108: lane 3 beat 0 latency 8186.0 ps beyond 7314.0 ps (moved earlier 0.0 ps since beat 0)

The oracle of rewrites and the delivery check were seen to fail in run 048 (``make readpath_review_case``), and F1-outside shows them catching a rewritten word again.

Runs and limits
---------------

``make readpath_review`` with ``READPATH_SOURCE=build/eco/src/rtl`` passed 93 of 93 runs, and with ``READPATH_SOURCE=rtl`` 41 of 93.
Only seed 21 was run for every case, and F7-window also with seeds 22 to 24.
The phase movements are steps or slow drifts of one lane at a time, apart from the two lanes of F6, and no case combines a step at the rate bound with a setup and hold window.
The window model resolves a bit at random, so F7-window covers few of the outcomes inside the window per seed.
The rewrite oracle counts a write at the rck edge before the pop's ck_core edge, with no data-path delay from the entry, as in run 048.
The stated edge of the waited-pop check (F3), the reset state (F4), the drain quiet rule (F8) and F5 on the current patch have no case in this run.
The whole of ``make readpath`` and the bench were not rerun, and only its build at depth 4 with one run (test 1, seed 11, wander 450) was checked after the testbench changes, which passed. The patched design was not synthesized or laid out here.
