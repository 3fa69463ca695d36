Runs 18 to 26: clock gating by register group, release 1.2
==========================================================

Release 1.1 gated clocks by unit only: 22 gates for 11,816 registers. At
the virus its cells took 20.72 mW of sign-off's 56.87 mW, the sequential
group the most of it. Every register with an enable was a flip-flop and a
multiplexer clocked in every cycle in which its unit gate was open, because
the kit has no flip-flop with an enable. Release 1.2 gates register groups
by synthesis, gives the widest groups without an enable one in the RTL,
moves cells with spare setup slack to the regular threshold after routing,
and lets the flow time ``scan_en``, so that no ECO stage is needed. The
design is in the plan (Clock gating, Scan enable timing) and its review in
doc/design_review.rst (G1 to G8).

The report before
-----------------

``make power-report`` on release 1.1's routed database (ECO 1, run 17's
rebuild at commit 9cb5424), at SS, with the cells' activity of a netlist
run of ``+test=workload`` (97,977 ``clk`` cycles) and of ``+test=virus``
(20,000 cycles), gave these figures. Its virus figures are within 0.1% of
sign-off's for the cells and 1.3% for the whole block, because sign-off
simulates from its own random start and counts the reset cycles, in which
the SRAM gates are forced open.

.. list-table:: Release 1.1, cells' power by group (mW)
   :header-rows: 1

   * - Group
     - Workload
     - Virus
   * - sequential
     - 10.586
     - 10.770
   * - combinational
     - 5.672
     - 6.215
   * - clock tree
     - 3.792
     - 3.748
   * - cells, leakage included
     - 20.050
     - 20.733
   * - of it, leakage
     - 0.378
     - 0.373

By unit at the workload, the bicubic lanes took 5.53 mW, the top level
with the clock tree 5.11, the bilinear lanes 2.70, each window read 1.47 to
1.49, the candidates 1.40 and the sequencer 0.94 mW. The hold-duty report
counted 11,816 register bits in 329 groups: 3,566 bits held in at least 90%
of the cycles in which they were clocked, 3,837 in 50 to 90%, and 4,413 in
fewer. The widest holding groups were ``u_bicubic.filtered`` (1,536 bits,
69%), the sequencer's and candidates' tables (180 to 216 bits, 100%), the
skid buffers (132 bits, 93%) and, without a load enable, the window read
registers (2 x 256 bits, 68%) and the SRAM wrappers' write data (8 x 64
bits, 93%). Only 0.38 mW of the cells' power was leakage, so threshold
recovery could gain little. The SRAMs leak 1.55 mW of sign-off's 1.93.

The gates
---------

``make gate-list`` chose 91 groups of 5,703 bits that hold in at least half
of the workload's cycles and have at least 8 bits, 36 of them the groups
that gained a load enable in the RTL (commit 8666c75). Synthesis gated 60
groups, 5,034 bits, with 179 ICGx1 gates, at most 32 bits a gate:

.. list-table::
   :header-rows: 1

   * - Unit
     - Gates
     - Bits
   * - ``u_bicubic`` (``filtered``)
     - 48
     - 1,536
   * - ``u_cand``
     - 35
     - 942
   * - ``u_seq``
     - 28
     - 732
   * - ``u_win_prev``, ``u_win_next``
     - 28, 28
     - 759, 739
   * - ``u_fetch_prev``, ``u_fetch_next``
     - 4, 4
     - 128, 128
   * - ``u_select``
     - 4
     - 70

The scan swap moved all 179 test enables onto ``scan_en``. Layout may
resize a gate, and the repairs resized every one of the 201: on the routed
database they are ICGx2 to ICGx8DC, 165 of them SLVT. Which limit, slew
or timing, drove each resize was not examined. The placer puts each gate
beside its flops.

Runs
----

Runs 18 to 24 and 26 were made in a working build from the working tree,
and judged by ``signoff run --only slack,power`` (clocks where named), or by
the project's own checks.

* Run 18 gated every enable that synthesis found, from 4 bits and with no
  upper bound: 1,010 gates of about 6 bits, 40,799 cells. Each gate's clock
  pin (2.06 fF) loads the free tree like four flops, so the clock tree's
  power rose from 3.81 to 4.14 mW while the sequential group fell from
  10.89 to 8.20 mW: 54.04 mW in all. Setup at SS was only +27.7 ps, because
  the repairs aimed at 0.
* Run 19 put 8 to 32 bits behind a gate (197 gates), let layout resize
  gates and had the repairs aim at 45 ps: 53.47 mW, setup +69.5 ps.
* Run 20 filled leaf clusters up to 30 sinks: clock tree 3.35 mW, 53.36 mW.
  the router's own ``repair_timing -recover_power`` in the same run changed no cell
  (tools/README.rst).
* Run 21 added the RTL's new load enables and the report's list: 179 gates,
  51.76 mW, setup +62.6 ps.
