Integration notes
=================

``mvr`` is the motion vector refiner of the frame-rate converter, delivered
as one flat hardened block in ASAP7. It runs on ``clk`` at 1.4256 GHz
(4K144) or 1.188 GHz (4K120) with an APB register bank on ``pclk``, takes two luma streams and the previous vector
field on its west edge, and sends vectors from its east edge. This page gives
what the chip level must provide and what it can rely on. What is seen at the
ports, registers and resets is specified in the interface specification, and
the floorplan and power grid are derived in the design plan.

The block is handed off as release 2.0.1, release 2.0's database with one
functional ECO, signed off at both rates, 701.4 ps and 841.7 ps. Against
release 1.2, release 2.0 adds a port stage of registers behind the luma and
field inputs, with a four-beat buffer in each window fetch, and is laid out
at 701.4 ps (runs/016-release20.rst). Every figure here comes from run 35,
the sign-off of release 2.0 from an empty build folder at commit 6a61cd2
(folders ``full`` at 1.188 GHz and ``full_4k144`` at 1.4256 GHz), and the
own checks on the same build, unless its line names another source. Outline,
pin sides and regions, bumps, grid and keep-out are release 1.2's; the placer
chose new spots inside their regions for some pins (see Outline and pins),
and the scan chains are longer. Each figure is given once below.

Release 2.0.1 (ECO 3)
---------------------

Release 2.0 lost status events across ``presetn``. An event that arose while
``presetn`` was asserted, or that a status transfer carried which the
``pclk`` side had answered but not yet captured at the assertion, never set
its ERROR or IRQ_STATUS bit, so firmware that resets the APB domain alone
could miss a frame-done or error interrupt. Release 2.0.1 sets those bits
within one crossing time of the release, as the interface specification
requires (Resets, and Status reads). Nothing else that is seen at the ports
changes, and reads under dense polling keep within the crossing time.

The change is a functional ECO on release 2.0's routed database. Outline,
pins and their order, macros, grid, bumps and the place of every cell of
release 2.0 are unchanged, and the chip takes release 2.0.1's views in place
of release 2.0's. The ECO added 14 cells in the register bank and removed,
resized and moved none:

* an AO21 that holds the second stage of the status request's synchronizer
  high while ``presetn`` is low, so that a transfer that arrives then is
  captured after the release, and the ``clk`` side gathers later events for
  the next one;
* the scan flop ``u_regs.status_live``, low in ``presetn`` and high from the
  first edge after it, with two gates that let the first capture after
  ``presetn`` set events only, since its state can come from a request held
  since power-up;
* a buffer and nine AND2 gates that clear the event bits of the ``clk``
  side's snapshot on ``rst_n``.

``status_live`` joined the ``pclk`` chain, which now has 262 flops. The chain
list in the build (``scan_chains.txt`` of the flow variant eco3) gives every
chain's order.

Release 2.1, which adds CONTROL.temporal_off at 0x030 (see the interface
specification), is not part of this hand-off and has not passed sign-off at
701.4 ps. Its ECO scripts and patches stay in ``eco/`` and are built at
commit 2b19d25.

Hand-off views
--------------

``make views`` writes the views from the routed database into
``build/mvr/views/``.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - View
     - Corners
     - Use
   * - routed GDS
     -
     - the block's layout for the chip's GDS merge. The SRAMs have no layout in the kit, so they are empty references that the merge must fill.
   * - netlist
     -
     - flat gate-level netlist for chip-level timing and simulation, without tap, fill and decap cells
   * - LEF abstract
     -
     - outline, signal and supply pins, and obstructions for the chip floorplan and router
   * - Liberty
     - SS (0.63 V, 100 C), TT (0.70 V, 25 C), FF (0.77 V, 0 C)
     - timing model of the functional mode with ``scan_en`` at 0, clock insertion delay included
   * - SPEF
     - one extraction, used at SS, TT and FF
     - parasitics of the routed block, for timing the netlist in place of the Liberty views. The kit has one set of extraction rules, so sign-off also used one SPEF at all three corners.
   * - SDC
     - functional (``func``) and scan shift (``shift``) at each rate, 4K120 (``clk`` at 841.7 ps) and 4K144 (701.4 ps), each at SS, TT and FF
     - the block's constraints of each mode and rate, for timing with the netlist and SPEF
   * - power-virus stimulus
     -
     - port-level VCD of the testbench's ``+test=virus`` run, 20,000 ``clk`` cycles of noise on both luma references and candidates over the full vector range
   * - switching activity
     -
     - SAIF of the final netlist on the power-virus stimulus, for chip-level power and IR-drop analysis

