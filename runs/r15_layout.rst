R15: the layout of the RTL with the alignment mends
===================================================

R15 lays out the RTL of run M3 (its RTL files are those of commit bb4b83c) from synthesis, with
``make route THREADS=8`` into an empty build folder. Flow changes came out of its first placement
and its first two trees, and each stage after them ran again. The first tree was stopped before
global route; the second missed the clk_flit targets on the global routes, so its detailed route
was stopped; a trial tree with only the first two of the next three changes was stopped after its
global route. The third tree (flow of commit 016e406) comes within 0.1 ps of the insertion target
on the global routes. It was routed in detail, repaired on the routed database (flow of commit
4477c7c) and taken through the slew stage and two sign-off runs. The first failed the own clock
and crossing reports on the clk_lane to clk_flit skew, for which a new skew stage was added
(commit d26f06b); the second passed every own check and failed in the sign-off command on the rtl
check and on one hold miss at FF that the skew stage made. R15 is not signed off.

Synthesis
---------

The deskew FIFOs now hold six words a lane instead of four, which adds 1,120 flops and their
multiplexers.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - R13 and R14 (RTL 12e351d)
     - R15
   * - cells
     - 109,265
     - 113,617
   * - cell and macro area
     - 29,061 um2
     - 29,775 um2

Placement: the ports count in the wirelength
--------------------------------------------

Global placement ran with ``-skip_io``, which leaves the ports out of the wirelength, so only the
phy_ctl port registers held the lane front-ends to the west edge. On R15's netlist the placer put
lanes 0, 1, 3 and 5 with their FIFOs at the east edge, 150 um from their phy_rx pins (centroids of
their registers at x = 154 to 205 um). The placement now counts the ports (commit 07f4e49), and a
``global_connect`` after it joins the supplies of the buffers that timing-driven placement adds
(the supply check failed on 14,614 unconnected pins without it). Global placement then takes
24.7 min instead of 1.3, because it runs to iteration 2,347 with two timing-driven passes.

.. list-table::
   :header-rows: 1

   * - Placement stage report (SS, ideal clocks)
     - R13 and R14
     - R15 with ``-skip_io``
     - R15
   * - lane front-ends, register centroids x
     - 9 to 37 um
     - 8 to 193 um
     - 8 to 18 um, lanes 0 to 7 north to south
   * - placed cells, SLVT
     - 116,474, 14.7%
     - 123,539, 12.5%
     - 116,676, 7.9%
   * - clk_lane WNS
     - +15.2 ps
     - -116.2 ps (slip registers)
     - +48.9 ps
   * - phy_rx inputs, worst slack
     - +58.9 ps
     - -38.1 ps
     - +196.5 ps

Tree stage: the capture gates' driver
-------------------------------------

The tree stage hangs the capture port's two clock gates on a driver of their own at the input of
the clk_flit register tree's root buffer (run R14). It found that buffer as the first one below
the clk_flit gate that drives three or more buffers. On R15's placement the root drives two, so
the first tree took a level-1 buffer:

.. code-block:: text

  report: u_capture_port.u_first_gate.u_icg on capture_gate_clock beside clkbuf_1_1_0_net16145_regs: its sinks 387.0 ps, clock pin slew 70.0 ps
  report: capture gates' sinks 392.4 ps, 0 delay buffers, now 392.4 ps, other clk_flit sinks 334.2 ps
  report: capture_gate_clock: 2 of 2 loads slow, BUFx24_ASAP7_75t_SL in series at 166.2 168.5

The stage now takes the tree builder's level-0 buffer of the register net by its name
(clkbuf_0_NET_regs, commit 4e89347), the buffer that the old search found on R13's and R14's
placements. The first tree was stopped before global routing.

The second tree (``cts: done in 67.3 min``):

.. code-block:: text

  report: u_capture_port.u_first_gate.u_icg on capture_gate_clock beside clkbuf_0_net16145_regs: its sinks 333.8 ps, clock pin slew 40.9 ps
  report: u_capture_port.u_last_gate.u_icg on capture_gate_clock beside clkbuf_0_net16145_regs: its sinks 344.4 ps, clock pin slew 38.8 ps
  report: capture gates' sinks 339.2 ps, 0 delay buffers, now 339.2 ps, other clk_flit sinks 334.2 ps
  report: lane to flit crossing, 1030 pairs: launch 275.8 ps, capture 346.7 ps, clk_lane latest 311.1 ps
  report: clk_lane delayed by 0 buffers, latest clk_lane sink 311.1 ps
  report: phy_ctl registers on lane_trunk_repeated19171 (81.3 ps, 17.3 um away): latest 113.0 ps, clk_lane mean 284.7 ps

