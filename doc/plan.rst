Barite-MVR design plan
======================

Barite-MVR refines motion vectors for the frame-rate converter of a 4K120 TV
SoC. It works on the half-resolution luma plane (1920 by 1080, 8 bits) and
gives one vector for every 8x8 block of the interpolated plane, 240 by 135
blocks a frame. A candidate vector ``v`` is scored by matching the previous
frame displaced by ``-v/2`` against the next frame displaced by ``+v/2``. The
block is one flat ASAP7 layout at 1.188 GHz with about 50,000 cells and twelve
SRAM macros. doc/interface.rst defines what is seen at the ports. This page
explains how the block is built and why its sizes are what they are.

Data flow
---------

Each luma stream fills a search window of 16 strip slots by 64 rows, held in
four ``fakeram_256x64`` macros. For each block the candidate generator builds
24 vectors from the neighbours in the current and previous fields. The
sequencer reads both windows for each candidate, five reads a candidate, and
the bilinear lanes turn each read into 16 interpolated samples per reference
and accumulate the SAD. The select unit adds the penalties and picks the
bilinear winner. The sequencer then copies a 12 by 12 patch around the winner
from each window into the patch buffer, releases the oldest strip, and starts
the bicubic lanes, which score 16 quarter-sample positions around the winner
from the patch alone. The best of these is the block's vector. It goes out on
the vector stream, into the current-field row memory, and back to the
candidate generator as the next block's left neighbour.

.. list-table:: Units
   :header-rows: 1

   * - Instance
     - Module
     - Function
     - Cells (estimate)
   * - ``u_fetch_prev``, ``u_fetch_next``
     - ``mvr_window_fetch``
     - skid buffer, strip and row tracking, even and odd row pair writes
     - 2 x 1,000
   * - ``u_win_prev``, ``u_win_next``
     - ``mvr_window_read``
     - four window banks, address registers at the macros, read registers, alignment shifter
     - 2 x 2,500
   * - ``u_bilinear``
     - ``mvr_bilinear``
     - row reuse, bilinear interpolation of both references, absolute differences, adder tree, SAD per candidate
     - 12,000
   * - ``u_patch``
     - ``mvr_patch``
     - 12 by 12 pixels of each reference around the bilinear winner
     - 6,000
   * - ``u_bicubic``
     - ``mvr_bicubic``
     - horizontal filter into a 12-row buffer, vertical filter, SAD per position
     - 19,000
   * - ``u_cand``
     - ``mvr_candidates``
     - field input, four field memories, update generator, candidate set, penalties, clamp
     - 4,000
   * - ``u_seq``
     - ``mvr_sequencer``
     - frame and block schedule, window port arbitration, read commands, the recursive loop
     - 1,500
   * - ``u_select``
     - ``mvr_select``
     - bilinear and bicubic minimum, occlusion class, output stream
     - 1,500
   * - ``u_regs``
     - ``mvr_apb_regs``
     - APB registers on ``pclk``, set and status crossings, interrupt
     - 2,000
   * - ``u_rst_clk``, ``u_rst_pclk``
     - ``mvr_reset_sync``
     - reset synchronizers
     -

Wrappers keep every cell of a kind in one place: ``mvr_sram_256x64`` and
``mvr_sram_256x32`` (macro, its address and data registers, its clock gate),
``mvr_clock_gate`` (ICGx1 with the test enable on ``scan_en``),
``mvr_sync`` (two-flop synchronizer) and ``mvr_reset_sync``.

Lane count
~~~~~~~~~~

The block is built at 16 lanes only. The statement of work lets the lane
count fall to 8 with 12 candidates and 8 bicubic positions, but the first
synthesis at 16 lanes met the cell budget (runs/001), so the 8-lane build
was never finished and is not provided. The sequencer and the bilinear
lanes stop elaboration with a message for any ``LANES`` other than 16, and
``make check-lanes`` shows that 8, 12 and 24 are refused and 16 is not.
The 8-lane candidate set and positions in doc/interface.rst describe that
reduced build for reference only.

Search window
-------------

A window bank is chosen by row parity and strip-slot parity,
``bank = 2 * row[0] + slot[0]``, at address ``{row[5:1], slot[3:1]}``. Within
a block row the strips are numbered ``k = 0`` to ``W+13`` (strip ``-7`` is
``k = 0``) and strip ``k`` lives in slot ``k mod 16``. While block ``x`` is
scored the slots hold strips ``k = x`` to ``x+14``, and the sixteenth slot
takes strip ``x+15`` for the next block. The fetch unit may start strip ``k``
once ``k < 16 + releases``, where ``releases`` counts the strips released in
this row. A block releases its oldest strip after its patch load. The last
block of a row releases every slot, and only then does the fetch unit start
the next row, so no slot ever holds two rows.

Each fetch unit holds the even row of a strip and writes it with the odd row
in one cycle, to banks ``{0, p}`` and ``{1, p}`` at the same address. A strip
therefore costs 32 port cycles a reference, whatever the alignment of the two
streams (design review R1).

A read takes one even and one odd row of two neighbouring strips from all
four banks. The alignment shifter turns the 16 pixels of each row into the
nine pixels starting at the read's column offset.

Clamp
-----

The clamp (doc/interface.rst, Clamp) follows from the window. For the next
reference a candidate's integer displacement is ``floor(vx / 4)``, so the
nine bilinear columns start at ``56 + floor(vx / 4)`` and must stay in strips
0 to 14. The patch of the refinement starts one column left of the lowest
bicubic position, ``56 + floor((vx - 1) / 4) - 1`` for the next reference and
``56 + floor((-vx - 2) / 4) - 1`` for the previous one, and must leave room
for three strips. Both hold for ``vx`` in -196..196. Rows give ``vy`` in
-104..104 in the same way, with the patch's 12 rows inside the 64.

Schedule
--------

A row of W = 240 blocks must finish in 61,440 cycles, preload included. The
preload of 15 strips is 960 beats a stream and takes at least 960 cycles, so
we budget each block at 252 cycles: 240 x 252 + 960 = 61,440 (design review
R2).

.. list-table:: Window port cycles a block, 16 lanes
   :header-rows: 1

   * - Use
     - Cycles
   * - 24 bilinear candidates, 5 reads each
     - 120
   * - patch load, 6 row pairs by 2 strip pairs
     - 12
   * - refill, 32 writes a reference, worst case with the streams out of step
     - 64
   * - total
     - 196

The bicubic lanes work only from the patch, so the window port serves the
next block while they run. They take the 16 positions in four groups by
horizontal offset. For each group the horizontal filters produce one filtered
row a cycle into a buffer of 12 rows, and the vertical filters start on the
fourth row and produce one output row of eight samples a cycle for each of the
four vertical offsets: about 4 x (3 + 32) = 140 cycles (design review R3).

The recursive loop runs from block n's final compare through block n+1's
dependent candidates, its bilinear winner, its patch load and its bicubic
pass to its own final compare.

.. list-table:: Recursive loop, 16 lanes
   :header-rows: 1

   * - Step
     - Cycles
   * - final compare to first left-candidate read data registered
     - 6
   * - four dependent candidates, 5 reads each
     - 20
   * - bilinear pipeline and winner
     - 10
   * - patch load and its read latency
     - 16
   * - bicubic pass and its pipeline
     - 146
   * - final compare
     - 2
   * - total
     - 200

