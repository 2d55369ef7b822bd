M2: the function sign-off of the repaired RTL
=============================================

M2 is the function part of the sign-off command on the RTL that repairs design review rows 44 to
50, with the testbench that checks each of those faults: ``signoff run --only
design,bench,coverage,mutants -j 6`` on the RTL, testbench and model of commit 12e351d.

.. list-table::
   :header-rows: 1

   * - Check
     - M1 (RTL of R10, bench of M1)
     - M2
   * - bench
     - 12 runs pass, reset_subset and lock_subset listed misses
     - 12 runs pass; the two former misses are checks inside ``lock`` and ``reset_datapath``
   * - simulation time of the twelve runs
     - 3.4 s (M1's bench on R10's RTL, on the same machine)
     - 6.3 s (limit 40 s)
   * - line and branch coverage
     - 98.05% and 97.85%
     - 98.13% and 97.96%
   * - mutants, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - latency, flit interval
     - 8.5, 2.0 clk_flit cycles
     - 8.5, 2.0 clk_flit cycles

The survivors are the three mutants of M1 under the draw's new numbers (11, 25 and 95): bit 28 of
MAP_DATA_HI stuck at 0, bit 0 of the error mapper's ``access_lane`` inverted at its load, and the
event builder's bundle toggle flipped in reset. ``make formal`` proves the first for any counter
value and the other two to change no output, as in M1.

Each new check was seen to fail on the RTL of R10 with only its two scrambler functions changed to
the Galois register (the scrambler check fails every run on the unchanged RTL), and each repair,
put back to its old form alone, fails only the runs that check it:

.. list-table::
   :header-rows: 1

   * - Old form put back
     - Runs that fail
   * - replay log
     - apb
   * - step of an ordered-set read
     - skew
   * - freshness limit
     - width
   * - FIFO discard
     - width
   * - release rule
     - skew, width, lock, reset_datapath, reset_both

Not run here: gate simulation, equivalence and the rtl check, which need the layout (run R13).