The file names are:

.. list-table::
   :header-rows: 1

   * - View
     - File in ``build/mvr/views/``
   * - routed GDS
     - ``mvr.gds``
   * - netlist
     - ``mvr.v``
   * - LEF abstract
     - ``mvr.lef``
   * - Liberty SS, TT, FF
     - ``mvr_SS.lib``, ``mvr_TT.lib``, ``mvr_FF.lib``
   * - SPEF
     - ``mvr.spef``
   * - SDC
     - ``mvr_RATE_MODE_CORNER.sdc`` for RATE ``4k120`` and ``4k144``, MODE ``func`` and ``shift``, CORNER ``SS``, ``TT`` and ``FF``, for example ``mvr_4k144_func_SS.sdc``
   * - power-virus stimulus
     - ``mvr_virus.vcd``
   * - switching activity
     - ``mvr_virus.saif``

The SDC files are written from a timing session of the views' netlist and
SPEF, so they need nothing but the views and the kit's Liberty. Each port
budget counts from the clock pin of the register nearest the mean clock
arrival (see Clocks), named in the file, and that register differs between
corners, so each mode has one file a rate and corner. Read the file of the
rate and corner that is timed. ``make check-handoff-sdc`` times each mode at
SS and FF at both rates in a fresh session from these files alone and
compares the worst setup and hold slack with sign-off's. In run 35 every
one of the 16 pairs agreed to within 0.01 ps.

The Liberty views hold the arcs of the functional mode, which do not depend
on the period, so one view a corner serves both rates. Each was written in
a session with only its own corner loaded.

Power-virus stimulus
--------------------

The power virus is the testbench's ``+test=virus`` run: 20,000 ``clk``
cycles of uncorrelated noise on both luma streams, with candidates swept
over the full vector range. ``make virus-stimulus`` (part of ``make views``)
runs it twice. The RTL run dumps the block's 36 ports from time 0 into
``mvr_virus.vcd``, so a chip-level bench can replay its inputs and compare
its outputs. The run of the routed netlist, with the kit's cell models,
writes the activity of every cell pin into ``mvr_virus.saif`` over the
20,000 cycles after the release of ``rst_n``. Read it with ``read_saif
-scope mvr_tb/dut``, and scale it by 1.25 for the grid's sizing case.

Each window SRAM is read in 63.2% of the virus cycles and clocked in about
72%, reads and refill writes together (runs/009). The schedule bounds the
reads at 132 for a block of at least 200 cycles, because a block's left
candidate waits for the previous block's result, so no stimulus reads every
window macro in every cycle. Size the chip's supply for the virus with the
SRAMs at the specification's figures (see Power).

Outline and pins
----------------

The die is 226.80 by 141.48 um with its origin at the southwest corner. All
329 signal pins sit on the die edge as 0.024 by 0.084 um shapes on a
0.096 um pitch. Spans are measured along the edge from the southwest corner,
so they are y values on the west and east edges and x values on the south
edge. No pin is on the north edge.

.. list-table::
   :header-rows: 1

   * - Ports
     - Side
     - Layer
     - Pins
     - Span (um)
   * - ``prev_t*``
     - west
     - M4
     - 68
     - 45.132 to 57.228
   * - ``field_t*``
     - west
     - M4
     - 36
     - 62.220 to 79.212
   * - ``next_t*``
     - west
     - M4
     - 68
     - 89.964 to 96.396
   * - ``vec_t*``
     - east
     - M4
     - 36
     - 78.828 to 82.188
   * - ``scan_en``
     - south
     - M5
     - 1
     - 8.364
   * - ``scan_in``, ``scan_out``
     - south
     - M5
     - 34
     - 18.732 to 192.108 (by chain under Scan)
   * - APB (``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata``, ``prdata``, ``pready``, ``pslverr``) and ``irq``
     - south
     - M5
     - 82
     - 99.468 to 107.340
   * - ``clk``
     - south
     - M5
     - 1
     - 109.452
   * - ``rst_n``, ``presetn``, ``pclk``
     - south
     - M5
     - 3
     - 117.132 to 117.324

VDD and VSS are pins on the M9 straps, described under Power. The block's
signals route on M2 to M7, and M8 and M9 carry only the power mesh.

PLL keep-out
------------

