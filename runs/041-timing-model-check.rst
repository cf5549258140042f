Timing model check against the flat layout
==========================================

The hand-off Liberty views of ``func`` were timed inside a wrapper netlist with the stand-alone hand-off SDC of ``func`` and compared, port group by port group, with the flat layout's slacks in the whole sign-off run 038 (``timing/func/SS`` and ``timing/func/FF``).
``make model_check`` runs the comparison at SS and FF, one timer session a corner, and fails when a group's worst setup or hold slack differs by more than 5 ps, when a group is missing on either side, or when a file is missing or a line cannot be read.
The groups are the inputs of each lane (``lane<i>_dq`` and ``lane<i>_vld`` against ``rck<i>``), the ``phy_`` outputs, and the ``ctl_`` inputs and outputs against ck_core.

The layout is that of runs 035 and 038, with sign-off's netlist, DEF and parasitics.
Its committed views had been removed with the rebuild of the layout, so the func views were the ones written for the first version of this check from the same layout and sign-off's parasitics, and the hand-off SDCs were written afresh by ``flow/handoff_sdc.tcl`` from sign-off's DEF and SPEF.
All sessions ran in build folder ``model_check2``.

Causes and fixes
----------------

Reference arrival in shift
~~~~~~~~~~~~~~~~~~~~~~~~~~

The hand-off SDC replaces the constraints' mean-arrival helper by one register clock pin near the tree's mean.
In shift its mean read 15.0 ps low at SS and 5.6 ps low at FF against sign-off's.
The timer passes no clock edge through a clock gate whose test enable is held at 1, and ``constraints/shift.sdc`` holds ``scan_en`` at 1, so the 6,400 registers behind the lane and alignment entry gates had no arrival and dropped out of the mean.
Sign-off times them.

``flow/handoff_sdc.tcl`` now takes the means with ``scan_en`` free, which changes no clock path, and picks the register nearest them at both corners among those that still receive a rising edge with ``scan_en`` held.
The reference therefore stays clocked in any timer that reads the SDC as shipped.
The SDC states the mean and the reference pin's early and late arrival at each corner, and in shift also the count of registers left without a clock with ``scan_en`` held::

    hand-off sdc: shift ck_scan slow mean 442.690 ps, reference u_edge_finder.g_dq[31].best_left[2]$_DFFE_PP_/CLK early 412.048 late 474.335 ps (u_write_path.phy_wr_data[436]$_DFF_P_/CLK with scan_en held)
    hand-off sdc: shift registers without a clock: 6400 with scan_en at 1, none with it free

=====  ======  ============  ============  ============  ====================
mode   corner  sign-off, ps  before, ps    after, ps     reference pin, ps
=====  ======  ============  ============  ============  ====================
func   SS      269.5         269.5         269.5         269.6 (248.8, 290.3)
func   FF      186.1         186.1         186.1         186.1 (172.7, 199.4)
shift  SS      442.7         427.7         442.7         443.2 (412.0, 474.3)
shift  FF      303.1         297.5         303.1         302.7 (282.6, 322.8)
=====  ======  ============  ============  ============  ====================

The first three columns are mean arrivals over the registers.
The last is the midpoint of the chosen pin's early and late arrival, with both in parentheses.
Sign-off chooses a pin at each corner alone, while the hand-off SDC needs one for both, and its midpoint lies within 0.5 ps of sign-off's mean in every mode and corner.

The shipped shift SDC keeps ``scan_en`` at 1, because that case is what makes every scan flop shift, and freeing it would time the functional data inputs of all scan flops on ck_scan as a capture mode.
A timer that treats the clock gates as this one does leaves the 6,400 registers without a clock in shift.
Their shift paths were timed in sign-off.
The views check now counts them in each session and fails unless the count equals the one that the SDC states.
On the rebuilt layout, whose views were written into the same build folder by the commands of the view rules, it passed with::

    func_slow: 0 of 22778 registers without a clock, 0 stated by the SDC
    shift_slow: 6400 of 22778 registers without a clock, 6400 stated by the SDC
    PASS views check: 4 sessions, the Liberty views and the LEF

