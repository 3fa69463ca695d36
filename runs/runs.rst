Runs
====

Every layout run that decided something, in order. WNS and TNS are setup
at the slow corner (SS) and hold is the worst hold slack at the fast corner
(FF): from sign-off where a sign-off run was made on the database, else
from the flow's own report on the routed database with its extracted
parasitics. Run 1 is a placed database with ideal clocks. Overflow is the
global router's, in tracks, and DRC counts the router's violations. Cells
are standard cells without fill and taps, and the area is theirs. The die is
226.80 by 141.48 um in every run but 6 and 7 (227.88 by 142.56 um). Runs 6
to 9 were made from the working tree while the RTL was brought up, on top of
the commit named.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - 1
     - 563dee8
     - placed
     - -100.1
     - -1,051
     - +16.2
     -
     -
     - about 52,000
     -
     - ``002-first-placement.rst``
   * - 2
     - 563dee8
     - routed
     - +14.3
     - 0
     - +9.9
     - 0
     - 14
     - 62,374
     - not kept
     - ``003-first-route.rst``
   * - 3
     - 563dee8
     - routed
     - +11.4
     - 0
     - +9.4
     - 0
     - 14
     - 57,816
     - not kept
     - ``003-first-route.rst``
   * - 4
     - 563dee8
     - routed
     - +19.3
     - 0
     - +9.9
     - 0
     - 0
     - 58,108
     - not kept
     - ``003-first-route.rst``
   * - 5
     - 563dee8
     - routed
     - +4.8
     - 0
     - +10.0
     - 0
     - 0
     - 58,269
     - not kept
     - ``004-bumps.rst``
   * - 6
     - 563dee8 with edits
     - routed
     - +21.5
     - 0
     - +10.0
     - 0
     - 0
     - 58,893
     - not kept
     - ``005-full-scan.rst``
   * - 7
     - 563dee8 with edits
     - full sign-off ``full1``, FAIL
     - +32.6
     - 0
     - +7.7
     - 0
     - 0
     - 57,599
     - 9,036
     - ``006-first-signoff.rst``
   * - 8
     - 563dee8 with edits
     - routed
     - +12.6
     - 0
     - +11.0
     - 0
     - 0
     - 57,604
     - not kept
     - ``005-full-scan.rst``
   * - 9
     - 4fc6828 with edits
     - routed, sign-off subset
     - +24.0
     - 0
     - +9.6
     - 0
     - 0
     - 57,780
     - 9,013
     - ``007-keepout-and-frozen-rtl.rst``
   * - 10
     - 6914fcc
     - routed, sign-off subset
     - +30.1
     - 0
     - +8.8
     - 0
     - 0
     - 58,027
     - 9,028
     - ``007-keepout-and-frozen-rtl.rst``
   * - 11
     - 6914fcc (tree 7365c8e)
     - full sign-off ``full2``, PASS
     - +28.9
     - 0
     - +8.5
     - 2
     - 0
     - 57,336
     - 8,968
     - ``008-final-signoff.rst``
   * - 12
     - 6914fcc (tree b9508f9)
     - routed, sign-off subset ``pdn1``
     - +70.0
     - 0
     - +8.7
     - 2
     - 0
     - 57,491
     - 8,992
     - ``010-ir-hotspots.rst``
   * - 13
     - 6914fcc (tree 3a2fc16)
     - full sign-off ``full`` from an empty build folder, PASS
     - +70.0
     - 0
     - +8.7
     - 2
     - 0
     - 57,491
     - 8,992
     - ``011-release.rst``
   * - 14
     - 6914fcc (tree 65dc126)
     - run 13's database timed with ECO 1's shift constraints, ``eco1_before``
     - +70.0
     - 0
     - -69.7 (``scan_en`` in shift)
     - 2
     - 0
     - 57,491
     - 8,992
     - ``012-eco1.rst``
   * - 15
     - 6914fcc (tree 65dc126)
     - ECO 1 attempts a to d on run 14's database, sign-off timing
     - +68.1 to +70.9
     - 0
     - +7.3 to +9.5
     -
     - 0
     - 57,831 to 57,962
     -
     - ``012-eco1.rst``
   * - 16
     - 6914fcc (tree 5be2a5f)
     - ECO 1 as committed, sign-off timing, routing, frozen, crossings
     - +71.1
     - 0
     - +9.5
     -
     - 0
     - 57,831
     - 9,026
     - ``012-eco1.rst``
   * - 17
     - 6914fcc (tree 9cb5424)
     - release 1.1: release 1.0's database, ECO 1 and the views from an empty build folder, full sign-off of both, PASS
     - +71.1
     - 0
     - +9.5
     - 2
     - 0
     - 57,831
     - 9,026
     - ``012-eco1.rst``
   * - 18
     - 6914fcc (working tree)
     - routed, trial: every enable gated from 4 bits
     - +27.7
     - 0
     - +8.8
     - -
     - -
     - -
     - -
     - ``013-release12.rst``
   * - 19
     - 6914fcc (working tree)
     - routed, trial: 8 to 32 bits a gate, repairs aim at 45 ps
     - +69.5
     - 0
     - +8.1
     - -
     - -
     - -
     - -
     - ``013-release12.rst``
   * - 20
     - 6914fcc (working tree)
     - routed, trial: fuller leaf clusters
     - +63.1
     - 0
     - +7.9
     - -
     - -
     - -
     - -
     - ``013-release12.rst``
   * - 21
     - 8666c75 (working tree)
     - routed, trial: new load enables and the report's list, 179 gates
     - +62.6
     - 0
     - +8.2
     - -
     - -
     - -
     - -
     - ``013-release12.rst``
   * - 22
     - 8666c75 (working tree)
     - routed, trial: threshold recovery
     - +53.3
     - 0
     - +8.2
     - -
     - -
     - -
     - -
     - ``013-release12.rst``
   * - 23
     - 8666c75 (working tree)
     - routed, trial: the builder's own clusters, port skew missed
     - +52.2
     - 0
     - +10.2
     - -
     - -
     - -
     - -
     - ``013-release12.rst``
   * - 24
     - 8666c75 (working tree)
     - routed, trial: port registers moved at the tree, port skew missed
     - +50.5
     - 0
     - +9.6
     - -
     - -
     - -
     - -
     - ``013-release12.rst``
   * - 25
     - 6914fcc (tree 8da6f89)
     - routed, trial: scan_en timed by the flow on release 1.1's RTL
     - +40.5
     - 0
     - +7.6
     - -
     - -
     - 58,304
     - -
     - ``013-release12.rst``
   * - 26
     - 8666c75 (tree 541cf8b)
     - routed, trial of the release
     - +49.9
     - 0
     - +9.6
     - -
     - 0
     - 53,181
     - 8,656
     - ``013-release12.rst``
   * - 27
     - 8666c75 (tree 541cf8b)
     - release 1.2: make signoff from an empty build folder, PASS; --release at 16548c6, PASS
     - +49.9
     - 0
     - +9.6
     - 1
     - 0
     - 53,181
     - 8,656
     - ``013-release12.rst``
   * - 28
     - 8666c75 (tree 541cf8b)
     - run 27's database timed at 701.4 ps (sign-off slack)
     - -90.4
     - -202,426
     - +9.6
     - 1
     - 0
     - 53,181
     - 8,656
     - ``014-grade.rst``
   * - 29
     - 8666c75 (tree e9b0524)
     - routed at 701.4 ps
     - -54.0
     - -2,498
     - -
     - -
     - -
     - 54,829
     - -
     - ``014-grade.rst``
   * - 30
     - 8666c75 (tree e9b0524)
     - routed at 701.4 ps, repair margins 25 and 30 ps
     - -79.6
     - -5,131
     - -0.3
     - 1
     - -
     - 55,861
     - -
     - ``014-grade.rst``
   * - 31
     - 4415c38 (working tree)
     - routed at 701.4 ps, luma port stage
     - -11.5
     - -119
     - +1.5
     - -
     - -
     - 55,699
     - -
     - ``014-grade.rst``
   * - 32
     - 2d315d0 (working tree)
     - routed at 701.4 ps, both port stages (sign-off slack and clocks)
     - +36.5
     - 0
     - -12.8
     - -
     - -
     - 56,204
     - -
     - ``014-grade.rst``
   * - 33
     - 2d315d0 (working tree)
     - routed at 701.4 ps, stream hold margin 25 ps (sign-off slack and clocks)
     - +26.0
     - 0
     - -6.1
     - 2
     - -
     - 56,364
     - -
     - ``014-grade.rst``
   * - 34
     - 2d315d0 (flow of 536e3f5)
     - routed at 701.4 ps, setup margin 25 ps (sign-off slack and clocks, PASS)
     - +24.5
     - 0
     - +2.9
     - 2
     - -
     - 54,109
     - -
     - ``014-grade.rst``
   * - 35
     - 2d315d0 (commit 6a61cd2)
     - release 2.0: make signoff from an empty build folder, PASS at 701.4 and 841.7 ps
     - +24.5 (+147.1 at 841.7)
     - 0
     - +2.9
     - 2
     - 0
     - 54,109
     - 8,883.0
     - ``016-release20.rst``
   * - 36
     - 16b027b + ECO 2 (e77c333)
     - ECO on run 35's routed database, sign-off ``--only logic,timing``
     - +20.3
     - 0
     - +2.7
     - -
     - -
     - 54,133
     - 8,886.1
     - ``017-eco2.rst``
   * - 37
     - 656cefe (ECO 2)
     - ECO with the clock leaves' wires kept, sign-off ``--only`` at both rates
     - +21.4
     - 0
     - +2.9
     - -
     - 0
     - 54,133
     - 8,886.1
     - ``017-eco2.rst``
   * - 38
     - 133d00b (ECO 2)
     - release 2.0 and ECO 2 by ``make signoff`` from an empty build
     - +21.4
     - 0
     - +2.9
     - -
     - 0
     - 54,133
     - 8,886.1
     - ``017-eco2.rst``
   * - 39
     - 133d00b (release 2.0)
     - ``--release`` on ``mvr`` and ``mvr_4k144`` from commit 6222c28, run 38's database
     - +24.5 (+147.1 at 841.7)
     - 0
     - +2.9
     - -
     - 0
     - 54,109
     - 8,883.0
     - ``018-eco2-sweeps.rst``
   * - 40
     - 3587ff4 (ECO 2)
     - whole sign-off of ``mvr_eco2`` and ``mvr_eco2_4k144`` after the bench's sweeps, run 38's database
     - +21.4 (+149.5 at 841.7)
     - 0
     - +2.9
     - -
     - 0
     - 54,133
     - 8,886.1
     - ``018-eco2-sweeps.rst``
   * - 41
     - 3587ff4 (ECO 2)
     - ``--release`` on ``mvr_eco2`` from commit 0681360, run 38's database
     - +149.5 at 841.7
     - 0
     - +2.9
     - -
     - 0
     - 54,133
     - 8,886.1
     - ``018-eco2-sweeps.rst``
   * - 42
     - 342fc61 (ECO 3)
     - whole sign-off of ``mvr_eco3_4k144`` on the ECO database of a rebuilt release 2.0, before the bench patch; all but the record passed
     - +24.5
     - 0
     - +2.9
     - -
     - 0
     - 54,123
     - 8,884.5
     - ``019-eco3.rst``
   * - 43
     - 3827a5f (ECO 3)
     - release 2.0 and ECO 3: make signoff from an empty build folder, PASS on all four configurations
     - +24.5 (+147.1 at 841.7)
     - 0
     - +2.9
     - -
     - 0
     - 54,123
     - 8,884.5
     - ``019-eco3.rst``
   * - 44
     - 3827a5f (ECO 3)
     - ``--release`` on ``mvr_eco3_4k144`` from commit ce2ebf3, run 43's database: PASS, 30 passed
     - +24.5
     - 0
     - +2.9
     - -
     - 0
     - 54,123
     - 8,884.5
     - ``019-eco3.rst``
   * - 45
     - 3827a5f (ECO 3)
     - ``--release`` on ``mvr_eco3`` from commit ce2ebf3, run 43's database: PASS, 30 passed
     - +147.1 at 841.7
     - 0
     - +2.9
     - -
     - 0
     - 54,123
     - 8,884.5
     - ``019-eco3.rst``

