Runs 42 to 45: ECO 3, status events across presetn
===================================================

Release 2.0 lost the status events that came while ``presetn`` was held.
The ``pclk`` side's request synchronizer of the status handshake is also its
acknowledge, and it has no reset, so it kept answering while ``presetn``
held the capture off. The ``clk`` side took each snapshot as delivered and
cleared its event accumulators at the next send. On release 2.0's RTL the
two new bench runs below fail: after a ``presetn`` held across a dropped
beat and a whole frame, ERROR read 0x00, IRQ_STATUS 0 and ``irq`` stayed
low, while FRAMES counted the frame.

ECO 3 mends it on release 2.0's routed database, as ECO 2 did for release
2.1: ``eco/eco3_rtl.patch`` for a copy of ``rtl/``, ``eco/eco3.tcl`` for the
database (flow variant eco3), and the plan in doc/plan.rst (ECO 3).

The mend
--------

The first form of the patch held the synchronizer's second stage high in
``presetn`` and cleared the whole ``clk``-side snapshot on ``rst_n``. Two
faults came out of it before any layout run. Clearing the snapshot let a
transfer in flight at an ``rst_n`` assertion land as zeros, so STATUS and
FRAMES read 0 during ``rst_n``. The snapshot held through ``presetn`` also
landed its state at the release, which can be older than the crossing
time: the locked run ``+test=resets +seed=1`` failed at 182,948.1 ns with a
STATUS read of 3 that no state of the last 83.4 ns gives, and the new run
``+test=presetn_reads`` read FRAMES 2, neither 0 nor the current 3, 33.3 ns
after the release. The patch as committed clears only the snapshot's event
bits on ``rst_n``, and ``status_live`` lets the first capture after
``presetn`` set events only. With it, all locked runs and the three new ones
pass at both rates in the four-state simulator.

The ECO stage
-------------

``eco/eco3.tcl`` found every object by name and checked the connections it
uses: the inverter behind the first stage, the AO32 gates of the 18 state
registers with their shared load, keep and reset nets, the reset path of
IRQ_ENABLE bit 0, and the AND2 of ``status_req`` with the acknowledge on A.
It added 14 cells and removed, resized and moved none.

.. list-table::
   :header-rows: 1

   * - Cell
     - Function
     - Legalized at (um)
   * - ``u_regs.status_live`` (``SDFHx1``)
     - 0 in ``presetn``, on the ``pclk`` chain after ``status_req_seen``
     - (119.988, 54.000)
   * - ``eco3_status_load`` (``NOR2x1``), ``eco3_status_keep`` (``AO21x1``)
     - load and keep selects of STATUS and FRAMES with ``status_live``
     - (119.610, 54.810), (120.906, 54.540)
   * - ``eco3_status_req_hold`` (``AO21x1``)
     - ``meta | (sync & !presetn)`` into the second stage
     - (119.880, 58.320)
   * - ``eco3_status_events_reset_n`` (``BUFx2``) and nine ``AND2x2``
     - the snapshot's done, taken and error bits cleared on ``rst_n``
     - beside each bit, 54.5 to 97.2 in y

33 nets were routed again, with no router violation. The stage's own
timing, on its extraction with the flow's corners, reads setup +21.3 ps and
hold +5.2 ps at WC, and setup +104.3 ps and hold -3.3 ps at BC. The worst
hold through a new cell at either corner is +26.8 ps, at ``status_live``, so
the BC path of -3.3 ps runs through none of them; it was not listed.
Sign-off's hold at FF is +2.9 ps, as release 2.0's (run 43). The ``pclk`` chain
has 262 flops, the ``clk`` chains are release 2.0's, and ``clk`` has no new
sink.

.. image:: 019-eco3-cells.png

The ECO's cells as black dots (``make eco3-picture``): the ``pclk`` cells
in the register bank at the centre, and the event gates beside the snapshot
bits north of it.

The crossing check of sign-off failed once, on the first timing pass: the
hold puts logic from the second stage back into its own data, which the
synchronizer scheme allows only for a net listed under ``gated_by``. Both
ECO 3 configurations now list ``u_regs.u_status_req_sync.sync_q`` there,
with the reason, and the check passes.

Bench runs
----------

``eco/eco3_tb.patch`` adds three runs to a copy of release 2.0's bench and
only adds lines. Its author did not write the RTL.

