Clock tree trials A to G: SRAM clock gates and port registers at 701.4 ps
=========================================================================

At 701.4 ps the clock tree of commit de75699 gives a main-domain spread
of 36.2 ps at SS (``make check-skew``), so the 72 ps goal of the 4K144
grade is met without a change. Release 1.2's 78.7 ps came from the field
SRAMs, and we looked again at why their gates come late, and at the
port-register move after the tree. Every trial here was made from commit
de75699, with the changes named in the working tree, and judged on the
flow's own routed netlist and parasitics. Only trial A has a sign-off
``clocks`` run.

Why the SRAM clocks come late
-----------------------------

Each SRAM gate is an RVT ICGx3. With the macro's 25 fF clock pin it takes
86 to 98 ps at SS, where the register-group gates, which the repairs make
LVT and SLVT, take 23 to 42 ps (median 29 ps). The tree's levels lie about
50 ps apart, so the SRAM gates hang on the leaf nets that also feed the
register-group gates, one level above the registers.

The search picks the net from the arrivals that it had before any SRAM gate
was added. It does not count the gate's own pin and wire on that net, and
each gate chooses alone. In trial A three field gates share
``clknet_leaf_10_clk`` (a BUFx8 21 to 47 um away), and ``u_above`` hangs
on ``clknet_leaf_15_clk`` 59 um away. The estimate predicted all twelve
macros 352 to 361 ps against a mean of 358.6 ps, and after the gates joined
it gave 357 to 380 ps. The routed macros are at 340 to 360.5 ps against a
mean of 340.3 ps, and ``u_cand.u_above`` is the late end of the spread.
Release 1.2 shows the same thing more strongly. There the three field
gates share ``clknet_4_8__f_clk``, a BUFx4 53 to 80 um away. That buffer
comes out 10 to 20 ps after its siblings, its wire adds 10 ps, and the slow
edge adds another 10 ps in each gate, which puts the field macros at 370 to
372 ps against a mean of 315.8 ps. The spread came from the gates' own load,
not from a lack of early nets near the north edge.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - SRAM gates
     - Port move
     - Spread SS, TT, FF (ps)
     - Setup, flow (ps)
     - Hold, flow (ps)
   * - A
     - as de75699
     - yes (16 moved)
     - 36.2, 24.4, 21.6
     - -49.0
     - -2.0
   * - B
     - ICGx3, each tried on five nets with its load
     - no
     - 32.2, 24.6, 21.7
     - -65.0
     - -1.2
   * - C
     - ICGx5, tried on five nets in two passes
     - no
     - 40.1, 23.2, 21.0
     - -63.8
     - -2.5
   * - D
     - as C
     - yes (3 moved)
     - 40.9, 23.4, 21.2
     - -66.1
     - -3.3
   * - E
     - as C, one pass, with the delay added at the buffer counted
     - no
     - 45.2, 28.1, 21.6
     - -51.7
     - -1.1
   * - F
     - as E, the delay counted one stage behind the net
     - no
     - 44.2, 26.5, 20.7
     - -61.7
     - -1.3
   * - G
     - as de75699
     - no
     - 36.3, 24.6, 21.2
     - -61.0
     - -3.7

Setup and hold are the flow's report after threshold recovery, both
corners together. The worst setup path is from a luma input to
``count_q[1]`` of a window fetch in every trial. At 701.4 ps the luma inputs
miss setup in every trial, so the setup column compares the trials but is not
a pass or fail.

Trying each gate on its candidate nets brought the macros to within 10 ps
of the mean (trial E, 334 to 351 ps routed against 341.3 ps). The
spread did not follow. The gates now load leaf nets above register
subtrees, and in trial E ``u_win_prev.read_q[2][24]`` at 369.4 ps became the
late end behind ``clknet_leaf_4_clk``, a BUFx4 that two window gates had
joined (52 ps slew at its output). No trial gave a spread and a setup
slack both as good as trial A, so the SRAM gates stay as they are.

Trial G differs from trial A only in leaving out the port-register move. On
the same tree it lost 12 ps of setup and 1.7 ps of hold in the flow's
report. Timed on its routed netlist and parasitics, it had SS setup
-62.5 ps (TNS -2,547 ps) against -50.2 ps (-1,944 ps), and FF hold
-7.4 ps (TNS -735 ps) against -4.3 ps (-92 ps). The worst ends in both
trials are port registers of the luma inputs (``count_q``, ``entry_q``).
Which of the 16 moved registers made the difference was not traced. The
move stays. It still judges estimates, not routed
arrivals.

Worst setup paths
-----------------

``make timing-report`` at 701.4 ps on trial A's sign-off ``clocks`` folder
(netlist and SS parasitics of sign-off) and on the routed netlist and
parasitics kept from trials D, E and G. These sessions read trial G at
-65.3 ps (TNS -2,950 ps) where the timing above read -62.5 ps, and trial A
at -53.1 ps against -50.2 ps; the two sets come from different timing
sessions and were not reconciled. In every trial the worst ends are the
luma handshake's port registers, behind ``tvalid``'s fan-out to the count
and ready logic:

