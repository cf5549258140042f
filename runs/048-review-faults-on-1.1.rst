Review faults P1 to P4 on the patched RTL
=========================================

The read-path cases of run 047, the read-path regression and the top-level bench were run on the release 1.1 RTL, that is ``rtl/`` with ``eco/rtl.patch`` applied by ``patch -p1`` to a copy.
The patch changed while this run was made, and three versions of it were run.
They are named by their git blob, and the current one also by its sha256:

=================  ==============================================================================================
patch              change to the read path
=================  ==============================================================================================
b975bbf            six alignment entries a lane, both shown words popped while draining, lap alarm at a lead
                   above D + 4
ddb4861            six alignment entries a lane, one pop a cycle while draining as in release 1.0, overruns found
                   while the subchannel is flushing neither restart the drain nor set ``LANE_OVERFLOW``, lap alarm
                   at a lead above D + 4
3923130 (sha256    six alignment entries a lane, one pop a cycle while draining, a new ``draining`` input of the
7203bc46)          lane receiver (the deskew unit's ``drain_active`` bit of the lane's subchannel) that leaves
                   pops made during a drain out of the waited-pop check, lap alarm at a lead above D + 4
=================  ==============================================================================================

Version 3923130 is the one that commit 3ba9ab0 holds.
Its copy under ``build/eco/src`` was identical to a fresh ``patch -p1`` of ``rtl/`` and ``tb/``.
The results below for b975bbf and ddb4861 are those of the earlier pass, with the oracle of run 047.

Testbench and oracle
--------------------

The read-path testbench instantiates ``lane_receiver`` directly.
It now connects ``draining`` to ``drain_active[lane / 10]`` of its deskew instance when ``LANE_DRAINING`` is defined.
``tests/readpath/readpath.mk`` defines it only when the lane receiver being built declares a ``draining`` input, so ``make readpath`` and ``make readpath_review`` on ``rtl/`` build as before, and the patched sources get the port in both targets.

The rewrite oracle of the review cases was changed in two respects for 3923130, and was rerun on release 1.0 with both changes.

* A rewrite of a word that is popped while its subchannel drains may now go undeclared, because the word is discarded.
  The oracle keeps every undeclared rewrite by the number of the word it overwrote, and drops it when that word is popped with ``drain_active`` high.
  The tag of every such word is kept, and delivering it on ``ctl_rd_data`` is a new error (``delivered`` in the summary line).
  A declared overrun with no rewrite in the 8 cycles before it, an undeclared rewrite of a word popped outside a drain, and a false ``LANE_LAP`` fail as before.
* Words written and popped are now counted without the pointers' modulus.
  Run 047's oracle compared the write and read pointers modulo 2D, and a lane with 2D words unread looked empty to it.
  This was found on 3923130 at depth 4 in P4-overrun, where the forced stall of D + 4 cycles leaves lane 0 eight words behind and the drain, popping one word a cycle against one written, keeps it there.
  With the old count that run failed with 7 declared overruns that had no rewrite behind them, and the trace shows that they were real::

      TRACE cycle 723 lane 0 ... write 7, synchronized 5, read 0, shown 11, popped 00, fifo 6, ... ready 0
      TRACE cycle 724 lane 0 ... write 0, synchronized 6, read 0, shown 11, popped 10, fifo 6, ... overrun 1, ready 1
      TRACE cycle 725 lane 0 ... write 1, synchronized 7, read 1, shown 11, popped 10, fifo 6, ... overrun 1, ready 1
      ERROR 732: lane 0 overrun declared with no rewrite before a pop in the last 8 cycles
      TRACE cycle 732 lane 0 ... write 0, synchronized 6, read 0, shown 11, popped 10, fifo 0, ... overrun 1, ready 1

  From cycle 724 every write lands on an unread word, and the declared lead of 6 is the synchronized view of a writer 2D words ahead.

The missed-rewrite check and the new delivery check were both seen to fail with ``make readpath_review_case``, which runs P4-overrun at depth 4 on two altered copies of ``rtl/``.
A lane receiver that never declares an overrun gives ``missed 580``, as before with 515 under the old count.
A deskew unit whose drain keeps its words (``tests/cases/readpath_drain_delivers.sed``) gives ``drained 26 delivered 6``.
The same deskew change on 3923130 gives ``drained 48 delivered 40``.