The display PLL sits in a 57.24 um square at the northeast corner, from
(169.56, 84.24) to (226.80, 141.48) um, which is 10.2% of the die. The
block keeps every object of its own out of it:

.. list-table::
   :header-rows: 1

   * - Object
     - How it is kept out
   * - standard cells, taps, fill and macros
     - the rows stop at the square's west edge and a hard placement blockage covers it
   * - power straps, vias and rails on M1 to M9
     - the grid script cuts every strap and supply pin back to the square's edge and removes the vias inside, so every M9 strap that would cross the square ends at y = 84.24 um
   * - bumps
     - the bump lattice leaves out the two VDD and two VSS positions whose landing pads would touch the square
   * - signal wires
     - an obstruction on every routing layer (M1 to M9 and Pad) over the square

The project's floorplan check found no cell, strap or wire in the square on
the routed design. The routing obstructions are held in the database but are
not written into the routed DEF, so a tool that reads that DEF sees only the
placement blockage. The LEF abstract leaves the square open on every layer
(``make check-views``). The straps end at the square's edge, so the PLL must
keep its own metal 1 um inside it, the side spacing of M8 and M9. The block
has no pin on the square's edges, so the PLL's connections can leave it
across the die's north and east edges.

Power
-----

The block has one supply pair, VDD and VSS, fed through bumps on its M9 mesh.
Each rail has its own array on a 50 um pitch, with the VSS array offset by
25 um in both directions, and each bump lands on a 16 um pad over three M9
straps. Sign-off feeds each bump at nine points on those straps, as
``scripts/bumps.py`` writes them into the sign-off configuration.

.. list-table:: Bump centres (um)
   :header-rows: 1

   * - Rail
     - Bumps
     - Columns (x)
     - Rows (y)
     - Left out by the keep-out
   * - VDD
     - 13
     - 13.4, 63.4, 113.4, 163.4, 213.4
     - 8.24, 58.24, 108.24
     - (163.4, 108.24), (213.4, 108.24)
   * - VSS
     - 10
     - 38.4, 88.4, 138.4, 188.4
     - 33.24, 83.24, 133.24
     - (188.4, 83.24), (188.4, 133.24)

Sign-off measured the power on the power-virus run at the SS corner, at
each rate with the virus clocked at that rate. The supply currents below
are that power over the 0.63 V supply, and the per-bump figures are
averages over every bump of a rail. Power that depends on the SRAMs is an
estimate (see Estimates).

.. list-table::
   :header-rows: 1

   * - Case
     - 4K120, 1.188 GHz: power (mW), current (mA)
     - per bump, VDD and VSS (mA)
     - 4K144, 1.4256 GHz: power (mW), current (mA)
     - per bump, VDD and VSS (mA)
   * - power virus, whole block (estimate)
     - 51.85, 82.3
     - 6.3, 8.2
     - 62.26, 98.8
     - 7.6, 9.9
   * - of it, the twelve SRAMs (estimate)
     - 36.14, 57.4
     -
     - 43.52, 69.1
     -
   * - of it, standard cells
     - 15.70, 24.9
     -
     - 18.74, 29.7
     -
   * - 1.25 times the virus, which sizes the grid (estimate)
     - 64.81, 102.9
     - 7.9, 10.3
     - 77.82, 123.5
     - 9.5, 12.4

At 1.188 GHz, 3.47 mW of the virus power is in the clock network, clock
gates included, and 1.87 mW is leakage; at 1.4256 GHz the clock network
takes 4.16 mW and leakage is the same. Release 1.2 drew 51.55 mW at
1.188 GHz. At the sustained workload the cells draw 15.07 mW at 1.188 GHz
(``make check-power-workload``); ``make power-report`` gives both rates by
group and unit. Sign-off computes power on the virus activity only.
``make virus-figures`` computes both runs the same way, with the SRAMs at
their Liberty power (runs/009, on the netlist of run 11): 40.35 mW for the
virus against 39.85 mW for the sustained workload. The virus reads each
window macro in 63.2% of its cycles, the most the schedule allows (132
reads in a block of at least 200 cycles), and its activity, not the
workload's, sizes the grid, so the virus current at the specified SRAM
power is the figure to plan the chip's supply for: at 1.4256 GHz if the
chip runs the 4K144 grade.

The block's own static drop at the virus, with ideal supplies at its bumps,
is below. The limit is 3% per rail (18.9 mV) at 1.25 times the virus, and
the drops of the chip and the block add, so the last column is what the
chip's own drop up to the bumps may take at that current. Drop scales with
the current, so the 1.25 times figures are sign-off's drop at the virus
times 1.25.

