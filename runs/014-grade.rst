Runs 28 to 30: the 4K144 grade before the RTL changes
=====================================================

Release 2.0 runs the block at 1.4256 GHz (701.4 ps) as well as at 1.188 GHz,
from one database (doc/plan.rst, 4K144 speed grade). These runs time what
release 1.2 gives at the shorter period. Timing is setup at SS with
extracted parasitics and 5% OCV, by ``make timing-report`` (every endpoint
with its worst path, grouped by the unit of the endpoint and by path group).

Run 28: release 1.2's database at 701.4 ps
------------------------------------------

``signoff run signoff/mvr_4k144.toml --only slack`` on the routed database of
run 27 (commit 541cf8b) with the grade's constraints: setup -90.4 ps, hold
+9.6 ps. The timing report on the same run's netlist and SPEF:

.. list-table::
   :header-rows: 1

   * - Path group
     - WNS (ps)
     - TNS (ps)
     - Failing
   * - register to register
     - -87.0
     - -188,892.9
     - 3,791
   * - SRAM reads
     - +301.2
     - 0
     - 0
   * - SRAM writes
     - +273.7
     - 0
     - 0
   * - inputs
     - -90.4
     - -13,349.1
     - 293
   * - outputs
     - -55.7
     - -123.2
     - 3
   * - clock-gate enables
     - -28.4
     - -61.0
     - 5
   * - crossings
     - +280.1
     - 0
     - 0
   * - resets (recovery)
     - +261.5
     - 0
     - 0

By unit the failing endpoints are in the bicubic lanes (2,613, -87.0 ps), the
candidates (449, -87.2), the bilinear lanes (368, -86.8), the window read
units (138 and 144), the fetch units (79 and 110, -90.4), select (111), the
sequencer (70), the registers (7) and three vector outputs. Worst paths:

.. code-block:: text

   -90.4  inputs, depth 7:  next_tvalid -> u_fetch_next.count_q[1]
   -87.2  inputs, depth 8:  field_tvalid -> u_cand.u_field2.addr_q[6]
   -87.0  inputs, depth 9:  prev_tuser -> u_fetch_prev.s_tready
   -87.0  register to register, depth 18:  u_bicubic.v3_parts[1][1][14] -> u_bicubic.v4_samples[1][1][6]
   -86.8  register to register, depth 17:  u_win_prev.out_tag[6] -> u_bilinear.top_q[0][5][9]
   -86.4  register to register, depth 13:  u_bicubic.v4_samples[1][6][0] -> u_bicubic.v5_differences[6][7]
   -86.3  inputs, depth 9:  next_tuser -> u_fetch_next.s_tready

Nearly every path sits about 90 ps short, because release 1.2's threshold
recovery moved every cell with more than 50 ps of slack at 841.7 ps to RVT.
The register paths are full-adder trees of the lanes (FAx1 chains), and the
input paths carry ``tvalid`` and ``tuser`` through seven to nine cells into
the fetch unit's buffer count and ``s_tready`` and into the field macros'
address registers.

Run 29: release 1.2's RTL laid out at 701.4 ps
----------------------------------------------

Synthesis and the flow at 701.4 ps with release 1.2's RTL and settings
(commit e9b0524; the first try stopped in the scan swap, whose test-enable
check did not expect the inverter pair that floorplan repair now puts on
``scan_en``, fixed in that commit). Routed to the GDS with 54,829 cells and
5.2% SLVT; its overflow and the router's DRC count were not read before the
next run replaced the database. Timing report on the flow's netlist and
SPEF: setup -54.0 ps, TNS -2,497.5 ps over 204 endpoints, 154 of them inputs
(-54.0 ps) and 50 register paths (-20.9 ps); SRAM reads +353 ps; outputs,
enables, crossings and resets met.