The next block's 20 independent candidates (100 port cycles) and up to 64
refill cycles share the 146 cycles of the bicubic pass. When they overrun it,
the left read waits for them, so the loop grows to at most about 224 cycles,
still inside the 252-cycle slot.

Recursive loop timing
~~~~~~~~~~~~~~~~~~~~~

The six cycles from the final compare to the first read of the left
candidate are:

1. cycle t: the select unit's final result register holds block n's vector
   (``final_valid``);
2. t+1: the candidate unit's dependent registers hold ``L`` and its three
   updates, clamped;
3. t+2: the sequencer's read command register holds the first read of ``L``;
4. t+3: the bank address registers at the macros hold its addresses;
5. t+4: the macros return the data;
6. t+5: the read registers hold it.

The left read can only be issued when block n+1 is in the same row as block
n, its candidate set has been taken, its strips are complete and all its
independent candidates have been read. The sequencer holds refill writes off
from t+1 until the left read is issued, and only while those conditions hold,
so a late strip cannot deadlock the loop. If they do not hold at t, the six
cycles count from the first cycle in which they do. An assertion in
``mvr_sequencer`` checks the bound in every testbench run.

Frames
~~~~~~

The sequencer is idle between frames. It asks the register unit to take a
pending set, waits for the answer, and then opens the frame: the fetch units,
the candidate unit and the select unit all get ``frame_open``. The frame ends
when the select unit has formed the word of block (W-1, H-1). Until then no
stream can start a new frame, so the last block of a frame is always scored
with the set that its frame started with.

Internal interfaces
-------------------

All units run on ``clk`` except the APB half of ``u_regs``. ``rst_n`` below
is the synchronized reset of the unit's domain. It acts synchronously on
control registers and asynchronously only on the port handshake registers.
Data registers have no reset. Every clock gate of the RTL is forced open
while ``rst_n`` is low, and the gates that synthesis adds are open in reset
wherever their registers have a reset (Clock gating). Vectors are ``vx`` (9
bits) and ``vy`` (8 bits), signed, as in the vector word.

Read tag
~~~~~~~~

Each read carries an 18-bit tag through the window read pipeline.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 17
     - kind: 0 bilinear, 1 patch
   * - 16:13
     - step: read number within the candidate (0 to 4) or the patch (0 to 11)
   * - 12:8
     - candidate index (bilinear reads)
   * - 7:6, 5:4
     - ``fx``, ``fy`` of the previous reference
   * - 3:2, 1:0
     - ``fx``, ``fy`` of the next reference

The five reads of a candidate and the twelve reads of a patch are issued in
consecutive cycles. Refill writes only come between them.

mvr_window_fetch
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``s_tdata``, ``s_tvalid``, ``s_tlast``, ``s_tuser``, ``s_tready``
     - in, in, in, in, out
     - 64, 1, 1, 1, 1
     - luma stream (``s_tready`` registered)
   * - ``cfg_width``, ``cfg_height``
     - in
     - 8, 8
     - set in use
   * - ``frame_open``
     - in
     - 1
     - pulse, the stream may take its ``tuser`` beat
   * - ``strip_release``, ``row_release``
     - in
     - 1, 1
     - pulses from the sequencer
   * - ``wr_req``, ``wr_slot``, ``wr_pair``, ``wr_even``, ``wr_odd``
     - out
     - 1, 4, 5, 64, 64
     - registered write request of rows ``2 wr_pair`` and ``2 wr_pair + 1``
   * - ``wr_grant``
     - in
     - 1
     - the write happens in this cycle
   * - ``fetch_row``, ``strips_done``
     - out
     - 8, 8
     - block row being fetched, and its strips fully written
   * - ``frame_done``
     - out
     - 1
     - every strip of the frame is written, until the next ``frame_open``
   * - ``err_tlast``, ``err_tuser``, ``err_drop``
     - out
     - 1, 1, 1
     - one-cycle event pulses

mvr_window_read
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``wr_en``, ``wr_slot``, ``wr_pair``, ``wr_even``, ``wr_odd``
     - in
     - 1, 4, 5, 64, 64
     - granted write
   * - ``rd_en``, ``rd_row``, ``rd_slot``, ``rd_shift``, ``rd_tag``
     - in
     - 1, 6, 4, 3, 18
     - read command, rows ``rd_row`` and ``rd_row + 1``, strips in slots ``rd_slot`` and ``rd_slot + 1`` (mod 16)
   * - ``out_valid``, ``out_tag``, ``out_top``, ``out_bot``
     - out
     - 1, 18, 72, 72
     - nine pixels of each row from column ``rd_shift`` of the first strip, pixel k in bits ``8k+7:8k``

``out_valid`` is high exactly four cycles after ``rd_en``. ``wr_en`` and
``rd_en`` are never high together.

mvr_bilinear
~~~~~~~~~~~~

Inputs are both window read outputs. Reads of kind patch are ignored. Step 0
gives output row 0 from the top and bottom rows. Steps 1 to 3 give rows
``2s-1`` (the kept bottom row of the step before with this top row) and
``2s``. Step 4 gives row 7 only. Output: ``sad_valid``, ``sad_index`` (5),
``sad_value`` (14), one result per candidate in read order, a fixed number of
cycles after its step 4.

mvr_patch
~~~~~~~~~

Inputs are both window read outputs of kind patch. Step ``s`` covers patch
rows ``2 floor(s/2)`` and ``+1``. An even step fills patch columns 0 to 7 from
pixels 0 to 7, an odd step columns 8 to 11 from pixels 0 to 3. Outputs are
``patch_prev`` and ``patch_next`` (1,152 bits each, pixel at column c and row
r in bits ``8(12r+c)+7 : 8(12r+c)``) and ``patch_done``, a pulse once step 11
is stored.

For a reference whose winner displacement is ``d`` (``+w`` next, ``-w``
previous), the patch starts at window column ``56 + floor(dmin_x / 4) - 1``
and row ``28 + floor(dmin_y / 4) - 1``, where ``dmin`` is ``w - 1`` for the
next reference and ``-w - 2`` for the previous one. The sequencer reads
from there and the bicubic unit indexes from there.

mvr_bicubic
~~~~~~~~~~~

Inputs: ``start`` (pulse), ``win_vx``, ``win_vy`` (the bilinear winner),
``patch_prev``, ``patch_next``. Outputs: ``res_valid``, ``res_index`` (4),
``res_sad`` (14), one result per position in order 0 to LANES-1, and
``busy``. The patch must not change while ``busy`` is high.

mvr_candidates
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``cfg_width``, ``cfg_height``, ``cfg_pen_zero``, ``cfg_pen_spatial``, ``cfg_pen_temporal``, ``cfg_pen_update``, ``cfg_occ_penalty``, ``cfg_seed``
     - in
     - 8 each, ``cfg_seed`` 16
     - set in use
   * - ``frame_open``
     - in
     - 1
     - pulse: reseed, block position to (0, 0), field stream may take its ``tuser`` word
   * - ``s_tdata``, ``s_tvalid``, ``s_tlast``, ``s_tuser``, ``s_tready``
     - in, in, in, in, out
     - 32, 1, 1, 1, 1
     - field stream
   * - ``err_tlast``, ``err_tuser``, ``err_drop``
     - out
     - 1, 1, 1
     - event pulses
   * - ``set_valid``, ``set_take``
     - out, in
     - 1, 1
     - the independent candidates of the next block in raster order are ready, and are taken
   * - ``set_vx``, ``set_vy``, ``set_pen``
     - out
     - 20 x 9, 20 x 8, 20 x 9
     - candidates 0 to 19, clamped, with penalties, valid with ``set_valid``
   * - ``final_valid``, ``final_word``
     - in
     - 1, 32
     - the output word of the block just refined
   * - ``dep_valid``, ``dep_vx``, ``dep_vy``, ``dep_pen``
     - out
     - 1, 4 x 9, 4 x 8, 4 x 9
     - candidates 20 to 23 of the block last taken

