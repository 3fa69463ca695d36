Run 7: first full sign-off (full1)
==================================

The routed database of run 7 (RTL between commits 563dee8 and 4fc6828,
working tree of 05:21) went through one whole ``signoff run`` in both modes
at the slow, typical and fast corners. Its verdict was SIGNOFF FAIL. Timing,
the layout checks, power, static IR, DRC and LVS passed; six items failed.

.. list-table:: Figures of full1
   :header-rows: 1

   * - Figure
     - func
     - shift
   * - setup slack, SS
     - +32.6 ps
     - +475.0 ps
   * - hold slack, FF
     - +7.7 ps
     - +7.7 ps
   * - hold slack, SS
     - +28.7 ps
     - +28.7 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die
     - 227.88 by 142.56 um (32,487 um2)
   * - synthesized cells, placed cells
     - 50,317, 57,599
   * - cell area, utilization over the core
     - 9,036 um2, 51.1%
   * - router violations, DRC, LVS
     - 0, 0, pass
   * - power at the virus (SS), of it SRAMs
     - 41.6 mW, 20.9 mW
   * - static IR at the virus, worst rail (VSS)
     - 10.69 mV, 1.70% (limit 2.4%)
   * - static IR, VDD
     - 9.57 mV, 1.52%
   * - bench, coverage, mutants
     - 205 cycles a vector, 99.8% lines and 99.4% branches, 93.3% caught

The failing items::

    rtl/registers: 1536 of 11627 registers' next states differ from the RTL: u_bicubic.filtered[0][0], ...
    structure/unread_input: 13 unread inputs not listed under [[allow]]: field_tdata[19], ... (8 more)
    crossings/other/rst_n: rst_n, presetn: matches no crossing that an earlier entry has not taken
    constrained/input_delay/func: 17 inputs have no set_input_delay: scan_in[0], ...
    constrained/output_delay/func: 17 outputs have no set_output_delay: scan_out[0], ...
    exceptions/paths: 2 of 16 exceptions match no path in any mode: set_false_path at constraints/mvr_func.sdc:81, :83
    record/run: runs/signoff.csv has no row for mvr

The register mismatch comes from array reads in the RTL whose index can
pass the end of the array (``u_bicubic`` row buffers, the sequencer's
candidate table, select's penalty table). Simulation gives x there and
synthesis any value, so the RTL check cannot pair those registers. The reads
are now kept in range in the RTL. The unread inputs are the cost field of
the previous vector field (bits 31:19 of ``field_tdata``), which the
candidate generator does not use by design. The scan ports had no budgets in
the functional constraints, where their false paths matched nothing because
``scan_en`` is held at 0. The reset entry under ``[[crossing]]`` matched no
crossing as written. The two resets now have an entry each, for the
functional mode.

Static IR
---------

The maps below are of this database, before any hot-spot work, at the virus
activity and the slow corner. They were drawn by ``scripts/ir_map.py`` from
sign-off's ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``, on a scale
from 0 (blue) to 15.1 mV (red), the 2.4% limit. White areas are macros and
the keep-out. Timing of the same database is in the first table above.

.. image:: full1_ir_vdd.png
   :alt: VDD drop of full1, worst 9.57 mV

.. image:: full1_ir_vss.png
   :alt: VSS drop of full1, worst 10.69 mV

The worst drop is not beside the keep-out but in the west, along the edge
and in the pin channels of the window macros, where the M8 and M9 mesh has
no bump group and the macros interrupt the lower straps. At 1.70% against
2.4% the grid needed no hot-spot work, so no "after" map was made for this
database.
