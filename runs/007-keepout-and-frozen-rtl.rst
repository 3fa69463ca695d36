Runs 9 and 10: frozen RTL, keep-out closed to routing
=====================================================

Run 9 took the RTL with the registered compares in the candidate generator
and select, and run 10 the frozen RTL of commit 6914fcc, in which every
array read stays in range. Both routed with no violations.

The routed DEF of run 9 had about 90 signal wire segments over the PLL
keep-out, on M2 to M7 (for example ``net274`` on M7 from y = 84.4 to
117.5 um). The keep-out had been closed to cells, straps and bumps only. The
floorplan check now fails on a wire there, and run 10 puts an obstruction
over the keep-out on every routing layer. A first try placed the
obstructions before the power grid, and the grid generator then dropped the
VSS rail along the keep-out's south edge, which the placement gate caught::

    grid VSS: PSM-0069 ... four taps cut off at y = 84.24 um

The obstructions are now drawn after the grid. Run 10 has no wire in the
keep-out.

Sign-off subsets showed three more faults of the configuration, each fixed
for run 10:

- the scan ports had false paths in functional mode, which matched no path
  once ``scan_en`` was held at 0. They now get half a period each side,
  with their own ``[[timing.port]]`` entry for the functional mode;
- synthesis names the bits of ``u_bicubic.h3_parts``, an array of packed
  structures, by frame, sample and bit, and the sign-off RTL check by frame
  and flat bit, so 432 registers found no partner and 1,536 registers
  behind them read as different. The array is listed under
  ``[[retimed]]``; the equivalence check proves the netlist equal to the
  RTL with x as a free value;
- the power of the SRAMs at the virus is now raised to the specification's
  3.5 mW and 2.0 mW through ``power.macro_mw``. Run 9 with it drew
  56.6 mW, of which 36.2 mW in the macros, and dropped 2.01% on VSS
  (12.65 mV) against 2.4%.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 9
     - Run 10
   * - synthesized cells
     - 50,258
     - 50,258
   * - placed WNS (SS)
     - -13.1 ps
     - -23.7 ps
   * - routed WNS (SS), flow's report
     - +17.7 ps
     - +21.3 ps
   * - hold (FF), flow's report
     - +10.1 ps
     - +8.5 ps
   * - sign-off setup and hold slack
     - +24.0 ps, +9.6 ps
     - +30.1 ps, +8.8 ps
   * - routed cells, cell area
     - 57,780, 9,013 um2
     - 58,027, 9,028 um2
   * - utilization over the core less the keep-out, routed
     - 57.4%
     - 57.5%
   * - wire segments in the keep-out
     - about 90
     - 0

Drc, lvs, crossings and the function group were not run on run 10 alone;
the final run (``008-final-signoff.rst``) runs everything on its rebuild.
