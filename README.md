# Barite-MVR

Barite-MVR is the motion vector refiner of the frame-rate converter in a
4K120 TV SoC. For every 8x8 block of the interpolated plane it scores 24
candidate vectors by bilinear matching of the previous frame against the
next, refines the winner at 16 quarter-sample positions with a bicubic
filter, and sends one vector word a block with its occlusion class and match
cost. It is one flat ASAP7 block at 1.188 GHz with about 50,000 cells and
twelve SRAM macros, with an APB register bank on its own clock.

![Routed layout of mvr, cells coloured by unit](runs/layout.png)

The routed block (run 17, release 1.1), drawn by `make layout-picture`. The window macros
of the previous frame (dark grey) form the south row and those of the next
frame the north row on the west side, the four narrow field memories sit
north of centre, and the PLL keep-out is the empty square outlined in red at
the northeast corner. Cells are coloured by unit: window fetch orange,
window read red, bilinear lanes blue, patch purple, bicubic lanes green,
candidates yellow, sequencer pink, select cyan, registers grey, and the
top level with the clock tree light grey.

## Targets and results

Release 1.1 is release 1.0 with ECO 1, which times `scan_en` in scan shift
and mends its hold misses with 340 delay cells and buffers on the routed
database (runs/012-eco1.rst). One `make signoff` from a clean checkout of
commit 9cb5424 with an empty build folder rebuilt release 1.0's database,
ran ECO 1 on it, built the hand-off views from the ECO database, and gave
**SIGNOFF PASS** on both configurations: `signoff/mvr.toml` on release
1.0's database (28 passed) and `signoff/mvr_eco1.toml` on the ECO's
(29 passed), with every own check passing on both (run 17, sign-off
folders `full` and `eco1`, with `--record`). `signoff run
signoff/mvr_eco1.toml --release` on that build at commit 9904ed1 then gave
**SIGNOFF PASS** (30 passed, the record check included), and **release 1.1
is commit 9904ed1** (runs/012-eco1.rst). Later commits change only the
README and the run record.
Release 1.0 (commit 03715a9, runs/011-release.rst) is still built as it
was: its RTL, constraints and flow are unchanged, `make final` builds its
database as the flow variant `base`, and `make signoff` judges it with its
own configuration before the ECO. The figures that rest on the SRAMs (their
paths, power and IR drop) are estimates, because the memories have a typical
timing view only and a specified power.

The RTL is frozen at commit 6914fcc; since then it has gained only the
assertions beside the SRAM clock gates, which leave the netlist unchanged.
The outline is the specification's locked goal: 226.80 by 141.48 um,
32,088 um2 (at most 32,100), with the PLL keep-out a 57.24 um square at the
northeast corner.

Every figure is from run 17 at commit 9cb5424, on the ECO database: sign-off
`eco1` or the own checks on it. All targets of the specification are closed.

