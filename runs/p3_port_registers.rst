P3: port registers at the pins and setup repair
===============================================

P2 left two causes on clk_lane: the phy_ctl flops were placed away from their pins, and the
regather control had no timing repair. This run placed the 16 phy_ctl flops, their inverters and
their port buffers in the rows beside their pins before global placement, and added
``repair_timing -setup`` after ``repair_design``. For that repair the phy_ctl flops carry the
190 ps of clock insertion that the clock plan gives them, so the repair sees the budget they will
have after the tree. The record-queue macros also had their M4 pins off the track grid (their
height is not a multiple of the 48 nm pitch), and every macro origin now snaps to that pitch.

The scan netlist had 110,234 cells of 17,158 um2, which gave a core of 210.6 x 273.8 um (1.30:1)
and a die of 214.9 x 278.1 um. Placement ended with 116,043 cells, 11.1% of them SLVT.

.. list-table::
   :header-rows: 1

   * - Clock
     - P2 WNS (ps)
     - P3 WNS (ps)
     - Depth of worst path
   * - clk_lane
     - -139.3
     - +11.3
     - 18
   * - clk_flit
     - +302.6
     - +236.5
     - 16
   * - clk_log
     - +216.4
     - +190.5
     - 9
   * - cap_clk
     - +694.0
     - +694.0
     - 2
   * - trg_clk
     - +1519.6
     - +1515.0
     - 2
   * - pclk
     - +4054.9
     - +4032.4
     - 12

The ten worst clk_lane endpoints are regather assembly registers between 11.3 and 20.2 ps. At the
ports, phy_rx inputs have 52.9 ps, phy_ctl outputs 200.3 ps with ideal clocks (about 10 ps once
their flops are clocked at 190 ps), cap_tready 236.5 ps, cap_t outputs 694.0 ps and trg_rec outputs
1,515.0 ps. Every clock is therefore met at SS at placement, within the 5% that the closure plan
asks for.

Not run: hold (no hold repair before the clock tree), global routing. 27 slew violations remain,
on the test_clk inputs of the root muxes (581 ps, left to the clock tree) and on port buffers (at
most 14 ps over).
