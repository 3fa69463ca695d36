# Barite-MVR

Barite-MVR is the motion vector refiner of the frame-rate converter in a
4K120 TV SoC. For every 8x8 block of the interpolated plane it scores 24
candidate vectors by bilinear matching of the previous frame against the
next, refines the winner at 16 quarter-sample positions with a bicubic
filter, and sends one vector word a block with its occlusion class and match
cost. It is one flat ASAP7 block at 1.188 GHz with about 50,000 cells and
twelve SRAM macros, with an APB register bank on its own clock.

![Routed layout of mvr, cells coloured by unit](runs/layout.png)

The routed block (run 11), drawn by `make layout-picture`. The window macros
of the previous frame (dark grey) form the south row and those of the next
frame the north row on the west side, the four narrow field memories sit
north of centre, and the PLL keep-out is the empty square outlined in red at
the northeast corner. Cells are coloured by unit: window fetch orange,
window read red, bilinear lanes blue, patch purple, bicubic lanes green,
candidates yellow, sequencer pink, select cyan, registers grey, and the
top level with the clock tree light grey.

## Targets and results

The block passes sign-off: one whole `signoff run signoff/mvr.toml` in
both modes at the slow, typical and fast corners gave **SIGNOFF PASS** on
run 11 (`full2`), built from an empty build folder at commit 7365c8e, and
every own check passed on the same database (runs/008-final-signoff.rst).
The figures that rest on the SRAMs (their paths, power and IR drop) are
estimates, because the memories have a typical timing view only.

The RTL is frozen at commit 6914fcc. The outline that 54% utilization over
the core less the keep-out gives is 226.80 by 141.48 um, 32,088 um2, with
the PLL keep-out a 57.24 um square at the northeast corner. Later RTL
changes need a reason from a report, a review or a failing test.

Every figure is from run 11 at commit 7365c8e: sign-off `full2` or the own
checks on its database. All targets are closed.

| Target | Limit | Measured | Measured by | Status |
|---|---|---|---|---|
| main clock, functional | 841.7 ps (1.188 GHz) | setup slack +28.9 ps at SS | sign-off slack | closed |
| hold, both modes | at SS and FF, 8 ps uncertainty | +8.5 ps at FF, +18.0 ps at SS | sign-off slack | closed |
| APB clock, scan shift | 10 ns, 10 ns | setup +449.4 ps in shift at SS | sign-off slack | closed |
| OCV, uncertainty | 5% (10% on SRAMs), 25 / 8 ps | in every mode and corner | sign-off sdc | closed |
| port budgets | luma 460 ps, field 380 ps, vectors 335 ps, APB 5 ns | met, port skew 11.0 ps | sign-off slack, clocks | closed |
| main-domain skew | at most 80 ps | 64.5 ps SS, 41.5 TT, 31.6 FF | `make check-skew` | closed |
| SLVT share | at most 32% | 3.46% | `make check-cells` | closed |
| throughput | 256 cycles a vector | 205 | bench `+test=workload` | closed |
| cells | about 50,000 | 50,246 synthesized at 16 lanes | sign-off size | closed |
| outline | near 1.6:1, 54% over the core less the keep-out | 226.80 x 141.48 um (1.603:1), 54.4% | `make check-floorplan-routed` | closed |
| PLL keep-out | a tenth of the die, northeast, no cells, straps or bumps | 57.24 um square (10.2%), empty, closed to routing too | `make check-floorplan-routed` | closed |
| pin sides | luma and field west, vectors east, APB, scan, clocks south | all 331 pins | `make check-floorplan-routed` | closed |
| layers | signals M1 to M7, power M8 and M9 | signals M2 to M7 | sign-off routing, own check | closed |
| bumps | each rail on a 50 um pitch | 13 VDD, 10 VSS, none over the keep-out | `make check-floorplan-routed` | closed |
| static IR | 3% per rail at 1.25 times the virus (2.4% at the virus) | 2.07% VSS, 1.77% VDD at the virus | sign-off ir | closed (estimate) |
| scan | 16 chains on clk, 1 on pclk, full | 16 x 722 to 723 and 261 flops, every bit shifts through | `make check-scan` | closed |
| reset | no control output unknown after reset | none, on RTL and routed netlist | `make check-reset`, `check-reset-netlist` | closed |
| routing and layout | DRC, LVS as a stock block | 0 router violations, DRC and LVS pass | sign-off | closed |
| equivalence | netlist equal to the RTL | equivalent | sign-off equiv, `make equiv` | closed |
| bench, coverage, mutants | sign-off's bars | 11 of 11 runs, 99.7% lines, 98.2% branches, 28 of 30 mutants | sign-off function | closed |

Open items are listed in `tb/pending`: the 8-lane build is not simulated,
three bench checks are narrower than the specification, and three mutants
survive that no legal input shows at the ports. The DRC deck ran on the 69
of 345 windows that sign-off draws, and ASAP7's LVS traces metal to the
cells' pins without a device deck.

## Using the repository

The test command, which CI runs on every landing through `.ci/run`:

    make ci

It runs sign-off of the sources (lock, design, bench, coverage, mutants), the
flow through global placement with its gate (unconstrained endpoints,
constraints that match nothing, macros, supplies), the equivalence of the
placed netlist with the RTL, the early sign-off on the placed DEF, the
floorplan and scan check, and the bad inputs that each own check must fail
on. On a clean clone at commit 976e1ce it passed in 20 minutes on 8 cores.
Other targets:

| Target | Result |
|---|---|
| `make place` | synthesis, floorplan and placement, `build/mvr/mvr_placed.def` |
| `make final` | clock tree, routing and the GDS, `build/mvr/final/` |
| `make views` | hand-off views in `build/mvr/views/`: GDS, LEF, Liberty for each corner, netlist, SPEF, SDC |
| `make checks` | the project's own checks on the routed design |
| `make signoff` | the whole level from a clean checkout to GDS, `signoff run signoff/mvr.toml`, then the own checks |

The power-virus stimulus is the bench run `+test=virus` of
`tb/mvr_tb.sv`; sign-off takes the power and IR activity from it.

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
| `flow/` | the flow settings and its floorplan, macro, power-grid, scan, clock-tree and export scripts |
| `scripts/` | own checks and generators (bumps, floorplan check, SLVT share, clock skew, IR maps) |
| `signoff/` | the sign-off configuration, the specification's limits and `signoff/pending` |
| `doc/` | the interface specification, the plan, the integration notes and the design review |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/` | the bad inputs of the own checks |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
