R13: layout of the repaired RTL
===============================

R13 lays out the RTL that repairs design review rows 44 to 50, from synthesis into an empty build
folder on 8 threads, with the tree stage's inside-out search for far clk_lane registers and the
global-route hold sessions' second session after GRT-0183. It started from the tree of commit
12e351d (the RTL of this branch; later commits change documents and run records only). It is not
finished: the figures below are those of the stages that had run when this record was written.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (min)
     - Result
   * - synth
     - 4.5
     - 29,061 um2 of cells (R10's synthesis: 29,325 um2); the replay log's new hold register is
       merged by synthesis with the syndrome stage's equal half-flit register
   * - place
     - about 11
     - 116,474 cells, 14.7% SLVT; clk_lane +15.2 ps with ideal clocks, at
       ``u_lane_regather.g_byte[93].x8_byte[4]``
   * - cts
     - 26.8
     - 72 far clk_lane registers beyond a 75.7 um band (the old search, which needed 80 um, would
       have found none); 3 clk_lane delay buffers, latest clk_lane sink 310.7 ps; phy_ctl
       registers at 87.0 ps; capture gates moved to the clk_flit trunk at 213.6 ps, their sinks
       367.4 and 371.0 ps against 335.7 ps for the other clk_flit sinks

The capture port's gated clk_flit branches cannot reach the other clk_flit sinks' mean at the tree
stage: the earliest clk_flit net near the gates is a trunk repeater at 213.6 ps, and the gate and
its subtree of 1,024 registers add about 155 ps. In R12 the tree stage put the same branches at
about 363 ps, and the routed extraction at 412 to 414 ps against a clk_flit mean of 339.6 ps.