Read path
---------

``make readpath_review`` (seed 21) passed all 37 runs on 3923130 and 11 of 37 on release 1.0, the same 11 as run 047:

=============  ==================  ==================  ==================  ==================
case           release 1.0         b975bbf             ddb4861             3923130
=============  ==================  ==================  ==================  ==================
P1-equal       fail at 4 to 10     pass at 4 to 10     pass at 4 to 10     pass at 4 to 10
P1-fast        fail at 4 to 10     pass at 4 to 10     pass at 4 to 10     pass at 4 to 10
P1-slow        fail at 4 to 10     pass at 4 to 10     pass at 4 to 10     pass at 4 to 10
P2-ready       fail at 4           pass at 4 to 10     pass at 4 to 10     pass at 4 to 10
P2-stall       fail at 6 to 10     pass at 6 to 10     pass at 6 to 10     pass at 6 to 10
P3-drift       fail at 4           pass at 4 to 10     pass at 4 to 10     pass at 4 to 10
P3-stall       fail at 4 to 10     pass at 4 to 10     pass at 4 to 10     pass at 4 to 10
P3-bus600      fail at 4           pass at 4 to 10     pass at 4 to 10     pass at 4 to 10
P4-phy-reset   fail at 4           pass at 4 and 6     pass at 4 and 6     pass at 4 and 6
P4-core-reset  fail at 4           pass at 4 and 6     pass at 4 and 6     pass at 4 and 6
P4-overrun     fail at 4 and 6     pass at 4 and 6     fail at 4 and 6     pass at 4 and 6
=============  ==================  ==================  ==================  ==================

On release 1.0 the figures of P1 to P3 and of the reset cases are those of run 047.
The changed word count adds 38 undeclared rewrites on lanes 0 and 10 to P4-overrun at depth 4 (from cycle 770), beside run 047's 31 declared overruns with no rewrite, and leaves depth 6 at 24 of those.
These were not traced further, since the case fails on release 1.0 either way.

On 3923130 inside the tolerance no overrun, flush or lap alarm is declared, and every word is delivered::

    P1-fast D=6 seed=21 READPATH PASS beats 2320/2320 of 2320/2320 overflow 0 flush 0 rewrites 0 unbacked 0 missed 0 drained 0 delivered 0 lap 0 false_lap 0 step -1
    P2-stall D=6 seed=21 READPATH PASS beats 1200/1200 of 1200/1200 overflow 0 flush 0 rewrites 0 unbacked 0 missed 0 drained 0 delivered 0 lap 0 false_lap 0 step -1
    P4-phy-reset D=4 seed=21 READPATH PASS beats 864/864 of 864/864 overflow 0 flush 0 rewrites 0 unbacked 0 missed 0 drained 0 delivered 0 lap 0 false_lap 0 step 725

After the forced overrun every declared overrun has a rewrite behind it, every rewrite of a word popped outside a drain is declared, and the words rewritten during the drain are discarded::

    P4-overrun D=4 seed=21 READPATH PASS beats 648/648 of 648/648 overflow 14 flush 14 rewrites 230 unbacked 0 missed 0 drained 48 delivered 0 lap 0 false_lap 0 step 749
    P4-overrun D=6 seed=21 READPATH PASS beats 648/648 of 648/648 overflow 12 flush 12 rewrites 190 unbacked 0 missed 0 drained 38 delivered 0 lap 1 false_lap 0 step 749

``make readpath`` passed all 80 runs on ``rtl/`` and all 80 with ``READPATH_RTL`` set to the patched files of 3923130 (depths 4 to 10, seeds 11 and 12, tests 0, 1, 2, 3 and 5, with and without wander).
It passed 80 of 80 for b975bbf and ddb4861 as well.

Bench
-----

