Design review
=============

The plan of Balsamroot-TRN was reviewed before design work by reviewers who had only the requirements and the plan.
They worked concrete cases through it and reported the faults that they could show, each with its failing case.
Findings R1 to R11 come from the first review.
Findings S1 to S5 come from a second review of the plan as fixed.
Every fix is part of Specification and Interface.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - At depth 4, with offsets at their reset value 0 and lane 0 two cycles ahead of lane 9, lane 0's word k waits in the elastic buffer until 4T + φ after it was written, but word k + 4 rewrites its entry at 4T. Five words need four entries.
     - high
     - Each word is popped as soon as it is visible into a four-entry alignment FIFO in the deskew unit, two words in one cycle after a lane's phase drifts through its sampling point. The elastic buffer then holds a word at most 2T + φ, and depth 4 suffices at full rate.
     - bench run spread (two cycles of spread, untrained offsets) at depth 6, and the read-path regression at depths 4 to 10 with drifting phases (run 039)
   * - R2
     - A full test on the writer's side counts 5 or 6 words outstanding at full rate, because of the pop and the read pointer's return trip, while only 3 are held. At depth 4 it drops one word in five, and a higher threshold lets the writer overwrite unread words.
     - high
     - The writer never tests for full. Overrun is found on the core side from the synchronized write pointer, and the lane keeps only a sticky lap alarm.
     - bench run workload (no overflow status at full rate), bench run stalls (overrun beyond the tolerance)
   * - R3
     - A ready stall longer than the buffers can absorb drops a word on one lane and not on its neighbour, depending on phase. Every later release pairs word k + 1 of that lane with word k of the others, all ten lanes are present, and no slip is reported.
     - high
     - Interface states the ready-low cycles tolerated at each depth (D - 4 at the least, with two cycles of spread). An overrun sets the lane's sticky overflow status and flushes its whole subchannel, with a subchannel status bit.
     - bench run stalls (stalls inside the tolerance lose nothing, stalls beyond it give a flush, its status and realigned data)
   * - R4
     - ``rst_phy_n`` in mid-traffic zeroes a live Gray write pointer (1101 to 0011 at depth 6), so the core's synchronizer can take a code outside the sequence and pop stale entries as valid. A lane with offset 2 also leaves reset with words still in deskew and comes back misaligned.
     - high
     - ``rst_phy_n`` freezes the write pointer. The core drains and discards the buffer and clears the subchannel's alignment FIFOs and release state, and the lane resumes from its frozen pointer. ``rst_core_n`` resets both sides while neither samples the other. The minimum reset lengths are derived from this.
     - bench runs resets, phases and powerup (``rst_phy_n`` alone in mid-traffic at minimum length and in each phase step of a transfer, ``rst_core_n`` alone, both from a random start state), and the read-path regression, which checks that every Gray code changes one bit a step
   * - R5
     - A fixed latency of seven cycles cannot hold across a free-running crossing. With rck 500 ps after ck_core the word leaves six core edges after capture, and after drifting to 850 ps it leaves after seven. A lane that drifts through the sampling point delays the release and sets slip in normal operation.
     - medium
     - Latency is 6T + φ plus the offset from the launching rck edge, a one-cycle window set by phase, and the valid/ready link needs no fixed latency. Slip is set only for a lane more than one cycle late.
     - window check of every word in every bench run, with rck phases drifting through the sampling point in bench runs spread and phases
   * - R6
     - ``ctl_wr_valid`` and the lane valids have no ready, so a write sent during ``rst_core_n`` or its release is lost unnoticed, although no port may accept a transfer while the logic behind it is in reset.
     - medium
     - A new output ``ctl_ready`` is low from either reset's assertion until every unit has left reset and drained. The controller sends write data and issues reads only while it is high.
     - bench runs resets and powerup (``ctl_ready`` checked, no transfer taken while it is low, an access in the first cycle after it rises)
   * - R7
     - Stepping DFE between back-to-back sweeps overwrites the edge tables before they can be read, because the tables are indexed by Vref only.
     - medium
     - The sequencer stops in DONE after each sweep and starts the next DFE setting only on a packet command.
     - bench run sweep over two DFE settings with a table readout between them
   * - R8
     - With only a registered ``ctl_rd_ready`` the output register loads a new beat in the cycle after ready fell, so the beat that was not accepted is lost or reordered.
     - low
     - ``ctl_rd_ready`` holds the output register directly from its pin through a local tree, and a registered copy stalls the release. The two-entry skid buffer takes the two beats in flight.
     - bench run stalls (ready toggling every cycle and in random patterns)
   * - R9
     - A middle band of 84 um equals the map height and leaves no room for halos above and below, and the south band needs about 10 um for its 170 um2 per lane column.
     - medium
     - The height is set by the maps, their halos and the south band, about 104 to 108 um. North-side registers use the channels and the space above the edge tables. The outline is fixed from the synthesized area at RTL freeze.
     - floorplan flow run and the floorplan check in CI (halos, bands, utilization)
   * - R10
     - Choosing the depth only to reach 50,000 instances could add logic for size alone.
     - low
     - Every depth from 4 to 10 is functional, and a deeper buffer buys stall tolerance, which Interface states per depth. The depth is chosen in that range at the first synthesis.
     - depth trial (71,206 to 80,132 cells at depths 4 to 10, all far above the estimate) and the read-path regression; depth 6 is kept because depth 4 has no tolerance left for phase drift
   * - R11
     - The ck_core insertion over the 600 um strip is estimated at about 360 ps against the 350 ps cap.
     - risk
     - A designed trunk (spine on M6 and M7 with double-width rules, one tap per lane pair) is tried on the first placed design.
     - clock-tree runs 002 to 032 with the project's skew and insertion script; the designed trunk reached 366 ps in run 028 and 325 ps in run 032, once the core pin drove the test clock mux without a buffer
   * - S1
     - At D = 6 a 5-cycle stall lets word n + 6 overwrite word n's entry before it is read, while the visible lead of the synchronized write pointer stays at 6. A test of lead > D alone misses an overrun of one or two cycles.
     - high
     - Three cycles after each pop of pointer p, the core also compares p with the synchronized write pointer and declares an overrun when it leads p by more than D.
     - bench run stalls (ready-low lengths from D - 3 to D + 6 at depth 6; every overrun declared and no rewritten word delivered)
   * - S2
     - A reset that ends while reads issued before it are still returning leaves the lanes one word apart, because some lanes take the last words before they leave reset and others after.
     - high
     - After each reset the core drains every subchannel until no lane has shown a word for ``DRAIN`` cycles, with ``ctl_ready`` low.
     - bench runs resets and phases (back-to-back reads in flight at the end of each reset)
   * - S3
     - A lane reset or an overrun flush during a sweep leaves the step waiting for reads that never return, or records a pass from counts that missed words.
     - medium
     - The sweep aborts to DONE with error code 2 (lane reset) or 3 (flush) and discards the step's counts.
     - bench run faults (``rst_phy_n`` and a forced overrun during a sweep end in DONE with codes 2 and 3)
   * - S4
     - A flush at the next gap discards different words on different lanes when the spread between the lanes is larger than the gap, so the lanes restart out of step.
     - high
     - The flush drains until all ten lanes of the subchannel have been quiet for ``DRAIN`` cycles and then restarts them together.
     - bench run stalls (lane 9 two cycles behind lane 0, a one-cycle gap placed 0 to 5 cycles after the overrun)
   * - S5
     - ``rst_core_n`` pulsed alone after two words of a four-word request leaves the controller holding word 3 valid, and the reset port takes it as a header, so payload data can write a register or start a sweep.
     - high
     - Both links start again from a header whenever ``ctl_ready`` falls, and ``ctl_pkt_in_ready`` and ``ctl_pkt_out_valid`` stay low until it rises. An unfinished packet is abandoned on both sides.
     - bench run resets (``rst_core_n`` and ``rst_phy_n`` in mid-request and mid-response, and a request whose last word meets the fall of ``ctl_ready``)