For a block with x > 0, ``dep_valid`` rises in the cycle after
``final_valid`` for block x-1 (or after ``set_take``, whichever is later).
For x = 0 it rises after ``set_take``. A set is valid only when the field rows
it reads are complete. ``final_word`` is also written into the current-field
row memory at address x.

mvr_select
~~~~~~~~~~

Inputs: the bilinear results, ``pen_table`` (24 x 9 bits from the sequencer,
stable while a block is scored), the bicubic results, ``win_vx`` and
``win_vy`` of the block being refined, ``cfg_width``, ``cfg_height``,
``cfg_occ_threshold``, ``cfg_unreliable``, ``frame_open`` and the output
stream. Outputs: ``bl_valid`` and ``bl_index`` (the bilinear winner, after
the last candidate's result), ``final_valid`` and ``final_word`` (a register,
one pulse a block), ``frame_end`` (pulse when the word of block (W-1, H-1) is
formed), ``out_space`` (the output queue can take one more word) and the
vector stream.

mvr_apb_regs
~~~~~~~~~~~~

The APB side holds the programmed registers and a held set. A commit copies
the programmed set into the held set and raises a request level that crosses
to ``clk`` through ``mvr_sync``. On the ``clk`` side, ``boundary`` (a pulse
from the sequencer) takes the held set into the set in use if the request is
seen, toggles STATUS.set and raises the acknowledge, and ``boundary_done``
answers one or two cycles later in either case. Status goes back to
``pclk`` by the same four-phase handshake with held data.

Clocks and resets
-----------------

``clk`` (841.7 ps) and ``pclk`` (10 ns) are asynchronous. The set and status
crossings are four-phase handshakes, with the data held stable from before
the request until after the acknowledge, so only the request and acknowledge
levels pass through synchronizers. A one-sided reset can only delay, repeat
or drop a transfer, never mix its bits (doc/interface.rst, Resets).

``mvr_reset_sync`` asserts its output at once and releases it after two
edges of its clock. The output clears the handshake registers of the ports
(``prev_tready``, ``next_tready``, ``field_tready``, ``vec_tvalid``,
``pready``) asynchronously, so nothing is accepted once a reset is asserted
(design review R8). Every other control register is a plain flip-flop with a
synchronous reset, which maps to a scan flop. Reset forces every clock gate
of the RTL open, and every gate that synthesis adds for registers with a
reset, so those registers see the reset edges (design review R9, G8). The
minimum lengths in doc/interface.rst cover the synchronizer (2 cycles), the
gate enables, and a margin.

Clock gating
------------

Clocks are gated at two levels. The RTL instantiates 22 unit gates through
``mvr_clock_gate``: the bilinear lanes, the bicubic lanes, the patch buffer,
seven groups of APB registers and each SRAM. Each is open while its unit
works and is forced open in reset. Inside and beside them, synthesis turns
the load enable of each chosen register group into a kit clock gate
(ICGx1), so that a group that holds its value is not clocked at all. The kit
has no flip-flop with an enable, so without such a gate a register with an
enable is a flip-flop and a multiplexer that loads its own output in every
cycle in which its unit gate is open.

A gate pays where its group holds for most cycles and is wide enough. A
gate costs its own clock pin (2.06 fF against 0.45 fF for a scan flop) and
about 0.75 fJ of internal energy in every open cycle, and it saves about
1.06 fJ for each of its flops in every cycle in which it is shut. At 50%
hold duty a gate pays from three bits in energy alone, but every gate is
also a branch that the tree builder must balance. We therefore gate a group
when it holds in at least half of the workload's cycles and has at least 8
bits, as the hold-duty report of release 1.1 shows it (``make gate-list``
writes ``flow/gated_registers.txt``, which synthesis reads). The report
counts a register's hold only in the cycles in which it is clocked, so a
group under a unit gate is not credited with the cycles in which the unit
gate is already shut (design review G6). Synthesis puts at most 32 bits
behind one gate. The gate sits beside its flops and drives them directly
or through the few leaf buffers that the tree builder adds for the clock
slew.

The list holds 91 groups of 5,703 bits. Synthesis gates 60 of them, 5,034
bits, with 179 gates, so the block has 201 clock gates with the RTL's 22.
The smallest group gated has 8 bits (for example the address register of
each SRAM wrapper). The other 31 groups keep their multiplexers, because
synthesis finds their enable late or untimed, for example where it comes
from an input port (the skid buffers ``entry_q``, the field memories' write
data) or crosses from ``pclk`` (``u_regs``).

Release 1.1's RTL gave some wide groups no load enable although they hold
in most cycles, so synthesis could not see when they hold. These now load
only when their value is used:

.. list-table::
   :header-rows: 1

   * - Registers
     - Bits
     - Hold duty, release 1.1
     - Loads only
   * - ``wdata_q`` of every SRAM wrapper
     - 8 x 64, 4 x 32
     - 93% (window), 99.9% (field)
     - on a write (``ce`` and ``we``)
   * - ``addr_q`` and ``we_q`` of every SRAM wrapper
     - 12 x 9
     - 69% (window), 99.8% (field)
     - on an access (``ce``)
   * - ``read_q`` of both window reads
     - 2 x 256
     - 68%
     - in the cycle in which read data leaves the macros (``valid_q[1]``)
   * - ``tag_q``, ``align_q``, ``out_tag``, ``out_top``, ``out_bot``
     - 2 x 231
     - 66 to 94%
     - when their stage holds a read

The hold duties in the table are those of release 1.1, whose registers
loaded in every cycle and held their value when the data repeated. A gate
can only save the cycles without a load: 132 window reads in a slot of 205
cycles load ``read_q`` and the read stages in 64.7% of the workload's
cycles, and every read also loads each bank's ``addr_q`` (73.0%), so those
gates are shut in only about a third of the cycles (design review G5, run
27). They still pay, because a gate of 9 or more bits pays from about 15%
of shut cycles. The write data registers are clocked in 8.3% of the
cycles.

A macro samples its address and data only in its own access cycles, since
its clock is gated on ``ce_q``, and every reader of the window read path
takes ``out_top``, ``out_bot`` and ``out_tag`` only with ``out_valid``. The
bilinear lanes do register them in the cycles after a read too, but their
kept row is zeroed at the first read of a candidate and reads of one
candidate come back to back (the assertion in ``mvr_bilinear``), so no
value from a cycle without a read reaches a sum. Nothing at the ports
changes.

The bicubic pipeline registers ``h3_parts`` and ``v3_parts`` hold in 51 to
55% of the workload's cycles (46 to 50% at the virus), at the edge of the
rule, and have no stage valid of their own, so they stay ungated.

