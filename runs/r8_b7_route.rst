R8: B7's tree routed with the margin ECO and the violation repair
=================================================================

R8 routed the tree stage of run B7 on R5's placement and took it toward sign-off: ``make route
THREADS=8`` and then ``make signoff THREADS=8`` at commit 018d1bd of the main line, in the build
folder in which ``make global-route THREADS=8`` at commit 4872353 had repeated B7 (synthesis to
global route from that folder, so not a run from an empty build folder). Against R7 it carries
B7's tree stage (commit 85abbec), the ECO's slew and capacitance repair with a 10% margin
(commit 4872353) and the repair session for violations that the ECO route leaves (commit
018d1bd).

Stages
------

The detailed route took 105.3 minutes and 15 passes (57,874, 14,551, 12,433, 470, 31, 16, 16,
then 1 for seven passes, then 0 violations); R7 took 97.6 minutes and 15 passes.

The ECO sessions on the routed database, each on its own extracted parasitics::

  worst slack max -24.7
  [INFO RSZ-0034] Found 197 slew violations.
  [INFO RSZ-0038] Inserted 211 buffers in 194 nets.
  report: 22 slew and 0 capacitance violations left at SS
  report: slow load buffer for 1 pins on net19118
  report: slow load buffer for 1 pins on net3744
  report: slow load buffer for 1 pins on net19120
  report: slow load buffer for 1 pins on net19117
  worst slack max 8.9
  report: 215 cells added, 264 placed or resized, 1586 nets touched (1102 crossing those cells), 1371 wires removed
  worst slack min -34.7
  [INFO RSZ-0046] Found 352 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 28 hold buffers.
  worst slack min 5.0
  report: 337 cells added, 337 placed or resized, 1744 nets touched (1070 crossing those cells), 1401 wires removed
  report: shift_eco test_clk hold 6.7 ps at SS
  worst slack min -3.4
  [INFO RSZ-0032] Inserted 5 hold buffers.
  report: 109 cells added, 109 placed or resized, 506 nets touched (288 crossing those cells), 355 wires removed
  report: shift_eco test_clk hold 5.0 ps at FF

The setup session found 197 nets over the limits less the 10% margin (R7: 22 over the limits)
and buffered 194 of them; the 22 that it reports as left are counted against the margin. The
worst hold miss at FF, -34.7 ps (R7: -12.4), was at a replay-log SRAM data input
(``u_replay_log.g_macro[6].u_ram.u_macro/wd_in[7]``), where the ECO holds 15 ps of extra hold
uncertainty. With 3,798 nets to route (R7: 1,727) the ECO route stopped on DRT-1231 twice, each time at
the start of its third pass, about 40 minutes in: first at ``out_data[441]`` D and
``u_replay_log.g_macro[2].u_ram.write_data[63]`` SE, then at ``u_capture_port.last_data[475]``
SI; its third attempt routed 3,823 nets with the wires of 25 nets around the three pins taken
off.

That attempt ended after 30 passes with 4 violations, held from its 12th pass (35,742, 2,936,
1,727, 316, 86, 57, 43, 41, 41, 5, 5, then 4); its report lists 9 entries on two pairs of signal
nets, end-of-line spacing on M3 between ``_012037_`` and ``_052545_`` at 95.72, 88.76 um and on
M4 between ``_052752_`` and ``_052891_`` at 92.95, 88.46 um::

  eco_route: 9 violations left; routing their nets again
  report: 9 violations left by the ECO route; 4 nets named in them (_012037_, _052545_, _052752_, _052891_) lose their wires and get back 38 guides

The repair session (``flow/eco_route_repair.tcl``) then routed those four nets again from
their guides, in 32.8 minutes (16.7 for its first pass, 16.0 for its second)::

  [INFO DRT-0199]   Number of violations = 19.
  [INFO DRT-0199]   Number of violations = 0.
  eco_route: repair left 0 violations (was 9); eco.odb replaced

The ECO stage took 234.0 minutes in all (R7: about 80), most of it in three route attempts of
about 40 to 60 minutes each and the repair; the final stages and views took 6 minutes.

Sign-off
--------