Review of the two-word pop
--------------------------

The two-word pop and the waited-pop check changed the read path after RTL freeze (Specification, section Release notes, commit 07fa7c1).
They were reviewed after release 1.0 in the same way as the plan, by one reviewer with the requirements, the specification's sections Read return, Buffer residency, Stall tolerance and Overrun and flush, and Interface, section Read return.
The reviewer worked cases through a cycle model of one and three lanes and found the faults P1 to P4, which release 1.1 fixes.
The same review found that a word popped in the first cycle that shows it leaves its entry at least 302 ps before the rewrite at every depth, that no rewrite before a pop is missed and no rewritten word is delivered, and that the latency window and the minimum reset lengths hold.
The timing of the second-pop decision and of the alignment FIFO's entry multiplexers was not judged.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - Depth 6, lane 0 binding with a wait of 3 and a full alignment FIFO, its pointer bus settling at its sampling point, and ready low for the 2 cycles that Interface allows. The word popped at edge E is read about 750 ps before its rewrite, but the rewrite reaches the synchronizer just before E + 1, so an overrun and a flush are declared. At depth 4 the same happens with ready always high when a double pop meets a full alignment FIFO.
     - high
     - The alignment FIFO has a sixth entry, a spare at the binding lane, so that the first ready-low cycle stays out of the elastic buffer. At the tolerance of D - 4 cycles a checked word then leaves its entry at least 2T - δ before the rewrite, which clears the check's band by more than 300 ps even with the pointer bits 600 ps apart.
     - read-path regression, case P1; run 047 (fails on 1.0), run 048 (passes on 1.1)
   * - P2
     - Depth 4, ready high, offsets trained to a spread of 2 cycles. Lanes 9 and 0 drift earlier through their sampling points and lane 5 later, so the release moves a cycle later and lane 0 waits 4 cycles. Every later word of lane 0 waits a cycle in the elastic buffer and is declared an overrun, and at depth 6 only one ready-low cycle remains.
     - high
     - The alignment FIFO holds the wait of 4 cycles that independent drift gives, in five of its six entries. Interface requires each lane's phase to stay within a range shorter than 802 ps from the training of the offsets to the end of the stream.
     - read-path regression, case P2; run 047 (fails on 1.0), run 048 (passes on 1.1)
   * - P3
     - Depth 6, lane 0 double-pops, so the read pointer shown to the lane trails by a word, and then ready is low for the 2 allowed cycles. The lane sees a lead of 7 or 8, above D, while at most 6 words are written and unread, and ``LANE_LAP`` is set. With both pointer buses near 600 ps the same happens with no stall.
     - medium
     - The lap alarm is set only at a lead above D + 4, above the lead of D + 2 (7 at depth 4) that the lane can see inside the tolerance. Interface states the leads that set it at each depth.
     - read-path regression, case P3; run 047 (fails on 1.0), run 048 (passes on 1.1)
   * - P4
     - Depth 4, a drain with reads returning and one lane stepped across its sampling point. The drain popped one word a cycle, so the second word waited a cycle, was checked and met its settled rewrite, and ``LANE_OVERFLOW`` and ``FLUSH`` were set after ``rst_core_n`` too.
     - medium
     - Pops made during a drain are left out of the waited-pop check, since every drained word is discarded, and the lead test of the visible write pointer still declares real overruns. A drain after an overrun can hold more than two shown words a lane, so popping both shown words would not have been enough.
     - read-path regression, case P4; run 047 (fails on 1.0), run 048 (passes on 1.1)

