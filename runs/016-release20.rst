Run 35: release 2.0 from an empty build folder
==============================================

Release 2.0 is one database signed off at 1.4256 GHz (4K144, 701.4 ps) and
at 1.188 GHz (4K120, 841.7 ps). Its RTL adds the port stages of commits
4415c38 and 2d315d0, and its flow is run 34's (runs/014-grade.rst); the plan
is in doc/plan.rst (4K144 speed grade) and its review in
doc/design_review.rst (K1 to K5).

The run
-------

A clean clone of commit 6a61cd2 beside the locked folder, with ``build`` a
link to an empty folder, ran::

    make signoff JOBS=8 NUM_CORES=8 SIGNOFF_FLAGS=--record

Synthesis, layout to GDS, the hand-off views and the hand-off SDCs of both
rates were built from the committed files, and the routed DEF is byte for
byte run 34's. Then, on that build:

.. code-block:: text

   signoff run signoff/mvr.toml (folder full):
   figures: bench_cycles_per_vector=205 synth_cells=46803 cell_area_um2=8883 power_mw=51.845 period_ns=0.8417 setup_slack_ns=0.147115 hold_slack_ns=0.002949
   SIGNOFF PASS mvr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   signoff run signoff/mvr_4k144.toml (folder full_4k144):
   PASS  ir           2 of 2 items passed, 1968 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: bench_cycles_per_vector=205 synth_cells=46803 cell_area_um2=8883 power_mw=62.256 period_ns=0.7014 setup_slack_ns=0.024541 hold_slack_ns=0.002949
   SIGNOFF PASS mvr_4k144: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and every own check (``make pending``, run by ``make signoff``) passed:

.. code-block:: text

   RESET CHECK PASS: every control output known after each reset   (RTL and routed netlist)
   SCAN CHECK PASS: every bit arrived through all 17 chains
   SLVT SHARE PASS 5.68% of 54109 cells, limit 32%
   CLOCK SKEW PASS SS: 48.3 ps spread, limit 72 ps, insertion 304.3 to 352.6 ps
   CLOCK SKEW PASS TT: 32.8 ps spread, limit 72 ps, insertion 213.4 to 246.1 ps
   CLOCK SKEW PASS FF: 25.4 ps spread, limit 72 ps, insertion 162.0 to 187.3 ps
   FLOORPLAN CHECK PASS
   LANES CHECK PASS
   RANDOM START CHECK PASS: 21 runs
   VIEWS CHECK PASS
   HANDOFF SDC PASS 8 slacks within 2 ps of sign-off   (4k120, against full)
   HANDOFF SDC PASS 8 slacks within 2 ps of sign-off   (4k144, against full_4k144)
   POWER CHECK PASS: cells 15.066 mW at the workload, +1.7% against release 1.2's 14.815 mW (at most 16.297 mW)

``runs/signoff.csv`` takes both configurations' figures from this run
(commit 12769ea). An earlier attempt of the same run at commit abadb7d was
stopped after its 1.188 GHz sign-off had passed: its 4K144 configuration
still carried the two pending rows for power and IR, which sign-off fails
once nothing fails under them, and its views check failed on the unread
field bits because the check read the configuration without its included
file (mended in 6a61cd2).

The goals, against the figures of this run:

.. list-table::
   :header-rows: 1

   * - Goal
     - Bound
     - Run 35
   * - setup at SS, 701.4 ps (``mvr_4k144``)
     - at least +14 ps, TNS 0
     - +24.5 ps, TNS 0
   * - setup at SS, 841.7 ps (``mvr``)
     - at least +42 ps
     - +147.1 ps
   * - hold, both modes, SS and FF, ``scan_en`` timed
     - not negative
     - +18.1 ps at SS, +2.9 ps at FF, at both rates
   * - main-domain spread at each corner
     - at most 72 ps (8 ps of the 80 ps limit left)
     - 48.3, 32.8, 25.4 ps at SS, TT, FF (``make check-skew``); sign-off's ``clock_skew`` 41.8 ps
   * - throughput
     - at most 256 cycles a vector
     - 205, as release 1.2
   * - ``power_mw`` at the virus, 1.188 GHz
     - at most 53.1 mW
     - 51.845 mW (cells 15.70 mW, +1.9% on 15.41)
   * - cells at the workload, 1.188 GHz
     - at most 16.297 mW
     - 15.066 mW (+1.7%)
   * - SLVT share
     - at most 32%
     - 5.68%
   * - cells (synthesis)
     - at most 100,000
     - 46,803

Worst setup paths
-----------------

