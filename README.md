# Barite-MVR

Barite-MVR is the motion vector refiner of the frame-rate converter in a
4K120 TV SoC. For every 8x8 block of the interpolated plane it scores 24
candidate vectors by bilinear matching of the previous frame against the
next, refines the winner at 16 quarter-sample positions with a bicubic
filter, and sends one vector word a block with its occlusion class and match
cost. It is one flat ASAP7 block at 1.188 GHz with about 50,000 cells and
twelve SRAM macros, with an APB register bank on its own clock.

![Routed layout of mvr, cells coloured by unit](runs/layout.png)

The routed block of release 1.2 (run 27), drawn by `make layout-picture`. The window macros
of the previous frame (dark grey) form the south row and those of the next
frame the north row on the west side, the four narrow field memories sit
north of centre, and the PLL keep-out is the empty square outlined in red at
the northeast corner. Cells are coloured by unit: window fetch orange,
window read red, bilinear lanes blue, patch purple, bicubic lanes green,
candidates yellow, sequencer pink, select cyan, registers grey, and the
top level with the clock tree light grey.

## Targets and results

**Release 1.2 (commit 16548c6) is the signed-off release.** Release 2.0,
which adds the 4K144 grade (1.4256 GHz, 701.4 ps) on the same outline and
signs one database off at both rates, is under way and not signed off
(doc/plan.rst, 4K144 speed grade; runs/014-grade.rst). Until it passes,
release 1.2 is built by checking out commit 16548c6 and running
`make signoff` there. The working tree already builds at 701.4 ps, and
`signoff/mvr.toml` carries release 2.0's goals at 1.188 GHz.

Release 2.0 so far (runs/014-grade.rst). The RTL gained port stages on the
luma and field inputs (commits 4415c38 and 2d315d0), whose paths missed the
shorter period by up to 54 ps in run 29; nothing else in the pipeline
changed. Figures are from run 34 (flow of commit 536e3f5):

| Target at 1.4256 GHz | Goal | Run 34 | Status |
|---|---|---|---|
| functional setup at SS | at least +14 ps, TNS 0 | +24.5 ps, TNS 0 (sign-off slack) | met in `--only slack,clocks` |
| hold, both modes, SS to FF, `scan_en` timed | not negative | +2.9 ps at FF, +18.1 ps at SS | met in `--only slack,clocks` |
| main-domain skew | at most 72 ps at each corner | 48.3 / 32.8 / 25.4 ps at SS / TT / FF; sign-off 41.8 ps; port registers within 23.0 ps | met by `make check-skew` and `--only clocks` |
| SLVT share | at most 32% | 5.7% of 54,109 cells | met by `make check-cells` |
| throughput | at most 256 cycles a vector (205 in release 1.2) | 205 | bench on the RTL of both port stages |
| power at the virus, 1.188 GHz | `power_mw` at most 53.1 (cells 10% over release 1.2's 15.41 mW) | 51.845 mW, cells 15.70 mW (+1.9%) | met in `signoff/mvr.toml --only power` |
| every other check, both configurations | SIGNOFF PASS | `signoff/mvr_4k144.toml` in full on run 34: 26 passed, power and IR failed because the bench ran at 841.7 ps (fixed in the configuration, not rerun); `signoff/mvr.toml` only `--only power` | open |

Release 1.2 recovers power from release 1.1: synthesis gates 60 register
groups with 179 clock gates beside the RTL's 22 unit gates, the SRAM
wrappers and the window read path gained load enables so that their widest
registers can be gated, cells with spare setup slack move to the regular
threshold after routing, and the flow times `scan_en` itself, so no ECO
stage is needed (runs/013-release12.rst, doc/plan.rst, Clock gating). One
`make signoff` from a clean checkout of commit 541cf8b with an empty build
folder gave **SIGNOFF PASS** on `signoff/mvr.toml` (27 passed, with
`--record`) and every own check passed (run 27). `signoff run signoff/mvr.toml --release` on that
build at commit 16548c6 then gave **SIGNOFF PASS** (29 passed, the lock and
record checks included), and **release 1.2 is commit 16548c6**
(runs/013-release12.rst). Of the commits after it, 47aef43 and fb396c7
also changed `flow/cts_finish.tcl` (the port-register walk and the search
for the nearest tree net); the flow rebuilt after each gave a DEF and a
netlist equal to run 27's, so release 1.2's database is unchanged.

Release 1.1 (commit 9904ed1, runs/012-eco1.rst) is release 1.0's database
with ECO 1. Its RTL, constraints, flow, ECO stage and sign-off
configurations stand at that commit, and a checkout of it rebuilds and
judges it with its own `make signoff`. The figures that rest on the SRAMs
(their paths, power and IR drop) are estimates, because the memories have a
typical timing view only and a specified power.

The RTL was frozen at commit 6914fcc and changed once since, at commit
8666c75, which gives the SRAM wrappers' access registers and the window read
path load enables; nothing at the ports changes. The outline is the
specification's locked goal: 226.80 by 141.48 um, 32,088 um2 (at most
32,100), with the PLL keep-out a 57.24 um square at the northeast corner.

