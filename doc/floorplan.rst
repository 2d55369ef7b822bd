fec_analyzer floorplan and clocking
====================================

The block is a flat ASAP7 layout with 18 SRAM macros. Lane data enters on the west edge, flows east
through the regather, the crossing bank and the flit pipeline in the middle band, and leaves as the
capture stream on the east edge. The replay log sits in two macro rows against the north and south
edges, beside the crossing bank that writes it, and the clk_log macros close the east ends of those
rows. Figures that depend on the fakeram and fakeregfile views are estimates, because those views
are typical only.

You build each stage with make (``make synth``, ``scan``, ``floorplan``, ``global-place``,
``place``). A stage runs
again only when the content of one of its inputs changes, and ``THREADS`` (default 8) sets the
thread count. Every stage writes its database to ``build/fec_analyzer/<stage>.odb``, its log to
``logs/`` and its figures to ``reports/``. ``make check-floorplan`` holds the placed design to the
rules below.

The flow is a set of plain OpenROAD and Yosys scripts in ``flow/`` that read the platform's files
where they lie. It does not drive the ORFS makefile, because the floorplan, macro and pin placement,
power grid and scan replacement are all written for this block, and ORFS would need a hook at
almost every step while its make rules rerun by file date.

Outline
-------

The outline is a 1.3:1 rectangle, long side north-south, sized for 54% utilization of standard
cells and macros over the core. It was fixed at RTL freeze from the frozen scan netlist (commit of
run P4's RTL). The floorplan stage takes the frozen core from the flow settings and reports the
outline that 54% of the current scan netlist would give beside it, so an RTL change after freeze
shows only as a changed utilization. ``make check-floorplan`` fails on any die other than the
frozen one.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Standard cells of the frozen scan netlist
     - 110,484 cells, 17,186 um2
   * - Macros (8 x 16.72 x 84.0, 8 x 8.36 x 33.6, 2 x 8.36 x 28.0 um)
     - 13,951 um2
   * - Core area, (17,186 + 13,951) / 0.54
     - 57,661 um2
   * - Core, width W = sqrt(A / 1.3), height 1.3 W
     - 210.82 x 274.32 um
   * - Die, with a 2.16 um margin on each side
     - 215.14 x 278.64 um

The core width is rounded up to 0.216 um and the height to whole rows (0.27 um), so the core is
1.301:1 and the die 1.295:1, both within 1% of the ratio. The core is larger than the plan's
51,000 um2 because the cell count is about twice the plan's 60,000 (see the plan's Size section).

Macros
------

All macro pins are on M4 along one vertical edge, and the macros block M1 to M4 only. Each macro is
placed R0 (pins to the west) or MY (pins to the east), and two macros face one channel, so their
backs need only the 2.16 um gap between them.
Every macro pin lies 12 nm above a multiple of the 48 nm M4 track pitch, so each macro origin is
rounded down to that pitch to put the pins on tracks. Without it the two record banks, whose height
(28.0 um) is not a multiple of the pitch, had every pin off track.

.. list-table::
   :header-rows: 1

   * - Group
     - Placement
   * - Replay log 0 to 3 (bits 0 to 511)
     - south row, flush with the south edge, as two facing pairs starting 30.24 um from the west
       edge
   * - Replay log 4 to 7 (bits 512 to 1023)
     - north row, flush with the north edge, at the same x positions
   * - Error maps 0 to 5
     - south row east end, two columns of three facing one channel
   * - Error maps 6 and 7, record banks
     - north row east end, two columns of two facing one channel

The lane column (30.24 um) is left free on the west edge for the lane front-ends and deskew FIFOs,
and an 8.64 um strip is left free on the east edge for the capture output registers. The floorplan
stage stops with an error if a macro row would reach into that strip.

Channel width
~~~~~~~~~~~~~