.. code-block:: text

   -54.0  inputs, depth 7:  next_tvalid -> u_fetch_next.count_q[1]
   -48.9  inputs, depth 8:  next_tvalid -> u_fetch_next.s_tready
   -43.8  inputs, depth 7:  next_tvalid -> u_fetch_next.count_q[0]
   -41.4  inputs, depth 7:  next_tvalid -> u_fetch_next.write_q
   -38.1  inputs, depth 7:  next_tvalid -> u_fetch_next.seek_q
   -37.0  inputs, depth 9:  field_tvalid -> u_cand.stream_ahead[2]
   -34.6  inputs, depth 5:  prev_tvalid -> u_fetch_prev.count_q[1]

The worst path's capture register is clocked 48 ps before the registers'
mean, from which the input delay counts, and the six cells after the input
buffer take about 150 ps. Repair after the tree stopped at the input paths
(RSZ-0062, "further steps gained less than they cost") and so left the
register paths short as well. Synthesis, which met its own estimate, merges
the late valid into the counting logic. This run is the reason for the port
stages of the plan.

Run 30: lower repair margins
----------------------------

The same RTL with the repairs' setup margin at 25 ps and the threshold
recovery's at 30 ps (a trial, not committed): setup -79.6 ps, 227 failing
endpoints, 165 of them inputs; register paths -31.9 ps, 4.6% SLVT, 55,861
cells, an overflow of 1 track after global route. With the input paths failing, the repair again stopped early, so
lower margins gained nothing. SRAM writes +246.1 ps and clock-gate enables
+31.9 ps, the figures that the plan's loop table quotes for cycle t+4.

.. code-block:: text

   -79.6  inputs, depth 10:  prev_tvalid -> u_fetch_prev.s_tready
   -78.3  inputs, depth 7:  prev_tvalid -> u_fetch_prev.count_q[1]
   -66.6  inputs, depth 7:  next_tvalid -> u_fetch_next.count_q[1]
   -65.7  inputs, depth 8:  prev_tvalid -> u_fetch_prev.write_q
   -64.8  inputs, depth 8:  next_tvalid -> u_fetch_next.s_tready

Not checked in these runs: hold beyond the flow's own report, power, IR and
sign-off's other checks, which wait for the database with the port stages.

Run 31: the fetch units' port stage
-----------------------------------

The luma port stage (commit 4415c38) laid out at 701.4 ps, with the field
stream still as before (a trial from the working tree). Timing report on the
flow's netlist and SPEF: setup -11.5 ps over 25 endpoints, every one a path
from ``field_tvalid`` (11 to 13 cells) into the field macros' access
registers and the field stream counters. The luma inputs now end one gate
from the pins at +11.7 ps or better, and with them out of the way the repair
closed the register paths (+5.6 ps) at 6.2% SLVT, 55,699 cells. On the RTL
the seven bench runs pass and the workload stays at 205 cycles a vector.

Run 32: both port stages
------------------------

