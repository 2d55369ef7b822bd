R18: the width register on the clk_lane tree
============================================

R17's routed extraction clocked the lane regather's width register (``lane_status[64]`` and
``[65]`` in the netlist, which take the status bundle's name) late: the tree stage had taken it
onto the far branch of the status registers at the east edge, while it lies at x = 48 um beside
its 1,000 datapath loads (R17's ECO repair read -91.0 ps there before its repair). The tree stage
of commit 4050b01 takes a status-named register off the tree only if it lies east of every other
clk_lane register. R18 ran that tree stage (a checkout whose files equal those of commit 4050b01)
and the global route on R17's placement (its stages up
to ``stitch`` copied from R17's build folder, whose inputs are unchanged), with ``make
global-route THREADS=14`` beside R17's ECO route. Its detailed route could not run beside
R17's ECO route, because two detailed routes need more memory than the machine has (about 25 GB
each); it ran once R17's probes were done (``make route THREADS=14``), and R18 stopped there, at
the end of its working session, without an ECO.

.. code-block:: text

  report: status-named register lane_status\[65\]$_SDFFE_PP0P_ at x = 47.7 um stays on the clk_lane tree
  report: status-named register lane_status\[64\]$_SDFFE_PP0P_ at x = 48.8 um stays on the clk_lane tree
  report: clk_lane status registers off the tree by name: 66, east of x = 138.0 um
  report: lane to flit crossing, 1030 pairs: launch 256.4 ps, capture 348.0 ps, clk_lane latest 274.9 ps
  report: 2 clk_lane delay buffers: launch 300.7 ps, capture 347.6 ps
  report: clk_lane delayed by 2 buffers, latest clk_lane sink 319.2 ps
  report: far_lane_branch 131.8 um from clkbuf_0_clk_lane_root to far_lane_branch, 2 repeaters

``cts: done in 31.9 min``, ``global-route: done in 24.9 min`` (both beside R17's ECO sessions).

.. list-table::
   :header-rows: 1

   * - global route, SS
     - R17
     - R18
   * - clk_lane setup after the setup repair
     - -13.2 ps, from the width register (clocked at 368.0 ps) to ``launch_half[1014]/D``
     - -8.9 ps, from a FIFO read pointer to ``u_lane_regather.g_lane[3].u_fifo.head[4]/D``
   * - setup repair cells
     - 325
     - 300

The worst clk_lane path of R18 at global route is an ordinary datapath path of the lane
regather, whose launch and capture clocks (320.3 and 278.2 ps) both come from the main tree.

Hold at global route: as in R17, the func session at FF left the scan link from the phy_ctl
register ``precode_enable[3]`` into ``u_clock_reset.count[3]/SI`` unrepaired (-114.3 ps), and the
shift sessions buffered it; the same probe as R17's on R18's ``global_route.odb`` read that link
at +16.4 ps and the worst func hold at FF at +9.3 ps.

Detailed route
--------------

``route: done in 51.4 min`` (14 threads): 49,958 violations after the first pass, then 9,529,
8,018, 244, 5, 3, 3 and 0. The probe that timed R17's fallback ECO (extraction and the ECO's
session set-up, func constraints, one corner a session) timed R18's ``route.odb``; R17's ECO
setup session read its own ``route.odb`` the same way:

.. list-table::
   :header-rows: 1

   * - routed extraction, before any ECO, func
     - R17
     - R18
   * - setup at SS
     - -91.0 ps (TNS -4,115.8 ps), from the width register
     - +5.5 ps at ``u_lane_regather.g_byte[101].x8_byte[3]/D`` (TNS 0)
   * - hold at SS
     - +23.7 ps
     - +28.0 ps
   * - hold at FF
     - not read on ``route.odb`` (-23.0 ps after the ECO's setup session)
     - +1.4 ps at ``u_capture_port.last_data[30]/D``

Shift mode was not timed on R18's route.
