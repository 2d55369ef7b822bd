R11: the rebuild from an empty folder
=====================================

R11 is ``make`` on a fresh clone into an empty build folder, to show that the committed files
alone give R10's layout. The layout inputs are those of commit c399d3e, at which R10 ran; the
clone moved from commit 9893a16 to ec62d1f on the way. Of those commits only one touched a
stage's inputs (a bench seed in ``design.json``, which synthesis reads), and synthesis wrote the
same netlist again. It runs on 8 threads in several parts, because the whole rebuild takes longer than
one working session, and each part resumes where the last one stopped (a stage whose inputs are
unchanged is kept).

.. list-table::
   :header-rows: 1

   * - Stages
     - Command, commit of the clone
     - Time (min)
     - Result
   * - synth to global-route
     - ``make global-route THREADS=8``, 9893a16
     - 3.2, 0.1, 0.2, 1.1, 4.8, 0.2, 19.5, 22.8
     - every database and netlist byte for byte equal (SHA-256) to R10's kept ones
   * - route
     - ``make route THREADS=8``, 19db954
     - 127.3
     - ``route.odb`` equal to R10's; the same violation counts in every pass as R8
   * - eco-repair
     - ``make signoff THREADS=8`` (stopped after it), 4e33aa6
     - 19.0
     - ``eco_setup.odb``, ``eco_hold.odb``, ``eco_shift_ss.odb`` and ``eco_shift.odb`` equal
   * - eco-route
     - ``make signoff THREADS=8``, 1f7d2ab
     - 280.7
     - ``eco.odb`` equal (SHA-256 9dc49997...b4b9fd9f)
   * - synth again, eco-slew, final, gds, views, sign-off run and own checks
     - ``make signoff THREADS=8``, ec62d1f
     - 4.6, 133.0, 0.9, 0.4, 6.2, about 60
     - ``eco_slew.odb`` and ``final.odb`` equal (SHA-256 8c575104...856b044c and
       98138bdf...0a41c9a1); **SIGNOFF PASS**, and every own check passes

The ECO's route stopped twice on DRT-1231 at the start of its third pass, on the same pins as in
R8 and R9::

  [ERROR DRT-1231] Pin u_replay_log.g_macro\[2\].u_ram.write_data\[63\]$_DFF_P_/SE does not have access point
  [ERROR DRT-1231] Pin out_data\[441\]$_DFF_P_/D does not have access point
  eco_route: attempt 2, blocked pins: out_data\[441\]$_DFF_P_/D u_replay_log.g_macro\[2\].u_ram.write_data\[63\]$_DFF_P_/SE
  [ERROR DRT-1231] Pin u_capture_port.last_data\[475\]$_DFF_P_/SI does not have access point
  eco_route: attempt 3, blocked pins: out_data\[441\]$_DFF_P_/D u_replay_log.g_macro\[2\].u_ram.write_data\[63\]$_DFF_P_/SE u_capture_port.last_data\[475\]$_DFF_P_/SI
  report: the router changed the wires of 63 of the 137385 kept nets
  eco_route: 13 violations left; routing their nets again
  eco_route: repair left 0 violations (was 13); eco.odb replaced

The stage took 280.7 minutes here against about 200 in R9, and the slew stage 133.0 against 93 in
R10, because other work shared the machine's cores during those parts. The results do not depend
on that, since every run is pinned to 8 threads. Synthesis ran again in the last part because
``design.json`` had changed (a bench run's seed); it wrote the same ``synth.v``, so every later
stage up to the slew stage was kept.

The final netlist, DEF, abstract LEF and both Liberty views are byte for byte equal to R10's. The
GDS and the SPEF files differ only in the dates that their headers carry (compared with the GDS
library and structure dates set to zero, and the SPEF's ``*DATE`` line left out).

Sign-off
--------

The last part's ``make signoff`` ran the sign-off command and the own checks on the rebuilt
layout, with R11's bench and RTL (commit ec62d1f)::

  SIGNOFF PASS fec_analyzer: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  clock_report: PASS, 5 reports, summary in build/fec_analyzer/reports/clock/clock_summary.txt
  crossing_report: PASS, 2 reports, summary in build/fec_analyzer/reports/crossing/crossing_summary.txt
  cell_report: PASS SLVT 18914 of 139225 cells (13.585%), at most 25%
  scan_shift: PASS, 40 chains
  XCHECK PASS: no control output unknown after reset
  signoff: every check passed

The lock comparison does not apply in the clone, because it compares the configuration with the
locked limits beside the working copy, and the clone's folder has none. The clone's limits files
are those of commit ec62d1f, and ``signoff run signoff/fec_analyzer.toml --only lock`` in the
project's working copy at that commit passes (2 of 2 items). The sign-off figures (wire length
1.3892 m, power 147.05 mW, 139,225 cells) and the clock and crossing summaries are equal to R10's.
The twelve bench runs, gate simulation of the final netlist (24 of 24), coverage and the mutant
draws pass on the bench of ec62d1f, which checks irq's timing and accepts the two width errors of a
split lock (run M1); the mutant survivors are M1's (11, 26 and 95).

R11 is therefore the rebuild from an empty folder that R10 was not: ``make signoff`` from a fresh
clone, run in four parts that each resumed the one before, gives SIGNOFF PASS and passes every own
check. Not checked here: the sign-off command's DRC again ran its deck on a sample of windows (124
of 616), as in R10. The function fault of design review row 44 is in this RTL, as in R10's.
