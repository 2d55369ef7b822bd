P2: depth 4 and the split precode flop
======================================

The second run took DESKEW_DEPTH 4, the split precode flops, and a synthesis script that keeps
register names for equivalence. Synthesis gave 110,252 cells with 20,786 flops; the scan netlist
had 110,447 cells of 17,188 um2, which gave a core of 210.8 x 274.3 um, and placement ended with
116,521 cells. The cell count rose against P1 although the FIFOs shrank. The synthesis script
changed between the runs (nets are split and registers renamed before mapping), and the cause of
the rise has not been isolated. Of the cells, 13,282 are INVx1, most of them behind the inverted output of the scan
flop where one register feeds the next.

clk_lane still missed by 139 ps on ``phy_ctl_precode``. The port flop no longer drives the decode
logic, but it still feeds the lane's copy, so the placer left it between the pin and lane 3::

  g_lane[3].u_lane_frontend.precode_enable$_SDFF_PP0_/QN   53.04   53.04
  _106149_/Y (INVx1_ASAP7_75t_R)                          129.15  182.18
  _190368_/Y (BUFx2_ASAP7_75t_L)                          109.61  291.80
  output2347/Y (BUFx2_ASAP7_75t_R)                        166.30  458.10
  slack (VIOLATED)                                                -139.35

The other 70 failing clk_lane endpoints are assembly registers of the regather at about -30 ps,
behind 12 levels from the FIFO output registers through the alignment control to the byte write
enables, with no timing repair yet. That is within 5% of the period. The next run places the
phy_ctl flops at their pins by script and repairs setup timing at placement.

.. list-table::
   :header-rows: 1

   * - Clock
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
   * - clk_lane
     - -139.3
     - -1,470
     - 74
   * - clk_flit
     - +302.6
     - 0
     - 0
   * - clk_log
     - +216.4
     - 0
     - 0
   * - cap_clk
     - +694.0
     - 0
     - 0
   * - trg_clk
     - +1519.6
     - 0
     - 0
   * - pclk
     - +4054.9
     - 0
     - 0

Not run: hold, global routing.
