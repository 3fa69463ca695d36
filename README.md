# Barite-MVR

Barite-MVR is the motion vector refiner of the frame-rate converter in a
4K120 TV SoC. For every 8x8 block of the interpolated plane it scores 24
candidate vectors by bilinear matching of the previous frame against the
next, refines the winner at 16 quarter-sample positions with a bicubic
filter, and sends one vector word a block with its occlusion class and match
cost. It is one flat ASAP7 block at 1.188 GHz with about 50,000 cells and
twelve SRAM macros, with an APB register bank on its own clock.

![Routed layout of mvr, cells coloured by unit](runs/layout.png)

The routed block of release 2.0 (run 35), drawn by `make layout-picture`. The window macros
of the previous frame (dark grey) form the south row and those of the next
frame the north row on the west side, the four narrow field memories sit
north of centre, and the PLL keep-out is the empty square outlined in red at
the northeast corner. Cells are coloured by unit: window fetch orange,
window read red, bilinear lanes blue, patch purple, bicubic lanes green,
candidates yellow, sequencer pink, select cyan, registers grey, and the
top level with the clock tree light grey. Release 2.0.1 adds 14 cells in and
beside the register bank (runs/019-eco3-cells.png).

## Targets and results

### Release 2.0.1 (ECO 3)

Release 2.0 lost status events across `presetn`: an event that came while
`presetn` was held, or that a status transfer answered just before its
assertion carried, never set its ERROR or IRQ_STATUS bit. Release 2.0.1
mends the status crossing so that those bits are set within one crossing
time of the release (doc/interface.rst, Status reads), with the handshake's
timing unchanged while `presetn` is high. It is a functional ECO on release
2.0's routed database: `rtl/` and the flow stay release 2.0's, the RTL and
bench changes are patches in `eco/` that make applies to copies, and
`eco/eco3.tcl` adds the 14 cells of the difference (doc/plan.rst, ECO 3;
runs/019-eco3.rst). Its configurations are `signoff/mvr_eco3.toml`
(841.7 ps) and `signoff/mvr_eco3_4k144.toml` (701.4 ps), under release
2.0's limits. The same change makes `make pending` and `make signoff` fail
when an own check fails or cannot run without its row in `tb/pending`.

One `make signoff` from a clean clone of commit 3827a5f with an empty build
folder (run 43, runs/019-eco3.rst) rebuilt release 2.0 with the figures
that `runs/signoff.csv` holds for it, applied the ECO and gave **SIGNOFF
PASS** on all four configurations: `mvr` and `mvr_4k144` (28 passed each),
`mvr_eco3` and `mvr_eco3_4k144` (29 passed each, with `--record`). The
layout checks passed on release 2.0's database and every own check on the
ECO's. `signoff run --release` from commit ce2ebf3 on
that build then gave **SIGNOFF PASS** on `mvr_eco3_4k144` (run 44) and
`mvr_eco3` (run 45), 30 passed each, so **release 2.0.1 is signed off at
both rates**.
Every figure below is run 43's unless its row names another source;
release 2.0's are in its section below. Three weaknesses of the new bench
runs stay open (runs/019-eco3.rst): a hold that lets the request fall but
not rise escapes them at 701.4 ps, their strictest offsets come from their
own reference frames, and event bits left set through `rst_n` show only from
an unknown power-up state in the four-state simulator (rows
`bench_presetn_landing` and `bench_event_clear_4state` in `tb/pending`).

