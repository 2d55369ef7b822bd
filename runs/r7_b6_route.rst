R7: B6's second tree routed with the slow-load ECO
====================================================

R7 routed the second tree of run B6 on R5's placement and took it to sign-off: ``make signoff
THREADS=8`` at commit 6754a18 of the main line, in the build folder of B6, which kept synthesis
to the global-route stage as B6 had built them (the tree stage's input record had been lost when
B6's third tree was stopped, and was written again from the same inputs, whose content the
global-route stage's record confirms). It is not a run from an empty build folder. Against R5 and
R6 it carries the tree stage of commit ba6f4f2 (late leaves, launch leaves into the crossing
window) and the ECO of commit 39fbe02 (slow-load buffers after its slew repair, 15 ps of hold
uncertainty on the SRAM clock pins).

Stages
------

The detailed route took 97.6 minutes and 15 passes (58,189, 14,371, 12,024, 433, 21, 7, 6, 6,
then 1 for six passes, then 0 violations).

The ECO sessions on the routed database, each on its own extracted parasitics::

  worst slack max -14.8
  [INFO RSZ-0034] Found 22 slew violations.
  [INFO RSZ-0038] Inserted 25 buffers in 22 nets.
  report: 18 slew and 0 capacitance violations left at SS
  report: slow load buffer for 1 pins on net3753
  worst slack max 6.5
  report: 26 cells added, 67 placed or resized, 268 nets touched (139 crossing those cells), 242 wires removed
  worst slack min -12.4
  [INFO RSZ-0032] Inserted 45 hold buffers.
  report: 165 cells added, 165 placed or resized, 775 nets touched (445 crossing those cells), 608 wires removed
  report: shift_eco test_clk hold 7.0 ps at SS
  [INFO RSZ-0032] Inserted 13 hold buffers.
  report: 156 cells added, 156 placed or resized, 686 nets touched (374 crossing those cells), 489 wires removed
  report: shift_eco test_clk hold 5.0 ps at FF

Its route stopped twice on DRT-1231, at ``u_rs_corrector.staged_data[670]`` and then at
``pair_data[227]`` and ``u_lane_regather.g_lane[2].u_fifo.storage[2][54]`` (each an SE pin), and
its third attempt, with the wires of 22 nets around the three pins taken off, routed 1,727 of
142,143 nets and ended after 30 passes with 5 violations, held from the 7th pass on (9,198, 302,
140, 20, 17, 17, then 5).

Sign-off
--------

The own checks beside the sign-off command all pass on the final layout, the first time for the
clock and crossing reports::

  clock_report: func SS clk_flit insertion max 411.8 mean 357.9 min 336.9 ps, 11409 sinks
  clock_report: func SS clk_lane insertion max 347.7 mean 307.2 min 291.8 ps, 6757 sinks
  clock_report: func SS clk_log insertion max 412.6 mean 360.7 min 335.1 ps, 2592 sinks
  clock_report: func SS clk_flit skew 75.0 ps
  clock_report: func SS clk_lane skew 55.9 ps
  clock_report: func SS clk_log skew 77.4 ps
  clock_report: func SS clk_lane -> clk_flit skew 4.6 to 73.1 ps, 1030 register pairs
  clock_report: func SS clk_lane -> clk_log skew 39.0 to 54.0 ps, 99 register pairs
  clock_report: func SS clk_log -> clk_lane skew -65.4 to -17.4 ps, 616 register pairs
  clock_report: func SS clock pins 23626 worst slew 114.2 ps at clkbuf_2_2__f_u_capture_port.last_clk/A, limit none
  clock_report: PASS, 5 reports
  crossing_report: PASS, 2 reports
  cell_report: PASS SLVT 18935 of 140012 cells (13.524%), at most 25%
  scan_shift: PASS, 40 chains
  XCHECK PASS: no control output unknown after reset

The clk_lane insertion on the extracted layout, 347.7 ps, is 6.2 ps under what B6 read on global
routes of the same tree (353.9 ps).

The sign-off command::

  SIGNOFF FAIL fec_analyzer (not signed off): 25 passed; failed: slack; open: routing, drc, electrical; not applicable: frozen, antenna, rebuilt, levels, faults
  OPEN  electrical   11 of 13 items passed
        fail slew/func/SS: 2 pins over; worst _180482_/B 0.322 ns (at most 0.32), _180677_/B 0.3201 ns (at most 0.32)
        fail slew/shift/SS: 2 pins over; worst _180482_/B 0.322 ns (at most 0.32), _180677_/B 0.3201 ns (at most 0.32)
  FAIL  slack        36 of 38 items passed
        fail pending/hold/func/*: nothing fails under the pending row fec_analyzer:slack:hold/func/*: remove the row
        fail pending/hold/shift/*: nothing fails under the pending row fec_analyzer:slack:hold/shift/*: remove the row
  OPEN  drc          3 of 4 items passed
        fail rule/M4.S.2: 2 of 'Min. horizontal spacing between M4 : 40nm' at (164.69, 179.87)
  OPEN  routing      5 of 8 items passed
        fail rules/Lef58EolKeepOut/M4: 3 ... _064904_ and _070007_ at 164.682 179.856 um ...
        fail rules/Lef58SpacingEndOfLine/M4: 1 ... _064904_ and _070007_ at 164.682 179.868 um
        fail rules/Metal_Spacing/M4: 1 ... _064904_ and _070007_ at 164.682 179.868 um

The slack check failed only on the two hold rows of the commit, which R7 no longer needed: setup
+6.1 ps at SS and hold +0.97 ps at FF in func mode (+0.97 ps in shift mode at FF), so the SRAM
hold margin of the ECO closed R6's -0.7 ps. The rows are removed, and the rows for slew, DRC
and routing now describe R7. Slew fell from R6's 26 pins (worst 606 ps) to two pins at 322.0
and 320.1 ps: the far loads of ``_053244_`` and ``_053443_``, single-load nets that an OR3x1
and a NAND2x1 drive over 101 and 69 um (318.6 and 314.3 ps at the drivers). The ECO's
``repair_design`` now aims 10% under the limits; a trial of its slew and setup session on R7's
routed database buffered both nets, with 168 buffers on 150 nets, and unwired 1,097 nets for its
route (242 in R7). The routing and DRC misses are again end-of-line spacing on M4
between two signal nets, which the ECO route held for 23 passes.

.. list-table::
   :header-rows: 1

   * - Figure
     - R6
     - R7
   * - Verdict
     - SIGNOFF OPEN, 24 passed; open routing, drc, slack, electrical
     - SIGNOFF FAIL, 25 passed; failed slack (two stale pending rows); open routing, drc, electrical
   * - Setup, hold (func)
     - +3.4 ps SS; -0.7 ps FF
     - +6.1 ps SS; +0.97 ps FF
   * - Slew over 320 ps at SS
     - 26 pins, worst 606 ps
     - 2 pins, worst 322.0 ps
   * - clk_lane insertion, skew (SS, own report)
     - 389.1 ps, 100.7 ps
     - 347.7 ps, 55.9 ps
   * - clk_log to clk_lane skew
     - -88.0 to -36.2 ps
     - -65.4 to -17.4 ps
   * - Own clock and crossing reports
     - FAIL, FAIL
     - PASS, PASS
   * - Router violations, M4.S.2 markers
     - 4, 2
     - 5, 2
   * - Cells (without fill and taps), cell area
     - 138,858, 20,431 um2
     - 140,012, 20,514 um2
   * - Power (TT, sustained x8), IR drop
     - 147.0 mW, 2.63%
     - 147.2 mW, 2.63%
