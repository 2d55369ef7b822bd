R9: the ECO with the early-sink step and the slow-load margin
============================================================

R9 took R8's routed database through the ECO again and on to sign-off: ``make signoff
THREADS=8`` at commit b47803d of the main line, in R8's build folder. The stages up to the
detailed route were kept because their inputs had not changed (synthesis to global route from
run B7, the detailed route from R8), so this is not a run from an empty folder. Against R8 it
carries two changes of the ECO's setup session (commit b47803d), each aimed at one of R8's two
open items.

Beside it, a fresh clone of commit b47803d built into an empty folder with ``make global-route
THREADS=8`` (54 minutes) wrote databases and netlists byte for byte equal (SHA-256) to the kept
ones at every stage from synthesis to global route: ``synth.v``, ``scan.odb``, ``place.odb``,
``stitched.odb``, ``stitched.v``, ``clock_tree.odb``, ``repair_slow.odb``, ``cts.odb`` and the
four global-route databases. The detailed route was not repeated from that folder, since with the
ECO's route beside it two routes would not fit the machine's memory.

The causes in R8
----------------

- clk_log skew: the own clock report read 80.2 ps for clk_log at SS (limit 80). Read from R8's
  final layout with its SS extraction and without derates, the earliest clk_log sink was the
  relock register of lane 0 at 307.6 ps, alone on a crossing leaf of its own (the tree stage
  aims such leaves at the middle of their window on placement estimates); the next sink came at
  315.6 ps and the latest, two register-bank leaves, at 383.8 to 387.8 ps. Without the relock
  register the spread was 72.2 ps. The tree stage's log had that register at 318.1 ps in a window
  of 292.1 to 349.2 ps; routing made it 10 ps faster and the latest sinks later.
- Slew: the four pins over 320 ps are the far loads of ``_062920_``. Read on R8's ``route.odb``
  with the extraction that the ECO's setup session reads, the same loads were at 315.9 to
  320.7 ps, with the driver's input at 282.9 ps. ``repair_design`` (10% margin) finds such loads
  on the extracted wire but buffers by the placement's Steiner tree, which shows them fast; the
  session's next step buffers loads that are still slow, but from 320 ps, and by then the repair
  had sped up the driver's input (64.2 ps in the final layout), so the loads were just under it.
  The ECO route then gave the net a new wire (30.6 fF against 31.1 fF, from the same driver to the
  same ten loads), on which sign-off read 325.7 to 330.7 ps.

The changes
-----------

- ``eco_delay_early_sinks`` (``flow/eco.tcl``), called first in the setup session: for clk_flit
  and clk_log it reads every register and macro clock pin without derates on the routed
  extraction and puts a BUFx2 beside the registers of a net that come more than 75 ps before
  the domain's latest sink (the report's 80 ps less 5 ps), for at most three rounds. The derates
  are set again from the derate commands of the func constraints: reading the whole file again
  would have chosen the port budgets' reference pins anew on the extracted wires, which moved
  the scan outputs' worst slack from -24.7 to -18.9 ps in a trial. A trial on R8's ``route.odb``
  read identical slacks before and after with no buffer placed.
- The slow-load step buffers loads from 288 ps, the repair's own margin, instead of 320 ps. On
  R8's ``route.odb`` before any repair, 446 input pins on 163 nets were over 288 ps.

ECO
---

The setup session::

  worst slack max -24.7
  report: clk_flit round 1 latest sink 390.8 ps, 0 registers before 315.8 ps
  report: clk_log round 1 latest sink 385.4 ps, 1 registers before 310.4 ps
  report: early sink buffer on crossing_clock_net5580 for {g_lane[0].u_lane_frontend.relock$_SDFF_PP0_/CLK}, 307.4 ps now 322.7 ps
  report: clk_log round 2 latest sink 385.4 ps, 0 registers before 310.4 ps
  report: 7 derate commands of constraints/func.sdc set again
  [INFO RSZ-0034] Found 197 slew violations.
  [INFO RSZ-0038] Inserted 211 buffers in 194 nets.
  report: 22 slew and 0 capacitance violations left at SS
  report: slow load buffer for 3 pins on _062333_
  report: slow load buffer for 3 pins on _062402_
  report: slow load buffer for 4 pins on _062920_
  ...                                           (15 nets in all; R8: 4)
  worst slack max 8.9
  report: 227 cells added, 276 placed or resized, 1693 nets touched (1185 crossing those cells), 1466 wires removed