The stall tolerance of Interface is unchanged at D - 4 ready-low cycles, and beyond it an overrun may or may not happen.
The locked bench expects an overrun at fixed stall lengths of release 1.0, and with six alignment entries the patched design absorbs the shorter of them.
With the bench patch of the earlier pass the stalls run on 3923130 failed with 13 errors, all at these stall lengths::

    BENCH FAIL at 7156185 ps: stall of 5 cycles stops lane 0's pops for 4 cycles at depth 6, but no flush of A
    BENCH FAIL at 7691209 ps: stall of 7 cycles stops subchannel B's pops for 4 cycles at depth 6, but no flush of B
    BENCH FAIL at 33392353 ps: stall of 5 cycles with lanes 0 and 10 alone two cycles early, rck 3 ps after ck_core: FLUSH 00, LANE_OVERFLOW 00000, expected 00401

The lengths that must overrun follow from Specification, sections Buffer residency and Stall tolerance.
A lane whose words wait w cycles for release holds w + 1 words in its six-entry alignment FIFO and has 5 - w spare entries.
After k ready-low cycles its words stay k - (5 - w) cycles longer in the elastic buffer, so a word leaves its entry 2T + φ + (k - 5 + w)T after it was written, with φ > δ > 0.
Its entry is rewritten D·T after the write.
The rewrite therefore comes before the pop at every phase once k - 5 + w ≥ D - 2, that is for k ≥ D + 3 - w.
Release 1.0 had 3 - w spare entries and gave k ≥ D + 1 - w, which are the bench's lengths: D - 1 for lane 0 (w = 2) and D + 1 for subchannel B (w = 0).
The six-entry design needs two cycles more, D + 1 and D + 3.

``eco/tb.patch`` keeps the lap change of the earlier pass and moves these lengths, with their messages and comments, in ``tb/balsamroot_tb.sv`` alone:

======================================================  =====================  =====================
overrun required                                        release 1.0 bench      tb.patch
======================================================  =====================  =====================
flush of A (lane 0 waits two cycles)                    from D - 1             from D + 1
flush of B (no spread)                                  from D + 1             from D + 3
lanes 1 and 19 alone two cycles early                   D - 1                  D + 1
lanes l and l + 10 alone two cycles early, l = 0 to 9   D - 1                  D + 1
stall of D + 2 followed by a one-cycle gap              D + 2                  D + 2, unchanged
======================================================  =====================  =====================

The episode with a gap needs no change, because D + 2 exceeds D + 1 even when the gap returns one cycle of the allowance.
In the lone-lane episodes the other lanes wait no cycle, so at D + 1 they have k - 5 = D - 4, the margin of the tolerance itself, and the bench still requires that exactly the two early lanes overrun.
The sweep of stall lengths still runs from D - 3 to D + 6, and every episode keeps its checks that no word is lost without ``FLUSH`` and that ``FLUSH`` and ``LANE_OVERFLOW`` agree.
The stalls at the tolerance, the random and toggling stalls and the tolerance sweep are unchanged and still expect no overrun.
The patch was made with ``diff -ru`` between a copy of ``tb/`` and the edited copy.

``make -f tb/bench.mk bench`` with the patched RTL of 3923130 and the bench sources patched by the new ``eco/tb.patch`` passed all 12 runs (stalls in 2.8 s).
At depth 6 subchannel A flushed from 6 ready-low cycles and B from 8, one cycle before the lengths that the derivation guarantees::

    [7311361 ps] stall of 6 cycles: FLUSH 01, LANE_OVERFLOW 000ab, LANE_LAP 00000, 300 and 0 words lost
    [7850193 ps] stall of 8 cycles: FLUSH 11, LANE_OVERFLOW fffff, LANE_LAP 00000, 320 and 300 words lost
    [12653985 ps] stall of 7 cycles: FLUSH 11, LANE_OVERFLOW 80002, LANE_LAP fffff, 320 and 320 words lost
    [33298105 ps] stall of 7 cycles: FLUSH 11, LANE_OVERFLOW 00401, LANE_LAP 00000, 310 and 310 words lost

The stalls run with the new patch was seen to fail on 3923130 with a lane receiver that never declares an overrun (``tests/cases/readpath_overrun_never_declared.sed``), with 201 errors, among them::

    BENCH FAIL at 7562689 ps: stall of 7 cycles lost 30 words of subchannel 0 without FLUSH
    BENCH FAIL at 7674073 ps: stall of 7 cycles stops lane 0's pops for 4 cycles at depth 6, but no flush of A