| Target | Limit | Measured | Measured by | Status |
|---|---|---|---|---|
| main clock, functional | 841.7 ps (1.188 GHz) | setup slack +71.1 ps at SS, TNS 0 | sign-off slack | closed |
| hold, both modes | at SS and FF, 8 ps uncertainty | +9.5 ps at FF, +10.8 ps at SS (`scan_en`) | sign-off slack | closed |
| APB clock, scan shift | 10 ns, 10 ns | setup +374.6 ps in shift at SS | sign-off slack | closed |
| `scan_en` in scan shift (ECO 1) | 0 to half the shift period, from each clock's edge at its pin | hold +10.8 ps SS, +9.5 ps FF; setup +3.88 ns | sign-off slack and goals | closed |
| OCV, uncertainty | 5% (10% on SRAMs), 25 / 8 ps | in every mode and corner | sign-off sdc | closed |
| port budgets | luma 460 ps, field 380 ps, vectors 335 ps, APB 5 ns | met, port skew 14.4 ps | sign-off slack, clocks | closed |
| main-domain skew | at most 80 ps | 54.3 ps SS, 36.0 TT, 27.3 FF | `make check-skew` | closed |
| SLVT share | at most 32% | 8.67% | `make check-cells` | closed |
| throughput | 256 cycles a vector | 205 | bench `+test=workload` | closed |
| cells | about 50,000 | 50,246 synthesized at 16 lanes, 57,831 placed | sign-off size | closed |
| outline | near 1.6:1, 54% over the core less the keep-out, at most 32,100 um2 | 226.80 x 141.48 um (1.603:1), 32,088 um2, 54.4% | sign-off goals, `make check-floorplan-routed` | closed |
| PLL keep-out | a tenth of the die, northeast, no cells, straps or bumps | 57.24 um square (10.2%), empty, closed to routing, open in the abstract | `make check-floorplan-routed`, `make check-views` | closed |
| pin sides | luma and field west, vectors east, APB, scan, clocks south | all 331 pins | `make check-floorplan-routed` | closed |
| layers | signals M1 to M7, power M8 and M9 | signals M2 to M7 | sign-off routing, own check | closed |
| bumps | each rail on a 50 um pitch | 13 VDD, 10 VSS, none over the keep-out | `make check-floorplan-routed` | closed |
| static IR | 3% per rail at 1.25 times the virus (2.4% at the virus) | 1.64% VSS, 1.32% VDD at the virus (2.05% and 1.65% at 1.25 times) | sign-off ir | closed (estimate) |
| scan | 16 chains on clk, 1 on pclk, full | 16 x 722 to 723 and 261 flops, every bit shifts through | `make check-scan` | closed |
| reset | no control output unknown after reset | none, on RTL and routed netlist; bench passes from three random starts | `make check-reset`, `check-reset-netlist`, `check-random-start` | closed |
| routing and layout | DRC, LVS as a stock block | 0 router violations, DRC and LVS pass, overflow 2 | sign-off | closed |
| equivalence | netlist equal to the RTL | equivalent | sign-off equiv, `make equiv` | closed |
| bench, coverage, mutants | sign-off's bars | 11 of 11 runs, 99.65% lines, 98.20% branches, 28 of 30 mutants | sign-off function | closed |
| hand-off views | GDS, LEF, Liberty SS, TT, FF, netlist, SPEF, SDC, virus stimulus | built and read back; the SDCs stand alone and reproduce sign-off's worst slacks to 0.01 ps | `make views`, `make check-views`, `make check-handoff-sdc` | closed |
| ECO 1 changes nothing else | release 1.0's figures no worse; only new cells, no cell moved | functional setup, hold, shift setup, per-corner skew, VSS drop, DRC and die equal or better; 340 cells added, none moved or removed | sign-off frozen and goals, runs/012 | open: sign-off's clock and port skew figures +0.028 and +0.002 ps, VDD drop +0.0005 points |

The IR aim of a quarter of margin, 1.8% per rail at the virus, is met. The
8-lane build is not provided: the RTL refuses any lane count but 16 at
elaboration (`make check-lanes`). Open items are listed in `tb/pending`: a
luma source at exactly the lowest rate the interface allows is not run, the
virus read duty below, and
three mutants survive sign-off's mutant runs (two that no legal input shows
at the ports, and a stuck-on SRAM clock gate that the assertion beside the
gate catches but sign-off's mutant runs leave out). The power virus reads
each window macro in 63.2% of its cycles, the most the schedule allows,
where the statement of work has every window macro read each cycle
(runs/009). The DRC deck ran on the 69 of 345 windows that sign-off draws,
and ASAP7's LVS traces metal to the cells' pins without a device deck.
In scan shift the tester must clock `clk` and `pclk` from one edge and
hold the resets high while `scan_en` changes (doc/integration.rst, Scan); no
timing simulation of a shift was run.

## Using the repository

The test command, which CI runs on every landing through `.ci/run`:

    make ci