.. list-table::
   :header-rows: 1

   * - Rate, rail
     - At the virus (mV, %)
     - At 1.25 times (mV, %)
     - Left for the chip (mV)
   * - 4K120, VDD
     - 6.85, 1.09
     - 8.56, 1.36
     - 10.34
   * - 4K120, VSS
     - 9.57, 1.52
     - 11.96, 1.90
     - 6.94
   * - 4K144, VDD
     - 8.23, 1.31
     - 10.29, 1.63
     - 8.61
   * - 4K144, VSS
     - 11.44, 1.82
     - 14.30, 2.27
     - 4.60

The worst point of VSS is a window read register by the southwest SRAM row
(u_win_prev, at 26.5, 7.6 um) and of VDD a window fetch register at the
north edge (u_fetch_next, at 63.6, 139.6 um), at both rates.
``make ir-maps`` draws each rail's map and lists the hot spots of a
sign-off run.

Clocks
------

Both clocks enter at the centre of the south edge. The constraints set no
clock latency of their own. Port budgets count from the mean clock arrival
at the block's port registers, so the chip's registers that drive and sample
the block's ports must see their clock at the same time as those registers,
that is, the block's insertion delay after the clock at its pin.

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Scan shift
     - Insertion delay at the port registers, SS, TT, FF
     - Notes
   * - ``clk``
     - 701.4 ps (1.4256 GHz, 4K144) or 841.7 ps (1.188 GHz, 4K120)
     - 10 ns
     - 301.7, 213.9, 164.5 ps
     - one tree for every register and SRAM, 225 clock gates
   * - ``pclk``
     - 10 ns (100 MHz)
     - 10 ns
     - 149.0, 103.0, 77.0 ps
     - asynchronous to ``clk``, every crossing is a synchronized handshake, 7 clock gates

The port registers of ``clk`` lie within 23.0 ps of their mean arrival at
SS. Over all ``clk`` registers and SRAMs the insertion delay is 304.3 to
352.6 ps at SS, a skew of 48.3 ps, and 32.8 ps at TT and 25.4 ps at FF
(``make check-skew``; release 1.2 had 78.7 ps at SS). Both rates use the
same tree. Of the ``clk`` gates, 209 are register-group gates that
synthesis added, each beside its flops with its test enable on
``scan_en``, and 16 are the RTL's. Release 1.2 had 195 and 6; the 31 new
gates are 12 in each window fetch and 6 in the candidates, which hold the
port stages' buffers, and one in the register bank (clock by clock as
``make scan-enable-report`` counts them). Every
gate of the RTL, and every gate whose registers have a reset, is open in
reset. The Liberty views carry the
insertion delay in their arcs, with the source latency set to 0.

Port budgets
------------

The block was closed against these budgets, with a ``BUFx2`` driving every
input and 4 fF on every output, 25 ps of setup and 8 ps of hold uncertainty,
and 5% derates (10% on the SRAMs) at the slow and fast corners. The
budgets are delays outside the block, in ps, and are the same at both
rates; at 701.4 ps the block has 241.4 ps of a luma input's period, 321.4 ps
of a field input's and 366.4 ps of a vector output's, against 381.7, 461.7
and 506.7 ps at 841.7 ps. Both rates met them in run 35 (setup +24.5 ps at
SS at 701.4 ps, +147.1 ps at 841.7 ps).

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay
     - Output delay
   * - ``prev_t*``, ``next_t*``
     - 460 ps
     - 460 ps (``tready``)
   * - ``field_t*``
     - 380 ps
     - 380 ps (``tready``)
   * - ``vec_t*``
     - 335 ps (``tready``)
     - 335 ps
   * - APB and ``irq``
     - 5 ns
     - 5 ns
   * - ``rst_n``, ``presetn``
     - asynchronous, at most one ``clk`` period from the pin to every clear
     -
   * - ``scan_in``, ``scan_out``
     - half a period of the chain's clock
     - half a period of the chain's clock

Every ``tready`` and ``vec_tvalid`` comes straight from a register, and the
luma and field inputs feed only a port stage of registers, through one gate.
``tready`` is computed from registers alone, so it may fall for one cycle
with ``tvalid`` high near the end of a frame or of a field row, as
AXI4-Stream allows, and rises again a cycle later if the beat did not move.

Luma sources
------------