A gate's enable is the load condition of its group as synthesis derives it
from the RTL. For a group with a synchronous reset the reset is one of its
terms, so the gate is open in reset and the group sees the reset edge, as
the unit gates do (design review R9). A group without a reset holds data
only, and its gate may stay shut through reset. The equivalence check
proves every gate against the RTL with the synthesis's hints.

Synthesis ties each new gate's test enable low, and the scan swap after the
floorplan moves it onto ``scan_en``, as the unit gates have it in the RTL.
In shift every gate is then open and every flip-flop shifts. In the capture
cycle after a shift the gates follow their functional enables, as the
registers would without gates.

The placer puts each gate beside its flops, because the gate's output net
joins them. The enable path is timed at the gate's own clock pin by the
kit's clock-gating setup and hold, so it has the period less the delay from
the gate's clock pin to its flops' clock pins. A gate early in the tree
therefore has the least time. The tree builder balances the gated branches
against the free ones within its skew bound.

Scan
----

Full scan with 16 chains on ``clk`` and one on ``pclk``, balanced, stitched
by location after a first placement. No chain ends on a synchronizer's first
stage. The kit has no scan flop with an asynchronous clear, so the nine
asynchronously cleared flip-flops (the port handshakes and the reset
synchronizers) join the chains through a multiplexer in front of their data
input, which ``scan_en`` switches to the scan input. In shift mode both clocks run at
10 ns and ``scan_en`` is 1, which also opens every clock gate through its
test enable.

Scan enable timing
~~~~~~~~~~~~~~~~~~

The tester may change ``scan_en`` right on a clock edge at the block's pins,
so scan shift times it from each clock's edge at its port (no reference
register): 0 at least, and 5.5 ns at most, which is half the shift period
plus a 500 ps allowance for the insertion delay of either clock. Both sides
are tighter than a port budget counted from the registers' mean clock
arrival (0 to 5 ns), because the mean insertion delay is about 100 to
340 ps (``pclk`` at FF to ``clk`` at SS).

``scan_en`` is timed against ``clk`` and ``pclk`` at every load: the scan
enable of the scan flops, the selects of the nine scan multiplexers, the
test enable of every clock gate, and the four gates that hold the
synchronized resets inactive. Both input delays count from time 0 of a
10 ns clock, so a change launched on one clock and timed at the other's
loads gives the same check as on its own clock. The crossing bounds of the
functional handshakes therefore start at the registers, and every path from
``scan_en`` keeps its full setup and hold checks. This holds when the tester
shifts both clocks from one edge. Where their edges are apart at the pins,
``scan_en`` must change no earlier than the later edge and no later than
5.5 ns after the earlier one (doc/integration.rst, Scan).

When ``scan_en`` falls with a reset asserted, the reset hold gates release
the clears of the nine asynchronously cleared flops. The removal check at
each clear times that release. The output of a cleared flop then changes
and can reach the next flop of its chain, a path through the flop's clear
arc that the timer leaves out unless told. The test program must therefore
hold ``rst_n`` and ``presetn`` high while ``scan_en`` changes.

The layout closes this timing itself. Left alone, the ``scan_en`` tree
reaches many loads before their own clock plus the hold time. Release 1.0's
database, whose flow held ``scan_en`` to the mean clock arrival, missed hold
under these constraints at 10,286 loads at SS (worst -158 ps) and 4,111 at
FF (worst -70 ps). The layout's constraints
(``constraints/mvr_flow.sdc``) therefore time ``scan_en`` the same way, from
each clock's edge at its pin with a minimum of 0, and hold repair after the
clock tree and after global routing adds delay in front of the early loads.
Repair sees the slow and the fast corner together and pads each load to the
worse of the two, with the flow's hold margin of 10 ps.

Two details of the layout matter here. First, the
layout runs at the functional period, so the maximum input delay there is
0 rather than 5.5 ns. The crossing bounds also take ``scan_en`` launched on
one clock at the other's loads, which holds every load to 841.7 ps after the
pin without the capture latency. The tree with its hold cells needs most of
that (its latest load is 757 ps after the pin at SS), and a trial with a
200 ps maximum had setup repair speed the tree up against hold repair, so
that hold still missed after routing by 4.2 ps at SS. Second, the scan
multiplexers and the reset hold gates pass ``scan_en`` on into the D pins of
the port handshakes and the synchronous resets of the control registers,
which also end functional paths such as the luma inputs. Padding there
would lengthen those paths, so after the clock tree the flow puts two HB4
delay cells (about 170 ps at SS and 85 ps at FF) in front of each group of
these 22 pins before repair runs, and repair leaves those cells alone.
Nothing is added on a clock net.

Floorplan
---------

The die is sized from the synthesized netlist. Its cells take 8,291 um2 when
every flip-flop is counted at the size of its scan twin, and the twelve
macros take 7,022 um2 (eight 16.72 by 42 um window banks and four 8.36 by
42 um field memories). At 54% utilization over the core less the keep-out
they need 28,357 um2 there. The keep-out is a tenth of the die, and the core
sits 1.08 um inside the die edge, so the die needs about 32,300 um2. At
1.6:1 on a 1.08 um grid the nearest outline is 226.80 by 141.48 um
(32,088 um2, 1.603:1). The PLL
keep-out is a 57.24 um square at the northeast corner (10.2% of the die),
which leaves 28,143 um2 of core and a starting utilization of 54.4%
(56.8% after placement, the clock tree and repair, in run 11 of runs/).

The data flows from west to east. The luma and field inputs enter on the
west edge, the window fetch units sit between the two window rows at that
edge, and the vectors leave on the east edge below the keep-out. APB, scan,
the clocks and the resets enter on the south edge, the clocks near its
centre.

.. list-table::
   :header-rows: 1

   * - Macros
     - Place
     - Arrangement
   * - ``u_win_prev`` banks 0 to 3
     - south edge, from the west corner
     - two facing pairs (MY, R0), a 10 um pin channel inside each pair, 1.08 um between the pairs
   * - ``u_win_next`` banks 0 to 3
     - north edge, from the west corner
     - as the prev row
   * - ``u_cand`` field 0 to 2 and the row above
     - north edge, east of the next row
     - two facing pairs as above

Each row of window banks is 88 um long. The 57 um between the two rows holds
the read registers, the alignment shifters and the bilinear lanes, next to
both rows' pins. The placer puts the patch unit beside the bilinear lanes,
the bicubic lanes in the southeast, the candidate generator and the sequencer
below the field memories, and select with the output registers just below
the keep-out, next to the vector pins. The macros' pins are all on
their left edge on M4, so only R0, MY, MX and R180 keep them horizontal, and
a mirrored partner puts the pins of both macros of a pair into one channel.
Macros that stand back to back keep a 1.08 um gap, because abutting macros
break M4 spacing along their edges.

Signals route on M2 to M7. M8 and M9 carry only the power mesh. The PLL
sits in the keep-out, so besides cells, straps and bumps it is also closed
to routing: every routing layer has an obstruction over it.

Power grid
----------

The power virus sizes the grid. Static drop scales with current, so the
limit of 3% per rail at 1.25 times the virus power is 2.4% at the virus
itself, 15 mV of the slow corner's 0.63 V.