``make timing-report`` on each sign-off folder's netlist and SS parasitics,
every endpoint listed (``TIMING_SLACK_MAX=100000``). Its setup is sign-off's
to within 1.4 ps (23.2 against 24.5 at 701.4 ps, 148.5 against 147.1 at
841.7 ps), because it times one mode at a time from the SDC alone.

At 701.4 ps (folder ``full_4k144``):

.. code-block:: text

   slack ps  group, depth: start -> end
   +23.2  inputs, depth 5: next_tdata[61] -> u_fetch_next.port_beat_q[61]    BUFx2 INVx2 INVx4 BUFx5 AO21x1
   +24.8  inputs, depth 5: next_tdata[62] -> u_fetch_next.port_beat_q[62]    BUFx2 INVx2 INVx4 BUFx5 AO21x1
   +25.2  inputs, depth 5: next_tdata[50] -> u_fetch_next.port_beat_q[50]    INVx2x2 BUFx2 BUFx5 AO21x1
   +25.7  inputs, depth 5: next_tdata[46] -> u_fetch_next.port_beat_q[46]    BUFx2 INVx2 INVx4 BUFx3 AO21x1
   +26.4  inputs, depth 6: vec_tready -> u_select.vec_tvalid                 BUFx3 NOR2x1 AO21x1 INVx2 OR2x2 AO22x1
   +28.1  inputs, depth 3: prev_tdata[55] -> u_fetch_prev.port_beat_q[55]    BUFx4 BUFx2 AO32x1
   +28.7  inputs, depth 3: prev_tdata[12] -> u_fetch_prev.port_beat_q[12]    BUFx4 BUFx2 AO32x1
   +28.8  inputs, depth 3: prev_tdata[60] -> u_fetch_prev.port_beat_q[60]    BUFx4 BUFx2 AO32x1

The first register-to-register endpoint is in the bilinear lanes at
+31.5 ps. The luma paths' extra depth is hold buffers and the port stage's
enable multiplexer: the stage is one gate from the pin in the RTL.

At 841.7 ps (folder ``full``), where the scan ports' half-period budgets
come first:

.. code-block:: text

   +148.5  outputs, depth 0: u_win_prev.read_q[1][23] -> scan_out[1]          BUFx2
   +151.2  inputs, depth 6: scan_in[3] -> u_win_prev.read_q[2][1] (SI)        BUFx2x5 BUFx4
   +156.0  outputs, depth 2: u_win_prev.out_bot[33] -> scan_out[4]            INVx1x2 BUFx2
   +159.2  inputs, depth 6: scan_in[1] -> u_win_prev.read_q[1][59] (SI)       BUFx2x6
   +163.5  inputs, depth 5: next_tdata[61] -> u_fetch_next.port_beat_q[61]    BUFx2 INVx2 INVx4 BUFx5 AO21x1
   +164.4  inputs, depth 4: scan_in[10] -> u_bicubic.h3_parts[0][1][14] (SI)  BUFx4x3 BUFx2
   +166.7  inputs, depth 6: vec_tready -> u_select.vec_tvalid                 BUFx3 NOR2x1 AO21x1 INVx2 OR2x2 AO22x1

Before and after
----------------

