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

The design is **not signed off**. The full design is rebuilt from synthesis, routed on M2 to M7
with no router violation, filled and streamed to GDS (run R2, flow of commit 9289ecd), and the
hand-off views are written. The whole sign-off run on it (run full3, both modes, SS, TT and FF)
passes lock, design, bench, coverage, mutants, size, equiv, structure, crossings, placement,
macros, grid, routing, lvs, drc, corners, parasitics, power, IR drop, constrained, exceptions and
goals, and is recorded in `runs/signoff.csv`. It failed sdc because the configuration gave the
scan outputs no func-mode port entry; the entry has been added since, and no run has read it yet.
Its other failures are the open items below. The clock insertion
delays are over their ceilings and the phy_ctl outputs miss their budget, both because of the late
trees. Hold, slew and clock-pin slew wait for the routed-database ECO, whose repairs work but whose
detailed routing does not yet keep the unchanged nets. The RTL after this layout fixes a reset
fault that gate simulation found from random start states, so the layout does not contain it.
The open items stand in `signoff/pending` and are listed below.

| Target (specification) | Result | Run |
|---|---|---|
| clk_lane 1.0 GHz, setup at SS with 5% OCV and 3% uncertainty | -27.5 ps at SS on 71 clk_lane endpoints, mostly from the admitted-lanes register into the regather: open | R2, full3 |
| clk_flit 500 MHz, clk_log 250 MHz | met at SS on the extracted layout | R2, full3 |
| Port budgets (phy 650 ps, capture 900/800 ps, trigger 2.0 ns, APB 5.0 ns) | phy_ctl misses by 284.2 ps at SS: open; the other ports meet in func mode. In shift mode 22 APB outputs miss hold by up to 17.4 ps at FF: open | R2, full3 |
| Hold at SS and FF | func mode: -28.4 ps at FF on 2,077 endpoints, -7.7 ps at SS; shift mode: -113.9 ps at FF: open. The ECO sessions reached +5.0 ps before their routing was stopped | R2, full3 |
| Skew 80 ps within each domain | 75.8 / 64.7 / 82.0 ps (clk_lane, clk_flit, clk_log) at SS: clk_log open | R2, `make clock-report` |
| Skew 80 ps between clk_lane and divided-clock sinks at crossings | clk_lane to clk_flit -34.2 to 3.6 ps, clk_lane to clk_log -133.6 to -60.8 ps at SS: open (R1: -65.3 to +50.3 ps) | R2, `make clock-report` |
| Insertion 350 ps (clk_lane), 420 ps (divided clocks) | 559.5 / 532.4 / 504.6 ps at SS: open | R2, `make clock-report` |
| Clock-pin slew (sign-off, 60 ps at TT) | 8 sink pins over at TT, 200.3 ps worst: open (the ECO sessions buffer them) | R2, full3 |
| Slew 320 ps (Liberty and SDC) | 1,432 pins over at SS (worst 748 ps at a scan input), and one output at 46.45 fF against its 46.08 fF limit: open | R2, full3 |
| SLVT at most 25% of cells | 12.4% of 130,364 cells in the final layout (`make cell-report`) | R2 |
| Outline 1.3:1, long side north-south, 54% starting utilization | frozen: die 215.14 x 278.64 um, core 210.82 x 274.32 um | P4, R2 |
| Signals on M1 to M7, power on M8 and M9 | routed on M2 to M7, power grid from the M1 rails to M9 | R2 |
| Static IR drop at most 3% per rail | VDD 2.59% (18.1 mV), VSS 1.37% (9.6 mV), fed at 35 and 36 bump sites | R2, full3 |
| Latency at most 11 clk_flit cycles | 8.00 cycles | bench workload |
| One flit per two clk_flit cycles at x8 | 2.00 cycles | bench workload |
| About 50,000 placed instances | 130,364 cells in the final layout, without fill and taps: open, see the plan's Size section | R2 |

Function: the twelve testbench runs pass on the RTL, line and branch coverage is above 98%, the
mapper proof passes, the four-state reset check passes, and the scan shift simulation passes all
40 chains of the final netlist. The benches catch 26 of 30 mutants in the general draw and 19 of
20 in the control draw. Of the four survivors, one needs a map counter at or above 2^60, and three
change an internal value or a clock edge whose effect the design masks before any port (an issue
bit flipped twice, a buffer slot loaded half a cycle early but never read then, a synchronizer
stage within the crossing's own one-cycle uncertainty). Gate simulation passes every run on the
synthesized netlist and fails on the final netlist from one random start, on the reset fault that
the RTL now fixes.

### RTL freeze

The RTL was frozen at commit c2ba91e. The outline is fixed at a die of 215.14 x 278.64 um (core
210.82 x 274.32 um, 1.3:1 with the long side north-south), from 54% utilization of the frozen scan
netlist's 17,186 um2 of cells and 13,951 um2 of macros. The derivation is in the floorplan's Outline
section, and `make check-floorplan` fails on any other die. From there on an RTL change needs a
reason from a report, a review finding or a failing test, given in its commit.

One RTL change followed, for a failing test: the reset sequencer in `clock_reset` flushes the
datapath again when it starts in its stopped state (design review row 28). Gate simulation of the
final netlist failed from random start states with `trg_rec_valid` high at 12.0 ns, and the RTL
bench failed the same way from 21 of 100 random starts; with the fix all 100 pass. Run R2 was
built before this change.

### Open items

- Clock insertion over 350 and 420 ps at SS, and the phy_ctl outputs behind the late clk_lane tree
  (runs C2, C3, R1 and R2). The divided trees start about 156 ps after the clk_lane pin, and the
  clk_lane tree is delayed to meet them at the crossings. Meeting both ceilings and the crossing
  skew needs a divider that starts the divided trees as early as the clk_lane tree. In R2 the
  clk_log tree also came out 40 ps earlier against clk_lane than in R1, which puts its skew at
  82.0 ps and the clk_lane to clk_log crossings at up to 133.6 ps, with a 0.1 ps hold miss at FF on
  one clk_flit to clk_log crossing (own crossing report).
- The routed-database ECO (`make eco`): its sessions clear the slew, setup (all but phy_ctl),
  clock-pin slew and hold misses in both modes up to global routing, but its detailed route
  reroutes every net over the kept wires and was stopped. Until that works, hold at FF in func
  mode, hold in shift mode, slew and clock-pin slew stay open as listed above.
- The rtl check proves every register's next state equal to the RTL, but its random runs find
  `u_error_mapper.issue_address` different in their first cycle, which is not traced yet.
- The reset fault found by gate simulation is fixed in the RTL but not yet in a layout.
- The clock-tree trunk from the west edge to the root has a 243 ps slew at SS (no limit is set in
  the SDC, so the own report only shows it), and shift mode has about 280 ps of skew on test_clk.
- No picture of the routed layout is committed yet: `make routed-picture` renders the filled
  layout washed out at this scale, so the picture above is of the placement.
- The size: 130,364 cells against about 50,000. DESKEW_DEPTH is at its smallest accepted value (4).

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
`make eco` runs the routed-database ECO on its own; it is not yet part of the chain to GDS.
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

The layout, timing, clock and IR figures above come from run R2, built by the flow of commit
9289ecd, and its whole sign-off run full3 at that commit. The function figures (bench, coverage,
mutants) come from the commit of this README, whose RTL adds the reset sequencer fix to R2's.