With ``tests/cases/views_sdc_untimed_count.sed`` as ``VIEW_CHECK_EDIT``, which sets the stated count to 0, it failed::

    FAIL shift_slow: 6400 registers without a clock, the SDC states 0
    FAIL views check: 4 sessions, the Liberty views and the LEF

The rebuilt layout's means are 256.3 and 177.7 ps for ck_core and 427.1 and 292.2 ps for ck_scan at SS and FF, with no sign-off run yet to compare them with.

Port delays in the wrapper
~~~~~~~~~~~~~~~~~~~~~~~~~~

The hand-off SDC counts the controller and phy port delays from a register clock pin inside the block, which the wrapper does not have.
The flat timer takes that pin's late arrival for every ``-max`` delay and its early arrival for every ``-min`` delay, inputs and outputs alike, as the flat reports show::

    952.00  952.00   clock ck_core (rise edge)
    ...
      0.87 1242.28 ^ u_deskew.release_wait[49]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    -30.00 1212.28   clock uncertainty
      0.00 1212.28   clock reconvergence pessimism
   -430.00  782.28   output external delay

The wrapper therefore drops each ``-reference_pin`` and moves the delay onto the view's clock pin by the late or early arrival that the SDC states for its corner.
The hand-off SDC gives this rule in its comments beside the figures, for a chip team that times the views with it.
The view's ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs cannot stand in for these figures, because they give the earliest and latest sinks of the whole tree (229 and 304 ps at SS at the smallest slew), not the reference register.
The ``.arrival`` files of the first version are dropped.
That version had taken the early arrival for output setup and the late arrival for output hold, which made the outputs too pessimistic by the reference pin's spread between early and late arrival (41.5 ps at SS and 26.7 ps at FF for the present pin).

Derate of the view
~~~~~~~~~~~~~~~~~~

The first version kept the constraints' derate off the view's instance, on the reading that the view's arcs already carry the 5% derate.
With the reference corrected, that wrapper read the outputs 27.5 to 28.6 ps optimistic in setup and 19.8 ps in hold at SS.
For ``ctl_pkt_out_valid`` the view's clock-to-output arc is 558.5 ps against a flat arrival of 585.8 ps from the clock pin, which is 1.05 times the arc.
For ``phy_wr_data[62]`` at hold it is 390.6 ps against 370.9 ps, 0.95 times the arc.
The clock-to-output arcs thus carry no derate, and the wrapper now leaves the constraints' derate on the view's instance as on any cell.
A chip-level run with the views must likewise derate the view's instance as it derates its own cells.
The setup and hold arcs agree with flat timing without it, and the constraints derate no timing checks.

Reconvergence pessimism
~~~~~~~~~~~~~~~~~~~~~~~

The 10 to 22 ps left at the outputs had been put down to a reconvergence credit between the launching register and the reference register, which a view cannot take.
The flat layout was timed once by hand in sta with sign-off's netlist and SPEF and the hand-off func SDC, with ``sta_crpr_enabled`` at 1 and at 0, over all 2,902 output checks at each corner.
The slacks were the same to the last digit at both corners, and the worst full paths show ``clock reconvergence pessimism 0.00``, because the launch and the reference are taken on the same side.
The credit is 0 ps for every output group, so the view is not pessimistic by any such amount at chip level.
The difference came from the reference mapping and the derate above.

Parasitics
~~~~~~~~~~

The views read OpenROAD's extraction of the final DEF, which equals sign-off's SPEF, and not the router's own extraction.
With the router's extraction three lanes had differed by 6 to 8 ps at SS.

Results
-------

Before is the first version of the check (wrapper with its ``.arrival`` files and without the derate on the view), after is the present one.
Slacks and differences (view minus flat) are in ps.

