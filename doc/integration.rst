Integration notes
=================

``mvr`` is delivered as one hardened block: a routed GDS with its LEF
abstract, a Liberty timing view for each corner, the netlist, the SPEF and
the constraints of both modes. ``make views`` writes them into
``build/mvr/views/`` from the routed database. This page lists what the
chip level must provide and what it can rely on. The ports, streams,
registers and resets are specified in doc/interface.rst.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Scan shift
     - Notes
   * - ``clk``
     - 841.7 ps (1.188 GHz)
     - 10 ns
     - pin at the centre of the south edge; one tree for every register and SRAM
   * - ``pclk``
     - 10 ns (100 MHz)
     - 10 ns
     - asynchronous to ``clk``; every crossing is a synchronized handshake

The block's timing views carry the insertion delay of its own trees. Port
budgets were closed from the mean clock arrival at the port registers, so
the chip-level clock must reach the ``clk`` and ``pclk`` pins balanced with
the logic that drives and samples the ports.

Port budgets
------------

The block was closed against these budgets, with a ``BUFx2`` driving every
input and 4 fF on every output, 25 ps of setup and 8 ps of hold uncertainty,
and 5% derates (10% on the SRAMs) at the slow and fast corners.

.. list-table::
   :header-rows: 1

   * - Ports
     - Side
     - Input delay
     - Output delay
   * - ``prev_t*``, ``next_t*``
     - west
     - 460 ps
     - 460 ps (``tready``)
   * - ``field_t*``
     - west
     - 380 ps
     - 380 ps (``tready``)
   * - ``vec_t*``
     - east
     - 335 ps (``tready``)
     - 335 ps
   * - APB and ``irq``
     - south
     - 5 ns
     - 5 ns
   * - ``rst_n``, ``presetn``
     - south
     - asynchronous, at most 841.7 ps to every clear
     -
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - half the shift period
     - half the shift period

Every ``tready`` and ``vec_tvalid`` comes straight from a register, and
the luma inputs feed only a registered two-beat input buffer.

Resets and modes
----------------

Both resets assert asynchronously and release through a two-stage
synchronizer in their own domain. ``rst_n`` must stay low for at least 8
``clk`` cycles and ``presetn`` for at least 4 ``pclk`` cycles. After
``rst_n`` alone, all three stream sources must restart at the first beat of
the same frame (doc/interface.rst, Resets).

``scan_en`` must be held at 0 in functional use. In shift mode it is high
and both clocks run at 10 ns. There are 17 chains, ``scan_in[k]`` to
``scan_out[k]``: 16 on ``clk`` and the last on ``pclk``. The scan flip-flops
have only an inverted output, so a chain may invert the data that it
shifts. The chain order is written by the flow to
``build/mvr/results/asap7/mvr/base/scan_chains.txt``.

Power
-----

The block has one supply pair, VDD and VSS, on M9 straps under the bump
landing pads: each rail on its own 50 um array, the VSS array offset by 25 um
in both directions, and no bump over the PLL keep-out. ``scripts/bumps.py``
gives the bump centres of the current die. The block's own static drop at
1.25 times the power virus stays within the 3% limit; a chip-level grid adds
its own drop on top, so the limit is shared out between the levels.

The PLL keep-out at the northeast corner holds no cells, straps, vias or
bumps of the block. Signals of the block use M1 to M7 only, and M8 and M9
only carry the mesh.

Estimates
---------

The SRAM macros have a typical Liberty view only. Their timing at the slow
and fast corners is that view with a 10% derate, and their power at the
virus is taken as 3.5 mW for each 256x64 and 2.0 mW for each 256x32. Every
figure that depends on them (macro paths, IR drop) is an estimate until
corner views of the memories exist.
