Design review
=============

The plan was reviewed before the RTL was written, by reviewers who had only
the statement of work and the plan and worked concrete cases through it. The
table keeps each fault they showed, what changed in the plan, and the test or
run that covers it. Cases S1 to S3 come from a second reading of the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - The two fetch units wrote one word a cycle each. With the next stream a whole strip behind the previous one, or beats alternating, 128 write cycles blocked the window port and a block took 260 cycles.
     - high
     - Each fetch unit holds the even row and writes it with the odd row in one cycle, so a strip costs 32 port cycles a reference in any alignment (doc/plan.rst, Search window).
     - ``+test=stalls`` (strip behind, alternating beats, gaps) and ``+test=workload`` (``cycles_per_vector`` at most 256)
   * - R2
     - The throughput figure left out the row-start preload: 960 + 240 x 256 cycles is 260 a vector.
     - high
     - The block slot is 252 cycles, and ``cycles_per_vector`` is a whole row's cycles over W at W = 240, preload included.
     - ``+test=workload``, the goal on ``bench_cycles_per_vector``
   * - R3
     - The bicubic pass was counted at 128 cycles, but each position needs 11 filtered rows, so the loop came to 258 cycles, 274 at 8 lanes with a vertical pan.
     - high
     - Positions are grouped by horizontal offset and the vertical filters sweep every vertical offset from one buffer of 12 filtered rows, about 140 cycles.
     - ``+test=workload`` (16 lanes). The 8-lane build is not simulated yet.
   * - R4
     - The six-cycle loop bound was to be checked from the testbench, which cannot see inside the block, and a refill write granted as the left candidate's address reaches the macros would push the read to cycle 7 unseen.
     - high
     - The assertion sits in ``mvr_sequencer``, and refill writes are held off from the registered compare result until the left read is issued.
     - the assertion in ``mvr_sequencer`` in every bench run; it fired on a left read delayed by one cycle (``+test=workload``) and on the hold-off removed (``+test=stalls``). Without the assertion that change shows at no port, since reads take the port ahead of writes
   * - R5
     - Bumps alternating on one 50 um array leave each rail 5 to 7 bumps, 2.8 to 3.9% of drop at the power virus against 2.4%.
     - high
     - Each rail has its own 50 um array, VSS offset by 25 um both ways, and sign-off feeds points spread over each landing pad.
     - static IR in sign-off on the routed database (run ``full1``: 1.70% on VSS, 1.52% on VDD, against 2.4%)
   * - R6
     - The kit's Liberty charges the SRAMs about 3.3 mW each when free-running, so the 2.0 mW figure for the field macros would need a negative adder.
     - medium
     - SRAM clocks are gated on access, and the macro power added at sign-off is the difference from the virus run, or zero where Liberty is already above the figure.
     - power and IR checks of sign-off, with ``power.macro_mw`` taken from the virus run (run ``full1``)
   * - R7
     - The kit's SRAM models OR each write into the old word, so the circular window and the in-place field row read back corrupted data.
     - high
     - The project's own models of both macros overwrite, and every simulation uses them.
     - every bench run against the reference model, on RTL and netlists
   * - R8
     - A two-flop synchronous reset let the ports handshake for two or three edges after ``rst_n`` fell.
     - medium
     - Reset synchronizers assert at once, and their outputs clear the port handshake registers asynchronously.
     - ``+test=resets`` (no handshake after assertion, at every clock phase)
   * - R9
     - A synchronous reset does nothing behind a closed clock gate, so stale flags survived reset and reached ``vec_tvalid``.
     - high
     - Reset forces every clock-gate enable on, and the minimum reset length counts the deepest gated pipeline.
     - the four-state reset check (``make check-reset``) on RTL and netlist, and sign-off's gate-level runs
   * - R10
     - Each block freed only its oldest strip, so after a full row 14 slots stayed held and the next row's preload hung.
     - high
     - The last block of a row releases every slot, and no scoring crosses a row.
     - ``+test=sizes`` (W = 1 with H = 1, W = 240 with H = 3)
   * - R11
     - A write of W in mid-frame took effect at once and mis-framed the rest of the frame.
     - medium
     - The block takes a register set only between frames, before it accepts a ``tuser`` beat, and STATUS shows which set is in use.
     - ``+test=apb``
   * - R12
     - The LFSR start value, power-up contents of the row-above memory and field words beyond W reached the vectors.
     - high
     - The LFSR is reseeded each frame, and every absent neighbour is marked and never read.
     - ``+test=sizes`` (W = 240 then W = 17), gate-level runs from random starts
   * - S1
     - With the previous stream paused 400 cycles in mid-strip, holding refill off until the left candidate's read would wait on a strip that waits on refill, and the block would hang. The last block of a row had no read to end the hold-off.
     - high
     - Refill is held off only while the next block is in the same row, its strips are complete and its independent candidates are read, and the six cycles count from then.
     - ``+test=stalls`` (a source pausing in mid-strip while a block waits)
   * - S2
     - The next frame's preload could take a new register set while the last block of a frame was still being refined, so its ``tlast`` and class used the new size.
     - medium
     - No stream accepts a ``tuser`` beat until the frame's last vector word is formed; the set is then taken once and the streams open.
     - ``+test=apb`` (commit during the last row)
   * - S3
     - After ``rst_n`` alone the three sources could restart on different frames, and nothing in the block could tell.
     - medium
     - The interface requires every source to restart at the first beat of the same frame after ``rst_n``, and the block drops beats before each ``tuser`` beat.
     - ``+test=resets`` (``rst_n`` between the three ``tuser`` beats)