Release 1.2 is run 27's database (commit 16548c6). Its figures at 701.4 ps
are run 28's timing report (runs/014-grade.rst); release 1.2 was never laid
out, simulated for power or analysed for IR at that rate, so those cells
say "not run". Timing is setup WNS at SS in ps from ``make timing-report``
(negative with the failing endpoints in brackets), power is at the virus at
SS from ``make power-report`` (cells only; sign-off's SRAM figures are in
the IR rows' currents).

.. list-table:: Setup WNS at SS by unit of the endpoint (ps)
   :header-rows: 1

   * - Unit
     - 1.2 at 841.7
     - 2.0 at 841.7
     - 1.2 at 701.4
     - 2.0 at 701.4
   * - ports (outputs)
     - +84.6
     - +148.5
     - -55.7 (3)
     - +61.6
   * - ``u_bicubic``
     - +53.3
     - +164.4
     - -87.0 (2,613)
     - +33.5
   * - ``u_bilinear``
     - +53.5
     - +171.8
     - -86.8 (368)
     - +31.5
   * - ``u_cand``
     - +53.1
     - +172.8
     - -87.2 (449)
     - +32.5
   * - ``u_fetch_next``
     - +49.9
     - +163.5
     - -90.4 (110)
     - +23.2
   * - ``u_fetch_prev``
     - +53.3
     - +168.4
     - -87.0 (79)
     - +28.1
   * - ``u_patch``
     - +178.4
     - +179.1
     - +63.9
     - +43.3
   * - ``u_regs``
     - +63.0
     - +181.1
     - -77.3 (7)
     - +40.8
   * - ``u_select``
     - +59.0
     - +166.7
     - -81.3 (111)
     - +26.4
   * - ``u_seq``
     - +60.6
     - +178.4
     - -79.7 (70)
     - +38.1
   * - ``u_win_next``
     - +73.9
     - +186.9
     - -66.4 (144)
     - +46.6
   * - ``u_win_prev``
     - +57.8
     - +151.2
     - -82.5 (138)
     - +35.1
   * - whole block (TNS)
     - +49.9 (0)
     - +148.5 (0)
     - -90.4 (4,092; TNS -202,426)
     - +23.2 (0)

.. list-table:: Setup WNS at SS by path group (ps)
   :header-rows: 1

   * - Group
     - 1.2 at 841.7
     - 2.0 at 841.7
     - 1.2 at 701.4
     - 2.0 at 701.4
   * - register to register
     - +53.3
     - +171.8
     - -87.0 (3,791)
     - +31.5
   * - SRAM reads
     - +441.5
     - +490.9
     - +301.2
     - +350.6
   * - SRAM writes
     - +414.0
     - +458.9
     - +273.7
     - +318.6
   * - inputs
     - +49.9
     - +151.2
     - -90.4 (293)
     - +23.2
   * - outputs
     - +84.6
     - +148.5
     - -55.7 (3)
     - +61.6
   * - clock-gate enables
     - +111.9
     - +188.7
     - -28.4 (5)
     - +48.4
   * - crossings
     - +420.4
     - +417.8
     - +280.1
     - +277.5
   * - resets
     - +401.8
     - +371.6
     - +261.5
     - +231.3

.. list-table:: Cells' power at the virus, SS (mW)
   :header-rows: 1

   * - Group or unit
     - 1.2 at 1.188 GHz
     - 2.0 at 1.188 GHz
     - 2.0 at 1.4256 GHz
   * - sequential
     - 6.944
     - 6.813
     - 8.160
   * - combinational
     - 5.082
     - 5.530
     - 6.594
   * - clock tree
     - 3.419
     - 3.426
     - 4.094
   * - leakage (in the groups above)
     - 0.247
     - 0.318
     - 0.318
   * - cells
     - 15.445
     - 15.769
     - 18.849
   * - ``u_bicubic``
     - 4.804
     - 4.933
     - 5.898
   * - top level and clock tree
     - 3.987
     - 4.018
     - 4.809
   * - ``u_bilinear``
     - 2.430
     - 2.550
     - 3.049
   * - ``u_win_prev``, ``u_win_next``
     - 1.173, 1.156
     - 1.192, 1.170
     - 1.428, 1.400
   * - ``u_fetch_next``, ``u_fetch_prev``
     - 0.367, 0.358
     - 0.408, 0.398
     - 0.488, 0.477
   * - ``u_cand``
     - 0.436
     - 0.356
     - 0.420
   * - ``u_select``, ``u_seq``, ``u_patch``, ``u_regs``
     - 0.259, 0.213, 0.176, 0.084
     - 0.262, 0.227, 0.172, 0.079
     - 0.313, 0.268, 0.203, 0.093
   * - cells at the workload
     - 14.815
     - 15.066
     - 18.002
   * - sign-off ``power_mw`` (SRAMs included)
     - 51.549
     - 51.845
     - 62.256

Release 1.2 was not run at 1.4256 GHz for power. Leakage is 0.07 mW higher
in release 2.0, which has twice the SLVT share. The sequential power of
``u_cand`` fell from 0.359 to 0.259 mW although the unit gained the field
port stage and six clock gates; the cause was not traced.

.. list-table:: Clock, IR, cells
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 27)
     - Release 2.0 (run 35)
   * - main-domain spread, SS / TT / FF (``make check-skew``)
     - 78.7 / 47.9 / 36.3 ps
     - 48.3 / 32.8 / 25.4 ps
   * - sign-off ``clock_skew``, ``port_skew``
     - 56.8 ps, 36.7 ps
     - 41.8 ps, 23.0 ps
   * - mean ``clk`` arrival at SS
     - 294.4 ps
     - 301.7 ps
   * - hold at SS / FF, both modes
     - +14.8 / +9.6 ps
     - +18.1 / +2.9 ps
   * - static IR at the virus, 1.188 GHz, VDD / VSS
     - 1.21% / 1.56% (7.65 / 9.82 mV)
     - 1.09% / 1.52% (6.85 / 9.57 mV)
   * - static IR at the virus, 1.4256 GHz, VDD / VSS
     - not run
     - 1.31% / 1.82% (8.23 / 11.44 mV); 1.63% / 2.27% at 1.25 times
   * - supply current at the virus, 1.188 / 1.4256 GHz
     - 81.8 mA / not run
     - 82.3 / 98.8 mA
   * - SLVT, LVT share
     - 2.75%, not read
     - 5.68%, 5.25%
   * - cells synthesized, placed
     - 45,355, 53,181
     - 46,803, 54,109
   * - registers
     - 11,816
     - 12,242
   * - cell area
     - 8,655.7 um2 (50.5% of the core)
     - 8,883.0 um2 (51.2%)
   * - clock gates on ``clk``, ``pclk``
     - 195, 6
     - 225, 7
   * - coverage, mutants
     - 99.66% lines, 98.26% branches, 28 of 30
     - 99.66% lines, 98.29% branches, 28 of 30