The hold session at FF (31 hold buffers, -34.7 to +5.0 ps), the shift sessions at SS (no cell)
and at FF (4 hold buffers, -3.4 to +5.0 ps) then ran as in R8. The ECO route had 3,899 nets to
route (R8: 3,798) and stopped on DRT-1231 at the start of its third pass twice, on the same pins
as in R8 (``out_data[441]`` D and ``u_replay_log.g_macro[2].u_ram.write_data[63]`` SE, then
``u_capture_port.last_data[475]`` SI), so those stops follow from the kept layout and not from
the ECO's changes.

The later sessions' parasitics
------------------------------

The hold and shift sessions read the extraction of the database that the session before them
wrote, and a net whose wires that session took off is left out of it. Read on R8's
``eco_setup.odb`` as the hold session reads it (placement estimates first, then its extraction
with ``read_spef``), ``_062920_`` had no wire at all (0.00 fF, 34.6 ps at its far load):
``read_spef`` drops the placement estimate, and 1,765 drivers had no parasitics. Estimating
those nets one by one after ``read_spef`` (``est::estimate_parasitic_net`` on each unwired net,
then ``sta::delays_invalid``) left 179 drivers without parasitics and gave ``_062920_`` 18.47 fF
and 107.5 ps at the same load, against 30.6 fF and 330.7 ps on its routed wire. So a placement
estimate in the later sessions would not have found this net either; the margin on the routed
wire before the ECO is what catches it. The later sessions still read no wire on such nets,
which is safe for hold and optimistic for setup and slew; this is not changed.

Its third attempt, with the wires of 25 nets around the three pins taken off, routed 3,924 nets
and ended after 30 passes with 13 violations (37,060, 3,287, 1,842, 382, 92, 63, 60, 60, 9, 9,
9, then 8 from the 12th pass to the 26th and 13 for the last four): R8's two spots (M3 between
``_012037_`` and ``_052545_`` at 95.72, 88.76 um; M4 between ``_052752_`` and ``_052891_`` at
92.95, 88.46 um) and one more, end-of-line spacing on M4 between ``_067240_`` and ``_069058_``
at 188.42, 120.91 um::

  eco_route: 13 violations left; routing their nets again
  report: 13 violations left by the ECO route; 6 nets named in them (_067240_, _069058_, _012037_, _052545_, _052752_, _052891_) lose their wires and get back 106 guides
  [INFO DRT-0199]   Number of violations = 60.
  [INFO DRT-0199]   Number of violations = 5.
  [INFO DRT-0199]   Number of violations = 0.
  eco_route: repair left 0 violations (was 13); eco.odb replaced

The repair session took 31.0 minutes, and the ECO stage 220.8 minutes in all (R8: 234.0), most of
it in the three route attempts; the final stages and the views took a few minutes.

Sign-off
--------