==================  =====================  =============================  =============================  =============================
run                 release 1.0            b975bbf                        ddb4861                        3923130
==================  =====================  =============================  =============================  =============================
review cases        11 of 37 pass          37 of 37 pass                  35 of 37 pass                  37 of 37 pass
make readpath       80 of 80 pass          80 of 80 pass                  80 of 80 pass                  80 of 80 pass
bench, locked       12 of 12 pass (046)    11 of 12, stalls 27 errors     11 of 12, stalls 19 errors     not run
bench, old patch    stalls passes          11 of 12, stalls 13 errors     11 of 12, stalls 14 errors     stalls 13 errors
bench, tb.patch     not run                not run                        not run                        12 of 12 pass
==================  =====================  =============================  =============================  =============================

Runs and limits
---------------

The review cases on 3923130 were also run with seeds 22, 23 and 24, and all 111 runs pass.
Release 1.0 was rerun with seed 21 only.
The new ``eco/tb.patch`` was not run against release 1.0, whose bench is the locked one.
Of the bench build with the old patch on 3923130 only the stalls run counts, because the other runs were started outside the work tree and lacked their reference files.
The rewrite flag still counts a write at the rck edge before the pop's ck_core edge, with no data-path delay from the entry.
The patched design was not synthesized, laid out or checked for equivalence here, and sign-off was not run on it.

Lap alarm lead on lane 15
-------------------------

The mutant check of sign-off on the patched design left one survivor in the lap alarm of lane 15, bit 1 of the wrap-around add of the ``lead`` function stuck at 1.
The stuck bit can only raise a wrapped lead, by two where bit 1 is clear, so it sets ``LANE_LAP`` early and never suppresses it.
At depth 6 it turns a lead of 9 into 11, the one lead that sets the alarm, and in the stalls run lane 15 reached 9 only in episodes where it overran, which the bench allowed.
In the stall sweep with the previous ``eco/tb.patch`` the mutant showed only as one more alarm bit in an episode where every lane overran::

    patched RTL  [8389977 ps] stall of 10 cycles: FLUSH 11, LANE_OVERFLOW fffff, LANE_LAP 000ab, 340 and 280 words lost
    mutant       [8389977 ps] stall of 10 cycles: FLUSH 11, LANE_OVERFLOW fffff, LANE_LAP 080ab, 340 and 280 words lost

The stalls run now adds one burst after the ``rst_core_n`` check of ``LANE_LAP``: D + 10 reads into empty buffers with ``ctl_rd_ready`` held low throughout, after which ``LANE_LAP`` must read zero on every lane.
Each lane pops its first six words into its alignment FIFO as it would without a stall, so until it sees the sixth pop its lead is at most D + 2 (Interface, section Stall tolerance), and after it at most N - 6, which is D + 4.
The mutant was made on a copy of ``build/eco/src/rtl`` with ``tests/cases/lane_lap_lead_bit1_stuck.sed``, which gives the lane receiver a parameter that sets the stuck bit in the lap alarm's lead only, enabled for lane 15 alone.
The bench was built from ``build/eco/src`` after ``make eco_src`` with the new patch (git blob 69697ab, sha256 ba8b9b79), in ``build/mutantwork``:

=========================  ======================  ======================
run                        previous tb.patch       new tb.patch
=========================  ======================  ======================
bench, patched RTL         12 of 12 pass           12 of 12 pass
stalls, mutant of lane 15  pass                    fail, 6 errors
=========================  ======================  ======================

On the patched RTL every lane overruns in the burst and none shows the alarm, and on the mutant lane 15 does::

    [13326097 ps] burst of 16 words with ready low: FLUSH 11, LANE_OVERFLOW fffff, LANE_LAP 00000
    BENCH FAIL at 13326097 ps: burst of 16 words with ready low: LANE_LAP 08000, but no lane can lead by more than D + 4

The other errors follow from the sticky alarm of lane 15, which the lone-lane episodes then see on a lane that did not overrun.
A wrapped lead of 9 needs lane 15's read pointer at 9 of its 12 values when the burst stops its pops, so an earlier change of the stalls run that moves the pointers can hide the mutant again.
Only the stalls run was run on the mutant, and the mutant check of sign-off was not rerun.