Rules checked after the freeze
------------------------------

Four rules of the plan had no check that could fail on them. Each now has
one, run on the frozen RTL, and none found a fault of the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - R6 rests on each SRAM being clocked only in its access cycles, but a bank clock gate enable stuck on changes no port and survived the mutant runs, so the virus SRAM power and the grid's sizing could be understated unseen.
     - medium
     - An assertion beside the gate in both SRAM wrappers fails when the gate is enabled in a cycle without an access. Synthesis gives the same netlist with it. Sign-off's mutant runs read the RTL without assertions, so the mutant stays listed there.
     - every bench run, ``+test=workload`` and ``+test=virus`` included; a stuck-on copy stops at 629 ns in both
   * - C2
     - After ``rst_n`` alone with no commit pending, the frame that opens with the reset register set was restarted before its first vector, so a wrong reset value of the set in use (a SEED of 0xACE3) passed every run.
     - medium
     - doc/interface.rst (Resets) states the outcome, and the resets run checks every word of row 0 of that 240 by 135 frame, ``tlast`` included.
     - ``+test=resets``
   * - C3
     - STATUS and FRAMES were judged only away from clk-side events and resets, so a crossing that dropped every other status transfer passed.
     - medium
     - doc/interface.rst (Status reads) states what a read shows within the crossing time of an event or a reset, and the bench reads both registers around every frame end and reset and judges each read against it.
     - ``+test=resets``, ``+test=apb``, ``+test=malformed``
   * - C4
     - The statement of work allows 8 lanes, but the sequencer and the bilinear lanes accept only 16, and the 8-lane build was never simulated.
     - low
     - The 8-lane build is not provided (doc/plan.rst, Lane count). Every lane count but 16 stops elaboration with a message.
     - ``make check-lanes``

Power grid change
-----------------

