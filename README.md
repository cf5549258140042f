# Balsamroot-TRN

Balsamroot-TRN is the read-alignment and training engine of one DDR5-8400 RDIMM channel of a server SoC.
It captures twenty 32-bit PHY lanes on their own divided read strobes, aligns them per 40-bit subchannel and returns 640 bits per 952 ps core cycle to the memory controller.
For training it drives per-DQ LFSR patterns into the write path, counts errors per DQ bit at each write-delay step in ten 256x128 error maps, reduces each delay sweep to pass-window edges in five 64x256 edge tables, and steps delay, Vref and DFE while issuing the reads, writes and refreshes that training needs.
It is one flat block on ASAP7 at 1.05 GHz, with about 103,000 placed instances and 15 SRAM macros.

![Routed layout](doc/layout.png)

**Status: not signed off.** See [Closed and open](#closed-and-open).

## Targets and results

Figures from run 028 (layout at commit 98564f3, whole sign-off run with `--record` at SS 0.63 V 100 C, TT and FF with extracted parasitics) where the row names it, else from run 019 (commit 6785db0).
Records of each run are in `runs/`.

| target | specification | measured | run |
|---|---|---|---|
| ck_core period at SS, func | 952 ps | setup slack +55 ps (TT +193, FF +254) | 028 sign-off |
| hold, func | 0 ps at SS and FF | +27 ps at SS, +7 ps at FF | 028 sign-off |
| hold, shift | 0 ps | **-13 ps at SS, -5 ps at FF, on 2 endpoints** | 028 sign-off |
| ck_core tree at SS | skew 80 ps, insertion 350 ps | skew 62 ps, **insertion 366 ps** | 028, `make clock_report` |
| rck0 to rck19 trees at SS | skew 80 ps, insertion 350 ps | skew 5 to 16 ps, insertion 158 to 229 ps | 026, `make clock_report` |
| Gray buses at SS and FF | spread 150 ps, end to end 600 ps | worst 103 ps and 366 ps at SS, 38 ps and 170 ps at FF | 028, `make gray_bus` |
| read throughput | 640 bits per core cycle | 640 | bench run workload |
| read return | seven stages beyond the offset | every beat in its window | every bench run |
| static IR drop per rail | 3% | 1.01% (VDD and VSS fed on M9) | 028 sign-off |
| SLVT share | 35% of cells | 5.3% | 028, `make layout_figures` |
| starting utilization | 52% | 51.9% of the synthesized area; 58.8% placed and routed | floorplan, 028 |
| outline | about 6:1 | 614.52 x 110.97 um (5.5:1) | 019 |
| instances | about 50,000 (estimate) | 74,938 synthesized, 103,254 placed | 019 sign-off, 028 |
| signal layers | M1 to M7, power on M8 and M9 | met (routing check) | 028 sign-off |
| DRC, LVS | kit deck, no error | 0 router violations; DRC and LVS pass | 028 sign-off |
| scan shift, 16 chains | every chain shifts | 22,380 flops and 35 lockup latches, 0 mismatches | 028, `make scan_shift` |
| power on the workload | | 161 mW, about 99 mW of it the SRAM figures that the limits give | 028 sign-off |

Power and IR drop rest on the SRAMs' stated powers and typical-only timing views, so they are estimates.
The hand-off views (GDS, LEF, Liberty at SS and FF, netlist, SPEF, both SDCs) are built by `make views` into `build/flow/views`; the Liberty views cover func mode and leave out exceptions with `-through` or `-to`.

## Closed and open

Run 028's whole sign-off run ended in SIGNOFF FAIL with 25 checks passed, so the block is **not signed off**.
Its only design miss is shift-mode hold (open); crossings, constrained and record failed only on pending rows that the run had copied from before they were cleared, and those rows are now removed.
Open items, each in `signoff/pending` with its figure:

- shift-mode hold, -13 ps at SS on two scan_in paths of run 028, for an ECO on the routed database;
- the ck_core insertion of 366 ps against 350 ps, from the project's clock report (skew is met);
- CI holds the placed design to unconstrained endpoints and unmatched constraints (early sign-off) and to illegal macros (floorplan check), but not yet to unconnected supplies, which only sign-off's grid check on the routed layout judges.

Closed: the RTL and its twelve-run testbench at full size, with coverage and mutants passing in sign-off; the Murphi model checks of the sequencer; func timing at every corner; routing, DRC, LVS, grid, IR drop, power, equivalence and gate simulation in sign-off; the Gray-bus report at SS and FF; the lane clock trees; the scan shift through all 16 chains of the routed netlist; the four-state reset check; the equivalence proof of the placed netlist in CI.
The block is one flat level, so there is no hierarchy to time flat.
The specification's limits are used as locked; the test ports and the shift mode, for which it gives no budget, get their own in `signoff/balsamroot.toml`.

**RTL freeze** is declared at commit cfbf6dd: 74,938 cells synthesized at `ELASTIC_DEPTH` = 6, 33,785 um2 of cells and macros, from which the outline follows at 52% utilization (core 610.20 x 106.65 um, die 614.52 x 110.97 um).
The outline is held by a goal on die_area_um2 in `signoff/balsamroot.toml`.
Depth 6 is kept although depth 4 comes nearer the planned 50,000 instances (71,633 against 74,953 in `make depth_trial`), because at depth 4 the read-path regression (`make readpath`) declares overruns with no stall whenever a lane's phase drifts across the sampling point.
Later RTL changes need a reason from a report, the review table or a failing test.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file; top `balsamroot` |
| `tb/` | self-checking top-level testbench and its SRAM and kit-cell models |
| `model/` | Python reference model and case generator; `model/murphi/` the sequencer's Murphi models |
| `tests/` | cases written here (`tests/cases/`), the read-path regression, the scan-shift and four-state benches |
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
| `make ci` | the test command, run by `.ci/run` on every landing: lock, design, bench and mutants; synthesis through placement; the floorplan check; the equivalence proof of the placed netlist; the early sign-off on the placed DEF (about 25 minutes, over the 20 aimed at) |
| `make -f tb/bench.mk bench` | the twelve testbench runs in Verilator (`make -f tools/sim.mk sim` in the four-state simulator) |
| `make model` | the Murphi model checks of the sequencer (outside CI) |
| `make model-test model-cases` | the reference model's tests and the testbench cases it generates |
| `make readpath` | the read path alone at depths 4 to 10 |
| `make depth_trial` | cell counts at each accepted elastic buffer depth |
| `make synth floorplan place cts route final` | the layout, stage by stage |
| `make signoff` | the whole sign-off run |
| `make views` | the hand-off views |
| `make equiv` | the equivalence proof of the placed netlist |
| `make gray_bus scan_shift layout_figures xcheck` | the project's own checks |
