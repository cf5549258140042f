run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
001,2026-12-23,c13c2e4,place,,,,,,35507,rebuild from synthesis with the new sequencer; behavioural clock gates and muxes
002,2026-12-23,c13c2e4,cts,-234.7,-2045,-170.5,,,37560,designed trunk and lane trees; ck_core skew 145 ps insertion 400 ps; lanes skew 10 to 26 ps insertion 169 to 259 ps
003,2026-12-23,c13c2e4,grt,-298.5,-2943,-128.6,44,,38316,stock 25% layer reserve; 44 gcell edges over by one track
004,2026-12-23,c13c2e4,grt,-298.5,-2943,-128.6,4,,38316,layer reserve 15%; 4 edges over at map pin edges and the south middle
005,2026-12-23,c13c2e4,grt,-251.3,-2332,-167.7,7,,38316,trunk root moved onto the trunk row; ck_core skew 146 ps insertion 417 ps
006,2026-12-23,c13c2e4,signoff-timing,-68.0,-1467,-273.2,7,0,38226,trial detailed route past the overflow gate (0 violations in 27 s); sign-off slack and electrical
007,2026-12-23,c13c2e4,grt,-217.2,-5395,-190.0,1,,38400,resynthesis (new deskew); clock port buffers and scan clock tree; trunk on M6 and M7; ck_core insertion 456 ps skew 148 ps; lanes 255 to 267 ps
008,2026-12-23,c13c2e4,grt,-258.5,-7469,-210.5,1,,38600,trunk root back at the north pin; layer reserve 10%; one edge over at map 7's pin edge
009,2026-12-23,c13c2e4,final,-255.6,-6236,-161.3,1,0,38700,new deskew with gated output words (ck_core skew 314 ps insertion 614 ps); SRAM clocks one level above their leaf; routed past the gate for the first whole sign-off
010,2026-12-23,c13c2e4,grt,,,,1,,,"behavioural gating cells listed to the tree builder as gated nets: ck_core skew 235 ps, lanes 74 to 106 ps; reverted"
011,2026-12-23,c13c2e4,grt,,,,1,,,placement density 0.50 in place of 0.62; the same gcell in the south band stays over; reverted
012,2026-12-23,c13c2e4,final,,,,0,0,,"reserve 5% on M2 to M4; no overflow on one draw, 3 edges on the next with the same inputs"
013,2026-12-23,c13c2e4,cts,-176.7,-849,10.0,,,,"new RTL (ICGx1 gates, AO22 and inverter muxes); gated trees in the same call: ck_core skew 227 ps insertion 500 ps; lanes skew 81 to 210 ps"
014,2026-12-23,c13c2e4,cts,,,,,,,"gated trees built first, tap and lane trees over them: ck_core skew 146 ps insertion 443 ps; lanes skew 3 to 24 ps"
015,2026-12-23,c13c2e4,cts,-207.5,,,,,,the router's own tree repair on the tap trees (max skew 40 ps): no cell changed; dropped
016,2026-12-23,c13c2e4,final,-222.2,-1304,10.1,1,0,38124,ICGx4 in place of ICGx1 and delay buffers ahead of shallow taps; final extracted ck_core skew 71 ps insertion 421 ps; lanes skew 6 to 19 ps insertion 168 to 290 ps; routed past one gcell over
018,2026-12-23,365849e,final,-146.0,-674,-134.3,0,0,38140,slew and load repaired again after timing repair on the global routes; five scan clock stages to the lanes; sign-off slack and electrical; ck_core skew 64 ps insertion 414 ps; lanes skew 5 to 18 ps insertion 168 to 240 ps
019,2026-12-23,6785db0,signoff,83.8,0,-99.4,0,0,37772,"whole sign-off (record 019): func met at SS and FF; shift hold -99 ps; ck_core skew 66 ps insertion 422 ps; area is cells and macros from sign-off"
020,2026-12-23,2a58dd6+,cts,25.6,0,9.9,,,,"core clock gates ICGx5 SL with no tree of their own: deepest tap 537 ps at the estimate, ck_core 534 ps; stopped and dropped"
021,2026-12-23,2a58dd6+,cts,,,,,,,"shift hold in a second mode beside func: shift read -600 ps over 2249 ends and repair added 9402 buffers without converging; stopped"
022,2026-12-23,2a58dd6+,cts,-205.5,-118303,-251.4,,,,"shift mode replacing func for one hold pass on every data pin (3878 buffers); func re-read before its corners existed, so port budgets lost the tree; stopped"
023,2026-12-23,2a58dd6+,cts,-216.9,-124400,-275.3,,,,"shift hold at scan inputs only (-123.7 to +10.0 ps, 22 buffers); same func re-read fault; stopped"
024,2026-12-23,2a58dd6+,final,87.0,0,9.5,0,0,37999,"fast core mux and deskew gates, tap padding 23 ps steps to 20 ps short of the deepest, shift hold pass, func read again with its corners: ck_core skew 58.8 ps insertion 372.6 ps; lanes skew 4.6 to 16.3 ps insertion 158 to 230 ps; shift hold SS -89.8 ps (569 ends) FF -44.2 ps (664 ends)"
025,2026-12-23,2a58dd6+,grt,72.1,0,10.0,1,,,"BUFx24 root and halves, BUFx16f taps, core gated trees clustered by 32: ck_core 419 ps at the estimate against 407 for run 024, one gcell over; dropped"
026,2026-12-23,2a58dd6+,final,53.8,0,9.0,0,0,38235,"shift hold pass also at lane capture registers and synchronizer first stages (3298 buffers): shift hold SS -15.5 ps FF -9.7 ps (1 end each); ck_core skew 61.7 ps insertion 376.1 ps; lanes skew 4.5 to 15.5 ps insertion 158 to 229 ps"
027,2026-12-23,76d4e5e+,signoff-timing,,,-18.3,0,0,38235,"sign-off slack and electrical on run 026 (clocks stopped unfinished at 08:49) from a scratch configuration: func setup and hold pass at SS TT FF; shift hold 1 end at SS (-18.3 ps, scan_in[5]) and 2 at FF; slew 8 pins over at SS in u_edge_finder"
028,2026-12-23,98564f3,signoff,54.7,0,-13.3,0,0,37998,"whole sign-off with --record (record 028): func met at SS TT FF; shift hold -13 ps on 2 endpoints; ck_core skew 62 ps insertion 366 ps; area is cells and macros from sign-off"
029,2026-12-23,c24f02a,signoff-timing,54.7,0,8.7,0,0,,"hold ECO on run 028's layout (record 029): 36 BUFx2 on 29 pins judged by OpenROAD at SS and FF, 0 route violations; sign-off slack and electrical pass in both modes"
030,2026-12-23,37e2452,final,,,,0,0,,"trial on run 028's netlist without the ck_core pin buffer: ck_core insertion 344.5 ps skew 62.4 ps (record 029)"
031,2026-12-23,1f3f754,grt,,,,1,,,"new packet port (review S5): one gcell over at the pin edge of map 7 after the global route repairs; a soft blockage before every SRAM pin edge moved it under map 7 (031a); stopped"
032,2026-12-23,a96d1eb,final,75.3,0,3.0,0,0,,"full global route after the repairs clears the overflow; hold ECO 62 buffers on 58 pins; ck_core skew 70.3 ps insertion 325.1 ps; lanes skew 4.6 to 17.6 ps insertion 167 to 234 ps; slack and hold from sign-off; first built before that commit with the same route settings, and rebuilt at it with the same DEF"
033,2026-12-23,01f65a0,signoff,75.3,0,3.0,0,0,37846,"fresh checkout rebuilt to the same DEF as run 032; whole sign-off run with --record: SIGNOFF PASS, 27 checks (record 033); area is cells and macros from sign-off"
034,2026-12-23,53ccd87,signoff,75.3,0,3.0,0,0,37846,"whole sign-off run with --release on run 033's layout: SIGNOFF PASS, 28 checks, record compared (record 033)"
035,2026-12-23,3f6e6eb,signoff,75.3,0,9.6,0,0,37852,"hold ECO judges every input port's registers: 144 delay buffers on 122 pins of run 032's routed database; whole sign-off run with --record: SIGNOFF PASS, 28 checks (record 035); area is cells and macros from sign-off"
036,2026-12-23,cfd4787,signoff,75.3,0,9.6,0,0,37852,"whole sign-off run with --release on run 035's layout: SIGNOFF PASS, 29 checks, record compared (record 035)"
037,2026-12-24,cf4811c,signoff,75.3,0,9.6,0,0,37852,"make signoff in a fresh checkout: flow to GDS in 10 min with run 035's ECO judgement; whole sign-off run SIGNOFF PASS, 28 checks, record compared; own checks pass (record 037)"
038,2026-12-24,ebbb41e,signoff,75.3,0,9.6,0,0,37852,"make final in the working checkout gives run 037's DEF byte for byte; whole sign-off run with --release: SIGNOFF PASS, 29 checks, lock and record compared (record 037)"
039,2026-12-24,07fa7c1,rtl,,,,,,,"read-path regression at depth 4: overruns with no stall after a phase crossing, from one pop a cycle and the check three cycles after a pop; two-word pop and waited-pop check: 80 of 80 runs pass at depths 4 to 10 (record 039)"
040,2026-12-24,57d8685,signoff,75.3,0,9.6,0,0,37852,"cell classes of run 035's final database: 26,742 cells added by the layout, 14,329 of them hold buffers (record 040)"
041,2026-12-24,7c06630,views,,,,,,,"func Liberty views against the flat sign-off timing: every port group within 3.3 ps at SS and 2.9 ps at FF on run 044's layout (record 041)"
042,2026-12-24,b3e0d3c,signoff,109.6,0,-198.7,0,,,"first layout of the two-word pop in the frozen outline, 82,170 synthesized cells; sign-off timing fails slew on two repair inverters and shift hold on a chain head behind an entry clock gate (record 042)"
043,2026-12-24,b3e0d3c,signoff,-94.8,-94.8,10.0,0,,,"ECO judges gated registers with scan_en free and resizes slew drivers: 21 delay buffers at the chain head break the scan input's 600 ps bound in func (record 043)"
044,2026-12-24,cd8e390,signoff,109.6,0,10.0,0,,,"chains start on ungated registers, 39 lockup latches; ECO 78 buffers on 69 pins and two resized drivers; sign-off timing and electrical pass (record 044)"
045,2026-12-24,7f05f80,signoff,109.6,0,10.0,0,0,38812,"whole sign-off run with --record on run 044's layout: SIGNOFF PASS, 28 checks; mutants 27 of 30 and 18 of 20 with three new survivors in the read logic (record 045)"
046,2026-12-24,ac39aa8,signoff,109.6,0,10.0,0,0,38812,"make signoff with --release in a fresh clone: layout byte for byte run 044's, views rebuilt and read back, SIGNOFF PASS with 30 checks (lock, record, rebuilt compared), own checks and model check pass; release 1.0 (record 046)"
047,2026-12-24,8be4c81,rtl,,,,,,,"review cases P1 to P4 on release 1.0 with a per-bit pointer bus model and a rewrite flag (make readpath_review, seed 21): 11 of 37 runs pass; P1 fails at depths 4 to 10, P2 at 4 and with D - 4 ready-low cycles at 6 to 10, false LANE_LAP at every depth, P4 at 4 after either reset and at 4 and 6 after a forced overrun (record 047)"
048,2026-12-24,3ba9ab0,rtl,,,,,,,"review cases on the release 1.1 RTL: 37 of 37 pass with eco/rtl.patch 3923130 (sha256 7203bc46, drain input of the lane receiver) as with b975bbf, 35 of 37 with ddb4861; oracle accepts undeclared rewrites of words popped during a drain, fails their delivery, and counts words without the modulus 2D; release 1.0 still 11 of 37; make readpath 80 of 80 on each; bench 12 of 12 on 3923130 with eco/tb.patch requiring overruns from D + 1 (lane 0, lone lanes) and D + 3 (subchannel B) (record 048)"
049,2026-12-24,3ba9ab0,eco,89.2,0,12.6,0,0,,"functional ECO of release 1.1 on the 1.0 routed database, six attempts: signature-matched cones, mirrored gated branches, held cells locked; attempt 6 setup +89.2 ps and hold +12.6 ps in sign-off's slack check, slew clean, 90 held cells moved (record 049)"
050,2026-12-24,2349a26,eco,,,,0,,,"attempt 7 with held cells locked through both repairs: sign-off frozen check passes, 17,229 cells added, 8,300 removed, none moved or resized, 36,868 nets rerouted; views built, LEF equal to 1.0's, views check 0 registers unclocked; scan shift and four-state check pass (record 049)"
052,2026-12-24,6c7fb7d,rtl,,,,,,,"review cases F1, F2, F6 and F7 of the 1.1 fix (make readpath_review, seed 21, depths 4 to 10): 93 of 93 pass on eco/rtl.patch 3923130 with P1 to P4, 41 of 93 on release 1.0; steps of 99 ps in ten cycles and 740 ps drifts raise no overrun, flush or lap alarm; latest beat 8T + 337 ps after a 740 ps drift; F6 declares no overrun; the reviewer's 450 ps step still delivers rewritten word 49 with no overrun (record 052)"
051,2026-12-24,6c7fb7d,signoff,,,,,,,"make signoff with --release --record in a fresh clone: both layouts rebuilt byte for byte, views and own checks pass; sign-off refuses --release with --record; the two configurations side by side ran out of memory; the ECO configuration's recorded run failed equivalence on 381 lane receiver registers, from a signature collision in the ECO's cone matching (record 051)"
053,2026-12-24,de24283,signoff,92.8,0,11.6,0,0,,"whole sign-off run of the ECO configuration with --record: SIGNOFF PASS, 30 checks; frozen 17,428 added, 8,505 removed, none moved; mutants 29 of 30 and 19 of 20; scan shift and four-state check on the ECO netlist pass; model check misses the shift hold of lane15_vld at FF by 0.1 ps (record 053)"
054,2026-12-24,c9c276d,signoff,92.8,0,11.6,0,0,,"make signoff with --release from a fresh clone: layouts rebuilt equal to run 053's; SIGNOFF PASS for the ECO configuration (31 checks, record compared) and for release 1.0 (29 checks); own checks pass on the ECO layout but for the model check shift hold of lane15_vld at FF (5.1 ps against 5 ps, pending) (record 054)"
055,2026-12-24,c9c276d,rtl,,,,,,,"read-path cases F8-quiet and F8-quiet-drain2 at depths 6 to 10 pass on release 1.1 and fail on 1.0 (fault P4), a quiet count that waits for new words fails 5 of 6; P4 reset cases pass at depths 8 and 10; make readpath_review 104 of 104 on 1.1, 45 of 104 on 1.0; the model check miss of lane15_vld traced to the hand-off reference pin (1.2 ps) and the lumped 13.4 fF pin (4.0 ps), the view table within 0.05 ps of flat (record 055)"
056,2026-12-24,1811779,rtl,,,,,,,"read-path cases F4-core-reset and F4-phy-reset check every row of the reset table of Interface after each reset alone, with and without reads returning: 64 of 64 pass on release 1.1 at depths 4 to 10, 48 of 64 on 1.0 (LANE_LAP at depth 4); a write pointer that rst_phy_n zeroes fails them; make readpath_review 120 of 120 (record 056)"
057,2026-12-25,453ad92,signoff,95.2,0,11.1,0,0,,"a buffer at the lane15_vld pin in the functional ECO (view pin load 13.4 to 0.8 fF): whole sign-off of the ECO configuration with --record: SIGNOFF PASS, 30 checks; frozen 17,510 added, 8,505 removed, none moved, 37,557 nets rerouted; own checks pass, the model check within 4.3 ps everywhere (record 057)"
058,2026-12-25,294814d,signoff,95.2,0,11.1,0,0,,"release run of 1.1: make signoff with --release from a fresh clone on an empty machine, 2 h 24 min, 16.4 GB: SIGNOFF PASS for the ECO configuration (31 checks, record of run 057 and committed views compared) and for release 1.0 (29 checks); every own check passes on the ECO layout, the model check within 4.3 ps; a fresh timer with the hand-off shift SDC reads 12.6 ps of shift hold at FF against sign-off's 11.1 ps (record 058)"
059,2026-12-25,c019a61,grt,35.3,,13.3,0,,17392,"lane regions, hold exceptions at the scan flops' D (shift) and SI (func) pins, designed lane trees, reset trees, channel mouths at 40% in global placement; trials to the trees and global route: rck insertion 108 to 133 ps (CTS estimate), hold buffers 4,279 + 627 after the trees against 8,110 + 4,090 before (record 059)"
060,2026-12-25,c019a61,signoff,77.9,0,9.0,0,0,17401,"first routed layout of the lane regions: sign-off's timing group alone fails constrained (1,371 functional inputs with hold cut in shift) and clocks (221 pins over 60 ps of clock slew at TT below the lane entry gates); Gray buses 158.0 / 58.4 ps at SS; 20,969 cells added (record 060)"
061,2026-12-25,c019a61 and uncommitted changes,grt,9.7,,11.9,0,,,"trees below the lane entry gates: lane insertion up to 158 ps and about 2,000 hold buffers between captures and entries, so the trees were taken out and each gate gets a twin instead (record 061)"
062,2026-12-25,ed6283b,signoff,,,,0,0,17599,"gate twins, scan_en tree, functional inputs asynchronous in shift: whole sign-off with --record stopped after crossings failed on a synchronizer first stage driving a lockup latch at a chain's start; every other finished check passed, 165.0 mW; 21,982 cells added (record 062)"
063,2026-12-25,a7888fb,signoff,80.3,0,9.6,0,0,17709,"CI 1,610 s at 4178b3e; no first stage before a lockup latch, M4 without reserve: whole sign-off with --record: SIGNOFF PASS, 29 checks, 165.4 mW, IR 1.32%; own checks pass, the model check within 4.3 ps with the functional inputs left out in shift; ck_core 307.0 / 61.4 ps, lane trees 98.0 to 112.4 ps; Gray buses 48.4 / 144.8 ps at SS; 22,703 cells added, 8 hold buffers on lane captures (record 063)"
064,2026-12-25,deca093,release,80.3,0,9.6,0,0,17709,"release run of the lane regions: make signoff with --release in a fresh clone of deca093 with an empty HOME, 1 h 43 min, 12.5 GB: SIGNOFF PASS, 29 checks, run 063's figures to the last digit, with the project's own rows in signoff/pending; every own check passes; early runs show the asynchronous functional inputs of shift, not the D-pin exception, take the shift audit to about 20 minutes (record 064)"
065,2026-12-25,deca093 and uncommitted changes,slack,81.9,,1.7,0,,,"global placement keeps none of its repair cells, and every hold repair mends only missed ends: 18,768 cells added, but hold at FF +1.7 ps in func and +2.2 ps in shift at sign-off, so the hold repair keeps its slack in hand; the 8 lane capture hold buffers of run 063 come from the repair's padding of ends with 82 to 87 ps of hold (record 065)"
066,2026-12-25,7ba6c1f and 8cc98c3,slack,63.8,,4.5,0,,,"lane capture nets dont_touch from pin to register in the hold repair on the global routes: no lane capture hold buffer; func hold at FF +4.5 ps on write-data inputs, so the hold ECO also judges func, 48 pins at FF; 20,189 cells added (record 066)"
067,2026-12-25,0782124,signoff,63.8,0,10.0,0,0,17552,"whole sign-off of the layout with the func hold ECO with --record: SIGNOFF PASS, 29 checks, 164.8 mW, wire 1,276,380 um; 20,189 cells added, none on lane captures (record 067)"
068,2026-12-25,3bae189,release,,,,0,0,,"release attempt: make signoff with --release in a fresh clone of 3bae189; the layout rebuilt as in run 067, but the views check failed on make's notice that the stock flow, run with -j 1, resets the job slots, so the run was stopped and the check passes that one notice since a3b4d14 (record 068)"
069,2026-12-25,a3b4d14,release,63.8,0,10.0,0,0,17552,"release run of 1.2: make signoff with --release in a fresh clone of a3b4d14 with an empty HOME, 1 h 33 min, 13.9 GB: SIGNOFF PASS, 29 checks, run 067's figures to the last digit, views rebuilt and read back; every own check passes (record 069)"
070,2026-12-26,f95ded2,signoff,64.5,0,10.0,0,0,17550,"layout of the mended training path (blocks of 2048 beats, edge finder reads up to delay_last, registered PHY reset in the sequencer) with --record: SIGNOFF PASS, 29 checks, 164.8 mW; the clock report missed: ck_core skew 94.1 ps from one weak branch of tap 0, so the hold ECO now strengthens late branches (record 070)"
071,2026-12-26,a3cb277,release,64.5,0,10.0,0,0,17550,"hold ECO strengthens the late branch of tap 0 (3 buffers resized): ck_core skew 78.5 ps; release run of 1.3 in a fresh clone of a3cb277 with an empty HOME: SIGNOFF PASS with --release, 29 checks, record 19 of 19 within 2% of run 070, views equal to the committed ones; own checks on the same layout (record 071)"
072,2026-12-26,8bd2628,signoff,60.9,0,8.7,0,0,17552,"layout of release 1.4 (delay update held until its MR write is accepted): M3 keeps every track in global routing (one track over at the channel mouth of maps 8 and 9 before), the clock ECO strengthens every buffer up to the designed tree below BUFx12f (tap 2's late branch behind a BUFx4); with --record after the views were copied: SIGNOFF PASS, 29 checks, ck_core skew 64.6 ps, 21,128 cells added (record 072)"
073,2026-12-26,84bb321,release,60.9,0,8.7,0,0,17552,"release run of 1.4: make signoff with --release in a fresh clone of 84bb321 with an empty HOME, 1 h 44 min: SIGNOFF PASS, 29 checks, record 19 of 19 equal to run 072, views equal to the committed ones; every own check passes; CI in another fresh clone passed in 1,230 s (record 073)"
