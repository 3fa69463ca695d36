Runs 39 to 41: release bars, the bench's sweeps, the setup goal again
=====================================================================

These runs follow run 38 (``017-eco2.rst``) on its build, a clean clone
with ``build`` linked to an empty folder at commit 133d00b. Release 2.0's
database and the ECO's are byte for byte run 38's in all of them, since
neither the flow, the ECO stage nor their inputs changed, so the layout is
the one drawn in ``017-eco2-cells.png``:

.. image:: 017-eco2-cells.png
   :alt: The ECO's 24 cells as black dots over the routed block, coloured by unit

Run 39: release bars on release 2.0's configurations
----------------------------------------------------

Release 2.0's ``[files]`` moved from ``signoff/mvr_common.toml`` into
``signoff/mvr.toml`` and ``signoff/mvr_4k144.toml`` for ECO 2, after tag
v2.0's ``--release`` runs. From commit 6222c28 on run 38's build::

   signoff run signoff/mvr.toml -j 8 --release --out build/signoff/rel_mvr
   signoff run signoff/mvr_4k144.toml -j 8 --release --out build/signoff/rel_mvr_4k144

.. code-block:: text

   SIGNOFF PASS mvr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mvr_4k144: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Both configurations judge the same database as before the move, with the
same figures as run 38 (setup +147.1 ps at 841.7 ps and +24.5 ps at 701.4
ps, power 51.845 and 62.256 mW), and the record check found every figure
within its bound of ``runs/signoff.csv``.

The bench's sweeps
------------------

Run 38's record listed two gaps in the release 2.1 bench. In the reset
runs ``presetn`` never came while the ``clk`` side took a pending commit,
so the block dropped the commit every time and the other outcome that the
specification allows, the set taken whole, was never seen. And no COMMIT
landed near a frame boundary. The bench patch now sweeps both, from what
it sees at the ports, with a frame content in which PENALTY, SEED and the
thresholds change the output words while temporal candidates are on. Each
committed set flips ``temporal_off`` and changes the other fields, and is
drawn until the old set, the new one and both mixes of the two give
different words, so a set taken in part fails the word checks.