The sign-off command on the final layout::

  SIGNOFF FAIL fec_analyzer (not signed off): 26 passed; failed: routing, drc; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults
  FAIL  drc          3 of 4 items passed
        fail pending/rule/M4.S.2: nothing fails under the pending row fec_analyzer:drc:rule/M4.S.2: remove the row
  OPEN  electrical   11 of 13 items passed
        fail slew/func/SS: 4 pins over; worst _120400_/A 0.3307 ns (at most 0.32), _110775_/A 0.328 ns (at most 0.32)
        fail slew/shift/SS: 4 pins over; worst _120400_/A 0.3307 ns (at most 0.32), _110775_/A 0.328 ns (at most 0.32)
  PASS  slack        36 of 36 items passed
  FAIL  routing      6 of 7 items passed
        fail pending/*: nothing fails under the pending row fec_analyzer:routing:*: remove the row

Routing and DRC failed only on their pending rows, since nothing under them fails any more: the
router's check and the DRC deck find no violation, for the first time since the release. Those
two rows are removed after this run. Setup and hold pass at every corner in both modes. The four
slew pins (330.7, 328.0, 325.7 and 325.7 ps at SS, each at most 310.2 ps at TT) are loads of one
net, ``_062920_``, on which a BUFx3 drives ten XOR, XNOR and inverter inputs 34 to 49 um away
(read from ``final.odb``). Read in each of the ECO's databases, the net has the same driver and
the same ten loads throughout; it has its wires in ``route.odb``, loses them in the setup session
(``eco_setup.odb``: the session touched it, after its slew repair had run) and keeps none through
the hold and shift sessions until the ECO route gives it new ones. No session after the slew
repair therefore saw its wire, which is the weakness listed under the ECO below; which change of
the setup session touched it, and how long its old and new routes are, was not read.

The own checks beside it::

  clock_report: func SS clk_flit insertion max 391.4 mean 338.6 min 316.9 ps, 11409 sinks
  clock_report: func SS clk_lane insertion max 328.5 mean 306.0 min 266.9 ps, 6757 sinks
  clock_report: func SS clk_log insertion max 387.8 mean 335.2 min 307.6 ps, 2592 sinks
  clock_report: func SS phy_ctl registers clocked apart for pin timing: 16 at 80.9 to 81.2 ps
  clock_report: func SS clk_flit skew 74.6 ps
  clock_report: func SS clk_lane skew 61.5 ps
  clock_report: func SS clk_log skew 80.2 ps
  clock_report: func SS clk_lane -> clk_flit skew 4.9 to 75.0 ps, 1030 register pairs
  clock_report: func SS clk_lane -> clk_log skew 6.8 to 52.4 ps, 99 register pairs
  clock_report: func SS clk_log -> clk_lane skew -68.3 to 15.7 ps, 616 register pairs
  clock_report: func SS clk_log -> clk_flit skew -66.8 to -13.5 ps, 68 register pairs
  clock_report: func SS clock pins 23591 worst slew 134.4 ps at clock_slew_copy14/A, limit none
  clock_report: FAIL func SS clk_log skew 80.2 ps over 80
  crossing_report: PASS, 2 reports
  cell_report: PASS SLVT 18913 of 139198 cells (13.587%), at most 25%
  scan_shift: PASS, 40 chains
  XCHECK PASS: no control output unknown after reset

B7's tree lowered every insertion against R7 (clk_lane 328.5 ps max against 347.7, clk_flit
391.4 against 411.8, clk_log 387.8 against 412.6), but the clk_log skew at SS, 80.2 ps, is
0.2 ps over the limit of 80 (R7: 77.4; 73.6 at FF and 75.5 at TT here), so the own clock report
fails; B7 read 62.3 ps for it on global routes.

.. list-table::
   :header-rows: 1

   * - Figure
     - R7
     - R8
   * - Verdict
     - SIGNOFF FAIL, 25 passed; failed slack (two stale pending rows); open routing, drc, electrical
     - SIGNOFF FAIL, 26 passed; failed routing, drc (stale pending rows only); open electrical
   * - Setup, hold
     - +6.1 ps SS; +0.97 ps FF
     - +8.8 ps SS; +1.96 ps FF, both modes (an SRAM data input)
   * - Slew over 320 ps at SS
     - 2 pins, worst 322.0 ps
     - 4 pins on one net, worst 330.7 ps
   * - Router violations, DRC markers
     - 5, 2
     - 0, 0
   * - clk_lane / clk_flit / clk_log insertion (SS)
     - 347.7 / 411.8 / 412.6 ps
     - 328.5 / 391.4 / 387.8 ps
   * - Skew within clk_lane / clk_flit / clk_log (SS)
     - 55.9 / 75.0 / 77.4 ps
     - 61.5 / 74.6 / 80.2 ps
   * - Own clock and crossing reports
     - PASS, PASS
     - FAIL (clk_log skew), PASS
   * - Cells (without fill and taps), cell area
     - 140,012, 20,514 um2
     - 139,198, 20,475 um2
   * - Power (TT), IR drop
     - 147.2 mW, 2.63%
     - 147.05 mW, 2.64% (VDD)