The lanes now span the west edge from y = 29 to 250 um, and the latest clk_lane sink is at
311.1 ps before any delay buffer, so the stage adds none ahead of the clk_lane tree (R14 added
three, from a launch of 228.3 ps). The lane to flit lag of 70.9 ps is then closed register by
register: 683 ``capture_half`` registers moved to leaves of their own, which took most of the
stage's 67.3 min (R14: 27.5 min, none moved).

Global route
------------

``global-route: done in 24.3 min``, no overflow, 1,566,786 um of wire (R14: 1,594,789).

.. code-block:: text

  report: setup repair at SS added 316 cells
  report: clk_lane setup -0.4 ps at phy_ctl_precode[3]
  report: func clk_flit hold 8.3 ps at FF
  report: func hold repair at FF added 8423 cells
  report: shift test_clk hold 10.0 ps at FF

Setup and hold are as good as R14's, but clk_flit is not. A probe outside the flow read the
clk_flit register clock pins of the setup session's database on fresh global routes (SS, derated):

.. list-table::
   :header-rows: 1

   * - clk_flit sinks
     - R14, global routes
     - R15, placement estimate
     - R15, global routes
   * - ``u_capture_port.first_data`` (1,024)
     - 381.2 (354.8 to 397.1)
     - 346.8 (309.9 to 362.9)
     - 365.0 (324.9 to 383.1)
   * - ``u_capture_port.last_data`` (1,024)
     - 389.4 (368.1 to 403.5)
     - 358.5 (344.9 to 372.2)
     - 405.3 (387.6 to 421.5)
   * - other (8,330)
     - 365.4 (335.6 to 403.5)
     - 357.0 (324.5 to 396.3)
     - 384.0 (343.5 to 467.7)

The spread is 142.8 ps against the specification's 80, and the latest sink 467.7 ps against the
420 ps target. The sinks after 420 ps are eight capture-port ``last_user`` registers that the far
register step left 44 to 53 um from their leaf (no leaf within 40 um, 462.6 to 467.7 ps), two
replay-log macros on their own leaves (432.5 ps), and about 450 registers on some 30 leaves of the
register tree at 420 to 427 ps. The register tree is later everywhere than R14's (mean 384.0 ps on
the global routes against 365.4), because the 21 branches that the crossing step hung on its
level-0 to level-3 buffers add 60 to 129 um of wire each to the top of the tree. The clk_lane tree is
late because it now spans the whole die: the tree stage found no clk_lane registers beyond a gap
along x (R14: 72, the status registers at the east edge, built apart; R15 placed the 34 ``lane_status``
registers at x = 155 to 158 um instead of 192 to 196, within the gap), so the tree builder rooted
clk_lane at the middle of a wider box, its trunk grew from 52.0 um with no repeater to 76.2 um with
one, and its latest sink came at 311.1 ps before any delay buffer. The detailed
route was stopped after it started; the tree stage needs another change first: the clk_lane tree
must leave room for the delay buffers that close the lane to flit lag, or the crossing step must
place its branches lower in the tree, and the far capture-port registers need a nearer leaf.

The third tree
--------------

Three changes to the tree stage (commit 016e406). A trial tree with only the first two of them,
stopped after its global route, is given beside it; it had the same clk_lane tree.

- The 68 clk_lane status registers (34 ``lane_status``, 32 ``align_err`` and the two error flags
  that count into them, ``align_error_seen`` and ``width_error_seen``) go off the clk_lane tree by
  name, and the gap rule then looks at the rest. They are built on a branch of their own, as the
  gap rule's far registers were in R14.
- A register with no leaf within the cluster diameter moves to a copy of its leaf buffer at its
  centre, driven by the leaf buffer's input net: three ``last_user`` registers (the other five of
  the second tree's eight now join a nearer leaf), a clk_log relock register and 17 pclk
  registers.
- The slow-pin step splits off the slow loads that lie more than the buffer distance from the
  centre of a net's slow loads, in groups within the cluster diameter, and gives each group its
  own copy. Seven nets were split: three in the capture port's last_clk subtree, one of pclk, and
  three nets of the clk_flit register tree (``clknet_5_21`` to ``clknet_5_23``, which also drive
  the clock buffers of replay-log macros 4 to 7).

``cts: done in 30.8 min``:

.. code-block:: text

  report: clk_lane status registers off the tree by name: 68
  report: lane_trunk 55.0 um from lane_root_driver19169 to clkbuf_0_clk_lane_root, 0 repeaters
  report: capture gates' sinks 341.4 ps, 0 delay buffers, now 341.4 ps, other clk_flit sinks 336.3 ps
  report: lane to flit crossing, 1030 pairs: launch 256.7 ps, capture 348.9 ps, clk_lane latest 271.7 ps
  report: 2 clk_lane delay buffers: launch 301.1 ps, capture 348.4 ps
  report: clk_lane delayed by 2 buffers, latest clk_lane sink 316.1 ps
  report: phy_ctl registers on clk_lane_root (56.0 ps, 1.1 um away): latest 86.1 ps, clk_lane mean 301.4 ps

The crossing step moved no ``capture_half`` register (the second tree: 683) and 27 register-bank
clk_log registers across with clk_lane, as in R14.

``global-route: done in 17.9 min``, no overflow, 1,555,032 um of wire:

.. code-block:: text

  report: setup repair at SS added 291 cells
  report: clk_lane setup 0.0 ps at g_lane[0].u_lane_frontend.slip$_SDFF_PP0_/D
  report: func clk_flit hold 9.5 ps at FF
  report: func hold repair at FF added 6411 cells
  report: shift test_clk hold 10.0 ps at FF

The same probe as above, on the setup session's database:

.. list-table::
   :header-rows: 1

   * - clk_flit sinks, global routes
     - the trial tree
     - the third tree
   * - ``u_capture_port.first_data`` (1,024)
     - 368.6 (327.1 to 384.7)
     - 368.5 (328.2 to 385.9)
   * - ``u_capture_port.last_data`` (1,024)
     - 407.3 (384.8 to 426.7)
     - 396.2 (352.7 to 416.5)
   * - other (8,330)
     - 379.3 (352.5 to 463.1)
     - 375.4 (327.9 to 420.1)

In the trial tree the latest sinks were ``last_user`` registers on three last_clk leaves at
x = 151 to 158 um (up to 463.1 ps), whose parent buffers the slow-pin step had put at the centre of mostly
east-edge leaves, 71 and 103 um away, with input slews of 122 and 190 ps on the global routes.
In the third tree three sinks come after 420 ps (420.0 to 420.1 ps, ``last_user`` 1, 3 and 8 on
their leaf copy) and the spread is 92.2 ps. The routed ECO delays clk_flit sinks that are early
inside the window below the latest (``eco_delay_early_sinks``); nothing after the tree stage
makes a late sink earlier.

Detailed route
--------------

``route: done in 102.7 min`` (8 threads), with 50,753 violations after the first pass, then 9,878,
7,697, 253, 11, 1, 1 and 0; 1,322,173 um of wire and 1,553,988 vias.

ECO repair
----------

The first ``eco-repair`` stopped in its setup session after 4.8 min: ``repair_timing`` ended with
GRT-0703 on its first endpoint, ``scan_out[13]`` at -457.3 ps. The stitch shares the 40 chains
among the domains by flop count, and with the six-word deskew FIFOs clk_lane has 15 chains (0 to
14) and clk_flit 19 (15 to 33); ``constraints/func_scan.sdc`` still timed chains 13 and 14 as
clk_flit outputs, so the path ran from a clk_lane flop to a clk_flit output budget. The SDC now
names the stitch's ranges, and the setup session checks that each scan output's worst path starts
and ends on one clock; on ``route.odb`` that check failed with the old ranges (``scan_out[13]``
and ``[14]``) and passed with the new (commit 4477c7c). The stage then ran again:

.. code-block:: text

  report: 40 scan outputs timed on their chains' clocks
  report: clk_flit round 1 latest sink 382.6 ps, 106 registers before 307.6 ps
  report: clk_flit round 2 latest sink 382.6 ps, 0 registers before 307.6 ps
  report: clk_log round 1 latest sink 368.7 ps, 0 registers before 293.7 ps
  worst slack max -7.4   (before the setup repair, SS)
  worst slack max 10.6   (after it)
  report: 48 cells added, 68 placed or resized, 386 nets touched (246 crossing those cells), 338 wires removed
  report: 97 cells added, 97 placed or resized, 518 nets touched (324 crossing those cells), 419 wires removed
  report: hold_eco clk_flit hold 5.1 ps at FF
  report: 1 cells added, 1 placed or resized, 4 nets touched (2 crossing those cells), 3 wires removed
  report: shift_eco test_clk hold 8.6 ps at SS
  report: 173 cells added, 173 placed or resized, 855 nets touched (509 crossing those cells), 654 wires removed
  report: shift_eco test_clk hold 5.0 ps at FF
  eco-repair: done in 21.2 min

