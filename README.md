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

![Routed layout of run R3](doc/images/routed.png)

Routed layout of run R3: the 18 SRAM macros (outlined), the M8 and M9 power straps (gold), and
the M6 (cyan) and M7 (pink) signal routing over the dim M2 to M5 routing. The replay-log macros
stand in the north and south rows, the map and record macros beside them at the east, and the lane
front-ends along the west edge.

## Status

The design is **not signed off**. The divided clocks are now made by two clock gates on clk_lane
instead of divider flops and root muxes (design review rows 29 to 41), because the old structure
started the divided trees 156 ps after the clk_lane pin, and no tree built on it could meet the
insertion ceilings or the phy_ctl budget (runs C2, C3 and R2). Run R3 rebuilds the full design with
the clock gates and the reset sequencer fix, from synthesis to a detailed route with no violation,
filled, streamed to GDS and with its views written (flow of commit 42b15f9). On R3 the timing and
electrical checks of the sign-off command were run (run r3_timing, with `--only` slack, clocks,
electrical, sdc, constrained and exceptions, of which sdc, constrained and exceptions pass; clocks
was run again as r3_clocks after its offset entry was corrected), gate simulation and the rtl
check (run r3_gatesim), and the own clock, crossing and cell reports. Every
other check of the command (function on the netlists, equivalence, layout, IR drop, DRC, LVS) was
last run on R2 (flow of commit 9289ecd, whole sign-off run full3), and no whole run of R3 has been
made. The open items stand in `signoff/pending` and are listed below.

| Target (specification) | Result | Run |
|---|---|---|
| clk_lane 1.0 GHz, setup at SS with 5% OCV and 3% uncertainty | -5.8 ps at SS on 6 endpoints, from phy_rx_data inputs into the lane front-ends: open (R2: -27.5 ps on 71) | R3, r3_timing |
| clk_flit 500 MHz, clk_log 250 MHz | met at SS on the extracted layout | R3, r3_timing |
| Port budgets (phy 650 ps, capture 900/800 ps, trigger 2.0 ns, APB 5.0 ns) | met at every corner in func mode, phy_ctl included (R2: -284.2 ps); the func-mode scan output budget misses by 45.8 ps at scan_out[11]: open | R3, r3_timing |
| Hold at SS and FF | func mode -49.1 ps at FF on 2,110 endpoints, -13.6 ps at SS on 8, mostly scan inputs; shift mode -150.8 ps at FF, from pclk into clk_log: open | R3, r3_timing |
| Skew 80 ps within each domain | 88.0 / 94.5 / 76.5 ps (clk_lane, clk_flit, clk_log) at SS, the 16 phy_ctl registers reported apart: clk_lane and clk_flit open | R3, `make clock-report` |
| Skew 80 ps between clk_lane and divided-clock sinks at crossings | lane to flit -6.7 to 76.9 ps, lane to log -35.5 to 47.5 ps, flit to log -35.1 to 55.7 ps, log to lane -100.9 to 20.8 ps at SS: log to lane open | R3, `make clock-report` |
| Insertion 350 ps (clk_lane), 420 ps (divided clocks) | 372.0 / 424.6 / 403.4 ps at SS: clk_lane and clk_flit open (R2: 559.5 / 532.4 / 504.6) | R3, `make clock-report` |
| Clock-pin slew (sign-off, 60 ps at TT) | 2 pins over at TT, worst 119.0 ps on one clk_log register at the west edge: open (R2: 8 pins, 200.3 ps); port registers meet the arrival rule | R3, r3_clocks |
| Slew 320 ps (Liberty and SDC) | 919 pins over at SS (worst 785 ps at a scan input), 126 at TT, 71 at FF; capacitance met: slew open | R3, r3_timing |
| SLVT at most 25% of cells | 11.3% of 132,022 cells in the final layout | R3, `make cell-report` |
| Outline 1.3:1, long side north-south, 54% starting utilization | frozen: die 215.14 x 278.64 um, core 210.82 x 274.32 um | P4, R3 |
| Signals on M1 to M7, power on M8 and M9 | routed on M2 to M7 with no router violation, power grid from the M1 rails to M9 | R3 |
| Static IR drop at most 3% per rail | VDD 2.59% (18.1 mV), VSS 1.37% (9.6 mV), fed at 35 and 36 bump sites | R2, full3 |
| Latency at most 11 clk_flit cycles | 8.50 cycles | bench workload |
| One flit per two clk_flit cycles at x8 | 2.00 cycles | bench workload |
| About 50,000 placed instances | 132,022 cells in the final layout, without fill and taps: open, see the plan's Size section | R3 |

