C5: late clk_lane leaves, launch leaves into clk_lane and far first_clk registers
=================================================================================

The own clock report on run R4's routed layout failed three clock targets at SS: clk_lane
insertion (353.9 ps against 350), the clk_log to clk_lane crossing (-107.3 to 10.2 ps against
80) and clk_flit skew (141.5 ps against 80). R4's tree script was run again on R4's stitched
placement and gave R4's trees, line for line in its log. Each variant below was built from that
placement with 6 threads, and the clock and crossing reports measured it on placement
estimates. No variant was routed.

Causes
------

The latest clk_lane sinks are the lane and align status registers (``lane_status``,
``align_err``, ``precode_lane``) at the east edge, about 110 um east of the clk_lane branch
buffers. Their four leaves (``clknet_leaf_314`` to ``317`` of ``clk_lane_root``) hang at the end
of long branch wires, and the slow-pin step puts a BUFx24 halfway along those wires, so they get
one stage more than the rest of the tree. The delay step reads the latest sink before that
step, which is why the stage log shows 339.6 ps while the clock report on the finished tree
shows 354.7 ps::

  report: clk_lane delayed by 0 buffers, latest clk_lane sink 339.6 ps
  clock_report: func SS clk_lane insertion max 354.7 mean 298.0 min 281.1 ps, 6757 sinks

The 616 clk_log to clk_lane pairs are launched by only ten clk_log registers. The relock
register of lane 0 launches 600 of them. It is placed in the lane column at x = 35 um, but the
tree builder hung it on a fourth-level clk_log net whose buffer stands 118 um east, and the
slow-pin step later gave it a buffer 111 um away. It was clocked at 360.7 ps against captures at
282.5 to 331.0 ps. ``precode[5]`` and ``precode[1]`` sat on a clk_log leaf behind another
slow-pin buffer at 395.1 ps, and the capture of ``precode[5]`` came at 294.4 ps, which set the
worst pair (-100.8 ps). The one clk_flit register that launches into clk_lane (``rst_flit``)
sat on a late clk_flit leaf at the east edge and came 78 ps after its capture.

``clknet_leaf_2_u_capture_port.first_clk`` held five registers at y = 186 to 190 um and two
(``first_data[176]`` and ``first_data[180]``) at y = 105 to 109 um. Its buffer sat between them,
58 and 62 um from the two, beyond the 40 um cluster diameter. R4's routed ECO split that net
with ``clock_sink_buffer29016``, and the two registers then came at 470.9 ps.

Variants
--------

1. Far registers join a nearer leaf. A register more than the cluster diameter from its leaf
   buffer moves to the leaf of the same tree whose buffer is nearest, if that one is within the
   diameter. Then each clk_lane leaf within 10 ps of 350 ps moves to an earlier clk_lane net
   chosen by an estimate of the branch delay, and each launch register into clk_lane that lies
   within 10 ps of its window, or outside it, gets a BUFx8 leaf of its own, aimed at the middle
   of the window. Long branches are repeated every 60 um. Both steps are measured without
   derates, as the clock report measures. The estimate missed by up to 25 ps, each late leaf
   got a branch of its own (three of them about 170 um long), and the relock register came at
   366.0 ps, 6 ps later than before.
2. As variant 1, but the late clk_lane leaves share one new branch buffer, and every moved
   branch is aimed 20 ps early and then delayed by BUFx4 buffers in SLVT (about 21 ps each)
   until it is within half a buffer of its target.
3. As variant 2, with the same pull-in on clk_flit and clk_log, whose limit is the earliest
   sink of the domain plus 80 ps. It moved two replay-log leaves and two replay-log macros on
   clk_flit, and nothing on clk_log.

Variant 2 moved the two far registers, the four late clk_lane leaves and three launch leaves::

  report: u_capture_port.first_data\[176\]$_DFF_P_ from clknet_leaf_2_u_capture_port.first_clk (62.2 um) to clknet_leaf_1_u_capture_port.first_clk (3.3 um)
  report: lane_late_branch1 on clknet_2_0_0_clk_lane_root (184.4 ps, 147.1 um away, 2 repeaters): sinks 309.7 ps, 1 delay buffers, now 331.0 ps for 324.7 ps
  report: g_lane\[0\].u_lane_frontend.relock$_SDFF_PP0_/CLK launch into clk_lane 360.0 ps, window 321.0 to 361.4 ps, now 351.3 ps
  report: precode\[5\]$_SDFFE_PP0P_/CLK launch into clk_lane 393.1 ps, window 321.0 to 376.6 ps, now 356.8 ps

It adds 12 cells to the clock network (a branch buffer, three leaf buffers, four repeaters and
four delay buffers) and removes one slow-pin buffer that lost its loads. The script that is
proposed differs from the one that built variant 2 only in comments and in numbering the branch
buffers, and a second build of it gave the same report lines and the same clock and crossing
reports.

Results
-------

The figures are from the clock report without derate and, for the crossing report rows, from
the crossing report with the 5% derates. A crossing is given as capture less launch.