.. code-block:: text

   trial A: WNS -53.1 ps, TNS -1,617 ps, 153 failing
     -53.1  inputs, depth 7: next_tvalid -> u_fetch_next.count_q[1]    BUFx2 INVx4 INVx6 OA211x2 AND2x4 FAx1 AND2x2
     -46.9  inputs, depth 8: next_tvalid -> u_fetch_next.s_tready      BUFx2 INVx4 INVx6 OA211x2 AO21x1 AO32x1 INVx1 AO22x2
     -43.3  inputs, depth 7: next_tvalid -> u_fetch_next.count_q[0]    BUFx2 INVx4 INVx6 OA211x2 BUFx3 INVx1 AO33x2
     -33.3  inputs, depth 5: prev_tvalid -> u_fetch_prev.count_q[1]    BUFx6f OA211x2 AND2x4 FAx1 AND2x2
     -32.7  inputs, depth 9: field_tvalid -> u_cand.stream_ahead[2]    INVx8x2 FAx1x2 BUFx2 OA211x2 AND2x2 INVx1 AO33x2
   trial D: WNS -66.1 ps, TNS -2,688 ps, 184 failing
     -66.1  inputs, depth 7: prev_tvalid -> u_fetch_prev.count_q[1]    BUFx2 INVx4 INVx6 OA211x2 AND2x4 FAx1 AND2x2
     -59.5  inputs, depth 9: prev_tvalid -> u_fetch_prev.s_tready      INVx1x2 BUFx2 INVx4 INVx6 OA211x2 OR4x1 AO32x1 AO22x2
     -54.5  inputs, depth 7: next_tvalid -> u_fetch_next.count_q[1]    BUFx2 INVx4 INVx6 OA211x2 AND2x4 FAx1 AND2x2
     -54.0  inputs, depth 7: prev_tvalid -> u_fetch_prev.write_q       INVx1x2 BUFx2 INVx4 INVx6 OA211x2 AO33x2
     -53.4  inputs, depth 7: prev_tvalid -> u_fetch_prev.count_q[0]    INVx1x2 BUFx2 INVx4 INVx6 OA211x2 AO33x2
   trial E: WNS -54.8 ps, TNS -3,245 ps, 223 failing
     -54.8  inputs, depth 7: next_tvalid -> u_fetch_next.count_q[1]    AND2x2x2 BUFx2 INVx4 INVx6 OA211x2 FAx1
     -44.7  inputs, depth 8: next_tvalid -> u_fetch_next.s_tready      BUFx2 INVx4 INVx6 OA211x2 AO21x1 AO32x1 INVx1 AO22x2
     -39.2  inputs, depth 7: next_tvalid -> u_fetch_next.write_q       BUFx2 INVx4 INVx6 OA211x2 BUFx3 AO221x1 INVx1
     -33.2  inputs, depth 5: prev_tvalid -> u_fetch_prev.count_q[1]    BUFx6f OA211x2 AND2x4 FAx1 AND2x2
     -31.5  inputs, depth 9: field_tvalid -> u_cand.stream_ahead[2]    FAx1x2 BUFx2 OA211x2 INVx6 INVx8 AND2x2 INVx1 AO33x2
   trial G: WNS -65.3 ps, TNS -2,950 ps, 208 failing
     -65.3  inputs, depth 7: prev_tvalid -> u_fetch_prev.count_q[1]    BUFx2 INVx4 INVx6 OA211x2 AND2x4 FAx1 AND2x2
     -60.8  inputs, depth 9: prev_tvalid -> u_fetch_prev.s_tready      BUFx2 INVx4 INVx6 OA211x2 INVx2 OR4x1 AO32x1 INVx1 AO22x2
     -57.8  inputs, depth 7: next_tvalid -> u_fetch_next.count_q[1]    AND2x2x2 BUFx2 INVx4 INVx6 OA211x2 FAx1
     -53.2  inputs, depth 8: prev_tvalid -> u_fetch_prev.write_q       INVx2x3 BUFx2 INVx4 INVx6 OA211x2 AO33x2
     -52.7  inputs, depth 8: prev_tvalid -> u_fetch_prev.count_q[0]    INVx2x3 BUFx2 INVx4 INVx6 OA211x2 AO33x2

Trials B, C and F were not kept, so their paths were not read.

Not checked
-----------

Sign-off ``clocks`` ran on trial A only (port registers within 15.5 ps of
their mean at SS against 35.1 ps). The trials were not entered in the table,
since overflow, DRC and area were not read for them. The trials were not
repeated with another seed, so run-to-run noise in setup was not measured.
