C2: clock trees on the stitched P4 placement
============================================

This run took the P4 placement through scan stitching, the clock tree stage of C1 unchanged,
repair at SS and FF, and global routing, on 8 threads (6.1 minutes for the tree and repair, 3.7
for global routing). It is the first run of the whole flow from one commit to global routing.

The lane-to-flit crossing had its launch leaves at 310.5 ps and its capture leaves at 476.2 ps
before balancing, so the tree stage put 8 delay buffers on the clk_lane root::

  report: lane to flit crossing, 1030 pairs: launch 310.5 ps, capture 476.2 ps, clk_lane latest 354.6 ps
  report: 8 clk_lane delay buffers: launch 482.2 ps, capture 476.1 ps
  report: clk_lane delayed by 8 buffers, latest clk_lane sink 526.3 ps

That meets the crossing and leaves clk_lane at 526 ps against the 350 ps ceiling, so the west
outputs miss as in C1.

.. list-table::
   :header-rows: 1

   * - Clock
     - Setup at global route, SS (ps)
     - Hold after repair, FF (ps)
   * - clk_lane
     - -279.4 (phy_ctl_precode[2])
     - +4.9
   * - clk_flit
     - +127.4
     - +1.2
   * - clk_log
     - +164.2
     - +3.9
   * - cap_clk
     - +676.8
     - +16.0
   * - trg_clk
     - +1398.2
     - +106.7
   * - pclk
     - +4061.0
     - +9.0

Global routing had no overflow on any layer, at 34.4% of the routing resource and 1,623,629 um of
wire. Everything but the 16 phy_ctl outputs meets setup at SS, and hold meets at FF.

Not run: detailed routing, fill, GDS, extraction, the clock and crossing reports on extracted
parasitics, the sign-off run.