On the routed extraction (SS, no derates) the latest clk_flit sink is 382.6 ps, 37.5 ps before
the 420.1 ps that the global-route estimates gave, and the ``last_user`` registers that those
estimates put last are among the earliest: the six leaves that the first round delayed (106
registers, at 299 to 305 ps) are three of ``first_data`` and the three ``last_user`` leaves. The
global-route estimate of the clock nets reads later than the routed wires, and much later at the
ends of long clock nets; the first two trees' figures above are such estimates.

ECO route
---------

``eco-route: done in 199.2 min`` (8 threads). The route of the 1,733 nets that the repair
sessions changed stopped three times on DRT-1231, each time on a pin that it had not named
before, and each retry takes the wires off the nets around the pins named so far:

.. list-table::
   :header-rows: 1

   * - attempt
     - stopped on
     - nets routed
   * - 1
     - ``u_lane_regather.g_lane[4].u_fifo.storage[0][5]$_DFFE_PP_/SE``, in the first pass
     - 1,733
   * - 2
     - ``pair_data[241]$_DFF_P_/D``, at the start of the third pass
     - 1,739
   * - 3
     - ``pair_data[580]$_DFF_P_/SE``, at the start of the third pass
     - 1,748
   * - 4
     - routed: 11,049 violations after the first pass, then 486, 225, 26, 15, 15, and 1 from the
       7th pass to the last
     - 1,755

The router changed the wires of 11 of the 137,501 kept nets. The one violation left sent two nets
(``net14522`` and ``clock_sink_net37999``) to the repair session, which took their wires off, gave
them back their 145 global-route guides and routed them: 92 violations after its first pass, 0
after its seventh, and ``eco.odb`` was replaced by its result (1,321,953 um of wire, 1,558,072
vias).

Slew stage
----------

``eco-slew: done in 49.8 min``. On the routed ECO it read one load over 288 ps at SS and none
over 320 ps:

.. code-block:: text

  report: slow load _127926_/A on net14377 (XOR2x2_ASAP7_75t_R) at (185.0, 105.4) 288.4 ps
  report: 1 loads on 1 nets over 288.0 ps, 0 over 320.0 ps at SS in eco.odb
  report: slow load buffered _127926_/A on net14377 (XOR2x2_ASAP7_75t_R) at (185.0, 105.4) 20.6 ps
  report: slew_eco clk_lane setup 10.6 ps at SS
  report: slew_eco clk_flit hold 10.0 ps at SS
  report: 3 of 139279 nets to route, 139254 keep their wires, 1569990 guides saved
  report: the router changed the wires of 0 of the 139254 kept nets
  report: 0 loads on 0 nets over 288.0 ps, 0 over 320.0 ps at SS in eco_slew.odb

Its route of the three nets left 43 violations after the first pass, then 5, 3 and 0.