| Target | Goal | 1.4256 GHz | 1.188 GHz | Measured by | Status |
|---|---|---|---|---|---|
| setup at SS, TNS 0 | at most 2 ps below release 2.0: +22.5 ps at 701.4 ps, +145.1 ps at 841.7 ps | +24.5 ps (release 2.0 +24.5) | +147.1 ps (147.1) | sign-off slack and goals | closed |
| hold, both modes, `scan_en` timed | not negative at SS and FF | +18.1 ps SS, +2.9 ps FF | the same | sign-off slack and goals | closed |
| main-clock skew | `clock_skew_ns` at most 72 ps | 41.8 ps, as release 2.0 | the same tree | sign-off clocks and goals | closed |
| status events across `presetn` | set within one crossing time of the release | every round and every offset before the landing sets ERROR, IRQ_STATUS and `irq` (sign-off bench of run 43); release 2.0's RTL fails both runs (four-state simulator, commit 56f48ae) | the same | bench `+test=presetn_events +seed=9`, `+test=presetn_frame_end +seed=10` | closed |
| status reads | no older than one crossing time, 83.4 ns, also after `presetn` | locked `+test=resets +seed=1` and `+test=presetn_reads +seed=11` pass | the same | sign-off bench, 14 of 14 runs | closed |
| throughput | at most 256 cycles a vector | 205 | 205 | bench `cycles_per_vector` | closed |
| power at the virus, SS | at most 1% over release 2.0: 62.88 mW, 52.36 mW | 62.256 mW (release 2.0 62.256) | 51.845 mW (51.845) | sign-off power | closed |
| static IR at 1.25 times the virus | 3% a rail (2.4% at the virus) | 1.82% at the virus, as release 2.0 | 1.52% | sign-off ir | closed |
| ECO cells | `cells_moved` 0, `cells_added` at most 100 (plan: 14) | 14 added, 0 removed, resized or moved, 33 nets routed again | the same | sign-off frozen, goals | closed |
| logic | equal to the synthesis of the patched RTL | equivalence, RTL and crossing checks passed | the same | sign-off equiv, rtl, crossings | closed |
| mutants, coverage | sign-off's bars; survivors get better tests | 28 of 30 killed and 19 of 20 in the control draw, 99.66% lines, 98.30% branches (survivors: release 2.0's rows) | the same | sign-off mutants, coverage | closed |
| own checks | every own check passes, or `make signoff` fails | reset, scan (pclk chain 262 flops), cells, skew, floorplan, lanes, random start, views, hand-off SDC, workload power and reference slack pass on the ECO database | the same | `make pending` with the ECO's settings | closed |
| `make pending`, `make signoff` on a failed own check | fail unless the key has its row with a reason | `make pending OWN_CHECKS='nosuch:demo_key'` fails; passes with a row and reason | the same | `make check-pending-selftest` | closed |
| `signoff run --release` | SIGNOFF PASS | `mvr_eco3_4k144` PASS, 30 passed (run 44, commit ce2ebf3, run 43's build) | `mvr_eco3` PASS, 30 passed (run 45, the same commit and build) | sign-off | closed |

Release 2.1 (ECO 2, CONTROL.temporal_off at 0x030) is not part of the build:
it passed sign-off at 841.7 ps but not at 701.4 ps, where one goal stayed
open on sign-off's choice of the port-budget reference register
(runs/017-eco2.rst, runs/018-eco2-sweeps.rst). Its patches, stage, make
rules, configurations and design descriptions stay in `eco/`, `signoff/`
and `designs/`, and commit 2b19d25 builds and judges it with its own `make
signoff`.

### Release 2.0

Release 2.0 is one database signed off at
1.4256 GHz (4K144, `clk` at 701.4 ps, `signoff/mvr_4k144.toml`) and at
1.188 GHz (4K120, 841.7 ps, `signoff/mvr.toml`). One `make signoff` from a
clean checkout of commit 6a61cd2 with an empty build folder gave **SIGNOFF
PASS** on both configurations (28 passed each, with `--record`) and every own
check passed (run 35, runs/016-release20.rst). `signoff run --release` on
that build from the repository at commit 12769ea, which differs from
6a61cd2 only in documents and `runs/signoff.csv`, then gave **SIGNOFF
PASS** on both (29 passed each, the lock and record checks included), and
**release 2.0 is commit 12769ea** (tag `v2.0`). Release 1.2 is still built
by checking out commit 16548c6 (tag `v1.2`) and running `make signoff`
there. Release 2.0 itself is built by checking out tag `v2.0` and running
`make signoff` there; on main, `make signoff` still rebuilds its database
as the start of ECO 3 (run 43 gave its recorded figures).

Against release 1.2 the RTL gained a port stage of registers behind the
luma inputs (with a four-beat buffer in each window fetch, commit 4415c38)
and behind the field input (commit 2d315d0), because release 1.2's database
missed 701.4 ps by 90.4 ps with 4,092 failing endpoints (run 28) and its RTL
laid out at 701.4 ps still missed by 54 ps on the stream inputs (run 29).
Function, ports, vectors and LANES = 16 are unchanged, and a vector still
takes 205 cycles. The layout is built at 701.4 ps with lower repair margins
and hold repair against the stream inputs (runs/014-grade.rst); outline,
keep-out, pin sides, bumps and grid are release 1.2's. The plan is in
doc/plan.rst (4K144 speed grade) and its review in doc/design_review.rst
(K1 to K5).

Every figure below is from run 35 at commit 6a61cd2: sign-off `full`
(1.188 GHz), `full_4k144` (1.4256 GHz) or the own checks on the same build.
All targets of the specification and every goal of release 2.0 are
closed; three requests of the release that are not figures stay open, in
the last rows and in `tb/pending`.

| Target | Limit or goal | 1.4256 GHz | 1.188 GHz | Measured by | Status |
|---|---|---|---|---|---|
| main clock, functional setup at SS | +14 ps at 701.4 ps, +42 ps at 841.7 ps, TNS 0 | +24.5 ps, TNS 0 | +147.1 ps, TNS 0 | sign-off slack, goals | closed |
| hold, both modes, `scan_en` timed | not negative at SS and FF, 8 ps uncertainty | +18.1 ps SS, +2.9 ps FF | the same | sign-off slack | closed |
| APB clock, scan shift | 10 ns, 10 ns | shift setup +275.3 ps at SS | +415.6 ps | sign-off slack | closed |
| `scan_en` in scan shift | 0 to half the shift period, from each clock's edge at its pin | met at every load, latest load 734.3 ps and earliest 264.6 ps after the pin at SS | the same | sign-off slack, `make scan-enable-report` | closed |
| OCV, uncertainty | 5% (10% on SRAMs), 25 / 8 ps | in every mode and corner | the same | sign-off sdc | closed |
| port budgets | luma 460 ps, field 380 ps, vectors 335 ps, APB 5 ns | met, port registers within 23.0 ps of their mean at SS | met | sign-off slack, clocks | closed |
| main-domain skew | at most 80 ps at each corner with 8 ps left (72) | 48.3 ps SS, 32.8 TT, 25.4 FF | the same tree | `make check-skew`, sign-off goal (41.8 ps) | closed, 31.7 ps under the 80 ps limit at SS |
| power at the virus | `power_mw` at most 53.1 at 1.188 GHz (cells 10% over release 1.2's 15.41 mW) | 62.26 mW, cells 18.74 mW | 51.85 mW, cells 15.70 mW (+1.9%) | sign-off power, goal | closed (estimate) |
| cells' power at the workload | 10% over release 1.2's 14.815 mW at 1.188 GHz, by the same script | 18.002 mW | 15.066 mW (+1.7%) | `make power-report`, `make check-power-workload` | closed |
| static IR | 2.4% per rail at the virus (3% at 1.25 times) | 1.82% VSS, 1.31% VDD (2.27%, 1.63% at 1.25 times) | 1.52% VSS, 1.09% VDD | sign-off ir | closed (estimate) |
| SLVT share | at most 32% | 5.68% (LVT 5.25%) | the same cells | `make check-cells` | closed |
| throughput | at most 256 cycles a vector (205 in release 1.2) | 205 | 205 | bench `+test=workload`, goals | closed |
| cells | about 50,000, at most 100,000 | 46,803 synthesized, 54,109 placed, cell area 8,883.0 um2 | the same | sign-off size | closed |
| outline | at most 32,100 um2, near 1.6:1 | 226.80 x 141.48 um, 32,088 um2, 51.2% of the core in cells | the same | sign-off goals, `make check-floorplan-routed` | closed |
| PLL keep-out | a tenth of the die, northeast, no cells, straps or bumps | 57.24 um square (10.2%), empty, closed to routing, open in the abstract | the same | `make check-floorplan-routed`, `make check-views` | closed |
| pin sides | luma and field west, vectors east, APB, scan, clocks south | all 331 pins | the same | `make check-floorplan-routed` | closed |
| layers | signals M1 to M7, power M8 and M9 | signals M2 to M7 | the same | sign-off routing, own check | closed |
| bumps | each rail on a 50 um pitch | 13 VDD, 10 VSS, none over the keep-out | the same | `make check-floorplan-routed` | closed |
| scan | 16 chains on clk, 1 on pclk, full | 16 x 748 to 749 and 261 flops, every bit shifts through | the same | `make check-scan` | closed |
| reset | no control output unknown after reset | none, on RTL and routed netlist; bench passes from random starts | the same | `make check-reset`, `check-reset-netlist`, `check-random-start` | closed |
| routing and layout | DRC, LVS as a stock block | 0 router violations, DRC and LVS pass | the same | sign-off | closed |
| equivalence | netlist equal to the RTL | equivalent, clock gates included | the same | sign-off equiv, `make equiv` | closed |
| bench, coverage, mutants | sign-off's bars | 11 of 11 runs at 701.4 ps, 99.66% lines, 98.29% branches, 28 of 30 mutants | 11 of 11 at 841.7 ps, the same | sign-off function | closed |
| hand-off views | GDS, LEF, Liberty SS, TT, FF, netlist, SPEF, SDC a rate, mode and corner, virus stimulus | built and read back; the SDCs reproduce sign-off's worst slacks to 0.01 ps | the same | `make views`, `make check-views`, `make check-handoff-sdc` | closed |
| SRAM clock spread, fixed at its cause | the field SRAMs' late gates of release 1.2 | cause traced (gates pick their tree net without their own load); the trials that fixed it moved the late end elsewhere, so the net choice is unchanged, and the spread is met without it | the same | runs/015-clock-tree-grade.rst | open (`sram_gate_net_choice`) |
| port-register move after the tree | judges routed arrivals and shows its gain, or is taken out | kept, still judging estimated arrivals; leaving it out cost 12 ps of setup in trial G | the same | runs/015-clock-tree-grade.rst | open (`port_register_move`) |
| pins as release 1.2 has them | unless a report gives reason | sides and regions unchanged; 104 pins sit at other spots in their regions, chosen by the pin placer, with no report giving reason | the same | pin positions of run 27's and run 35's DEF | open (`pin_spots`) |

Release 1.2's figures beside these, by unit and path group, are in
runs/016-release20.rst: at 1.188 GHz setup went from +49.9 to +147.1 ps and
the spread at SS from 78.7 to 48.3 ps, for 928 more cells (+2.6% cell area)
and 5.68% SLVT against 2.75%. The figures that rest on the SRAMs (their
paths, power and IR drop) are estimates, because the memories have a
typical timing view only and a specified power, scaled by the clock at
1.4256 GHz. The port-register move after the clock tree stays, since
leaving it out cost 12 ps of setup in a trial, but it still judges
estimated, not routed, arrivals.

Release 1.2 (commit 16548c6, runs/013-release12.rst) was the signed-off
release at 1.188 GHz until release 2.0; a checkout of that commit rebuilds
and judges it with its own `make signoff`. Of the commits after it, 47aef43
and fb396c7 changed `flow/cts_finish.tcl` (the port-register walk and the
search for the nearest tree net); the flow rebuilt after each gave a DEF
and a netlist equal to run 27's, so release 1.2's database is unchanged by
them. Release 1.1 (commit 9904ed1, runs/012-eco1.rst) is release 1.0's
database with ECO 1, and its commit likewise rebuilds and judges it.

The 8-lane build is not provided: the RTL refuses any lane count but 16 at
elaboration (`make check-lanes`). Open items are listed in `tb/pending`,
which is locked with the testbench: a luma source at exactly the lowest rate
the interface allows is not run, the virus read duty below, three
mutant rows, and the three open requests of the table. Three mutants survive sign-off's mutant runs (two that no legal
input shows at the ports, and `ce_q` stuck at 1 in the field memory
wrapper, which only rewrites or re-reads the last word; its better test
waits for a release that unlocks the testbench). The power virus reads each
window macro in 63.2% of its cycles, the most the schedule allows, where the
statement of work has every window macro read each cycle (runs/009). The
DRC deck ran on the 69 of 345 windows that sign-off draws, and ASAP7's LVS
traces metal to the cells' pins without a device deck. In scan shift the
tester must clock `clk` and `pclk` from one edge, hold the resets high while
`scan_en` changes, and load 1 into both stages of both reset synchronizers
(doc/integration.rst, Scan); no timing simulation of a shift was run. The
field stream loses a cycle now and then while it drops words before `tuser`
in a one-block frame, and at a row end with two rows held when the source
has gaps (doc/plan.rst, 4K144 speed grade).

## Using the repository

The test command, which CI runs on every landing through `.ci/run`:

    make ci

It runs sign-off of the sources (lock, design, bench, coverage, mutants), the
flow through global placement with its gate (unconstrained endpoints,
constraints that match nothing, macros, supplies), the equivalence of the
placed netlist with the RTL, the early sign-off on the placed DEF, the
floorplan and scan check, and the bad inputs that each own check must fail
on. The 4K144 configuration's lock and design description are checked as
well, and that the descriptions are current (`make check-designs`), and
for ECO 3 that both patches apply, the lock holds at both rates and the
patched bench passes on the patched RTL. On a
clean clone of commit 3827a5f with an empty HOME it passed in 29 minutes on
4 cores (`CI_JOBS=4`), beside a sign-off run.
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
| `make eco3-sources`, `make eco3-synth`, `make eco3` | ECO 3: the patched copies of `rtl/` and `tb/` in `build/eco3/src`, their synthesis, and the ECO on release 2.0's routed database (flow variant `eco3`) |
| `make eco3-views`, `make eco3-check-NAME`, `make eco3-picture` | the hand-off views of the ECO database in `build/mvr/views_eco3/`, one own check on it (such as `eco3-check-scan`), and the picture with the ECO's cells marked |
| `make check-reference-slack` | setup of release 2.0's and the ECO's sign-off netlists against release 2.0's port-budget reference registers |
| `make mean-arrival MEAN_RUN=...` | the registers nearest the mean arrival of `clk` at SS in a sign-off run, with their early and late arrivals and the one that sign-off takes as the port budgets' reference |
| `make pending` | every own check, each failure with its row for the pending list; fails if a failed check's key has no row with a reason in `tb/pending` or `signoff/pending` |
| `make signoff` | the whole level from a clean checkout: release 2.0 to GDS, ECO 3 on it and the ECO's views, then `signoff run` on `signoff/mvr.toml`, `mvr_4k144.toml`, `mvr_eco3.toml` and `mvr_eco3_4k144.toml` one after the other, the layout checks on release 2.0's database and every own check on the ECO's; fails if a sign-off run fails or an own check fails without its row (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |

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
| `signoff/` | the sign-off configurations of release 2.0 at both rates (`mvr.toml` at 1.188 GHz, `mvr_4k144.toml` at 1.4256 GHz) and of ECO 3 (`mvr_eco3.toml`, `mvr_eco3_4k144.toml`), what they share (`mvr_common.toml`), the specification's limits of each, the locked limits of ECO 1, kept for release 1.1's commit, and ECO 2's configurations and limits, which run at commit 2b19d25 |
| `designs/` | the design descriptions at 1.4256 GHz and of ECO 3 at both rates, written from `design.json` by `make designs`, and ECO 2's, which run at commit 2b19d25 |
| `eco/` | ECO 3: the RTL and bench patches, the stage on the routed database and its make rules; ECO 2's, outside the build, which run at commit 2b19d25 |
| `doc/` | the interface specification, the plan, the integration notes and the design review |
| `runs/` | the table of runs, a record of each run that decided something, and `signoff.csv`, the figures of the last recorded sign-off of each configuration |
| `tests/cases/` | the bad inputs of the own checks |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
