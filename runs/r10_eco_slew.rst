R10: a slew stage after the ECO route
=====================================

R10 took R9's ECO result through a new stage, ``eco-slew``, and on to sign-off: ``make signoff
THREADS=8 SIGNOFF_FLAGS=--record`` at commit c399d3e of the main line, in R9's build folder. The
stages up to the ECO were kept because their inputs had not changed (synthesis to global route
from run B7, the detailed route from R8, the ECO from R9), so this is not a run from an empty
folder. The stage itself is commit 19db954; c399d3e only empties ``signoff/pending``. A first
sign-off run on the same final layout, at 19db954 with R9's slew row still pending, was stopped
before it finished so that the row could be taken out before it stood over nothing that fails; the
recorded run is the second.

Beside it, a fresh clone built into an empty folder with ``make route THREADS=8`` (synthesis to
global route at commit 9893a16; the detailed route, 127 minutes beside the sign-off run, at
19db954, whose route inputs are the same) wrote databases and netlists byte for byte equal
(SHA-256) to the kept ones at every stage: ``synth.v``, ``scan.odb``, ``place.odb``,
``stitched.odb``, ``stitched.v``, ``clock_tree.odb``, ``repair_slow.odb``, ``cts.odb``, the four
global-route databases and ``route.odb``. Its route passes counted the same violations as R8's
(57,874, 14,551, 12,433, ... 1, 0). ``make signoff THREADS=8`` then ran the ECO's repair stage
there (``eco-repair``, 19 minutes), whose four databases (``eco_setup.odb``, ``eco_hold.odb``,
``eco_shift_ss.odb``, ``eco_shift.odb``) are byte for byte R9's; it was stopped in the ECO's
route, which takes about 200 minutes. The ECO route, the slew stage and sign-off were not run
from that folder in this record.

The cause in R9
---------------

R9's one open item was slew on the four far loads of ``net26703`` (346.3 ps at SS, about 340 at
TT and FF): a BUFx16f that the ECO's setup session put in on the routed database, driving six
XOR and XNOR inputs up to 50 um east. The session judged the new net by its placement estimate,
the later sessions read no wire on it, and only the ECO route gave it one (43.6 fF). Nothing read
slew between the ECO route and sign-off.

The stage
---------

``eco-slew`` (``flow/eco_slew.tcl``, ``flow/slow_loads.tcl``, ``scripts/eco_slew.sh``) runs
between the ECO and ``final``:

- It extracts ``eco.odb`` as the ECO sessions extract their databases, with the scan nets timed,
  and lists the input pins over 288 ps at SS (the repair's 10% margin under 320 ps).
- Each such net gets one BUFx6f halfway between its driver and the centre of its slow loads,
  which the buffer takes over; the new cells are legalized with the ECO's procedures, which take
  the wires off every net that they touch or that crosses them on M1 or M2.
- ``eco.odb`` keeps guides only on the nets that the ECO route routed, so every net without
  guides gets back its guides from the ECO's global route, which the ECO route saved in
  ``eco_guides.txt``; a net with two or more pins left with neither wires nor guides stops the
  session.
- ``scripts/eco_route.sh`` then routes the database in ``build/fec_analyzer/eco_slew/`` as it
  routes the ECO, with its retries on blocked pins and its repair of left violations, and a last
  session extracts the result and lists what is still over 288 ps.

OpenROAD's extraction of R9's ``eco.odb`` read the same slews at ``net26703``'s far loads as the
sign-off command (346.3, 345.8, 334.9 and 329.4 ps), and R10's worst load after the stage,
``_120128_/A``, read 305.1 ps in both.

Two attempts before the recorded one
------------------------------------

- The first version gave no guides back. Its route showed ``32 of 141347 nets to route``: the incremental global router had given
  guides only to the 32 nets whose pins changed, and the 105 nets unwired because they cross a
  new cell had none, so they would have stayed open. That run was stopped before its route
  finished.
- The second gave guides to the unwired nets only (137 to route) and routed in 36 minutes,
  leaving three M5 end-of-line violations between ``_065105_`` and ``_073905_`` at 167.6, 143.6
  um. The route's repair session then stopped with ``eco_guides.txt has no guides for net
  _065105_``: in the stage's own folder that file held only the guides of the 137 routed nets.
  The stage now gives every guide-less net its guides back, which the route saves before taking
  them off the nets that keep their wires.

The stage in R10
----------------

::

  report: 37 loads on 16 nets over 288.0 ps, 4 over 320.0 ps at SS in eco.odb
  report: slow load buffer for 4 pins on net26703 at (167.9, 133.5)
  ...                                           (16 nets, 37 loads)
  worst slack max 8.8
  report: 16 cells added, 16 placed or resized, 137 nets touched (105 crossing those cells), 121 wires removed
  report: 141287 of 141309 nets without guides get back 1549092 guides
  report: 137 of 141347 nets to route, 141188 keep their wires, 1550562 guides saved
  [INFO DRT-0199]   Number of violations = 3392.      (first pass; 355, 169, 30, 26, 26, then 3 from the 7th pass to the 30th)
  report: the router changed the wires of 3 of the 141188 kept nets
  eco_route: 3 violations left; routing their nets again
  report: 3 violations left by the ECO route; 2 nets named in them (_065105_, _073905_) lose their wires and get back 37 guides
  eco_route: repair left 0 violations (was 3); eco.odb replaced
  report: slow load left _120128_/A on _062960_ (XNOR2x2_ASAP7_75t_SL) at (187.6, 146.2) 305.1 ps
  ...
  report: 8 loads on 4 nets over 288.0 ps, 0 over 320.0 ps at SS in eco_slew.odb

The buffered loads read 30 to 55 ps on placement estimates. The route took 36.8 minutes and its
repair session 34.7, both mostly in the first two passes, which cover the whole die whatever the
number of nets; the stage took 93.4 minutes.

One net came out worse: ``_062960_`` had one load at 288.1 ps, which got a buffer; the net lost
its wire and was routed again from its global-route guides, and its other loads then read up to
305.1 ps (the new buffer's input 298.3 ps). Under 320 ps, but the stage reports what is left and
does not go round again.

Sign-off
--------

The sign-off command on the final layout::

  SIGNOFF PASS fec_analyzer: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  PASS  electrical   13 of 13 items passed, 1589 s
        slew/func/SS: 0 pins over; worst _120128_/A 0.3051 ns (at most 0.32)
        slew/func/TT: 0 pins over; worst _172656_/A1 0.2694 ns (at most 0.32)
        slew/func/FF: 0 pins over; worst _172656_/A1 0.2659 ns (at most 0.32)
        capacitance/func/SS: 0 pins over; worst _157477_/Y 19.26 fF (at most 23.04)
  PASS  slack        36 of 36 items passed, 1596 s
        setup/func/SS: 0.008766 ns, u_lane_regather.g_lane[4].u_fifo.head[5] to u_lane_regather.g_lane[5].u_fifo.head[5]
        output_setup/func/SS: 0.013681 ns, g_lane[5].u_lane_frontend.precode_enable to phy_ctl_precode[5]
        hold/func/FF, hold/shift/FF: 0.001961 ns, u_replay_log.g_macro[5].u_ram.write_data[124] to macro 5 wd_in[124]
  PASS  routing      6 of 6 items passed, 3420 s      (0 of 141347 signal nets open, 0 violations, 0 shorts)
  PASS  drc          3 of 3 items passed, 1660 s      (the deck ran on 124 of the die's 616 windows)
  PASS  lvs          7 of 7 items passed, 857 s
  PASS  ir           2 of 2 items passed, 2666 s      (VDD 2.64%, 18.5 mV; VSS 1.38%)
  PASS  power        4 of 4 items passed, 1325 s      (147.05 mW at TT)

Every check passed and ``signoff/pending`` is empty; the run wrote its figures to
``runs/signoff.csv`` (``--record``). The worst slew at SS is the net of R10's one load that came out
worse (``_120128_/A``, 305.1 ps), as the stage's own extraction read it.

What the run did not cover, as the command's notes say: the DRC deck ran on 124 of the die's 616
windows (a seed draws others), 136,727 markers in 17 rules that stock blocks also break were not
judged, the SRAM macros are black boxes taken as their LEF pins in DRC and LVS and are timed from
typical-only views, the LVS traced metal and vias to the cells' pins with no device extraction
(ASAP7 has no LVS deck here), power and IR drop are estimates for the macros, and the equivalence
and rtl checks compare func mode only (161 of 66,223 compare points of the rtl check rest on
20,000 random cycles). The mutant draws met their bars with four survivors, which the run lists:
bit 28 of ``map_data_high`` (needs a map counter at or above 2^60), the clock of the irq
synchronizer's first stage inverted, bit 0 of ``access_lane`` in the error mapper (masked by a
fixed pipeline delay), and the reset value of ``bundle_toggle`` in the event builder inverted
(the burst queue's copy follows the toggle through reset, so that value cannot be seen at the
burst queue). These are argued from the RTL, not proved.

The own checks beside it, in the same run::

  clock_report: func SS clk_flit insertion max 391.5 mean 338.5 min 316.5 ps, 11409 sinks
  clock_report: func SS clk_lane insertion max 328.5 mean 306.1 min 267.0 ps, 6757 sinks
  clock_report: func SS clk_log insertion max 387.1 mean 335.1 min 315.6 ps, 2592 sinks
  clock_report: func SS clk_flit skew 75.0 ps
  clock_report: func SS clk_lane skew 61.5 ps
  clock_report: func SS clk_log skew 71.5 ps
  clock_report: func SS clk_lane -> clk_flit skew 4.5 to 74.9 ps, 1030 register pairs
  clock_report: func SS clk_log -> clk_lane skew -67.7 to 0.6 ps, 616 register pairs
  clock_report: PASS, 5 reports
  crossing_report: PASS, 2 reports
  cell_report: PASS SLVT 18914 of 139225 cells (13.585%), at most 25%
  scan_shift: PASS, 40 chains
  XCHECK PASS: no control output unknown after reset

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - R9
     - R10
   * - Verdict
     - SIGNOFF OPEN, 28 passed; open electrical; no check failed
     - SIGNOFF PASS, 28 passed; nothing pending
   * - Setup, hold
     - +8.8 ps SS; +2.0 ps FF, both modes
     - +8.8 ps SS; +2.0 ps FF, both modes
   * - Slew over 320 ps
     - 4 pins of ``net26703``, worst 346.3 ps at SS, over at TT and FF too
     - none (stage's own extraction: worst 305.1 ps at SS)
   * - Router violations, DRC markers
     - 0, 0 (after the repair session)
     - 0, 0 (the ECO's and the slew stage's repair sessions)
   * - Skew within clk_lane / clk_flit / clk_log (SS)
     - 61.5 / 75.0 / 71.7 ps
     - 61.5 / 75.0 / 71.5 ps
   * - Own checks
     - all PASS
     - all PASS
   * - Cells (without fill and taps)
     - 139,209
     - 139,225
   * - Stages after the detailed route
     - ECO 220.8 minutes
     - ECO kept from R9; slew stage 93.4 minutes
