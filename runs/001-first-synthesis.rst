First synthesis and the choice of LANES
=======================================

The whole RTL at ``LANES = 16`` (commit 563dee8) was synthesized at the slow
corner (SS, 0.63 V, 100 C) with LVT, RVT and SLVT cells, registers kept by
name, and ``constraints/mvr_func.sdc``. It gave 50,567 cells, 11,528 of them
registers, and 14,295 um2 of cell area.

.. list-table:: Cells by unit
   :header-rows: 1

   * - Unit
     - Cells
   * - ``u_bicubic``
     - 20,098
   * - ``u_patch``
     - 6,981
   * - ``u_bilinear``
     - 6,683
   * - ``u_cand``
     - 5,145
   * - ``u_seq``
     - 2,883
   * - ``u_win_prev``, ``u_win_next``
     - 2,035, 2,002
   * - top level (ports, stream registers)
     - 1,253
   * - ``u_select``
     - 1,054
   * - ``u_regs``
     - 1,038
   * - ``u_fetch_prev``, ``u_fetch_next``
     - 693, 694
   * - ``u_rst_clk``, ``u_rst_pclk``
     - 4, 4
   * - total
     - 50,567

By threshold the netlist held 7.6% LVT, 86.6% RVT and 5.8% SLVT cells.

We keep ``LANES = 16``. At 16 lanes the count is 1.1% above 50,000. At 8
lanes the bilinear and bicubic units, 26,781 cells together, would lose about
half of their lanes, which puts the block near 37,000 cells. That figure is
an estimate from the counts above; the 8-lane build was not synthesized.

The bicubic unit is the largest. Its horizontal filters write into a buffer
of 12 filtered rows of both references, which its vertical filters sweep for
every vertical offset of a pass.

Synthesis timing, by ideal clocks and fan-out wires before any repair, was
-188 ps worst and -25.9 ns total. The paths are followed up at placement
(``002-first-placement.rst``).
