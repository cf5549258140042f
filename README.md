# Balsamroot-TRN

Balsamroot-TRN is the read-alignment and training engine of one DDR5-8400 RDIMM channel of a server SoC.
It captures twenty 32-bit PHY lanes on their own divided read strobes, aligns them per 40-bit subchannel and returns 640 bits per 952 ps core cycle to the memory controller.
For training it drives per-DQ LFSR patterns into the write path, counts errors per DQ bit at each write-delay step in ten 256x128 error maps, reduces each delay sweep to pass-window edges in five 64x256 edge tables, and steps delay, Vref and DFE while issuing the reads, writes and refreshes that training needs.
It is one flat block on ASAP7 at 1.05 GHz, with about 118,000 placed cells besides taps and fill, and 15 SRAM macros.

![Placement of the routed layout: cells by unit, the 15 macros, the south band's 20 lane columns and the pin groups](doc/layout_placement.png)

The picture shows the placement of the release 1.1 ECO layout (run 057), drawn from its routed DEF by `flow/layout_pictures.py` (`make pictures`).

**Release 1.1 is commit 294814d: SIGNOFF PASS for both configurations with the release bars from a clean checkout (run 058), and every own check passes on the ECO layout.** Later commits only record that run. Release 1.1 is a functional ECO of release 1.0 on its routed database. Its first release run (run 054, commit c9c276d) gave SIGNOFF PASS for both configurations, but the model check missed by 0.1 ps on the shift hold of `lane15_vld` at FF, from the 13.4 fF of that port's long net lumped at its pin in the Liberty views (record 055). The ECO now puts a buffer at that pin (record 057). Run 058 rebuilt the release 1.0 layout and the ECO from a clean checkout of 294814d on a machine with no earlier build, gave `SIGNOFF PASS balsamroot_eco: 31 passed` (its figures equal to the record of run 057) and `SIGNOFF PASS balsamroot: 29 passed`, and every own check passed on the ECO layout, the model check within 4.3 ps everywhere.
Release 1.0 is commit ac39aa8 (run 046).

Release 1.1 fixes four faults that a design review of the two-word pop found after release 1.0 (Design review, section Review of the two-word pop): an overrun check with no margin at the stated stall tolerance, a wait of 4 cycles that independent drift of several lanes gives, a lap alarm set with no lap, and drains that declared overruns that did not happen.
The fix, a patch in `eco/` to the frozen RTL, gives each lane's alignment FIFO six entries instead of four, sets the lap alarm only at a lead above D + 4, and leaves pops made during a drain out of the check three cycles after a pop.
It changes Interface in four places: each lane's phase must stay within a range shorter than 750 ps and change by less than 100 ps in ten rck cycles within a stream, `LANE_LAP` is set only at the leads that Interface lists per depth (never at depth 4), a rewrite of a drained word by one or two words may go undeclared (the word is discarded), and each rck needs a duty cycle of 45% to 55%.
The stall tolerance per depth is unchanged, two ready-low cycles at depth 6.

## Targets and results

Figures from the recorded run 057 on the ECO layout (whole sign-off run at SS 0.63 V 100 C, TT and FF with extracted parasitics), unless the row names another source; the release run 058 rebuilt that layout from a clean checkout of 294814d and read the same figures.
Records of each run are in `runs/`.

| target | specification | measured | run |
|---|---|---|---|
| ck_core period at SS, func | 952 ps | setup slack +95.2 ps (TT +189, FF +240) | 057 sign-off |
| hold, func | 0 ps at SS and FF | +35.7 ps at SS, +13.3 ps at FF | 057 sign-off |
| hold, shift | 0 ps | +35.7 ps at SS, +11.1 ps at FF | 057 sign-off |
| ck_core tree at SS | skew 80 ps, insertion 350 ps | skew 67.9 ps, insertion 318.1 ps (1.0: 61.5 and 307.1) | 057, `make eco_clock_report` |
| rck0 to rck19 trees at SS | skew 80 ps, insertion 350 ps | skew 5.1 to 17.2 ps, insertion 177.0 to 253.7 ps | 057, `make eco_clock_report` |
| Gray buses at SS and FF | spread 150 ps, end to end 600 ps | worst 130.3 ps and 433.8 ps at SS, 54.9 ps and 201.8 ps at FF (lane 19 read) | 057, `make views` |
| read throughput | 640 bits per core cycle | 640 | 057, bench run workload |
| read return | seven stages beyond the offset | every beat in its window | every bench run |
| review faults P1 to P4 | no overrun, flush or lap alarm inside the tolerance, every rewrite before a pop declared, drains declare only real overruns | 42 of 42 runs of the P1 to P4 cases at depths 4 to 10 (15 of 42 on release 1.0), and 120 of 120 with the cases of the fix's review (57 on release 1.0) | 047, 048, 055, 056, `make readpath_review` |
| elastic buffer depths | even, 4 to 10 | 4, 6, 8 and 10 pass the read-path regression with drifting phases; 6 built | 048, `make readpath` |
| static IR drop per rail | 3% | 1.01% (VDD and VSS fed on M9) | 057 sign-off |
| SLVT share | 35% of cells | 8.1% | 057, `make layout_figures` |
| outline | frozen at RTL freeze: die at most 68,200 um2 | 614.52 x 110.97 um (68,193 um2, 5.5:1), unchanged by the ECO | 057 sign-off |
| instances | about 50,000 (estimate) | 86,505 synthesized for 1.1 (82,155 for 1.0), sign-off's count; 118,533 placed | 057, `make layout_figures` |
| ECO disturbance | no held cell moved or resized; cells added, removed and nets rerouted within the goals from the patch's size | 17,510 cells added (goal 17,800), 8,505 removed (goal 8,600), none moved or resized, 37,557 nets rerouted (goal 40,000) | 057 sign-off (frozen) |
| signal layers | M1 to M7, power on M8 and M9 | met (routing check) | 057 sign-off |
| DRC, LVS | kit deck, no error | 0 router violations; DRC and LVS pass | 057 sign-off |
| coverage | 90% of lines and branches | 99.1% of lines, 97.3% of branches | 057 sign-off |
| mutants | | 29 of 30 and 19 of 20 caught | 057 sign-off |
| scan shift, 16 chains | every chain shifts, reset synchronizers left out | 24,239 flops and 39 lockup latches, 0 mismatches on the ECO netlist; on no chain only the 84 reset synchronizer stages | 057, `make scan_shift` |
| Liberty views against the layout | | func and shift within 5 ps at SS and FF, worst 4.3 ps (hold of `lane3_dq[4]`, shift at FF); `lane15_vld` 1.5 ps (5.1 ps in run 054, before its pin buffer) | 057, `make model_check` |
| power on the workload | | 170 mW, about 99 mW of it the SRAM figures that the limits give | 057 sign-off |

Power and IR drop rest on the SRAMs' stated powers and typical-only timing views, so they are estimates.
The Gray-bus report and the hand-off views are taken from OpenROAD's extraction of the final DEF, the extraction that sign-off times.
The clock report reads late arrivals with the constraints' 5% late derate.

## Closed and open

Run 058 signed off both configurations with the release bars from a clean checkout of the release commit 294814d: the ECO configuration with 31 checks against the record that run 057 wrote in `runs/signoff.csv`, and the release 1.0 configuration with 29 checks against the record of run 045.
`signoff/pending` is empty.
Sign-off's own notes on what it left out: DRC on a sample of windows, LVS by metal tracing without device extraction, equivalence and gate simulation in func only, and the SRAMs as black boxes with typical-only timing.

Closed: the RTL and its twelve-run testbench at full size, with coverage and mutants passing in sign-off; the read path at every accepted depth, with the review faults P1 to P4 reproduced on release 1.0 and passing on 1.1; the Murphi model checks of the sequencer; func and shift timing at every corner on both layouts; the functional ECO as a scripted stage on the release 1.0 routed database (`make functional_eco eco_final`), compared with that database by sign-off's frozen check; the clock trees against the project's clock report; routing, DRC, LVS, grid, IR drop, power, equivalence and gate simulation in sign-off; the Gray-bus report at SS and FF; the scan shift through all 16 chains of the ECO netlist; the four-state reset check on the ECO netlist; the hand-off views of release 1.1, with the LEF equal to release 1.0's, read back in fresh timer sessions with no register unclocked in either mode (`make views_check`), held equal to the committed ones by sign-off, and the func and shift views judged against the flat timing (`make model_check`); in CI, the function checks of the patched design, the equivalence proof of the placed netlist, the early sign-off and the floorplan check.
`make signoff` builds the release 1.0 layout and the ECO from a clean checkout, builds the views, runs the whole sign-off of both configurations and then the own checks on the ECO layout.
The block is one flat level, so there is no hierarchy to time flat.
The specification's limits are used as locked in both configurations; the test ports and the shift mode, for which it gives no budget, get their own in the configurations.

Open and known weaknesses:

- Mutant 7 still survives: a lane entry gate with its clock inverted writes the entry half a cycle early, which no zero-delay test at the ports can see. Interface now requires rck's duty cycle to be 45% to 55%; at 45% the inverted gate's enable settles only 8.5 ps before the falling edge, so the reasoning that keeps it harmless has a thin margin. The count discard mutant is set aside by the mutant check, and `make discard_proof` proves that it changes no output (outside CI). Survivor 16 of a trial run (the lap alarm's lead with a bit stuck) is caught by a check added to the stalls run, which depends on where lane 15's pointers stand when its burst starts.
- Hold at FF has 11.1 ps in hand in shift, at the controller input `ctl_wr_data[115]`, and 13.3 ps in func. Chip-level timing may read hold inside the block a few picoseconds worse than the block alone.
- The review of the fix (Design review, rows F1 to F9) was answered in the documents: a bound on the rate of phase change, a phase range of 750 ps, the latency after an earlier crossing, the state after each reset, the offset range and the drain's quiet cycles. Regression cases cover F1, F2, F6 and F7 (record 052), F4 (the state after each reset alone, record 056) and F8 at depths 6 to 10 (record 055); F9 is wording only, F3 has no test of the stated edge, and F5 rests on the P4 cases (records 048, 052 and 055).
- Two lanes crossing their sampling points in opposite directions become eligible two cycles apart and set `LANE_SLIP` in normal operation, in release 1.0 as in 1.1 (seen in the model of the fix's argument, outside the faults P1 to P4); it was not changed.
- A rewrite of a drained word by one or two words may go undeclared; the word is discarded, and Interface states it.
- The lane receivers' buffer entries, pointers and synchronizers do not sit in the south band that the plan gave them: in the release 1.0 layout, which the ECO keeps, only 936 of the 6,360 lane receiver registers lie in the lowest 10 um and 4,013 lie between 50 and 90 um, beside the deskew stage, so the lane trees reach most of the block's height (`make lane_places`). The floorplan was not changed.
- The ECO is larger than the RTL change: every cone whose function changed is copied, which includes the entry multiplexers of the four existing alignment entries, whose select changed, so 8,505 layout gates were removed and 17,510 cells added. Its exception list for sign-off's frozen check is written by the ECO itself, and the check confirms that no other held cell moved, changed or lost a clock connection.
- The Liberty views read lane inputs optimistic on hold in `shift` at FF by 1.4 to 4.3 ps (`lane3_dq[4]`), inside the model check's 5 ps, because the constraints' driving cell sees a lumped pin capacitance where the layout has a routed net, and the hand-off SDC counts from one reference pin for both corners. The integration notes ask for 5 ps of hold margin on lane inputs timed with the views. Only `lane15_vld`, whose difference was over the tolerance, got a buffer at its pin. For the same reason a fresh timer session with the hand-off shift SDC reads the block's worst shift hold at FF, at `ctl_wr_data[115]`, 1.5 ps higher than sign-off (12.6 ps against 11.1 ps, record 058).
- The equivalence proof of CI covers the placed netlist of release 1.0; sign-off's equivalence check proves the ECO netlist against the patched synthesis. Both cover func mode only.
- The refresh deadline holds only if the controller accepts commands within its stated bound.
- The testbench checks the `phy_dly` pulses of delay-write packets only in its directed delay-write case, and elsewhere only the pulses of sweep steps. Its controller model's repeat of a delay write shares the request queue with the test through a simple lock.
- The read-path regression's older cases were written by the read path's author; the review cases were written from the faults' descriptions, and their rewrite flag takes the rck edge as the moment of a rewrite, without the entry's data-path delay.
- The TT corner of the views is not compared with the layout, and the committed Liberty views take about 29 MB.

**RTL freeze** is declared at commit cfbf6dd: 74,938 cells synthesized at `ELASTIC_DEPTH` = 6, 33,785 um2 of cells and macros, from which the outline followed at 52% utilization (core 610.20 x 106.65 um, die 614.52 x 110.97 um).
The floorplan takes that outline as given, and the locked limits hold it by a goal on die_area_um2.
Two RTL changes followed the freeze before release 1.0, each for a failing case: the packet port starts both links afresh whenever `ctl_ready` falls, for design review S5 (commit 1f3f754, 74,614 cells); and the core pops two words of a lane in one cycle after its phase drifts through its sampling point, with the overrun check three cycles after a pop made only for words that waited (commit 07fa7c1, 82,170 cells, run 039).
`rtl/` and `tb/` now hold release 1.1's function, with `eco/rtl.patch` and `eco/tb.patch` folded in, and the testbench is locked. Release 1.0 is rebuilt from commit ac39aa8 and release 1.1 from commit 294814d, each by `make signoff SIGNOFF_FLAGS=--release` in a clean checkout of that commit.
`ELASTIC_DEPTH` stays 6, the plan's value.
The specification's release notes list every change since the freeze.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file; top `balsamroot` |
| `tb/` | self-checking top-level testbench and its SRAM and kit-cell models (release 1.1, locked) |
| `model/` | Python reference model and case generator; `model/murphi/` the sequencer's Murphi models |
| `tests/` | cases written here (`tests/cases/`), the read-path regression, the scan-shift and four-state benches, the formal proof of the count discard |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | floorplan generator, layout hooks, clock-tree, scan, hold ECO, view, report and check scripts |
| `views/` | the hand-off LEF, Liberty views and stand-alone SDCs, generated by `make views` |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools (see `tools/README.rst`) |
| `signoff/` | sign-off configuration (`balsamroot.toml`), the specification's limits and the list of open items |
| `doc/` | specification, interface, sequencer, design review and integration notes |
| `runs/` | table of layout runs and a record of each run that decided something |

## Use

The project needs the installed `signoff` command (the sign-off), OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD and OpenSTA, KLayout with its Python module, Verilator, rumur and Python 3.
The tools that run each step are listed in `tools/README.rst`.
`build/` holds every result and is never committed.

| command | what it does |
|---|---|
| `make ci` | the test command, run by `.ci/run` on every landing: lock, design, bench, mutants and coverage; synthesis through placement; the floorplan check; the equivalence proof of the placed netlist; the early sign-off on the placed DEF (860 s in a fresh clone with an empty HOME at commit 294814d, record 058) |
| `make -f tb/bench.mk bench` | the twelve testbench runs in Verilator (`make -f tools/sim.mk sim` in the four-state simulator) |
| `make model` | the Murphi model checks of the sequencer (outside CI) |
| `make model-test model-cases` | the reference model's tests and the testbench cases it generates |
| `make readpath` | the read path alone at depths 4 to 10; `make readpath_trace` traces one lane at depth 4 |
| `make readpath_review` | the review cases P1 to P4 and F1, F2, F4, F6, F7 and F8 at their depths, on `READPATH_SOURCE=rtl` or another source folder; `make readpath_review_case`, `make readpath_review_quiet_case` and `make readpath_review_reset_case` show them failing on mutated copies |
| `make depth_trial` | cell counts at each accepted elastic buffer depth |
| `make synth floorplan place cts route eco final` | the layout, stage by stage; a stage restarts when the content of one of its inputs changes |
| `make views` | the hand-off views of the final layout into `build/views`, with the Gray-bus report and the read-back `make views_check` (`make views_check_case` shows it failing); `make views_copy` copies the committed ones to `views/` |
| `make signoff` | the layout to GDS, the views, the whole sign-off run (`SIGNOFF_FLAGS=--release` for the release bars), then the clock report, Gray-bus report, scan shift, four-state check, layout figures, lane places and model check on the final layout |
| `make equiv` | the equivalence proof of the placed netlist |
| `make gray_bus scan_shift layout_figures xcheck` | the project's own checks, on the placed design unless a layout is given |
| `make routed_checks` | the own checks, the clock report and the model check on the final layout, as `make signoff` runs them |
| `make lane_places` | where each lane receiver's registers lie in a layout |
| `make model_check` | the func and shift Liberty views against the flat sign-off timing (`make model_check_case` shows it failing) |
| `make model_check_port` | one input's hold path timed flat, from the driving cell and from ideal ramps, with the reference pins' arrivals, to trace a model check difference (`MODEL_PORT`, `MODEL_PORT_MODE`, `MODEL_PORT_CORNER`) |
| `make cell_classes` | every cell that the layout adds after synthesis, by class |
| `make pictures` | the placement picture of this README and the floorplan figure of the specification |
| `make floorplan_case` | the floorplan check failing on a die wider than the frozen outline |
| `make discard_proof` | the proof that a count discard outside RUN changes no output (outside CI, about 5 minutes) |