The straps between the bump groups (runs/010) changed the power plan, so the
plan was reviewed again in the same way, from the statement of work and the
plan alone.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - P1
     - The plan said the keep-out costs one bump pair, but its own counts (15 VDD and 12 VSS sites, 13 and 10 bumps) mean two of each rail, and it gave the outer columns as 8 um from the die edge where they are 13.4 um.
     - medium
     - The plan now lists the four bumps lost and the edge distances. A lattice moved 3 um west would keep one more VDD bump, but it moves every bump and feed point, and the drop already meets the aim of 1.8% without it, so the lattice stays.
     - ``make check-floorplan-routed`` (bumps clear of the keep-out), sign-off ir (runs/010)
   * - P2
     - "No point more than about 10 um from an M8 strap of its rail" is false beyond the outer rows: VSS is 18 um from the south edge to its first M8 strap, in the channel where the first grid dropped most.
     - medium
     - The plan now states the 18 um at the south and north edges. One more strap of the other rail inside each edge group (1.1 um from its neighbours) would shorten it; it was left out because run 12 meets the aim (VSS 1.64% at the virus, worst at that edge), and it would move the placement and tree again. It is the next step if the drop must fall further.
     - sign-off ir, ``scripts/ir_hotspots.py`` worst points (runs/010)
   * - P3
     - The M8 VSS strap at y = 83.24 um runs 0.2 um from the keep-out's south edge, and straps cut back to the edge end on it, so PLL metal at the edge would break the 1 um side spacing of M8 and M9.
     - medium
     - No strap enters the keep-out, and sign-off's routing and DRC checks pass. The PLL must keep its metal 1 um inside the keep-out (doc/plan.rst, Power grid, and doc/integration.rst).
     - sign-off routing and drc (runs/010)
   * - P4
     - The claim that the logic beside the keep-out drops less than the die edges was not backed by a run of the new grid, and by distance to the bumps the keep-out's corners are the farthest points of each rail.
     - medium
     - Run 12 measures it: 5.59 mV on VDD and 3.30 mV on VSS in a 10 um band beside the keep-out, against 8.31 and 10.33 mV at the ends of the window channels, because the mesh groups of both rails pass within 2 um of the band. The plan cites those figures.
     - ``scripts/ir_hotspots.py`` keep-out band (runs/010)
   * - P5
     - One ``power.macro_mw`` figure cannot give both 3.5 mW for a window bank and 2.0 mW for a field memory, since the two Liberty views give the same power.
     - low
     - Not a fault of the configuration: it holds one figure for each kind (1.022 and 1.758 mW). The plan now gives both.
     - sign-off power (``macro_power_mw``)
   * - P6
     - The plan said every new strap's vias land on the M7 straps, but the M9 straps run parallel to M7 and join only through M8.
     - low
     - Reworded.
     -

Scan enable timing (ECO 1)
--------------------------

ECO 1 changed how ``scan_en`` is constrained in scan shift and put delay on
the early branches of its tree (doc/plan.rst, Scan enable timing), so that
section was reviewed in the same way, from the statement of work and the
plan alone. Release 1.2 retired the ECO stage, and the layout now closes
``scan_en`` itself, so rows E1 to E5 stand as the record of release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - The plan gave only SS figures and did not say at which corner the rounds close. The 8 ps hold uncertainty stays while every delay shrinks to about half at FF, so a ``pclk`` load left at +10 ps at SS comes to about +1 ps at FF, and below 0 if the delay cells speed up a little more than the clock buffers.
     - high
     - Each round takes the worse of the SS and FF slack of every load and closes at 10 ps at both; the plan now says so and gives the FF insertion delays.
     - sign-off slack hold/shift at SS and FF on the ECO database (runs/012, run 16: +10.8 and +9.5 ps)
   * - E2
     - The four reset hold gates have no clock, so "before its own clock plus the hold time" means nothing at them. When ``scan_en`` falls with a reset asserted, a released clear changes a chain flop's output shortly after the edge, through a clear arc that the timer does not trace by default, and the next flop of the chain can lose its last shift bit.
     - medium
     - The removal check at each of the nine clears times the release, and was among the misses that the ECO mends. The plan and the integration notes require ``rst_n`` and ``presetn`` to stay high while ``scan_en`` changes.
     - sign-off slack removal/shift; a session with the clear arcs enabled on run 16 (worst hold through a clear +98.8 ps at FF, runs/012)
   * - E3
     - The plan assumed both clocks shift from one edge without requiring it. With ``pclk`` 0.3 ns after ``clk`` at the pins and ``scan_en`` changed on the ``clk`` edge, every ``pclk`` load loses 300 ps of hold.
     - medium
     - The plan and the integration notes state the rule: ``scan_en`` changes no earlier than the later of the two edges and no later than 5.5 ns after the earlier one.
     - not run: the tester's timing is checked at the chip level
   * - E4
     - The plan did not say where the new constraint lives. Edited in place, release 1.0's database, which has no delay cells, would fail hold by up to 194 ps when rebuilt and judged.
     - low
     - The ECO has its own file, ``constraints/mvr_shift_eco1.sdc``, and release 1.0's shift constraints are unchanged; the plan says so.
     - ``make signoff`` judges release 1.0 with ``signoff/mvr.toml`` and the ECO with ``signoff/mvr_eco1.toml`` (run 17)
   * - E5
     - The plan left out the ``clk`` insertion delay at FF, the corner of the 150 to 505 ps arrivals and the number of cells.
     - low
     - The plan now gives the FF insertion delays and the corner; the cell count is in the run record.
     - runs/012

Clock gating by register group (release 1.2)
--------------------------------------------

