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

![Placed flops by unit (run P4)](doc/images/unit_map.png)

The picture shows the flops of run P4 coloured by unit: lane front-ends and regather (blues) at
the west edge, the crossing bank and syndromes (green), the corrector (light green) and the CRC
(yellow, its tree is the grey mass in the middle), the capture port (orange) toward the east
edge, the maps and records (red) beside their macros, and the replay-log macros in the north and
south rows. Grey cells are logic.

## Status

The design is **not signed off**. The RTL is frozen (see below). The full design is routed on M2 to
M7 with no router violation, filled and streamed to GDS (run R1), and the hand-off views are
written. Skew and the divided-clock crossings are within 80 ps at every corner, but the clock
insertion delays are over their ceilings and the phy_ctl outputs miss their budget, both because
of the late trees. The open items stand in `signoff/pending` and are listed below.

| Target (specification) | Result | Run, commit |
|---|---|---|
| clk_lane 1.0 GHz, setup at SS with 5% OCV and 3% uncertainty | -18.2 ps at SS on 45 phy_rx input paths, read while seven clk_lane delay nets lacked parasitics: open | R1, sign-off run full1 |
| clk_flit 500 MHz, clk_log 250 MHz | met at SS on the extracted layout | R1, sign-off run full1 |
| Port budgets (phy 650 ps, capture 900/800 ps, trigger 2.0 ns, APB 5.0 ns) | phy_ctl misses by 265.4 ps at SS: open; the other ports meet | R1, sign-off run full1 |
| Hold at SS and FF | func mode: -2.2 ps at SS, -26.4 ps at FF on scan inputs of the capture port; shift mode: -119.0 ps at SS: open | R1, sign-off run full1 |
| Skew 80 ps within each domain | 49.5 / 58.0 / 69.8 ps (clk_lane, clk_flit, clk_log) at SS, extracted | R1, 1d7052a |
| Skew 80 ps between clk_lane and divided-clock sinks at crossings | -65.3 to +50.3 ps at SS, -51.5 to +47.6 ps at FF | R1, 1d7052a |
| Insertion 350 ps (clk_lane), 420 ps (divided clocks) | 504.7 / 509.5 / 504.6 ps at SS: open | R1, 1d7052a |
| SLVT at most 25% of cells | 13.1% of 130,562 cells in the final layout (`make cell-report`) | R1, a744539 |
| Outline 1.3:1, long side north-south, 54% starting utilization | frozen: die 215.14 x 278.64 um, core 210.82 x 274.32 um | P4, a1fc099 |
| Signals on M1 to M7, power on M8 and M9 | routed on M2 to M7, power grid from the M1 rails to M9 | R1, 1d7052a |
| Static IR drop at most 3% per rail | not measured yet: open | |
| Latency at most 11 clk_flit cycles | 8.00 cycles | bench workload |
| One flit per two clk_flit cycles at x8 | 2.00 cycles | bench workload |
| About 50,000 placed instances | 116,460 placed cells: open, see the plan's Size section | P4, a1fc099 |

Function: the twelve testbench runs pass, line and branch coverage is above 98%, the mapper proof
passes, and the four-state reset check passes. The benches catch 26 of 30 mutants in the general
draw and 19 of 20 in the control draw. Of the four survivors, one needs a map counter at or above
2^60, and three change an internal value or a clock edge whose effect the design masks before any
port (an issue bit flipped twice, a buffer slot loaded half a cycle early but never read then, a
synchronizer stage within the crossing's own one-cycle uncertainty).

### RTL freeze

The RTL is frozen at this commit. The outline is fixed at a die of 215.14 x 278.64 um (core
210.82 x 274.32 um, 1.3:1 with the long side north-south), from 54% utilization of the frozen scan
netlist's 17,186 um2 of cells and 13,951 um2 of macros. The derivation is in the floorplan's Outline
section, and `make check-floorplan` fails on any other die. From here on an RTL change needs a
reason from a report, a review finding or a failing test, given in its commit.

### Open items

- Clock insertion over 350 and 420 ps at SS, and the phy_ctl outputs behind the late clk_lane tree
  (runs C2, C3 and R1). The divided trees start about 156 ps after the clk_lane pin, and the
  clk_lane tree is delayed to meet them at the crossings. Meeting both ceilings and the crossing
  skew needs a divider that starts the divided trees as early as the clk_lane tree.
- The clock-tree trunk from the west edge to the root has a 270 ps slew at SS (no limit is set in
  the SDC, so the own report only shows it), and shift mode has 280 ps of skew on test_clk.
- Hold: a hold ECO on the routed database for the scan inputs of the capture port (func mode), and
  hold repair in shift mode.
- Slew: 1,248 pins over the 320 ps limit at SS, since no slew repair has run after routing.
- The rtl check finds 119 registers that differ from the RTL, apparently where synthesis re-encoded
  the register bank's state machine, and gate simulation of the final netlist fails from random
  start states. Neither is diagnosed yet.
- The whole sign-off run on the fixed final stage (inside `make signoff`) had not finished its
  layout, power and IR checks when these figures were taken, so IR drop is not measured and
  `runs/signoff.csv` is not recorded. `runs/r1_first_route.rst` lists what the first run found and
  what was fixed.
- The size: 116,460 placed cells against about 50,000. DESKEW_DEPTH is at its smallest accepted
  value (4).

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
`make signoff` rebuilds everything to GDS and the hand-off views (GDS, LEF, Liberty at SS and FF,
netlist, SPEF and the SDC of both modes in `build/fec_analyzer/views/`), then runs the clock,
crossing and cell reports, the scan shift simulation on the final netlist, `signoff run` and the
four-state reset check. It takes about three hours on 8 threads, most of it in detailed routing
(113 minutes in run R1) and the sign-off run.

## Where things are

| Path | Contents |
|---|---|
| `doc/plan.rst` | The plan: units, datapath, latency, memories, clocks, resets, modes, size |
| `doc/interface.rst` | Ports, lane coding, flit coding, capture stream, records, maps, registers, resets |
| `doc/floorplan.rst` | Outline, macros, channels, pins, power grid, placement |
| `doc/design_review.rst` | Review findings, fixes and the tests that cover them |
| `doc/integration.rst` | What the chip must provide |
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

The placement figures above come from run P4 at commit a1fc099, the clock-tree and routing figures
from run R1 (flow of commit 1d7052a), and the function figures from the commit of this README.
