Runs 36 to 38: ECO 2, temporal candidates off
=============================================

ECO 2 adds CONTROL.temporal_off (doc/interface.rst) to release 2.0 as a
functional ECO on its routed database. ``rtl/`` and the flow stay release
2.0's, so ``make`` still rebuilds that database byte for byte. The RTL and
bench changes are patches in ``eco/`` that make applies to copies in
``build/eco2/src``, and ``eco/eco2.tcl`` adds the netlist difference to the
routed database as the flow variant eco2. The plan is in doc/plan.rst
(ECO 2) and its review in doc/design_review.rst (E2-1 to E2-9).

The patch and its netlist
-------------------------

The RTL patch adds one ``pclk`` flop for CONTROL, bit 93 of the held set
and of the set in use, and gates the previous-field memories' read enables
and the four window groups of field rows y and y+1 with the set's bit. Its
synthesis with release 2.0's script (``make eco2-synth``) has 46,867 cells
against 46,815, and the three new registers are named ``control_reg``,
``held[93]`` and ``in_use[93]``.

The ECO stage does not copy cones from that netlist. It writes the
difference as gates between release 2.0's existing drivers and loads, each
found by register or gate name and checked for the connection it relies on,
and sign-off's equivalence check proves the result against the synthesized
netlist. 24 cells, against the plan's estimate of about 30:

.. list-table::
   :header-rows: 1

   * - Function
     - Cells
   * - ``control_reg``, ``held[93]``, ``in_use[93]`` (``SDFHx1``)
     - 3
   * - decode of ``paddr == 0x030`` (two OR5, a NOR2 and a NAND3)
     - 4
   * - refusal cleared at 0x030, for its three loads
     - 1
   * - load of ``control_reg`` with its reset, its read into ``prdata[0]``
     - 7
   * - data of ``held[93]`` and ``in_use[93]``
     - 2
   * - OA21 on the three previous-field memory enables
     - 3
   * - OA21 on the four window gates' enables
     - 4

