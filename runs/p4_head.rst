P4: placement after the alignment fix
=====================================

This run repeats P3 on the RTL after the fix of a false alignment error in the deskew control and
the move of the GF(2^8) functions into the package, with the same flow and 8 threads. It is the
placed design that the README's figures describe.

The scan netlist had 110,484 cells of 17,186 um2 with 20,786 scan flops and 12 plain synchronizer
flops. The core is 210.8 x 274.3 um (1.30:1) and the die 215.1 x 278.6 um. Placement ended with
116,460 cells, 12.9% of them SLVT. The 16 phy_ctl flops sit at x = 3.67 um between y = 135.0 and
143.4 um, beside their pins.

.. list-table::
   :header-rows: 1

   * - Clock
     - P3 WNS (ps)
     - P4 WNS (ps)
     - Depth of worst path
   * - clk_lane
     - +11.3
     - +10.8
     - 17
   * - clk_flit
     - +236.5
     - +238.6
     - 17
   * - clk_log
     - +190.5
     - +248.6
     - 5
   * - cap_clk
     - +694.0
     - +692.6
     - 2
   * - trg_clk
     - +1515.0
     - +1518.8
     - 2
   * - pclk
     - +4032.4
     - +4078.6
     - 13

The worst clk_lane endpoints are again regather assembly registers, with the alignment control,
two FIFO output registers and three keystream registers of lane 6 within 21 ps. At the ports,
phy_rx inputs have 73.7 ps, phy_ctl outputs 201.3 ps with ideal clocks, cap_tready 238.6 ps, cap_t
outputs 692.6 ps and trg_rec outputs 1,518.8 ps.

Not run: hold, global routing.