.. list-table::
   :header-rows: 1

   * - SS figure (ps)
     - R4 trees
     - Variant 1
     - Variant 2
     - Variant 3
   * - clk_lane insertion max / mean
     - 354.7 / 298.0
     - 341.0 / 298.7
     - 333.5 / 298.7
     - 333.5 / 298.7
   * - clk_flit insertion max / mean
     - 398.7 / 345.3
     - 398.7 / 345.3
     - 398.7 / 345.3
     - 391.0 / 346.1
   * - clk_log insertion max / mean
     - 401.3 / 366.2
     - 401.3 / 366.5
     - 401.3 / 367.4
     - 401.3 / 367.4
   * - skew clk_lane / clk_flit / clk_log
     - 73.6 / 79.3 / 69.3
     - 59.9 / 79.3 / 68.2
     - 52.4 / 79.3 / 66.8
     - 52.4 / 71.6 / 66.8
   * - lane to flit, lane to log
     - -3.4 to 76.7, -17.4 to 54.8
     - -0.4 to 69.4, -3.0 to 60.7
     - 2.2 to 69.4, 8.1 to 66.1
     - 2.2 to 73.4, 8.1 to 66.1
   * - flit to log, log to flit
     - -31.4 to 51.6, -29.1 to 31.4
     - -31.3 to 51.6, -29.1 to 31.4
     - -28.0 to 51.6, -29.1 to 27.7
     - -28.0 to 51.6, -29.1 to 27.7
   * - flit to lane, log to lane
     - -77.9, -100.8 to 8.0
     - -56.2, -84.0 to 4.4
     - -49.4, -69.4 to -6.7
     - -49.4, -69.4 to -6.7
   * - crossing report, lane to flit max and log to lane min
     - 80.6, -105.8
     - 72.9, -88.2
     - 72.9, -72.9
     - 77.1, -72.9
   * - shift mode test_clk max / mean, skew
     - 622.1 / 553.1, 278.1
     - 622.1 / 553.4, 278.1
     - 622.1 / 553.5, 278.1
     - 622.1 / 553.9, 278.1

.. list-table::
   :header-rows: 1

   * - FF figure (ps)
     - R4 trees
     - Variant 2
   * - clk_lane insertion max / mean
     - 256.2 / 210.8
     - 237.4 / 211.1
   * - skew clk_lane / clk_flit / clk_log
     - 59.3 / 62.9 / 52.0
     - 40.4 / 62.9 / 50.5
   * - lane to flit, lane to log
     - -8.5 to 53.1, -18.2 to 37.0
     - -4.5 to 49.7, 7.0 to 50.0
   * - flit to log, log to flit
     - -20.4 to 39.5, -23.1 to 20.5
     - -18.2 to 39.5, -23.1 to 18.2
   * - flit to lane, log to lane
     - -53.4, -72.6 to 10.5
     - -29.1, -46.9 to -5.7
   * - crossing report, lane to flit max and log to lane min
     - 55.7, -76.2
     - 52.2, -49.2
   * - shift mode test_clk max / mean, skew
     - 422.5 / 370.4, 203.3
     - 422.5 / 370.6, 203.3

Variant 2 meets every insertion, skew and crossing target of the clock report at SS, FF and TT
and every skew window of the crossing report. Variant 3 took clk_flit skew to 71.6 ps, but its
new 155 um branch loads ``clknet_2_2_0_net1266_regs`` and delays the lane to flit capture leaves
below it, so that window grew to 77.1 ps in the crossing report. Variant 2 is the one for the
tree stage.

Open items
----------

The relock register lands 10 ps inside its window (351.3 ps against 361.4), because a delay
buffer is 21 ps and the window is 40 ps wide. In R4 routing moved both edges of that window by
about 7 ps.

The crossing report still fails hold on the trees, as it did on R4's trees, because hold is
repaired after this stage. The clk_lane status leaves now launch earlier, so the hold of the lane
to log crossing fell from -17.2 to -25.0 ps at SS and from -33.9 to -44.6 ps at FF
(``u_register_bank.last_align_err[25]``). The other hold figures moved by at most 2.1 ps
(lane to flit -44.1 and -51.0 ps, flit to log -11.4 and -35.2 ps, log to flit -4.5 ps at FF).
The repair was not run on any variant.

The far registers are fixed, but the routed clk_flit skew was not. On R4's routed layout with
its SS parasitics, clk_flit skew without the sink-buffer branch is still 92.2 ps (421.6 ps on
the rest of the same leaf, 413.9 ps on ``clknet_leaf_28_u_capture_port.first_clk``, 329.4 ps at
the earliest sink). The first net of the first_clk branch, ``clknet_0_u_capture_port.first_clk``,
is routed over 179.6 um with 77.3 um on M4, and the buffers it drives come 35 ps later than on
placement estimates (327.7 against 292.9 ps), while the NW replay-log leaves match within 1 ps.
The clk_flit skew at the tree stage (79.3 ps) therefore does not predict the routed one.

The 12 new cells see at most 33.1 ps of input slew at SS on placement estimates. The worst clock
pin of variant 2 at SS is the cap_clk port buffer (83.8 ps), where R4's trees had the relock
register (96.6 ps).

Global route, hold repair, detailed route, the routed ECO and sign-off were not run on any
variant, so there are no extracted figures for them.