None was removed, resized or moved, and no repair was needed: the new paths
through the ECO's gates have at least 81 ps of setup slack at SS at 701.4 ps
(the window gates' enables) and 32 ps of hold (the new scan links), in the
stage's own timing. Each gate went to the mean of the cells it connects, and
each flop beside the chain flop that it follows. The legalizer moved the
median cell 0.4 um and the farthest 11.8 um (``eco2_field1_ce``), with every
start cell locked. ``control_reg`` and ``held[93]`` went into the ``pclk``
chain (263 flops), after ``u_regs.config_req`` on ``clknet_leaf_4_pclk`` and
after ``held[51]`` on a leaf of the commit gate; ``in_use[93]`` into chain 9
(750 flops) after ``in_use[64]`` on a leaf of the set gate, the set-gate
flop nearest the candidate generator's new gates.

.. image:: 017-eco2-cells.png
   :alt: The ECO's 24 cells as black dots over the routed block, coloured by unit

The dots (``make eco2-picture``) show the bank's cells in the grey register
bank south of centre, with the decode near the APB pins at the south edge,
and the seven OA21 gates and ``in_use[93]`` beside the field memories and
window gates of the candidate generator in the north.

The change could not have been made in metal alone: release 2.0 has no spare
cells, and the three flops need base layers.

Runs 36 and 37: which wires to route again
------------------------------------------

Run 36 destroyed and routed again the wires of every net that gained or lost
a pin, 62 nets, three of them clock leaves. Sign-off at 701.4 ps (``--only
logic,timing``) passed equivalence, the RTL check, structure, crossings,
frozen and slack, but read setup at SS 20.3 ps and hold at FF 2.65 ps,
against release 2.0's 24.5 ps and 2.95 ps:

.. code-block:: text

   figures: synth_cells=46855 period_ns=0.7014 setup_slack_ns=0.020294 hold_slack_ns=0.002652
   setup/func/SS: 0.020294 ns, next_tdata[61] to u_fetch_next.port_beat_q[61]$_DFFE_PP_/D

The worst path is release 2.0's, and the project's own timing report gave it
23.2 ps on both databases. Timed in one session with sign-off's constraints,
the difference is the port budgets' reference register. Sign-off counts them
from the register whose clock arrival, midway between early and late, is
nearest the mean of ``clk``:

.. list-table:: Release 2.0 against run 36, SS, 701.4 ps
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Run 36
   * - mean arrival of ``clk``
     - 301.7333 ps
     - 301.7420 ps
   * - reference register
     - ``u_fetch_next.wr_odd[24]``
     - ``u_win_prev.g_bank[2].u_bank.wdata_q[30]``
   * - late arrival at ``wr_odd[24]``, ``wdata_q[30]``
     - 323.869, 328.115 ps
     - 323.876, 328.122 ps
   * - early arrival at ``wr_odd[24]``, ``wdata_q[30]``
     - 279.598, 275.357 ps
     - 279.604, 275.363 ps

Every register's arrival moved by about 0.007 ps, and the mean by 0.009 ps,
which was enough to pick a register with the same mean arrival but 4.25 ps
more spread between early and late. Every input and output budget moves with
it, setup and hold alike, with no path changed.

Run 37 leaves the wires of the clock leaves in place, so that the router
adds only a stub to each new clock pin and the leaves' other sinks keep their
arrivals (this is the stage as committed, 656cefe). The mean still moves by
the new sinks themselves, and sign-off picked a third register
(``u_cand.taken_update[1]``): setup 21.4 ps at 701.4 ps, hold 2.93 ps at FF.
At 841.7 ps the same database reads 149.5 ps against release 2.0's 147.1,
with its worst path now a scan input. Timed with release 2.0's effective SDC
of each rate, so with its reference registers, the ECO database reads 24.5 ps
at 701.4 ps, the same as release 2.0 (``make check-reference-slack``). The
goal of at most 2 ps below release 2.0 at 701.4 ps therefore stays open as a
``tool:`` row in ``tb/pending`` with that check as its stand-in.

The ten worst setup endpoints of run 37 in the project's own timing report
(``make timing-report``, the kit's Liberty, its own reference register, so
its figures differ from sign-off's by about 1 ps), the same as release
2.0's at 701.4 ps:

.. code-block:: text

   701.4 ps, WNS 23.2 ps (release 2.0 23.2 ps)
      23.2  inputs: next_tdata[61] -> u_fetch_next.port_beat_q[61]$_DFFE_PP_/D
      24.8  inputs: next_tdata[62] -> u_fetch_next.port_beat_q[62]$_DFFE_PP_/D
      25.2  inputs: next_tdata[50] -> u_fetch_next.port_beat_q[50]$_DFFE_PP_/D
      25.7  inputs: next_tdata[46] -> u_fetch_next.port_beat_q[46]$_DFFE_PP_/D
      26.4  inputs: vec_tready -> u_select.vec_tvalid$_DFFE_PP0P_/D
      28.1  inputs: prev_tdata[55] -> u_fetch_prev.port_beat_q[55]$_DFFE_PP_/D
      28.7  inputs: prev_tdata[12] -> u_fetch_prev.port_beat_q[12]$_DFFE_PP_/D
      28.8  inputs: prev_tdata[60] -> u_fetch_prev.port_beat_q[60]$_DFFE_PP_/D
      28.8  inputs: prev_tdata[26] -> u_fetch_prev.port_beat_q[26]$_DFFE_PP_/D
      28.9  inputs: prev_tdata[1] -> u_fetch_prev.port_beat_q[1]$_DFFE_PP_/D

   841.7 ps, WNS 148.5 ps
     148.5  outputs: u_win_prev.read_q[1][23]$_DFFE_PP_/QN -> scan_out[1]
     151.2  inputs: scan_in[3] -> u_win_prev.read_q[2][1]$_DFFE_PP_/SI
     156.0  outputs: u_win_prev.out_bot[33]$_DFFE_PP_/QN -> scan_out[4]
     159.2  inputs: scan_in[1] -> u_win_prev.read_q[1][59]$_DFFE_PP_/SI
     163.5  inputs: next_tdata[61] -> u_fetch_next.port_beat_q[61]$_DFFE_PP_/D
     164.4  inputs: scan_in[10] -> u_bicubic.h3_parts[0][1][14]$_DFF_P_/SI
     165.1  inputs: next_tdata[62] -> u_fetch_next.port_beat_q[62]$_DFFE_PP_/D
     165.5  inputs: next_tdata[50] -> u_fetch_next.port_beat_q[50]$_DFFE_PP_/D
     166.0  inputs: next_tdata[46] -> u_fetch_next.port_beat_q[46]$_DFFE_PP_/D
     166.7  inputs: vec_tready -> u_select.vec_tvalid$_DFFE_PP0P_/D

Run 37's layout sign-off at 701.4 ps (``--only layout,decks``) passed
placement, grid, macros, LVS, routing, DRC, power and IR:

.. code-block:: text

   figures: die_area_um2=32088 core_area_um2=31297 cell_area_um2=8886.1 wire_length_um=3.1999e+05 power_mw=62.256

The own checks on run 37's database passed: scan shift through all 17
chains, reset on the RTL and on the routed netlist, SLVT share (5.68% of
54,133 cells), the routed floorplan, the lane count, and skew (48.3, 32.7
and 25.4 ps at SS, TT and FF).

Run 38: make signoff from an empty build folder
-----------------------------------------------

A clean clone of commit 133d00b beside the locked folder, with ``build`` a
link to an empty folder, ran::

    make signoff JOBS=8 NUM_CORES=8 SIGNOFF_FLAGS=--record

It rebuilt release 2.0's database (DEF byte for byte run 35's), ran the ECO
stage on it (DEF byte for byte run 37's), built the ECO's views, virus
stimulus and hand-off SDCs, and judged the four configurations one after the
other in about three hours:

.. code-block:: text

   SIGNOFF PASS mvr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mvr_4k144: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... power_mw=51.846 period_ns=0.8417 setup_slack_ns=0.14945 hold_slack_ns=0.002929
   SIGNOFF PASS mvr_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   FAIL  goals        11 of 12 items passed, 0 s
           fail setup_slack_func_SS_ns: 0.021376 (at least 0.0225)
   SIGNOFF FAIL mvr_eco2_4k144 (not signed off): 28 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults, record

The only miss is the setup goal at 701.4 ps of runs 36 and 37. Its
``tool:`` row in ``tb/pending`` came after commit 133d00b, so a whole run
now would end OPEN, not PASS; that run was not made. On the same build
``make check-reference-slack`` gave, at commit 5a0de08 and again at
74c4199, which reads the endpoint tables rather than the report's summary::

   REFERENCE SLACK PASS: 4k144 WNS 24.5 ps against 24.5 ps, +0.0 ps lost, at most 2.0
   REFERENCE SLACK PASS: 4k120 WNS 147.1 ps against 147.1 ps, +0.0 ps lost, at most 2.0

Every own check passed, the layout checks on release 2.0's database and all
eleven on the ECO's:

.. code-block:: text

   release 2.0: four_state_reset_netlist scan_shift slvt_share main_clock_skew floorplan_routed
   ECO 2:       four_state_reset four_state_reset_netlist scan_shift slvt_share main_clock_skew
                floorplan_routed lane_count random_start hand_off_views hand_off_sdc power_workload
   CLOCK SKEW PASS SS: 48.3 ps spread, limit 72 ps, insertion 304.3 to 352.6 ps   (ECO; TT 32.7, FF 25.4)
   POWER CHECK PASS: cells 15.066 mW at the workload, +1.7% against release 1.2's 14.815 mW

``make signoff`` ended with an error because one sign-off run failed.
``runs/signoff.csv`` now holds the four configurations' rows of run 38.
With it committed, ``signoff run signoff/mvr_eco2.toml --release`` from
commit f1a3b95 on the same build passed::

   SIGNOFF PASS mvr_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

``--release`` was not run on the other three: ``mvr_eco2_4k144`` cannot pass
it while its setup goal is open, and release 2.0's configurations, whose
``[files]`` moved from the shared file into each, passed their whole runs
above but have not had ``--release`` since that change.

Before and after
----------------

.. list-table:: Release 2.0 (run 38, ``full`` and ``full_4k144``) against release 2.1 (run 38, ``eco2`` and ``eco2_4k144``)
   :header-rows: 1

   * - Figure
     - 2.0 at 701.4 ps
     - 2.1 at 701.4 ps
     - 2.0 at 841.7 ps
     - 2.1 at 841.7 ps
   * - functional setup at SS (sign-off), TNS
     - +24.5 ps, 0
     - +21.4 ps, 0
     - +147.1 ps, 0
     - +149.5 ps, 0
   * - the same against release 2.0's reference registers
     - +24.5 ps
     - +24.5 ps
     - +147.1 ps
     - +147.1 ps
   * - hold at SS and FF, both modes
     - +18.1, +2.9 ps
     - +14.9, +2.9 ps
     - +18.1, +2.9 ps
     - +14.9, +2.9 ps
   * - shift setup at SS
     - +275.3 ps
     - +272.1 ps
     - +415.6 ps
     - +412.4 ps
   * - sign-off clock skew, port skew
     - 41.8, 23.0 ps
     - 41.7, 22.8 ps
     - 41.8, 23.0 ps
     - 41.7, 22.8 ps
   * - main-domain spread SS / TT / FF (own check)
     - 48.3 / 32.8 / 25.4 ps
     - 48.3 / 32.7 / 25.4 ps
     - one tree
     - one tree
   * - power at the virus, SS
     - 62.256 mW
     - 62.256 mW
     - 51.845 mW
     - 51.846 mW
   * - static IR at the virus, VSS and VDD
     - 1.82%, 1.31%
     - 1.82%, 1.31%
     - 1.52%, 1.09%
     - 1.52%, 1.09%
   * - placed cells, cell area
     - 54,109, 8,883.0 um2
     - 54,133, 8,886.1 um2
     - the same
     - the same
   * - wire length
     - 319,557 um
     - 319,990 um
     - the same
     - the same
   * - synthesized cells (RTL)
     - 46,803
     - 46,855
     - the same
     - the same
   * - mutants killed, lines, branches
     - 28 of 30, 99.66%, 98.29%
     - 29 of 30, 99.66%, 98.32%
     - the same
     - the same

The hold and shift-setup figures that moved (by 3.2 ps) are port paths and
move with the reference register, as setup does. The ECO's 24 cells add
0.5 uW at the virus and 0.4 mm of wire, and leave the drop unchanged to
the hundredth of a millivolt.

Bench
-----

The bench patch (``eco/eco2_tb.patch``) only adds lines. On the patched RTL
all eleven runs pass, in the four-state simulator and in sign-off's bench:
release 2.0's seven and ``temporal``, ``control``, ``control_resets`` and
``throughput_temporal_off``. The four new runs fail at once on release
2.0's RTL. ``temporal`` counts 25 previous-field reads a frame with the bit
clear and none with it set, and 15 field writes in every frame, and all 150
output words of its frames differ between the two settings of the bit.
``cycles_per_vector`` is 205 in both settings. Of 19 mutants of the new logic
tried by hand, each was caught by at least one run. The locked bench
(``tb/`` unpatched) passes six of its runs on the patched RTL and fails
``+test=apb`` at its read of 0x030, which it takes as an address outside the
table (row ``locked_apb_0x030`` in ``tb/pending``).

Not checked
-----------

- The ``presetn`` case where a pending commit is taken whole: in the
  reset runs the block dropped the commit each time, which the
  specification also allows.
- No access to CONTROL lands exactly on a frame boundary; commits are made
  early in a frame.
- A timing simulation of a scan shift, and the SRAM timing and power beyond
  their estimates, as for release 2.0.
- The ECO was not tried as a copy of the synthesized cones; the hand-written
  difference is proved by the equivalence check instead.