Every figure is from run 27 at commit 541cf8b: sign-off `full` or the own
checks on its build. All targets of the specification and of release 1.2
are closed.

| Target | Limit | Measured | Measured by | Status |
|---|---|---|---|---|
| cells' power at the virus | at most 52.7 mW in all (cells 20% below release 1.1's 20.72 mW) | 51.55 mW, cells 15.41 mW (-25.6%) | sign-off power, goal | closed (estimate) |
| cells' power at the workload | 20% below release 1.1's 20.050 mW by the same script | 14.815 mW (-26.1%) | `make check-power-workload` | closed |
| main clock, functional | 841.7 ps (1.188 GHz), setup at least +42 ps at SS | setup slack +49.9 ps at SS, TNS 0 | sign-off slack, goal | closed |
| hold, both modes | at SS and FF, 8 ps uncertainty, `scan_en` included | +9.6 ps at FF, +14.8 ps at SS | sign-off slack | closed |
| APB clock, scan shift | 10 ns, 10 ns | setup +409.1 ps in shift at SS | sign-off slack | closed |
| `scan_en` in scan shift | 0 to half the shift period, from each clock's edge at its pin | met at every load, closed by the flow's own repair | sign-off slack | closed |
| OCV, uncertainty | 5% (10% on SRAMs), 25 / 8 ps | in every mode and corner | sign-off sdc | closed |
| port budgets | luma 460 ps, field 380 ps, vectors 335 ps, APB 5 ns | met, port registers within 16.0 ps of their mean at SS | sign-off slack, clocks | closed |
| main-domain skew | at most 80 ps at each corner, gate levels in | 78.7 ps SS, 47.9 TT, 36.3 FF | `make check-skew`, sign-off goal (56.8 ps) | closed, 1.3 ps to spare at SS |
| SLVT share | at most 32% | 2.75% (8.67% in release 1.1) | `make check-cells` | closed |
| throughput | 256 cycles a vector, 205 as release 1.1 | 205 | bench `+test=workload`, goals | closed |
| cells | about 50,000 | 45,355 synthesized at 16 lanes, 53,181 placed, cell area 8,655.7 um2 | sign-off size | closed |
| outline | near 1.6:1, 54% over the core less the keep-out at RTL freeze, at most 32,100 um2 | 226.80 x 141.48 um (1.603:1), 32,088 um2, 52.98% at the start with the gated netlist | sign-off goals, `make check-floorplan-routed` | closed |
| PLL keep-out | a tenth of the die, northeast, no cells, straps or bumps | 57.24 um square (10.2%), empty, closed to routing, open in the abstract | `make check-floorplan-routed`, `make check-views` | closed |
| pin sides | luma and field west, vectors east, APB, scan, clocks south | all 331 pins | `make check-floorplan-routed` | closed |
| layers | signals M1 to M7, power M8 and M9 | signals M2 to M7 | sign-off routing, own check | closed |
| bumps | each rail on a 50 um pitch | 13 VDD, 10 VSS, none over the keep-out | `make check-floorplan-routed` | closed |
| static IR | 3% per rail at 1.25 times the virus (2.4% at the virus) | 1.56% VSS, 1.21% VDD at the virus (1.95% and 1.52% at 1.25 times) | sign-off ir | closed (estimate) |
| scan | 16 chains on clk, 1 on pclk, full | 16 x 722 to 723 and 261 flops, every bit shifts through, every clock gate open in shift | `make check-scan` | closed |
| reset | no control output unknown after reset | none, on RTL and routed netlist; bench passes from three random starts | `make check-reset`, `check-reset-netlist`, `check-random-start` | closed |
| routing and layout | DRC, LVS as a stock block | 0 router violations, DRC and LVS pass, overflow 1 | sign-off | closed |
| equivalence | netlist equal to the RTL | equivalent, clock gates included | sign-off equiv, `make equiv` | closed |
| bench, coverage, mutants | sign-off's bars | 11 of 11 runs, 99.66% lines, 98.26% branches, 28 of 30 mutants | sign-off function | closed |
| hand-off views | GDS, LEF, Liberty SS, TT, FF, netlist, SPEF, SDC, virus stimulus | built and read back; the SDCs stand alone and reproduce sign-off's worst slacks to 0.01 ps | `make views`, `make check-views`, `make check-handoff-sdc` | closed |