The IR maps of this database at 1.4256 GHz, on one scale of 0 to 14 mV
(``make ir-maps IR_RUN=build/signoff/full_4k144
IR_CONFIG=signoff/mvr_4k144.toml``), VDD and then VSS:

.. image:: 016-ir-vdd.png
.. image:: 016-ir-vss.png

The worst VSS drop is at the southwest window macro row's read registers
(``u_win_prev.read_q``, 26.5, 7.6 um), and the worst VDD drop at the north
end of the channel between two next-frame window macros
(``u_fetch_next.wr_odd``, 63.6, 139.6 um).

The routed layout of run 35, drawn by ``make layout-picture``, the same
picture as run 34's (runs/014-layout.png), since the DEF is the same:

.. image:: layout.png

Pins keep release 1.2's sides and regions, but the pin placer put 104 of
them at other spots inside their regions: 67 of the 68 ``prev_t*`` pins
moved, and the group now spans
45.132 to 57.228 um on the west edge (62.124 in release 1.2), the 34 scan
pins 18.732 to 192.108 um and ``scan_en`` 8.364 um on the south edge, and
``pwrite`` and one ``pwdata`` bit moved inside the APB span. No report gives
reason for the move, and fixing them at release 1.2's spots was not tried
(``pin_spots`` in ``tb/pending``).

Release
-------

``signoff run signoff/mvr.toml --release -D build=...`` and then the same
with ``signoff/mvr_4k144.toml``, on run 35's build, from the repository at
commit 12769ea, which differs from 6a61cd2 only in documents and
``runs/signoff.csv``, ended::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS mvr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS mvr_4k144: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 2.0 is commit 12769ea (tag ``v2.0``). Release 1.2 stays commit
16548c6 (tag ``v1.2``), whose own ``make signoff`` rebuilds and judges it.

``.ci/run`` on a clean clone of 12769ea with an empty HOME and
``CI_JOBS=4`` passed in 29.6 minutes, beside the release run. That clone had no locked
folder beside it, so its lock checks judged nothing (N/A); the lock of both
configurations was compared by the sign-off runs above.

Hand-off views
--------------

``make views`` in run 35 rebuilt the GDS, LEF, Liberty at SS, TT and FF
(each written with only its own corner loaded), netlist, SPEF, the SDCs of
both modes at both rates and three corners, and the virus stimulus and its
activity, from release 2.0's database. ``make check-views`` and ``make
check-handoff-sdc`` read them back: every hand-off SDC, in a session of its
own, gave sign-off's worst setup and hold at SS and FF to within 0.01 ps,
16 pairs over both rates. The integration notes (doc/integration.rst) give
both rates' clocks, port budgets, rail currents, IR drop and clock gates.

Not checked
-----------

- No timing simulation of a scan shift was run, at either rate.
- Sign-off's RTL check is not a full proof: 1,816 of 36,685 compare points
  (the bicubic lanes' ``filtered`` registers) rest on 20,000 random cycles;
  the equivalence check of the netlist against synthesis passed.
- The DRC deck ran on 69 of the die's 345 windows, which sign-off draws;
  50,802 markers lie in rules that stock blocks break too and are not
  judged. ASAP7 has no LVS device deck.
- SRAM timing and power are estimates: typical views with a 10% derate, and
  the specification's power scaled by the clock at 1.4256 GHz.
- Release 1.2 was not timed for hold, or analysed for power and IR, at
  701.4 ps.
- The port-register move after the clock tree still judges estimated, not
  routed, arrivals (runs/014-grade.rst).
- The SRAM gates' net choice, release 1.2's skew cause, is unchanged
  (``sram_gate_net_choice``), and the port-register move judges estimates
  (``port_register_move``), both in ``tb/pending``.
- ``mutant_field_ce_hold`` (``ce_q`` stuck at 1 in the field memory wrapper)
  survives with the two older survivors, and waits in ``tb/pending`` for a
  release that unlocks the testbench.
