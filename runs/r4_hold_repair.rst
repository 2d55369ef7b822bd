R4: hold repair on the global routes and the routed ECO
======================================================

R4 reuses R3's synthesis, floorplan, placement and scan stitch (their inputs did not change) and
runs the tree stage, global route, detailed route, the routed ECO and the final stages again with
the flow of commit 66df7c9. It is the first run with the hold repair on the global routes and the
routed ECO in the chain.

Tree stage
----------

The trees are R3's, with one addition. In shift mode test_clk reached the pclk tree about 220 ps
at FF before the clk_log registers that the pclk registers write, which was the cause of R3's
shift-mode hold (-150.8 ps at FF). The stage now puts BUFx2 buffers on test_clk ahead of the pclk
mux until the pclk registers come as late in shift mode as the registers across their
crossings::

  report: shift mode at SS: pclk registers 317.3 ps, the 139 registers across their crossings 517.6 ps
  report: 8 delay buffers on test_clk to the pclk mux: pclk registers 523.9 ps in shift mode

In func mode test_clk is held low and the buffers are in no clock path.

Global route
------------

R3's hold repair on the global routes stopped on a heap underflow of the incremental router
(GRT-0183) once the hold buffers went in, and the full reroute after it failed (GRT-0171). Each
repair session now takes the clock nets' non-default rule off while the incremental router runs
and puts it back afterwards, and the hold sessions load the stored routes at full layer capacity.
A trial on R3's global routes routed both repairs. The setup session also keeps a 20% slew margin,
because R3's extracted layout had 919 pins over the limit at SS where its global routes showed 24.

.. list-table::
   :header-rows: 1

   * - Session
     - Before
     - After
     - Cells added
   * - Slew and setup, SS
     - -117.9 ps setup (TNS -536.0 ps), 701 slew violations
     - -3.0 ps at phy_ctl_precode[5], 15 slew violations
     - 1,042
   * - Hold, func, FF
     - -50.8 ps on 6,346 endpoints (TNS -25,236.6 ps)
     - -0.7 ps
     - 7,928
   * - Hold, shift, FF
     - -62.5 ps on 81 endpoints (TNS -402.1 ps)
     - +9.6 ps
     - 89

The func-mode hold cells went to the D inputs of clk_flit registers (3,899), the scan inputs of
clk_flit registers (2,485), clk_log D inputs (717), clk_lane scan inputs (567), clk_log scan inputs
(220), clk_lane D inputs (33), pclk D inputs (3) and output ports (4). By block: top-level
registers 3,774, the capture port 2,212, the error mapper 536, the replay log 506, the regather
357, the corrector 253 and 290 elsewhere. The top-level and capture-port cells sit on the short
register-to-register paths of the flit output and the capture port, whose ends lie on different
clk_flit leaves. In shift mode 77 cells went to D inputs and 12 to scan inputs, 59 of them on
top-level registers and 16 in the register bank, against 381 for the same repair on R3's trees
without the pclk delay.

Detailed route
--------------

The router ended with no violation after eight passes in 106.5 minutes (57,831, 14,359, 12,123,
570, 13, 5, 5 and 0 violations), with a peak of 25.0 GB.

Routed ECO
----------

Each repair opens the routed database in a session of its own, with parasitics extracted in a
child session, because extracting in the same session rewrote every routed wire and the detailed
router then rerouted every net (run R2).

.. list-table::
   :header-rows: 1

   * - Session
     - Before
     - After
     - Cells added
   * - Slew and setup, SS
     - -3.7 ps setup on 1 endpoint, 35 slew violations
     - +1.8 ps, 17 slew violations
     - 43 (two of them clock sink buffers)
   * - Hold, func, FF
     - -29.3 ps on 37 endpoints
     - +5.0 ps
     - 30
   * - Hold, shift, FF
     - -29.3 ps on 29 endpoints
     - +5.0 ps
     - 14

The detailed route of the ECO routed 534 of 143,078 nets::

  report: 534 of 143078 nets to route, 142522 keep their wires

The router's passes left 5,489, 367, 203, 80, 75, 75, 10, 10 and then 8 violations in every pass
up to the 64th, and it changed the wires of 5 kept nets. The stage took 138 minutes, most of them
in those last passes. Seven violations stayed, every one of them between the clock net
``clknet_leaf_2_u_capture_port.first_clk``, which the slew session had split with a clock sink
buffer, and kept wires beside it (four signal nets and the VDD and VSS straps), on M3, M5 and M6.
The kept nets have no guides in that route, so the router could not move them, and the clock
net's double spacing found no room between them.

Whole sign-off run
------------------

