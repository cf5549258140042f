# Balsamroot-TRN

Balsamroot-TRN is the read-alignment and training engine of one DDR5-8400 RDIMM channel of a server SoC.
It captures twenty 32-bit PHY lanes on their own divided read strobes, aligns them per 40-bit subchannel and returns 640 bits per 952 ps core cycle to the memory controller.
For training it drives per-DQ LFSR patterns into the write path, counts errors per DQ bit at each write-delay step in ten 256x128 error maps, reduces each delay sweep to pass-window edges in five 64x256 edge tables, and steps delay, Vref and DFE while issuing the reads, writes and refreshes that training needs.
It is one flat block on ASAP7 at 1.05 GHz, with about 106,000 placed cells besides taps and fill, and 15 SRAM macros.

![Placement of the routed layout: cells by unit, the 15 macros, the 20 lane regions of the south band and the pin groups](doc/layout_placement.png)

The picture shows the placement of the release 1.4 layout (runs 072 and 073), drawn from its routed DEF by `flow/layout_pictures.py` (`make pictures`).

**Release 1.4 is commit 84bb321, signed off with the release bars from a clean checkout in run 073.** Release 1.4 mends one fault of the sequencer (Specification, section Release notes): the sweep's delay update now waits for the acceptance of the Vref or DFE write before it, not for an empty output buffer, so a PHY reset that withdraws a held MR write no longer lets the step's delay reach the PHY. Sequencer and Specification state the mended behaviour, and the issue model checks the PHY reset's split between the output buffer and the sequencer's register of it. The layout was rebuilt from synthesis with release 1.3's floorplan; global routing keeps every track of M3, and the hold ECO's step for a late branch of the core tree reaches every generated buffer up to the designed tree (records 072 and 073).
One target is still missed and stands in `signoff/pending`: the layout adds 21,128 cells against the 16,000 asked.

Release 1.3 is commit a3cb277 (run 071), release 1.2 is commit a3b4d14 (run 069), release 1.1 is commit 294814d (run 058) and release 1.0 is commit ac39aa8 (run 046); each release is rebuilt and signed off with `make signoff SIGNOFF_FLAGS=--release` in a clean checkout of its commit.
Release 1.1 fixed four faults that a design review of the two-word pop found after release 1.0 (Design review, section Review of the two-word pop), as a functional ECO on the release 1.0 layout; its RTL and testbench changes are now folded into `rtl/` and `tb/`, and its patches, make include, scripts and sign-off configuration are kept in `eco/release_1_1/`, outside the build and CI, as they ran from `eco/`, `flow/` and `signoff/` at commit 294814d.

## Targets and results

