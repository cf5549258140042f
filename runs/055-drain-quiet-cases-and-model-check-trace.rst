Read-path cases for row F8, reset cases at every depth, and the model check's miss traced
=========================================================================================

The work tree was commit c9c276d with the changes below, the patched RTL ``build/eco/src/rtl`` of ``eco/rtl.patch`` (git blob 3923130), and the ECO layout, views and sign-off timing of run 053.

Quiet cycles at the end of a drain (row F8)
-------------------------------------------

Two read-path cases were added to ``make readpath_review``.
Each runs one stream of 120 beats with D + 6 ready-low cycles from cycle 100 (``+overrun_stall=6``), so that the overrun's drain covers the last writes of the stream with a backlog in every lane, and the next stream is issued once ``ctl_ready`` rises.
F8-quiet uses ``DRAIN`` 4, as in the row, and F8-quiet-drain2 uses ``DRAIN`` 2.
A run passes when an overrun was declared, each subchannel's drain ends and ``ctl_ready`` rises, no beat of the first stream is delivered after the drain, every beat of the next stream is delivered, and the case reached its condition (the last write falls inside the drain, with more than ``DRAIN`` + 1 words held at the last new word).
That last check was seen to fail with a stall of D + 4, which leaves 4 words held at depths 4 and 6.

================= ====== ============ =========== ======================== =================== ============
case              depth  drain        last write  last new word, words     ``ctl_ready`` rose  release 1.0
                                                  held per lane
================= ====== ============ =========== ======================== =================== ============
F8-quiet          6      131 to 177   161         163, 8                   178                 fail
F8-quiet          8      133 to 179   161         163, 10                  180                 fail
F8-quiet          10     135 to 181   161         163, 12                  182                 fail
F8-quiet-drain2   6      129 to 173   159         161, 8                   174                 fail
F8-quiet-drain2   8      131 to 175   159         161, 10                  176                 fail
F8-quiet-drain2   10     133 to 177   159         161, 12                  178                 fail
================= ====== ============ =========== ======================== =================== ============

All six pass on release 1.1 with seeds 21 to 24, with identical lines, since the case has fixed phases and no wander: 480 beats of the next stream from tag 120, no earlier beat after the drain, no missed or unbacked overrun, no false lap alarm.
On release 1.0 every run fails with 24 overruns declared without a rewrite behind them (the fault P4), while the F8 checks themselves pass.

``make readpath_review_quiet_case`` copies the patched RTL and applies ``tests/cases/readpath_drain_ends_early.sed``, under which a drain counts a cycle quiet when no lane shows a new word, the reading of the row.
It failed five of the six runs::

    F8-quiet D=6 seed=21 READPATH PASS
    F8-quiet D=8 seed=21 READPATH FAIL 4 errors
    F8-quiet D=10 seed=21 READPATH FAIL 12 errors
    F8-quiet-drain2 D=6 seed=21 READPATH FAIL 4 errors
    F8-quiet-drain2 D=8 seed=21 READPATH FAIL 12 errors
    F8-quiet-drain2 D=10 seed=21 READPATH FAIL 20 errors
    ERROR 176: sub 0 delivered beat 119 of the earlier stream after its drain ended at 172

At depth 6 with ``DRAIN`` 4 the mutant passes, because while a lane shows more than D words the lead test declares an overrun each cycle and restarts the drain, which stops at about D - 2 shown words, and five quiet cycles then outlast them.
The row's reading does harm only with ``DRAIN`` below about D - 3, which is why the second case exists.
Both cases set ``DRAIN`` below the read latency that Interface requires, and no read is in flight when the drain ends.
They are not run at depth 4: there the stall leaves 2D words unread in lanes 0 and 10, which their pointers show as none, the drain ends with the testbench's word count 2D behind, and every later write of those lanes is reported as an undeclared rewrite::

    REVIEW depth 4 test 6 seed 21: beats 600/600 of 600/600 overflow 39 flush 39 rewrites 1680 unbacked 0 missed 114 drained 26 delivered 0 lap 0 false_lap 0 step -1 moved 0

The mutant leaves only beat 119 behind at depth 6, where the row describes beats 118 and 119, and the checks that a drain ends and that ``ctl_ready`` rises were not seen to fail.

Reset and overrun cases at more depths (rows F4 and F5)
-------------------------------------------------------

P4-phy-reset and P4-core-reset now run at depths 4 to 10, and P4-overrun at 4, 6 and 8.
Both reset cases pass at depths 8 and 10 on release 1.1 and on release 1.0, with no overrun and no lap alarm.
P4-overrun passes at depth 8 on release 1.1 and fails on release 1.0 with 24 unbacked overruns.
At depth 10 it fails on release 1.1 with ``ERROR lane 3 was not stepped during a drain``, because no drain shows lane 3 one word at a time for the four cycles that the step waits for, so it is not run there.

With the new cases ``make readpath_review`` passes 104 of 104 runs on the patched RTL and 45 of 104 on release 1.0 (seed 21), and the P1 to P4 cases alone 42 of 42 and 15 of 42.

Model check
-----------

The model check's one miss, the hold of ``lane15_vld`` in ``shift`` at FF (20.1 ps flat and 25.2 ps in the view, run 053), was traced with ``make model_check_port`` (``flow/port_hold.tcl``).
It times the port in two flat sessions at FF with the hand-off SDC, whose port delays are counted from the clock's edge there, because a search behind a reference pin takes many minutes, and reports the reference pins' early arrivals separately::

    lane15_vld from the driving cell                        slack -256.66 ps from the clock's edge
    u_comparator.g_dq[52].state[3]$_DFF_P_/CLK           277.91 ps   the hand-off SDC's pin, both corners
    u_edge_finder.g_dq[34].run_length[1]$_DFFE_PP_/CLK   276.75 ps   sign-off's pin at FF

The flat slack is thus 20.09 ps against sign-off's pin, as sign-off reported, and 21.25 ps against the hand-off SDC's.
With ideal ramps at the port and at ``ck_scan`` the flat path gives the view's hold table to within 0.05 ps:

=========================== ========== ==========
clock ramp, data ramp (ps)  flat (ps)  view (ps)
=========================== ========== ==========
10, 40                      252.65     252.61
20, 40                      253.90     253.86
10, 0                       260.81     260.76
=========================== ========== ==========

The view is right for the ramps that it was written for, and the 5.1 ps lie outside its table:

=============================================================== =====
cause                                                           ps
=============================================================== =====
the hand-off SDC's reference pin, 1.16 ps later at FF            1.2
the driving cell into the lumped 13.4 fF pin, data side          3.7
the driving cell into the lumped ``ck_scan`` pin, clock side     0.3
view less flat                                                   5.1
=============================================================== =====

In the wrapper the driving cell takes 16.3 ps into the view's lumped pin capacitance, where in the layout it takes 19.9 ps into the routed net, and the signal reaches the capture register at 106.35 ps.
``lane15_vld`` has the largest pin capacitance of any lane input in the view (13.4 fF, 11.9 fF for the next), from a long net between its pin and its input buffer, so its difference is the largest.
The model check compares the views with their hand-off SDC against sign-off's flat timing, and so counts the reference pin's part as well; it was left so, because a chip-level run with the views sees both parts.
The row in ``signoff/pending`` stands, and the integration notes ask for 6 ps of hold margin on the lane inputs timed with the views.
The layout and the views were not changed.
