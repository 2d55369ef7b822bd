R14: the repaired RTL with the capture gates on a driver of their own
=====================================================================

R14 lays out the same RTL as R13 (commit 12e351d) with the tree stage of commit bab50aa: the
capture port's two clock gates hang on a BUFx24 of their own on the input net of the clk_flit
register tree's root buffer, beside it, and the slow-pin step gives clock-gate inputs a BUFx24
copy. Synthesis, floorplan, placement and scan are R13's (their inputs are unchanged; the stages
were copied from R13's build folder and not run again); the tree stage onwards ran with
``make route THREADS=8`` and then ``make eco-repair THREADS=8``. It is not finished: the ECO's
route, the slew stage, the final stage and sign-off have not run.

Trials that led to the tree stage
---------------------------------

Each trial ran ``flow/cts.tcl`` alone on R13's placement, then a probe outside the flow took a
fresh global route of the tree database (no repair) and read the clk_flit register clock pins at
SS with derates.

.. list-table::
   :header-rows: 1

   * - Tree
     - Gated sinks on the global routes (first, last)
     - Other clk_flit sinks on the global routes, mean (min to max)
   * - R13's tree (gates on a trunk net 59 um away)
     - 431.4, 413.6 ps
     - 361.4 (329.4 to 421.8) ps
   * - Gates moved again by the measured error, onto the register tree's root net
     - 388.7, 375.3 ps
     - 390.5 (354.1 to 427.1) ps
   * - As above, and the gated trees' root buffers removed, the gates ICGx8DC
     - 382.3, 371.3 ps
     - 393.2 (357.8 to 433.3) ps
   * - Gates moved onto the root net, clock-gate loads given BUFx24 copies
     - 394.5, 391.9 ps
     - 402.1 (361.8 to 450.4) ps

Moving the gates onto the register tree's root net brought their sinks level, but it lengthened
that net by two 55 um branches, and in the second and third trials the slow-pin step also made
its driver a BUFx12f (the gates' clock pins counted as register pins). With a BUFx24 there the
net was still slower, and every other clk_flit register came about 40 ps later than with R13's
tree. Removing the gated trees' root buffers gained 6 ps and left four slow loads on each gate.
Neither was kept; the gates now get their own driver on the net above.

Tree stage and global route
---------------------------

.. code-block:: text

  report: u_capture_port.u_first_gate.u_icg on capture_gate_clock beside clkbuf_0_net1266_regs: its sinks 331.7 ps, clock pin slew 36.6 ps
  report: u_capture_port.u_last_gate.u_icg on capture_gate_clock beside clkbuf_0_net1266_regs: its sinks 332.7 ps, clock pin slew 36.5 ps
  report: capture gates' sinks 332.3 ps, 0 delay buffers, now 332.3 ps, other clk_flit sinks 335.7 ps
  report: clk_lane delayed by 3 buffers, latest clk_lane sink 310.7 ps
  cts: done in 27.5 min
  report: setup repair at SS added 946 cells
  report: clk_lane setup -8.3 ps at g_lane[0].u_lane_frontend.precode_enable$_SDFF_PP0_/D
  report: func clk_flit hold 9.0 ps at FF
  report: func hold repair at FF added 7859 cells
  report: shift test_clk hold 12.1 ps at SS
  global-route: done in 24.9 min (no overflow; 1,594,789 um of wire)

The probe of clk_flit on the global-route setup session's database (its stored routes, SS,
derated):

.. list-table::
   :header-rows: 1

   * - Sinks
     - Placement estimate, mean (min to max)
     - Global routes, mean (min to max)
   * - ``u_capture_port.first_data`` (1,024)
     - 340.6 ps (317.2 to 357.4)
     - 381.2 ps (354.8 to 397.1)
   * - ``u_capture_port.last_data`` (1,024)
     - 340.0 ps (319.7 to 355.2)
     - 389.4 ps (368.1 to 403.5)
   * - other clk_flit sinks (8,330)
     - 347.2 ps (320.3 to 369.7)
     - 365.4 ps (335.6 to 403.5)

The clk_flit spread on the global routes is 67.9 ps (R13: 110.7), within the specification's 80,
and the latest sink is 403.5 ps against the 420 ps insertion target. The gated sinks still lose
more than the rest from the estimate to the global routes (41 to 49 ps against 18). clk_lane
setup is 8.3 ps short at global route, on a lane-frontend path; the ECO's setup session repairs
on the extracted routes.

Detailed route
--------------

``route: done in 108.5 min``; violations after each pass: 56,720, 14,561, 12,052, 592, 27, 11, 11,
0. No antenna violation.

Not taken further
-----------------

The ECO's repair stage started on the routed database and stopped with the session after its
setup session (eco_setup.odb only). R14's RTL then changed (design review rows 53 to 55), so
R14 goes no further; run R15 lays out the RTL with those mends and the same tree stage.
