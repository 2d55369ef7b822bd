R2: rebuild with the flow fixes, and the first routed-database ECO
==================================================================

This run rebuilt the design from synthesis with the fixes that run full2 called for: synthesis
keeps each state machine in the RTL's encoding, the bump sites stand on their own straps from the
west edge (35 VDD and 36 VSS sites), test_clk has a port buffer, and the clk_lane delay buffers'
nets no longer share their cells' names. Everything else is R1's flow, on 8 threads.

Detailed routing converged to no violation in 125.5 minutes (other runs shared the machine)::

  iteration      0       1       2     3   4  5  6  7
  violations 54823   13666   11215   484  10  3  3  0

Global routing had no overflow. At global route clk_lane read -298.5 ps at SS, all on the phy_ctl
outputs, as in R1. A first hold repair before routing with a 20 ps margin stopped at the buffer
limit (RSZ-0060, 12,969 buffers at 22,628 endpoints), so the pre-route margin stayed at 5 ps.

The ECO stage ran its three repair sessions on the routed database, each on extracted
parasitics with one corner loaded::

  session            repaired                                          cells added  nets rewired
  setup, SS, func    361 slew nets (429 buffers), 101 setup endpoints       449          965
                     to the 16 phy_ctl outputs, 15 clock-sink buffers
  hold, FF, func     3,015 endpoints from -46.1 ps to +5.0 ps               2,973        5,649
  hold, FF, shift    303 endpoints from -109.1 ps to +5.0 ps                  380          661

Its detailed route then rerouted every net over the wires that were kept: track assignment took
all 1.08 million wires, and the first pass counted 2.47 million markers at 40%, against 55,000 in
a route from scratch. It was stopped, so the final stage of R2 takes the routed database without
the ECO, and ``make eco`` stays outside the chain to GDS until its routing keeps the unchanged
nets.

The clock trees of R2 came out worse than R1's at the crossings into clk_log (own clock and
crossing reports on the extracted layout)::

  clock_report: func SS clk_lane insertion max 559.5 mean 498.4 min 483.7 ps, 6763 sinks
  clock_report: func SS clk_flit insertion max 532.4 mean 484.3 min 467.8 ps, 11409 sinks
  clock_report: func SS clk_log insertion max 504.6 mean 438.1 min 422.6 ps, 2592 sinks
  clock_report: func SS clk_log skew 82.0 ps
  clock_report: func SS clk_lane -> clk_log skew -133.6 to -60.8 ps, 99 register pairs
  crossing_report: FAIL FF clk_flit -> clk_log hold -0.1 ps at u_register_bank.last_crc_fail[0]$_DFF_P_/D
  cell_report: PASS SLVT 16116 of 130364 cells (12.362%), at most 25%

The tree step's delay buffers balance clk_lane against clk_flit only, and the clk_log tree of R2
reached its sinks about 40 ps earlier than in R1.

Run full3 is the whole sign-off run on R2, in func and shift mode at SS, TT and FF, recorded in
``runs/signoff.csv``. Its verdict was ``SIGNOFF FAIL``: 22 checks passed, among them equiv,
structure, crossings, placement, macros, grid, routing, lvs, drc, corners, parasitics, power, IR
drop (VDD 2.59%, VSS 1.37%, against 3.94% on VSS in R1), constrained (the scan outputs now have
their func-mode delays) and port buffers. The failures::

  fail pending/synth/test=reset_both,seed=7: nothing fails under the pending row (the bench fix passes it)
  fail final/test=*: fails from seed3: BENCH FAIL 12.0 ns: trg_rec_valid high during the datapath reset
  fail random: 31 differences from the RTL in 64 random runs: u_error_mapper.issue_address[10] in cycle 0, ...
  fail setup/func/SS: -0.027547 ns, admitted[6]$_SDFFE_PP0P_/QN to u_lane_regather.g_byte[127].x8_byte[2]$_DFFE_PP_/D; 71 of 43416 endpoints miss
  fail output_setup/func/SS: -0.28419 ns, ... to phy_ctl_precode[0]; 17 of 1231 endpoints miss
  fail hold/func/FF: -0.028423 ns, out_data[716]$_DFF_P_/QN to u_capture_port.last_data[716]$_DFF_P_/D; 2077 of 43410 endpoints miss
  fail hold/shift/FF: -0.11388 ns, request$_SDFFE_PP0P_/QN to u_register_bank.u_request_sync.g_stage[0].u_flop/D; 2173 of 42932 endpoints miss
  fail output_hold/shift/FF: -0.017393 ns, pslverr$_SDFFE_PP0P_/QN to pslverr; 22 of 1233 endpoints miss
  fail capacitance/func/SS: 1 pins over; worst _108113_/Y 46.45 fF (at most 46.08)
  fail slew/func/SS: 1432 pins over; worst u_lane_regather.g_lane[7].u_fifo.storage[0][22]$_DFFE_PP_/SI 0.7481 ns (at most 0.32)
  fail slew/func/TT (clocks): 200.33 ps (at most 60), u_register_bank.last_crc_fail[0]$_DFF_P_/CLK; 8 of 20794 pins over
  fail output_delay/func (sdc): scan_out[*]: no [[timing.port]] gives output_ns
  figures: die_area_um2=59945 cell_area_um2=19660 wire_length_um=1.3964e+06 power_mw=143.14 setup_slack_ns=-0.28419 hold_slack_ns=-0.11388

Since the run, the configuration gives the scan outputs a func-mode port entry and
``signoff/pending`` lists every other failure above with its cause. Neither change has been
through a sign-off run yet. The synthesized netlist passes every gate-simulation run from every
start, and the rtl check now proves every register's next state equal to the RTL (119 differed in
R1). The own scan shift simulation passes all 40 chains of the final netlist, and the four-state
reset check passes.
