Release 1.0 from a clean checkout
=================================

``make signoff SIGNOFF_FLAGS="--release -j 12"`` was run in a fresh clone of commit ac39aa8 beside the checkout, with an empty build folder, and passed in 77 minutes.
The flow rebuilt the layout to GDS in 11 minutes, with a final DEF identical byte for byte to that of run 044, and ``make views`` built every view and passed its read-back.
The whole sign-off run compared the lock, the record and the seven committed views::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 9 s
    PASS  mutants      2 of 2 items passed, 2037 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS balsamroot: 30 passed; not applicable: frozen, antenna, levels, faults

The project's own checks then passed on the routed layout::

    PASS gray buses: 40 buses against 150 ps spread and 600 ps end to end at ss and ff
    SCAN PASS 16 chains shifted 1546 times
    XCHECK PASS control outputs known in all 200 cycles after reset
    PASS layout figures: utilization 60.0%, SLVT 6.1% of 109528 cells (limit 35%)
    SS balsamroot_func_slow.lib: 0 of 46 comparisons failed, tolerance 5.0 ps; 0 ports untimed in the model
    FF balsamroot_func_fast.lib: 0 of 46 comparisons failed, tolerance 5.0 ps; 0 ports untimed in the model

=============================  =====================  =====================
figure                         run 045                run 046
=============================  =====================  =====================
func setup at SS, TT, FF       +110, +206, +253 ps    +110, +206, +253 ps
hold at SS, FF, both modes     +26, +10 ps            +26, +10 ps
Gray buses at SS               114 ps, 407 ps         114 ps, 407 ps
Gray buses at FF               47 ps, 190 ps          47 ps, 190 ps
IR drop, worst rail            1.00%                  1.00%
power on the workload          164.2 mW               164.2 mW
mutants caught, all            27 of 30               29 of 30
mutants caught, control        18 of 20               20 of 20
lines, branches covered        99.1%, 97.3%           99.1%, 97.3%
=============================  =====================  =====================

The bench's new cases caught the three survivors of run 045 in the read logic, and the count discard mutant (94) was set aside by the mutant check.
The lane entry gate mutant (7) survives for the reason given in the README.
Not run here: the shift views against the layout, the TT corner of the views, and DRC beyond the 149 windows that sign-off sampled.
