Runs 2 to 4: first routed databases
===================================

Run 2 took the placed design of run 1 through the clock tree, global and
detailed routing. Setup met (+14.3 ps at SS) and hold met (+9.9 ps at FF),
with no global-route overflow (the fullest gcell at 101%), but the router
left 14 violations and sign-off's electrical check failed::

    fail slew/func/SS: 12 pins over; worst u_cand.u_above.u_gate.u_icg/GCLK 0.3997 ns (at most 0.32)
    fail port_buffers: 1 ports meet logic with no buffer or pad between: prev_tuser

The SRAM clock pins had been set aside during the tree and put back
afterwards, so each SRAM hung on its own clock gate, which the tree had left
among the register leaves about 40 um from the macro. The SRAMs were
clocked 200 ps after the registers (549 against 340 ps) with 400 ps edges,
and hold repair added 6,942 buffers. Repair after global routing had also
rebuilt the logic behind ``prev_tuser`` and taken its port buffer away.

For run 3 the clock tree script moves each SRAM clock gate beside its
macro's clock pin, sizes it up, and feeds it from the tree net whose arrival
plus the gate's delay comes nearest the registers' mean. A script after
global routing puts a buffer back on each input that meets logic.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 2
     - Run 3
     - Run 4
   * - SRAM clock arrival (register mean)
     - 549 ps (340)
     - 355 to 427 ps (366)
     - 
   * - cells
     - 62,374
     - 57,816
     - 58,108
   * - WNS (SS)
     - +14.3 ps
     - +11.4 ps
     - +19.3 ps
   * - hold (FF)
     - +9.9 ps
     - +9.4 ps
     - +9.9 ps
   * - router violations
     - 14
     - 14
     - 0

Run 3 still had 14 router violations::

    Metal Spacing  u_win_prev.g_bank[1] / g_bank[2]  (44.53-44.55, M4)  abutting macros
    Port Not Drawn net:VDD (169.0-170.6, 1.07-140.41) on M9             keep-out

Back-to-back macros stood 0.01 to 0.02 um apart, and the M9 supply pin
shapes kept their full height after the keep-out script had cut the straps.
Run 4 puts 1.08 um between back-to-back macros and between the window and
field rows, and the keep-out script cuts the supply pin shapes back with
their straps. Run 4 routed with no violations.