.. list-table::
   :header-rows: 1

   * - Run
     - Sweep
     - Outcome on the patched RTL (four-state simulator, 841.7 ps)
   * - ``+test=control_resets +seed=8``
     - ``presetn`` at its minimum length at each ``clk`` cycle from 24 before to 80 after a frame's last output word, with the commit pending, 105 steps
     - 89 taken whole (10 with ``presetn`` before the next frame's ``tuser`` beat), 16 dropped; all dropped up to 13 cycles before the last word, mixed from 12 to 7 before it by the ``pclk`` phase, all taken from 6 before it on; COMMIT read pending up to 29.6 cycles after the last word
   * - ``+test=control +seed=7``
     - a COMMIT write that completes in each ``pclk`` cycle from 8 before to 4 after a frame's last output word, 14 steps
     - the next frame takes the new set from 8 to 1 cycles before, the old set from 0 to 4 after, and the frame after that always the new set

Three copies of the patched RTL with a fault in the commit's path, kept
outside the repository, show that the sweeps catch what the old runs did
not. With ``presetn`` clearing the held ``temporal_off``, the old bench
passed and the new ``control_resets`` failed at 12 cycles before the last
word (``BENCH FAIL frame 40 block (2, 0): got 0005d828 ..., expected
7179f607``). With ``temporal_off`` loaded into the set in use at every
frame boundary, commit or not, the old ``control`` passed and the new one
failed at offset 0. With the ``clk`` side taking the bit from CONTROL
rather than from the held set, the old ``control`` run already failed, and
of the two ``control_resets`` runs only the new one.

The bench's rule for a commit in flight changed with it: a frame that opens
in the half ``pclk`` cycle between the COMMIT write's completion and the
bench marking it outstanding may now take either set, which STATUS.set then
tells, as the specification allows. The nine other runs give the same logs
as before. All eleven runs pass in the four-state simulator, and in
sign-off's bench (below). The longer runs have 278,828 and 534,659 ``clk``
cycles against 65,063 and 147,961. Sign-off's bench check alone
(``--only bench`` on 4 cores, beside a sign-off run) took 352 s, most of it
compiling the bench, so CI's time barely moves.

The same access counts now catch a mutant that release 2.0's locked bench
cannot: ``ce_q`` stuck at 1 in the field memory wrapper of ``u_field2``
(row ``mutant_field_ce_hold`` in ``tb/pending``) fails ``+test=temporal
+seed=6`` with 12 previous-field reads in a frame with ``temporal_off``
set, while ``+test=workload`` still passes on it.

Run 40: both ECO configurations after the bench change
------------------------------------------------------

After the bench change, from commit 3587ff4 on the same build, the
patched sources were made again (``make eco2-sources``) and each ECO
configuration was judged in a whole run::

   signoff run signoff/mvr_eco2.toml -j 8 --record
   signoff run signoff/mvr_eco2_4k144.toml -j 8 --record

.. code-block:: text

   SIGNOFF PASS mvr_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   figures: ... power_mw=51.846 period_ns=0.8417 setup_slack_ns=0.14945 hold_slack_ns=0.002929
   OPEN  goals        11 of 12 items passed, 0 s
           fail setup_slack_func_SS_ns: 0.021376 (at least 0.0225) [open: tool: ...]
   SIGNOFF OPEN mvr_eco2_4k144 (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

Bench, coverage, mutants and gate simulation passed with the sweeps in:
all eleven runs on the RTL, and on both netlists from three random start
states and from ones. Coverage (99.665% of lines, 98.318% of branches) and
the mutants (29 of 30 drawn and 19 of 20 in the control logic caught) read
as in run 38, with one survivor in each draw, the mutants of release 2.0's
rows ``mutant_read_valid_reset`` and ``mutant_final_last_enable``. Every other
figure equals run 38's, so ``runs/signoff.csv`` did not change. The own
random-start check with the new bench (``make eco2-check-random-start``)
passed all 33 runs. A clean clone of commit 0681360 passed ``.ci/run`` with
an empty HOME in 32 minutes on 4 cores, beside these runs.

The setup goal at 701.4 ps, tried again
---------------------------------------

Sign-off is the same version as in run 38 (1.6d), so the goal reads the
same. ``make mean-arrival`` lists the registers nearest the mean arrival of
``clk`` at SS in a sign-off run, with their early and late arrivals, from
the run's database and parasitics and the functional constraints, and it
names the register that sign-off's own procedure takes:

.. code-block:: text

   release 2.0 (run 38, full_4k144): mean 301.7333 ps over 11,981 registers, sign-off's register u_fetch_next.wr_odd[24]
          off     middle      early       late  register
       0.0002   301.7335   279.5981   323.8688  u_fetch_next.wr_odd[24]
       0.0024   301.7309   278.2418   325.2200  u_seq.block_y[6]
       0.0024   301.7357   278.2457   325.2258  u_seq.block_y[3]
       0.0028   301.7361   275.3574   328.1147  u_win_prev.g_bank[2].u_bank.wdata_q[30]
       0.0041   301.7292   278.0401   325.4183  u_fetch_next.entry_q[0][1]

   release 2.1 (run 38, eco2_4k144): mean 301.7341 ps over 11,982 registers, sign-off's register u_cand.taken_update[1][3]
       0.0004   301.7345   276.4324   327.0365  u_cand.taken_update[1][3]
       0.0005   301.7336   278.2440   325.2232  u_seq.block_y[6]
       0.0021   301.7362   279.6004   323.8720  u_fetch_next.wr_odd[24]
       0.0022   301.7319   278.0423   325.4215  u_fetch_next.entry_q[0][1]

Every input and output budget counts from the late arrival of that one
register for setup. On release 2.0's database the ten registers nearest the
mean lie 0.0003 to 0.009 ps apart, and their late arrivals span 4.2 ps, so
the worst port path would read anywhere from 20.3 to 24.5 ps depending on
which of them the procedure took. Release 2.0's pick gave the best of
them. The ECO's only new ``clk`` register, ``in_use[93]``, arrives 7.1 ps
before the mean, which moves the mean 0.0006 ps earlier. Its stub loads the
leaf's seven other flops, which arrive 0.5 to 0.7 ps later (0.0003 ps on the
mean), and most other registers moved by a few thousandths of a picosecond
(5,058 of them by 0.003 ps), most likely through the coupling of the ECO's
new wires (0.0010 ps on the mean). The mean moved 0.0008 ps later in all,
and the procedure took ``taken_update[1][3]``, whose late arrival is 3.2 ps
after ``wr_odd[24]``'s.

No third layout attempt was made. ``in_use[93]`` must sit on a leaf of the
set gate, whose ten leaves all arrive 2.9 to 8.9 ps before the mean, so the
new sink moves the mean by 0.0002 to 0.0007 ps whichever leaf it takes, and
its stub and wires move it by about as much again. Which register the procedure
then takes is decided at a ten-thousandth of a picosecond, below anything
that placement or routing controls, so choosing the leaf for the goal would
choose the reference register by chance, with no path changed. The row in
``tb/pending`` stays a ``tool:`` row with ``make check-reference-slack`` as
its stand-in, which times both databases against release 2.0's reference
registers and reads 24.5 ps for both.

Run 41: release bars on the ECO at 841.7 ps
-------------------------------------------

With run 40's figures in ``runs/signoff.csv`` (unchanged from run 38's),
from commit 0681360 on the same build::

   signoff run signoff/mvr_eco2.toml -j 8 --release --out build/signoff/rel_eco2_41

.. code-block:: text

   figures: ... power_mw=51.846 period_ns=0.8417 setup_slack_ns=0.14945 hold_slack_ns=0.002929
   SIGNOFF PASS mvr_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

So ``--release`` has passed on three of the four configurations after the
bench change or the move of ``[files]``: ``mvr`` and ``mvr_4k144`` (run 39)
and ``mvr_eco2`` (run 41). It was not run on ``mvr_eco2_4k144``, which
fails it while the setup goal is open.

Not checked
-----------

- Inside one offset of the sweeps, the phase of the other clock is not
  swept: each offset is tried once, at the phase that the frame timing
  gives, and that phase is the same for every seed. The window in which a
  take depends on that phase is about two ``clk`` cycles wide.
- From about 4 cycles after the last word on, the next frame has already
  opened, so the sweep's steps there can only find the set taken; they
  check that ``presetn`` leaves the running frame and the set in use alone.
- The ``presetn`` sweep uses 133 of the bench's 160 frames; if frame lengths
  grew, the run would fail for want of frames rather than skip offsets.
- ``--release`` on ``mvr_eco2_4k144``, which fails while its setup goal is
  open.
- A timing simulation of a scan shift, and the SRAM timing and power beyond
  their estimates, as for release 2.0.