* Run 22 added threshold recovery after detailed routing (5,867 of 9,243
  cells to the regular threshold): 51.39 mW, setup +53.3 ps. The main-domain
  spread at SS was 77.6 ps, against 80.
* Run 23 went back to the tree builder's own clusters: spread 60.8 ps, but
  sign-off's port skew failed at SS, ``u_cand.u_field1.addr_q`` 42.8 ps
  after the mean against 42.1 (52 of 535 port registers over).
* Run 24 moved port registers far from the mean to a nearer tree net after
  the tree (89 moved): port skew got worse, 52.2 ps at
  ``u_fetch_next.entry_q``, because the placement estimates that chose the
  nets misjudged the routed arrivals.
* Run 25, on release 1.1's RTL in a build of its own, timed ``scan_en`` in
  the layout's constraints from each clock's edge. With a 200 ps maximum,
  setup repair sped the tree up against hold repair and shift-mode hold
  missed by 4.2 ps at SS. A maximum of 0 and two HB4 delay cells before the
  scan multiplexers' selects and the reset hold gates closed it: shift hold
  +21.5 ps at SS, +7.6 ps at FF, ``scan_en`` hold +92.5 ps at SS and +45.0
  ps at FF in a session of its own, setup at SS +40.5 ps with the repairs
  still aiming at 0.
* Run 26 is the merge of all of these at commit 541cf8b: power 51.55 mW,
  setup +49.9 ps, hold +9.6 ps at FF, clocks passing (port registers within
  16.0 ps of the mean at SS). The hook of run 24 moved no register here.

.. list-table::
   :header-rows: 1

   * - Run
     - Power (mW)
     - Cells' power (mW)
     - Setup SS (ps)
     - Hold FF (ps)
     - Clock tree (mW)
   * - 17 (release 1.1)
     - 56.87
     - 20.72
     - +71.1
     - +9.5
     - 3.81
   * - 18
     - 54.04
     - 17.88
     - +27.7
     - +8.8
     - 4.14
   * - 19
     - 53.47
     - 17.32
     - +69.5
     - +8.1
     - 3.51
   * - 20
     - 53.36
     - 17.21
     - +63.1
     - +7.9
     - 3.35
   * - 21
     - 51.76
     - 15.63
     - +62.6
     - +8.2
     - 3.32
   * - 22
     - 51.39
     - 15.27
     - +53.3
     - +8.2
     - 3.31
   * - 23
     - 51.62
     - 15.48
     - +52.2
     - +10.2
     - 3.51
   * - 26, 27
     - 51.55
     - 15.41
     - +49.9
     - +9.6
     - 3.47

Run 27: release 1.2 from an empty build folder
----------------------------------------------

``make signoff JOBS=8 NUM_CORES=8 SIGNOFF_FLAGS=--record`` on a clean
checkout of commit 541cf8b with an empty build folder ran synthesis and the
layout to GDS in 2 minutes 36 seconds, the views, the virus stimulus and the
hand-off SDC in 6 more, one whole ``signoff run signoff/mvr.toml --record``
in 37 minutes, and then every own check, 53 minutes in all. It ended::

    SIGNOFF PASS mvr: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    goals bench_cycles_per_vector pass 205 (at most 205)
    goals power_mw pass 51.549 (at most 52.7)
    goals setup_slack_func_SS_ns pass 0.049932 (at least 0.042)
    goals clock_skew_ns pass 0.056803 (at most 0.08)
    POWER CHECK PASS: cells 14.815 mW at the workload, 26.1% below release 1.1's 20.050 mW (at most 16.040 mW)

The lock check was not applicable there, because the clean checkout had no
folder of locked files beside it. All eleven own checks passed. The
database is the same as run 26's.

.. list-table:: Before and after, cells' power by group (mW)
   :header-rows: 1

   * - Group
     - Workload, 1.1
     - Workload, 1.2
     - Virus, 1.1
     - Virus, 1.2
   * - sequential
     - 10.586
     - 6.709
     - 10.770
     - 6.944
   * - combinational
     - 5.672
     - 4.643
     - 6.215
     - 5.082
   * - clock tree (buffers and gates)
     - 3.792
     - 3.463
     - 3.748
     - 3.419
   * - cells, leakage included
     - 20.050
     - 14.815 (-26.1%)
     - 20.733
     - 15.445 (-25.5%)
   * - of it, leakage
     - 0.378
     - 0.247
     - 0.373
     - 0.247

Sign-off's own virus figures are 20.72 and 15.41 mW for the cells (-25.6%)
and 56.87 and 51.55 mW in all.

