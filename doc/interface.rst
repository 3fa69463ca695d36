Barite-MVR interface
====================

The refiner takes two luma streams (the previous and the next frame of the
half-resolution plane) and the previous vector field, and returns one vector
word for every 8x8 block of the interpolated plane. Everything a testbench
needs to predict each output word, and the order of events at every port, is
given here. Internal timing is in doc/plan.rst.

Ports
-----

All data ports are synchronous to ``clk`` except the APB group and ``irq``,
which are synchronous to ``pclk``. The two clocks are asynchronous.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - main clock, 1.188 GHz (841.7 ps)
   * - ``rst_n``
     - in
     - 1
     -
     - main reset, active low, asynchronous assertion
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz
   * - ``presetn``
     - in
     - 1
     -
     - APB reset, active low, asynchronous assertion
   * - ``prev_tdata``, ``prev_tvalid``, ``prev_tlast``, ``prev_tuser``
     - in
     - 64, 1, 1, 1
     - clk
     - previous-frame luma stream
   * - ``prev_tready``
     - out
     - 1
     - clk
     - registered
   * - ``next_tdata``, ``next_tvalid``, ``next_tlast``, ``next_tuser``
     - in
     - 64, 1, 1, 1
     - clk
     - next-frame luma stream
   * - ``next_tready``
     - out
     - 1
     - clk
     - registered
   * - ``field_tdata``, ``field_tvalid``, ``field_tlast``, ``field_tuser``
     - in
     - 32, 1, 1, 1
     - clk
     - previous vector field
   * - ``field_tready``
     - out
     - 1
     - clk
     - registered
   * - ``vec_tdata``, ``vec_tvalid``, ``vec_tlast``, ``vec_tuser``
     - out
     - 32, 1, 1, 1
     - clk
     - vector output, registered
   * - ``vec_tready``
     - in
     - 1
     - clk
     -
   * - ``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata``
     - in
     - 12, 1, 1, 1, 32
     - pclk
     - APB requester side
   * - ``prdata``, ``pready``, ``pslverr``
     - out
     - 32, 1, 1
     - pclk
     - APB completer side, registered
   * - ``irq``
     - out
     - 1
     - pclk
     - level interrupt, registered
   * - ``scan_en``, ``scan_in``
     - in
     - 1, 17
     -
     - scan shift enable and chain inputs, held at 0 in functional use
   * - ``scan_out``
     - out
     - 17
     -
     - chain outputs (16 on ``clk``, bit 16 on ``pclk``)

All four streams follow AXI4-Stream: a beat moves in a cycle where ``tvalid``
and ``tready`` are both high. The block never withdraws ``vec_tvalid`` or
changes ``vec_tdata`` before the beat moves.

Stream formats
--------------

Luma
~~~~

A luma beat carries eight pixels of one row, leftmost in bits 7:0. A strip is
eight columns by 64 rows, sent top to bottom in 64 beats, with ``tlast`` on
beat 63. For block row ``y`` (0 to H-1) each luma stream sends strips -7 to
W+6 in order, W+14 strips in all. Row ``r`` of strip ``s`` holds picture
columns ``8s`` to ``8s+7`` of picture row ``8y - 28 + r``. The source pads the
picture edges (we never look at what it sends there, only that it sends
something). ``tuser`` is high on the first beat of a frame, which is beat 0 of
strip -7 of block row 0, and low on every other beat.

The previous and the next stream are independent: either may run ahead of the
other, pause, or alternate beats with it.

Vector word
~~~~~~~~~~~

The field input and the vector output use the same 32-bit word.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 8:0
     - ``vx``
     - horizontal component, signed, in half samples
   * - 16:9
     - ``vy``
     - vertical component, signed, in half samples
   * - 18:17
     - ``class``
     - occlusion class: 0 clear, 1 covering, 2 uncovering, 3 unreliable
   * - 31:19
     - ``cost``
     - match cost, saturated at 8191