First sign-off run
------------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` then ran the final stage (0.8 min), the GDS
(0.4 min), the views (6.8 min) and the sign-off command with the own checks beside it. The
command gave SIGNOFF FAIL with 27 checks passed and one failed, the rtl check:

.. code-block:: text

  FAIL  rtl          3 of 6 items passed, 2318 s
        fail registers: 1229 of 20939 registers' next states differ from the RTL: prdata[0], ...
        fail clocks: 1 of 20907 registers' clocks and edges differ from the RTL: u_clock_reset.datapath_reset
        fail macros: 1027 of 2568 macro inputs differ from the RTL: u_replay_log.g_macro[7].u_ram.u_macro/wd_in[0], ...
        note: 2055 registers of the RTL have no partner: u_rs_syndrome.held_data[1022], ...
        note: 4 registers of the final netlist have no partner: _198525_, _198526_, _198527_, _198528_

Every other check passed: setup +10.6 ps at SS (func, ``phy_ctl_precode[3]``'s output budget;
+24.9 ps register to register), hold +0.16 ps at FF in both modes (a scan link inside
``u_capture_port.first_data``), slew worst 287.7 ps at SS, no router violation, short or open, no
DRC marker (124 of 616 windows), LVS, IR drop 2.75% (VDD), power 145.5 mW at TT, equivalence with
the synthesized netlist, gate simulation of the synthesized and final netlists from every start,
the bench (latency 8.5 cycles, one flit per 2.0 cycles), coverage (98.2% of lines, 98.0% of
branches) and mutants (28 of 30, 19 of 20). The record of this run in ``runs/signoff.csv`` was not
kept.

Of the own checks, the cell report, the scan shift simulation (40 chains) and the four-state
reset check passed; the clock report and the crossing report failed on one crossing:

.. code-block:: text

  clock_report: FAIL func SS clk_lane -> clk_flit skew 14.6 to 85.8 ps over 80
  crossing_report: FAIL SS clk_lane -> clk_flit skew 15.3 to 90.1 ps over 80
  crossing_report: FAIL FF clk_lane -> clk_flit skew 17.6 to 81.8 ps over 80

Their other figures at SS: clk_lane 338.0 ps (limit 350), clk_flit 382.7 ps, clk_log 368.7 ps
(limit 420); skews 62.0 / 65.8 / 55.9 ps; every other crossing within -58.8 to 62.3 ps.

Crossing skew stage
-------------------

Nothing after the ECO's setup session read the skew between the launch and capture sinks of a
crossing on the routed extraction. A probe on ``final.odb`` (clock report's arrivals, SS, no
derates) listed the pairs over 80 ps: ``launch_half[641]``, ``[704]`` and ``[705]`` on
``clknet_leaf_351_clk_lane_root`` at 287.2 to 289.0 ps against their ``capture_half`` registers
on ``clknet_leaf_4_net16145_regs`` at 373.0 ps (85.8, 85.0 and 83.9 ps); 13 pairs were over 76 ps,
all ``launch_half`` to ``capture_half``. The FF hold slack at those ``launch_half`` D pins was
24.6 to 92.0 ps, and at every ``launch_half`` D pin at least 22.1 ps, room for a buffer's delay.

The new stage ``eco-skew`` (commit d26f06b) runs between ``eco-slew`` and ``final``: it times
every crossing pair among clk_lane, clk_flit and clk_log at SS without derates on the routed
extraction, gives the early sink of each pair over 72 ps a BUFx2 (one per clock net, at the
sinks' centre), routes the changed nets with the ECO's route scripts and fails if a pair is left
over 80 ps. 72 ps keeps the crossing report, which reads the same arrivals with the 5% late
derate, under 80 ps. Its check, run alone on R15's ``eco_slew.odb``, failed as it should:

.. code-block:: text

  report: skew left 2086 crossing pairs, 29 over 72.0 ps, worst 85.8 ps at SS
  Error: eco_skew.tcl, 97 crossing skew 85.8 ps over 80.0 ps

``eco-skew: done in 51.6 min``:

.. code-block:: text

  report: skew 2086 crossing pairs, 29 over 72.0 ps, worst 85.8 ps at SS
  report: skew sink buffer on clknet_leaf_351_clk_lane_root for {launch_half[641]$_DFFE_PP_/CLK} {launch_half[704]$_DFFE_PP_/CLK} {launch_half[705]$_DFFE_PP_/CLK}, 287.2/289.0/288.0 ps now 308.2/308.2/308.2 ps
  (14 more buffers for 26 launch_half registers)
  report: skew estimated 2086 crossing pairs, 1 over 72.0 ps, worst 72.3 ps at SS
  report: skew_eco clk_lane setup 10.6 ps at SS
  report: skew_eco clk_lane hold 14.4 ps at SS
  report: 90 of 139294 nets to route, 139182 keep their wires, 1570183 guides saved
  report: the router changed the wires of 1 of the 139182 kept nets
  report: skew left 2086 crossing pairs, 0 over 72.0 ps, worst 72.0 ps at SS

Its route of the 90 nets converged to 0 violations at its first attempt.

The rtl check: registers that synthesis merged with a twin
----------------------------------------------------------

Read in the synthesized netlist (``synth.v``) and the check's list of points that it did not
prove (``rtl/points.txt`` of the sign-off run): 2,059 points "only in" one design, 1,165
registers "unmatched", 64 that "differ" and 302 "undecided" (the last rest on the check's random
runs). The RTL registers with no partner fall in three groups, and each is a register whose twin
in the RTL has the same input, clock and reset, so that synthesis keeps one flop for both:

- ``u_rs_syndrome.held_data`` (1,024) and ``u_replay_log.held_half``, both loaded with
  ``capture_half.data`` on ``capture_valid``, and behind them ``pair_data`` and
  ``u_replay_log.ram_write_data`` (the check names the latter by its alias
  ``u_replay_log.g_macro.u_ram.write_data``), both loaded every cycle. The netlist has one flop
  of each pair: ``u_replay_log.held_half`` feeds ``pair_data``, which drives the corrector and the
  macros' ``wd_in``. The repair of design review row 50 added the replay log's pair.
- ``u_clock_reset.datapath_reset`` and ``u_clock_reset.rst_lane``, both ``state != RUNNING``:
  the netlist's one flop is named ``g_lane[0].u_lane_frontend.rst``. The check paired
  ``datapath_reset`` with a register of another clock, and ``rst_flit``, ``rst_log``, the pclk
  copy and the APB registers behind it "differ". This pair was in the RTL of R10, which passed.
- ``bundle[18]``, ``[45]`` and ``[72]`` and the same bits of ``captured_bundle`` (bit 0 of each
  correction's ``byte_index``, which always equals bit 0 of its ``lane``) and
  ``u_record_queue.summary_return`` (the same input and reset as ``position_read``). These too
  were in the RTL of R10. The four netlist registers with no partner (``_198525_`` to
  ``_198528_``) are the read-address flops that synthesis makes for
  ``u_burst_queue.entry_class`` from ``read_pointer``.

Probes with ``signoff run --only rtl`` and their own ``--out`` folders, on the same final netlist:

.. list-table::
   :header-rows: 1

   * - probe
     - result
   * - ``--seed 1``
     - the same failure, item for item
   * - the two replay-log registers listed under ``[[retimed]]``
     - the same failure
   * - RTL with the replay log writing the syndrome unit's ``pair_data`` and ``datapath_reset``
       the lane reset register (not committed)
     - clocks pass; 141 registers (``trg_rec_data``, ``u_burst_queue.count`` and others on the
       trigger side) and 3 record-macro inputs differ, through the seven registers of the third
       group
   * - the same RTL, and the seven registers under ``[[retimed]]``
     - the same 141 and 3; the check notes that no listed register reaches them

So the two groups that the replay-log and reset twins make go away when the RTL holds one
register where synthesis keeps one, and the third group does not go away by listing its
registers as retimed. The check's help says that merged registers are handled; in R10 it paired
the third group's twins, and here it pairs none of them. Not done: removing the third group's
twins from the RTL (the bundle carries ``byte_index`` and ``lane`` side by side), and any new
layout. R15 is not signed off.

Second sign-off run
-------------------

``make signoff THREADS=8`` at commit d26f06b (without ``--record``, so the record check compared
the run with R10's recorded figures and failed on the cell count and wire length) ran the skew
stage, the final stages and the sign-off command with the own checks beside it. SIGNOFF FAIL
with 26 checks passed; failed: rtl (as in the first run), slack and record:

.. code-block:: text

  fail hold/func/FF: -0.001473 ns (at least 0), launch_half[228]$_DFFE_PP_/QN to launch_half[226]$_DFFE_PP_/SI; 1 of 43658 endpoints miss
  fail hold/shift/FF: -0.001473 ns (at least 0), launch_half[228]$_DFFE_PP_/QN to launch_half[226]$_DFFE_PP_/SI; 1 of 43180 endpoints miss

``launch_half[226]`` is one of the registers whose clock the skew stage delayed; the probe before
the stage had read hold only at the delayed registers' D pins, not at their scan inputs. The skew
stage now repairs hold at FF on its buffered database in a session of its own (commit 0eeee83);
that has not run to sign-off in this record.

Figures of the run: setup +10.6 ps at SS (``phy_ctl_precode[3]``'s budget; +25.0 ps register to
register), +100.9 ps at TT, +148.6 ps at FF; hold at SS +10.0 ps, at FF -1.5 ps (above); slew
worst 287.7 ps at SS, capacitance 20.99 of 23.04 fF at FF; clock-pin slew 44.0 ps at TT; no router
violation, short or open on 139,294 nets, 1,321,997 um of wire; no DRC marker (124 of 616
windows); LVS passes; IR drop 2.75% VDD (19.3 mV), 1.41% VSS; power 145.6 mW at TT; 137,123 placed
cells, 59.8% utilization. Own checks, all passed: clock report at SS clk_lane 338.0 ps, clk_flit
382.9 ps, clk_log 368.7 ps, skews 62.0 / 65.8 / 55.9 ps, clk_lane to clk_flit 14.8 to 72.0 ps and
every crossing within -58.8 to 72.0 ps; crossing report (skews with derates up to 75.6 ps at SS);
cell report 7.9% SLVT of 137,123 cells; scan shift of all 40 chains of the final netlist; the
four-state reset check.
