B6: the tree stage after release 1.0 on R5's placement, judged at global route
==============================================================================

Run B6 built the clock trees of commit 08f6c6d (late clk_lane leaves, launch leaves into clk_lane,
far registers) on run R5's stitched placement, which the flow kept because no input of an earlier
stage differs, and took them through the global-route stage with 8 threads. The own clock and
crossing reports measured each tree twice: on placement estimates after the tree stage, and on
the parasitics of a fresh global route of the stage's output (``estimate_parasitics
-global_routing``). No tree of B6 has been detail-routed.

First tree (08f6c6d)
--------------------

At the tree stage the C5 steps did what they did on R4's placement: the four east status leaves
moved to a branch of their own and the eight precode registers and the relock register of lane 0
got leaves inside their window. Two figures were a picosecond or so over::

  clock_report: func SS clk_lane insertion max 338.5 mean 301.0 min 282.2 ps, 6757 sinks
  clock_report: func SS clk_flit skew 81.0 ps
  clock_report: func SS clk_lane -> clk_log skew 32.1 to 81.4 ps, 99 register pairs
  clock_report: func SS clk_log -> clk_lane skew -69.4 to 2.9 ps, 616 register pairs

On the global routes every clock's sinks came 14 to 18 ps later, uniformly, and the clk_lane
to clk_log crossing widened by 11 ps::

  clock_report: func SS clk_flit insertion max 415.5 mean 362.5 min 340.2 ps, 11409 sinks
  clock_report: func SS clk_lane insertion max 354.6 mean 314.7 min 294.5 ps, 6757 sinks
  clock_report: func SS clk_log insertion max 421.2 mean 378.1 min 343.3 ps, 2592 sinks
  clock_report: func SS clk_flit skew 75.3 ps
  clock_report: func SS clk_lane -> clk_log skew 30.5 to 92.5 ps, 99 register pairs
  clock_report: FAIL func SS clk_lane insertion 354.6 ps over 350
  clock_report: FAIL func SS clk_log insertion 421.2 ps over 420

The 99 pairs of that crossing are clk_lane status registers captured by the register bank on
clk_log (``last_align_err`` and the like), whose clk_log leaves came late. The crossing step
moved only divided-clock registers that launch into clk_lane, and the late-leaf step looked at
clk_lane alone, with 10 ps of room. The stage repaired setup to -7.8 ps at
``phy_ctl_precode[4]`` (1,288 cells) and hold with 6,579 cells in func mode at FF, 4 in shift
mode at SS and 154 at FF.

Second tree (ba6f4f2)
---------------------

The late-leaf step now runs on clk_lane against 350 ps and on clk_flit and clk_log against
420 ps, with 20 ps of room, so that a leaf within 20 ps of its ceiling is pulled to 40 ps below
it. The crossing step also moves divided-clock registers that capture from clk_lane, with a
20 ps margin on clk_log. clk_flit keeps 10 ps, because its sinks spread over about 80 ps and a
20 ps margin flagged most of the 1,030 ``capture_half`` registers in a trial. A tree-stage trial
on the same placement moved four groups of clk_lane leaves and one of clk_log leaves::

  report: late_branch1 on clock_slew_net5575 (148.5 ps, 139.1 um away, 2 repeaters): sinks 273.2 ps, 1 delay buffers, now 294.5 ps for 296.2 ps
  report: late_branch4 on clknet_3_2_0_clk_lane_root (224.6 ps, 59.1 um away, 0 repeaters): sinks 314.9 ps, 0 delay buffers, now 314.9 ps for 304.9 ps
  report: late_branch5 on clknet_3_4_0_net2393_regs (271.8 ps, 86.2 um away, 1 repeaters): sinks 368.3 ps, 0 delay buffers, now 368.3 ps for 377.9 ps

  clock_report: func SS clk_lane insertion max 331.7 mean 302.1 min 284.6 ps, 6757 sinks
  clock_report: func SS clk_log insertion max 392.9 mean 361.5 min 334.5 ps, 2592 sinks
  clock_report: func SS clk_lane skew 47.1 ps
  clock_report: func SS clk_log skew 58.4 ps
  clock_report: func SS clk_lane -> clk_log skew 40.3 to 60.9 ps, 99 register pairs
  clock_report: func SS clk_log -> clk_lane skew -58.1 to -18.3 ps, 616 register pairs
  clock_report: FAIL func SS clk_flit skew 81.0 ps over 80