A channel runs north-south, so the nets of the pins that face it leave along M3, M5 and M7. Those
layers give 1/0.036 + 1/0.048 + 1/0.064 = 64.2 tracks per um. Only 65% of them are counted, because
the global router derates each layer by 25% and the M5 and M7 straps take about 10%. That leaves
41.7 tracks per um, and the channel width is the pin count over that figure, rounded up to 0.216 um.
M5 and M7 also cross the macros, which gives reserve for through routes and hold buffers.

.. list-table::
   :header-rows: 1

   * - Channel
     - Pins facing it
     - Width (um)
   * - Replay pair (2 x 267)
     - 534
     - 12.96
   * - South error maps (6 x 210)
     - 1,260
     - 30.24
   * - North maps and records (2 x 210 + 2 x 208)
     - 836
     - 20.09

The south row then spans 30.24 + 4 x 16.72 + 2 x 12.96 + 2.16 + 2.16 + 2 x 8.36 + 30.24 = 174.3 um
of the 195.5 um left of the east strip.

Keep-outs
~~~~~~~~~

Rows are cut 1.08 um around every macro, so no cell touches a macro edge. Half a replay channel in
front of each pin edge is a soft placement blockage, which keeps the global placer from filling the
channel while legalization and later buffers can still use it.

Pins
----

``scripts/pin_order.py`` writes the pin order to ``constraints/pin_order.cfg``, and the floorplan
stage places the pins from that file in order, spread evenly over the listed part of each edge. The
two layers of an edge alternate from pin to pin.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layers
     - Pins
     - Order
   * - West
     - M4, M6
     - 538
     - lanes 0 to 3 from the north end (valid bit, then data bits 0 to 63), ``phy_ctl_slip``,
       ``clk_lane``, ``rst_n``, ``phy_ctl_precode`` at the middle, lanes 4 to 7
   * - East
     - M4, M6
     - 1,092
     - ``cap_tdata`` in bit order with bit 1023 at the north end, and ``cap_tuser``,
       ``cap_tlast``, ``cap_tvalid``, ``cap_clk`` and ``cap_tready`` at the middle
   * - North
     - M5, M7
     - 66
     - ``trg_clk``, ``trg_rec_valid``, ``trg_rec_data`` over the east half, above the record banks
   * - South
     - M5, M7
     - 167
     - APB, then ``test_clk``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``

Each lane therefore has about 33 um of the west edge, which is the height of its part of the lane
column. The east edge has a pin every 0.24 um, which is 0.48 um on each layer.

Power grid
----------

Signals route on M1 to M7, and M8 and M9 carry only power.

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps (um)
     - Vias to the layer above
   * - M1, M2
     - 0.018 rails on every row
     - M2 to M5 stacked
   * - M5
     - 0.12, pairs every 2.16
     - default
   * - M6
     - 0.288, pairs every 4.32
     - cut pitch 0.078
   * - M7
     - 0.544, pairs every 10.8
     - cut pitch 0.078
   * - M8
     - 1.6, pairs every 20
     - cut pitch 0.114
   * - M9
     - 1.6, pairs every 20
     - bump sites

The cut pitches on V6 to V8 keep the via arrays at the spacing of the kit's rule deck. Each macro
has its own grid of M5 straps over its M4 supply bars, joined to M6. The grid is fed only at bump
sites, which are M9 pins of ``VDD`` and ``VSS`` (1.6 x 8 um) on every second strap of their own
rail, starting at the west edge, 40 um apart along the straps. The VSS sites stand 10 um west of
and 20 um above the VDD sites. They give 35 VDD and 36 VSS sites, and you give these pins to
signoff as the grid's sources. The floorplan and final stages stop on a site that is not on a strap
of its own rail.

