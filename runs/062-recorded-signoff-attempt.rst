First whole sign-off of the lane regions
========================================

The layout of commit ed6283b (the fixes of records 060 and 061 and the designed ``scan_en`` tree, with the lane entry gates twinned) routed without overflow or router violation and passed the hold ECO.
Its clock report after extraction read 336.6 ps of ck_core insertion and 74.0 ps of skew at SS, and 111.1 ps of lane tree insertion at most, with 22.3 ps of skew.
The layout adds 21,982 cells to the 86,505 synthesized.
``make views`` built and read back its views (Gray buses worst 164.3 ps end to end and 68.6 ps spread at SS), which were copied to ``views/`` at commit 249fc48, and the whole sign-off run started with ``--record`` and ``-j 12``.

It was stopped after 33 minutes, once every check but the timing group's audits had ended::

    FAIL  crossings    6 of 7 items passed, 208 s
            fail synchroniser/g_lane[*].u_lane_receiver.write_gray: g_lane[8].u_lane_receiver.read_gray[3] to
            g_lane[8].u_lane_receiver.u_read_sync.stage1[3]: stage 1 of 2 (...) must feed one flip-flop of its own
            clock and nothing else, and feeds g_lane[8].u_lane_receiver.u_read_sync.stage2[3], scan_lockup_6_13

lock, rebuilt (7 of 7, the views just committed), placement, size, design, structure, grid, bench, coverage, equivalence, macros, parasitics, electrical, slack, corners, rtl, LVS, routing, power, DRC, IR drop, gate simulation and mutants passed.
Power on the workload was 165.0 mW, 110.0 mW of it the cells' and the SRAM views' own and 55 mW the macro powers that the limits give.
The clocks, constrained, sdc and exceptions audits had not ended; run 060 had timed them on the layout without the gate twins.

The scan stitching puts each chain's first register at the front, the first one that is not behind a clock gate.
In chain 6 that was lane 8's ``u_read_sync.stage1[3]``, from another domain than the rest of the chain's start, so it drove the lockup latch into lane 7's segment.
The rule that keeps a first stage off the end of a domain's run had already been applied before the move.
The stitching now skips first stages when it picks a chain's first register, and moves a first stage that ends a domain's run back from the latch after every other reordering (commit a7888fb); on the next layout no first stage stands before a lockup latch in ``scan_chains.txt``.
