Read path after each reset alone (row F4)
=========================================

The work tree was commit 1811779 with the changes below, on the patched RTL ``build/eco/src/rtl`` (``eco/rtl.patch`` git blob 3923130) and on release 1.0 (``rtl/``).

The read-path testbench now checks, with ``+reset_check=1``, every row of the second table of Interface, section Resets, on every lane after the one reset that the run applies.
F4-core-reset applies ``rst_core_n`` alone and F4-phy-reset ``rst_phy_n`` alone, each for 12 cycles, once with reads returning during the drain and once (``/idle``, ``+reset_idle=1``) after every read was delivered.
Each run first requires at least one lane in each subchannel to hold a write pointer and a read pointer off zero when the reset asserts, so that zeroed and held pointers differ.

================================= =================================================== ======================================================
row                               after ``rst_core_n`` alone                          after ``rst_phy_n`` alone
================================= =================================================== ======================================================
core read and shown pointers      zero on every ck_core edge while low and at the     read pointer at most 2 steps and shown pointer at most
                                  release, and when the idle run's drain ends         1 step a cycle, the shown pointer one step whenever it
                                                                                      trails; equal to the lane's write pointer when the
                                                                                      drain ends
lane write pointer                zero on every rck edge from one edge after the      one step at a time, at most one word written while low
                                  assertion to the release
lane's copies of both pointers    zero within 8 cycles of the assertion, and until    at most 2 steps a sample, equal to their sources when
                                  the release                                         the drain ends
``LANE_LAP``                      clear from the release to the end of the run        the same
``ctl_ready``                     at edge ``DRAIN`` + 3 in the idle run, no earlier   at edge ``DRAIN`` + 4 in the idle run, no earlier with
                                  with reads returning                                reads returning
================================= =================================================== ======================================================

Edge 0 is the first ck_core edge that samples the reset pin high, and ``ctl_ready`` rises at edge N when that edge loads it high.

Results
-------

All 64 runs pass on release 1.1 (depths 4, 6, 8 and 10, seeds 21 to 24).
The seed moves the reset only within a cycle, so the cycles and edges are the same for every seed::

    F4-core-reset/idle D=6 seed=21 READPATH PASS rst_core_n idle, low from cycle 787 to 799, ... copies at zero within 4.0 cycles, drains ended 866 and 866 with pointers and copies equal on 20 lanes (lane 0 at 0), ctl_ready rose at edge 67 (DRAIN + 3 = 67), lap after release 0, row errors 0
    F4-phy-reset/idle D=6 seed=21 READPATH PASS rst_phy_n idle, low from cycle 787 to 799, ... write pointer moved by up to 0 words while low, drains ended 867 and 867 with pointers and copies equal on 20 lanes (lane 0 at 1), ctl_ready rose at edge 68 (DRAIN + 4 = 68), lap after release 0, row errors 0
    F4-phy-reset D=6 seed=21 READPATH PASS rst_phy_n reads returning, ... write pointer moved by up to 1 words while low, drains ended 835 and 834 ..., ctl_ready rose at edge 126 (DRAIN + 4 = 68)

The lanes' copies reached zero 3.4 to 4.4 cycles after ``rst_core_n`` asserted.
Release 1.0 passes 48 of the 64 runs and fails all four at depth 4 on ``LANE_LAP`` alone, with lane 3 raising the alarm at a lead of 5 after the release, as it does before the reset (fault P3)::

    ERROR 726: reset row "LANE_LAP" after rst_core_n alone: lane 3 set 17 cycles after the release, its alarm set by a lead of 5 (write copy 5, read copy 0)

``make readpath_review_reset_case`` applies ``tests/cases/readpath_phy_reset_zeroes_pointer.sed``, under which ``rst_phy_n`` zeroes the lane's write pointer, and both F4-phy-reset runs fail at every depth on the row of the lane write pointer::

    ERROR 697: reset row "lane write pointer" after rst_phy_n alone: lane 0 moved from 1 to 0 in one rck cycle

Two further mutants were run once at depth 6 and not kept: a drain counter loaded with ``DRAIN`` + 1 failed F4-core-reset/idle at edge 68, and a shown pointer that no reset clears failed both F4-core-reset runs.
``make readpath_review`` passes 120 of 120 runs on release 1.1 with seed 21, and the 104 earlier result lines are unchanged.

Not covered: one reset length (12 cycles) and one ``DRAIN`` (64); with reads returning only a lower bound on the ``ctl_ready`` edge; under ``rst_phy_n`` no time limit on the copies, only their steps and their final values; the copies are sampled once a cycle, so their times can read up to a cycle late.
