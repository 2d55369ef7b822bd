R5: release run
===============

R5 is the release run of fec_analyzer 1.0: ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` from
a clean checkout into an empty build folder. It started at commit 7fbd536 and stopped in the ECO
stage on DRT-1231. Commit ce14d27 adds the retry of the ECO route and changes no input of an
earlier stage, so the same command at ce14d27, in the same checkout, kept synthesis to detailed
route as built and ran the ECO stage and everything after it again. It is the first layout of the
RTL with one operation register per mapper stage.

Changes since R4
----------------

- The error mapper holds one operation register per stage (the rtl check's pairing of merged
  copies in R4).
- The global-route stage buffers clock sinks over 55 ps at SS (R4's four func hold misses sat
  behind a clock sink buffer that the ECO had added, and its routed wire added 54.5 ps that the
  ECO's placement estimate had not shown), and repairs shift-mode hold at SS as well as FF.
- The ECO repairs shift mode at SS and at FF, one corner loaded in each session, keeps a 5 ps hold
  margin, sizes up the buffers that drive output ports over 256 ps, drops the double spacing of a
  clock net that it splits, and stops its route at 30 passes.
- ``make signoff`` runs the own checks beside the sign-off command.

Two trials on R4's databases came first. The global-route sessions, run on R4's tree database at
4 threads, put the same two clock sink buffers in at global route that R4's ECO had put in after
routing, and the shift session at SS added 21 cells (four in the APB block, where R4 missed at
SS). The ECO sessions, run on R4's routed database at 3 threads without the route, added 43, 30,
2 and 18 cells (setup, func hold, shift SS, shift FF). With a 10 ps margin the same repairs had
taken 617 cells in func hold alone and 5,560 nets to reroute.

Global route
------------

.. list-table::
   :header-rows: 1

   * - Session
     - Before
     - After
     - Cells added
   * - Slew and setup, SS
     - -255.8 ps setup (TNS -679.6 ps), 900 slew violations
     - -4.5 ps at phy_ctl_precode[4], 18 slew violations
     - 1,361 (two clock sink buffers among them)
   * - Hold, func, FF
     - -88.7 ps on 5,977 endpoints (TNS -18,525.1 ps)
     - -54.1 ps (one scan input behind the early phy_ctl leaf, not timed in func mode at sign-off)
     - 6,677
   * - Hold, shift, SS
     - -5.3 ps on 17 endpoints
     - +13.3 ps
     - 17
   * - Hold, shift, FF
     - -55.4 ps on 69 endpoints
     - +8.9 ps
     - 101

The func-mode session leaves scan_en free, so that it also repairs the scan inputs. The one path
that it left, from ``g_lane[7].u_lane_frontend.precode_enable`` (clocked at 81 ps with the phy_ctl
registers) into a keystream scan input, is a shift path, which sign-off times only in shift mode.

Detailed route
--------------

The router ended with no violation after eight passes in 105.3 minutes (57,735, 14,365, 12,010,
428, 9, 3, 3 and 0 violations), with a peak of 24.5 GB.

Routed ECO
----------

.. list-table::
   :header-rows: 1

   * - Session
     - Before
     - After
     - Cells added
   * - Slew and setup, SS (24 output drivers sized up)
     - -23.2 ps setup (TNS -34.7 ps), 41 slew violations
     - +3.7 ps, 28 slew violations before the drivers were sized
     - 43
   * - Hold, func, FF
     - -11.7 ps on 56 endpoints
     - +5.0 ps
     - 49
   * - Hold, shift, SS
     - none under the 5 ps margin
     - +12.7 ps
     - 0
   * - Hold, shift, FF
     - 40 endpoints under the 5 ps margin
     - +5.0 ps
     - 21

The first ECO route (commit 7fbd536) stopped on DRT-1231 eleven minutes into its first pass::

  [ERROR DRT-1231] Pin u_capture_port.first_data\[679\]$_DFF_P_/SE does not have access point

The SE net had been rebuffered by the slew session, which lifts the case analysis on scan_en, and
the new cells and kept wires around the flop left its pin no access. The route now runs again
with the wires taken off the nets of that cell and the nets over it (9 nets), which keep their
guides.

The second route took the wires off 9 nets around that pin and routed 706 of 140,989 nets. Its
passes left 7,995, 550, 276, 56, 28, 22, 19, 19 and then 4 violations in every pass up to the 30th,
where it stops, and it changed the wires of 8 kept nets. The ECO stage took 77.5 minutes with both
routes. The four violations are end-of-line spacing on M4 between ``_062781_`` and ``_068522_``
at 163.5, 114.3 um::

  violation type: Lef58SpacingEndOfLine
          srcs: net:_062781_ net:_068522_
          bbox = (163.4690, 114.3360) - (163.5010, 114.3600) on Layer M4

Whole sign-off run
------------------

The sign-off command ran every check at commit ce14d27 with the own checks beside it (45 minutes)
and recorded its figures in ``runs/signoff.csv``::

  SIGNOFF FAIL fec_analyzer (not signed off): 22 passed; failed: rtl, drc, lvs; open: routing, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The rtl and lvs checks pass every item of their own and fail only the pending rows that still
named R4's misses (``nothing fails under the pending row ... remove the row``): the new RTL paired
every register and macro input, and the ECO route left no short. The other failures::

  fail slack hold/func/FF: -0.0007 ns (at least 0), u_replay_log.g_macro[5].u_ram.write_data[114]$_DFF_P_/QN to u_replay_log.g_macro[5].u_ram.u_macro/wd_in[114]; 1 of 43428 endpoints miss
  fail slack hold/shift/FF: -0.0007 ns, the same path
  fail slew/func/SS: 26 pins over; worst _190534_/Y 0.6061 ns (at most 0.32), _190539_/Y 0.4928 ns (at most 0.32)
  fail slew/func/TT: 11 pins over; worst _117069_/A 0.4072 ns (at most 0.32), _108472_/A 0.4071 ns (at most 0.32)
  fail rule/M4.S.2: 2 of 'Min. horizontal spacing between M4 : 40nm' at (163.50, 114.35)
  fail rules/Lef58EolKeepOut/M4: 3, rules/Lef58SpacingEndOfLine/M4: 1, _062781_ and _068522_

Fifteen of the slew pins are the BUFx2 drivers of the tied-off ``cap_tuser`` outputs
(``_190528_`` to ``_190542_``). The ECO sized up 24 output drivers over 256 ps, but STA leaves a
buffer behind a tie cell out of the outputs' fanin and gives it no slew, so these were not among
them; the ECO after ce14d27 finds them in the database, and a test of that on R5's final layout
lists exactly these 15. The SRAM input misses by 0.7 ps against the macro's 50 ps hold time,
where the ECO's extraction read at least 5 ps.

The own checks on the final layout:

.. code-block:: text

   clock_report: FAIL func SS clk_lane insertion 389.1 ps over 350
   clock_report: FAIL func SS clk_lane skew 100.7 ps over 80
   clock_report: FAIL func SS clk_log -> clk_lane skew -88.0 to -36.2 ps over 80
   clock_report: FAIL func FF clk_lane skew 84.8 ps over 80
   clock_report: FAIL func TT clk_lane skew 90.3 ps over 80
   crossing_report: FAIL SS clk_log -> clk_lane skew -92.4 to -38.0 ps over 80
   cell_report: PASS SLVT 18877 of 138858 cells (13.594%), at most 25%
   scan_shift: PASS, 40 chains
   XCHECK PASS: no control output unknown after reset

The clock report's worst clock-network slew is 157.6 ps at the input of
``clkbuf_leaf_298_clk_lane_root``. Its net, ``clock_slew_net5580``, is driven by a slow-pin
buffer at x = 82.9 um and runs to four leaf buffers at x = 59.6 to 90.2 um and to that leaf at
x = 206.4 um, which clocks status registers at the east edge. Those leaves set the clk_lane
insertion and skew, as run C5 found on R4's placement. Every crossing meets setup and hold at SS
and FF in the crossing report (worst hold 6.1 ps at FF, lane to flit).

.. list-table::
   :header-rows: 1

   * - Figure
     - R4
     - R5
   * - Setup, worst (sign-off)
     - met (+3.3 ps)
     - met (+3.4 ps)
   * - Hold, func, FF
     - -7.6 ps on 4 endpoints
     - -0.7 ps on 1
   * - Hold, shift
     - -9.5 ps on 2 (SS), -7.6 ps on 4 (FF)
     - met at SS, -0.7 ps on 1 (FF)
   * - Slew over 320 ps at SS
     - 17 pins
     - 26 pins
   * - Router violations, LVS shorts
     - 5, 1
     - 4, 0
   * - rtl check
     - 455 registers and 7 macro inputs differ
     - every item passes
   * - clk_lane insertion, skew at SS
     - 353.9 ps, 69.3 ps
     - 389.1 ps, 100.7 ps
   * - clk_flit insertion, skew at SS
     - 470.9 ps, 141.5 ps
     - 413.5 ps, 78.9 ps
   * - Cells
     - 140,966
     - 138,858
   * - Power, IR drop (VDD)
     - 147.8 mW, 2.63%
     - 147.0 mW, 2.63%
