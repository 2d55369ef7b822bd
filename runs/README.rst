Runs
====

Every run that decided something is listed here, with a short record beside this table.
``signoff.csv`` holds the figures of the last recorded sign-off run (run R10, commit c399d3e), as written by
``signoff run --record``. Figures
are at the SS corner (0.63 V, 100 C) with 5% OCV and the specification's uncertainty. Slack at
placement uses ideal clocks and placement parasitics. Area is standard cells plus macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - U1
     - 8d5f3a0
     - unit synthesis
     - 
     - 
     - 
     - 
     - 
     - 
     - deskew_depth.rst
   * - U2
     - e97b048
     - unit synthesis
     - 
     - 
     - 
     - 
     - 
     - 
     - u2_deskew_fifo_words.rst
   * - P1
     - 8d5f3a0
     - placement
     - -293 (clk_lane)
     - -8,678
     - not run
     - not run
     - not run
     - 15,243 + 13,951
     - p1_first_placement.rst
   * - P2
     - a5bbd1f
     - placement
     - -139 (clk_lane)
     - -1,470
     - not run
     - not run
     - not run
     - 17,188 + 13,951
     - p2_depth4.rst
   * - P3
     - 8fa7af0
     - placement
     - +11.3 (clk_lane)
     - 0
     - not run
     - not run
     - not run
     - 17,158 + 13,951
     - p3_port_registers.rst
   * - P4
     - a1fc099
     - placement
     - +10.8 (clk_lane)
     - 0
     - not run
     - not run
     - not run
     - 17,186 + 13,951
     - p4_head.rst
   * - C1
     - 8fa7af0 (flow scripts before their commit)
     - global route; detailed route unfinished
     - -257.6 (clk_lane, phy_ctl)
     - -3,717
     - +5.0 (SS and FF)
     - 0
     - 61,754 after the first pass
     - not measured
     - c1_first_clock_trees.rst
   * - C2
     - b23c333
     - global route
     - -279.4 (clk_lane, phy_ctl)
     - not recorded
     - +1.2 (FF, clk_flit)
     - 0
     - not run
     - not measured
     - c2_stitched_clock_trees.rst
   * - C3
     - b23c333 with three tree variants
     - global route
     - -29.8 (clk_lane, phy_ctl)
     - not recorded
     - -102.1 (SS, at global route)
     - 0
     - not run
     - not measured
     - c3_tree_attempts.rst
   * - R1
     - 1d7052a (final stage of a744539)
     - routed, filled, GDS
     - -284.8 (clk_lane, phy_ctl, at global route)
     - -4,689.8 (at global route)
     - +1.2 (FF, clk_flit)
     - 0
     - 0 router violations
     - 18,210 + 13,951 (placed)
     - r1_first_route.rst
   * - R2
     - 9289ecd
     - routed, filled, GDS; ECO repaired to global route, its detailed route stopped
     - -284.2 (clk_lane, phy_ctl, sign-off SS)
     - -5,717 (sign-off SS, func)
     - -28.4 (FF, func); -113.9 (FF, shift)
     - 0
     - 0 router violations; drc passes (full3)
     - 19,660 + 13,951 (final, without fill and taps)
     - r2_rebuild_eco.rst
   * - C4
     - 99354a4
     - clock tree, seven trial trees
     - not run
     - not run
     - not run
     - not run
     - not run
     - not measured
     - c4_clock_gates.rst
   * - R3
     - 42b15f9
     - routed, filled, GDS, views; partial sign-off (r3_timing, r3_clocks, r3_gatesim)
     - -5.8 (clk_lane, phy_rx inputs, sign-off SS); -45.8 at scan_out[11]
     - -21.7 (sign-off SS, func, core endpoints)
     - -49.1 (FF, func); -150.8 (FF, shift)
     - 0
     - 0 router violations; drc not run
     - not measured (132,022 cells without fill and taps)
     - r3_clock_gates.rst
   * - R4
     - 66df7c9
     - routed, ECO, filled, GDS, views; whole sign-off run (SIGNOFF FAIL)
     - met at every corner
     - 0
     - -7.6 (FF, func); -9.5 (SS, shift)
     - 0
     - 7 router violations left by the ECO route; drc passes; one LVS short
     - 20,616 + 13,951 (140,966 cells)
     - r4_hold_repair.rst
   * - C5
     - 08f6c6d
     - clock tree on R4's stitched placement, three variants
     - not run
     - not run
     - not run
     - not run
     - not run
     - not measured
     - c5_late_leaves.rst
   * - R5
     - 7fbd536 to route, ce14d27 from the ECO on
     - release run from an empty build: routed, ECO, filled, GDS, views; whole sign-off run (SIGNOFF FAIL)
     - met at every corner (+3.4)
     - 0
     - -0.7 (FF, func and shift, one SRAM input)
     - 0
     - 4 router violations left by the ECO route; 2 M4.S.2 markers; LVS passes
     - 20,431 + 13,951 (138,858 cells)
     - r5_release.rst
   * - B6
     - ba6f4f2 (first tree 08f6c6d, third 6dd17b2 stopped)
     - clock trees and global-route stage on R5's placement, three trees, two judged on global routes
     - -6.2 (phy_ctl_precode[5], global route)
     - not read
     - -0.8 (FF, func, global route)
     - 0
     - not run
     - not measured
     - b6_trees.rst
   * - R6
     - 49aef4d (release 1.0)
     - release run from an empty build, restarted at the route after an out-of-memory kill: routed, ECO, filled, GDS, views; whole sign-off run (SIGNOFF OPEN)
     - met at every corner (+3.4)
     - 0
     - -0.7 (FF, func and shift, one SRAM input)
     - 0
     - 4 router violations left by the ECO route; 2 M4.S.2 markers; LVS passes
     - 20,431 + 13,951 (138,858 cells)
     - r6_release.rst
   * - R7
     - 6754a18 (stages to global route from B6's build folder)
     - B6's second tree routed, ECO, filled, GDS, views; whole sign-off run (SIGNOFF FAIL: 25 passed; slack failed on two stale pending rows; routing, drc, electrical open)
     - met at every corner (+6.1)
     - 0
     - met at SS and FF in both modes (+0.97 at FF)
     - 0
     - 5 router violations left by the ECO route; 2 M4.S.2 markers; LVS passes
     - 20,514 + 13,951 (140,012 cells)
     - r7_b6_route.rst
   * - B7
     - 85abbec (trials a to g on their way to it)
     - clock trees on R5's placement, seven trials, the committed one through the global-route stage
     - +1.3 (clk_lane, global route)
     - not read
     - -2.7 (FF, func, global route)
     - 0
     - not run
     - not measured
     - b7_trees.rst
   * - R8
     - 018d1bd (stages to global route from B7's build folder)
     - B7's tree routed, ECO with the 10% slew margin and the violation repair, filled, GDS, views; whole sign-off run (SIGNOFF FAIL: 26 passed; routing and drc failed only on stale pending rows; electrical open); own clock report fails on clk_log skew 80.2 ps
     - met at every corner (+8.8)
     - 0
     - met at SS and FF in both modes (+1.96 at FF)
     - 0
     - 0 router violations (9 left by the ECO route, cleared by its repair session); 0 DRC markers; LVS passes
     - 20,475 + 13,951 (139,198 cells)
     - r8_b7_route.rst
   * - R9
     - b47803d (stages to detailed route from R8's build folder; a fresh clone built byte-identical databases to global route)
     - R8's routed database through the ECO with the early-sink step and the slow-load margin, filled, GDS, views; whole sign-off run (SIGNOFF OPEN: 28 passed, no check failed; electrical open: slew on 4 far loads of one net that the ECO made, worst 346.3 ps); every own check passes (clk_log skew 71.7 ps)
     - met at every corner (+8.8)
     - 0
     - met at SS and FF in both modes (+2.0 at FF)
     - 0
     - 0 router violations (13 left by the ECO route, cleared by its repair session); 0 DRC markers; LVS passes
     - not read (139,209 cells)
     - r9_eco_leaf_slew.rst
   * - R10
     - c399d3e (stages to the ECO from R9's build folder; the slew stage is commit 19db954)
     - R9's ECO result through the new eco-slew stage (16 buffers on the loads over 288 ps read on the routed extraction, 137 nets routed, 3 violations cleared by the route's repair session), filled, GDS, views; whole sign-off run: SIGNOFF PASS, 28 passed, nothing pending; every own check passes
     - met at every corner (+8.8)
     - 0
     - met at SS and FF in both modes (+2.0 at FF)
     - 0
     - 0 router violations; 0 DRC markers (deck on 124 of 616 windows); LVS passes
     - 20,479 + 13,951 (139,225 cells)
     - r10_eco_slew.rst
   * - R11
     - c399d3e's layout inputs, in a fresh clone (moved from 9893a16 to ec62d1f on the way)
     - ``make signoff`` from an empty folder, in four parts that each resumed the last: every database, netlist and view byte for byte equal to R10's (GDS and SPEF but for their header dates); whole sign-off run: SIGNOFF PASS, 28 passed (lock not applicable in the clone); every own check passes
     - met at every corner (+8.8)
     - 0
     - met at SS and FF in both modes (+2.0 at FF)
     - 0
     - 0 router violations; 0 DRC markers (deck on 124 of 616 windows); LVS passes
     - 20,479 + 13,951 (139,225 cells)
     - r11_clean_rebuild.rst
   * - R12
     - not in this history (a branch with the first subset-release fix, later replaced)
     - ECO's first session (eco-repair); stopped, because the capture port's gated clk_flit leaves came about 50 ps later after routing than the tree stage's estimate (412 to 414 ps against a clk_flit mean of 339.6 ps)
     - +0.1 (clk_lane, phy_ctl_precode[2]) at global route
     - 0
     - +8.8 at FF (func, global route)
     - 0
     - 0 router violations after 9 passes
     - not recorded
     - r12_subset_release.rst
   * - R13
     - 12e351d (RTL), c8aa1d4 (flow)
     - global route; the detailed route was stopped unfinished with the session; the capture port's gated clk_flit sinks 57 ps after the other sinks' mean on the global routes
     - +0.2 (clk_lane, phy_ctl_precode[7]) at global route
     - 0
     - +9.3 at FF (func, global route)
     - 0
     - not run
     - 29,061 with the macros, at synthesis
     - r13_repair.rst
   * - R14
     - 12e351d (RTL), bab50aa (flow)
     - detailed route (0 violations after 8 passes); the ECO's repair was started and stopped unfinished with the session
     - -8.3 (clk_lane, g_lane[0] precode_enable) at global route
     - not recorded
     - +9.0 at FF (func, global route)
     - 0
     - 0 router violations after 8 passes
     - 29,061 with the macros, at synthesis
     - r14_capture_driver.rst
   * - M1
     - the commit that brings its record (RTL and layout of R10)
     - function only: lock, design, bench, coverage and mutants of the sign-off command with the irq timing check and the reset width fix (28 of 30 and 19 of 20 mutants caught; survivors 11, 26 and 95); the new run reset_subset fails and is listed
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - m1_mutant_survivors.rst
   * - M2
     - 12e351d
     - function only: design, bench, coverage and mutants of the sign-off command on the repaired RTL (28 of 30 and 19 of 20 mutants caught; survivors 11, 25 and 95, as M1's)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - m2_repair_function.rst
   * - M3
     - d24ff1d
     - function only: design, bench, coverage and mutants of the sign-off command on the RTL with the alignment mends (28 of 30 and 19 of 20 mutants caught; survivors 11, 25 and 96, as M1's)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - m3_alignment_function.rst
   * - R15
     - bb4b83c (RTL), d26f06b (flow)
     - sign-off, SIGNOFF FAIL: rtl check (registers merged with a twin, design review row 56) and hold -1.5 ps at FF on a scan link into a register that the new skew stage delayed; every own check passes
     - +10.6 at SS (sign-off)
     - 0
     - -1.5 at FF (sign-off, func and shift)
     - 0
     - 0 markers (124 of 616 windows)
     - 34,332 (20,381 cells, 13,951 macros)
     - r15_layout.rst
   * - R16
     - e97b048
     - global route; stopped in detailed route when its working session ended, and its build folder was lost
     - -13.2 (clk_lane, at global route)
     - -70.7 (at global route)
     - not run
     - 0
     - not run
     - 17,641 + 13,951 (synthesis)
     - r16_layout.rst
   * - R17
     - e97b048 (RTL), 79362df (flow)
     - ECO route, failed on DRT-1231 at five attempts; no final stage, no sign-off
     - -91.0 (clk_lane, routed extraction, before the ECO's repair); -2.4 after it (estimate)
     - -4,115.8 (routed extraction, before the ECO's repair)
     - +5.0 at FF after the ECO's hold sessions (estimate)
     - 0
     - 0 router violations after the route stage
     - not measured
     - r17_layout.rst
   * - R18
     - e97b048 (RTL), 4050b01 (tree stage)
     - detailed route; no ECO
     - +5.5 (routed extraction, probe); -8.9 at global route
     - 0 (routed extraction)
     - +1.4 at FF (routed extraction, func, probe)
     - 0
     - 0 router violations after the route stage
     - not measured
     - r18_tree_width.rst
