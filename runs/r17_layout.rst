R17: the layout of the RTL with the pending-lane hold and the merged twins
===========================================================================

R17 lays out the RTL of commit e97b048 (design review rows 56 and 57) again from an empty build
folder, after run R16 was lost in its detailed route, with ``make final THREADS=14`` at commit
79362df. Every stage that it ran used the flow of that commit, which is R16's: the ``make``
process had read the Makefile before commit 921cbaf changed the ECO's repair stage, and no script
that its stages read changed before they ran. R17 stopped in its ECO route, which failed after
five attempts; it reached neither the final stage nor sign-off. R18 took the tree stage that
R17's routed extraction called for to global route, and a probe outside the flow routed R17's
ECO by routing every signal net again (below).

Synthesis to global route
-------------------------

Every report line up to global route repeats R16's (same cell counts, chain ranges, tree and
slack figures); only the times differ, on another machine and 14 threads.

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - figures
   * - synth, scan
     - 3.4, 0.1
     - 114,425 cells, 20,905 scan flops; LVT 19.3%, RVT 73.0%, SLVT 7.7%
   * - floorplan
     - 0.2
     - the frozen die and core, 54.6% utilization
   * - global-place
     - 24.1
     -
   * - place
     - 5.4
     - 117,739 placed cells, 2.8% SLVT; clk_lane WNS +9.9 ps at SS on ideal clocks
   * - stitch
     - 0.2
     - 40 chains: 15 on clk_lane (527 to 528 flops), 19 on clk_flit, 5 on clk_log, 1 on pclk
   * - cts
     - 24.9
     - lane to flit crossing launch 257.6 ps, 302.0 ps after 2 clk_lane delay buffers, capture
       347.6 ps; latest clk_lane sink 319.6 ps; hold at FF +4.5 to +6.9 ps on every clock
   * - global-route
     - 19.9
     - no overflow; setup repair at SS added 325 cells; clk_lane setup -13.2 ps

Setup at global route: the worst clk_lane path starts at ``lane_status[64]``, a width register
of the lane regather, which the tree stage puts on the far status branch with the other 67
status registers. The global routes clock it at 368.0 ps (the tree stage's estimate was 283.5 ps
for that branch); its SDFHx1 drives a buffer tree of about 1,000 loads, and the path ends at
``launch_half[1014]/D``, clocked at 273.8 ps:

.. code-block:: text

                368.03  368.03   clock network delay (propagated)
    14   15.52  150.01  518.04 v lane_status[64]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
    ...
                  0.11 1246.07 ^ launch_half[1014]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                       -13.15   slack (VIOLATED)

Hold at global route: the func session at FF left ``u_clock_reset.count[3]/SI`` at -109.1 ps
(``report: func clk_lane hold -109.1 ps at FF``), the scan link from the phy_ctl register
``g_lane[3].u_lane_frontend.precode_enable``, which is clocked at 48.5 ps at FF for the west
outputs, into a register clocked at 220.5 ps; the repair made no progress on it (RSZ-0064). The
shift session at SS then started from the same link (-103.2 ps) and buffered it, and a probe
outside the flow on ``global_route.odb`` (func constraints, FF alone, global-route parasitics)
read the link at +17.7 ps behind 15 buffers and the worst func hold at +10.0 ps.

Detailed route
--------------

``route: done in 57.8 min`` (14 threads): 49,259 violations after the first pass, then 9,426,
7,813, and 0 after the 6th.

ECO repair
----------

``eco-repair: done in 16.8 min``, its four repair sessions:

.. code-block:: text

  worst slack max -91.0        (routed extraction, SS, before the repair)
  report: clk_flit round 1 latest sink 383.6 ps, 111 registers before 308.6 ps
  report: 40 cells added, 59 placed or resized, 352 nets touched (236 crossing those cells), 312 wires removed
  report: setup_eco clk_lane setup -2.4 ps at SS
  report: setup_eco clk_flit hold -3.0 ps at SS
  report: 1293 cells added, 1293 placed or resized, 5853 nets touched (3285 crossing those cells), 4558 wires removed
  report: hold_eco clk_lane hold 6.0 ps at FF
  report: 272 cells added, 272 placed or resized, 1078 nets touched (570 crossing those cells), 773 wires removed
  report: shift_eco test_clk hold 5.1 ps at SS
  report: 1316 cells added, 1316 placed or resized, 4403 nets touched (1866 crossing those cells), 2375 wires removed
  report: shift_eco test_clk hold 5.0 ps at FF