The grid is sized from measurements on this kit: a mesh up to M9 dropped under 2%, and bumps 50 um
apart fed as single points dropped 2.7% at 1.6 W/mm2. The bump pitch here is 40 um and each site is
8 um long, so the static drop is expected to stay under the 3% limit with the macro powers of the
specification (4 mW per 256x128, 1.5 mW per 128x64 and 0.8 mW per 64x64 macro, 45.6 mW in all). The
macro share of the drop is an estimate. On run R1, whose final stage moved the sites to the
nearest strap of their own rail and left no VSS site west of x = 46 um, sign-off read 3.94% on VSS
near the west edge (run full2).

Clocks
------

clk_lane enters at the middle of the west edge. The global placement stage fixes the clk_lane root
mux (``u_clock_reset.u_lane_mux``), the two divided-clock gates (``u_flit_gate`` and
``u_log_gate``) and the count flops that drive their enables in the rows beside the ``clk_lane``
pin, so that the divided clocks start where clk_lane enters. clk_flit and clk_log are generated
clocks on the gate outputs (``u_icg/GCLK``), and cap_clk and trg_clk are generated on their output
ports.

The same step fixes the 16 phy_ctl port registers (``g_lane[N].u_lane_frontend.slip`` and
``precode_enable``) beside their pins, which sit at the middle of the west edge around clk_lane.
They are found from the ports: each port is driven by the register's QN through an inverter and the
buffer that synthesis puts on a port, and the buffer, the inverter and the register are placed in
that order from the pin in the row nearest to it. The clock cluster and the port registers share
the first 4.32 um of those rows. All of them are released for legalization after global placement.

Clock trees
~~~~~~~~~~~

``make cts`` builds the trees in this order:

1. It swaps the root mux to SLVT and every clock gate to ICGx4_ASAP7_75t_SL, and moves the root
   mux and the two gates beside the ``clk_lane`` pin.
2. It takes the two divided-clock gates and the 28 macro clock pins off their nets, and the
   clk_lane registers that an empty band wider than 80 um cuts off from the rest (on run R5's
   placement, the 66 lane and align status registers at the east edge, 101.5 um from the 6,707
   others, which lie within 100 um of the west edge). It builds every tree with TritonCTS (SLVT
   buffers from BUFx8 to BUFx24, sink clusters of 20 within 40 um, a buffer at least every
   60 um, no delay buffers for latency balancing). TritonCTS roots a tree at the middle of its
   sinks' bounding box, so with the status registers the clk_lane tree was rooted at the middle
   of the die and its latest sinks were reached over about 260 um of tree wire for 90 um from
   the pin (run B6).
3. It removes each tree buffer that drives only another buffer within 10 um (the buffer that
   TritonCTS puts ahead of the register tree of clk_flit and of clk_log, two BUFx24 in series).
4. It puts the roots back at the pins, with a BUFx24 beside each, clocks the two gates from the
   clk_lane trunk, and repeats each trunk with a BUFx24 every 60 um on the straight line to its
   tree. test_clk is repeated the same way to both root muxes.
5. It joins each register further than the cluster diameter from its leaf buffer to a nearer
   leaf, hangs each macro on a leaf buffer of its own beside it, driven by the net that drives
   the nearest register leaf, and each capture-port gate on the clk_flit net whose arrival brings
   its sinks to the mean of the other clk_flit sinks.
6. It delays the clk_lane tree by one BUFx4 at a time while the clk_flit capture leaves of the
   lane to flit crossing arrive more than 50 ps after the clk_lane launch leaves, and the latest
   clk_lane sink stays under 330 ps, which leaves 20 ps for what global routing adds.
7. It hangs the 16 phy_ctl registers on a leaf of their own on the BUFx24-driven clk_lane net that
   best reaches 100 ps near them (the trunk at the pin), for the west output budget below. The
   sign-off configuration lists them as registers clocked apart for pin timing, and the clock
   report gives them apart from the clk_lane skew.
8. It delays test_clk into the pclk mux with BUFx2 buffers until, in shift mode, the pclk
   registers are clocked as late as the registers across their crossings with the link clocks
   (8 buffers, from 317 to 524 ps against 518 ps at SS on placement estimates in run R4). The pclk
   tree is short, so without them the pclk registers were clocked about 220 ps at FF before the
   clk_log registers that they write in shift mode, and every such path missed hold (run R3). In
   func mode test_clk is held low and the buffers are not in any clock path.
