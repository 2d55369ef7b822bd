fec_analyzer 1.0
================

Release 1.0 of fec_analyzer is the RTL, testbench, constraints, flow and hand-off views of the
receive error analyzer, and the routed layout that ``make`` builds from them. It is released from
commit 49aef4d, tagged v1.0 on the branch release/1.0. Its flow is that of commit ce14d27 for
every stage to the end of sign-off, and it writes the Liberty views without the clock ports'
driving cell. The figures below come from its release run R6, ``make signoff
SIGNOFF_FLAGS=--record THREADS=8`` from a clean checkout into an empty build folder. The machine's
out-of-memory killer stopped R6's detailed route once, and the same command at the same commit
went on from that stage. R6 built exactly the layout of run R5 (the same final DEF and netlist).
The block is not signed off: the sign-off verdict of R6 is SIGNOFF OPEN, with every open item
under a pending row, and the open items below say why.

Delivered
---------

.. list-table::
   :header-rows: 1

   * - Item
     - Where
   * - RTL, one module per file, top ``fec_analyzer``
     - ``rtl/``, listed in ``design.json``
   * - Testbench, reference model, vectors and the four-state reset bench
     - ``tb/``, ``model/``, ``tests/``
   * - Mapper read-modify-write proof
     - ``formal/``
   * - Constraints for func and shift mode, with a reason above every exception
     - ``constraints/func.sdc``, ``constraints/func_scan.sdc``, ``constraints/shift.sdc``
   * - Pin order and its generator
     - ``constraints/pin_order.cfg``, ``scripts/pin_order.py``
   * - Flow from RTL to GDS and views, and the own checks
     - ``Makefile``, ``flow/``, ``scripts/``
   * - Routed database, GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC of both modes
     - built by ``make signoff`` (or ``make gds views``) into ``build/fec_analyzer/``
   * - Integration notes: views, constraints, clocks, resets, scan, pins, power
     - ``doc/integration.rst``
   * - Clock-tree and crossing reports of the release run
     - ``runs/r5_release.rst``
   * - Sign-off configuration, locked limits and open items
     - ``signoff/``

Rebuilding
----------

You need the tools that the README lists, among them the ``signoff`` command, and ``$FLOW_HOME``
pointing at OpenROAD-flow-scripts for the ASAP7 platform files. From a clean checkout of
the tag v1.0 run::

    make signoff SIGNOFF_FLAGS=--record THREADS=8

Every stage runs in its own OpenROAD or Yosys session and writes its database under
``build/fec_analyzer/``. A stage reruns only when the content of its inputs or its settings
change. The thread count is part of the settings, because the placer and router give the same
result only at the same count. Run R5 took 154 minutes to the end of detailed routing, 77.5 for the ECO with one retry of its
route, 5 for the final stages and views, and 45 for the sign-off run with the own checks beside
it.

Release run
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - R6
   * - Sign-off verdict
     - SIGNOFF OPEN, 24 checks passed; drc, routing, slack and electrical open, each item under a
       pending row, as listed below
   * - Setup at SS, TT and FF, both modes
     - met, worst +3.4 ps
   * - Port budgets, both modes
     - met
   * - Hold at SS and FF
     - -0.7 ps at FF on 1 endpoint
   * - Clock-pin slew (60 ps at TT)
     - met
   * - Slew 320 ps
     - 26 pins over at SS, worst 606 ps
   * - Router violations, DRC, LVS
     - 4 violations, 2 M4.S.2 markers, no short
   * - Power, IR drop
     - 147.0 mW, VDD 2.63% and VSS 1.38%
   * - Cells, SLVT share, utilization
     - 138,858 cells, 13.6% SLVT, 59.5%
   * - Latency, flit interval at x8
     - 8.50 and 2.00 clk_flit cycles
   * - Own clock report at SS
     - clk_lane insertion 389.1 ps, skews 100.7 / 78.9 / 73.8 ps, clk_log to clk_lane -88.0 to
       -36.2 ps
   * - Own crossing report
     - every crossing meets setup and hold at SS and FF; clk_log to clk_lane skew -92.4 to
       -38.0 ps at SS
   * - Scan shift on the final netlist, four-state reset check
     - pass (40 chains)

The clock-tree and crossing report excerpts, the stage figures and the sign-off lines are in
``runs/r6_release.rst`` and, for the stages that R6 repeated, ``runs/r5_release.rst``. The
recorded figures are in ``runs/signoff.csv``.

Open items
----------

Each item is also in ``signoff/pending`` with its figure and cause.

- Clock trees (own clock and crossing reports): clk_lane insertion 389.1 ps against 350, clk_lane
  skew 100.7 ps against 80, and the clk_log to clk_lane crossing at -88.0 to -36.2 ps against 80.
  Four clk_lane leaves of the status registers at the east edge hang on a slow-pin buffer in the
  west over 124 um of wire, and the clk_log registers that launch into clk_lane are clocked after
  their captures.
- Hold: -0.7 ps at FF on one data input of replay-log SRAM 5, in func and shift mode.
- Slew: 26 pins at SS. Fifteen are the BUFx2 drivers of the tied-off ``cap_tuser`` outputs (up to
  606 ps), which the ECO's slew test could not see; the rest are logic inputs at up to 407 ps.
- Routing: four end-of-line spacing violations on M4 between two signal nets, left by the ECO
  route, which DRC reports as two M4.S.2 markers.
- Size: 138,858 cells against the specification's estimate of about 50,000 placed instances.
- The locked limits give no budget for the scan outputs in func mode and none for any port in
  shift mode. The sign-off configuration adds its own (doc/integration.rst, Port budgets).

Commits on the main line after the release change the tree stage (late leaves, launch leaves and
far registers) and the ECO (tied-off output drivers, slow loads, SRAM hold margin). None of them has
been detail-routed.
