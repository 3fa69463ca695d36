Run 1: first placement
======================

The first placement used the RTL of commit 563dee8 at 54.3% utilization
over the core less the keep-out, with the scan flops swapped in (11,519
SDFH), the clock gates in place, the 5% derates (10% on the SRAMs) and 25 ps
of setup uncertainty. Clocks were ideal and wires estimated from placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - WNS (SS)
     - -100.1 ps
   * - TNS
     - -1,051 ps
   * - hold WNS
     - +16.2 ps
   * - placement gate
     - PASS

Every endpoint worse than -5 ps lay in the window fetch units and started
at a luma port with its 460 ps input budget::

    prev_tvalid -> u_fetch_prev.credit_q[4]   -100.1 ps
    prev_tvalid -> u_fetch_prev.credit_q[3]    -95.6 ps
    next_tvalid -> u_fetch_next.credit_q[3]    -63.1 ps
    u_cand.win_x[0] -> u_cand.read_row[3]       -4.6 ps

The port drove the take logic and then a 4-bit adder chain into the credit
counter, which left about 290 ps for the logic after the port budget, the
input buffer and the scan flop's setup. The fix went into the RTL: each
luma port now feeds only a registered two-beat input buffer, and ``s_tready``
comes straight from a register (commit 4fc6828). After the clock tree and
repair the same paths already met in run 2, because the port budgets count
from the mean clock arrival, so the RTL change bought margin rather than
closure.
