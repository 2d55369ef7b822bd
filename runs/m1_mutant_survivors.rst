M1: the mutant survivors of R10 and two reset findings
======================================================

R10's sign-off run left four mutants alive (numbers from its ``mutants/mutants.csv``). Each was
read against the RTL and built by hand into a copy of the sources, and all twelve bench runs passed
on each. M1 is the function part of the sign-off command on the bench that answers them:
``signoff run signoff/fec_analyzer.toml --only lock,design,bench,coverage,mutants -j 6`` at the
commit that brings this record. It draws the same mutants as R10, since the draw follows the RTL's
text and the RTL did not change.

Survivors
---------

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Mutant
     - Change
     - Answer
   * - 22
     - The irq synchronizer's first stage on the falling pclk edge
     - Not equivalent: irq moves one pclk cycle earlier at some phases. The interface gave no
       timing for irq, so nothing could reject it. It now gives irq's timing against a write to
       IRQ_STATUS or IRQ_ENABLE, and the bench checks every such write (86 in ``apb``, 84 of them
       changing irq, 32 at the edge that raises PREADY and 52 one edge later, started at all eight
       trg_clk phases). Caught by ``apb`` in M1.
   * - 26
     - Bit 0 of ``access_lane`` in the error mapper inverted while it holds
     - Equivalent in the block: the lane is wrong only in the issue stage and right again in the
       modify stage, which alone reads it, because the register bank starts one map access at a
       time. ``formal/mutants.sh`` proves the mapper and its mutant equal at every memory pin under
       the real register bank, by k-induction (8 s). Sign-off's proof step leaves it undecided.
   * - 95
     - The reset value of ``bundle_toggle`` in the event builder inverted
     - Equivalent given the reset order: the burst queue's copy follows the toggle through reset,
       and the one change at the first reset reaches ``new_bundle`` at a clk_log edge where
       ``rst_log`` is already high. A first proof shows that order on the real clock and reset
       block with every input free (abc pdr); a second proves the event builder, burst queue and
       record queue equal to their mutant under it (k-induction). Sign-off leaves it undecided.
   * - 11
     - Bit 28 of MAP_DATA_HI stuck at 0
     - Not equivalent, and out of a bench's reach: it shows only once a map counter reaches 2^60.
       ``formal/mutants.sh`` proves that a MAP_DATA_HI read returns bits 63 to 32 of the last
       counter read for any counter value, and that proof fails on the mutant. Sign-off's count
       does not include it, so the mutant stays a survivor there.

Each task of ``formal/mutants.sh`` has a broken copy that must fail on a named assertion, and did
(the access_lane lane inverted at the load, the toggle flipped in every reset cycle, ``rst_log``
one clk_flit edge late, and the MAP_DATA_HI mutant itself). The script passes in 23 s and runs in
``make formal``.

Reset findings
--------------

Writing the irq check turned up a seed dependence in the reset runs: ``reset_both`` failed at seeds
8, 26 and 35 (of 1 to 60) with ``WIDTH_ERR reads 2, expected 0 to 0``. At seed 8 the lane lags are
3, 2, 1, 4, 1, 0, 3 and 4 words; the internal reset ends at 623.5 ns, while ordered set 4 passes,
so lane 5 sees SOS0 inside the reset and does not lock. The other lanes lock, wait until their
FIFOs are full and are released as 11011111, an illegal pattern (first count at 633.5 ns); lane 5
locks at ordered set 5 and is still inside its DESKEW_DEPTH + 2 hold-off there (second count at
780.5 ns) and joins at ordered set 6. The interface's rules for the release and for pending lanes
give exactly this, so the bench was stricter than the specification. The interface now says that
the release read is a flit boundary and describes the case, the bench accepts 0 or 2 after a reset
of a running link with unequal lags, and ``reset_both`` runs at seed 8 in place of seed 7 (the
command allows twelve bench runs). Seeds 1 to 60 of ``reset_both`` and ``reset_datapath`` then pass.

The same case with lanes 0 to 3 (or 0 and 1) late gives a legal x4 (or x2) release: the block
decodes x8 data as narrower flits and sends 60 (or 30) garbled flits to the capture port until the
early lanes join (design review row 44). The new run ``reset_subset`` times the reset against the
ordered sets so that this happens on every seed, and fails::

  reset_subset: garbled flit at 1079.5 ns (sequence 0), expected width x8, captured at x4, released lanes 0f
  BENCH FAIL: 1 errors

The same fault comes without a reset when lanes 4 to 7 need more slips than lanes 0 to 3, because
a lane that is still slipping presents words with their valid bit low, like an idle lane. The run
``lock_subset`` starts such a link from reset and again by CTRL.RELOCK (264 and 256 garbled
flits), and fails::

  lock_subset: garbled flit at 238.5 ns (sequence 0), expected width x8, captured at x4, released lanes 0f
  BENCH FAIL: 1 errors

Both are listed misses, not sign-off bench runs. ``make known-misses`` builds the bench and passes
only while each run fails exactly so. It was seen to fail on a run that passes (``width``: "now
passes; take it off the list of misses") and on a failure pattern that does not match.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - R10
     - M1
   * - Mutants, all modules
     - 27 of 30 caught, 1 proved equivalent (90%)
     - 28 of 30 caught, 1 proved equivalent (93.3%)
   * - Mutants, control logic
     - 19 of 20 (95%)
     - 19 of 20 (95%)
   * - Survivors
     - 11, 22, 26, 95
     - 11, 26, 95 (26 and 95 proved equivalent by ``make formal``)
   * - Line and branch coverage
     - 98.05%, 97.85%
     - 98.05%, 97.85%
   * - Bench runs
     - 12 pass
     - 12 pass (``reset_both`` at seed 8); ``reset_subset`` and ``lock_subset`` fail, listed

The same command run again after ``lock_subset`` was added to the bench (and the lock check
against the locked limits) gave the same figures. The sign-off command's gate simulation with the
bench before that addition on R10's synthesized and final netlists
(``--only gatesim``, R10's build folder) passed 24 of 24 items in 410 s, so the new checks hold on
the layout too. Not run for M1: the layout checks and the rest of the sign-off command, which M1
does not touch (the RTL and the layout are R10's). Seeds beyond 60 of the reset runs, beyond 20
of ``reset_subset`` and beyond 12 of ``lock_subset`` were not run. A prototype of the candidate fix
of design review row 44 (not laid out, and not in the RTL here) passes both listed runs and the
twelve bench runs.