Review of the release 1.1 fix
-----------------------------

The fixed read path of release 1.1 was reviewed in the same way before its ECO was laid out, by one reviewer who had no part in the fix.
The reviewer had the requirements and the changed sections as they then stood, which were the specification's sections Read return, Latency, Buffer residency, Stall tolerance and Overrun and flush, and Interface, section Read return.
In that text an overrun found while a subchannel drained was ignored, as in version ddb4861 of the patch (run 048).
Since then only the pops made during a drain are left out of the waited-pop check.
The reviewer read neither the RTL nor the tests and worked cases through a cycle model of one and three lanes written from those sections, and found the faults F1 to F9.
The same review found that the Gray tables are cyclic with one bit changing a step at every depth, that every depth keeps full rate with no stall, that D - 4 ready-low cycles raise no overrun, flush or lap alarm with the bits 150 ps and 600 ps apart, that no rewritten word is delivered beyond the tolerance apart from F1, and that the lap bound of D + 2 holds, all with drift of at most 2 ps a cycle.
Not judged were the RTL and the tests, the unchanged sections, the minimum reset lengths, the cycle at which a flush takes effect, the counting of ``LANE_SLIP`` and ``LANE_ARRIVAL``, metastability, real rck drift rates and jitter, insertion drift in the placed design, and the skew of ck_core across the first stage of one bus.
F5 is met by that change, and every other fix is in the documents alone, with no further change to the RTL.
Run 048 ran two earlier versions of the patch and the current one, and run 052 the cases written for this review on the current one.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - Depth 4, one lane, pointer bits at 600 ps, and the lane's phase stepping 450 ps earlier over four beats, inside the range. Word 49 is popped in the first cycle that shows it, which is not checked, 116 ps after word 53 rewrote its entry, and two rewritten beats are delivered with no overrun.
     - high
     - Interface limits a lane's phase change to less than 100 ps over any ten consecutive rck cycles. Buffer residency, Stall tolerance and Overrun and flush subtract it, which leaves more than 200 ps at depth 4 for a word popped in its first cycle and more than 150 ps in the waited-pop check with the bits 600 ps apart.
     - Read-path cases F1-earlier, F1-later, F1-step, F1-bus0 and F1-stall (the last eligible lane) and F1-bind150, F1-bind600 and F1-bind-skew (the binding lane of P1 with D - 4 ready-low cycles), each stepping 99 ps in every ten cycles at depths 4 to 10, declare no overrun, flush or lap alarm and deliver no rewritten word (run 052). The case at the left, run once at depth 4 as F1-outside, still delivers a rewritten word with no overrun (run 052). The reviewer's cycle model was run with phase steps of 99 ps every ten cycles over 740 ps, either way, at depths 4 to 10, with bus delays of 0 to 150 ps and of 600 ps and with 0 or D - 4 ready-low cycles. None of its 1,568 runs declared an overrun or lap alarm or delivered a rewritten word, while the case at the left still failed.
   * - F2
     - Depth 6, one lane, bits at 600 ps, the phase drifting 1 ps a cycle earlier over 400 ps. After the lane crosses its sampling point every later beat of the stream arrives 7T + φ after launch, up to 7T + 970 ps, which is 320 ps past the window that Interface said holds through the drift.
     - medium
     - Latency and Interface state that the release never moves earlier within a stream, so after the last-eligible lane crosses earlier each later beat takes a cycle more until the next gap. The bound grows by the phase moved since the last gap, to under 8T + 450 ps inside the 750 ps range, and the claim that the window holds through the drift is removed.
     - Read-path cases F2-drift (400 ps) and F2-range (740 ps) check every beat against the grown bound, and F2-steady and the second stream of each against the window, at depths 4 to 10 (run 052). The latest beat came 8T + 337 ps after its launch.
   * - F3
     - Interface compared the popped pointer with the second synchronizer stage after the third edge following the pop, a cycle later than Specification. At depth 6 with a two-cycle wait that rule declares an overrun for a word read 1,215 ps before its rewrite, and with one lane's bits 300 ps apart it does so inside the tolerance.
     - medium
     - Interface names the first stage's sample at edge E + 1, which the second stage holds after E + 2 and the delayed binary copy after E + 3, as Specification does. ``lane_receiver`` compares the delayed binary copy after E + 3 in release 1.0 and with the patch, so Specification was right.
     - Read-path case P1 runs the check of the RTL, and passes on the current patch (runs 048 and 052). No test of the stated edge yet.
   * - F4
     - The sections did not say what each reset alone does to the crossing pointers. Read as leaving the lane's write pointer at 11 through ``rst_core_n`` at depth 6, the lane sees a lead of 11 and sets ``LANE_LAP``, and the core drains 11 stale words, so ``ctl_ready`` rises late.
     - medium
     - Resets in Specification and Interface give the state after each reset alone. ``rst_core_n`` zeroes the lane's write pointer and the core's read and shown pointers, and the lane's copies follow within the minimum low time. ``rst_phy_n`` holds the write pointer while the drain brings the read pointers up to it. ``LANE_LAP`` is clear after either reset, and with no traffic ``ctl_ready`` rises ``DRAIN`` + 3 or ``DRAIN`` + 4 edges after the reset ends. The design cannot reach the case at the left, so no logic was needed.
     - Read-path cases P4-core-reset and P4-phy-reset show no lap alarm after either reset, at depths 4 and 6 (runs 048 and 052) and 8 and 10 (run 055). F4-core-reset and F4-phy-reset check every row of the table in Interface, section Resets, on every lane after each reset alone, with reads returning and with none in flight, and pass at depths 4 to 10 with seeds 21 to 24. Release 1.0 fails them at depth 4 on ``LANE_LAP`` only (run 056). A write pointer that ``rst_phy_n`` zeroes fails them (``make readpath_review_reset_case``).
   * - F5
     - Depth 6, three lanes, 8 ready-low cycles. Lane 1's overrun starts a drain, and the check of lane 0's word, which was rewritten before its pop ahead of the drain, arrives during the drain and is dropped, so ``LANE_OVERFLOW[0]`` stays clear.
     - low
     - Answered by the change made since the review. Only pops made during a drain are left out of the check, through the lane receiver's input ``draining``, so a pop made before the drain is checked and its overrun sets ``LANE_OVERFLOW`` and restarts the drain. Interface states the one exception, a drained word rewritten by one or two words.
     - Read-path case P4-overrun, which fails on the reviewed version ddb4861 (run 048) and passes on the current patch at depths 4 and 6 (runs 048 and 052) and 8 (run 055). At depth 10 the case never makes its step, so it is not run there.
   * - F6
     - Depth 4, three lanes, offsets 0, 0 and 3 while lane 2's arrival value is 0, and the lanes drifting 400 ps apart. Lane 0 needs 8 entries and overruns with ready high, and the flush drops 312 of 700 beats, although Interface said that a wrong offset costs latency and never data.
     - low
     - Interface gives the range of ``LANE_OFFSET`` (0 to 3 cycles) and states that an offset beyond the precondition takes cycles from the stall tolerance and can overrun its lane and flush the subchannel with ready high.
     - Read-path cases F6-ready and F6-stall at depths 4 to 10 record the behaviour with offset 3 on a lane whose arrival value is 0 and two lanes crossing their sampling edges 500 ps apart, and no overrun or flush was declared and every word was delivered (run 052).
   * - F7
     - Depth 6, one lane, bits at 450 to 600 ps, 20 ps setup and 10 ps hold, and the phase moving 800 ps earlier inside the 802 ps range. A bit inside the first stage's window resolves to either edge, so the lane pops in three different cycles after launch and the binding lane can lose its spare entry. The stated check margin of more than 800 ps also left out the setup time.
     - low
     - The range is shorter than 750 ps, T less the 150 ps bit spread and 50 ps for the first stage's setup and hold window, which the kit's Liberty gives as under 35 ps at SS for slews up to 80 ps. The check margin is restated as T - (δ - δ_min) - w - Δ, more than 600 ps within the spread bound. This replaces the 802 ps of row P2.
     - Read-path case F7-window at depths 4 to 10, with bits at 450 to 600 ps resolving either way inside a 20 ps setup and 10 ps hold window, the binding lane moving 740 ps earlier and then D - 4 ready-low cycles: no overrun, flush or lap alarm (run 052).
   * - F8
     - Quiet was not defined. At depth 6 with three lanes, 12 ready-low cycles and traffic stopping after beat 119, reading quiet as no newly visible word with ``DRAIN`` at 4 leaves beats 118 and 119 in the elastic buffers past the drain, and they are delivered ahead of the next stream.
     - low
     - A cycle is quiet when no lane shows a word that it has not popped, which is what the design counts, and the drain ends after ``DRAIN`` + 1 quiet cycles in a row. Inside a stream a lane is quiet for at most one cycle in a row, so any ``DRAIN`` of 1 or more ends a drain only in a gap that all lanes share, and the rule on the read latency binds. The proposed minimum of 2D + 4 is not needed, because a backlog keeps the drain running and drained pops are marked when they are made.
     - Read-path cases F8-quiet (``DRAIN`` 4, as in the row) and F8-quiet-drain2 (``DRAIN`` 2) at depths 6, 8 and 10: one stream of 120 beats with D + 6 ready-low cycles near its end, so that the drain covers the last writes with 8 to 12 words held in each lane when the last new word is shown. No beat of that stream is delivered after the drain, and all 480 beats of the next stream arrive (run 055). A quiet count that waits only for new words (``make readpath_review_quiet_case``) fails five of the six runs. It passes F8-quiet at depth 6, because the overrun's lead test restarts the drain until about D - 2 words are shown, so the row's reading harms only with ``DRAIN`` below about D - 3. Both cases set ``DRAIN`` below the read latency that Interface requires, with no read in flight when the drain ends. They are not run at depth 4. There the stall leaves 2D words unread in lanes 0 and 10, which their pointers show as none, so the drain ends with the testbench's word count 2D behind the design's, and the testbench reports each later write of those lanes as an undeclared rewrite (114 in F8-quiet, with every beat of the next stream delivered and aligned, run 055).
   * - F9
     - "No larger than its lane's arrival value" reads as 0 once trained offsets are in force, because the arrival is measured with them. "Arrive within two cycles" gave no time, although the wait bound of 4 takes the spread at the training.
     - low
     - Interface names the ``LANE_ARRIVAL`` value measured with every offset at zero, and the spread at the training of the offsets, or at the start of the stream when the offsets are zero.
     - Wording only, no test needed.