A vector ``v`` displaces the previous frame by ``-v`` and the next frame by
``+v``, each in quarter samples. For example ``vx = 6`` reads the next frame
1.5 samples to the right and the previous frame 1.5 samples to the left.

The field stream sends the W by H words of the previous field in raster
order, ``tuser`` on the first word of the frame and ``tlast`` on the last word
of each row. The vector output sends the current field the same way
(``vec_tuser`` on block (0, 0), ``vec_tlast`` on every block with x = W-1).
The output of one frame is meant to be the field input of the next.

Frames and register sets
------------------------

The block works on one frame at a time. Between frames it is idle. On leaving
reset, and again after the last vector word of a frame has been formed, the
block takes the committed register set if a commit is pending (see COMMIT),
reseeds the update generator from SEED, and opens the three input streams
for the next frame. Until then ``tuser`` beats are not accepted (``tready`` is
low), so no stream can start frame k+1 while frame k is still being scored.

A frame ends in the ``clk`` cycle in which its last vector word is formed.
That word shows on ``vec_tvalid`` in the next cycle, or later if it has to
wait behind an earlier word that ``vec_tready`` holds, because the output
holds two words. The boundary follows at once: the pending set, if any, is
taken and the next frame opens, with every ``tready`` high, from the third
``clk`` edge after the end. STATUS.busy is therefore low for only a few cycles
between frames.

An open stream waits for its ``tuser`` beat. Beats that arrive before it are
accepted and dropped, and set ``ERROR.dropped``. The ``tuser`` beat is the
first beat of the frame. A stream that has taken all beats of its frame
(H x (W+14) strips, or H x W field words) holds ``tready`` low until the next
frame opens.

The sizes, penalties and controls in use during a frame are those of the set
taken at its start. APB writes during a frame change only the programmed registers,
never the set in use.

Malformed input
~~~~~~~~~~~~~~~

The block counts beats. A strip is always 64 beats and a field row is always
W words, whatever ``tlast`` says, so a short or long strip shifts all later
data of that frame. A reset of ``clk`` is the only way to realign (see
Resets).

.. list-table::
   :header-rows: 1

   * - Event
     - Effect
   * - ``tlast`` high on a beat other than the last of a strip or field row, or low on that last beat
     - the beat is taken as counted, and ``ERROR`` bit of that stream's tlast is set
   * - ``tuser`` high on a beat other than the first of a frame
     - the beat is taken as data, and that stream's tuser bit of ``ERROR`` is set
   * - beats before the ``tuser`` beat of an open stream
     - dropped, ``ERROR.dropped`` set, whatever ``tlast`` holds

Function
--------

This section defines every output word bit for bit. A reference model built
from it and nothing else must agree with the block word for word.

Window
~~~~~~

For block (x, y) the block sees, for each reference, a window ``R(c, r)`` of
120 columns by 64 rows: column ``c`` is pixel ``c mod 8`` of strip
``x - 7 + floor(c / 8)`` of block row y, and row ``r`` is row ``r`` of that
strip. The block itself covers columns 56 to 63 and rows 28 to 35.

Bilinear match
~~~~~~~~~~~~~~

For a reference with displacement ``d = (dx, dy)`` in quarter samples let
``ix = floor(dx / 4)``, ``fx = dx mod 4``, and the same for y. The bilinear
sample at block pixel (i, j), with i and j from 0 to 7, is

.. code-block:: text

   X = 56 + ix + i,  Y = 28 + iy + j
   B = ( (4-fx)(4-fy) R(X,Y)   + fx(4-fy) R(X+1,Y)
       + (4-fx) fy   R(X,Y+1) + fx fy    R(X+1,Y+1) + 8 ) >> 4

and the bilinear SAD of a vector ``v`` is the sum over the 64 pixels of
``|B_prev(-v) - B_next(+v)|``.