The first synthesis and the choice of ``LANES`` are in
``001-first-synthesis.rst``. ``signoff.csv`` holds the figures of the last
full sign-off of each configuration (run 17), which sign-off's record check
compares later runs against; from run 27 on its ``mvr`` rows were release
1.2's, and from run 35 on its ``mvr`` and ``mvr_4k144`` rows are release
2.0's (renewed by run 38), run 38 added the rows of ``mvr_eco2`` and
``mvr_eco2_4k144``, and its ``mvr_eco1`` rows stay those of release 1.1's ECO
configuration, which left main with release 1.2. From run 14 on, the hold
column is the worst hold at FF over both modes, ``scan_en`` included. In
runs 14 to 17 overflow is that of release 1.0's global route, which the
ECO's incremental routing leaves alone. Runs 18 to 26 were judged by
``signoff run --only slack,power`` or by the own checks, and a dash marks a
figure that was not read. The hand-off views and the virus stimulus of a rebuild on 4 cores
are in ``009-virus-and-views.rst``. From run 28 on, timing is at 701.4 ps;
runs 29 and 30 take setup from ``make timing-report`` on the flow's own
netlist and parasitics and hold from the flow's report. Runs 36 to 38 are ECO 2 on run 35's database; their WNS is sign-off's at
701.4 ps, whose port-budget reference register the ECO changed
(``017-eco2.rst``). Runs 39 to 41 are whole sign-off runs on run 38's
build at later commits, with the same databases; run 40 renewed the ECO's
rows of ``signoff.csv`` with equal figures (``018-eco2-sweeps.rst``). Runs
42 on are ECO 3 on release 2.0's database, rebuilt on another machine with
the same figures; run 43 added the rows of ``mvr_eco3`` and
``mvr_eco3_4k144`` to ``signoff.csv`` (``019-eco3.rst``). From run 12 on, the RTL carries the
assertions beside the SRAM clock gates, which leave the netlist unchanged.