Review of the release 1.2 floorplan
-----------------------------------

Release 1.2 lays out the function of release 1.1 again on a floorplan that gives each lane a region of the south band and builds the lane trees by script (Specification, sections Floorplan and Clock structure).
The plan was reviewed before the layout by one reviewer with the requirements and those sections only, who worked cases through them with the kit's Liberty at SS and FF and small timer models of a lane tree, an entry gate and a buffered wire.
The reviewer found the faults G1 to G10, and the cases that held up were the band's area (52% per lane region) and pins (five M5 tracks per pin), the Gray buses with both ends in a region (about 100 to 125 ps end to end at SS), hold at the captures at FF, the release loop, the write and read data paths, the lockup latches in shift and the band's current density.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The plan estimated the ck_core insertion at about 360 ps against the 350 ps cap and gave no remedy. With every tap padded to within 20 ps of the latest, the mean sits near the maximum, and a mux of 35 to 40 ps, 305 um of spine at 0.52 to 0.8 ps/um and three tree levels below a tap give 290 to 400 ps.
     - high
     - Clock structure now gives the expected figure from release 1.1's routed trunk (318 ps insertion, 68 ps skew at SS, run 057), which the new floorplan keeps, and the clock report of every layout holds the tree to 350 ps and 80 ps.
     - ``make clock_report`` in ``make signoff`` on the final layout
   * - G2
     - The insertion bound took a capture register's hold time as at most 6 ps. The kit's SDFHx1 needs 16.9 ps of hold at SS at a 61 ps clock slew and 12.0 ps at 43 ps, so with the port buffer's 27.2 ps the bound is 145.7 ps, and at the plan's 150 ps a capture misses hold by 4.5 ps. Timing budgets said 130 ps and Clock structure 150 ps.
     - medium
     - The leaves are BUFx6f with at most 24 registers, which keeps the clock slew under about 45 ps, the bound is recomputed with the Liberty hold at that slew to 148 ps, and every lane tree is held to 145 ps at its latest pin. Both sections give the one figure.
     - the clock report's lane trees at SS, and sign-off's hold at SS and FF with no hold buffer at a capture (``make cell_classes``)
   * - G3
     - The Gray-bus figures are taken from the launch register's clock pin, so they leave out the skew between the leaves of the pointer bank and of the first stages. With a bank split over two lane leaves and the first stages over two core leaves, a bus reported at 150 ps can sample bits up to about 310 ps apart, more than the phase range allows.
     - medium
     - The Gray-bus report also gives each bus's spread with the launch and capture clock arrivals of every bit included, and holds it to 150 ps as well.
     - ``make gray_bus`` and the report of ``make views`` at SS and FF; ``make gray_bus_skew_case`` shows the new figure failing
   * - G4
     - A buffered M4 or M5 wire was taken as 0.5 ps/um at SS. Chains with a buffer every 40 to 50 um give 0.78 to 1.05 ps/um on M4 and 0.82 on M6, and M5 runs north and south. The ``ctl_rd_ready`` tree then needs 458 to 544 ps against its 430 ps input budget unless it runs on M6 with strong repeaters.
     - risk
     - Paths across the strip now take 0.8 to 1.0 ps/um on M4 and M6, which leaves the release loop more than 200 ps of slack, and the ``ctl_rd_ready`` tree's slack is read at each placement. The router chooses the layers.
     - sign-off's setup slack at SS on the final layout
   * - G5
     - About 750 ps of logic and wire per core cycle assumed 50 ps for clock-to-output and setup, where a scan flop takes about 80 ps and 20 to 40 ps at SS.
     - low
     - Timing budgets give about 690 ps.
     - wording; sign-off's setup slack
   * - G6
     - "A gate is about as slow as a leaf buffer" holds only for ICGx3 or larger at 32 registers. An ICGx1 arrives 97 ps after a leaf, over the 80 ps skew cap, and its registers miss hold from the captures by 56 ps at SS.
     - low
     - Clock structure names ICGx4 for the entry gates, which the clock-tree hook has always swapped in, at 19 ps after a leaf.
     - the clock report's lane skew at SS
   * - G7
     - The plan gave ck_scan no skew bound at the 20 lane muxes. Over the 610 um band their arrivals can spread by 150 to 300 ps at SS, more than the lateness that once failed shift hold at a chain head.
     - risk
     - The scan clock reaches the lane muxes through a balanced fishbone of one buffer per half and one per lane pair, from the middle of the band, and sign-off times shift hold and the scan ports' budgets at SS and FF on every chain head.
     - sign-off's shift hold and port budgets at SS and FF
   * - G8
     - Lanes 4\ *k* + 3 lie under a table wider than their column, so their alignment FIFOs must go 7 to 37 um sideways into the table's channel, which they share with lane 4\ *k* + 2 and the edge finder. One place put stage 6 in the lane's column and another in the subchannel's centre.
     - low
     - Paths across the strip names the channel that each lane shares and the sideways run of lane 4\ *k* + 3, and stage 6 is centred in the subchannel's half.
     - the global route's congestion report (no gcell over capacity) and the layout picture
   * - G9
     - The regions were given as 30.53 um wide at a 30.51 um pitch, so neighbours overlapped by 0.02 um and region 19 ended past the core.
     - low
     - The text gave the die's lane width; the script builds the regions on the core's lane column of 30.51 um, which tile the band, and the text now says so.
     - the floorplan check's region test
   * - G10
     - Layers and power gave no strap widths or pitches and no drop estimate, so the 3% limit could not be checked from the plan.
     - low
     - Layers and power gives the grid's widths and pitches and an estimate for the densest region, the south band.
     - sign-off's static IR drop on the final layout
