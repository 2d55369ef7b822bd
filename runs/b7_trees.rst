B7: clk_lane rooted beside its pin, judged at global route
==========================================================

Run B7 built trial trees on run R5's stitched placement (the placement of B6), with 4 threads, by
running the tree stage's script by hand in a build folder of its own, and measured each with the
own clock and crossing reports on the parasitics of a fresh global route of its database
(``estimate_parasitics -global_routing``, SS without derates). Crossing setup and hold figures
before the tree stage's repairs are not judged. No tree of B7 has been detail-routed.

Cause
-----

On the global routes of B6's second tree the latest clk_lane sinks (``launch_half``, 353.9 ps) were
reached through nine buffers and about 260 um of tree wire, for 90 um from the clk_lane pin::

  clk_lane pin -> AO22 (4, 139) -> root driver (5, 139) -> trunk repeater (50, 143)
    -> clkbuf_0 (106, 148) -> slow-pin buffer (86, 148) -> level 2 (67, 128) -> level 3 (37, 126)
    -> level 5 (80, 133) -> slow-pin buffer (83, 133) -> leaf (76, 122) -> sink (76, 124)

6,707 of the 6,773 clk_lane registers lie within 100 um of the west edge (centroid 37.9, 142.8 um),
and 66 lane and align status registers at the east edge, 101.5 um from the rest. TritonCTS roots
a tree at the middle of its sinks' bounding box, so those 66 put the root of the whole clk_lane
tree at the middle of the die. Two more causes were common to every tree:

- The slow-pin step put a BUFx24 in series with a net's slow loads, one stage more for them
  (two on the path above, and ``clkbuf_0`` then drove that buffer alone).
- TritonCTS put a buffer of its own ahead of the register trees of clk_flit and clk_log
  (``clkbuf_regs_0_clk_flit``, ``clkbuf_regs_1_clk_log``), which drove only the root buffer of
  that tree 1 to 3 um away: two BUFx24 in series ahead of every register of both clocks.

Trials
------

a. The far registers built apart and hung on a branch of their own afterwards, the series
   buffers removed, the rest as in B6. Before its delay buffers the clk_lane tree reached its
   crossing launch leaves at 226.0 ps and its latest sink at 246.8 ps (B6: about 300 and 331.7 ps
   after them); three BUFx4 then delayed it to the clk_flit capture leaves (launch 292.2, capture
   332.2 ps). The phy_ctl leaf hung 55 um from a BUFx4 delay buffer, at 161.5 ps, and the late-leaf
   step found 30 late clk_lane leaves behind the slow-pin buffers and hung them on one BUFx24
   (411.1 ps). Stopped in the tree stage.
b. As a, with clusters of 40 within 50 um: clk_lane reached 218.4 ps at the launch leaves and
   235.9 ps at its latest sink before the delay buffers, but 24 nets had slow clock pins, leaves
   of 40 among them, and the late clk_lane leaves came at 346.5 ps. Stopped in the tree stage.
c. As a, with the phy_ctl leaf on the BUFx24-driven net that reaches 100 ps best (the trunk at the
   pin, 86.9 ps), at most six late leaves to a branch buffer, and the slow loads of a tree buffer
   moved to a copy of it at their centre, driven from the same net, in place of a buffer in
   series. No leaf was late. On the global routes::

     clock_report: func SS clk_flit insertion max 408.5 mean 349.0 min 327.0 ps, 11409 sinks
     clock_report: func SS clk_lane insertion max 340.7 mean 320.2 min 277.1 ps, 6757 sinks
     clock_report: func SS clk_log insertion max 392.9 mean 354.9 min 329.8 ps, 2592 sinks
     clock_report: func SS phy_ctl registers clocked apart for pin timing: 16 at 85.2 to 85.5 ps
     clock_report: func SS clk_flit skew 81.5 ps
     clock_report: func SS clk_lane skew 63.6 ps
     clock_report: func SS clk_log skew 63.1 ps
     clock_report: func SS clk_lane -> clk_flit skew 3.3 to 69.0 ps, 1030 register pairs
     clock_report: func SS clk_lane -> clk_log skew 9.3 to 61.0 ps, 99 register pairs
     clock_report: func SS clk_log -> clk_lane skew -55.4 to 9.9 ps, 616 register pairs
     clock_report: func SS clock pins 23591 worst slew 187.8 ps at clock_slew_copy14/A, limit none
     clock_report: FAIL func SS clk_flit skew 81.5 ps over 80

   The latest clk_flit sinks were the capture-port registers behind ``u_capture_port.u_last_gate``
   (408.3 ps), whose gate the balancing step had hung where its sinks came 30 ps after the other
   clk_flit sinks on placement estimates; the earliest were ``pair_data`` registers near the
   tree's root (327.0 ps). Copies stood up to 119 um from their parent's driver, and the slowest
   input of one, 187.8 ps at SS, is within the 320 ps limit; sign-off's clock slew counts register
   clock pins.
