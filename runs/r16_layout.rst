R16: the first layout of the RTL with the pending-lane hold and the merged twins
=================================================================================

R16 lays out the RTL of commit e97b048 (design review rows 56 and 57), with the flow of that
commit, from an empty build folder: ``make final THREADS=12``. It reached the detailed route,
and the working session ended while that stage ran; the build folder did not outlast the session,
so nothing after global route exists and R16 is not signed off. Run R17 laid the same RTL out
again from the start.

Synthesis and scan
------------------

``synth: done in 7.5 min``, ``scan: done in 0.4 min``:

.. code-block:: text

  report: scan flops 20905, plain synchronizer flops 12
  report: cells 114425, cell area 17641 um2, macro area 13951 um2
  report: LVT 19.3%, RVT 73.0%, SLVT 7.7% of cells

R15's synthesis (RTL of commit bb4b83c) gave 113,617 cells; the pending-lane hold adds the FIFO
fill outputs and the hold counters, and merging the twins of row 56 takes their copies away.

The rtl check on the synthesized netlist
-----------------------------------------

Design review row 56 is tested by the sign-off command's rtl check. It ran alone on R16's
synthesized netlist, with a copy of the project's sign-off configuration outside the repository
whose ``odb`` names ``synth.odb`` (``signoff run ... --only rtl`` with its own ``--out``): PASS,
7 of 7 items; 161 of 66,523 compare points rest on the check's random cycles rather than a proof.
R15's final netlist had failed this check on 1,229 registers, 1,027 macro inputs and one clock.
The check on a final netlist of this RTL is part of R17's sign-off run.

Floorplan to global route
-------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - figures
   * - floorplan
     - 0.5
     - the frozen die and core, 54.6% utilization
   * - global-place
     - 34.3
     -
   * - place
     - 8.6
     - 117,739 placed cells, 2.8% SLVT; clk_lane WNS +9.9 ps at SS on ideal clocks, the pending
       lanes' hold counters +10.5 ps
   * - stitch
     - 0.4
     - chains 0 to 14 on clk_lane, 15 to 33 on clk_flit, 34 to 38 on clk_log, 39 on pclk, the
       ranges of R15 and of ``constraints/func_scan.sdc``
   * - cts
     - 48.2
     - 68 status registers off the clk_lane tree by name; lane to flit crossing launch 257.6 ps,
       302.0 ps with 2 clk_lane delay buffers, capture 347.6 ps; latest clk_lane sink 319.6 ps;
       the far status branch 127.7 um with 2 repeaters, its sinks at 283.5 ps (estimate)
   * - global-route
     - 38.4
     - no overflow, 1,516,943 um of wire; setup repair at SS added 325 cells; clk_lane setup
       -13.2 ps (TNS -70.7 ps)

The setup miss at global route ends at ``launch_half[1014]/D`` and starts at ``lane_status[64]``,
a width register on the far status branch, whose clock the global routes put at 368 ps against a
capture clock of 274 ps, behind a buffer tree of about 1,000 loads. The global-route estimate of
long clock nets reads later than their routed wires (R15: 37.5 ps on the latest clk_flit sink), and
the ECO repairs setup on the routed extraction, so the detailed route was started. The hold
repairs at FF (func) and at SS and FF (shift) ran; their figures were not copied out of the lost
build folder.

The stage times are longer than R15's on 8 threads (global-place 24.7 min, cts 30.8, global-route
17.9): the machine was not the same.