.. list-table:: Before and after, cells' power by unit at the workload and the virus (mW)
   :header-rows: 1

   * - Unit
     - Workload, 1.1
     - Workload, 1.2
     - Virus, 1.1
     - Virus, 1.2
   * - ``u_bicubic``
     - 5.525
     - 4.447
     - 5.857
     - 4.804
   * - top level and clock tree
     - 5.107
     - 3.968
     - 5.172
     - 3.987
   * - ``u_bilinear``
     - 2.696
     - 2.305
     - 2.833
     - 2.430
   * - ``u_win_prev``, ``u_win_next``
     - 1.492, 1.471
     - 1.129, 1.112
     - 1.549, 1.527
     - 1.173, 1.156
   * - ``u_cand``
     - 1.397
     - 0.435
     - 1.398
     - 0.436
   * - ``u_seq``
     - 0.935
     - 0.214
     - 0.931
     - 0.213
   * - ``u_fetch_prev``, ``u_fetch_next``
     - 0.421, 0.420
     - 0.340, 0.346
     - 0.440, 0.439
     - 0.358, 0.367
   * - ``u_select``
     - 0.327
     - 0.253
     - 0.332
     - 0.259
   * - ``u_patch``
     - 0.174
     - 0.180
     - 0.169
     - 0.176
   * - ``u_regs``
     - 0.084
     - 0.084
     - 0.084
     - 0.084

.. list-table:: Before and after, the rest (sign-off of run 17 and run 27, own checks)
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - setup, functional, SS
     - +71.1 ps
     - +49.9 ps
   * - hold, both modes, FF and SS
     - +9.5 ps, +10.8 ps
     - +9.6 ps, +14.8 ps
   * - setup, shift, SS
     - +374.6 ps
     - +409.1 ps
   * - main-domain spread, SS, TT, FF (``make check-skew``)
     - 54.3, 36.0, 27.3 ps
     - 78.7, 47.9, 36.3 ps
   * - port registers from their mean, SS
     - 14.4 ps
     - 16.0 ps
   * - static IR at the virus, VSS and VDD
     - 1.64%, 1.32%
     - 1.56%, 1.21%
   * - SLVT share (``make check-cells``)
     - 8.67%
     - 2.75%
   * - cells synthesized, placed
     - 50,246, 57,831
     - 45,355, 53,181
   * - cell area
     - 9,025.7 um2
     - 8,655.7 um2
   * - clock gates
     - 22
     - 201
   * - cells on ``scan_en``'s tree, before a load at most
     - 590 and 340 ECO cells
     - 1,049, 24

The spread at SS is 78.7 ps against 80. Its ends are the three field SRAMs'
clocks at 370 to 372 ps, whose gates the tree feeds from the latest nets by
the north edge, and two register-group gates of the sequencer at 293 ps.
Timing repair took the setup slack at SS down to +49.9 ps from the
repairs' aim of 45, and the gates' enables have at least +111.9 ps of setup
at SS and +43.7 ps of hold at FF (a session of its own on run 27's layout
and parasitics). Hold repair now pads ``scan_en`` in the flow: the tree has
1,049 buffers and inverters, the earliest load at SS is 242.3 ps after the
pin and the latest 743.7 ps (``make scan-enable-report``).

The IR maps of run 27 are ``013-ir-vdd.png`` and ``013-ir-vss.png``, on the
same 14 mV scale as runs/010. The worst drop is 9.82 mV on VSS at the south
end of the first window channel and 7.65 mV on VDD near the north edge.

Three mutants survive sign-off's mutant runs, which still pass their bars
(28 of 30, 19 of 20): the lost reset of ``valid_q`` and ``out_valid`` and
the ``final_last`` load condition, both listed in tb/pending, and ``ce_q``
stuck at 1 in the field memory wrapper. With the new load enables a macro
held enabled then writes its last write data to its last address, or
re-reads its last address, in every idle cycle, which no port shows. The
testbench is locked for this release, so that survivor has no new test.

Release
-------

``signoff run signoff/mvr.toml --release -D build=...`` on run 27's build,
from the repository at commit 16548c6, which differs from 541cf8b only in
the Makefile's ``checks`` list, documents and ``runs/signoff.csv``, ended::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS mvr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.2 is commit 16548c6. Release 1.1 stays commit 9904ed1, which
builds and judges its own database with its own ``make signoff``. After the
release, the two walks that find the port registers after the tree became
one procedure, and the SRAM gates and the port registers share one search
for the nearest tree net (``flow/cts_finish.tcl``). The flow rebuilt after
each of these gives a DEF and netlist byte for byte equal to run 27's.

Not checked
-----------

No timing simulation of a shift was run. The test program's rules for the
reset synchronizers and ``scan_en`` (design review G1) and the partner's
handling of an asynchronous handshake fall (G2) are requirements in the
integration notes, not checks. The hook that moves port registers at the
clock tree moved none in the release run and made port skew worse in run
24, so its estimate is not to be trusted where it acts. The bicubic
pipeline registers ``h3_parts`` and ``v3_parts`` stay ungated. The SRAM
figures are estimates, as before.