d. As c, with the slow-pin step repeated up to three times: a copy whose input was slow got a copy
   of its own at the same place, which mends nothing. Stopped in the tree stage.
e. As c, with copies only where they stay within 20 um of the tree buffer's distance from its
   parent, and the capture-port gates aimed again, up to three tries, while their sinks were more
   than 10 ps off. The script was edited while the session ran, and the session, which reads its
   script as it goes, stopped on STA-0341. Not a result.
f. e run again. The gates moved to the root net of the clk_flit register tree (338.4 and 341.3 ps
   for 329.8), whose six loads were then all slow, so that root moved 25 um towards the gates;
   the rejected copies put buffers in series on clk_lane, and 11 late-leaf branches followed. On
   the global routes every figure was worse than c: clk_lane 371.6 ps, clk_flit 428.7 ps (skew
   83.6), clk_log 402.8 ps, clk_lane to clk_flit 31.0 to 85.1 ps, clk_log to clk_lane -81.9 to
   3.5 ps.
g. c, with each copy of a BUFx24 made as a BUFx24 (c made a BUFx12f wherever the first slow
   load was a register) and a BUFx24 for slow clock gate inputs. The larger copies loaded their
   parents more, and the capture-port branches came later still::

     clock_report: func SS clk_flit insertion max 414.5 mean 349.4 min 326.8 ps, 11409 sinks
     clock_report: func SS clk_lane insertion max 340.2 mean 320.1 min 277.1 ps, 6757 sinks
     clock_report: func SS clk_log insertion max 398.0 mean 354.7 min 329.5 ps, 2592 sinks
     clock_report: func SS clk_flit skew 87.8 ps
     clock_report: FAIL func SS clk_flit skew 87.8 ps over 80
     clock_report: FAIL func FF clk_flit skew 80.9 ps over 80
     clock_report: FAIL func TT clk_flit skew 82.4 ps over 80

   Reverted: the tree stage of the branch is c's. Its database after the stage's repairs (c's)
   went through the global-route stage, below.

Global-route stage on c
-----------------------

c's database after the tree stage's own repairs went through the four sessions of the
global-route stage with 4 threads, and the own reports measured the stage's output on a fresh
global route of it, as in B6. Global routing left no overflow. Setup was met after the session at
SS, where B6's second tree had stopped at -6.2 ps on ``phy_ctl_precode[5]``::

  worst slack max -333.2
  report: setup repair at SS added 1387 cells
  report: clk_lane setup 1.3 ps at g_lane[5].u_lane_frontend.slip$_SDFF_PP0_/D
  report: clk_flit setup 221.5 ps at cap_drop[31]$_SDFFE_PP0P_/D
  report: clk_log setup 221.6 ps at acknowledge_read_data[15]$_DFFE_PP_/D
  report: 17 slew, 0 capacitance and 0 fanout violations at SS
  report: func hold repair at FF added 7257 cells
  report: func clk_flit hold -2.7 ps at FF
  report: shift hold repair at SS added 2 cells
  report: shift hold repair at FF added 167 cells

Func-mode hold at FF started at -146.6 ps (B6: -59.2), from the phy_ctl registers, now clocked at
85 ps, into clk_lane registers at about 320 ps, and took 7,257 cells (B6: 7,513); -2.7 ps was left
on clk_flit. Both own reports pass on the stage's output, the first tree of any run to do so::

  clock_report: func SS clk_flit insertion max 398.4 mean 347.0 min 326.9 ps, 11409 sinks
  clock_report: func SS clk_lane insertion max 341.4 mean 320.2 min 277.2 ps, 6757 sinks
  clock_report: func SS clk_log insertion max 392.9 mean 355.0 min 330.6 ps, 2592 sinks
  clock_report: func SS phy_ctl registers clocked apart for pin timing: 16 at 85.3 to 85.6 ps
  clock_report: func SS clk_flit skew 71.6 ps
  clock_report: func SS clk_lane skew 64.3 ps
  clock_report: func SS clk_log skew 62.3 ps
  clock_report: func SS clk_lane -> clk_flit skew 2.2 to 70.7 ps, 1030 register pairs
  clock_report: func SS clk_lane -> clk_log skew 9.2 to 67.6 ps, 99 register pairs
  clock_report: func SS clk_log -> clk_lane skew -55.1 to 9.1 ps, 616 register pairs
  clock_report: func SS clock pins 23591 worst slew 153.7 ps at clock_slew_copy14/A, limit none
  clock_report: PASS, 5 reports
  crossing_report: FF clk_lane -> clk_flit: 1030 endpoints, setup 521.6 ps, hold 5.6 ps, skew 2.1 to 70.8 ps
  crossing_report: FF clk_lane -> clk_log: 99 endpoints, setup 477.0 ps, hold 1.9 ps, skew 16.3 to 72.5 ps
  crossing_report: SS clk_log -> clk_lane: 616 endpoints, setup 114.6 ps, hold 103.1 ps, skew -57.8 to 9.6 ps
  crossing_report: PASS, 2 reports

The clk_flit skew is 71.6 ps here against 81.5 ps on the tree stage's database before its
repairs, and the slowest copy input 153.7 against 187.8 ps; the cause of that difference was not
traced. The trials here ran the script by hand with 4 threads. ``make global-route THREADS=8`` at
commit 4872353 then ran the committed tree stage and the global-route stage on the same
placement, and the tree stage repeated c: its report lines, the repairs' slack and the 10,334
hold buffers of its FF session are those of c. Its global-route
stage repeated c's too, line for line (setup repair 1,387 cells to +1.3 ps, func hold 7,257
cells with -2.7 ps left, shift hold 2 and 167 cells). That build folder holds the stages to
global route for the next detailed route.

