Layout and recorded sign-off of the mended training path
=========================================================

The RTL of commit f95ded2 mends three faults of the training path (Specification, section Release notes, release 1.3): a step of more than 2048 beats is written and read back in blocks of at most 2048 beats, the edge finder's map reads end at the first address at or above ``delay_last``, and the sequencer takes the synchronized ``rst_phy_n`` through a register of its own before every use but the clear of its output buffer.
The layout was rebuilt from synthesis with the flow of release 1.2 unchanged: 86,546 cells synthesized (release 1.2: 86,505).

Tests of the faults
-------------------

Each test was run on release 1.2's RTL and on the mended RTL:

================================================ ====================================================== ===================
test                                             release 1.2                                            mended
================================================ ====================================================== ===================
sweep run, 2085-beat step on a clean channel     80 of 80 DQs count errors at delay 40 (DQ 0: 151)      0 on every DQ
sweep run, sweep from delay 200 to 100           table 0 word 0 ``3d382b13372a0705``, edges of the      ``c8c8c8c8c8c8c8c8``
                                                 earlier sweep
``make sequencer-reset``, case 1                 DONE with code 0 after the lane reset                  DONE with code 2
``make sequencer-reset``, case 2                 write C accepted at edge E and again at E + 1          accepted once
``make sequencer-reset``, case 3                 still in END 2,000 cycles after the reset              DONE with code 2
``make reset_cones``                             20 sequencer registers steered by ``phy_rst_core_n``   2 entries, allowed
================================================ ====================================================== ===================

``make sequencer_reset_case`` and ``make reset_cones_case`` run the last two on release 1.2's sequencer from git and must see them fail.
The workload and saturate runs also fail on release 1.2's RTL with the new command checker, which expects the block order (``command 1006fffff0000000, expected 2006fffff0000000`` at beat 2048 of the workload's first step).

The first mend took every use of the PHY reset from the new register.
That withdrew the output buffer one edge later: a fall that reaches the register just after an edge sets it at the next one, so ``ctl_cmd_valid`` could fall up to two cycles plus the reset's distribution delay after the pin, over the two cycles that Interface gives.
The buffer's valid bits are cleared by the reset, which is safe taken directly, so they take the synchronized reset again (commit f95ded2); the command data and every other register take it only through the register.
A cone trace of every asynchronously asserted reset net (``make reset_cones``) found, besides the sequencer's, two registers that such a net reaches without clearing them, both on ``core_rst_n`` and harmless: the comparator's per-beat error counts, rewritten every cycle and added only while ``in_valid``, which the reset clears, is high, and the sequencer's settle count, read only after DELAY loads it.
It also found a third split of the same cause in release 1.2's sequencer: at the last delay step of a Vref step the fall could reach ``edge_start`` before an edge and ``edge_busy`` after it, and END then waited for an edge search that never started.

The bench's twelve runs take 48 s together in sign-off (43 s in release 1.2), so the note that runs over 40 s slow the gate simulation and mutants stands; the sweep run grew by about 13,500 cycles for the two cases.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` on this layout took 69 minutes::

    SIGNOFF PASS balsamroot: 29 passed; not applicable: frozen, antenna, levels, faults, record
    figures: ... synth_cells=86546 ... cell_area_um2=17550 wire_length_um=1.2745e+06 power_mw=164.77
             period_ns=0.952 setup_slack_ns=0.064515 hold_slack_ns=0.010008 ...

==================== ====================================================================
check                result
==================== ====================================================================
setup, SS / TT / FF  +64.5 / +175.8 / +225.0 ps (SS: ``u_comparator.g_dq[61].state[3]`` to
                     ``errors[1]``)
hold func, SS / FF   +31.4 / +10.1 ps (``ctl_wr_data`` into the write path)
hold shift, SS / FF  +25.4 / +10.0 ps
clock slew at TT     52.7 ps at most, 0 of 24,381 pins over 60 ps
IR drop              1.41% VDD, 1.32% VSS
coverage             99.1% of lines, 97.3% of branches
mutants              29 of 30 and 19 of 20 (survivors 7 and 94, as in release 1.2)
goals                cell area 17,550 of 17,900 um2, power 164.8 of 168 mW
==================== ====================================================================

Every own check passed but the clock report::

    clock      pins macros  early_ps   late_ps  skew_ps  latest pin
    ck_core   19221     15     244.1     338.2     94.1  u_comparator.g_dq[14].count[2]$_DFFE_PP_/CLK  MISS

Only 19 sinks lay later than 320 ps, all below one branch of tap 0: ``clkbuf_2_2_0`` and ``clkbuf_3_6__f`` (BUFx6f, 68 and 64 ps of output slew at SS) and the leaves ``clkbuf_leaf_31`` (17 comparator and deskew registers, 338 ps) and ``clkbuf_leaf_32`` (2 registers, 328.5 ps).
The clock report after the trees already read 98.2 ps there; the flow prints that report but does not stop on it.
A timer session with the leaf's parent and the leaf upsized to BUFx12f put the branch at 315.6 ps on the same wires.
The fix is a step of the hold ECO on the routed layout (record 071), not a new tree, so that the rest of the layout stays as signed off here.
``make cell_classes`` first stopped on 40 ``max_cap*`` buffers of the repair after placement, a name that it did not know; they join the slew and capacitance repair (commit b656cc3), and the layout adds 20,398 cells.