==============  ======  ========  ========  ========  ========  ========  ========  ========  ========
group           check   SS flat   SS view   diff      before    FF flat   FF view   diff      before
==============  ======  ========  ========  ========  ========  ========  ========  ========  ========
lane0 inputs    setup   331.9     331.9     -0.0      -0.0      464.9     464.9     -0.0      -0.0
lane0 inputs    hold    188.6     188.6     -0.0      -0.0      141.0     141.0     +0.0      +0.0
lane1 inputs    setup   297.5     297.5     -0.0      -0.0      451.3     451.3     -0.0      -0.0
lane1 inputs    hold    185.0     185.2     +0.2      +0.2      143.5     143.5     +0.0      +0.0
lane2 inputs    setup   349.0     349.0     -0.0      -0.0      465.7     465.6     -0.1      -0.1
lane2 inputs    hold    167.6     168.4     +0.9      +0.9      123.5     125.2     +1.7      +1.7
lane3 inputs    setup   389.4     388.0     -1.5      -1.5      485.2     483.9     -1.4      -1.4
lane3 inputs    hold    152.4     153.6     +1.2      +1.2      118.4     119.9     +1.5      +1.5
lane4 inputs    setup   404.2     404.2     +0.0      +0.0      496.1     496.1     -0.0      -0.0
lane4 inputs    hold    146.9     147.1     +0.2      +0.2      114.8     114.9     +0.1      +0.1
lane5 inputs    setup   398.9     398.9     +0.0      +0.0      493.0     492.9     -0.0      -0.0
lane5 inputs    hold    149.8     150.0     +0.3      +0.3      116.4     116.6     +0.2      +0.2
lane6 inputs    setup   357.2     357.1     -0.0      -0.0      475.0     475.0     -0.0      -0.0
lane6 inputs    hold    158.5     159.2     +0.7      +0.7      120.7     122.0     +1.3      +1.3
lane7 inputs    setup   347.9     347.8     -0.1      -0.1      472.4     472.3     -0.0      -0.0
lane7 inputs    hold    159.2     160.2     +1.0      +1.0      118.8     120.2     +1.4      +1.4
lane8 inputs    setup   388.5     388.4     -0.1      -0.1      478.9     478.9     -0.0      -0.0
lane8 inputs    hold    156.5     156.6     +0.1      +0.1      132.3     132.3     -0.0      -0.0
lane9 inputs    setup   380.3     380.3     -0.0      -0.0      480.0     479.9     -0.1      -0.1
lane9 inputs    hold    167.8     167.9     +0.1      +0.1      133.5     133.6     +0.1      +0.1
lane10 inputs   setup   314.3     314.2     -0.1      -0.1      455.0     455.0     -0.1      -0.1
lane10 inputs   hold    183.2     183.3     +0.2      +0.2      137.3     137.3     +0.0      +0.0
lane11 inputs   setup   348.7     348.7     -0.0      -0.0      469.4     469.3     -0.0      -0.0
lane11 inputs   hold    167.7     168.8     +1.1      +1.1      138.4     138.5     +0.1      +0.1
lane12 inputs   setup   408.0     407.8     -0.2      -0.2      489.1     488.7     -0.4      -0.4
lane12 inputs   hold    150.3     150.5     +0.3      +0.3      127.8     127.9     +0.1      +0.1
lane13 inputs   setup   381.2     381.2     -0.1      -0.1      481.1     481.1     -0.0      -0.0
lane13 inputs   hold    160.2     160.6     +0.3      +0.3      127.4     127.5     +0.1      +0.1
lane14 inputs   setup   393.7     393.6     -0.0      -0.0      490.6     490.6     -0.1      -0.1
lane14 inputs   hold    136.2     137.5     +1.2      +1.2      110.5     111.9     +1.4      +1.4
lane15 inputs   setup   379.0     378.9     -0.1      -0.1      487.0     486.9     -0.1      -0.1
lane15 inputs   hold    140.1     143.6     +3.5      +3.5      111.3     115.2     +4.0      +4.0
lane16 inputs   setup   356.1     356.1     +0.0      +0.0      476.0     476.0     -0.0      -0.0
lane16 inputs   hold    179.3     179.6     +0.2      +0.2      135.8     136.0     +0.2      +0.2
lane17 inputs   setup   356.0     355.9     -0.1      -0.1      474.6     474.4     -0.2      -0.2
lane17 inputs   hold    166.6     167.3     +0.6      +0.6      123.7     124.4     +0.7      +0.7
lane18 inputs   setup   360.8     360.8     -0.1      -0.1      472.6     472.6     -0.1      -0.1
lane18 inputs   hold    166.8     167.7     +1.0      +1.0      124.2     125.2     +1.0      +1.0
lane19 inputs   setup   375.4     373.9     -1.6      -1.6      481.2     479.6     -1.5      -1.5
lane19 inputs   hold    162.8     164.2     +1.4      +1.4      124.2     125.7     +1.5      +1.5
phy outputs     setup   230.7     230.7     +0.0      -9.9      399.7     400.0     +0.3      -13.4
phy outputs     hold    114.2     114.5     +0.3      -22.1     49.0      49.3      +0.3      -9.9
ctl inputs      setup   78.4      77.9      -0.4      -1.3      250.7     250.3     -0.4      +3.7
ctl inputs      hold    73.6      71.5      -2.1      +0.4      22.1      21.8      -0.3      -3.6
ctl outputs     setup   193.5     193.1     -0.4      -11.0     344.6     344.5     -0.1      -13.5
ctl outputs     hold    114.5     114.8     +0.3      -22.1     50.5      50.7      +0.2      -9.9
==============  ======  ========  ========  ========  ========  ========  ========  ========  ========

