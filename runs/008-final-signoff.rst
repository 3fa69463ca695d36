Run 11: clean rebuild and full sign-off (full2)
===============================================

The level was rebuilt from an empty build folder at commit 7365c8e (the
frozen RTL of 6914fcc and the final flow scripts) with ``make views`` on 8
cores, in 3 minutes 18 seconds from synthesis to the GDS and the hand-off
views. One whole ``signoff run signoff/mvr.toml --record`` in both modes at
the slow, typical and fast corners then took 47 minutes at ``-j 8`` and
ended::

    SIGNOFF PASS mvr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures were written to ``runs/signoff.csv``. The project's own checks
ran on the same database with ``make checks`` and all passed.

Timing
------

.. list-table:: Worst slack of full2 (signoff, extracted parasitics, 5% OCV)
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +28.9 ps
     - +144.8 ps
     - +191.0 ps
     - +18.0 ps
     - +15.9 ps
     - +8.5 ps
   * - shift
     - +449.4 ps
     - 
     - +635.7 ps
     - +18.0 ps
     - 
     - +8.5 ps

Clock latency at SS is 314 ps, and the main-domain skew from the project's
own script (``make check-skew``, clk registers' late arrivals) is 64.5 ps at
SS, 41.5 ps at TT and 31.6 ps at FF, with insertion delays of 317 to 381,
220 to 262 and 165 to 197 ps.

Layout and power
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die
     - 226.80 by 141.48 um, 32,088 um2, 1.603:1
   * - synthesized cells, placed cells
     - 50,246, 57,336
   * - cell area, utilization over the core less the keep-out
     - 8,968 um2; 54.4% at the floorplan, 56.8% routed
   * - global-route overflow, router violations, DRC, LVS
     - 2 tracks on 2 gcell edges, 0, 0, pass
   * - SLVT share
     - 3.46% (1,986 of 57,336 cells)
   * - power at the virus (SS)
     - 56.3 mW, of it SRAMs 36.2 mW, clock 3.8 mW, leakage 1.8 mW
   * - static IR at the virus, VSS
     - 13.06 mV, 2.07% (limit 2.4%)
   * - static IR at the virus, VDD
     - 11.14 mV, 1.77%
   * - bench, coverage, mutants
     - 205 cycles a vector; 99.7% lines, 98.2% branches; 28 of 30 caught

The SRAM figures are estimates, because the macros have a typical Liberty
view only and their power is the specification's figure.

Static IR
---------

The maps are of this database, at the virus activity and the slow corner,
before any hot-spot work, drawn by ``scripts/ir_map.py`` on a scale from 0
(blue) to 15.1 mV (red), the 2.4% limit. Its timing is the table above.

.. image:: final_ir_vdd.png
   :alt: VDD drop of full2, worst 11.14 mV

.. image:: final_ir_vss.png
   :alt: VSS drop of full2, worst 13.06 mV

The worst VSS drop is at (27.1, 1.6) um, at the south end of the pin
channel between the first pair of prev window macros, and the worst VDD
drop at (63.4, 139.1) um, at the north end of a channel of the next row.
Those channels have no M8 and M9 mesh and only the lower straps between
macros. The logic beside the keep-out drops less. At 2.07% against 2.4%
the grid met the limit without hot-spot work, so no "after" maps exist.

Own checks
----------

::

    RESET CHECK PASS: every control output known after each reset
    SCAN CHECK PASS: every bit arrived through all 17 chains
    FLOORPLAN CHECK PASS  (routed utilization 56.82%, 0 cells, straps or wires in the keep-out)
    CLOCK SKEW PASS SS: 64.5 ps spread, limit 80 ps, insertion 316.5 to 381.0 ps
    CLOCK SKEW PASS TT: 41.5 ps spread, limit 80 ps, insertion 220.3 to 261.8 ps
    CLOCK SKEW PASS FF: 31.6 ps spread, limit 80 ps, insertion 165.4 to 197.0 ps
    SLVT SHARE PASS 3.46% of 57336 cells, limit 32%

What was not checked
--------------------

- The DRC deck ran on 69 of the die's 345 windows, which signoff draws;
  43,026 markers lie in 16 rules that stock blocks break too and are not
  judged.
- ASAP7 has no LVS deck: sign-off traced the GDS's metal and vias to the
  cells' pins and extracted no devices. The SRAMs are black boxes.
- The kit has no antenna rules, so the antenna check does not apply.
- The RTL check compared 1,701 of 35,407 points by 20,000 random cycles,
  not by proof (``u_bicubic.filtered``); the equivalence check proves the
  whole netlist.
- Three mutants survive, each listed in ``tb/pending`` with its reason.

Repeat by make signoff
----------------------

``make signoff`` then ran as one target at commit 0e080b7, whose flow
inputs equal those of 7365c8e, so no stage was rebuilt and it judged the
same database. It gave SIGNOFF PASS with 29 checks, the record check among
them (every figure within 2% of ``runs/signoff.csv``), and all six own
checks passed.
