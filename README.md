# fec_analyzer

fec_analyzer is the receive error analyzer of one direction of a PCIe 6.0 x8 link in flit mode,
for a 64 GT/s protocol-analyzer chip. It takes eight lanes of 64-bit PAM4 words from the PHY at
1.0 GHz, removes precoding, Gray coding and scrambling, deskews the lanes and rebuilds 256-byte
flits at x8, x4 and x2, corrects the three interleaved Reed-Solomon codewords, checks the 8-byte
CRC, and sends each corrected flit with its verdict to the capture block. It counts every
correction per lane, byte position and class in 64-bit map counters, queues error records for the
trigger block, and keeps the last 128 raw flits. Software reaches everything over APB. The block
is built flat in ASAP7 with 18 SRAM macros, on-block divide-by-2 and divide-by-4 clocks, and a
scan shift mode.

![Routed layout of run R4](doc/images/routed.png)

Routed layout of run R4: the 18 SRAM macros (outlined), the M8 and M9 power straps (gold), and
the M6 (cyan) and M7 (pink) signal routing over the dim M2 to M5 routing. The replay-log macros
stand in the north and south rows, the map and record macros beside them at the east, and the lane
front-ends along the west edge.

## Status

The design is **not signed off**. Run R4 (flow of commit 66df7c9) rebuilds R3's layout from the
tree stage with the hold repair on the global routes and the routed ECO in the chain, and a whole
sign-off run was made on it at that commit and recorded in `runs/signoff.csv`. Its verdict is
SIGNOFF FAIL: bench, coverage, mutants, gate simulation, equivalence, structure, crossings, size,
placement, macros, grid, DRC, power (147.8 mW), IR drop (2.63%), parasitics, corners, sdc,
constrained, exceptions, goals and clocks pass. What fails is small: hold by up to 9.5 ps on six endpoints, slew on 17 pins (15 of them
tied-off output drivers), five router violations and one LVS short that the routed ECO's detailed
route left around one clock net, and the rtl check's pairing of 14 merged mapper registers. Each is listed below and in `signoff/pending`, with its cause. The
own clock report still misses the clk_lane insertion ceiling by 3.9 ps, the skew ceiling on
clk_flit and the clk_log to clk_lane crossing.

| Target (specification) | Result | Run |
|---|---|---|
| clk_lane 1.0 GHz, setup at SS with 5% OCV and 3% uncertainty | met at SS, TT and FF (R3: -5.8 ps) | R4, whole run |
| clk_flit 500 MHz, clk_log 250 MHz | met | R4, whole run |
| Port budgets (phy 650 ps, capture 900/800 ps, trigger 2.0 ns, APB 5.0 ns) | met at every corner in both modes, phy_ctl and the func-mode scan outputs included (R3: -45.8 ps at scan_out[11]) | R4, whole run |
| Hold at SS and FF | func mode -7.6 ps at FF on 4 capture-port endpoints; shift mode -9.5 ps at SS on 2 endpoints into the pclk irq synchronizer and -7.6 ps at FF on the same 4: open (R3: -49.1 and -150.8 ps at FF on over 2,000 endpoints each) | R4, whole run |
| Skew 80 ps within each domain | 69.3 / 141.5 / 76.7 ps (clk_lane, clk_flit, clk_log) at SS, the 16 phy_ctl registers reported apart: clk_flit open | R4, `make clock-report` |
| Skew 80 ps between clk_lane and divided-clock sinks at crossings | lane to flit -6.4 to 76.2 ps, lane to log -16.2 to 60.4, flit to log -29.5 to 59.1, log to lane -107.3 to 10.2 at SS: log to lane open | R4, `make clock-report` |
| Insertion 350 ps (clk_lane), 420 ps (divided clocks) | 353.9 / 470.9 / 406.5 ps at SS: clk_lane and clk_flit open (R3: 372.0 / 424.6 / 403.4) | R4, `make clock-report` |
| Clock-pin slew (sign-off, 60 ps at TT) | met on every clock pin; port registers meet the arrival rule (R3: 2 pins over) | R4, whole run |
| Slew 320 ps (Liberty and SDC) | 17 pins over at SS and 3 at TT, worst 535 ps: 15 on the BUFx2 drivers of tied-off capture outputs, one on the buffer of scan_out[17] and one logic input; capacitance met: open (R3: 919 pins) | R4, whole run |
| SLVT at most 25% of cells | 10.7% of 140,966 cells in the final layout | R4, `make cell-report` |
| Outline 1.3:1, long side north-south, 54% starting utilization | frozen: die 215.14 x 278.64 um, core 210.82 x 274.32 um, 59.8% final utilization | P4, R4 |
| Signals on M1 to M7, power on M8 and M9 | routed on M2 to M7; DRC passes; five router violations and one LVS short between a clock net and three signal nets: open | R4, whole run |
| Static IR drop at most 3% per rail | 2.63% (18.4 mV), fed at 35 VDD and 36 VSS bump sites | R4, whole run |
| Latency at most 11 clk_flit cycles | 8.50 cycles | bench workload |
| One flit per two clk_flit cycles at x8 | 2.00 cycles | bench workload |
| About 50,000 placed instances | 140,966 cells in the final layout, without fill and taps; the size check passes | R4 |