Every comparison passes at both corners (0 of 46 failed at SS and at FF), the outputs within 0.4 ps.
The controller input groups moved by up to 4 ps against the first version because the two versions counted from different reference registers.
The flat side counts from sign-off's own pin at each corner, whose early and late arrivals were not read, so part of the 2.1 ps of ``ctl inputs`` hold at SS may come from the choice of pin.
The largest lane difference is 4.0 ps of hold on ``lane15_dq[5]`` at FF.

Sign-off keeps one path per endpoint, so a port whose endpoints all have a worse path from elsewhere has no flat figure.
Such ports (for example ``lane1_vld``, whose capture flop reads the reset synchronizer at 86.6 ps of hold at FF, and ``ctl_pkt_in_valid`` in setup at SS) are left out on both sides and listed by the check.

Failing inputs
--------------

``tests/cases/model_view_arc_removed.py`` copies the slow view without the setup arc of ``ctl_rd_ready``, and ``make model_check_case`` requires the check to fail on it::

    ctl inputs     setup       78.4     108.9     30.5  ctl_rd_ready, ctl_cmd_ready FAIL
    SS balsamroot_func_slow_arc_removed.lib: 1 of 46 comparisons failed, tolerance 5.0 ps

``make model_check`` also failed with a hand-off SDC whose reference arrival lines were removed, with a missing SDC, and with a missing sign-off folder.

Not compared
------------

The ``shift`` mode and its views, the TT corner, the reset and scan ports, recovery and removal, and minimum pulse width were not compared.
The Liberty views of the rebuilt layout were not compared with its flat timing, because no sign-off run of that layout existed yet.
Its wrapper session ran without an error.
The hold and setup arcs of the views were not compared with a derate of timing checks applied.

The layout of run 044
---------------------

``make views`` rebuilt every view on the layout of run 044 in 8.5 minutes (4 jobs), and ``make views_check`` passed.
``make model_check`` against the whole sign-off run 045 passed all 46 comparisons at both corners, the largest difference 3.3 ps (hold of ``lane15_vld`` at SS) and 2.9 ps at FF:

==============  ======  ========  ========  ========  ========
group           check   SS flat   SS view   FF flat   FF view
==============  ======  ========  ========  ========  ========
lane inputs     setup   241.1     (all      436.1     (all
(worst lane)                      within             within
lane inputs     hold    139.8     3.3 ps)   119.3     2.9 ps)
phy outputs     setup   234.5     235.4     398.6     399.4
phy outputs     hold    118.4     119.2     51.3      51.9
ctl inputs      setup   113.0     112.1     253.2     252.5
ctl inputs      hold    69.9      70.0      19.2      18.7
ctl outputs     setup   157.7     158.4     326.8     327.4
ctl outputs     hold    111.0     111.7     49.9      50.5
==============  ======  ========  ========  ========  ========

On this layout the failing case with the setup arc of ``ctl_rd_ready`` removed no longer failed by its group, because ``ctl_cmd_ready`` comes within 3.7 ps of it at SS.
The check now also fails on every port that the flat report times and the view leaves without a path, and the case fails on that line::

    ctl_rd_ready setup: timed in the flat report, no path in the model FAIL
