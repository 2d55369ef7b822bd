M3: the function sign-off after the alignment mends
===================================================

M3 is the function part of the sign-off command on the RTL that mends design review rows 53 to
55, with the testbench checks of those faults: ``signoff run --only
lock,design,bench,coverage,mutants -j 6`` on commit d24ff1d, in a checkout without the locked
limits, so the lock comparison reported that it did not apply.

The three mends are in the deskew FIFO and its control. Every lane's lock counts as confirmed once
every lane has stopped (the cycle after an empty flit boundary, or every ``phy_rx_valid`` low while
the link is unaligned after it has been aligned since reset or CTRL.RELOCK), so lanes that a narrower
link left out join the link with which the lanes return. Each FIFO holds 2 x DESKEW_DEPTH - 2
words, so a lane that returns DESKEW_DEPTH words early soon after a narrowing can wait for the
fill that the stopped lanes left on the admitted lanes; the first alignment still gives a marked
word up after DESKEW_DEPTH stored words. An overflowed lane keeps its overflow flag until it is
drained, and neither jumps to a stored marked word nor waits at one.

.. list-table::
   :header-rows: 1

   * - Check
     - M2 (RTL 12e351d)
     - M3 (d24ff1d)
   * - bench
     - 12 runs pass
     - 12 runs pass, with the new checks in ``width`` and ``skew``
   * - simulation time of the twelve runs
     - 6.3 s
     - 6.13 s (limit 40 s)
   * - line and branch coverage
     - 98.13% and 97.96%
     - 98.15% and 97.99%
   * - mutants, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - latency, flit interval
     - 8.5, 2.0 clk_flit cycles
     - 8.5, 2.0 clk_flit cycles

The survivors are M1's three mutants under the draw's numbers 11, 25 and 96, which ``make formal``
covers as before. Among the caught mutants, the overflow term of the drain's jump (a control
mutant) is caught by ``width`` and the FIFO's wrap at its sixth entry by ``skew``.

Each new check was run on the RTL before the mends (commit a41da6d) and failed there:

.. list-table::
   :header-rows: 1

   * - Fault
     - Run
     - Failure on the RTL before the mends
   * - returns at a wider width after every lane stopped (row 54)
     - width
     - all 8 widening cases, for example "flit N, one of the first flits after a 100-cycle stop of
       every lane at x2, returning at x8 with delays 1 1 0 0 1 0 1 1, did not come out"; the 3
       same-width cases pass
   * - widening before an ordered set drained the narrowing fill (row 53)
     - width
     - 9 of 9 cases and 8 of 8 at the least spacing, for example "x8 to x4 with lane 7 late, and
       back to x8 with lanes 4 to 7 3 words early and their ordered set 10 cycles ahead: ALIGN_ERR
       counted 1, expected 0"
   * - alignment error beside a full FIFO (row 55)
     - skew
     - the fault's case and 3 drawn word losses: "lane 7 loses 4 words at x8 with delays 2 2 1 1 2
       0 4 4: ALIGN_ERR counted 2, expected 1"; word gains did not double the count

Two existing checks accepted the old behaviour and now require the first flits: a restart after a
stop of every lane, and a widening soon after a start, each deliver their first 4 flits.

Not run here: the mends put back one at a time, and gate simulation, equivalence and the rtl check,
which need the layout (run R15).
