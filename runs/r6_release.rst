R6: release run of 1.0
======================

R6 is the release run of fec_analyzer 1.0: ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` from
a clean checkout of the release commit 49aef4d (tag v1.0, branch release/1.0) into an empty build
folder. That commit carries the flow of commit ce14d27 for every stage to the end of sign-off, the
Liberty views written without the clock ports' driving cell, and pending rows that describe
run R5. R5 had been run across two commits with R4's pending rows, so it could not serve as the
release run.

Stages
------

The detailed route was killed by the machine's out-of-memory killer 26.6 minutes in, while two
probe sessions beside it routed copies of R5's database (22 GB each on a 47 GB machine)::

  route: FAILED (exit -9) after 26.6 min, see build/fec_analyzer/logs/route.log
  Out of memory: Killed process 4419 (openroad.bin) total-vm:23381620kB, anon-rss:22757112kB

The same command at the same commit, in the same checkout and build folder, kept synthesis to
global route as built and ran the route and every later stage. No file of the checkout changed
between the two starts. At 8 threads the flow repeated R5 exactly: every stage report matched,
the router's passes left the same counts (57,735, 14,365, 12,010, 428, 9, 3, 3 and 0
violations), the ECO added the same cells and stopped on the same DRT-1231 before its retry, and
the final DEF and netlist are byte for byte those of R5.

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
   * - synth, scan, floorplan, global-place, place, stitch
     - 10.0
   * - cts
     - 11.5
   * - global-route
     - 24.8
   * - route (after the restart)
     - 96.1
   * - eco (with the retry of its route)
     - 80.3
   * - final, gds, views
     - 5.3
   * - sign-off with the own checks beside it
     - 49

Sign-off
--------

Every failing item of the sign-off command now falls under a pending row of the release commit,
and no row is stale::

  SIGNOFF OPEN fec_analyzer (not signed off): 24 passed; open: routing, drc, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
  PASS  lvs          7 of 7 items passed, 608 s
  PASS  rtl          7 of 7 items passed, 1363 s
  OPEN  drc          3 of 4 items passed, 1106 s
  OPEN  electrical   7 of 13 items passed, 1151 s
  OPEN  slack        34 of 36 items passed, 1154 s
  OPEN  routing      5 of 7 items passed, 2760 s
        fail hold/func/FF: -0.0007 ns (at least 0), u_replay_log.g_macro[5].u_ram.write_data[114]$_DFF_P_/QN to u_replay_log.g_macro[5].u_ram.u_macro/wd_in[114]; 1 of 43428 endpoints miss
        fail slew/func/SS: 26 pins over; worst _190534_/Y 0.6061 ns (at most 0.32), _190539_/Y 0.4928 ns (at most 0.32)
        fail rule/M4.S.2: 2 of 'Min. horizontal spacing between M4 : 40nm' at (163.50, 114.35)
        fail rules/Lef58EolKeepOut/M4: 3, rules/Lef58SpacingEndOfLine/M4: 1, _062781_ and _068522_

``runs/signoff.csv`` was written again with the same 15 figures as R5. The own checks on the
final layout give R5's lines::

  clock_report: FAIL func SS clk_lane insertion 389.1 ps over 350
  clock_report: FAIL func SS clk_lane skew 100.7 ps over 80
  clock_report: FAIL func SS clk_log -> clk_lane skew -88.0 to -36.2 ps over 80
  clock_report: FAIL func FF clk_lane skew 84.8 ps over 80
  clock_report: FAIL func TT clk_lane skew 90.3 ps over 80
  crossing_report: FAIL SS clk_log -> clk_lane skew -92.4 to -38.0 ps over 80
  cell_report: PASS SLVT 18877 of 138858 cells (13.594%), at most 25%
  scan_shift: PASS, 40 chains
  XCHECK PASS: no control output unknown after reset

``make signoff`` ends with ``signoff: failed: clock-report crossing-report``, as it must while
those two own checks fail; their causes are in ``r5_release.rst`` and the pending rows.

.. list-table::
   :header-rows: 1

   * - Figure
     - R5
     - R6
   * - Verdict
     - SIGNOFF FAIL, 22 passed; failed rtl, drc, lvs (stale rows, no pending row for drc)
     - SIGNOFF OPEN, 24 passed; open routing, drc, slack, electrical
   * - Layout, netlist
     - final.def and final.v
     - identical to R5
   * - Liberty views
     - clock arcs with the BUFx2 driving cell
     - without it
