A buffer at the lane15_vld pin, and the recorded sign-off of the new ECO layout
===============================================================================

The model check's one miss on the release 1.1 layout of runs 053 and 054, the hold of ``lane15_vld`` in ``shift`` at FF (5.1 ps against a 5 ps tolerance), came mostly from the 13.4 fF of the port's 64 um net between its pin at (475.2, 0) um and its input buffer, which the Liberty views lump at the pin (record 055).
``flow/functional_eco.tcl`` now puts a buffer at each pin that ``ECO_PIN_BUFFERS`` names (``eco/eco.mk``: ``lane15_vld``, ``BUFx2_ASAP7_75t_R``).
The buffer takes the port's net, and a new net ``eco_pin_lane15_vld`` carries the old loads; it starts at the pin and is legalized with the other new cells, so that it stands at (475.2, 2.4) um::

    eco: eco_pin_buffer_lane15_vld at (475.212, 2.16) um drives 1 pins of lane15_vld
    eco: 14048 new cells placed
    eco: 6875 routed nets cleared for routing again, 26691 nets touched
    eco: the repair on global routes added 424 cells
    eco: 17510 cells added, 1688 of them clock sinks and buffers, and 8505 removed

The detailed route ended with no violation.
The repair on global routes added 424 cells, against 299 in run 053 from the same edits; the one new cell and its net change the incremental global route, and with it the repair's choices.
The frozen table that the ECO writes changes only in its reason line (17,510 cells), the LEF is byte for byte release 1.0's, and the view's pin capacitance of ``lane15_vld`` is 0.83 fF (13.36 fF before).
The views and the frozen table were copied into ``views/`` and ``signoff/`` at commit 453ad92.

First the timing group alone (``--only timing``, stopped once the flat reports were written) and the model check against it showed the miss gone; then the whole sign-off run of ``signoff/balsamroot_eco.toml`` with ``--record`` and ``-j 14`` at commit 453ad92 took 64 minutes::

    SIGNOFF PASS balsamroot_eco: 30 passed; not applicable: antenna, levels, faults, record
    figures: ... synth_cells=86505 ... power_mw=170.03 period_ns=0.952 setup_slack_ns=0.095226 hold_slack_ns=0.011148

============================ =====================================================
check                        result
============================ =====================================================
equivalence                  6 of 6, against the patched synthesis
frozen                       6 of 6: 17,510 cells added, 8,505 removed, none moved or resized, 37,557 nets rerouted
setup, SS / TT / FF          +95.2 / +189.1 / +240.1 ps
hold func, SS / FF           +35.7 / +13.3 ps
hold shift, SS / FF          +35.7 / +11.1 ps (ctl_wr_data[115], a controller input)
coverage                     99.1% of lines, 97.3% of branches
mutants                      29 of 30 and 19 of 20 (survivors 7 and 94)
IR drop                      1.01%
power                        170.0 mW
rebuilt                      8 of 8: the committed views and the frozen table
============================ =====================================================

``runs/signoff.csv`` now holds this run's figures for the ECO configuration.

Own checks on the same layout (``make routed_checks``'s targets with the same variables): scan shift through 16 chains with no mismatch, the four-state check on the ECO netlist, the clock report (ck_core skew 67.9 ps and insertion 318.1 ps, lanes 5.1 to 17.2 ps of skew and at most 253.7 ps of insertion), the Gray buses (worst 130.3 ps of spread and 433.8 ps end to end at SS, 54.9 ps and 201.8 ps at FF, lane 19's read pointer) and the layout figures (61.7% utilization, SLVT 8.1%) passed.
The model check (``make model_check`` against this run's timing) passed every comparison in ``func`` and ``shift`` at SS and FF; the largest difference is the hold of ``lane3_dq[4]`` in ``shift`` at FF::

    lane3 inputs   hold        19.8      24.1      4.3  lane3_dq[4]
    lane15 inputs  hold        26.1      28.8      2.7  lane15_dq[1]
    shift FF balsamroot_shift_fast.lib: 0 of 50 comparisons failed, tolerance 5.0 ps; 0 ports untimed in the model

``lane15_vld`` itself reads 32.7 ps flat and 34.2 ps in the view (20.1 ps and 25.2 ps before), and the lane inputs read 1.4 ps to 4.3 ps optimistic in ``shift`` at FF.
The row of ``signoff/pending`` was removed.
The release 1.0 configuration was not rerun here; its layout is unchanged.
