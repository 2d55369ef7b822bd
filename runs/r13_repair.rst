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
     - 29,061 um2 with the macros (R10's RTL: 29,325 um2); the replay log's new hold register is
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

Global route
------------

The first attempt at the global-route stage stopped after its func hold session: the session
repaired func hold at FF to +9.3 ps (clk_flit) with 9,128 cells, but wrote its database under the
name of a pin, because the cell count reused the variable that named the output, and the shift
session found no database. The script was fixed and the stage run again (26.3 min), with no
overflow and no stop of the incremental router. Its sessions gave:

.. code-block:: text

  report: setup repair at SS added 916 cells
  report: clk_lane setup 0.2 ps at phy_ctl_precode[7]
  report: clk_flit setup 318.2 ps at cap_drop[28]$_SDFFE_PP0P_/D
  report: 6 slew, 0 capacitance and 0 fanout violations at SS
  report: func clk_flit hold 9.3 ps at FF
  report: func hold repair at FF added 9128 cells
  report: shift test_clk hold 10.0 ps at FF

A probe of the clk_flit clock pins on the setup session's database (outside the flow, at SS)
gives the capture port's gated sinks against the rest of clk_flit:

.. list-table::
   :header-rows: 1

   * - Sinks
     - Placement estimate, mean (min to max)
     - Global routes, mean (min to max)
   * - ``u_capture_port.first_data`` (1,024)
     - 366.5 ps (343.1 to 383.3)
     - 419.7 ps (386.2 to 440.8)
   * - ``u_capture_port.last_data`` (1,024)
     - 365.9 ps (345.6 to 381.1)
     - 420.9 ps (387.7 to 444.5)
   * - other clk_flit sinks (8,330)
     - 343.0 ps (315.7 to 378.5)
     - 363.5 ps (333.8 to 441.9)

The gated sinks are 23 ps after the others' mean on the placement estimate and 57 ps after it on
the global routes, and the spread of clk_flit on the global routes is 111 ps against the
specification's 80. The tree stage must bring these branches earlier before this layout can close.

A trial of the tree stage on R13's placement, not kept, gave each capture gate a BUFx24 beside it
and moved that buffer to a branch of its own from the clk_flit tree, with delay buffers up to the
other sinks' mean. The branch search took the tree's first net (177.1 and 178.5 ps, 54 and 53 um
away) and left the gated registers at 354.4 and 356.9 ps against 325.5 and 329.2 ps for the other
clk_flit sinks, without derates: still 29 ps late. The gate and its subtree take about 30 ps more
than the rest of clk_flit below the tree's first net, and every earlier net is on the trunk, which
runs from the west pin, so a source early enough lies too far from the gates. The gated subtrees
themselves have to become faster, or the rest of clk_flit slower within its insertion limit, and
both move the lane to flit crossing.

On R13's tree-stage database (placement estimate, SS, no derates), one path down each tree:

.. code-block:: text

  u_capture_port.u_last_gate.u_icg      ICGx4   in 210.1 ps  slew 45.2
  clkbuf_0_u_capture_port.last_clk      BUFx24  in 233.2 ps  slew 14.3  fanout 6
  clock_slew_copy22                     BUFx24  in 271.8 ps  slew 52.1  fanout 12
  clkbuf_leaf_0_u_capture_port.last_clk BUFx24  in 319.0 ps  slew 52.2  fanout 20
  u_capture_port.last_data[1008]/CLK            351.1 ps

  flit_root_driver7231                  BUFx24  in  75.7 ps  slew 12.8
  clkbuf_0_net1266_regs                 BUFx24  in 147.1 ps  slew 35.4  fanout 5
  clkbuf_4_10_0_net1266_regs            BUFx24  in 220.6 ps  slew 16.5  fanout 3
  clkbuf_leaf_88_net1266_regs           BUFx24  in 306.3 ps  slew 88.3  fanout 20
  pair_data[622]/CLK                            345.7 ps

The gate's clock pin sees a 45 ps slew from its unbuffered connection to the trunk, and each
stage of the gated subtree costs about 40 ps at input slews near 52 ps.
A second trial, also not kept, made both capture gates ICGx8DC instead of ICGx4: the gated
registers came at 364.2 and 371.8 ps against 367.4 and 371.0 ps with ICGx4 (other sinks 335.7 ps),
so the gate's own drive is not what makes these branches late; their subtree stages are.

The detailed route of the second attempt's global routes was started and then stopped unfinished
with the session; the next layout of this RTL needs a new tree stage first.