Bicubic match
~~~~~~~~~~~~~

The 4-tap filter has these coefficients, by fractional position f:

.. list-table::
   :header-rows: 1

   * - f
     - tap 0
     - tap 1
     - tap 2
     - tap 3
   * - 0
     - 0
     - 64
     - 0
     - 0
   * - 1
     - -4
     - 54
     - 16
     - -2
   * - 2
     - -4
     - 36
     - 36
     - -4
   * - 3
     - -2
     - 16
     - 54
     - -4

The filter is separable, horizontal first, with rounding and clipping to
0..255 after each pass (``>>`` is an arithmetic shift):

.. code-block:: text

   Hrow(Y, i) = clip( (sum over k of C[fx][k] R(56+ix+i+k-1, Y) + 32) >> 6 )
   Q(i, j)    = clip( (sum over k of C[fy][k] Hrow(28+iy+j+k-1, i) + 32) >> 6 )

The bicubic SAD of ``v`` is the sum over the 64 pixels of
``|Q_prev(-v) - Q_next(+v)|``.

Clamp
~~~~~

Every candidate is clamped to ``vx`` in -196..196 and ``vy`` in -104..104
(49 and 26 samples of each reference). This keeps every bilinear tap, every
bicubic tap of the refinement and every patch read inside the 15 readable
strips and 64 rows.

Candidates
~~~~~~~~~~

For block (x, y) the neighbours are taken from the current field (already
refined vectors of this frame) and from the previous field (the field input):

.. list-table::
   :header-rows: 1

   * - Name
     - Word
   * - ``L``
     - current field (x-1, y), the vector just refined for the block to the left
   * - ``A``, ``AL``, ``AR``
     - current field (x, y-1), (x-1, y-1), (x+1, y-1)
   * - ``T(a, b)``
     - previous field (x+a, y+b)

A neighbour whose column is outside 0..W-1 or whose row is outside 0..H-1 is
absent: its vector is (0, 0) and its class counts as clear. Absent words are
never read from memory, so contents of an earlier frame or of power-up never
reach an output.

From release 2.1, CONTROL.temporal_off drops the previous field for a frame,
for example the first frame after a scene cut. In a frame whose set in use
has ``temporal_off`` high, every ``T(a, b)`` is absent as above, whatever its
position, both as the base of a temporal candidate and as the base of an
update. Candidate indices, types, type penalties, the draws and the schedule
are the same in both settings. The field stream is still taken whole, with
the same ``tready`` and ``ERROR`` rules, so the previous-field memories hold
the frame's field and the next frame with ``temporal_off`` low sees its own
field input.

Random updates come from a 16-bit Galois LFSR with taps 0xB400: a draw
returns ``U[s & 15]`` for the state ``s`` and then steps
``s = (s >> 1) ^ (s[0] ? 0xB400 : 0)``. The state is loaded from SEED when a
frame opens. The draws of a frame are made block by block in raster order,
and inside a block in the order of the candidate indices below, whether or
not the base is absent.

.. list-table:: Update table U, in half samples
   :header-rows: 1

   * - index
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - (dx, dy)
     - (1,0)
     - (-1,0)
     - (0,1)
     - (0,-1)
     - (2,0)
     - (-2,0)
     - (0,2)
     - (0,-2)
     - (1,1)
     - (-1,-1)
     - (1,-1)
     - (-1,1)
     - (4,0)
     - (-4,0)
     - (0,4)
     - (0,-4)

The candidate set of a block has 24 entries at 16 lanes. A candidate is
``clamp(base + update)``, where an update is a draw as above. Its penalty is
the type penalty plus OCCLUSION.penalty when its base word is present and
has a class other than clear.