Each rail has its own bump array on a 50 um pitch, the VSS array offset from
the VDD array by 25 um in both directions. The two arrays together form a
lattice of half the pitch, centred on the die: VDD where both lattice
indexes are even and VSS where both are odd. The outer rows lie 8.24 um from
the south and north edges, just over half a 16 um landing pad, and the outer
columns 13.4 um from the west and east edges. On the 1.6:1 die that gives
15 VDD and 12 VSS sites. No pad may touch the keep-out, which removes two
VDD bumps, at (163.4, 108.24) and (213.4, 108.24) um, and two VSS bumps, at
(188.4, 83.24) and (188.4, 133.24) um, and leaves 13 VDD and 10 VSS.

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes
     - Purpose
   * - M1, M2
     - rails on every row, 0.54 um pitch
     - cell supply
   * - M5
     - straps 0.12 um wide, 5.4 um pitch
     - ties the rails to the upper grid, and the SRAM supply pins on M4
   * - M6
     - straps 0.288 um wide, 5.4 um pitch
     - spreads current across the M5 straps
   * - M7
     - straps 0.544 um wide, 10.8 um pitch for each rail
     - spreads current from the mesh
   * - M8, M9
     - groups of three 1.6 um straps at 5.4 um under each bump row and column, 50 um pitch for each rail
     - the mesh under the bumps
   * - M8, M9
     - one 1.6 um strap of each rail in every gap between two groups, 3.13 um apart, the strap nearer a group being of the other rail
     - the mesh between the bumps

Each rail has five M8 and five M9 straps in every 50 um, so inside the bump
lattice no point is more than about 11 um from an M8 strap of its own rail.
Beyond the outer rows it is farther: the first VDD group fills the south
edge and the last VSS group the north edge, so there VSS reaches 18 um from
the south edge to its first M8 strap (y = 18.37 um), and VDD 18 um from the
north edge. The first grid had only the groups under the bumps, and M7
carried the current of the channels and SRAMs up to 25 um to the next group
of its rail. M8 and M9 carry no signals, so the straps between the groups
cost no routing track. The M8 straps take vias down to the M7 power straps,
and the M9 straps join the grid only through the M8 straps they cross. The
via arrays between M6 and M9 use wider cut pitches than the generator's
default (0.078 um for V6, 0.08 um for V7 and 0.114 um for V8), because the
default arrays break the cut spacing rules. Every strap, via and supply pin that would enter the keep-out
is cut back to its edge, and the M1 and M2 rails of rows that end at the
keep-out stop there.

Sign-off feeds each rail at its bumps: points on the M9 straps under each
16 um landing pad, written into ``signoff/mvr.toml`` by ``scripts/bumps.py``
from the same lattice as the grid script. The SRAMs are taken at 3.5 mW for
a 256x64 and 2.0 mW for a 256x32 during the virus. Sign-off adds
``power.macro_mw`` to what Liberty gives, one figure for each kind of macro,
so each figure is the difference from the Liberty power of the least active
macro of its kind in the virus run: 1.022 mW for the window banks and
1.758 mW for the field memories. Every macro then draws at least its
specified power. The whole block takes 56.9 mW at the virus, 90.3 mA a
rail, of which the SRAMs draw 57.4 mA (runs/010). The SRAM clocks are gated on access, so an idle macro draws only its
leakage (design review R6).

The keep-out cuts the mesh and takes two bumps of each rail from the
northeast corner, so the logic beside it is fed from the south and west
only. Its straps end at the keep-out's edge, so the PLL must keep its own
metal 1 um inside it, the M8 and M9 side spacing. With the straps between
the groups the drop in a 10 um band beside the keep-out is 5.59 mV on VDD
and 3.30 mV on VSS at the virus, below the 8.31 and 10.33 mV at the far
ends of the window channels (runs/010).

Clock tree
----------

``clk`` enters at the centre of the south edge and drives one tree for every
register and every SRAM. The tree is built for the registers first, with the
clock wires estimated as if routed on M5, because the platform's default
resistance is more than twice M5's and would overstate the insertion delay.
The SRAM clock pins are set aside while the tree is built, since the tree
builder would otherwise give the twelve macros a tree of their own, clocked
well before the registers. Each SRAM's clock gate is then placed beside the
macro's clock pin and fed from the tree net whose arrival, plus the gate's
delay, comes nearest the mean arrival at the registers. Skew is bounded at
60 ps in the tree builder against the limit of 80 ps.

The register-group gates are leaves of the main tree, and each drives its
own small tree of up to 32 flops. The tree builder balances those branches
against the free ones with its own leaf clusters. Fuller clusters (30 sinks
within 60 um) saved 0.16 mW of the tree's power at the virus but widened
the spread at SS to 77.6 ps, so they were left out (runs/013-release12.rst,
run 20). After the tree, a port register more than 20 ps from the
registers' mean arrival on a free leaf moves to the tree net within 40 um
whose arrival comes nearest the mean. The estimates after the tree can
misjudge the routed arrivals, and in release 1.2 no register needed the
move.

Port budgets count from the mean clock arrival at the port registers, so
they follow the built tree. Timing repair after the tree reads the
constraints again with propagated clocks.

``pclk`` has its own small tree for the APB register bank. In shift mode both
clocks run at 10 ns and the clock gates are held open by their test enable,
so the same trees serve the scan chains.

4K144 speed grade
-----------------

A 4K144 panel runs the pixel clock at 144/120 of the 4K120 rate, so the
block also runs at 1.4256 GHz, a period of 701.4 ps. One database is built
at 701.4 ps and signed off at both rates (signoff/mvr_4k144.toml and
signoff/mvr.toml). The function, the ports, the vectors and LANES = 16 stay
as they are. Port budgets are delays outside the block, so they stay in ps,
and each path from or to a port loses the whole 140.3 ps of the shorter
period. The constraints take the main period from ``MVR_CLK_PERIOD``, which
each configuration's modes set and the flow and the Makefile export as
701.4.

Period budget at SS
~~~~~~~~~~~~~~~~~~~

Every path gets 25 ps of setup uncertainty and 5% OCV, and the SRAMs 10%.
The figures below are SS values from the routed databases of runs 28 and 29
(runs/014-grade.rst): a scan flop's clock-to-output is about 70 ps
(74 ps with OCV) and its setup 33 ps, a clock gate's setup 38 ps (ICGx5)
to 96 ps (ICGx8DC, which repair picks for the register groups), and the
insertion delay at the registers is about 340 ps, of which OCV leaves about
15 ps between two registers that share the first half of the tree. The
budget for logic and wire, before its own 5% OCV, is then:

.. list-table::
   :header-rows: 1

   * - Path
     - Budget at 701.4 ps
     - At 841.7 ps
     - How it is met
   * - register to register
     - 701.4 - 74 - 33 - 25 - 15 = 554 ps
     - 694 ps
     - synthesis at 701.4 ps and SLVT where needed
   * - SRAM read to the read register
     - 701.4 - 240 - 33 - 25 - 30 = 373 ps
     - 514 ps
     - read registers beside the macro pins (218 ps clock-to-output, 240 ps
       with OCV, and 30 ps for the SRAM clock's own gate and wire)
   * - luma input to its first register
     - 241.4 - 37 - 33 - 25 - 23 - 15 = 108 ps
     - 249 ps
     - port stage (below): the port drives a register through one gate
   * - field input
     - 321.4 - 37 - 33 - 25 - 23 - 15 = 188 ps
     - 329 ps
     - port stage
   * - vector output
     - 366.4 - 74 - 25 - 23 - 15 = 229 ps
     - 370 ps
     - output registers near the east edge
   * - ready outputs (460 ps)
     - 241.4 - 100 - 25 - 23 - 15 = 78 ps
     - 219 ps
     - straight from a register (its inverter and the pin's wire)
   * - clock-gate enable, unit gate
     - 701.4 - 74 - 96 - 25 - 233 - 10 = 263 ps
     - 404 ps
     - enables from registers, two or three gates deep
   * - crossings and reset inputs
     - 701.4 ps from the clock pin, without latency
     - 841.7 ps
     - one wire and one gate to each synchronizer

The port rows count from the registers' mean clock arrival, as the
constraints do: 460 ps of luma input delay leaves 241.4 ps, less the input
buffer (37 ps), the capture register's setup, the uncertainty, 23 ps for a
port register that the tree clocks before the mean, and 15 ps of OCV on the
register's whole clock path, which shares nothing with the outside reference.
The 108 ps left hold about three cells with their wire. The 23 ps is the
spread of the port registers' routed arrivals around their mean in release
2.0 (the port stages, the ready registers and the vector output registers,
run 35 at SS). The rows first took 20 ps, which the routed tree did not hold,
so the rows now carry the measured figure, and any later layout must keep
the port registers within 23 ps. Sign-off's port-register skew check
measures the spread against its own wider bound of 35.07 ps.

A unit's clock gate sits early in the tree, so its enable sees the gate's
clock up to the insertion delay before the registers do. In run 29 the
earliest main-clock unit gate is the bicubic gate, clocked at 107 ps against a
register mean of about 340 ps. The launching register's 233 ps of clock path
past the branch point adds about 10 ps of OCV. The register-group gates are
leaves and lose only the 35 to 50 ps of their own branch.

Timing of release 1.2 at 701.4 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2's routed database, timed with the grade's constraints (run 28),
misses setup by 90.4 ps over 4,092 endpoints. Most of that is the threshold
recovery of release 1.2, which moved every cell with more than 50 ps of slack
at 841.7 ps to RVT, so nearly every path sits 90 ps short. The same RTL
synthesized and laid out at 701.4 ps (run 29) shows what the architecture
itself allows:

.. list-table::
   :header-rows: 1

   * - Path group
     - Run 28 WNS / failing
     - Run 29 WNS / failing
   * - register to register
     - -87.0 ps / 3,791
     - -20.9 ps / 50
   * - SRAM reads
     - +301.2 ps / 0
     - +353 ps / 0
   * - SRAM writes
     - +273.7 ps / 0
     - met
   * - inputs
     - -90.4 ps / 293
     - -54.0 ps / 154
   * - outputs
     - -55.7 ps / 3
     - met
   * - clock-gate enables
     - -28.4 ps / 5
     - met
   * - crossings and resets
     - +261.5 ps / 0
     - met

In run 29 the register paths fail by 20.9 ps at 5.2% SLVT, which the flow can
recover, but the stream inputs still miss by up to 54 ps. Their worst paths
run from ``next_tvalid`` through seven cells to the fetch unit's buffer count
and ``s_tready``, and from ``field_tvalid`` through eight to ten cells to the
field macros' address registers and the field stream counters. Synthesis
merges the late valid into the counting logic whatever the RTL's order, and
the luma budget of 130 ps holds about three cells with their wire.

Pipeline changes
~~~~~~~~~~~~~~~~

Only the two stream input paths change. Everything else keeps its pipeline:

.. list-table::
   :header-rows: 1

   * - Unit
     - Change
     - Reason
   * - ``mvr_window_fetch`` (both)
     - port stage in front of the input buffer, buffer of 4 beats instead of
       2, ``s_tready`` computed from registers only
     - inputs group, runs 28 and 29 (``next_tvalid`` to ``count_q``, -90.4 and
       -54.0 ps, depth 7; ``prev_tuser`` to ``s_tready``, depth 9)
   * - ``mvr_candidates``
     - port stage in front of the field stream, word counting and field
       macro writes from the registered word, ``s_tready`` from registers only
     - inputs group (``field_tvalid`` to ``u_field2.addr_q``, -87.2 ps, depth
       8; 142 failing endpoints in run 29)
   * - others
     - none
     - register paths at -20.9 ps in run 29; SRAM, crossing and enable paths met

The port stage takes every beat that moves: a valid register loads
``tvalid`` AND ``tready``, and the data, ``tuser`` and ``tlast`` registers
load in each cycle with ``tready`` high. The port then drives only these
registers through one gate. The unit works on the registered beat one cycle
later, exactly as it worked on the port's beat before.

``s_tready`` stays a register that reset clears at once, but it no longer
waits for the port's beat. It is computed as if a beat moves in every cycle
in which it is high, because that beat is known only a cycle later. In the
fetch unit it is high only if the buffer can take the beat in the port stage
and the beat that may move now: with ``n`` beats after this cycle's store and
take, ``s_tready`` is high next only while ``n + s_tready <= 3``. A buffer of
4 beats then keeps one beat a cycle when the writes drain one a cycle, as
the buffer of 2 did. At the end of a frame it is low from the cycle after the
beat that may be the frame's last could have moved, and comes back a cycle
later if that beat did not move, so the stream still takes exactly its
frame's beats (doc/interface.rst, Frames and register sets). The field
stream does the same at each row end, where the row room decides, and at
the frame's last word. A dropped ``tready`` with ``tvalid`` high is legal
AXI4-Stream, and the sources must already accept it. At full source rate the
field stream also loses a cycle now and then in a one-block frame
(W = H = 1) while it drops words before its ``tuser`` word, and with gaps in
the source at a row end with two rows already held.

In the fetch unit the ready rule keeps the buffer and the port stage at four
beats at most, and at one beat a cycle the count settles at one, so
``s_tready`` stays high as often as with the buffer of two. The field stream
counts the word in its port stage and one word for every cycle with
``s_tready`` high, and allows the next word only if it still finds room in
its row, or in the next row if it would cross a row end.

The error flags (``ERROR.tlast``, ``ERROR.tuser``, ``ERROR.dropped``) come
from the registered beat, one cycle later than before. No cycle count of
doc/interface.rst depends on them.

Recursive loop at 701.4 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~

No step of the loop from the final compare to the first left-candidate read
changes, and each still fits one cycle. The slacks are run 29's, after its
threshold recovery had returned everything above 50 ps to RVT:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Register at the end of the cycle
     - Worst path into it
     - Slack at 701.4 ps
   * - t
     - ``u_select.final_valid`` and the final vector
     - bicubic SAD to the final compare
     - +58.4 ps
   * - t+1
     - ``u_cand.dep_vx`` and its updates, clamped
     - ``final_valid`` to ``dep_vx``
     - +50.0 ps
   * - t+2
     - ``u_seq.cmd``, the first left read
     - ``dep_vx`` to ``cmd``
     - +50.4 ps
   * - t+3
     - bank access registers (``ce_q``, ``addr_q``)
     - ``rd_en`` to the access registers' group gate
     - +56.1 ps
   * - t+4
     - the macro's own input latches, at its clock
     - ``addr_q`` to the address pins, ``ce_q`` to the SRAM clock gate's enable
     - SRAM writes +246.1 ps, enables +31.9 ps (run 30)
   * - t+5
     - read registers
     - macro read data to the read registers
     - over +300 ps

The bound stays 6 cycles, SRAM read included, and the assertion in
``mvr_sequencer`` still checks it in every bench run.

Cycles per vector
~~~~~~~~~~~~~~~~~

The slot schedule is unchanged. Release 1.2 measures 205 cycles a vector on
the workload, whole rows with their preload, so a block takes far less than
its 252-cycle slot. The port stage adds one cycle of latency to each stream,
which the input buffers hide once a stream runs. The row-start preload of 960
beats still moves at one beat a cycle and gains one cycle a row, so the
worst-case row budget becomes 240 x 252 + 961 = 61,441 cycles. That is one
cycle over 256 a vector only if every block used its whole slot, and the
worst block found so far takes about 224 cycles (Schedule), which with the
preload gives about 228 a vector. The early ``tready`` drop at a frame's end
costs at most one cycle a frame, and the field stream's at a row end one cycle
a field row, which the three-row field buffer hides. We therefore expect the
workload to stay at 205 or 206 cycles a vector; the bench figure is the
measure.

Clock tree at the grade
~~~~~~~~~~~~~~~~~~~~~~~

In release 1.2 the main-domain spread at SS was 78.7 ps against the limit of
80, with the field SRAMs' clocks at its late end. The grade keeps at least
8 ps of that limit at each corner (72 ps). The SRAM gates pick their tree
net by the arrivals before any of them joins it, so several can load one
net, and each gate is a slow RVT ICGx3 into the macro's 25 fF pin. Choosing
each gate with its load on put the macros within 10 ps of the mean but made
the register subtrees behind the loaded nets late instead, so the choice
stays as it was (runs/015-clock-tree-grade.rst). The tree built at 701.4 ps
spreads 48.3, 32.8 and 25.4 ps at SS, TT and FF (run 34). The port-register
move stays, because leaving it out cost 12 ps of setup and 1.7 ps of hold,
and the port registers come within 23.0 ps of their mean, the figure that
the port rows of the budget now carry.

ECO 2: temporal candidates off
------------------------------

At a scene cut the previous field describes the old scene, and its temporal
candidates pull the first frame after the cut towards wrong vectors. Release
2.1 adds CONTROL.temporal_off (doc/interface.rst, Registers), which the
firmware sets for that frame, and the block then treats every ``T(a, b)`` as
absent. Release 2.0 is signed off, so the change is made as a functional ECO
on its routed database: ``rtl/`` and the flow stay as they are and still build
release 2.0, the RTL change is a patch in ``eco/`` that make applies to a copy,
and a script in ``eco/`` adds the difference to the routed database.
Release 2.1 has not passed sign-off at 701.4 ps, and the build now carries
ECO 3 on release 2.0 in its place, so ECO 2's scripts, patches and
configurations run at commit 2b19d25.

Where the change sits
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Place
     - Change
   * - register bank, ``pclk``
     - one flop ``control_reg`` with a load multiplexer, loaded by a write to 0x030 with ``pwdata[0]`` and cleared by ``presetn``; it is clocked by ``pclk`` itself, not behind a register group's gate; 0x030 joins the decode, so it no longer refuses, and bit 0 of its read value is ``control_reg``
   * - held set, ``pclk``
     - ``config_t`` gains ``temporal_off`` as its top field, bit 93, so the 93 existing bits keep their numbers and their register names; ``held[93]`` loads ``control_reg`` on the same commit gate as the rest and, like them, has no reset
   * - crossing
     - none new: ``held[93]`` is part of the held set, which stays still from the request until the acknowledge falls, and ``in_use[93]`` takes it through the same gate
   * - set in use, ``clk``
     - ``in_use[93]`` behind the existing set gate, 0 in ``rst_n``; it leaves the bank as ``cfg_temporal_off``
   * - candidate generator
     - the read term of each previous-field memory's enable and the four window groups that take field rows y and y+1 (``window[1][1]``, ``window[1][2]``, ``window[2][1]``, ``window[2][2]``) are gated by ``!cfg_temporal_off``
   * - elsewhere
     - nothing; the field stream, the memories' writes, the rotation, the draws and the schedule do not look at the bit

With the bit high the four window groups load only at a block start. At the
first block of a row every position of every group loads zero, and at each
later block the left and centre positions take the words to their right
while the right position loads zero. The fill never loads with the bit high,
so from the first block of a row on every temporal word of the set is (0, 0)
with a clear class, whatever the groups held before. That includes words
left from a frame that ``rst_n`` abandoned in mid-row. The memories see
writes from the field stream and no read. The
field stream still fills each memory with the frame's field, so the first
frame after the bit is cleared reads its own field input, not an older one.
``cfg_temporal_off`` changes only when a set is taken between frames, so no
block of a frame sees both settings.

Netlist difference
~~~~~~~~~~~~~~~~~~

Release 2.0's netlist has one net for each memory enable (the enable of the
address registers' gate, the data of ``ce_q`` and the select of ``we_q``),
one enable net for each window gate, and one net for the register bank's
refusal, which feeds ``pslverr``, ``prdata`` and every write enable. The ECO
changes the function at those nets and adds the three registers. The
expected difference, before any repair:

.. list-table::
   :header-rows: 1

   * - Function
     - Cells
   * - ``control_reg``, ``held[93]``, ``in_use[93]`` (``SDFHx1``)
     - 3
   * - decode of ``paddr == 0x030``
     - 4
   * - refusal cleared at 0x030, for every load of the refusal net
     - 1
   * - load of ``control_reg`` with its reset, and its value into ``prdata[0]``
     - 5
   * - data of ``held[93]`` (no reset) and of ``in_use[93]`` (cleared by ``rst_n``)
     - 2
   * - memory enables, ``ce & (we | !temporal_off)``
     - 3
   * - window gate enables, ``enable & (start | !temporal_off)``
     - 4

That is about 22 cells. Buffers on the new nets and hold cells on the new
scan links may add up to about 10, so the estimate is 30 cells, a tenth of
the 300 that the ECO may add. No start cell is removed: every change is a new
gate between an existing driver and its loads, so the old logic stays in use.

Placement, clocks and scan
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each new gate is placed at the centre of the cells it connects, leaving out
nets of more than 12 pins such as ``scan_en``, and each new flop beside the
chain flop that it follows, on that flop's clock leaf. All are then
legalized with every start cell locked, so the bank's cells go into the APB
region at the south edge and the enable gates beside the candidate
generator's memory and window gates. Fill is taken out for the legalizer and
placed again. A flop (``SDFHx1``) is 25 sites wide and an
``OA21x2`` 7, wider than most single gaps, but the block is at about 57%
utilization and the legalizer searches the rows around each cell, so the
cells land within about 10 um of their targets and no start cell has to
move. The run record gives each cell's distance.

Each new flop takes its clock from the leaf of the chain flop it follows,
so it stays behind the same gate as its neighbours: ``control_reg`` a leaf of
``pclk`` that no gate closes (that of IRQ_ENABLE), ``held[93]`` a leaf of the
held set's commit gate, and ``in_use[93]`` a leaf of the set gate. The
anchor of ``in_use[93]`` is the set-gate flop nearest to the candidate
generator's new gates, so that its output net, not its clock, makes the
long run. The tree's cells and places stay as they are. Each leaf gains one
clock pin of about 0.6 fF and a short wire beside a sink it already has.

The new registers are scan flops. ``control_reg`` and ``held[93]`` join the
``pclk`` chain (chain 16, 261 to 263 flops) and ``in_use[93]`` the ``clk``
chain of its anchor (749 to 750). Each is linked in after a chain flop on
the same leaf net, so the link into it has no skew between leaves, and the
link out of it keeps the skew that the anchor's link had. Each takes its
``scan_en`` from its anchor's ``scan_en`` net. An ``SDFHx1`` inverts, so the
``clk`` chain that gains one flop changes its parity and chain 16, which
gains two, keeps it. The chain list that the scan check reads is written
again from the ECO database.

What stays frozen
~~~~~~~~~~~~~~~~~

Ports, pins, pin order, the outline, the macros, the power grid, the clock
tree's cells and places, and the place of every start cell. Only the new
nets and the nets whose pins change are routed again, incrementally, and
timing is repaired only on those nets. The change could not have been made
in metal alone: release 2.0 has no spare cells, and three new flops need
base layers.

ECO 2's sign-off configurations (``signoff/mvr_eco2.toml`` at 841.7 ps and
``signoff/mvr_eco2_4k144.toml`` at 701.4 ps) take release 2.0's routed DEF
as the start of their ``[frozen]`` table, and keep ports, pins, pin order,
outline, placement and the clock tree, with the three new registers listed
as the tree's only new sinks. Logic and netlist are not kept, since a
functional ECO changes them.

ECO 3: status events across presetn
-----------------------------------

The status handshake of release 2.0 takes the ``pclk`` side's request
synchronizer as its acknowledge. That synchronizer has no reset, so while
``presetn`` holds the status registers in reset, and the capture with them,
it still answers every request. The ``clk`` side then counts each transfer
as delivered and clears its event accumulators when it sends the next, so
every event carried while ``presetn`` is low is lost, and so is a transfer
that the synchronizer answered in the ``pclk`` cycle before the assertion.
Release 2.0.1 mends this as a functional ECO on release 2.0's database, in
the same way as ECO 2: a patch in ``eco/`` for a copy of ``rtl/``, and a
script that adds the difference to the routed database. The configuration
crossing needs no change, because its acknowledge is the ``clk`` side's take
register, which ``rst_n`` clears.

Taking the acknowledge from ``status_req_seen``, the register that marks the
capture, would also deliver the events, but it adds a ``pclk`` cycle to
every handshake and breaks the crossing time of doc/interface.rst (Status
reads), which the handshake meets with under a nanosecond to spare. The
mend keeps the handshake's timing whenever ``presetn`` is high:

.. list-table::
   :header-rows: 1

   * - Place
     - Change
   * - status request synchronizer, ``pclk``
     - the second stage takes ``meta | (sync & !presetn)``: it may rise but not fall while ``presetn`` is low, so a transfer that arrives then, or that arrived just before the assertion, is captured at the first edge after the release, and the ``clk`` side sends nothing new meanwhile; its events gather in the accumulators for the next transfer
   * - ``status_live``, ``pclk``
     - a new flop, 0 in ``presetn`` and 1 from the first edge after it; the first capture after ``presetn`` sets events only, because the request it takes may have stood high since power-up over a snapshot that no transfer carried
   * - snapshot, ``clk``
     - the event bits (done, taken, error) clear on ``rst_n``, so that such a capture sets none; the state bits stay, so a transfer in flight at an ``rst_n`` assertion still lands the state it was sent with

A transfer held through ``presetn`` lands again if it had already landed
before the assertion, which the interface allows. The hold is an enable on
the synchronizer's second stage from the stage itself, which the sign-off
configurations of ECO 3 list under the crossing's ``gated_by``.

The netlist difference is 14 cells, against 100 that the ECO may add: the
flop, one AO21 in front of the second stage, a NOR2 and an AO21 that give
the load and keep selects of the 18 state registers with ``status_live``,
and a buffer with nine AND2 gates on the event bits of the snapshot. The
cells are placed and legalized, the touched nets routed again and the chain
list written as for ECO 2. ``status_live`` follows ``status_req_seen`` on the
``pclk`` chain (261 to 262 flops) and takes its clock leaf. ``clk`` gains no
sink. The configurations ``signoff/mvr_eco3.toml`` and
``signoff/mvr_eco3_4k144.toml`` keep the same ``[frozen]`` table as ECO 2,
with ``status_live`` as the tree's one new sink.

Verification plan
-----------------

The reference model (tb/) is written from doc/interface.rst alone and
predicts every output word. The testbench checks the block against it word
for word and runs these cases:

.. list-table::
   :header-rows: 1

   * - Run
     - What it shows
   * - ``+test=workload``
     - full-width rows at W = 240 with every stream ready, ``cycles_per_vector`` (R1, R2, R3)
   * - ``+test=virus``
     - 20,000 cycles of noise on both references and candidates over the full vector range, for power
   * - ``+test=resets``
     - each reset alone in mid-traffic and both together, at their minimum lengths, from random points, with an access in the first cycle after each release (R8, R9)
   * - ``+test=stalls``
     - backpressure on the output, gaps and out-of-step streams, a strip arriving late while a block waits on it (R1, second review case 1)
   * - ``+test=sizes``
     - W = 1 with H = 1, W = 240 with H = 3, a W = 240 frame followed by W = 17 (R10, R12)
   * - ``+test=malformed``
     - misplaced ``tlast`` and ``tuser``, short strips, beats before ``tuser``
   * - ``+test=apb``
     - unmapped addresses, out-of-range sizes, writes and commits at random points of a frame, the frame boundary included (R11, second review case 2)
   * - ``+test=temporal`` (release 2.1)
     - pan frames whose previous field holds the true motion, ``temporal_off`` on and off in a random pattern, no previous-field read and every field write counted at the macro models (E2-5)
   * - ``+test=control`` (release 2.1)
     - CONTROL's reset value, reserved bits and neighbouring addresses, and a set in use that follows the commits alone (E2-2, E2-3); a COMMIT that lands in each ``pclk`` cycle from 8 before to 4 after a frame's last output word, where the next frame must run the old set or the new one whole
   * - ``+test=control_resets`` (release 2.1)
     - each reset alone with the bit in use, with a commit pending, and with an access in the first cycle after its release (E2-1, E2-4); ``presetn`` at each ``clk`` cycle from 24 before to 80 after a frame's last output word with a commit pending that flips the bit and changes the other fields, so that the set is taken whole or dropped and a mix of the two fails the word checks
   * - ``+test=throughput_temporal_off`` (release 2.1)
     - the workload's rows with the bit set, ``cycles_per_vector``
   * - ``+test=presetn_events`` (release 2.0.1)
     - ``presetn`` held while a dropped beat and a whole frame pass, in eight rounds with the beat on each stream; ERROR, IRQ_STATUS, FRAMES and ``irq`` after the release, in four rounds at one crossing time of it
   * - ``+test=presetn_frame_end`` (release 2.0.1)
     - ``presetn`` asserted at each ``pclk`` cycle from a frame end to past the landing of the transfer that carries it, in four passes of hold lengths; IRQ_STATUS.done, ERROR.dropped and ``irq`` after the release wherever it came before the landing
   * - ``+test=presetn_reads`` (release 2.0.1)
     - STATUS and FRAMES read 0 to 9 ``pclk`` cycles after a ``presetn`` held across a frame, each no older than one crossing time or 0
