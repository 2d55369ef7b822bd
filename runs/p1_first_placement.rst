P1: first placement of the full design
======================================

The first run took the full RTL (DESKEW_DEPTH 6) through synthesis, scan flop replacement, the
floorplan and placement on 8 threads. The outline came from the scan netlist at 54% utilization:
99,222 cells of 15,243 um2 and 13,951 um2 of macros gave a core of 204.1 x 265.4 um. Placement
reached 56.4% with 107,840 cells.

clk_lane missed by 293 ps, all of it on ``phy_ctl_precode``::

  _181279_/QN (SDFHx2_ASAP7_75t_R)        113.67  113.67
  wire3677/Y (BUFx12f_ASAP7_75t_R)         48.88  162.55
  ...                                                    (five more buffers)
  output2347/Y (BUFx2_ASAP7_75t_R)        110.18  611.96
  phy_ctl_precode[2] (out)                        613.08
  slack (VIOLATED)                                -293.08

Synthesis had merged the port flop with each lane's own copy of the precode bit, because both
took the same register from the register bank. The merged flop then drove the port and the decode
logic of 32 symbols, and was placed between them. The fix made the lanes take their copy from the
port flop a cycle later, so the two are no longer equal.

.. list-table::
   :header-rows: 1

   * - Clock
     - WNS (ps)
     - TNS (ps)
   * - clk_lane
     - -293.1
     - -8,678
   * - clk_flit
     - +130.5
     - 0
   * - clk_log
     - +42.3
     - 0
   * - cap_clk
     - +703.9
     - 0
   * - trg_clk
     - +1518.9
     - 0
   * - pclk
     - +4101.6
     - 0

Not run: timing repair, hold, global routing.