9. It mends every clock pin whose slew is over 50 ps at SS on placement estimates: the slow loads
   of a tree buffer move to a copy of it at their centre, driven from the same net, so that they
   stay at the same depth, and other slow loads share a buffer in series.
10. It hangs the far clk_lane registers of step 2 on leaves of at most 20, under a branch buffer
    that moves to the clk_lane net that brings their mean to the mean of the other clk_lane
    sinks, with a repeater every 60 um.
11. Without derates, it gives late leaves of each clock (latest sink within 20 ps of 350 or
    420 ps) a branch buffer of their own, at most six leaves to one, moved to an earlier net, and
    gives the divided-clock registers of crossings with clk_lane that lie near the edge of the
    80 ps window, or outside it, a leaf aimed at its middle.
12. It puts a non-default rule with double spacing on M5 to M7 on every clock net.

The budget below is at SS without derate, from the kit's tables and the trial trees of run C4 on
placement estimates. The trees are not balanced across clocks, so the divided sinks come later
than the clk_lane sinks by the gate, the longer trunk and the larger tree.

.. list-table::
   :header-rows: 1

   * - Stage
     - clk_lane (ps)
     - clk_flit (ps)
     - clk_log (ps)
   * - Pin and root mux (AO22x2)
     - 29
     - 29
     - 29
   * - Root driver (BUFx24), and the gate (ICGx4) with its driver
     - 57
     - 100
     - 100
   * - Repeated trunk to the tree (105, 191 and 240 um)
     - 118
     - 183
     - 184
   * - Tree, 4 or 5 levels of BUFx24 and a leaf, about 30 ps each
     - 292 to 348
     - 324 to 398
     - 299 to 374
   * - Target
     - 350
     - 420
     - 420

Skew within each domain is the spread of the last row (56, 74 and 75 ps against 80). The budget does
not close as built in run B6: on its global routes every clock's sinks came 14 to 32 ps later than
on placement estimates, and the latest clk_lane sinks reached 353.9 ps, through a tree rooted at
the middle of the die. With the clk_lane tree rooted beside its pin (steps 2 and 3) and the
slow-pin fixes at the same depth (step 9), run B7 read on the global routes of R5's placement
341.4 ps on clk_lane, 398.4 and 392.9 ps on clk_flit and clk_log, skews of 64.3, 71.6 and
62.3 ps, and every crossing within 72.5 ps. In that tree three BUFx4 delay clk_lane by about
66 ps on placement estimates, to bring its launch leaves within 50 ps of the clk_flit capture
leaves, and its sinks spread from 277 to 341 ps. The phy_ctl registers sit at 85 ps there (125 ps in
B6). At the crossing registers the clk_flit capture leaves arrive 25 to 48 ps
after the clk_lane launch leaves and the clk_log leaves -16 to 52 ps after them, against 80. At FF
these figures shrink by about a third, so the lane to flit crossing needs hold cells for 16 to
37 ps of skew, 10 ps of uncertainty and the capture flop's hold time, less its launch clock to
output.

.. list-table::
   :header-rows: 1

   * - Clock
     - Definition
     - Setup uncertainty (ps)
   * - clk_lane
     - port, 1,000 ps
     - 30
   * - clk_flit
     - clk_lane edges 1, 2, 5
     - 60
   * - clk_log
     - clk_lane edges 1, 2, 9
     - 120
   * - cap_clk, trg_clk
     - clk_flit and clk_log at their ports
     - 60, 120
   * - pclk
     - port, 10,000 ps
     - 300
   * - test_clk (shift)
     - port, 10,000 ps
     - 300

Hold uncertainty is 10 ps on every clock. Derates are 5% early and late on cells and nets, and 10%
on the macros.