.. list-table::
   :header-rows: 1

   * - Index
     - Base
     - Update
     - Type
   * - 0
     - (0, 0)
     - no
     - zero
   * - 1, 2, 3
     - ``A``, ``AL``, ``AR``
     - no
     - spatial
   * - 4 to 9
     - ``T(0,0)``, ``T(-1,0)``, ``T(1,0)``, ``T(0,1)``, ``T(-1,1)``, ``T(1,1)``
     - no
     - temporal
   * - 10 to 19
     - ``A``, ``A``, ``AL``, ``AR``, ``T(0,0)``, ``T(0,0)``, ``T(0,1)``, ``T(1,1)``, ``T(-1,1)``, ``AR``
     - yes
     - update
   * - 20
     - ``L``
     - no
     - spatial
   * - 21, 22, 23
     - ``L``
     - yes
     - update

The 8-lane build is not provided (doc/plan.rst, Lane count). At 8 lanes
the set would have 12 entries: 0 (zero), ``A``, ``AR``, ``T(0,0)``,
``T(0,1)`` as 1 to 4, updates of ``A``, ``T(0,0)`` and ``T(0,1)`` as 5 to 7,
``L`` as 8 and three updates of ``L`` as 9 to 11.

Selection
~~~~~~~~~

Each candidate's score is its bilinear SAD plus its penalty, without
saturation. The bilinear winner ``w`` is the candidate with the lowest score,
and the lowest index among equals.

The refinement scores positions ``w + (ox, oy)`` with the bicubic SAD alone.
At 16 lanes position ``p`` (0 to 15) has ``ox = floor(p / 4) - 1`` and
``oy = (p mod 4) - 1``, so both offsets run over -1, 0, 1, 2. An 8-lane
build would score position ``p`` (0 to 7) with ``ox = floor(p / 2) - 1`` and
``oy = (p mod 2)``. The refined vector is the position with the lowest
bicubic SAD, the lowest ``p`` among equals. It is not clamped again, so an
output component can reach -197..198 or -105..106.

The output word carries the refined vector, ``cost = min(SAD, 8191)`` of
that position, and a class:

1. unreliable (3) when ``cost`` is greater than UNRELIABLE.threshold;
2. otherwise, for x > 0, covering (1) when ``L.vx - vx`` is greater than
   OCCLUSION.threshold, uncovering (2) when ``vx - L.vx`` is greater than it;
3. otherwise clear (0).

``L`` here is the refined vector of block (x-1, y) of this frame.

Throughput
~~~~~~~~~~

With every stream ready, a block row of W = 240 takes at most 61,440 cycles
from its first strip beat accepted to its last vector sent, 256 cycles a
vector, the row-start preload included. The testbench measures this as
``cycles_per_vector``.

A slower luma source holds the same rate inside a row, at most (W - 1) x 256
cycles from the row's first vector to its last, as long as each luma source
offers at least 64 beats in every window of 256 cycles, or at least 72 beats
per 256 cycles on average, and the field and vector streams keep up. The
bound counts a beat that the block does not take as offered until it moves,
so the source keeps what it could not deliver. The order of the two luma
streams is free within that: one may run a strip ahead of the other, or they
may alternate beats. A source that offers exactly 64 beats per 256 cycles at
random times and loses the offers that fall while ``tready`` is low averages
slightly more than 256 cycles a vector, because the window can bank at most
one strip ahead.

Registers
---------

