U1: deskew depth against size
=============================

The deskew FIFOs are the part of the design whose size moves with a parameter, so the lane side
was synthesized alone at three depths before the first full synthesis. Each lane_regather was
mapped to the ASAP7 RVT SS library with yosys, FIFOs and alignment control included.

.. list-table::
   :header-rows: 1

   * - DESKEW_DEPTH
     - Cells
     - Flops
   * - 4
     - 21,963
     - 4,966
   * - 6
     - 28,301
     - 6,118
   * - 8
     - 32,240
     - 7,238

ASAP7 has no flop with an enable, so every held FIFO bit costs a flop and a multiplexer, and each
entry of depth adds about 3,000 cells. The first full synthesis (P1) came to about 100,000 cells at
depth 6, twice the specification's 50,000 placed instances, so the depth was set to 4, the nearest
the accepted range allows. Skew of up to 4 ns between lanes is then absorbed, which the testbench
run ``skew`` tests at exactly 4 ns with each lane in turn the early one.