Port budgets
~~~~~~~~~~~~

The margin below is what is left for the path inside the block after the port delay and setup
uncertainty. Budgets against the mean arrival count from the mean clock arrival at the domain's
registers, so the tree's insertion delay cancels. Budgets against the pin count from the clock
edge at the pin, so insertion comes out of the margin.

.. list-table::
   :header-rows: 1

   * - Ports
     - Delay (ps)
     - Reference
     - Margin (ps)
   * - ``phy_rx_*`` in
     - 650
     - clk_lane, mean arrival
     - 1,000 - 650 - 30 = 320
   * - ``phy_ctl_*`` out
     - 650
     - clk_lane, pin
     - 320, including insertion
   * - ``cap_t*`` out
     - 900
     - cap_clk at its pin
     - 2,000 - 900 - 60 = 1,040
   * - ``cap_tready`` in
     - 800
     - cap_clk at its pin
     - 2,000 - 800 - 60 = 1,140
   * - ``trg_rec_*`` out
     - 2,000
     - trg_clk at its pin
     - 4,000 - 2,000 - 120 = 1,880
   * - APB in and out
     - 5,000
     - pclk, mean arrival
     - 10,000 - 5,000 - 300 = 4,700

The west outputs bind. With 5% late derate, about 70 ps of clock to output and 45 ps for the port
buffer into 10 fF, the phy_ctl registers must be clocked by about 190 ps at SS. The clk_lane sinks
come at 290 to 350 ps, so the 16 registers hang on a leaf of their own on the clk_lane trunk and
are clocked at about 125 ps. cap_clk and trg_clk
reach the east and north edges over the same divided trees as their data, so a forwarded clock that
arrives late at its pin also eats into the hold margin of its outputs (minimum output delay 0).

Crossings
~~~~~~~~~

Paths among clk_lane, clk_flit and clk_log are timed single-cycle with no exception. The lane to
flit crossing gets one clk_lane period (1,000 - 60 = 940 ps of setup margin) and the flit to log
crossing one clk_flit period (2,000 - 120 = 1,880 ps). Both gain the divided trees' extra insertion
for setup, and the same skew must be covered by hold cells at FF. The capture leaves of each
crossing bank must arrive within 80 ps of the launch leaves. The precode controls cross from
clk_log into an ordinary clk_lane register before the phy_ctl port registers, so that no crossing
ends on a register clocked apart.

pclk is asynchronous. Every path between pclk and clk_log, and the datapath reset from clk_lane into
pclk, has ``set_max_delay -ignore_clock_latency`` of the destination period (4,000 ps into clk_log,
10,000 ps into pclk) and no hold check. ``rst_n`` and ``presetn`` are bounded the same way into
their synchronizers.

Modes
-----

In func, ``test_mode`` and ``scan_en`` are 0, and ``test_clk`` and ``scan_in`` are held low because
the tester drives them only in shift. In shift, both controls are 1, every root mux selects
test_clk, ``clk_lane`` and ``pclk`` are held low and the functional inputs are held steady with
the resets released. The scan ports have 3,000 ps of input and output delay against test_clk, and
the functional outputs, which toggle while the chains shift, get the same output delay. The
specification's limits give port budgets for functional mode only, so the sign-off configuration
gives the scan ports and the functional outputs a shift-mode budget of 3 ns against test_clk. The
tester masks the functional outputs while it shifts.

Scan replacement
----------------

The scan stage swaps every DFFHQN flop for the SDFH flop of the same drive and threshold flavour
and connects its SE pin to ``scan_en``. The synchronizer stages of ``sync_bit`` are kit flops
named ``u_flop`` and stay plain. SI pins stay open until the chains are stitched. 21,351 flops were
swapped and 12 synchronizer flops were kept at the first scan netlist.

Placement
---------