Open
----

- The capture-port gates hang where their sinks come about 30 ps after the other clk_flit sinks
  on placement estimates, and their trees' copies stand 59 to 80 um from their roots: clk_flit
  skew was 81.5 ps on the tree stage's database, 71.6 after the global-route stage. Aiming the
  gates again moved them onto the root net of the clk_flit register tree and made every clk_flit
  sink later (f).
- A copy's input can be slow (153.7 ps at SS on the global-route stage's output), inside the
  320 ps limit.
- Func-mode hold at FF: -2.7 ps left on clk_flit at global route, for the routed ECO.
- No tree of B7 has been detail-routed.

Figures
-------

SS, without derates, in ps, on the global routes of each tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - B6 second tree
     - c
     - f
     - g
     - c after the global-route stage
   * - clk_lane insertion
     - 350
     - 353.9
     - 340.7
     - 371.6
     - 340.2
     - 341.4
   * - clk_flit / clk_log insertion
     - 420
     - 414.7 / 417.3
     - 408.5 / 392.9
     - 428.7 / 402.8
     - 414.5 / 398.0
     - 398.4 / 392.9
   * - Skew clk_lane / clk_flit / clk_log
     - 80
     - 57.4 / 75.5 / 69.6
     - 63.6 / 81.5 / 63.1
     - 75.9 / 83.6 / 73.2
     - 63.2 / 87.8 / 68.5
     - 64.3 / 71.6 / 62.3
   * - clk_lane to clk_flit / clk_log
     - 80
     - 2.4 to 71.3 / 40.0 to 61.3
     - 3.3 to 69.0 / 9.3 to 61.0
     - 31.0 to 85.1 / 1.5 to 65.1
     - 3.6 to 70.5 / 9.3 to 61.0
     - 2.2 to 70.7 / 9.2 to 67.6
   * - clk_log to clk_lane
     - -80
     - -58.3 to -15.3
     - -55.4 to 9.9
     - -81.9 to 3.5
     - -60.7 to 9.8
     - -55.1 to 9.1
   * - phy_ctl registers
     - 320 at the pin
     - 125
     - 85.5
     - 85.5
     - 85.5
     - 85.6
