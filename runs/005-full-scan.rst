Runs 6 and 8: RTL updates and full scan
=======================================

Runs 6 to 8 followed the RTL edits made while the bench was brought up
(registered luma input buffers, fan-out splits in the filters). Run 6 first
left the north macro rows 0.024 um outside the core, and the placement gate
caught it ("macro ... leaves the core"). The rows are now rounded down to
the 48 nm track.

Up to run 7 the nine asynchronously cleared flip-flops (the three
``s_tready`` registers, ``vec_tvalid``, ``pready`` and the four reset
synchronizer stages) stayed off the chains, because the kit has no scan
flop with an asynchronous reset. Run 8 puts each behind a scan multiplexer
(an AO22 selecting the functional input or the scan input by ``scan_en``),
so the scan is full: 11,829 flip-flops on 17 chains, 16 of 723 on ``clk``
and one of 261 on ``pclk``. No chain ends on a synchronizer's first stage:
each first stage is followed directly by its second.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 6
     - Run 8
   * - synthesized cells
     - 51,225
     - 50,329
   * - placed WNS (SS)
     - -12.7 ps
     - -107.0 ps
   * - routed WNS (SS)
     - +21.5 ps
     - +12.6 ps
   * - hold (FF)
     - +10.0 ps
     - +11.0 ps
   * - routed cells
     - 58,893
     - 57,604
   * - SLVT share
     - 3.7%
     - 6.4%

Run 8's placed misses were RTL paths: ``u_cand.stream_row[0]`` through a
seven-stage adder chain into the field stream's ``s_tready`` (-107 ps, of
which the scan multiplexer adds 21 ps), and ``u_select.frame_end``
(-74 ps). Both closed after the tree and repair, and both were then removed
at the source in the RTL, where the compares now come from registers.