Release 1.2 gates register groups by synthesis and gives some groups of
the RTL a load enable (doc/plan.rst, Clock gating), which changes the
clocking, so the plan's clocking and reset sections were reviewed in the
same way, from the statement of work and the plan alone, before the layout
of the release. The review started from three cases: a gate closed while
its registers' synchronous reset is asserted, a shift and the capture cycle
after it with gates that the functional enable would close, and the enable
path of a gate early in the tree. Worked through, the first two held: the
reset is a term of every enable whose registers have a reset, so the gate
opens for the reset edge, and ``scan_en`` opens every gate through its test
enable in shift, after which the gates follow their functional enables as
the multiplexers did. The faults shown are below. The review read the
plan before run 25, whose two details of the layout's ``scan_en`` repair
(a maximum input delay of 0 in the layout's constraints, and delay cells in
front of the scan multiplexers' selects and the reset hold gates) entered
the plan afterwards and were not reviewed.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - G1
     - Capture after a shift that loaded 0 into a reset synchronizer: when ``scan_en`` falls, the reset hold gates pass the 0, the nine asynchronous clears assert, and their flops change through the clear arc, which the timer leaves out, racing the flops that capture on that edge.
     - medium
     - Not changed by the gating, and a rule rather than logic: the integration notes now require the test program to load 1 into both stages of both reset synchronizers in every pattern, besides holding ``rst_n`` and ``presetn`` high while ``scan_en`` changes.
     - not run: the patterns are made at the chip level
   * - G2
     - A one-domain reset clears ``prev_tready``, ``next_tready``, ``field_tready``, ``vec_tvalid`` or ``pready`` at an arbitrary time in the cycle, so the partner can see the fall inside its setup window.
     - medium
     - No change in this release: the interface specifies that these outputs fall at the reset's assertion (doc/interface.rst, Resets), which is the aim of design review R8, and ``rst_n`` is asynchronous to every clock by the architecture. The integration notes state that a partner samples the fall as an asynchronous event and must be reset with the block or treat the transfer in that cycle as lost.
     - ``+test=resets`` (no handshake after the assertion), unchanged
   * - G3
     - Before the tree every gate's clock pin and its flops share an ideal arrival, so the enable paths look a full period long in synthesis and placement. After the tree they lose the delay from the gate to its flops, and a failing path can then only be resized.
     - medium
     - The flow reads the constraints again after the tree with propagated clocks and repairs with them, and sign-off times every gate's enable at its own clock pin at SS and FF. The repairs aim at 45 ps of setup slack, which also covers the gates.
     - sign-off slack setup and hold in both modes, clock-gating checks included and, in a session on run 27's layout, the worst enable of any gate: setup +111.9 ps at SS, hold +43.7 ps at FF
   * - G4
     - The tree builder's 60 ps bound leaves nothing for 5% OCV under the 80 ps skew limit: two port registers 60 ps apart on unshared branches of about 300 ps come to 87 ps with the derates.
     - medium
     - No change: the bound is on the tree as built, and the skew is measured afterwards. The main-domain spread is measured on the routed database at every corner, and sign-off times the port registers' skew with the derates.
     - ``make check-skew`` and sign-off clocks : run 27, a spread of 78.7, 47.9 and 36.3 ps at SS, TT and FF, and every port register within 16.0 ps of the mean at SS
   * - G5
     - The hold duties in the plan for the groups that gained a load enable are those of release 1.1, whose registers held when the data repeated. Behind a gate they hold only in the cycles without a load: ``read_q`` and the read stages load on every read, about 64% of the workload's cycles, and every read also loads each bank's ``addr_q``.
     - low
     - The plan now says so, and shows that these gates still pay at about a third of shut cycles. The report after the release gives their clocked share.
     - ``make power-report`` on release 1.2's database : run 27, ``read_q`` and the read stages clocked in 64.7% of the workload's cycles, ``addr_q`` in 73.0%, ``wdata_q`` in 8.3%
   * - G6
     - A group under a unit gate could be credited with hold in cycles in which its unit gate is already shut, where its own gate saves nothing.
     - low
     - None needed in the report, which counts hold only in the cycles in which a register is clocked; the plan now says so.
     - the hold-duty report's definition (``scripts/hold_duty.py``)
   * - G7
     - Up to 32 flops behind one ICGx1, against leaf clusters of at most 30 sinks, with no slew figure for the gate's net.
     - low
     - The plan now says that the tree builder adds leaf buffers behind a gate where the clock slew needs them. Clock-pin slew is held by sign-off.
     - sign-off clocks (clock-pin slew) and electrical : run 27, clock-pin slew at most 23.2 ps at TT against 60
   * - G8
     - "Reset forces every clock-gate enable on" contradicted the gates of registers without a reset, which may stay shut in reset.
     - low
     - Reworded: every gate of the RTL, and every gate that synthesis adds for registers with a reset.
     - the equivalence check, which proves every gate's enable against the RTL; ``make check-reset-netlist``

4K144 speed grade (release 2.0)
-------------------------------

The 4K144 grade changes the pipeline at the stream inputs (doc/plan.rst,
4K144 speed grade), so the plan's new section was reviewed in the same way,
from the statement of work and the plan alone, before any RTL change. The
review started from five cases: the left-candidate loop at 701.4 ps with its
SRAM read, the alignment shifters fed by eight macros' read buses, the luma
input paths, a clock-gate enable at a gate early in the tree, and the
crossings' one-period bound. Worked through, these held: the loop's six
register steps and its SRAM read budget, the read buses (unchanged paths,
about 280 signals a channel against the vertical tracks of M3, M5 and M7),
the luma ready rule (at most four beats in the buffer, and the stream stops
on exactly the frame's last beat), the field stream's delayed writes against
its reads, the held-data and reset-input bounds, and the budget table's
arithmetic. The faults shown are below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - K1
     - The layout's constraints bound ``scan_en`` launched on one clock at the other clock's loads by the crossing bound, now 701.4 ps, but its tree with the two delay cells reaches its last load at about 757 ps at SS, 55.6 ps over. Setup repair would then speed the tree up against hold repair, which made ``scan_en`` miss hold after routing once before.
     - high
     - ``constraints/mvr_flow.sdc`` gives ``scan_en`` its own bound of 841.7 ps from the pin at both rates, with the reason beside it. Sign-off holds ``scan_en`` at 0 in ``func`` and bounds it at 5.5 ns in ``shift``.
     - the layout at 701.4 ps and sign-off ``shift`` setup and hold at SS and FF with ``signoff/mvr_4k144.toml``, ``make scan-enable-report``
   * - K2
     - The port rows of the budget took 16 ps for a port register clocked before the mean, which nothing holds once the port-register move is reworked or removed, and left out the OCV of the register's whole clock path. With a register 20 ps early and 15 ps of OCV, the luma budget is 111 ps, not 130, and the field, vector and ready budgets 191, 232 and 81 ps.
     - medium
     - The plan's rows now carry both terms. The bound of 20 ps on the port registers' routed arrivals did not hold: release 2.0 has them within 23.0 ps of their mean at SS (run 35), so the rows now take 23 ps (luma 108 ps, field 188, vector 229, ready 78 at 701.4 ps) and 23 ps is the bound for later layouts. Every port path met at sign-off on run 35. The port stage keeps the luma path to about three cells.
     - sign-off port budgets and port-register skew at SS on the 701.4 ps database
   * - K3
     - The unit gate's enable budget took 230 ps for the gate's early clock, where run 29 gives 233 ps for the bicubic gate, and left out about 10 ps of OCV on the launching register's 233 ps of clock path past the branch point: 263 ps, not 276.
     - low
     - Corrected in the plan, from the earliest main-clock unit gate of run 29.
     - sign-off clock-gating setup at SS on the 701.4 ps database
   * - K4
     - The loop table's cycle t+4 showed the macro's clock-to-output, which starts the t+5 path, and not the paths that end at the macro's clock: the address registers to its address pins and ``ce_q`` to the SRAM clock gate's enable.
     - low
     - The row now names those paths with their run 30 slacks, and t+3 names the access registers.
     - timing report at SS on the 701.4 ps database (SRAM writes and clock-gate enables); the bound assertion in ``mvr_sequencer``
   * - K5
     - The row budget 240 x 252 + 960 = 61,440 has no spare cycle, and the port stage adds one cycle to the preload: 61,441 if every block used its whole slot.
     - low
     - The plan now counts the worst block at about 224 cycles, which gives about 228 a vector with the preload, and expects the workload to stay at 205 or 206.
     - ``+test=workload`` ``cycles_per_vector``, the goal of at most 256 on both configurations

ECO 2, temporal candidates off (release 2.1)
--------------------------------------------

The plan's section on ECO 2 was reviewed from the statement of work, the
plan and doc/interface.rst alone, before the RTL patch and the layout
script were run. The review started from six cases: a commit pending across
``rst_n`` alone, ``presetn`` alone in mid-frame with ``temporal_off`` in use,
the held set taken while the new bit changes, the first frame after the bit
is cleared, a block row whose ``T(0,1)`` lies outside the field, and the
scan stitching of the new flops on both clocks. Worked through, ``presetn``
alone, the held set at the boundary, the first frame after the bit is
cleared and the last block row held, as did the cell estimate, the crossing
of the new held bit and the claim that indices, draws and schedule do not
change. The faults it showed:

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E2-1
     - A commit of ``temporal_off`` = 1 pending across ``rst_n`` alone in mid-row. If the window groups kept their words and only shifted at a block start, a word of the abandoned frame would become ``T(0,0)`` of block (0, 0).
     - high
     - No fault in the design: at the first block of a row every position of every window group loads zero, so no word of an earlier frame reaches a set. The plan said "shift"; it now states what each group loads at a start.
     - ``+test=control_resets`` (``rst_n`` alone with a pending commit that flips the bit, the next frame checked word for word), ``make eco2-check-reset``
   * - E2-2
     - Clearing the refusal at 0x030 for every load assumes that each write enable and read bit decodes the full address. A netlist that decodes UNRELIABLE without ``paddr[5]`` would write it on a write to 0x030.
     - medium
     - Kept: release 2.0's netlist decodes every load from the full address, which the equivalence check of the ECO database against the synthesis of the patched RTL proves for every register and output.
     - sign-off ``equiv`` and ``rtl`` on the ECO database; ``+test=control`` (random writes to 0x030 leave every other register unchanged)
   * - E2-3
     - ``control_reg`` clocked from the nearest ``pclk`` leaf could land behind a register group's gate, which opens only on that group's write, so a write to CONTROL would be lost.
     - high
     - ``control_reg`` takes the clock of its chain anchor, which is chosen among the flops on the leaf of IRQ_ENABLE, where ``pclk`` arrives ungated (``clknet_leaf_4_pclk``). The plan states the rule for all three flops.
     - the equivalence check (gates proved as enables), ``+test=control``
   * - E2-4
     - The plan's row "data of ``held[93]`` and of ``in_use[93]`` with ``rst_n``" read as a reset of ``held[93]``, which would take a pending set with ``temporal_off`` 0 and the other fields new.
     - medium
     - ``held[93]`` has no reset, like the rest of the held set; only ``in_use[93]`` clears on ``rst_n``. The row is reworded.
     - ``+test=control_resets`` (each reset alone with a commit pending, and ``presetn`` at each ``clk`` cycle across the take of a commit that changes the bit and the other fields), the equivalence check
   * - E2-5
     - No run writes CONTROL or scores a frame with the bit set.
     - medium
     - The bench patch adds ``+test=temporal``, ``+test=control``, ``+test=control_resets`` and ``+test=throughput_temporal_off``; each fails on release 2.0's RTL.
     - those runs in sign-off's bench on the ECO's configurations
   * - E2-6
     - Placed at the centre of its pins, ``in_use[93]`` would sit 30 to 45 um from its clock leaf and load it with 4 to 7 fF.
     - low
     - Each new flop goes beside the chain flop it follows, on that flop's leaf; the output net makes the long run to the candidate generator.
     - sign-off ``clocks``, ``make eco2-check-skew``, ``make eco2-check-scan``
   * - E2-7
     - A flop is 25 sites wide, so "gaps of a few sites" do not show that no start cell moves.
     - low
     - The plan now rests on the legalizer's search with every start cell locked; the run record gives each cell's distance from its target.
     - sign-off ``frozen`` (``cells_moved`` 0)
   * - E2-8
     - Chain 16 gains two inverting flops, so its parity does not change, against the plan's text.
     - low
     - Corrected: the ``clk`` chain that gains one flop changes parity, chain 16 keeps it.
     - ``make eco2-check-scan`` through all 17 chains (263 and 750 flops)
   * - E2-9
     - The plan did not say what the ``[frozen]`` table keeps or that the three flops are new clock sinks.
     - low
     - The ECO's configurations keep ports, pins, pin order, outline, placement and clock tree, with the three flops as the tree's only allowed change.
     - sign-off ``frozen`` at both rates
