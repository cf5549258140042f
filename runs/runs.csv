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