Function: the twelve testbench runs pass on the RTL of this commit, including the checks of the
divided-clock waveforms (one clk_lane high phase, rises 2 and 4 clk_lane cycles apart, stop and
restart across every reset, test_clk in shift mode). Line and branch coverage is above 90%, the
mapper proof passes, the four-state reset check passes, and the benches catch the bars of the
mutant draws (four survivors, listed by the sign-off run). Gate simulation of R4's final netlist
passes every run from every start, equivalence with the synthesized netlist passes, and all 40
scan chains of the final netlist shift clean.

![Clock trees of run R4](doc/images/clock_trees.png)

Clock trees of run R4, each buffer joined to its loads: clk_lane (blue), clk_flit (green),
clk_log (orange) and pclk (magenta). All three link clocks start at the clk_lane pin on the west
edge (white), where the two clock gates sit beside the root mux, and reach their trees over
repeated trunks. pclk enters at the south-west corner and runs to the APB logic at the east. The
trees are R3's, with eight buffers added on test_clk ahead of the pclk mux.

### RTL freeze

The RTL was frozen at commit c2ba91e. The outline is fixed at a die of 215.14 x 278.64 um (core
210.82 x 274.32 um, 1.3:1 with the long side north-south), from 54% utilization of the frozen scan
netlist's 17,186 um2 of cells and 13,951 um2 of macros. The derivation is in the floorplan's Outline
section, and `make check-floorplan` fails on any other die. From there on an RTL change needs a
reason from a report, a review finding or a failing test, given in its commit.

Four RTL changes followed. The reset sequencer flushes the datapath again when it starts in its
stopped state (design review row 28, from gate simulation). The divided clocks come from clock
gates on clk_lane, with the enables decoded from a count that the stop clears to 2 (rows 29 to 39,
from the clock report of R2 and a review of the change). The precode controls cross from clk_log
into an ordinary clk_lane register before the phy_ctl port registers (row 40, from the clock report
of the trial trees).
The error mapper holds one operation register per stage instead of a copy for each lane, which
synthesis had merged into one and the rtl check could not always pair (from that check on R3 and
R4). The netlist already had that structure; no layout has been built from this RTL yet.

### Open items

- Hold: -7.6 ps at FF on four `out_data` to `u_capture_port.first_data` endpoints, where the routed
  ECO's own extraction read +5.0 ps, and -9.5 ps at SS in shift mode on two clk_log to pclk
  synchronizer paths, which the ECO repaired at FF alone. The ECO now keeps a 10 ps margin and
  repairs shift mode at SS and FF together. No run has used that yet.
- One LVS short: the routed ECO split the clock net `clknet_leaf_2_u_capture_port.first_clk` with a
  clock sink buffer, and its detailed route, which leaves the kept nets without guides, ended with
  seven violations around that net, which the routing check also reports. A trial session that took
  the wires off every net in the router's markers and routed them again left one spacing violation
  to a power strap on M6. The ECO now drops the split net's double spacing instead, in no run yet.
- Slew: 15 of the 17 pins over the limit at SS are the BUFx2 drivers of the tied-off `cap_tuser`
  outputs, which repair_design leaves because their nets are constant. The ECO now sizes up every
  buffer that drives an output port over 256 ps. One more is the port buffer of `scan_out[17]`
  (344 ps) and one a logic input (341 ps) that the ECO's repair did not reach.
- The rtl check finds 455 registers and 7 macro inputs of the mapper that differ, all through 14
  merged copies of `u_error_mapper.issue_op` and `modify_op`. Every lane loads the same operation,
  synthesis merges the copies, and behind the clk_log gate the check pairs a merged copy only when
  its search from reset settles it alike in both designs. The same inputs pass with another draw
  (`--seed 1`). The RTL now holds one operation register per stage, which no layout has used yet.