It runs sign-off of the sources (lock, design, bench, coverage, mutants), the
flow through global placement with its gate (unconstrained endpoints,
constraints that match nothing, macros, supplies), the equivalence of the
placed netlist with the RTL, the early sign-off on the placed DEF, the
floorplan and scan check, and the bad inputs that each own check must fail
on. On clean clones of commits 9cb5424 and 9904ed1 with an empty HOME it
passed in 27 and 29 minutes on 4 cores, each beside a sign-off run.
Other targets:

| Target | Result |
|---|---|
| `make place` | synthesis, floorplan and placement, `build/mvr/mvr_placed.def` |
| `make final` | clock tree, routing and the GDS of release 1.0's database (flow variant `base`) |
| `make eco1` | ECO 1 on release 1.0's routed database, `build/mvr/results/asap7/mvr/eco1/` |
| `make views` | hand-off views of the ECO database in `build/mvr/views/`: GDS, LEF, Liberty for SS, TT and FF, netlist, SPEF, an SDC for each mode and corner, and the power-virus stimulus (`mvr_virus.vcd`) with the final netlist's activity on it (`mvr_virus.saif`) |
| `make check-handoff-sdc` | each mode timed at SS and FF from the views and the kit's Liberty alone, against sign-off's worst slacks |
| `make check-views` | the views read back against the interface's port table and the floorplan |
| `make virus-figures` | SRAM duties of the virus, and its power against the workload's |
| `make power-report` | power by group and unit at the workload and the virus, the virus against sign-off, the hold duty of every register group and the energy of a clock gate, in `build/mvr/power/` (another database by `FINAL_NETLIST`, `POWER_SPEF`, the SAIFs and `POWER_DIR`, see `flow/power.mk`) |
| `make gate-list` | `flow/gated_registers.txt`, the register groups that hold long enough and are wide enough to gate |
| `make check-power-workload` | cells' power at the workload at least 20% below release 1.1's |
| `make ir-maps IR_RUN=...` | per-rail IR maps on a fixed scale and the hot-spot tables of a sign-off run |
| `make scan-enable-report` | the latest and earliest arrival of `scan_en` at SS, from the pin |
| `make eco1-picture` | the layout with ECO 1's cells marked |
| `make checks` | the project's own checks on the routed design |
| `make signoff` | the whole level from a clean checkout to GDS, ECO 1 and the views, `signoff run` of `signoff/mvr.toml` and `signoff/mvr_eco1.toml`, then the own checks on both databases (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |

The power-virus stimulus is the bench run `+test=virus` of
`tb/mvr_tb.sv`; sign-off takes the power and IR activity from it, and
`make views` writes it for chip integration (doc/integration.rst).

A stage runs again only when the content of its inputs changes. `build/`
holds every result and is never committed.

The project needs the machine's `signoff` command, which is its sign-off,
OpenROAD-flow-scripts with the asap7 platform (`FLOW_HOME`), OpenROAD,
Verilator, Yosys and KLayout. Synthesis, layout, simulation and equivalence
run on the tools named in [tools/README.rst](tools/README.rst), which lists
their versions and which step each one runs.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file, top `mvr` |
| `tb/` | the top-level testbench, the reference model, the SRAM models, the own checks' benches, and `tb/pending` |
| `constraints/` | functional and shift-mode constraints, ECO 1's shift-mode constraints, and the flow's constraints |
| `eco/` | ECO 1's stage on release 1.0's routed database and its make rules |
| `flow/` | the flow settings and its floorplan, macro, power-grid, scan, clock-tree and export scripts |
| `scripts/` | own checks and generators (bumps, floorplan check, SLVT share, clock skew, IR maps) |
| `signoff/` | the sign-off configurations of release 1.0 and of ECO 1, the specification's limits and `signoff/pending` |
| `doc/` | the interface specification, the plan, the integration notes and the design review |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/` | the bad inputs of the own checks |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
