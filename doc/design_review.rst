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
