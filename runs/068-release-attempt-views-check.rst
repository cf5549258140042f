Release attempt at commit 3bae189
=================================

``make signoff SIGNOFF_FLAGS=--release`` was started in a fresh clone of commit 3bae189 with an empty ``build/`` and an empty HOME.
The layout rebuilt from synthesis gave the same databases as run 067 (the routed and ECO DEFs had the same nets, 112,434 after the ECO).
``make views`` then failed its read-back::

    FAIL func_slow.log: make[2]: warning: -j1 forced in submake: resetting jobserver mode.
    FAIL func_fast.log: make[2]: warning: -j1 forced in submake: resetting jobserver mode.
    FAIL shift_slow.log: make[2]: warning: -j1 forced in submake: resetting jobserver mode.
    FAIL shift_fast.log: make[2]: warning: -j1 forced in submake: resetting jobserver mode.
    FAIL views check: 4 sessions, the Liberty views and the LEF

Commit a284784 gives the stock flow ``-j 1`` so that ``make ci`` can run it under a parallel make, and under ``make -j 4 views`` make then writes that notice into each read-back session's log, where the views check counts every warning.
Run 067 had built its views before that commit.
The sign-off run had passed rebuilt (the committed views equal the rebuilt ones), size, placement, structure, design, grid, bench, macros, crossings, coverage and equivalence when the run was stopped, so that the release run could start again at the fixed commit.

The views check now passes that one notice of make's and still fails on every other error or warning (commit a3b4d14).
Under ``make -j 4 views_check`` the read-back of run 067's views passes with the notice in each log, and ``make views_check_case`` still fails as it must.