The IR aim of a quarter of margin, 1.8% per rail at the virus, is met. The
8-lane build is not provided: the RTL refuses any lane count but 16 at
elaboration (`make check-lanes`). Open items are listed in `tb/pending`,
which is locked with the testbench for this release: a luma source at
exactly the lowest rate the interface allows is not run, the virus read
duty below, and mutant rows. Three mutants survive sign-off's mutant runs
(two that no legal input shows at the ports, and `ce_q` stuck at 1 in the
field memory wrapper, which with the new load enables only rewrites or
re-reads the last word); the third has no row or test of its own, because
the testbench and its pending list are locked for this release. The power
virus reads each window macro in 63.2% of its cycles, the most the schedule
allows, where the statement of work has every window macro read each cycle
(runs/009). The DRC deck ran on the 69 of 345 windows that sign-off draws, and
ASAP7's LVS traces metal to the cells' pins without a device deck. In scan
shift the tester must clock `clk` and `pclk` from one edge, hold the resets
high while `scan_en` changes, and load 1 into both stages of both reset
synchronizers (doc/integration.rst, Scan); no timing simulation of a shift
was run.

## Using the repository

The test command, which CI runs on every landing through `.ci/run`:

    make ci

It runs sign-off of the sources (lock, design, bench, coverage, mutants), the
flow through global placement with its gate (unconstrained endpoints,
constraints that match nothing, macros, supplies), the equivalence of the
placed netlist with the RTL, the early sign-off on the placed DEF, the
floorplan and scan check, and the bad inputs that each own check must fail
on. On a clean clone of commit 8974338 with an empty HOME it passed in 27
minutes on 4 cores, beside a sign-off run.
Other targets:

| Target | Result |
|---|---|
| `make place` | synthesis, floorplan and placement, `build/mvr/mvr_placed.def` |
| `make final` | clock tree, routing, threshold recovery and the GDS (flow variant `base`) |
| `make views` | hand-off views of the routed database in `build/mvr/views/`: GDS, LEF, Liberty for SS, TT and FF, netlist, SPEF, an SDC for each mode and corner, and the power-virus stimulus (`mvr_virus.vcd`) with the final netlist's activity on it (`mvr_virus.saif`) |
| `make check-handoff-sdc` | each mode timed at SS and FF from the views and the kit's Liberty alone, against sign-off's worst slacks |
| `make check-views` | the views read back against the interface's port table and the floorplan |
| `make virus-figures` | SRAM duties of the virus, and its power against the workload's |
| `make power-report` | power by group and unit at the workload and the virus at both rates, the virus against sign-off, the hold duty of every register group and the energy of a clock gate, in `build/mvr/power/` (another database by `FINAL_NETLIST`, `POWER_SPEF`, the SAIFs and `POWER_DIR`, see `flow/power.mk`) |
| `make gate-list` | `flow/gated_registers.txt` from the power report of release 1.1's database, the register groups that hold long enough and are wide enough to gate |
| `make check-power-workload` | cells' power at the workload at 1.188 GHz at most 10% above release 1.2's 14.815 mW |
| `make ir-maps IR_RUN=...` | per-rail IR maps on a fixed scale and the hot-spot tables of a sign-off run |
| `make timing-report` | setup endpoints of a sign-off run by unit and path group, and the worst paths in full, at the rate of `MVR_CLK_PERIOD` (701.4 by default) |
| `make scan-enable-report` | the latest and earliest arrival of `scan_en` at SS, from the pin |
| `make checks` | the project's own checks on the routed design |
| `make signoff` | the whole level from a clean checkout to GDS and the views, `signoff run signoff/mvr.toml` (1.188 GHz) and `signoff/mvr_4k144.toml` (1.4256 GHz) on the same build, then every own check (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |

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
| `constraints/` | functional and shift-mode constraints, and the flow's constraints |
| `flow/` | the flow settings, the list of gated register groups, and the floorplan, macro, power-grid, scan, clock-tree, threshold recovery, export and power-report scripts and rules |
| `scripts/` | own checks and generators (bumps, floorplan check, SLVT share, clock skew, IR maps, power report and hold duty, workload power check) |
| `signoff/` | the sign-off configuration with release 1.2's goals, the specification's limits, and the locked limits of ECO 1, kept for release 1.1's commit |
| `doc/` | the interface specification, the plan, the integration notes and the design review |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/` | the bad inputs of the own checks |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