Figures from the release run 073 of commit 84bb321 (whole sign-off run with the release bars at SS 0.63 V 100 C, TT and FF with extracted parasitics, then the project's own checks on the same layout), unless the row names another source; they equal those of the recorded run 072 of the same layout.
Records of each run are in `runs/`.

| target | specification | measured | run |
|---|---|---|---|
| ck_core period at SS, func | 952 ps | setup slack +60.9 ps | 073 sign-off |
| hold, func | 0 ps at SS and FF | +32.1 ps at SS, +10.3 ps at FF | 073 sign-off |
| hold, shift | 0 ps | +28.6 ps at SS, +8.7 ps at FF | 073 sign-off |
| ck_core tree at SS | skew 80 ps, insertion 350 ps | skew 64.6 ps, insertion 325.7 ps | 073, `make clock_report` |
| rck0 to rck19 trees at SS | skew 80 ps, insertion 350 ps; 145 ps so that a capture needs no delay cell | skew 9.2 to 20.5 ps, insertion 98.0 to 110.2 ps | 073, `make clock_report` |
| lane regions | every lane receiver register in its lane's region, write-path output registers in the band | 6,360 of 6,360 and 642 of 642 | 073, `make lane_places` and the floorplan check |
| hold buffers at lane captures, func | none | none | 072, `make cell_classes` |
| Gray buses at SS and FF | spread 150 ps, end to end 600 ps | worst 46.4 ps spread (46.1 ps with the clock arrivals) and 143.1 ps end to end at SS and 18.7 ps (18.2 ps) and 66.8 ps at FF | 073, `make views` |
| cells added by the layout | at most 16,000 | 21,128; **missed** | 072, `make cell_classes` |
| cell area | below release 1.1's 18,090.6 um2 (goal 17,900) | 17,552 um2 | 073 sign-off |
| power on the workload | below release 1.1's 170.0 mW (goal 168) | 164.6 mW, about 99 mW of it the SRAM figures that the limits give | 073 sign-off |
| read throughput | 640 bits per core cycle | 640 | 073, bench run workload |
| read return | seven stages beyond the offset | every beat in its window | every bench run |
| training path | a clean channel counts zero at every `SWEEP.beats`; a reversed sweep takes its one step; no register takes the asynchronous PHY reset as data; no delay update ahead of an MR write that was not accepted | 0 counts on 80 DQs at 2085 beats; edges 200 on every DQ of a 200-to-100 sweep; the six split cases of the sequencer-level reset bench, the commands run's lane resets at the Vref and DFE writes and the reset-cone check pass, and fail on the RTL of the release they mend | 073, bench runs sweep and commands, `make sequencer-reset`, `make reset_cones` |
| review faults P1 to P4 | no overrun, flush or lap alarm inside the tolerance, every rewrite before a pop declared, drains declare only real overruns | 120 of 120 runs of the review cases at depths 4 to 10 on release 1.1's RTL | 056, `make readpath_review` |
| elastic buffer depths | even, 4 to 10 | 4, 6, 8 and 10 pass the read-path regression with drifting phases; 6 built | 048, `make readpath` |
| static IR drop per rail | 3% | 1.37% VDD, 1.29% VSS (VDD and VSS fed on M9) | 073 sign-off |
| SLVT share | 35% of cells | 7.5% | 073, `make layout_figures` |
| outline and pins | frozen: die at most 68,200 um2; every pin's place, layer and order as release 1.1 | 614.52 x 110.97 um; the LEF byte for byte release 1.1's | 073 sign-off, `views/` |
| instances | about 50,000 (estimate) | 85,887 synthesized, sign-off's count; 105,597 placed | 073, `make layout_figures` |
| signal layers | M1 to M7, power on M8 and M9 | met (routing check) | 073 sign-off |
| DRC, LVS | kit deck, no error | 0 router violations; DRC and LVS pass | 073 sign-off |
| coverage | 90% of lines and branches | 99.1% of lines, 97.4% of branches | 073 sign-off |
| mutants | | 29 of 30 and 19 of 20 caught | 073 sign-off |
| scan shift, 16 chains | every chain shifts, reset synchronizers left out | 24,263 flops and 33 lockup latches, 0 mismatches; `scan_en` asserted at 1 at every shift edge | 073, `make scan_shift` |
| Liberty views against the layout | | func and shift within the 5 ps tolerance at SS and FF (0 of 108 comparisons over; largest 3.6 ps) | 073, `make model_check` |
| Murphi models of the sequencer | no error | protocol model 15,817,869 states, issue model 3,154,077 states, and with two PHY resets at trefi 18 4,859,223 states, no error | `make model`, outside CI |

Power and IR drop rest on the SRAMs' stated powers and typical-only timing views, so they are estimates.
The Gray-bus report and the hand-off views are taken from OpenROAD's extraction of the final DEF, the extraction that sign-off times, and the Gray-bus spread is also given with the clock arrivals of each bit's registers.
The clock report reads late arrivals with the constraints' 5% late derate.

Release 1.4 against release 1.3, with the cells added by class from `make cell_classes`:

| figure | release 1.3 (run 071) | release 1.4 (run 072) |
|---|---|---|
| cells synthesized | 86,546 | 85,887 |
| cells added by the layout | 20,398 | 21,128 |
| hold buffers, func / shift and hold ECO | 5,317 / 779 | 5,889 / 750 |
| slew and capacitance repair | 2,396 | 3,068 |
| setup repair | 6,709 | 6,326 |
| port buffers | 2,828 | 2,832 |
| clock trees | 1,593 | 1,492 |
| designed reset and scan_en trees | 678 | 673 |
| cell area | 17,550 um2 | 17,552 um2 |
| power | 164.8 mW | 164.6 mW |
| wire length | 1,274,530 um | 1,305,849 um |
| ck_core tree at SS | 78.5 ps skew, 322.6 ps insertion | 64.6 ps skew, 325.7 ps insertion |
| mean ck_core arrival at the registers, SS / FF | 256.2 / 180.1 ps | 275.6 / 192.8 ps |
| Gray buses, worst at SS | 61.9 ps spread (62.0 ps), 152.9 ps end to end | 46.4 ps spread (46.1 ps), 143.1 ps end to end |
| setup slack at SS | +64.5 ps | +60.9 ps |
| hold slack at FF, func / shift | +11.0 / +10.0 ps | +10.3 / +8.7 ps |

## Closed and open

Run 073, `make signoff SIGNOFF_FLAGS=--release` in a fresh clone of commit 84bb321 with an empty HOME, rebuilt the layout from synthesis, built the views equal to the committed ones and gave `SIGNOFF PASS balsamroot` with the release bars (29 checks, the record 19 of 19 equal to run 072's); every own check passed on that layout (clock report, Gray buses at SS and FF, scan shift through 16 chains, four-state check, layout figures, lane places, model check in func and shift at SS and FF, the sequencer-level reset bench and the reset-cone check).
Release 1.4 is signed off.
`signoff/pending` holds one row of the project's own targets, the cells that the layout adds; sign-off's release bars judge sign-off's own checks and pass with it (runs 064, 069, 071 and 073).
Sign-off's own notes on what it left out: DRC on a sample of windows, LVS by metal tracing without device extraction, equivalence and gate simulation in func only, and the SRAMs as black boxes with typical-only timing.

Closed in release 1.4: the delay update's wait for the acceptance of its MR write, with a check in the bench's command checker that every run applies, lane resets at the Vref and DFE writes in the commands run (`make delay_reset_case` shows them failing on release 1.3's RTL), three cases of the sequencer-level reset bench that split the fall between the output buffer and the sequencer's register of the reset (`make sequencer_reset_case` shows them failing on release 1.3's sequencer), and the issue model with that split and the new check; global routing with every M3 track; the hold ECO's step for a late branch of the core tree up to the designed tree; the Integration chapter's clock, hold, power and view figures for the release 1.4 layout; the recorded sign-off (run 072) and the release run (run 073).
Closed in release 1.3 and kept: the training path's three faults, each with a test that fails on release 1.2's RTL (the sweep run's 2085-beat step and 200-to-100 sweep, the first three cases of `make sequencer-reset`); the reference model and the bench's command checker in the block order; the reset-cone check (`make reset_cones`, failing on release 1.2 by `make reset_cones_case`); the corrections and gaps of Interface and Sequencer.
Closed in release 1.2 and kept: the floorplan and clocking plan in the specification with its independent review (Design review, section Review of the release 1.2 floorplan, rows G1 to G10); the lane regions, held by the floorplan check in CI (`make floorplan_region_case` shows it failing); the designed lane trees, reset trees and `scan_en` tree; no hold buffer at a lane capture; hold exceptions at the scan flops' unsampled D and SI pins with the assertions they rest on (`make scan_shift_enable_case` and `make func_scan_enable_case` show them failing); global placement without its own repair cells; the hold ECO judging func as well as shift; the Gray-bus report with clock skew (`make gray_bus_skew_case`).
Closed since release 1.0 and kept: the RTL and its twelve-run testbench at full size with coverage and mutants in sign-off; the read path at every accepted depth and the review cases P1 to P4 and F1 to F9; the Murphi model checks of the sequencer; equivalence and gate simulation in sign-off; the four-state reset check; in CI, the function checks, the equivalence proof of the placed netlist, the early sign-off and the floorplan check.
The block is one flat level, so there is no hierarchy to time flat.
The specification's limits are used as locked; the test ports and the shift mode, for which it gives no budget, get their own in the configuration.

Open and known weaknesses:

- The layout adds 21,128 cells to the 85,887 synthesized, against a target of 16,000 (release 1.1: 32,028; release 1.2: 20,189; release 1.3: 20,398). The rest is mostly the setup repair after the trees (6,326, the packet port's 1,280-bit readout first), hold at the SRAM inputs and the controller write-data inputs (5,889 in func; the SRAMs ask 50 ps of hold, and the 80 ps skew of the core tree lets their clocks advance only about 15 ps), the slew and capacitance repair after placement (3,068), and port buffers at every port, which sign-off asks (2,832). A hold repair of only the ends that miss its margin saves about 1,400 more cells but left +1.7 ps of hold at FF (record 065), so it was not kept. `signoff/pending` holds the miss.
- Setup at SS has +60.9 ps against release 1.3's +64.5 ps. Hold at FF has +10.3 ps in func and +8.7 ps in shift. The hold ECO buffers the pins that its judgement finds within the flow's 10 ps margin and afterwards requires only positive hold, and 10 scan inputs ended between 8.7 and 10 ps in shift at FF.
- The core tree step still leaves a late branch (81.7 ps at the trees on this layout, behind a BUFx4 branch point that the early leaves of controller inputs load), and only the hold ECO on the routed layout brings it within 80 ps. The tap balancing estimates depth before the early leaves are hung, so it gave the tap of the late branch two delay buffers, and the mean core arrival rose by about 20 ps to 275.6 ps at SS, which the chip's clock must match (Integration, section Clocks).
- The SRAM clock pins and the controller input registers are moved against the mean arrival of all core registers, not against the registers that drive the SRAMs, so the SRAM clocks' advance varies from layout to layout (7 to 16 ps before the comparator's registers, records 060 and 061).
- The func assertion on `scan_en` samples it at ck_core edges only, and both assertions check only the benches' own stimulus; the rule on the tester and the SoC is in Interface.
- Mutant 7 still survives: a lane entry gate with its clock inverted writes the entry half a cycle early, which no zero-delay test at the ports can see; at the stated 45% duty cycle its enable settles only 8.5 ps before the falling edge. The count discard mutant is set aside by the mutant check, and `make discard_proof` proves that it changes no output (outside CI). The check that catches survivor 16 depends on where lane 15's pointers stand when its burst starts.
- Review rows F3 (no test of its stated edge), F4 (one reset length and DRAIN setting, no time limit on the copies under `rst_phy_n`), F8 (DRAIN below the read latency, seeds that do not vary the run) and F9 (wording only) stay as release 1.1 left them; a 450 ps phase step outside the rate bound is not tested.
- Two lanes crossing their sampling points in opposite directions set `LANE_SLIP` in normal operation, in every release; it was not changed.
- A rewrite of a drained word by one or two words may go undeclared; the word is discarded, and Interface states it.
- The refresh deadline holds only if the controller accepts commands within its stated bound. Two PHY resets that split between the output buffer and the sequencer's register can lose a refresh of a rank that owes four below the model's trefi of 18, which section Refresh allows. The testbench checks the `phy_dly` pulses of delay-write packets only in its directed delay-write case. The read-path regression's older cases were written by the read path's author.
- The commands run's lane resets at the DFE write pass on release 1.3's RTL too, because in simulation the fall reaches every register at one edge; only the sequencer-level bench shows that write's hazard. The bench's cases with the fall reaching the sequencer's register first pass on every release by construction. The choosing cycle of an MR write is found at the ports from a first sweep, so the case assumes two identical sweeps; the bench checks the write on `ctl_cmd_data` to catch a miss.
- The reference model refuses a sweep whose first step lies above its last, so the bench's reversed sweep is judged against its own expected edges. The Murphi models use two beats a step and do not reach a block boundary, and the issue model splits the PHY reset by at most one edge. The sequencer-level reset bench splits each case at one edge with one fall offset, and `end_to_idle` and `wait_count` are not split on their own. The reset-cone check reads the RTL, one reset at a time, with `scan_mode` low.
- CI took 1,230 s in a fresh clone of commit 84bb321 with an empty HOME beside the release run, over its 20-minute aim (record 073). The early sign-off's audit of the shift constraints takes about 20 minutes on its own, from the 1,371 functional inputs that shift bounds as asynchronous (record 064); the function checks, the reset bench and the reset-cone check run beside the flow. The bench's twelve runs take about 48 s together in sign-off, over the 40 s that sign-off advises for its gate simulation and mutants.
- Equivalence and gate simulation cover func only; DRC runs on a sample of windows, LVS traces metal only; the TT corner of the views is not compared with the layout, and the committed Liberty views take about 29 MB.

**RTL freeze** is declared at commit cfbf6dd: 74,938 cells synthesized at `ELASTIC_DEPTH` = 6, 33,785 um2 of cells and macros, from which the outline followed at 52% utilization (core 610.20 x 106.65 um, die 614.52 x 110.97 um).
The floorplan takes that outline as given, and the locked limits hold it by a goal on die_area_um2.
Two RTL changes followed the freeze before release 1.0, each for a failing case: the packet port starts both links afresh whenever `ctl_ready` falls, for design review S5 (commit 1f3f754, 74,614 cells); and the core pops two words of a lane in one cycle after its phase drifts through its sampling point, with the overrun check three cycles after a pop made only for words that waited (commit 07fa7c1, 82,170 cells, run 039).
`rtl/` and `tb/` hold release 1.4's function. Release 1.0 is rebuilt from commit ac39aa8, release 1.1 from commit 294814d, release 1.2 from commit a3b4d14 and release 1.3 from commit a3cb277, each by `make signoff SIGNOFF_FLAGS=--release` in a clean checkout of that commit.
`ELASTIC_DEPTH` stays 6, the plan's value.
The specification's release notes list every change since the freeze.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file; top `balsamroot` |
| `tb/` | self-checking top-level testbench and its SRAM and kit-cell models, and the sequencer-level PHY reset bench |
| `model/` | Python reference model and case generator; `model/murphi/` the sequencer's Murphi models |
| `tests/` | cases written here (`tests/cases/`), the read-path regression, the scan-shift and four-state benches, the formal proof of the count discard, the reset-cone check |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | floorplan generator, layout hooks, clock-tree, scan, hold ECO, view, report and check scripts |
| `views/` | the hand-off LEF, Liberty views and stand-alone SDCs, generated by `make views` |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools (see `tools/README.rst`) |
| `signoff/` | sign-off configuration (`balsamroot.toml`), the specification's limits and the list of open items |
| `doc/` | specification, interface, sequencer, design review and integration notes |
| `eco/release_1_1/` | release 1.1's functional ECO on the release 1.0 layout, as it ran at commit 294814d; outside the build and CI |
| `runs/` | table of layout runs and a record of each run that decided something |

## Use

The project needs the installed `signoff` command (the sign-off), OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD and OpenSTA, KLayout with its Python module, Verilator, rumur and Python 3.
The tools that run each step are listed in `tools/README.rst`.
`build/` holds every result and is never committed.

| command | what it does |
|---|---|
| `make ci` | the test command, run by `.ci/run` on every landing: lock, design, bench, mutants and coverage; the sequencer-level reset bench and the reset-cone check; synthesis through placement; the floorplan check; the equivalence proof of the placed netlist; the early sign-off on the placed DEF; the function checks run beside the flow |
| `make -f tb/bench.mk bench` | the twelve testbench runs in Verilator (`make -f tools/sim.mk sim` in the four-state simulator) |
| `make sequencer-reset` | the sequencer alone under a PHY reset that reaches its registers on both sides of an edge, six cases (`make sequencer_reset_case` shows cases 1 to 3 failing on release 1.2's sequencer and cases 4 to 6 on release 1.3's) |
| `make delay_reset_case` | the commands run built on release 1.3's RTL from git, which must fail on its lane resets at the Vref write (outside CI, about 4 minutes) |
| `make reset_cones` | every register that an asynchronously asserted reset reaches without clearing it, against `tests/reset_cones/allowed.txt` (`make reset_cones_case` shows it failing on release 1.2's sequencer) |
| `make model` | the Murphi model checks of the sequencer: the protocol model, the issue model, and the issue model with two PHY resets (outside CI, about 5 minutes) |
| `make model-test model-cases` | the reference model's tests and the testbench cases it generates |
| `make readpath` | the read path alone at depths 4 to 10; `make readpath_trace` traces one lane at depth 4 |
| `make readpath_review` | the review cases P1 to P4 and F1, F2, F4, F6, F7 and F8 at their depths, on `READPATH_SOURCE=rtl` or another source folder; `make readpath_review_case`, `make readpath_review_quiet_case` and `make readpath_review_reset_case` show them failing on mutated copies |
| `make depth_trial` | cell counts at each accepted elastic buffer depth |
| `make synth floorplan place cts route eco final` | the layout, stage by stage; a stage restarts when the content of one of its inputs changes |
| `make views` | the hand-off views of the final layout into `build/views`, with the Gray-bus report and the read-back `make views_check` (`make views_check_case` shows it failing); `make views_copy` copies the committed ones to `views/` |
| `make signoff` | the layout to GDS, the views, the whole sign-off run (`SIGNOFF_FLAGS=--release` for the release bars), then the clock report, Gray-bus report, scan shift, four-state check, layout figures, lane places and model check on the final layout, the sequencer-level reset bench and the reset-cone check |
| `make equiv` | the equivalence proof of the placed netlist |
| `make gray_bus scan_shift layout_figures xcheck` | the project's own checks, on the placed design unless a layout is given |
| `make routed_checks` | the own checks, the clock report and the model check on the final layout, as `make signoff` runs them |
| `make lane_places` | where each lane receiver's registers lie in a layout |
| `make model_check` | the func and shift Liberty views against the flat sign-off timing (`make model_check_case` shows it failing) |
| `make model_check_port` | one input's hold path timed flat, from the driving cell and from ideal ramps, with the reference pins' arrivals, to trace a model check difference (`MODEL_PORT`, `MODEL_PORT_MODE`, `MODEL_PORT_CORNER`) |
| `make cell_classes` | every cell that the layout adds after synthesis, by class |
| `make pictures` | the placement picture of this README and the floorplan figure of the specification |
| `make floorplan_case` | the floorplan check failing on a die wider than the frozen outline; `make floorplan_region_case` failing on a lane register outside its region |
| `make scan_shift_enable_case`, `make func_scan_enable_case` | the `scan_en` assertions failing on a dropped shift edge and on `scan_en` high in function |
| `make gray_bus_skew_case` | the Gray-bus report failing on a capture clock moved 200 ps |
| `make discard_proof` | the proof that a count discard outside RUN changes no output (outside CI, about 5 minutes) |
