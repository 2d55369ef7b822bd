C3: three tree variants aimed at insertion delay
================================================

C2 met skew and hold but missed the insertion ceilings and, through the late clk_lane tree, the
phy_ctl outputs. Three variants of the tree stage were tried on the C2 input, each judged on the
clock report and at global route. None is kept: the committed flow is still C2's.

1. Larger leaf clusters (40 sinks, 80 um), the divider clocked ahead of the trunk driver (about
   30 ps earlier), the 16 phy_ctl flops on a branch of their own tapped at 186 ps, and the clock
   rule at double spacing only. clk_flit gained only 17 ps, because a split buffer and a balancing
   buffer still sat ahead of its register tree and the 110 um trunk took about 95 ps.
2. Those buffers removed between each divided trunk and its register tree (57 ps on clk_flit) and
   two buffers ahead of the capture-port clock gates. FF hold repair then ran out of buffers
   (RSZ-0060), mostly on scan inputs, macro inputs and crossing bits.
3. A 15% hold-buffer limit, a leaf of its own for each macro, and the phy_ctl port paths kept free
   of hold buffers.

.. list-table::
   :header-rows: 1

   * - SS figure
     - C2
     - Variant 1
     - Variant 3
   * - clk_lane insertion max / mean (ps)
     - 504.9 / 465.5
     - 525.2 / 459.5
     - 484.4 / 418.8
   * - clk_flit insertion max / mean (ps)
     - 496.2 / 454.0
     - 538.6 / 438.0
     - 488.0 / 404.0
   * - clk_log insertion max / mean (ps)
     - 489.8 / 445.4
     - 451.6 / 410.5
     - 433.1 / 391.8
   * - skew clk_lane / clk_flit / clk_log (ps)
     - 57.2 / 52.6 / 58.2
     - 346.8 / 118.2 / 56.6
     - 306.0 / 104.3 / 56.6
   * - phy_ctl flop clock (ps)
     - about 492
     - 187
     - 186
   * - clk_lane WNS at global route (ps)
     - -279.4
     - -112.7
     - -29.8
   * - worst hold at global route (ps)
     - +4.0
     - -92.5
     - -102.1

Variant 3 brought the phy_ctl outputs within 30 ps, but the early branch makes the clk_lane skew
306 ps, and the port-register rule of the sign-off command holds registers on port paths within
5% of the period or 30 ps of the domain's mean arrival. With the clk_lane mean at 419 ps and the
phy_ctl flops at 186 ps, both that rule and the 320 ps output budget can hold only if the whole
clk_lane domain is clocked by about 240 ps, which needs divided trees near 320 ps and hold buffers
on the 1,030 crossing bits (the clock plan's fallback). Variant 3 also broke hold on the capture-port
clock gates (-102 ps at global route) and pushed clk_lane to clk_log crossing skew to -101 ps.

These are the three attempts at the insertion ceilings and the west outputs that this closure round
made. The items stay open with the C2 figures.