The frame-store fetch that drives ``prev_t*`` and ``next_t*`` must hold a
minimum rate, or the block falls below one vector every 256 cycles. Each
luma source must offer at least 64 beats in every window of 256 ``clk``
cycles, or at least 72 beats per 256 cycles on average (2.376 GB/s and
2.673 GB/s of eight-byte beats at 1.188 GHz, 2.851 GB/s and 3.208 GB/s at
1.4256 GHz). The field and vector streams
must keep up as well. This is the bound of the interface specification
(Function, Throughput), which also says how a beat that the block does not
take is counted.

A fetch that offers exactly 64 beats per 256 cycles at random times does not
meet the bound. The specification gives the rate of such a fetch when it
loses the offers that fall while ``tready`` is low. The testbench does not run
this case (row ``bench_slow_source_edge`` of ``tb/pending``).

Resets
------

Both resets are active low, assert asynchronously and release through a
two-stage synchronizer in their own domain. The synchronized reset clears the
port handshake registers (``prev_tready``, ``next_tready``, ``field_tready``,
``vec_tvalid``, ``pready``) at once, so no port accepts a transfer while its
logic is in reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Synchronizer
     - Minimum length
   * - ``rst_n``
     - ``clk``
     - ``u_rst_clk``, releases on the second ``clk`` edge
     - 8 ``clk`` cycles
   * - ``presetn``
     - ``pclk``
     - ``u_rst_pclk``, releases on the second ``pclk`` edge
     - 4 ``pclk`` cycles
   * - both
     -
     -
     - the longer of the two

After ``rst_n`` alone, all three stream sources must restart at the first
beat of the same frame (interface specification, Resets). While ``scan_en``
is high, both synchronizers hold their clears off and their outputs inactive,
so neither reset acts during a scan shift.

A reset of one domain clears that domain's handshake outputs at its
assertion, at any time in the cycle. A partner that samples ``prev_tready``,
``next_tready``, ``field_tready``, ``vec_tvalid`` or ``pready`` must take
that fall as asynchronous: reset it together with the block, or count the
transfer of that cycle as lost (design review G2).

Scan
----

The block has full scan with 17 chains from ``scan_in[k]`` to
``scan_out[k]``, 16 on ``clk`` and chain 16 on ``pclk``. In shift mode
``scan_en`` is high and both clocks run at their shift period (see Clocks).
In functional use ``scan_en`` must be held at 0. The scan flops have only an
inverted output, so a chain may invert the data that it shifts. The nine
asynchronously cleared flops (the port handshakes and the reset
synchronizers) are in the chains behind a scan multiplexer. The flow writes
the chain order of release 2.0 to
``build/mvr/results/asap7/mvr/base/scan_chains.txt`` and the ECO stage that
of release 2.0.1 to ``build/mvr/results/asap7/mvr/eco3/scan_chains.txt``. The
table gives release 2.0.1's lengths; release 2.0 had 261 flops in chain 16.

.. csv-table::
   :header: "Chain", "Clock", "Flops", "``scan_in`` at x (um)", "``scan_out`` at x (um)"

   0, ``clk``, 749, 18.732, 20.844
   1, ``clk``, 749, 23.820, 26.700
   2, ``clk``, 748, 44.556, 61.932
   3, ``clk``, 749, 62.604, 68.076
   4, ``clk``, 749, 71.244, 78.060
   5, ``clk``, 749, 91.788, 95.148
   6, ``clk``, 749, 99.660, 107.436
   7, ``clk``, 749, 107.628, 112.812
   8, ``clk``, 748, 117.804, 119.820
   9, ``clk``, 749, 127.884, 133.740
   10, ``clk``, 749, 136.044, 142.668
   11, ``clk``, 749, 147.180, 153.420
   12, ``clk``, 749, 157.452, 162.252
   13, ``clk``, 748, 165.132, 170.124
   14, ``clk``, 749, 172.620, 174.444
   15, ``clk``, 749, 183.660, 192.108
   16, ``pclk``, 262, 130.284, 132.300

``scan_en`` drives a tree of 1,029 buffers and inverters with 12,487 loads
in release 2.0 (release 2.0.1's new flop takes the ``scan_en`` net of its
chain neighbour): the scan enable of 12,233 scan
flops, both select inputs of the nine scan
multiplexers, the test enable of the 232 clock gates, and four gates that
hold the synchronized resets inactive while ``scan_en`` is high. The
functional mode holds it at 0. Scan shift times it as a port:

.. list-table:: ``scan_en`` in scan shift
   :header-rows: 1

   * - Clock
     - Input delay, from the clock's edge at its pin
     - Loads timed
   * - ``clk``
     - 0 to 5.5 ns
     - every load of the tree
   * - ``pclk``
     - 0 to 5.5 ns
     - every load of the tree

So ``scan_en`` may change on a clock edge at the block's pins, or up to
5.5 ns after it, that is, half the shift period after the registers' mean
clock arrival. Both clocks must shift from the same edge. Where their edges
are apart at the pins, ``scan_en`` must change no earlier than the later
edge and no later than 5.5 ns after the earlier one. ``rst_n`` and
``presetn`` must stay high while ``scan_en`` changes, because a reset
released by ``scan_en`` would clear a chain flop in the middle of a shift
edge. Every pattern must also load 1 into both stages of both reset
synchronizers: a 0 there asserts the nine asynchronous clears when
``scan_en`` falls, and their flops then change through the clear arc,
which no mode times, racing the capture edge (design review G1). The
hand-off SDC of the shift mode carries these delays.

The layout times ``scan_en`` the same way, and its hold repair pads the
early branches of the tree at the slow and fast corner together, so no
stage after the layout touches it. In run 35 every shift-mode check passes
at SS, TT and FF at both rates (worst hold +18.1 ps at SS and +2.9 ps at FF
over both modes), and setup in shift has +275.3 ps at SS at 701.4 ps. The
latest load is reached 734.3 ps after the pin at SS and the earliest
264.6 ps (``make scan-enable-report``).

Estimates
---------

These figures rest on models or checks that are not complete, and are
estimates until better ones exist:

- The SRAM macros have a typical Liberty view only. Their timing at SS and FF
  is that view with a 10% derate, so every macro path is an estimate.
- The SRAM power at the virus is taken as the specification's figure,
  3.5 mW for each 256x64 and 2.0 mW for each 256x32 at 1.188 GHz, and the
  same scaled by the clock at 1.4256 GHz, 4.2 mW and 2.4 mW, since each
  macro is accessed at most once a cycle; it is not from a characterized
  model. The power, the supply currents and the IR drop above
  depend on it.
- The DRC deck ran on 69 of the die's 345 windows, which sign-off draws.
  50,802 markers lie in rules that stock blocks break too and are not
  judged.
- ASAP7 has no LVS device deck. Sign-off traced the GDS's metal and vias to
  the cells' pins and extracted no devices, and took the SRAMs as their LEF
  pins.

Open items
----------

No row stands in ``signoff/pending``. These rows of ``tb/pending`` are open:

.. list-table::
   :header-rows: 1

   * - Row
     - What is open
   * - ``mutant_read_valid_reset``
     - a lost reset of the window read valid bits survives, because no legal input shows it
   * - ``mutant_bank_clock_enable``
     - a window bank clock gate stuck on, kept from release 1.1; sign-off's draw since release 1.2 does not take it
   * - ``mutant_field_ce_hold``
     - ``ce_q`` stuck at 1 in the field memory wrapper survives, because it only rewrites or re-reads the last word; a better test needs a bench that counts macro accesses, and waits for a release that unlocks the testbench
   * - ``mutant_final_last_enable``
     - a changed load enable of ``final_last`` in select survives, because the value it holds is the same
   * - ``virus_read_duty``
     - the virus reads each window macro in 63.2% of its cycles, where the statement of work has every window macro read each cycle (see Power-virus stimulus)
   * - ``bench_slow_source_edge``
     - a luma source at exactly 64 beats per 256 cycles at random is below the bound and not run (see Luma sources)
   * - ``sram_gate_net_choice``
     - the SRAM clock gates pick their tree net by arrivals taken without their own pin and wire; the spread is met without a fix
   * - ``port_register_move``
     - the port-register move after the clock tree judges estimated arrivals, not routed ones
   * - ``pin_spots``
     - 104 pins sit at other spots than release 1.2's inside the same sides and regions, with no report giving reason
   * - ``bench_presetn_landing``
     - a status request hold that lets the request fall but not rise escapes the ``presetn`` sweeps at 701.4 ps, since the cycle before a landing is judged only for frames that land at the earliest edge of the reference frames
   * - ``bench_event_clear_4state``
     - event bits kept through ``rst_n`` are caught only from an unknown power-up state, in the four-state simulator

The 8-lane build is not provided: the RTL stops elaboration for any lane
count but 16 (``make check-lanes``). The SDC files depend on a procedure of the sign-off command for their
reference clock pin (see Hand-off views).