The field stream's port stage (commit 2d315d0) added, with ``scan_en``'s own
bound in the layout's constraints (design review K1). Timing report on the
flow's netlist and SPEF: setup +35.9 ps, no failing endpoint, every group
positive (register paths +49.5 ps, the threshold recovery's margin), 7.9%
SLVT, 56,204 cells. ``signoff run signoff/mvr_4k144.toml --only
slack,clocks`` on this database:

.. code-block:: text

   fail hold/func/FF: -0.012812 ns (at least 0), next_tdata[2] to u_fetch_next.port_beat_q[2]$_DFFE_PP_/D; 71 of 25327 endpoints miss
   fail hold/func/SS: -0.009773 ns (at least 0), next_tvalid to u_fetch_next.port_valid_q$_DFF_P_/D; 4 of 25327 endpoints miss
   fail port_skew/func/SS/clk: 0.035779 ns (at most 0.03507), u_select.spare_user$_DFFE_PP_/CLK at 0.341, mean 0.3052; 3 of 261 port registers over
   figures: period_ns=0.7014 setup_slack_ns=0.036549 hold_slack_ns=-0.012812

Setup at sign-off is +36.5 ps against the goal of +14. Hold misses on the
port stages themselves: with one gate from the pin, a port register that
the routed tree clocks after the mean sees the input's minimum delay of 0
come too early (``u_fetch_next.port_beat_q[2]`` at 191 ps against the
reference's 153 ps at FF, two hold buffers already in front of it). The
same late registers break the port skew bound of 5% of the period (35.07
ps). Worst setup paths (timing report, flow parasitics):

.. code-block:: text

   +35.9  inputs, depth 4:  prev_tdata[37] -> u_fetch_prev.port_beat_q[37]
   +37.9  inputs, depth 4:  prev_tdata[16] -> u_fetch_prev.port_beat_q[16]
   +38.1  inputs, depth 4:  prev_tdata[58] -> u_fetch_prev.port_beat_q[58]
   +38.5  inputs, depth 4:  prev_tdata[56] -> u_fetch_prev.port_beat_q[56]
   +38.6  inputs, depth 4:  prev_tdata[45] -> u_fetch_prev.port_beat_q[45]

Run 33: hold repair against the stream inputs
---------------------------------------------

The layout's constraints repair hold on the stream inputs against an input
delay 25 ps below the budget's 0 (a trial from the working tree).
``signoff --only slack,clocks`` at 701.4 ps: setup +26.0 ps, hold -6.1 ps at
FF (44 port-stage endpoints) and -4.7 ps at TT, and the port skew bound
missed by three of 261 port registers (``u_select.spare_user`` 40.4 ps after
the mean at SS, against 35.07 ps). The repair after the tree reported why:
"134 endpoints that miss hold take setup slack, which setup repair has to win
back", with the repairs still aiming at 45 ps of setup slack, more than the
port stages have.

Run 34: lower setup margin
--------------------------

The repairs' setup margin at 25 ps, the threshold recovery's at 30 ps, and
the stream inputs' hold margin at 15 ps (commit 536e3f5, whose flow settings
this run's working tree held, bar a comment). Routed with an overflow of 2
tracks, 54,109 cells, 5.7% SLVT and 5.3% LVT.
``signoff run signoff/mvr_4k144.toml --only slack,clocks`` at 701.4 ps:

.. code-block:: text

   PASS  slack        48 of 48 items passed
   PASS  clocks       16 of 16 items passed
   figures: period_ns=0.7014 setup_slack_ns=0.024541 hold_slack_ns=0.002949

.. image:: 014-layout.png
   :alt: Run 34's routed layout, cells coloured by unit as in the README's picture

Run 34's routed layout, drawn by ``scripts/unit_map.py`` from its DEF. The
floorplan is release 1.2's: window macros in rows along the south and north
edges, field memories north of centre, the bicubic lanes (green) east of the
bilinear lanes (blue), and the PLL keep-out outlined in red.

Setup is +24.5 ps at SS against the goal of +14 ps, hold +2.9 ps at FF and
+18.1 ps at SS in both modes, shift setup +275.3 ps, sign-off's clock skew
41.8 ps and the port registers within 23.0 ps of their mean. ``make
check-skew`` gives a main-domain spread of 48.3, 32.8 and 25.4 ps at SS, TT
and FF, so at least 23.7 ps of the 80 ps limit is left at each corner.

The same flow rebuilt from commit 536e3f5 in another build folder gave a
byte-identical DEF, and its export by sign-off's own script equals the one
that sign-off read from this run, so commit 536e3f5 builds this database.

At 1.188 GHz, ``signoff run signoff/mvr.toml --only power`` on this database
gives ``power_mw=51.845`` against the goal of 53.1: the cells take 15.70 mW
at the virus, 1.9% above release 1.2's 15.41 mW, with the SRAMs as release
1.2 had them.

The late end of release 1.2's spread (the field SRAMs at 370 to 372 ps at
SS) was traced in the clock tree trials (runs/015-clock-tree-grade.rst): the
SRAM gates pick their tree net by arrivals taken before any gate joins it,
several gates then share one net, and the slow RVT ICGx3 into the macro's
25 fF pin adds 86 to 98 ps. Trials that chose each gate with its load on
brought the macros within 10 ps of the mean but moved the late end to the
register subtrees behind the loaded nets, so the gate choice is unchanged.
At 701.4 ps the tree as built leaves the spread at 48.3 ps without that
change. The port-register move after the tree stays: leaving it out cost
12 ps of setup and 1.7 ps of hold in the trials, though it still judges the
estimated, not the routed, arrivals.

Timing report on this run's sign-off netlist and SS parasitics (every group
positive: register paths +31.5 ps, SRAM reads +350.6, SRAM writes +318.6,
inputs +23.2, outputs +61.6, clock-gate enables +48.4, crossings +277.5,
resets +231.3). Worst setup paths:

