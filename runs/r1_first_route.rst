R1: first detailed route, fill and GDS
======================================

This run took the stitched P4 placement through the clock tree stage of C2, repair at SS and FF,
global routing, detailed routing on M2 to M7, fill and GDS, on 8 threads. The only change to the
C2 flow is the clock rule, which now doubles the spacing on M5 to M7 and keeps the width, because
the double-width rule of C1 left rectangle-only markers on M5.

Detailed routing converged in 112.6 minutes with no violation left, at a peak of 24 GB::

  iteration      0       1       2     3   4  5  6  7   8
  violations 55257   13737   10986   392  17  3  2  2   0
  [INFO ANT-0002] Found 0 net violations.
  Total number of vias = 1561508.

The first pass took 27 minutes and the later ones a few minutes each. C1's report that the second
pass made no progress came from the stage log, which the tools had not flushed. The stage runner
now line-buffers them.

The clock report on the extracted layout (``make clock-report``) repeats C2's figures. Skew and the
crossings are within 80 ps at every corner in func mode, and insertion is over the ceilings::

  clock_report: func SS clk_flit insertion max 509.5 mean 467.2 min 451.4 ps, 11409 sinks
  clock_report: func SS clk_lane insertion max 504.7 mean 473.9 min 455.2 ps, 6763 sinks
  clock_report: func SS clk_log insertion max 504.6 mean 448.8 min 434.9 ps, 2594 sinks
  clock_report: func SS clk_lane -> clk_flit skew -25.9 to 15.9 ps, 1030 register pairs
  clock_report: func SS clk_lane -> clk_log skew -65.3 to -18.6 ps, 99 register pairs
  clock_report: func SS clock pins 24745 worst slew 270.0 ps at clkbuf_0_net2393/A, limit none
  clock_report: shift SS test_clk skew 280.3 ps

A trace of the trees at SS (on C3's database, which shares the structure) shows where the delay
goes. The divided trunks start 156 ps after the clk_lane pin (lane mux 34 ps, divider flop 57 ps,
inverter, divided mux and trunk driver 65 ps). The unrepeated trunk from the west edge to the tree
root at the core's centre takes about 77 ps and sets the 270 ps slew above. The register trees
below the root have six buffer levels of about 30 ps each. clk_lane gets 8 delay buffers at its root
so that its launch leaves meet the divided capture leaves. A repeated trunk would save some 30 ps
and shallower trees about 60 ps, which is not enough for 350 and 420 ps together with the 80 ps
crossing skew. Meeting both needs a divider that starts the divided trees as early as the clk_lane
tree, which is an architecture change.

The first whole sign-off run (full1) found two faults of the flow, fixed in the final stage:

- The floorplan had put every bump site 0.8 um off centre and on the other rail's M9 strap, so
  grid and lvs reported VDD shorted to VSS and both rails unfed. Each site now moves onto the
  nearest strap of its own net.
- ``insert_buffer`` gave seven clock delay buffers and their nets one name, and Yosys stopped on
  the netlist, so rtl, structure, crossings, equiv, gate simulation, power and IR could not run.
  Those nets are renamed.

Sign-off timing of full1 on the extracted layout (the seven renamed nets had no parasitics there)::

  fail setup/func/SS: -0.018169 ns, phy_rx_data[367] to g_lane[5].u_lane_frontend.input_data[47]$_DFF_P_/D; 45 of 43424 endpoints miss
  fail output_setup/func/SS: -0.26536 ns, g_lane[2].u_lane_frontend.precode_enable$_SDFF_PP0_/QN to phy_ctl_precode[2]; 16 of 1191 endpoints miss
  fail hold/func/FF: -0.026445 ns, result_corrected[2]$_DFFE_PP_/QN to u_capture_port.first_data[960]$_DFF_P_/SI; 2423 of 43418 endpoints miss
  fail output_hold/shift/SS: -0.11905 ns, test_clk to trg_clk
  fail slew/func/SS: 1248 pins over; worst u_burst_queue.entry_class[13][4]$_DFFE_PP_/SI 0.7402 ns (at most 0.32)

The run inside ``make signoff`` on the fixed final stage was stopped before its layout checks
ended. Run full2 is the whole sign-off run on the fixed final stage of R1, in func and shift mode
at SS, TT and FF. Its verdict was ``SIGNOFF FAIL``: 21 checks passed (among them lock, design,
bench, coverage, mutants, size, equiv, structure, crossings, placement, macros, grid, routing, lvs,
drc, corners, parasitics, power, sdc and exceptions), ir, clocks, constrained and record failed,
and gatesim, rtl, slack and electrical failed only on listed items. The figures::

  fail drop/VSS: 3.9439 % (at most 3), 27.6 mV at input977 (2.403, 100.44)
  fail slew/func/TT: 155.59 ps (at most 60), u_register_bank.last_uncorrectable[0]$_DFF_P_/CLK; 10 of 20798 pins over
  fail output_delay/func: 40 outputs have no set_output_delay: scan_out[0], scan_out[10], ...
  fail registers: 119 of 20854 registers' next states differ from the RTL
  fail setup/func/SS: -0.018087 ns, phy_rx_data[367] to g_lane[5].u_lane_frontend.input_data[47]$_DFF_P_/D; 45 of 43424 endpoints miss
  fail output_setup/func/SS: -0.26812 ns, ... to phy_ctl_precode[2]; 16 of 1191 endpoints miss
  fail hold/func/FF: -0.026445 ns, ... to u_capture_port.first_data[960]$_DFF_P_/SI; 2420 of 43418 endpoints miss
  fail hold/shift/FF: -0.10144 ns, request$_SDFFE_PP0P_/QN to u_register_bank.u_request_sync.g_stage[0].u_flop/D; 2643 of 42940 endpoints miss
  fail output_hold/shift/SS: -0.11976 ns, test_clk to trg_clk
  fail slew/func/SS: 1248 pins over; worst u_burst_queue.entry_class[13][4]$_DFFE_PP_/SI 0.7402 ns (at most 0.32)
  fail port_buffers: test_clk
  figures: die_area_um2=59945 cell_area_um2=19708 wire_length_um=1.3861e+06 power_mw=143.54

The shift-mode TT corner of full2 read a shift SDC whose forwarded-clock hold budget had the wrong
sign (-0.2 ns, which tightens the check), edited while the run was under way. The other corners read
the committed SDC of the run's start.

Causes and the fixes that followed, for run R2:

- IR drop: the bump sites that the final stage moved left no VSS site west of x = 46 um. The grid
  script now places the sites on their own straps from the west edge (35 VDD and 36 VSS sites).
- Clock-pin slew: the macro clock pins joined to leaves after the tree, and a leaf whose nine
  sinks spread over 109 um. The ECO stage buffers every clock sink over 62 ps at SS.
- Scan outputs: func mode gave them no output delay. A second func SDC times each against its
  chain's clock.
- rtl: synthesis re-encoded the register bank state machine. It now keeps the RTL's encoding.
- Hold, setup on phy_rx, slew and the test_clk port buffer: the ECO stage and the place stage.
- Gate simulation: a design fault of the reset sequencer from random start states, and two bench
  faults (see the design review).