The stage then ran on that tree with the commit's flow. Setup came to -6.2 ps at
``phy_ctl_precode[5]`` after 1,335 cells; hold took 7,513 cells in func mode at FF (-0.8 ps left on
clk_flit), 4 in shift mode at SS and 150 at FF. On the global routes the crossing report passes
at SS and FF, and the clock report fails only the clk_lane insertion::

  clock_report: func SS clk_lane insertion max 353.9 mean 315.4 min 296.5 ps, 6757 sinks
  clock_report: func SS clk_flit insertion max 414.7 mean 361.4 min 339.3 ps, 11409 sinks
  clock_report: func SS clk_log insertion max 417.3 mean 375.1 min 347.7 ps, 2592 sinks
  clock_report: func SS clk_flit skew 75.5 ps
  clock_report: func SS clk_lane skew 57.4 ps
  clock_report: func SS clk_log skew 69.6 ps
  clock_report: func SS clk_lane -> clk_log skew 40.0 to 61.3 ps, 99 register pairs
  clock_report: func SS clk_log -> clk_lane skew -58.3 to -15.3 ps, 616 register pairs
  crossing_report: SS clk_lane -> clk_log: 99 endpoints, setup 229.4 ps, hold 75.5 ps, skew 42.0 to 64.4 ps
  crossing_report: PASS, 2 reports

The latest clk_lane sinks are no longer the moved leaves but two ordinary leaves,
``clknet_leaf_131`` (the ``launch_half`` registers) and ``clknet_leaf_304`` (lane 5 of the
regather), whose buffers' inputs come at 317 to 318 ps and whose sinks at 352.5 to 353.9 ps. At the
tree stage both were under the 330 ps threshold. The tree stage's estimate (Steiner wires at
M5's resistance and capacitance) fell 13 ps short of the global routes at the clk_lane mean and
22 ps at its latest sink, so the late-leaf step's 20 ps of room is not enough. The next tree
either reads its arrivals from global routes of the clock nets or scales the clock wire estimate
to what the global routes of B6 gave.

Third tree (6dd17b2, reverted)
------------------------------

A probe on the second tree's global-route database read the clock arrivals on placement
estimates with the clock wires scaled in length, against the global routes (SS, no derates)::

  CAL k 1.0 clk_lane max 323.4 mean 294.0 min 124.1 | clk_flit max 388.8 mean 336.4 min 310.4 | clk_log max 385.6 mean 353.3 min 327.3
  CAL k 1.3 clk_lane max 356.5 mean 324.8 min 134.8 | clk_flit max 433.8 mean 368.4 min 338.5 | clk_log max 422.8 mean 389.5 min 360.3
  CAL gr clk_lane max 353.9 mean 315.0 min 130.7 | clk_flit max 414.7 mean 361.4 min 339.3 | clk_log max 417.3 mean 375.1 min 347.7

The third tree read every step after the tree builder with clock wires 1.25 times as long and a
late-leaf margin of 10 ps. On that estimate the clk_lane mean was 321.0 ps, so 34 leaves in one
area came within 10 ps of 350 ps, and the late-leaf step hung them all on one BUFx24, whose sinks
then came at 382.9 ps::

  report: phy_ctl registers on lane_trunk_repeated5531 (94.4 ps, 51.0 um away): latest 138.5 ps, clk_lane mean 321.0 ps
  report: late_branch1 on clknet_3_6_0_clk_lane_root (240.4 ps, 9.7 um away, 0 repeaters): sinks 382.9 ps, 0 delay buffers, now 382.9 ps for 308.3 ps

The run was stopped in the tree stage and the change reverted. With a realistic estimate the
clk_lane tree spreads from about 296 to 354 ps, and moving leaves one group at a time cannot take
a tenth of the tree under 350 ps; the tree itself has to be about 20 ps faster (fewer levels or a
faster trunk, as the clock budget in the floorplan asks), and the phy_ctl leaf has no net early
enough on the scaled estimate.

Figures
-------

SS, without derates, in ps. Placement estimates at the tree stage, global-route parasitics at
global route.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - R5 routed
     - First tree, tree stage
     - First tree, global route
     - Second tree, tree stage
     - Second tree, global route
   * - clk_lane insertion
     - 350
     - 389.1
     - 338.5
     - 354.6
     - 331.7
     - 353.9
   * - clk_flit / clk_log insertion
     - 420
     - 413.5 / 403.7
     - 398.1 / 405.2
     - 415.5 / 421.2
     - 398.1 / 392.9
     - 414.7 / 417.3
   * - Skew clk_lane / clk_flit / clk_log
     - 80
     - 100.7 / 78.9 / 73.8
     - 56.3 / 81.0 / 73.4
     - 60.1 / 75.3 / 77.9
     - 47.1 / 81.0 / 58.4
     - 57.4 / 75.5 / 69.6
   * - clk_lane to clk_log
     - 80
     - within
     - 32.1 to 81.4
     - 30.5 to 92.5
     - 40.3 to 60.9
     - 40.0 to 61.3
   * - clk_log to clk_lane
     - 80
     - -88.0 to -36.2
     - -69.4 to 2.9
     - -67.4 to 6.6
     - -58.1 to -18.3
     - -58.3 to -15.3

Not done
--------

clk_flit skew stays at 81.0 ps at the tree stage (75.5 ps at global route): its earliest sinks
(317 ps) set it, and no step delays early leaves. No tree of B6 was detail-routed, because the
release run's detailed route and ECO route took 22 GB each on the 47 GB machine, so the routed
figures, the effect of routing on the ``first_clk`` branch and the ECO changes of 39fbe02 are not
known. The global-route probe reran the global router on the stage's output and may differ from
the stage's own routes.