The routed extraction clocks the width register ``lane_status[64]`` later still, and the path
above read -91.0 ps; the setup session's repair (five cells resized) brought it to +3.7 ps, and
with the placement estimates of the nets that its legalization unwired the session ended at
-2.4 ps. The hold sessions found far more than in R15 (func at FF: 988 endpoints, worst -23.0 ps
at a replay-log macro input, 1,286 buffers; R15: 97 cells). A probe that compared the cell names
of ``eco_shift.odb`` with those of ``route.odb`` found 2,921 new cells, 2,710 of them east of
x = 150 um, where the capture port lies along the east edge.

ECO route
---------

The route of 10,939 nets (132,227 keep their wires) stopped on DRT-1231 at each attempt, each
time on another pin of the capture port:

.. list-table::
   :header-rows: 1

   * - attempt
     - stopped on
   * - 1
     - ``capture_half[493]$_DFF_P_/SE``, in the first pass
   * - 2
     - ``u_capture_port.last_user[47]$_DFF_P_/SE``, in the first pass
   * - 3
     - ``cap_tdata[282]$_DFFE_PP_/D``, at the start of the third pass
   * - 4
     - ``out_data[950]$_DFF_P_/SE``, in the third pass
   * - 5
     - ``cap_tdata[198]$_DFFE_PP_/SE``, at the start of the third pass

``eco-route: FAILED (exit 1) after 134.5 min``. Every stopped pin is an input of a capture-side
register in the east part of the die, among the ECO's new cells; whether each pin's cell or net
was changed was not read. The route now routes every signal net again after one such stop
(commit 914b4ae).

The ECO routed by routing every signal net again (probe)
--------------------------------------------------------

A probe outside the flow ran ``flow/eco_route.tcl`` of commit 914b4ae on a copy of R17's
``eco_shift.odb`` as the fallback attempt would run it (``ECO_FULL_ROUTE=1``, with the first
attempt's blocked pin ``capture_half[493]/SE``), 14 threads, in a folder of its own:

.. code-block:: text

  report: 1 blocked pins, wires taken off 8 nets around them
  report: full route, wires taken off 131142 signal nets, clock nets keep theirs
  report: 142089 of 143190 nets to route, 1077 keep their wires, 1576131 guides saved
  report: the router changed the wires of 1 of the 1077 kept nets

It routed in 59 min without stopping: 51,818 violations after the first pass, then 5,523, 3,239,
175, 3, 1, 1 and 0. A second probe extracted the result and timed it one corner and mode at a
time with the ECO's own session set-up (``eco_open`` of ``flow/eco.tcl``, the func and shift
constraints, scan_en free in shift mode):

.. list-table::
   :header-rows: 1

   * - routed ECO, every signal net routed again
     - SS
     - FF
   * - func setup, clk_lane
     - -15.4 ps at ``launch_half[1011]/D`` (TNS -35.9 ps; also ``launch_half[773]`` -11.0,
       ``[1012]`` -4.9)
     - +156.3 ps
   * - func hold
     - -5.4 ps at ``u_capture_port.first_data[501]/SI``
     - -15.2 ps at the same pin
   * - shift hold
     - -5.4 ps at the same pin
     - -15.2 ps at the same pin

``first_data[501]`` is one of the registers whose clock the ECO's setup session delayed with an
early-sink buffer; that buffer's clock net had no wire when the hold sessions timed it with a
placement estimate, and its routed wire clocks the register later than they read. Slew, by the
slew stage's own check on the result: 43 loads on 6 nets over 288 ps, none over 320 ps (worst
304.7 ps). So the fallback routes the ECO in about an hour, but on this database it would leave
sign-off failing on setup and hold. The start points of the setup misses were not read; before the
ECO's repair the worst paths into ``launch_half`` came from the width register, which the tree
stage of commit 4050b01 keeps on the clk_lane tree. The hold miss comes from an early-sink
buffer's clock net that the ECO's hold sessions judged by a placement estimate. Neither the slew
nor the skew stage was run on the result.