.. code-block:: text

   +23.2  inputs, depth 5:  next_tdata[61] -> u_fetch_next.port_beat_q[61]
   +24.8  inputs, depth 5:  next_tdata[62] -> u_fetch_next.port_beat_q[62]
   +25.2  inputs, depth 5:  next_tdata[50] -> u_fetch_next.port_beat_q[50]
   +25.7  inputs, depth 5:  next_tdata[46] -> u_fetch_next.port_beat_q[46]
   +26.4  inputs, depth 6:  vec_tready -> u_select.vec_tvalid
   +28.1  inputs, depth 3:  prev_tdata[55] -> u_fetch_prev.port_beat_q[55]

The deeper luma paths are the hold buffers and the enable multiplexer in
front of each port-stage bit; the stage itself is one gate from the pin.

Whole sign-off of run 34 at 701.4 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/mvr_4k144.toml --record`` on run 34's database (the
configuration of commit 536e3f5, with the lock beside the checkout):

.. code-block:: text

   figures: bench_cycles_per_vector=205 synth_cells=46803 die_area_um2=32088 core_area_um2=31297 cell_area_um2=8883 period_ns=0.7014 setup_slack_ns=0.024541 hold_slack_ns=0.002949
   FAIL  power        3 of 4 items passed
           fail period/clk: the workload test=virus runs clk at 0.842 ns, and the mode func signs it off at 0.7014 ns; pass the bench that period in power.workload
   ERROR ir           0 of 1 items passed
   SIGNOFF FAIL mvr_4k144 (not signed off): 26 passed; failed: power, ir

Every other check passed: lock, design, bench (11 runs), coverage, mutants,
gate simulation, size, equivalence, RTL, structure, crossings, placement,
macros, grid, routing, DRC, LVS, corners, parasitics, slack, clocks,
electrical, SDC, constraints, exceptions and goals. The bench had run at
design.json's 0.8417 ns, since sign-off gives every bench run the first
clock's period of the design description, so the power virus was clocked
slower than the mode that signs it off, and the IR check, which takes the
power check's activity, did not run. The 4K144 configuration now names its
own description, ``designs/mvr_4k144.json`` with the main clock at 0.7014 ns
(``make designs``); power and IR have not been rerun with it, and both stand
in ``tb/pending``. ``runs/signoff.csv`` holds this run's ``mvr_4k144``
figures.

Power and IR of run 34 at 701.4 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/mvr_4k144.toml --only power,ir`` on run 34's database
with the configuration of commit abadb7d, which names
``designs/mvr_4k144.json``:

.. code-block:: text

   FAIL  power        4 of 5 items passed
           fail pending/period/clk: nothing fails under the pending row mvr_4k144:power:period/clk: remove the row
   FAIL  ir           2 of 3 items passed
           fail pending/*: nothing fails under the pending row mvr_4k144:ir: remove the row
   figures: power_mw=62.256

The virus now runs ``clk`` at 0.702 ns, power is 62.26 mW at SS (cells
18.74 mW, SRAMs 43.52 mW), and the static drop at the virus is 1.82% on VSS
(11.44 mV) and 1.31% on VDD (8.23 mV) against 2.4%. Both checks failed only
on their stale pending rows, which commit ecd19d9 removed.