Placement runs in two stages. ``make global-place`` reads the floorplan, fixes the clock cluster and
the phy_ctl port registers, splits the tie cells, and runs timing-driven and routability-driven
global placement at a target density of 0.60, followed by legalization. ``make place`` then buffers
every port with BUFx2, repairs slew, capacitance and fanout, repairs setup with a 10 ps margin and
legalizes again. Hold is not repaired before the clock tree is built, because ideal clocks give it
nothing to judge.

The global placement stage stops with an error on any of the following, and the placement stage
repeats every check but the one on endpoints:

* an object named in ``constraints/func.sdc`` that the netlist lacks (the ``not found`` warning
  of read_sdc),
* an endpoint that ``check_setup`` reports unconstrained, or a register without a clock, other
  than scan inputs that have no driver yet and the forwarded clock ports ``cap_clk`` and
  ``trg_clk``,
* a macro that is not fixed, lies outside the core, has a pin off its M4 track or overlaps another
  macro,
* a supply pin of a cell or macro that is not on the VDD or VSS net,
* an illegal cell position reported by ``check_placement``.

The placement figures below are from run P4, at SS with ideal clocks and placement parasitics. The
depth counts the cells between the launch and capture registers of the worst path.

.. list-table::
   :header-rows: 1

   * - Clock
     - WNS (ps)
     - TNS (ps)
     - Depth of worst path
   * - clk_lane
     - 10.8
     - 0
     - 17
   * - clk_flit
     - 238.6
     - 0
     - 17
   * - clk_log
     - 248.6
     - 0
     - 5
   * - cap_clk
     - 692.6
     - 0
     - 2
   * - trg_clk
     - 1,518.8
     - 0
     - 2
   * - pclk
     - 4,078.6
     - 0
     - 13

.. list-table::
   :header-rows: 1

   * - Ports
     - Worst slack (ps)
   * - ``phy_rx_*`` in
     - 73.7
   * - ``phy_ctl_*`` out
     - 201.3, with ideal clocks
   * - ``cap_tready`` in
     - 238.6
   * - ``cap_t*`` out
     - 692.6
   * - ``trg_rec_*`` out
     - 1,518.8

The placed design has 116,460 cells, 12.9% of them SLVT against the limit of 25%.

The phy_ctl outputs bind once the clock tree is built. For the setup repair only, their 16
registers are given the 190 ps of clock insertion that the port budget plans for them, so the
repair treats those paths as they will be after the tree. Before that, the output stage of the
lane 7 precode port took 268 ps at SS, because its inverter also drives the lane's own precode
logic at the south end of the lane column (14.6 fF, 105 ps). The repair buffered that load and
moved the register, the inverter and the port buffer to larger or SLVT cells, and the stage now
takes 110 ps (run P3). Every phy_ctl output has at least 200 ps of slack with ideal clocks, which leaves
about 10 ps once the registers are clocked at 190 ps.

The placed design of run P3 still had 27 slew violations. The four clock root muxes see 581 ps on their
``test_clk`` input, because ``test_clk`` is held by case analysis in functional mode and is left
to the clock tree stage. The rest are the ``test_clk`` port and port buffers on the east and north
edges, at most 14 ps over the 320 ps limit, for the repair after the clock tree.

Continuous integration
----------------------

``make ci`` runs the checks of a landing in order and continues after a failed step, so that every
result is printed. It ends with a list of the failed steps and a nonzero exit status. You must set
``THREADS`` on its command line.

.. list-table::
   :header-rows: 1

   * - Step
     - Command
   * - tests
     - ``python3 -m pytest -q tests``
   * - function
     - ``signoff run signoff/fec_analyzer.toml --only lock,design,bench``
   * - global-place
     - ``make global-place``, with synthesis, scan and floorplan before it
   * - check-floorplan
     - ``make check-floorplan`` on ``global_place.odb``
   * - early
     - ``signoff run signoff/fec_analyzer.toml --early`` on ``global_place.odb``
   * - reset-xcheck
     - ``scripts/reset_xcheck.sh``
   * - formal
     - ``make formal``