- Clock trees: clk_lane insertion 353.9 ps against 350, clk_flit skew 141.5 ps (max 470.9 against
  a mean of 353.2 ps; the slowest clock-network pin is the input of the ECO's clock sink buffer),
  and the clk_log to clk_lane crossing at -107.3 ps, because the clk_log tree ends about 66 ps after
  clk_lane on average.
- The 16 phy_ctl registers are clocked at about 126 ps at SS, ahead of the other clk_lane sinks,
  for the west output budget, which they meet. The sign-off configuration lists them as
  registers clocked apart for pin timing, and the own clock report gives the clk_lane skew without
  them.
- The size: 140,966 cells against about 50,000. DESKEW_DEPTH is at its smallest accepted value
  (4), and the hold repairs add about 8,000 buffers, most on the capture port's direct register
  to register paths and on scan links.

## Building and testing

You need the tools of an ASAP7 OpenROAD installation on the PATH: yosys with read_slang, openroad,
verilator, iverilog, sby with z3, klayout, python3 with pytest, and the `signoff` command, which is
the project's sign-off. `$FLOW_HOME` must point at OpenROAD-flow-scripts, whose ASAP7 platform
files the flow reads where they lie.

The test command, which CI runs, is:

    make ci THREADS=8

It runs the model's tests, `signoff run --only lock,design,bench,coverage,mutants`, synthesis to global placement
with its own checks, the floorplan check, `signoff run --early` on the placed database, the
four-state reset check and the mapper proof. The stages alone are `make synth`, `scan`,
`floorplan`, `global-place`, `place`, `stitch`, `cts`, `global-route`, `route`, `final`, `gds`
and `views`; each reruns only when the content of its inputs changes, into `build/fec_analyzer/`.
The `global-route` stage repairs slew and setup at SS and then hold at FF in func and in shift
mode, each in a session of its own, and the `eco` stage between `route` and `final` repairs what is
left on the routed and extracted database and routes only the nets that it changed.
`make signoff` rebuilds everything to GDS and the hand-off views (GDS, LEF, Liberty at SS and FF,
netlist, SPEF and the SDC of both modes in `build/fec_analyzer/views/`), then runs the clock,
crossing and cell reports, the scan shift simulation on the final netlist, `signoff run` and the
four-state reset check. `make signoff SIGNOFF_FLAGS=--record` also records the run in
`runs/signoff.csv`. From an empty build folder it takes about seven hours on 8 threads, most of it
in detailed routing (106.5 minutes in run R4), the routed ECO (138 minutes in R4, whose route ran
all 64 passes on violations that it could not clear) and the sign-off run (65 minutes in R4).

## Where things are

| Path | Contents |
|---|---|
| `doc/plan.rst` | The plan: units, datapath, latency, memories, clocks, resets, modes, size |
| `doc/interface.rst` | Ports, lane coding, flit coding, capture stream, records, maps, registers, resets |
| `doc/floorplan.rst` | Outline, macros, channels, pins, power grid, placement |
| `doc/design_review.rst` | Review findings, fixes and the tests that cover them |
| `doc/integration.rst` | The hand-off: views, constraints, clocks, resets, scan, pins and power |
| `rtl/` | SystemVerilog, one module per file; `fec_analyzer.sv` is the top |
| `sim/` | Behavioural models of the three SRAM macros with their LEF pins |
| `tb/` | Top-level testbench and the four-state reset bench |
| `model/` | Python reference model and the vector generator |
| `tests/` | Model tests and the vectors in `tests/cases/` |
| `formal/` | Mapper read-modify-write proof |
| `constraints/` | SDC for func and shift mode, pin order |
| `flow/`, `scripts/`, `Makefile` | The flow and the project's own checks |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `runs/` | Table of runs and their records |

The figures above name their runs. R4's come from the flow of commit 66df7c9 and the whole
sign-off run at that commit, with the own clock, crossing and cell reports, the scan shift
simulation and the four-state reset check on its final layout; the scan shift simulation ran with
the x4 clock gate model of commit 21e14c6. R3's figures, given for comparison, come from the flow
of commit 42b15f9. The function figures (bench, coverage, mutants) come from the RTL and testbench
of commit 66df7c9; the RTL of this commit differs from it only in the error mapper's operation
registers, and its bench, coverage and mutant checks were run on it as well.