The APB register bank is 32 bits wide at word addresses. Every transfer has
exactly one wait state: ``pready`` is high in the second cycle of the access
phase, with ``prdata`` and ``pslverr``. An access to an address not in the
table, a write to a read-only register, or a write with a value out of range
completes with ``pslverr`` high, reads 0, and changes nothing. Bits outside a
register's fields are ignored on a write and read as 0, so only a field value
outside its stated range makes a write out of range. A write to COMMIT with
bit 0 low completes normally and does nothing. A transfer that ``presetn``
cuts short has no effect.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
     - Reset
   * - 0x000
     - ID
     - RO
     - ``0x4D565231``
     -
   * - 0x004
     - SIZE
     - RW
     - width 7:0 (1 to 240), height 15:8 (1 to 135)
     - 240, 135
   * - 0x008
     - PENALTY
     - RW
     - zero 7:0, spatial 15:8, temporal 23:16, update 31:24
     - 0, 8, 16, 32
   * - 0x00C
     - OCCLUSION
     - RW
     - penalty 7:0, threshold 15:8
     - 32, 16
   * - 0x010
     - UNRELIABLE
     - RW
     - threshold 12:0
     - 4096
   * - 0x014
     - SEED
     - RW
     - seed 15:0, not 0
     - 0xACE1
   * - 0x018
     - COMMIT
     - RW
     - write 1 to bit 0 to commit; reads bit 0 high while the commit is pending, and reads 0 within one crossing time of the frame opening that takes the set
     - 0
   * - 0x01C
     - STATUS
     - RO
     - set 0 (toggles each time the block takes a set), busy 1 (high from the opening of the input streams until the frame's last vector word is formed)
     - 0
   * - 0x020
     - ERROR
     - RW1C
     - prev tlast 0, next tlast 1, field tlast 2, prev tuser 3, next tuser 4, field tuser 5, dropped 6
     - 0
   * - 0x024
     - IRQ_STATUS
     - RW1C
     - frame done 0, set taken 1, error 2 (set by every ERROR event, also one whose ERROR bit is already set)
     - 0
   * - 0x028
     - IRQ_ENABLE
     - RW
     - bits 2:0 as IRQ_STATUS
     - 0
   * - 0x02C
     - FRAMES
     - RO
     - frames finished since ``rst_n``, 15:0
     - 0
   * - 0x030
     - CONTROL (release 2.1)
     - RW
     - temporal_off 0 (the previous field is not used, see Candidates)
     - 0

``irq`` is high while any bit of IRQ_STATUS and IRQ_ENABLE is high in both.

A write of 1 to COMMIT while a commit is pending completes with ``pslverr``.
A commit copies SIZE, PENALTY, OCCLUSION, UNRELIABLE, SEED and CONTROL as
they are at the write into a held set, which the ``clk`` side takes whole at
the next frame boundary (see Frames and register sets). A write to CONTROL
therefore acts on the frames after the next commit is taken, like a write to
any other register of the set.
A commit that completes at least one crossing time (see Status reads) before
a frame ends is taken at the boundary after that frame, a later one there or
at the next.
If ``rst_n`` asserts within one crossing time of the opening that takes a set,
the commit can stay pending, and the first boundary after the release then
takes it again.

Release 2.0 has no CONTROL register. There an access to 0x030 completes with
``pslverr`` high and reads 0, as for any address outside the table, while in
release 2.1 a read of 0x030 completes without ``pslverr``. Software can tell
the two releases apart by that read.

Status reads
~~~~~~~~~~~~

The ``clk`` side sends its state (STATUS.set, STATUS.busy and the count behind
FRAMES) and its events to the ``pclk`` side in a continuous series of status
transfers, each a four-phase handshake. A read of STATUS or FRAMES returns the
state carried by the last transfer that landed before the ``pclk`` edge at
which ``pready`` rises. That state is the one of an instant no more than one
crossing time, 8 ``pclk`` cycles plus 4 ``clk`` cycles (83.4 ns), before that
edge. Transfers land in the order they were sent, so a later read never shows
an older state than an earlier read. The ERROR and IRQ_STATUS bits of an event
are set by the same transfers, within the same time.

Near an event a read may therefore show the state before or after it. For
example, a read whose edge comes 50 ns after a frame ends may return FRAMES
with or without that frame, and a read 90 ns after it must count it.

The resets change this as follows:

* No transfer starts while ``rst_n`` is asserted, so reads during ``rst_n``
  return the last state that landed, which can be up to one crossing time
  older than the assertion, or from before an earlier assertion if ``rst_n``
  comes again within one crossing time of its release. The state after the
  release (FRAMES 0, STATUS.set 0, or 1 once a pending set is taken at the
  first boundary, and STATUS.busy high once the frame opens) shows within one
  crossing time of the release. An ERROR or IRQ_STATUS event less than one
  crossing time before the assertion of ``rst_n`` may be lost.
* ``presetn`` clears STATUS and FRAMES. They read 0 until the first transfer
  after the release lands, which is within one crossing time of the release,
  or of the release of ``rst_n`` if that comes later. A transfer that reached
  the ``pclk`` side while ``presetn`` was asserted sets only its events, at
  the first ``pclk`` edge after the release. Every event that came while
  ``presetn`` was asserted, or that a transfer under way at the assertion
  carried, sets its ERROR and IRQ_STATUS bits within one crossing time of the
  release.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - window banks
     - refill writes and candidate or patch reads
     - one access a cycle; reads of a block only touch strips that are complete and not yet released, writes only free slots, so the order never changes a result
   * - current field row memory
     - read of the row above against the in-place write of the current row
     - the row-above words of block x+1 are read before block x is written at the same address, so a block always sees the previous row's vector
   * - previous field memories
     - temporal reads against field stream writes
     - a field row is written only into the memory that no block of the current block row reads
   * - held register set
     - APB writes against the ``clk`` side taking the set
     - the held set is written only by COMMIT and only while no commit is pending, so the ``clk`` side takes either the whole old set or the whole new one
   * - status transfer
     - ``clk`` side events against APB reads and RW1C writes
     - a write of 1 clears the bits set before the write; an event in the same ``pclk`` cycle as the clear stays set

Resets
------

``rst_n`` and ``presetn`` are each synchronized in their own domain. Each
asserts at once and releases on its clock. While a reset is asserted, no port
of its domain accepts a transfer: ``prev_tready``, ``next_tready``,
``field_tready`` and ``vec_tvalid`` are low from the assertion of ``rst_n``,
and ``pready`` is low from the assertion of ``presetn``.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n`` alone
     - 8 ``clk`` cycles
     - the frame in progress is abandoned; the set in use returns to the reset values of the registers (so ``temporal_off`` is 0 in release 2.1); FRAMES and STATUS.set clear; a commit pending on the ``pclk`` side is taken whole at the first boundary after the release; the ``pclk`` registers are unchanged, and STATUS and FRAMES show the change as given in Status reads
   * - ``presetn`` alone
     - 4 ``pclk`` cycles
     - the registers return to their reset values (CONTROL included in release 2.1); a pending commit is either taken whole by the ``clk`` side or dropped; the frame in progress and the set in use are unchanged; a status transfer under way is either delivered after the release or repeated; STATUS and FRAMES read 0 until a status transfer lands (see Status reads)
   * - both
     - the longer of the two
     - as after power-up

With no commit pending, the first frame after ``rst_n`` alone therefore runs
at 240 by 135 blocks with the reset values of PENALTY, OCCLUSION, UNRELIABLE,
SEED and CONTROL, whatever the programmed registers hold.

The first transfer after a reset can come in the first cycle after its
release: on ``pclk`` a setup phase, on ``clk`` a ``tuser`` beat once the
stream has opened. Every ``tready`` is high after the fourth ``clk`` edge at
which ``rst_n`` is sampled high.

After ``rst_n`` alone, all three sources must restart at the first beat of
the same frame, because the block drops every beat before each stream's
``tuser`` beat. A source that restarts at a later frame than the others pairs
frames wrongly and nothing in the block can detect it.

Scan
----

In shift mode ``scan_en`` is high and both clocks run at 100 MHz. There are 17
chains: ``scan_in[k]`` to ``scan_out[k]`` for k from 0 to 15 on ``clk`` and
k = 16 on ``pclk``. In functional use ``scan_en`` must be held at 0.
