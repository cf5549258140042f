# Balsamroot-TRN

Balsamroot-TRN is the read-alignment and training engine of one DDR5-8400 RDIMM channel of a server SoC.
It captures twenty 32-bit PHY lanes on their own divided read strobes, aligns them per 40-bit subchannel and returns 640 bits per 952 ps core cycle to the memory controller.
For training it drives per-DQ LFSR patterns into the write path, counts errors per DQ bit at each write-delay step in ten 256x128 error maps, reduces each delay sweep to pass-window edges in five 64x256 edge tables, and steps delay, Vref and DFE while issuing the reads, writes and refreshes that training needs.
It is one flat block on ASAP7 at 1.05 GHz, with about 101,000 placed cells besides taps and fill, and 15 SRAM macros.

![Routed layout](doc/layout.png)

**Status: SIGNOFF PASS.** Run 037 (`make signoff` in a fresh checkout at commit cf4811c) rebuilt the layout of run 035 to GDS, passed the whole sign-off run with the record compared, and passed the project's own checks.
Run 038 rebuilt the same layout, byte for byte, in the working checkout at commit ebbb41e and passed the whole sign-off run with the release bars.

## Targets and results

Figures from run 035 (run 032's routed layout with the hold ECO of commit 7c693fd, whole sign-off run at commit 3f6e6eb at SS 0.63 V 100 C, TT and FF with extracted parasitics) unless the row names another source.
Run 037 rebuilt that layout from a fresh checkout at commit cf4811c and gave the same figures in every row.
Records of each run are in `runs/`.

| target | specification | measured | run |
|---|---|---|---|
| ck_core period at SS, func | 952 ps | setup slack +75 ps (TT +191, FF +251) | 035 sign-off |
| hold, func | 0 ps at SS and FF | +28 ps at SS, +10 ps at FF | 035 sign-off |
| hold, shift | 0 ps | +28 ps at SS, +10 ps at FF | 035 sign-off |
| ck_core tree at SS | skew 80 ps, insertion 350 ps | skew 70 ps, insertion 325 ps | 035, `make clock_report` |
| rck0 to rck19 trees at SS | skew 80 ps, insertion 350 ps | skew 5 to 18 ps, insertion 167 to 234 ps | 035, `make clock_report` |
| Gray buses at SS and FF | spread 150 ps, end to end 600 ps | worst 125 ps and 404 ps at SS, 44 ps and 188 ps at FF | 035, `make gray_bus` |
| read throughput | 640 bits per core cycle | 640 | bench run workload |
| read return | seven stages beyond the offset | every beat in its window | every bench run |
| static IR drop per rail | 3% | 1.17% (VDD and VSS fed on M9) | 035 sign-off |
| SLVT share | 35% of cells | 6.1% | 035, `make layout_figures` |
| starting utilization | 52% | 51.9% of the synthesized area at freeze; 58.6% placed and routed | floorplan, 035 |
| outline | about 6:1 | 613.44 x 110.97 um (5.5:1) | 035 sign-off |
| instances | about 50,000 (estimate) | 74,614 synthesized, 101,356 placed | 035 sign-off |
| signal layers | M1 to M7, power on M8 and M9 | met (routing check) | 035 sign-off |
| DRC, LVS | kit deck, no error | 0 router violations; DRC and LVS pass | 035 sign-off |
| coverage | 90% of lines and branches | 99.1% of lines, 97.2% of branches | 035 sign-off |
| scan shift, 16 chains | every chain shifts, reset synchronizers left out | 22,379 flops and 35 lockup latches, 0 mismatches; on no chain only the 84 reset synchronizer stages | 035, `make scan_shift`; the list from 037 |
| power on the workload | | 160 mW, about 99 mW of it the SRAM figures that the limits give | 035 sign-off |

Power and IR drop rest on the SRAMs' stated powers and typical-only timing views, so they are estimates.
The Gray-bus figures come from OpenROAD's extraction of the routed layout, which the hold ECO writes, because the router's own extraction read hold up to 16 ps more optimistic than sign-off did.
The clock report reads late arrivals with the constraints' 5% late derate.
The hand-off views (GDS, LEF, Liberty of func and shift at SS and FF, netlist, SPEF, both SDCs) are built by `make views` into `build/flow/views`, each Liberty view in a session with its corner alone. The Liberty views leave out exceptions with `-through` or `-to`.

## Closed and open

Run 035's whole sign-off run ended in SIGNOFF PASS with 28 checks passed, and wrote its figures to `runs/signoff.csv`.
`signoff/pending` is empty.
Run 036, the whole sign-off run with `--release` at commit cfd4787 on the same layout, compared every figure with that record and ended in SIGNOFF PASS with 29 checks passed, as did run 038 at commit ebbb41e.
Sign-off's own notes on what it left out are in the record of run 033: DRC on 149 of 744 windows, LVS by metal tracing without device extraction, equivalence and gate simulation in func only, and the SRAMs as black boxes with typical-only timing.

Closed: the RTL and its twelve-run testbench at full size, with coverage and mutants passing in sign-off; the Murphi model checks of the sequencer; func and shift timing at every corner, shift hold by a scripted hold ECO on the routed layout (`make eco`); the ck_core and lane clock trees against the project's clock report; routing, DRC, LVS, grid, IR drop, power, equivalence and gate simulation in sign-off; the Gray-bus report at SS and FF; the scan shift through all 16 chains of the routed netlist; the four-state reset check; in CI, coverage beside the bench and mutants, the equivalence proof of the placed netlist, the early sign-off and the floorplan check, which also fails on any supply pin left off VDD or VSS.
`make signoff` builds the layout to GDS from a clean checkout, runs the whole sign-off and then the own checks on the routed layout (run 037).
The block is one flat level, so there is no hierarchy to time flat.
The specification's limits are used as locked; the test ports and the shift mode, for which it gives no budget, get their own in `signoff/balsamroot.toml`.

Open and known weaknesses:

- Two mutants survive the mutation check (29 of 30 and 19 of 20 caught): a lane entry gate with its clock inverted, and a count discard forced outside RUN, which change nothing at the ports in a zero-delay simulation. The first could deliver a corrupted word where the pointer crossing takes its full 650 ps, which only a timing-aware simulation would show. The second only clears counters that are already zero outside RUN: `make discard_proof` proves by k-induction that it changes no output of the sequencer and comparator pair, with every other input of the pair free and both copies starting from equal registers, and fails on a copy that never discards.
- Hold at FF has 10 ps in hand in both modes, on scan shift paths between lane buffer entries. Chip-level timing may read hold inside the block a few picoseconds worse than the block alone.
- The equivalence proof treats reads past the six-entry command buffer as don't-care and covers func mode only.
- The refresh deadline holds only if the controller accepts commands within its stated bound.
- The testbench checks the `phy_dly` pulses of delay-write packets only in its directed delay-write case, and elsewhere only the pulses of sweep steps. Its controller model's repeat of a delay write shares the request queue with the test through a simple lock.
- The read-path regression was written by the read path's own author.

**RTL freeze** is declared at commit cfbf6dd: 74,938 cells synthesized at `ELASTIC_DEPTH` = 6, 33,785 um2 of cells and macros, from which the outline follows at 52% utilization (core 610.20 x 106.65 um, die 614.52 x 110.97 um).
The outline is held by a goal on die_area_um2 in `signoff/balsamroot.toml`.
Depth 6 is kept although depth 4 comes nearer the planned 50,000 instances (71,633 against 74,953 in `make depth_trial`), because at depth 4 the read-path regression (`make readpath`) declares overruns with no stall whenever a lane's phase drifts across the sampling point.
One RTL change followed the freeze, for design review S5: the packet port starts both links afresh whenever `ctl_ready` falls (commit 1f3f754, 74,614 cells).
The floorplan derives the outline from the synthesized area, so with it the die is one site column narrower (613.44 um), still within the goal.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file; top `balsamroot` |
| `tb/` | self-checking top-level testbench and its SRAM and kit-cell models |
| `model/` | Python reference model and case generator; `model/murphi/` the sequencer's Murphi models |
| `tests/` | cases written here (`tests/cases/`), the read-path regression, the scan-shift and four-state benches, the formal proof of the count discard |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | floorplan generator, layout hooks, clock-tree, scan, report and check scripts |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools (see `tools/README.rst`) |
| `signoff/` | sign-off configuration, the specification's limits and the list of open items |
| `doc/` | specification, interface, sequencer, design review and integration notes |
| `runs/` | table of layout runs and a record of each run that decided something |

## Use

The project needs the installed `signoff` command (the sign-off), OpenROAD-flow-scripts with the ASAP7 platform, Verilator, rumur and Python 3.
The tools that run each step are listed in `tools/README.rst`.
`build/` holds every result and is never committed.

| command | what it does |
|---|---|
| `make ci` | the test command, run by `.ci/run` on every landing: lock, design, bench, mutants and coverage; synthesis through placement; the floorplan check; the equivalence proof of the placed netlist; the early sign-off on the placed DEF (702 s in a fresh clone with an empty HOME at commit 395cbfa) |
| `make -f tb/bench.mk bench` | the twelve testbench runs in Verilator (`make -f tools/sim.mk sim` in the four-state simulator) |
| `make model` | the Murphi model checks of the sequencer (outside CI) |
| `make model-test model-cases` | the reference model's tests and the testbench cases it generates |
| `make readpath` | the read path alone at depths 4 to 10 |
| `make depth_trial` | cell counts at each accepted elastic buffer depth |
| `make synth floorplan place cts route eco final` | the layout, stage by stage; a stage restarts when the content of one of its inputs changes |
| `make picture` | the layout picture of this README |
| `make signoff` | the layout to GDS with its hold ECO, the whole sign-off run, then the clock report, Gray-bus report, scan shift, four-state check and layout figures on the routed layout (56 minutes in a fresh checkout, run 037) |
| `make views` | the hand-off views |
| `make equiv` | the equivalence proof of the placed netlist |
| `make gray_bus scan_shift layout_figures xcheck` | the project's own checks, on the placed design unless a layout is given |
| `make routed_checks` | the own checks and the clock report on the routed layout, as `make signoff` runs them |
| `make discard_proof` | the proof that a count discard outside RUN changes no output (outside CI, about 5 minutes) |