The sign-off command ran every check on R4 at commit 66df7c9 with the own checks beside it, and
recorded its figures in ``runs/signoff.csv``. Its verdict is ``SIGNOFF FAIL``. Passed: lock, size,
structure, design, crossings, coverage, equiv, bench, placement, grid, gatesim, mutants, power,
drc, macros, parasitics, corners, exceptions, clocks, constrained, sdc, ir and goals (power
147.8 mW, IR drop 2.63%). The failures, with routing failing on the same clock net as LVS::

  fail rules/Short/M3: 1 in violations.txt: _067526_ and clknet_leaf_2_u_capture_port.first_clk at 157.797 161.148 um
  fail shorts: 1 shorts: _062099_ to _065571_ to _067526_ to clknet_leaf_2_u_capture_port.first_clk
  fail slew/func/SS: 17 pins over; worst _190501_/Y 0.5352 ns (at most 0.32), _190499_/Y 0.5163 ns (at most 0.32)
  fail hold/func/FF: -0.007574 ns (at least 0), out_data[180]$_DFF_P_/QN to u_capture_port.first_data[180]$_DFF_P_/D; 4 of 43428 endpoints miss
  fail hold/shift/SS: -0.009463 ns (at least 0), irq_level$_SDFF_PP0_/QN to u_apb_regs.u_irq_sync.g_stage[0].u_flop/D; 2 of 42950 endpoints miss
  fail registers: 455 of 20862 registers' next states differ from the RTL
  fail macros: 7 of 2568 macro inputs differ from the RTL

Against R3, setup, the port budgets (phy_ctl and the scan outputs included), clock-pin slew and
capacitance now pass, and hold falls from -49.1 ps (func, FF) and -150.8 ps (shift, FF) on over
2,000 endpoints each to under 10 ps on six. The slew failures are the BUFx2 drivers of the
tied-off ``cap_tuser`` outputs, which repair_design leaves because their nets are constant. The
rtl failures are R3's, on the same synthesized netlist: synthesis merges the eight lanes' copies of
the mapper's operation registers, and the check pairs a merged copy by a search from reset whose
draw does not settle bit 1 alike in both designs.

The own checks on the final layout:

.. code-block:: text

   clock_report: FAIL func SS clk_lane insertion 353.9 ps over 350
   clock_report: FAIL func SS clk_flit skew 141.5 ps over 80
   clock_report: FAIL func SS clk_log -> clk_lane skew -107.3 to 10.2 ps over 80
   crossing_report: FAIL SS clk_log -> clk_lane skew -112.7 to 10.7 ps over 80
   cell_report: PASS SLVT 15076 of 140966 cells (10.695%), at most 25%
   scan_shift: PASS, 40 chains
   XCHECK PASS: no control output unknown after reset

Every crossing meets setup and hold at SS and FF in the crossing report. The clk_flit maximum
(470.9 ps against a mean of 353.2 ps) stands beside the ECO's clock sink buffer on the net with the
router violations, whose input slew is the worst of the clock network (118.3 ps); the sinks behind
the maximum were not traced. The scan shift simulation first failed to build, because the own cell
models lacked the x4 clock gate that the tree stage puts in; with the model added, every chain
shifts.

Fixes for the next run, none of them run yet: the ECO's hold margin goes from 5 to 10 ps (sign-off
read up to 12.6 ps less than the ECO's extraction), the shift-mode ECO loads SS and FF together,
the ECO sizes up buffers that drive output ports over 256 ps, and the ECO drops the double
spacing of a clock net that it splits. A trial session on R4's ECO database that took the wires off
every net in the router's markers (6 nets) and routed them again went from 466 violations after its
first pass to 1 after its eighth (spacing to a power strap on M6) and stayed there, so it was not
put in the chain.

.. list-table::
   :header-rows: 1

   * - Figure
     - R3
     - R4
   * - Setup, worst (sign-off)
     - -45.8 ps (scan_out[11], SS)
     - met
   * - Hold, func, FF
     - -49.1 ps on 2,110 endpoints
     - -7.6 ps on 4
   * - Hold, shift
     - -150.8 ps on 2,191 endpoints (FF)
     - -9.5 ps on 2 (SS), -7.6 ps on 4 (FF)
   * - Slew over 320 ps at SS
     - 919 pins
     - 17 pins
   * - Clock pins over 60 ps at TT
     - 2
     - 0
   * - Cells
     - 132,022
     - 140,966

Trial of the revised ECO
------------------------

The revised ECO scripts (commit 921b8c8) were run on R4's routed database in a folder of their
own, at 6 threads. The first try stopped in the slow-corner session on STA-0100 (get_nets does not
take a port), which commit 921b8c8 fixes. The sessions then read:

.. list-table::
   :header-rows: 1

   * - Session
     - Before
     - After
     - Cells added
     - Wires removed
   * - Slew and setup, SS (22 output drivers sized up)
     - -3.7 ps, 35 slew violations
     - +8.6 ps, 17 slew violations
     - 43
     - 313
   * - Hold, func, FF, 10 ps margin
     - -29.3 ps, 635 endpoints under the margin
     - +10.0 ps
     - 617
     - 2,716
   * - Hold, shift, SS and FF, 10 ps margin
     - -24.3 ps, 524 endpoints under the margin
     - +10.0 ps
     - 411
     - 1,449

The trial's detailed route had 5,560 of 144,062 nets to route and ended its first pass with 28,696
violations (R4's own ECO route: 534 nets, 5,489). It was stopped there at the end of the session,
so the trial gives no routed result. With the 10 ps margin the hold sessions touch about ten times
as many nets, and the route of the ECO grows with them; whether that margin belongs in the ECO or in
the repair on the global routes is open.
