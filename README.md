# Balsamroot-TRN

Balsamroot-TRN is the read-alignment and training engine of one DDR5-8400 RDIMM channel of a server SoC.
It captures twenty 32-bit PHY lanes on their own divided read strobes, aligns them per 40-bit subchannel and returns 640 bits per 952 ps core cycle to the memory controller.
For training it drives per-DQ LFSR patterns into the write path, counts errors per DQ bit at each write-delay step in ten 256x128 error maps, reduces each delay sweep to pass-window edges in five 64x256 edge tables, and steps delay, Vref and DFE while issuing the reads, writes and refreshes that training needs.
It is one flat block on ASAP7 at 1.05 GHz, with about 110,000 placed cells besides taps and fill, and 15 SRAM macros.

![Placement of the routed layout: cells by unit, the 15 macros, the south band's 20 lane columns and the pin groups](doc/layout_placement.png)

The picture shows the placement of run 044, drawn from the routed DEF by `flow/layout_pictures.py` (`make pictures`).

**Release 1.0: SIGNOFF PASS.** The release is commit ac39aa8. Run 046, `make signoff` with `--release` in a fresh clone of that commit, rebuilt the layout of run 044 byte for byte and every hand-off view, passed the whole sign-off run with 30 checks (lock, record and committed views compared), and passed the project's own checks.

## Targets and results

Figures from run 046, the release run at commit ac39aa8 (the layout of run 044, whole sign-off run at SS 0.63 V 100 C, TT and FF with extracted parasitics), unless the row names another source; run 045 read the same figures at commit 7f05f80.
Records of each run are in `runs/`.

| target | specification | measured | run |
|---|---|---|---|
| ck_core period at SS, func | 952 ps | setup slack +110 ps (TT +206, FF +253) | 046 sign-off |
| hold, func | 0 ps at SS and FF | +26 ps at SS, +10 ps at FF | 046 sign-off |
| hold, shift | 0 ps | +26 ps at SS, +10 ps at FF | 046 sign-off |
| ck_core tree at SS | skew 80 ps, insertion 350 ps | skew 62 ps, insertion 307 ps | 046, `make clock_report` |
| rck0 to rck19 trees at SS | skew 80 ps, insertion 350 ps | skew 5 to 17 ps, insertion 177 to 254 ps | 046, `make clock_report` |
| Gray buses at SS and FF | spread 150 ps, end to end 600 ps | worst 114 ps and 407 ps at SS, 47 ps and 190 ps at FF | 046, `make views` |
| read throughput | 640 bits per core cycle | 640 | 046, bench run workload |
| read return | seven stages beyond the offset | every beat in its window | every bench run |
| elastic buffer depths | even, 4 to 10 | 4, 6, 8 and 10 pass the read-path regression with drifting phases; 6 built | 039, `make readpath` |
| static IR drop per rail | 3% | 1.00% (VDD and VSS fed on M9) | 046 sign-off |
| SLVT share | 35% of cells | 6.1% | 046, `make layout_figures` |
| starting utilization | 52% | 51.9% at freeze, 53.3% synthesized now in the frozen core; 60.0% placed and routed | floorplan, 046 |
| outline | frozen at RTL freeze: die at most 68,200 um2 | 614.52 x 110.97 um (68,193 um2, 5.5:1) | 046 sign-off, `make ci-floorplan` |
| instances | about 50,000 (estimate) | plan about 82,000 synthesized; 82,155 synthesized, 109,528 placed, 27,373 of them added by the layout | 046 sign-off; classes 040, `make cell_classes` |
| signal layers | M1 to M7, power on M8 and M9 | met (routing check) | 046 sign-off |
| DRC, LVS | kit deck, no error | 0 router violations; DRC and LVS pass | 046 sign-off |
| coverage | 90% of lines and branches | 99.1% of lines, 97.3% of branches | 046 sign-off |
| mutants | | 29 of 30 and 20 of 20 caught | 046 sign-off |
| scan shift, 16 chains | every chain shifts, reset synchronizers left out | 22,679 flops and 39 lockup latches, 0 mismatches; on no chain only the 84 reset synchronizer stages | 046, `make scan_shift` |
| Liberty views against the layout | | every port group within 3.3 ps at SS and 2.9 ps at FF | 041 and 046, `make model_check` |
| power on the workload | | 164 mW, about 99 mW of it the SRAM figures that the limits give | 046 sign-off |

Power and IR drop rest on the SRAMs' stated powers and typical-only timing views, so they are estimates.
The Gray-bus report and the hand-off views are taken from OpenROAD's extraction of the final DEF, the extraction that sign-off times; the router's own extraction read hold up to 16 ps more optimistic than sign-off did.
The clock report reads late arrivals with the constraints' 5% late derate.

## Closed and open

Run 045's whole sign-off run passed with 28 checks and wrote its figures to `runs/signoff.csv`, and run 046 passed with the release bars and every figure compared with that record.
`signoff/pending` is empty.
Sign-off's own notes on what it left out: DRC on 149 of 744 windows, LVS by metal tracing without device extraction, equivalence and gate simulation in func only, and the SRAMs as black boxes with typical-only timing.

Closed: the RTL and its twelve-run testbench at full size, with coverage and mutants passing in sign-off; the read path at every accepted depth; the Murphi model checks of the sequencer; func and shift timing at every corner, with a scripted hold and slew ECO on the routed layout (`make eco`); the clock trees against the project's clock report; routing, DRC, LVS, grid, IR drop, power, equivalence and gate simulation in sign-off; the Gray-bus report at SS and FF; the scan shift through all 16 chains of the routed netlist; the four-state reset check; the hand-off views, read back in fresh timer sessions (`make views_check`), held equal to the committed ones by sign-off, and the func views judged against the flat timing (`make model_check`); in CI, coverage beside the bench and mutants, the equivalence proof of the placed netlist, the early sign-off and the floorplan check, which also holds the die to the frozen outline.
`make signoff` builds the layout to GDS and the views from a clean checkout, runs the whole sign-off and then the own checks on the routed layout.
The block is one flat level, so there is no hierarchy to time flat.
The specification's limits are used as locked; the test ports and the shift mode, for which it gives no budget, get their own in `signoff/balsamroot.toml`.

Open and known weaknesses:

- One mutant survives the mutation check (29 of 30): a lane entry gate with its clock inverted writes the entry half a cycle early, which no zero-delay test at the ports can see. The bench's stalls run holds the stated tolerance at every lane phase, a word then stays at least a cycle away from that early rewrite, and beyond the tolerance every corrupted pop is declared and flushed; it could only show with a crossing delay longer than rck's high time and a stall beyond the tolerance. The count discard mutant, forced outside RUN, was set aside by the mutant check; `make discard_proof` proves by k-induction that it changes no output (outside CI).
- Hold at FF has 10 ps in hand in both modes, on scan shift paths between alignment FIFO entries. Chip-level timing may read hold inside the block a few picoseconds worse than the block alone.
- The equivalence proof treats reads past the six-entry command buffer as don't-care and covers func mode only.
- The refresh deadline holds only if the controller accepts commands within its stated bound.
- The testbench checks the `phy_dly` pulses of delay-write packets only in its directed delay-write case, and elsewhere only the pulses of sweep steps. Its controller model's repeat of a delay write shares the request queue with the test through a simple lock.
- The read-path regression was written by the read path's own author, and its lanes drift by at most 1 ps a cycle.
- In shift, OpenSTA leaves the 6,400 registers behind the entry clock gates without a clock under the hand-off SDC, which states that count; sign-off times them. The shift views and the TT corner are not compared with the layout.
- The two-word pop has not had a design review of its own.

**RTL freeze** is declared at commit cfbf6dd: 74,938 cells synthesized at `ELASTIC_DEPTH` = 6, 33,785 um2 of cells and macros, from which the outline followed at 52% utilization (core 610.20 x 106.65 um, die 614.52 x 110.97 um).
The floorplan takes that outline as given, and the locked limits hold it by a goal on die_area_um2.
Two RTL changes followed the freeze, each for a failing case: the packet port starts both links afresh whenever `ctl_ready` falls, for design review S5 (commit 1f3f754, 74,614 cells); and the core pops two words of a lane in one cycle after its phase drifts through its sampling point, with the overrun check three cycles after a pop made only for words that waited, because at depth 4 the read-path regression declared overruns with no stall (commit 07fa7c1, 82,170 cells, run 039).
`ELASTIC_DEPTH` stays 6, the plan's value, which gives the controller two ready-low cycles that depth 4 lacks.
The specification's release notes list every change since the freeze.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file; top `balsamroot` |
| `tb/` | self-checking top-level testbench and its SRAM and kit-cell models |
| `model/` | Python reference model and case generator; `model/murphi/` the sequencer's Murphi models |
| `tests/` | cases written here (`tests/cases/`), the read-path regression, the scan-shift and four-state benches, the formal proof of the count discard |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | floorplan generator, layout hooks, clock-tree, scan, ECO, view, report and check scripts |
| `views/` | the hand-off LEF, Liberty views and stand-alone SDCs, generated by `make views` |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools (see `tools/README.rst`) |
| `signoff/` | sign-off configuration, the specification's limits and the list of open items |
| `doc/` | specification, interface, sequencer, design review and integration notes |
| `runs/` | table of layout runs and a record of each run that decided something |

## Use

The project needs the installed `signoff` command (the sign-off), OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD and OpenSTA, KLayout with its Python module, Verilator, rumur and Python 3.
The tools that run each step are listed in `tools/README.rst`.
`build/` holds every result and is never committed.

| command | what it does |
|---|---|
| `make ci` | the test command, run by `.ci/run` on every landing: lock, design, bench, mutants and coverage; synthesis through placement; the floorplan check; the equivalence proof of the placed netlist; the early sign-off on the placed DEF (827 s in a fresh clone with an empty HOME at commit fc34823) |
| `make -f tb/bench.mk bench` | the twelve testbench runs in Verilator (`make -f tools/sim.mk sim` in the four-state simulator) |
| `make model` | the Murphi model checks of the sequencer (outside CI) |
| `make model-test model-cases` | the reference model's tests and the testbench cases it generates |
| `make readpath` | the read path alone at depths 4 to 10; `make readpath_trace` traces one lane at depth 4 |
| `make depth_trial` | cell counts at each accepted elastic buffer depth |
| `make synth floorplan place cts route eco final` | the layout, stage by stage; a stage restarts when the content of one of its inputs changes |
| `make views` | the hand-off views into `build/flow/views`, with the Gray-bus report and the read-back `make views_check`; `make views_copy` copies the committed ones to `views/` |
| `make signoff` | the layout to GDS with its ECO, the views, the whole sign-off run (`SIGNOFF_FLAGS=--release` for the release bars), then the clock report, Gray-bus report, scan shift, four-state check, layout figures and model check on the routed layout |
| `make equiv` | the equivalence proof of the placed netlist |
| `make gray_bus scan_shift layout_figures xcheck` | the project's own checks, on the placed design unless a layout is given |
| `make routed_checks` | the own checks, the clock report and the model check on the routed layout, as `make signoff` runs them |
| `make model_check` | the func Liberty views against the flat sign-off timing (`make model_check_case` shows it failing) |
| `make cell_classes` | every cell that the layout adds after synthesis, by class |
| `make pictures` | the placement picture of this README and the floorplan figure of the specification |
| `make floorplan_case` | the floorplan check failing on a die wider than the frozen outline |
| `make discard_proof` | the proof that a count discard outside RUN changes no output (outside CI, about 5 minutes) |
