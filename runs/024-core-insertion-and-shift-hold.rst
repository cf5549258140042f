Core clock insertion and shift hold
===================================

On run 019 the ck_core tree reached 356 to 422 ps at SS after extraction, against
a cap of 350 ps. The clock path to the latest register shows where the time went::

    u_core_clock_mux.u_select/Y (AO22x2_ASAP7_75t_R)    40.7    66.7
    trunk_root/Y (BUFx16f_ASAP7_75t_SL)                  24.0    91.2
    trunk_half_1/Y (BUFx16f_ASAP7_75t_SL)  (wire 39.9)   76.6   167.7
    trunk_delay_7_0 .. trunk_delay_7_4 (BUFx4)          121.7   289.4
    trunk_tap_7/Y (BUFx12f_ASAP7_75t_SL)                 20.6   310.0
    four tree levels                                    104.2   414.2

The latest registers were not on a gated tap but on a padded one. The padding
was sized at the tree step with 20 ps a buffer, where a BUFx4 gives 22 to 24 ps
after extraction, and the estimate there puts the gated taps about 55 ps later
than extraction does. So the padded taps came out about 50 ps later than the
gated taps they were meant to match. The gated branch itself was tap, two tree
levels, the deskew entry gate (ICGx4, 42 ps) and two more levels.

Run 024 makes the core test clock mux and the 80 deskew entry gates the SLVT
flavour, counts 23 ps a delay buffer, and pads each shallow tap to 20 ps short
of the deepest instead of level with it. The skew budget allows that, because
the earliest registers are the ungated ones on the gated taps. Two other ideas
were worse at the tree step and were dropped: the deskew gates driving their 32
registers with no tree (deepest tap 537 ps, run 020), and BUFx24 trunk buffers
with the gated trees clustered by 32 (deepest tap 420 against 410 ps, run 025).

Shift hold is now repaired in the post-tree hook. After the func repair, the
shift constraints are read in place of func, hold is repaired at the scan
inputs, and func is read again into a mode of its own, with its corners defined
before its constraints so that the port budgets see the tree. Reading func before
its corners existed left every port budget at the ideal clock (func setup
-217 ps, runs 022 and 023), and a second mode beside func read shift at -600 ps
and did not converge (run 021). With scan inputs alone the pass added 22 buffers.

=========================  ============  ============
final layout, extracted    run 019       run 024
=========================  ============  ============
ck_core insertion (SS)     422.2 ps      372.6 ps
ck_core skew (SS)          66.2 ps       58.8 ps
lane insertion             159-225 ps    158-230 ps
lane skew                  5.7-19.3 ps   4.6-16.3 ps
func setup SS / FF         (sign-off)    +87.0 / +260.7 ps
func hold SS / FF          (sign-off)    +25.2 / +9.5 ps
shift hold SS              -134.3 (018)  -89.8 ps, 569 ends
shift hold FF              575 ends      -44.2 ps, 664 ends
=========================  ============  ============

The figures for run 024 are the flow's own STA on the final database and SPEF,
one corner a session and one mode at a time, not sign-off. The shift misses
left are at data pins, not scan inputs: 493 lane capture registers fed from the
lane ports (up to -34 ps) and 64 first stages of the read pointer synchronizers
(up to -90 ps), for example::

    g_lane[1].u_lane_receiver.u_read_sync.stage1[3]$_DFF_P_/D   -89.79 (VIOLATED)
    g_lane[8].u_lane_receiver.capture_data[5]$_DFF_P_/D        -33.57 (VIOLATED)

The insertion is still 23 ps over its cap, on the gated taps (3, 5 and 6), and
the routed layout passed detailed routing with no violations.