The sign-off command on the final layout::

  SIGNOFF OPEN fec_analyzer (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults
  OPEN  electrical   7 of 13 items passed, 1228 s
        fail slew/func/SS: 4 pins over; worst _113906_/A 0.3463 ns (at most 0.32), _119870_/B 0.3458 ns (at most 0.32)
        fail slew/func/TT: 4 pins over; worst _113906_/A 0.3406 ns (at most 0.32), _119870_/B 0.3402 ns (at most 0.32)
        fail slew/func/FF: 4 pins over; worst _113906_/A 0.3417 ns (at most 0.32), _119870_/B 0.3412 ns (at most 0.32)
        (and the same three in shift mode)
  PASS  slack        36 of 36 items passed, 1234 s
  PASS  drc          3 of 3 items passed, 1146 s
  PASS  lvs          7 of 7 items passed, 478 s
  PASS  routing      6 of 6 items passed, 2603 s

No check fails: electrical is open under the commit's slew row, whose text still gave R8's pins
and is rewritten for R9's after this run. It is the first run since the release in which every
other check passes and no pending row is stale. R8's slew net is closed: the margin step buffered the four far loads of ``_062920_``, and none of
its loads is over the limit. Four other pins are over at every corner, the far loads of
``net26703``: a BUFx16f (``wire26704``, at 146, 130 um) that the setup session put in on the
routed database (the net is missing from the extraction of ``route.odb`` and named in that of
``eco_setup.odb``, and ``wire`` is the name that ``repair_design`` gives the buffers it puts on
long wires) drives six XOR and XNOR inputs, four of them
38 to 50 um east at 183 to 196 um (read from ``final.odb`` with the SS extraction of the views:
driver 29.4 ps, near loads 40.5 and 42.0 ps, far loads 329.4 to 346.3 ps, 43.6 fF of wire). The
net is new, so the setup session judged it by its placement estimate, and the later sessions
read no wire on it; only the ECO route gave it one, and it is resistive enough that the slew at
the far loads hardly depends on the corner. It lies in the same patch of XOR logic, between 146
and 196 um east and 119 and 152 um north, as R8's net. What is still missing is a slew check
after the ECO route, on the routed wires of the nets that it made, with a repair and a second
small route for what it finds; that is not built.

The own checks beside it::

  clock_report: func SS clk_flit insertion max 391.5 mean 338.5 min 316.5 ps, 11409 sinks
  clock_report: func SS clk_lane insertion max 328.4 mean 306.0 min 266.9 ps, 6757 sinks
  clock_report: func SS clk_log insertion max 387.2 mean 335.1 min 315.5 ps, 2592 sinks
  clock_report: func SS clk_flit skew 75.0 ps
  clock_report: func SS clk_lane skew 61.5 ps
  clock_report: func SS clk_log skew 71.7 ps
  clock_report: func SS clk_lane -> clk_flit skew 4.5 to 74.9 ps, 1030 register pairs
  clock_report: func SS clk_lane -> clk_log skew 6.7 to 52.0 ps, 99 register pairs
  clock_report: func SS clk_log -> clk_lane skew -67.9 to 0.6 ps, 616 register pairs
  clock_report: func SS clk_log -> clk_flit skew -66.9 to -13.2 ps, 68 register pairs
  clock_report: func SS clock pins 23593 worst slew 134.5 ps at clock_slew_copy14/A, limit none
  clock_report: PASS, 5 reports
  crossing_report: PASS, 2 reports
  cell_report: PASS SLVT 18914 of 139209 cells (13.587%), at most 25%
  scan_shift: PASS, 40 chains
  XCHECK PASS: no control output unknown after reset

The clk_log skew is 71.7 ps at SS (R8: 80.2), 65.5 at FF, and the clock report passes; the
earliest clk_log sink is at 315.5 ps (R8: the relock register of lane 0 at 307.6 ps, which now
has its BUFx2).

Setup is +8.8 ps at SS and hold +2.0 ps at FF in both modes (the sign-off command's timing
reports); IR drop on VDD is 2.64%.

.. list-table::
   :header-rows: 1

   * - Figure
     - R8
     - R9
   * - Verdict
     - SIGNOFF FAIL, 26 passed; failed routing, drc (stale pending rows only); open electrical
     - SIGNOFF OPEN, 28 passed; open electrical; no check failed
   * - Setup, hold
     - +8.8 ps SS; +1.96 ps FF, both modes
     - +8.8 ps SS; +2.0 ps FF, both modes
   * - Slew over 320 ps
     - 4 pins of ``_062920_``, worst 330.7 ps at SS
     - 4 pins of ``net26703``, worst 346.3 ps at SS, over at TT and FF too
   * - Router violations, DRC markers
     - 0, 0 (after the repair session)
     - 0, 0 (after the repair session)
   * - Skew within clk_lane / clk_flit / clk_log (SS)
     - 61.5 / 74.6 / 80.2 ps
     - 61.5 / 75.0 / 71.7 ps
   * - Own checks
     - clock report FAIL (clk_log skew); the others PASS
     - all PASS
   * - Cells (without fill and taps)
     - 139,198
     - 139,209
   * - ECO stage
     - 234.0 minutes
     - 220.8 minutes
