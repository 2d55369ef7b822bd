C1: first clock trees and global route
======================================

The first clock tree run started from the P3 placement (before the scan chains were stitched) and
went through the tree, repair at SS and FF, global routing and the start of detailed routing, on 8
threads. It took about ten tries of the tree stage to reach the structure now in
``flow/cts.tcl``: the root muxes, the divider and its inverters in a cluster at the clk_lane pin
on the fastest cells, the divider clocked from the clk_lane trunk outside the balanced tree, the
macro clock pins joined to the nearest register leaf after the tree, and delay buffers on the
clk_lane root until the lane-to-flit capture leaves are no later than the launch leaves (8
buffers).

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock
     - Insertion max / mean (ps)
     - Skew (ps)
   * - SS
     - clk_lane
     - 508.6 / 458.3
     - 65.6
   * - SS
     - clk_flit
     - 496.5 / 450.4
     - 54.7
   * - SS
     - clk_log
     - 486.5 / 443.1
     - 59.3
   * - FF
     - clk_lane
     - 360.0 / 312.7
     - 59.8
   * - FF
     - clk_flit
     - 350.6 / 310.8
     - 50.4
   * - FF
     - clk_log
     - 343.4 / 311.4
     - 46.1

Skew within each domain and at every crossing bank met 80 ps, except clk_lane to clk_log at SS
with OCV (-80.9 ps). Insertion missed the specification's ceilings: clk_lane 508.6 ps against 350
at SS (410.9 at TT) and the divided clocks 496.5 ps against 420 at SS. The divided trees start
behind the divider flop, the mux and the trunk driver, and an 11,000-sink tree at SS needs seven to
eight buffer levels, so their leaves land near 450 ps; holding the crossings within 80 ps then puts
clk_lane at the same depth. The run kept the crossing skew and hold, and missed the ceilings.

That late clk_lane tree breaks the west outputs, which must leave by 320 ps after the clock pin::

  clk_lane  -257.6 ps at phy_ctl_precode[6]    (global route, SS)

Hold closed at +5.0 ps at SS (489 buffers) and FF (8,611 buffers, +1.9% area), most of them on
macro inputs, the gated capture-port registers and the crossings. Global routing had no overflow
(M3 busiest at 51.8%, 1,527,721 um of wire). The first pass of detailed routing took 25.5 minutes
and left 61,754 violations, 726 of them rectangle-only markers on M5 that likely come from the
double-width clock rule. The second pass reported no progress in 45 minutes and was stopped,
since its input predates the scan stitching.

.. list-table::
   :header-rows: 1

   * - Clock
     - WNS at global route (ps)
   * - clk_lane
     - -257.6
   * - clk_flit
     - +178.9
   * - clk_log
     - +114.0
   * - cap_clk
     - +726.1
   * - trg_clk
     - +1403.1
   * - pclk
     - +4011.5

Next: a faster tree for the divided clocks (fewer levels, larger buffers, or the register-level
clock gates removed from balancing), the phy_ctl flops on a short branch of their own ahead of the
balanced clk_lane tree, and the clock rule at double spacing only. Not run: detailed routing to
the end, fill, GDS, extraction, the sign-off run.
