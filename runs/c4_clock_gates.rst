C4: divided clocks from clock gates, trial trees
================================================

Run R2 missed the insertion ceilings at every clock (559.5, 532.4 and 504.6 ps at SS), and the
phy_ctl outputs by 284 ps. The cause was the clock structure, not its tuning. The divider flop, its
inverter, its root mux and the trunk driver started the divided trees about 156 ps after the
clk_lane pin, and the clk_lane tree was delayed by eight buffers to meet them at the crossings.
The divided clocks are now made by two clock gates beside the clk_lane root mux (design review rows
29 to 41), and the tree stage was rebuilt around them. Seven trial trees were built on one stitched
placement of the first gate RTL (before the fixes of rows 35, 36 and 40),
each measured by the clock report on placement estimates at SS and FF before any routing.

1. The gates in place of the divider, with the stock tree. The lane to flit capture leaves came
   136 ps after the launch leaves. TritonCTS put 13 delay buffers ahead of the clk_flit register
   tree to balance it with the branches behind the capture-port gates (ICGx1 in RVT, 98 ps), and
   each divided trunk was one unrepeated wire from the west pin (104 ps on clk_flit)::

     [INFO CTS-0033] Balancing latency for clock clk_flit
     [INFO CTS-0036]  inserted 13 delay buffers
     delaybuf_12_clk_flit/Y (BUFx24_ASAP7_75t_SL)   104.05

2. Larger clusters (30 sinks within 60 um, a buffer every 100 um): launch 318 ps, capture 424 ps,
   worse on both.
3. No delay buffers, the capture-port gates swapped to ICGx4 in SLVT and moved up their tree, and
   ``repair_clock_nets`` on the trunks: capture 374 ps. ``repair_clock_nets`` also repeated nets
   inside the trees, which put two more stages ahead of every clk_lane sink.
4. The trunks repeated by the flow's own step instead, a BUFx24 every 60 um on the straight line
   to each tree, and the phy_ctl registers on a leaf of their own on the clk_lane trunk.
5. test_clk repeated to both root muxes: in shift mode the clk_lane mux had seen a 398 ps edge,
   because the test_clk pin sits at the south edge 241 um away.
6. Two rounds of buffers for every clock pin over 50 ps: each buffer was weaker than the tree
   buffer it relieved, and clk_flit skew rose to 102 ps.
7. Each macro on a leaf buffer of its own, driven one level above the register leaves, and one
   round of slow-pin buffers, with a BUFx24 halfway up a long branch for slow tree buffers.

The figures are from the clock report at SS, without derate, on placement estimates. The
crossing row is the capture leaves' arrival less the launch leaves'.

.. list-table::
   :header-rows: 1

   * - SS figure (ps)
     - Variant 4
     - Variant 5
     - Variant 7
   * - clk_lane insertion max / mean
     - 348.2 / 303.8
     - 348.2 / 303.8
     - 368.1 / 318.7
   * - clk_flit insertion max / mean
     - 397.6 / 338.8
     - 397.6 / 338.8
     - 401.4 / 344.3
   * - clk_log insertion max / mean
     - 373.8 / 339.6
     - 373.8 / 339.6
     - 399.8 / 357.4
   * - skew clk_lane / clk_flit / clk_log
     - 56.4 / 73.9 / 74.4
     - 56.4 / 73.9 / 74.4
     - 64.2 / 83.9 / 79.9
   * - lane to flit, lane to log crossings
     - 25 to 48, -16 to 52
     - 25 to 48, -16 to 52
     - 19 to 40, -15 to 52
   * - phy_ctl registers
     - 124.6
     - 124.6
     - 121.7
   * - worst clock-pin slew
     - 118.0
     - 118.0 (shift 120.5)
     - 83.5

The clk_lane skew of variants 4 and 5 leaves out the phy_ctl registers. The clock report of those
variants still counted them (223.7 ps), and it showed the precode crossing from clk_log ending on
them 222 ps ahead of its launch, which led to row 40. Variant 7 added one clk_lane delay buffer,
which took clk_lane to 368 ps. The tree stage now adds a delay buffer only where the latest
clk_lane sink stays within 350 ps, and its lag target is 50 ps.

The committed tree stage is variant 7 with that rule. Run R3 is built with it.
