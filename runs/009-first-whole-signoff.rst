First whole sign-off
====================

The layout of run 009 (behavioural clock gates, the new deskew with gated
output words, routed past one gcell over capacity) went through the whole
sign-off run in 53 minutes::

    SIGNOFF FAIL balsamroot (not signed off): 16 passed; failed: bench, coverage, mutants, gatesim,
    structure, crossings, power, ir, slack, clocks, electrical, goals, record
    figures: synth_cells=73339 die_area_um2=67714 core_area_um2=64617 cell_area_um2=17142
    wire_length_um=9.6563e+05 setup_slack_ns=-0.21025 hold_slack_ns=-0.16824

Placement, grid, macros, equivalence, parasitics, corners, routing, DRC, LVS,
exceptions, constraints and sdc passed. The misses that belong to the layout:

- ``clocks``: port registers up to 165 ps from the mean clock arrival (limit
  47.6 ps), and 2,379 clock pins over 60 ps of slew at TT, all behind the
  behavioural gates of the deskew's output words (420 ps at
  ``u_deskew.g_output[1].output_word[5]``).
- ``slack``: setup -210 ps from ``ctl_rd_ready`` into the skid buffer, through
  15 hold buffers that the late capture clock called for; -185 ps at the
  gating check of the latch-based output gates; scan inputs -71 to -129 ps
  against the 600 ps crossing bound; shift hold -160 ps and recovery -105 ps.
- ``electrical``: the same gated clock nets over the 320 ps slew limit.

Those that belong to the RTL and the bench: 255 latches (the behavioural
clock gates), the workload test failing at 1,821,176 ps on the RTL as Yosys
reads it (so mutants, coverage, power and drop did not run), and a failure at
952 ps on the final netlist from random starts.

The RTL then replaced the gates and muxes with kit cells, and the clock work of
runs 013 to 016 followed.
