Release run of 1.1 from a fresh clone, and the equivalence failure it found
============================================================================

``make signoff`` was run in a fresh clone of commit 6c7fb7d with an empty ``build/``, with ``SIGNOFF_FLAGS="--release --record"``.
It rebuilt the release 1.0 layout, whose final DEF equalled byte for byte the one that the ECO runs of record 049 started from, and the ECO, whose final DEF and frozen exceptions equalled attempt 7's.
The views were built and read back (LEF equal to release 1.0's, no register unclocked), and the own checks passed on the ECO layout: Gray buses (worst 142.5 ps of spread and 435.4 ps end to end at SS, lane 19's read pointer), scan shift through 16 chains of 24,239 flops and 39 lockup latches, the four-state check and the layout figures (61.7% utilization, SLVT 8.5% of 118,457 cells).

Both sign-off runs stopped at once::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

so the record of the ECO configuration has to be written in a run without ``--release``, and the model check then failed for want of the ECO's sign-off timing.
The ECO configuration was then run with ``--record`` and the frozen configuration with ``--release`` side by side in the same clone.
The frozen configuration's run was killed when the machine ran out of its 47 GB, so ``make signoff`` now runs the two configurations one after the other.
The ECO configuration's run passed lock, rebuilt (8 of 8), size, placement, grid, structure, design, bench, parasitics, electrical, slack, corners, macros, crossings, coverage, LVS and frozen, and failed equivalence::

    FAIL  equiv        5 of 6 items passed, 1045 s
            fail registers: 381 of 24343 registers' next states differ from the synthesised netlist:
            g_lane[0].u_lane_receiver.read_code[0], g_lane[0].u_lane_receiver.read_code[2], ...

Cause
-----

Every failing register is a lane receiver's read pointer, code, index or shown pointer, whose cones the ECO had copied.
The ECO takes a net of a copied cone from the layout wherever a layout net has the same signature over 1,024 random patterns.
The patched ``pop_second`` differs from release 1.0's only when a lane's alignment FIFO holds three to five words in a cycle that releases and shows two words, which about one pattern in 500 hits, so a layout net of the old function could share the new one's signature and was reused.
The signatures now cover 65,536 patterns and a net counts only with at least 64 of each value.
The comparison then found 4,522 changed register inputs in place of 4,505, and the ECO removed 8,505 layout gates and added 17,428 cells; the configuration's goals were set again from that difference.

=========================== ============== ===============
figure                      1,024 patterns 65,536 patterns
=========================== ============== ===============
register inputs changed     4,505          4,522
gates copied                10,712         10,874
layout gates removed        8,300          8,505
cells added                 17,229         17,428
=========================== ============== ===============

The release run with ``--release`` was not repeated in this session.