.. list-table::
   :header-rows: 1

   * - Run
     - Release 2.0's RTL
     - ECO 3's RTL
   * - ``+test=presetn_events +seed=9``: eight rounds of ``presetn`` across a dropped beat and a frame
     - fails: ERROR 00, IRQ_STATUS 0, irq 0, expected 40, 5, 1 (4,073.1 ns at 841.7 ps)
     - passes at both rates
   * - ``+test=presetn_frame_end +seed=10``: ``presetn`` at each ``pclk`` cycle from a frame end past its landing, four passes
     - fails at the first offset (15,293.1 ns at 841.7 ps)
     - passes at both rates
   * - ``+test=presetn_reads +seed=11``: STATUS and FRAMES 0 to 9 ``pclk`` cycles after a ``presetn`` across a frame
     - passes
     - passes at both rates; failed on the first form of the patch

Eight faulty copies of the patched RTL were made outside the repository.
Seven were caught by the new runs. The hold removed, the ``clk`` side
acknowledging past the hold, frame-done events not gathered and a slower
request were caught by both sweeps. The ``presetn`` capture flag not
cleared and a wrong ``irq`` equation were caught by the frame-end sweep.
The snapshot's events not cleared on ``rst_n`` were caught only from an
unknown power-up state, in the four-state simulator, and not in the
two-state one, which starts every register at 0. A hold that lets the
request fall but not rise was caught at 841.7 ps only: a transfer past the
synchronizer but not yet captured is lost only if ``presetn`` falls in the
one cycle before its landing, and the bench judges that cycle only for
frames that land at the earliest edge seen in its reference frames. The
strict offsets are also taken from those reference frames, so a design that
landed earlier than all of them could be failed wrongly; this was not seen.

Sign-off
--------

Run 42 was one whole sign-off of ``mvr_eco3_4k144`` at commit 342fc61, on
the ECO database built in the working build, before the bench patch. Every
check passed but the record, which had no row for the new configuration
yet: setup +24.5 ps and hold +2.9 ps at FF, as release 2.0, skew 41.8 ps,
62.256 mW at the virus, 1.82% IR drop, 14 cells added, none moved, and 28
of 30 mutants caught, the survivors being release 2.0's rows.

Run 43 was ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of
commit 3827a5f with an empty build folder. The flow rebuilt release 2.0's
database with the same DEF as the working build, and with the same figures
as run 38, so ``runs/signoff.csv`` kept release 2.0's rows and gained the
ECO's. The ECO stage gave the same DEF as in the working build. From the
log:

.. code-block:: text

   SIGNOFF PASS mvr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mvr_4k144: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mvr_eco3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mvr_eco3_4k144: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   (mvr_eco3_4k144)
   PASS  bench        14 of 14 items passed, 1573 s
   PASS  gatesim      20 of 20 items passed, 1956 s
   PASS  goals        12 of 12 items passed, 0 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (``mvr_4k144``)
     - ECO 3 (``mvr_eco3_4k144``)
     - ECO 3 at 841.7 ps (``mvr_eco3``)
   * - setup at SS (ps)
     - +24.5
     - +24.5
     - +147.1
   * - hold at FF (ps)
     - +2.9
     - +2.9
     - +2.9
   * - ``clock_skew_ns``
     - 0.0418
     - 0.0418
     - 0.0418
   * - power at the virus (mW)
     - 62.256
     - 62.256
     - 51.845
   * - IR drop at the virus
     - 1.82%
     - 1.82%
     - 1.52%
   * - placed cells, cell area (um2)
     - 54,109, 8,883.0
     - 54,123, 8,884.5
     - the same
   * - bench runs, mutants caught
     - 11, 28 of 30
     - 14, 28 of 30
     - 14, 28 of 30

Setup kept release 2.0's figure at both rates, as the ECO adds no ``clk``
sink; the reference register itself was not listed with ``make
mean-arrival``. The layout checks then passed on release 2.0's database and
every own check on the ECO's, ``reference_setup_slack`` included (24.5 ps
and 147.1 ps against release 2.0's reference registers). A local ``.ci/run`` on a clean clone of the same commit with an
empty HOME passed in 29 minutes on 4 cores, beside run 43.

Runs 44 and 45: run 44 was ``signoff run signoff/mvr_eco3_4k144.toml --release`` from
commit ce2ebf3, which adds the ECO's rows to ``runs/signoff.csv``, on run
43's build:

.. code-block:: text

   SIGNOFF PASS mvr_eco3_4k144: 30 passed; not applicable: antenna, rebuilt, levels, faults

Run 45 was the same on ``mvr_eco3``:

.. code-block:: text

   SIGNOFF PASS mvr_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults

What was not run: a timing simulation of the new logic, and a
sweep of ``presetn`` against ``rst_n`` across a status transfer, beyond the
locked runs' reset rounds.
