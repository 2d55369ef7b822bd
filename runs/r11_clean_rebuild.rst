R11: the rebuild from an empty folder (in progress)
===================================================

R11 is ``make`` on a fresh clone into an empty build folder, to show that the committed files
alone give R10's layout. The layout inputs are those of commit c399d3e, at which R10 ran; the
clone moved from commit 9893a16 to 1f7d2ab on the way, and none of those commits touched a
stage's inputs. It runs on 8 threads in several parts, because the whole rebuild takes longer than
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
   * - eco-slew, final, gds, views, sign-off
     - the same command, still running when this record was written
     - not finished
     - not judged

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

The stage took 280.7 minutes here against about 200 in R9, because other work shared the machine's
cores during this part. The results do not depend on that, since every run is pinned to 8 threads.

What is left: the slew stage (about 93 minutes), the final stages (about 5) and the sign-off run
with the own checks (about 60). They resume with the same ``make signoff THREADS=8`` in the same
folder. Only that run's SIGNOFF PASS would close the rebuild; until then R11 shows reproduction,
not sign-off.