Function: the twelve testbench runs pass on the RTL of this commit, including the checks of the
divided-clock waveforms (one clk_lane high phase, rises 2 and 4 clk_lane cycles apart, stop and
restart across every reset, test_clk in shift mode). Line and branch coverage is above 90%, the
mapper proof passes, the four-state reset check passes, and the benches catch the bars of the
mutant draws (four survivors, listed by the sign-off run). Gate simulation of R3's final netlist
passes every run from every start (run r3_gatesim), where R2's had failed from one random start on
the reset fault that the RTL now fixes.

![Clock trees of run R3](doc/images/clock_trees.png)

Clock trees of run R3, each buffer joined to its loads: clk_lane (blue), clk_flit (green),
clk_log (orange) and pclk (magenta). All three link clocks start at the clk_lane pin on the west
edge (white), where the two clock gates sit beside the root mux, and reach their trees over
repeated trunks. pclk enters at the south-west corner and runs to the APB logic at the east.

### RTL freeze

The RTL was frozen at commit c2ba91e. The outline is fixed at a die of 215.14 x 278.64 um (core
210.82 x 274.32 um, 1.3:1 with the long side north-south), from 54% utilization of the frozen scan
netlist's 17,186 um2 of cells and 13,951 um2 of macros. The derivation is in the floorplan's Outline
section, and `make check-floorplan` fails on any other die. From there on an RTL change needs a
reason from a report, a review finding or a failing test, given in its commit.

Three RTL changes followed. The reset sequencer flushes the datapath again when it starts in its
stopped state (design review row 28, from gate simulation). The divided clocks come from clock
gates on clk_lane, with the enables decoded from a count that the stop clears to 2 (rows 29 to 39,
from the clock report of R2 and a review of the change). The precode controls cross from clk_log
into an ordinary clk_lane register before the phy_ctl port registers (row 40, from the clock report
of the trial trees).

### Open items

- No whole sign-off run of R3 yet: equivalence, layout checks, IR drop, DRC and LVS were last run
  on R2.
- The rtl check on R3 (run r3_gatesim) finds 455 registers and 7 macro inputs of the mapper whose
  next states differ from the RTL, all through 14 bits of `u_error_mapper.issue_op` that have no
  partner in the netlist after synthesis of the new RTL. Its random runs, which failed on R2, pass.
- Hold (func -49.1 ps and shift -150.8 ps at FF on R3): the hold repair on the global routes is
  written but not in the chain, because the incremental global router ends with a heap underflow
  (GRT-0183) after the hold buffers go in, and R3 is routed with the hold repair of the tree stage
  on placement estimates. In shift mode pclk keeps its own root mux and short tree.
- The routed-database ECO (`make eco`) is not in the chain: in run R2 its detailed route rerouted
  every net, because the extraction in the same session rewrote every routed wire. A fix that
  extracts in a session of its own is being tried.
- Clock trees on R3's extracted layout: clk_lane insertion 372.0 ps and clk_flit 424.6 ps, skews of
  88.0 and 94.5 ps, and the log to lane crossing at -100.9 ps. The tails grew more than the means
  after extraction.
- The 16 phy_ctl registers are clocked at about 126 ps at SS, ahead of the other clk_lane sinks,
  for the west output budget, which they now meet. The sign-off configuration lists them as
  registers clocked apart for pin timing, and the own clock report gives the clk_lane skew without
  them.
- Slew: 919 pins over 320 ps at SS on R3, on long scan links and repair cells.
- The size: 132,022 cells against about 50,000. DESKEW_DEPTH is at its smallest accepted value
  (4), and the tree stage adds about 14,000 hold buffers.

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
`runs/signoff.csv`. It takes about four hours on 8 threads, most of it in detailed routing
(113 minutes in run R1, 126 in R2) and the sign-off run (about 75 minutes).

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

The figures above name their runs. R3's come from the flow of commit 42b15f9 and the sign-off
configuration of this commit (run r3_timing); R2's from the flow of commit 9289ecd and its whole
sign-off run full3 at that commit. The function figures (bench,
coverage, mutants) come from the RTL and testbench of this commit.
