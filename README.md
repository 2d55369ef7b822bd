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

![Routed layout of run R15](doc/images/routed.png)

Routed layout of run R15 (RTL of commit bb4b83c, flow of commit 4477c7c, drawn before the skew
stage added its 15 clock buffers; `make routed-picture`): the 18 SRAM macros (outlined), the M8 and
M9 power straps (gold), and the M6 (cyan) and M7 (pink) signal routing over the dim M2 to M5
routing. The replay-log macros stand in the north and south rows, the map and record macros
beside them at the east, and the lane front-ends along the west edge.

## Status

**This commit's RTL is not signed off.** No layout of it has reached the final stage, no sign-off
run has judged it, and no hand-off views of it exist. Three runs laid it out:

- R16 (`runs/r16_layout.rst`, 12 threads) reached global route and stopped in the detailed route
  when its working session ended; its build folder was lost with the session. The rtl check, run
  alone on its synthesized netlist, passes.
- R17 (`runs/r17_layout.rst`, 14 threads, from an empty build folder) was routed in detail with no
  violation and repaired on the routed extraction, and stopped in the ECO route: the route of the
  10,939 nets that the ECO changed stopped on DRT-1231 (a pin without access point) at each of its
  five attempts, each time on another pin of the capture port, and the stage failed after
  134.5 minutes.
- R18 (`runs/r18_tree_width.rst`) ran the tree stage of this commit, which keeps the lane
  regather's width register on the clk_lane tree, the global route and the detailed route on
  R17's placement, and stopped there without an ECO. Its routed extraction meets func setup at SS
  (+5.5 ps; R17 read -91.0 ps before its ECO) and func hold at SS and FF (+28.0 and +1.4 ps);
  shift mode was not timed.

The flow at this commit holds three changes that no layout has been through in full: the ECO's
route routes every signal net again from the ECO's global route after one DRT-1231 stop (R17's
five stops), the tree stage keeps a status-named register that lies among the other clk_lane
registers on the tree (R17's width register, R18 to the detailed route), and the ECO's repair stage
buffers the crossing-skew sinks before the route, so that the skew stage's own route is needed
only for what is left.

**The last layout signed off is that of commit c399d3e's RTL**: run R10 gave SIGNOFF PASS
(`runs/r10_eco_slew.rst`, figures in `runs/signoff.csv`), and run R11 rebuilt it byte for byte
from an empty build folder and passed again (`runs/r11_clean_rebuild.rst`). That RTL has every
fault that design review rows 44 to 57 describe, among them x8 data decoded as x4 after the first
alignment, a descrambler that does not run the Base Specification's Galois register, and flits
lost at widenings and narrowings of the link. The table gives R10's figures; they are not figures
of this commit's RTL.

This commit's RTL mends those faults: rows 44 to 50 (first alignment, descrambler, an ordered set
inside a flit, a stop of every lane at a flit boundary, the fill of x2 and x4 links, widenings at
the least ordered-set spacing, a given-up first half in a full replay log), rows 53 to 55 (lanes
that return after every lane stopped, early lanes after a narrowing, with each deskew FIFO holding
2 x DESKEW_DEPTH - 2 words, an alignment error beside a full FIFO counted twice), row 56 (registers
that synthesis merges, now held as one register in the RTL) and row 57 (a pending lane is held out
for DESKEW_DEPTH + F - 2 cycles, F the least fill of the admitted lanes). The flow writes Liberty
arcs on every port that the func constraints time (row 51).

Function of this commit's RTL:

- The sign-off command's bench, coverage and mutant checks (`--only bench,coverage,mutants`, at
  commit 01c229a, whose RTL and bench this commit holds) pass: the bench's 17 items, line and
  branch coverage 98.2% and 98.0%, mutants caught 28 of 30 and 19 of 20, one flit per 2.00
  clk_flit cycles at x8, latency 8.5 cycles. The three survivors (bit 28 of MAP_DATA_HI,
  `access_lane` and `bundle_toggle`) are run M1's; `make formal` proves that two of them change
  no output and checks the MAP_DATA_HI read for any counter value. The lock and design checks
  passed at commit e97b048, whose RTL this commit holds.
- The rtl check, alone, on R16's synthesized netlist: PASS, 7 of 7 items (161 of 66,523 compare
  points rest on random cycles). On a final netlist of this RTL it has not run.
- `make formal` passes: the mapper proof and its cover, the survivor proofs, and the rejection of
  the broken copies.

| Target (specification) | R10 and R11, commit c399d3e: signed off (not this commit's RTL) |
|---|---|
| clk_lane 1.0 GHz, setup at SS with 5% OCV and 3% uncertainty | met: +8.8 ps at SS (`u_lane_regather` FIFO head), +137.1 ps at TT, +175.5 ps at FF |
| clk_flit 500 MHz, clk_log 250 MHz | met |
| Port budgets (phy 650 ps, capture 900/800 ps, trigger 2.0 ns, APB 5.0 ns) | met at every corner in both modes; worst phy_ctl_precode[5] +13.7 ps at SS |
| Hold at SS and FF | met in both modes: +2.0 ps at FF (replay-log macro 5 wd_in[124], behind the SRAM's 50 ps hold), +28.1 ps at SS |
| Skew 80 ps within each domain (own clock report) | 61.5 / 75.0 / 71.5 ps (clk_lane, clk_flit, clk_log) at SS; clk_log 65.3 at FF |
| Skew 80 ps between clk_lane and divided-clock sinks at crossings | every crossing within -67.7 to 74.9 ps at SS, and each meets setup and hold at SS and FF |
| Insertion 350 ps (clk_lane), 420 ps (divided clocks) | 328.5 / 391.5 / 387.1 ps at SS |
| Clock-pin slew (sign-off, 60 ps at TT) | met: worst 41.4 ps at TT; port registers within the arrival rule (clk_lane 19.0 ps of 50) |
| Slew 320 ps (Liberty and SDC) | met at SS, TT and FF in both modes: worst 305.1 ps at SS (`_120128_/A`); capacitance worst 19.3 of 23.0 fF |
| SLVT at most 25% of cells | 13.6% of 139,225 cells |
| Outline 1.3:1, long side north-south, 54% starting utilization | frozen: die 215.14 x 278.64 um, core 210.82 x 274.32 um; 59.5% final utilization |
| Signals on M1 to M7, power on M8 and M9 | routed on M2 to M7 (1.389 m of wire); no router violation, no short, no open of 141,347 nets; no DRC marker (the deck ran on 124 of 616 windows); LVS passes |
| Static IR drop at most 3% per rail | VDD 2.64% (18.5 mV), VSS 1.38% (9.7 mV), fed at 35 VDD and 36 VSS bump sites |
| Latency at most 11 clk_flit cycles | 8.5 or 9.0 cycles launch to launch, by the phase of clk_flit against the flit; the bench's figure is 8.50 |
| One flit per two clk_flit cycles at x8 | 2.00 cycles |
| Power (sustained x8 workload activity) | 147.0 mW at TT with the activity of the bench's sustained x8 workload |
| About 50,000 placed instances | 139,225 cells in the final layout, without fill and taps; the size check passes (102,690 logic cells, buffers and ties aside, against 150,000) |

Open:

- This commit's RTL has no finished layout, no sign-off run and no hand-off views (above).
- The size: R16's scan netlist has 114,425 cells and R15's final layout of the earlier RTL had
  137,123 placed cells, against the specification's about 50,000 placed instances. The plan's Size
  section gives the parts; the size check of the sign-off command, which allows 150,000 logic
  cells, passes.
- The first alignment after reset or CTRL.RELOCK is at the second ordered set, so the flits between
  the first two ordered sets of a link are not delivered (design review row 44).
- The interface specification counts the least ordered-set spacing (DESKEW_DEPTH + 6 cycles) "on
  any lanes", and does not say whether a returning lane's own ordered set and the link's next one
  are counted at the ports, where the lanes' skew lies between them, or as sent. The bench's
  widening cases at the least spacing count it as sent, before each lane's lag.
- The bench's notes for the widening cases at the least spacing print padded with spaces (its
  strings are built by conditional expressions of unequal length); the checks are not affected.
- The ECO's route stops on DRT-1231 (a pin without access point) on pins beside the ECO's changes:
  twice in R8, R9 and R11, three times in R15 (199.2 minutes for the stage) and five times in R17,
  each time on a new pin. The router's own pin access on the ECO's database gives every such pin an
  access point (a probe on R9's database); the cause is not found. The route now falls back to
  routing every signal net again after one stop. A probe of that fallback on R17's ECO routed it
  in 59 minutes with no violation, but its extraction read -15.4 ps of clk_lane setup at SS
  (`launch_half[1011]/D`; its start point was not read) and -15.2 ps of hold at FF at
  `u_capture_port.first_data[501]/SI`, behind an early-sink clock buffer of the ECO.
- The ECO's setup session delays early divided-clock sinks with new clock buffers, whose nets the
  later hold sessions judge by placement estimates until they are routed; on R17 the routed wire
  of one such net left a scan link into a delayed register at -15.2 ps of hold at FF (probe
  above). No session repairs hold after the ECO route.
- The ECO's hold sessions added about 2,900 cells on R17's routed extraction (R15: about 270),
  2,710 of the 2,921 new cells in the east part of the die, where the capture port lies and where
  the global-route estimates had shown the hold met with 10 ps of margin; the difference is not
  traced.
- The tree stage names the status registers that go to the east-edge branch; the width register
  of the lane regather takes a status name in the netlist, which is why R17 clocked it late. The
  rule now goes by place as well as by name; R18 took it to the detailed route only.
- The ECO's later sessions read no wire on a net that an earlier session unwired (`_062920_` read
  0 fF after R8's setup session): safe for hold, optimistic for setup and slew. The slew stage
  reads every routed wire after the ECO, but setup and hold are not repaired again there.
- The sign-off command's DRC runs its deck on a sample of windows (124 of 616 in R10 and R15).

Release 1.0 is commit 49aef4d, tagged v1.0 on the branch release/1.0; its release run R6 gave
SIGNOFF OPEN, and its release note (`doc/release_1.0.rst`) lists what it delivered and what was
open. Runs R7 to R11 after it closed every item that the sign-off command or the own checks
judged; R12 to R15 laid out RTL repairs that have since been superseded. `runs/README.rst` lists
every run with its record.

![Clock trees of run R15](doc/images/clock_trees.png)

Clock trees of run R15 (RTL of commit bb4b83c, before the mends of design review rows 56 and 57, flow of commit 4477c7c, drawn before the skew
stage's 15 buffers; `make clock-picture`), each buffer joined to its loads: clk_lane (blue),
clk_flit (green), clk_log (orange) and pclk (magenta). The link clocks start at the clk_lane pin
on the west edge, where the two clock gates sit beside the root mux. clk_lane covers the lane
front-ends and FIFOs in the west third, clk_flit the middle and the capture port along the east
edge, and clk_log the register bank, maps and record queue beside the east macros; pclk enters at
the south-west corner.

### RTL freeze

The RTL was frozen at commit c2ba91e. The outline is fixed at a die of 215.14 x 278.64 um (core
210.82 x 274.32 um, 1.3:1 with the long side north-south), from 54% utilization of the frozen scan
netlist's 17,186 um2 of cells and 13,951 um2 of macros. The derivation is in the floorplan's Outline
section, and `make check-floorplan` fails on any other die. From there on an RTL change needs a
reason from a report, a review finding or a failing test, given in its commit.

The RTL changes since, each with its reason, are design review rows 28 to 57.

## Building and testing

You need the tools of an ASAP7 OpenROAD installation on the PATH: yosys with read_slang, openroad,
verilator, iverilog, sby with z3, klayout, python3 with pytest, and the `signoff` command, which is
the project's sign-off. `$FLOW_HOME` must point at OpenROAD-flow-scripts, whose ASAP7 platform
files the flow reads where they lie.

The test command, which CI runs, is:

    make ci THREADS=8

It runs the model's tests, `signoff run --only lock,design,bench,coverage,mutants`, synthesis to global placement
with its own checks, the floorplan check, `signoff run --early` on the placed database, the
four-state reset check, and the mapper proof and the survivor proofs (`make formal`).
The stages alone are `make synth`, `scan`,
`floorplan`, `global-place`, `place`, `stitch`, `cts`, `global-route`, `route`, `eco-repair`,
`eco-route` (`make eco` runs both), `eco-slew`, `eco-skew`, `final`, `gds` and `views`; each reruns only when the content of its inputs changes, into `build/fec_analyzer/`.
The `global-route` stage repairs slew and setup at SS, buffers clock sinks that are slow on the
global routes, and then repairs hold at FF in func mode and at SS and at FF in shift mode, each in
a session of its own. The ECO between `route` and `final` (`eco-repair`, then `eco-route`) repairs what is left on the
routed and extracted database in the same way, one corner a session (its setup session first
puts a buffer beside any clk_flit or clk_log register that routing left more than 75 ps before
its domain's latest sink, and buffers loads still over 288 ps after its slew repair; its last
sessions give the early sink of each crossing pair more than 72 ps apart on the routed clock wires
a buffer and repair hold at FF after them), and routes only the nets that it changed; if that route leaves violations, one more session takes the wires off the nets
that the router's report names, gives them back their global-route guides and routes them from
the start, and its database is kept only if it has fewer violations. The `eco-slew` stage then
extracts the routed ECO, buffers the loads over 288 ps at SS, routes only their nets in the same
way (in `build/fec_analyzer/eco_slew/`), and reports the loads still over 288 ps on the routed
result. The `eco-skew` stage then times every crossing pair among clk_lane, clk_flit and clk_log
on the routed extraction at SS, gives the early sink of each pair still over 72 ps a buffer, repairs
hold at FF in a session of its own, routes the changed nets in the same way (in
`build/fec_analyzer/eco_skew/`), and fails if a pair is left over 80 ps. `make signoff` rebuilds everything to GDS and the hand-off views (GDS, LEF,
Liberty at SS and FF, netlist, SPEF and the SDC of both modes in `build/fec_analyzer/views/`; the
views stage fails when a port that the func constraints time has no Liberty arc), then runs
`signoff run` with the clock, crossing and cell reports and the scan shift simulation on
the final netlist beside it, and last the four-state reset check. `make signoff
SIGNOFF_FLAGS=--record` also records the run in `runs/signoff.csv`. From an empty build folder
on 14 threads, synthesis to the end of the detailed route took 136 minutes and the ECO's repair
sessions 17 (R17). The ECO route that R17 ran, which retried pin by pin, failed after 134.5
minutes; the route of every signal net that replaces its retries is about as long as the route
stage (57.8 minutes in R17). The slew stage took 50 to 93 minutes and the skew stage 52 when
they routed (R10, R15), the final stages and views about 8, and the sign-off run with the own
checks beside it about 60 (R10, R11, R15). Each stage keeps its outputs and is skipped when its
inputs are unchanged, so a rebuild that stops can be resumed.

## Where things are

| Path | Contents |
|---|---|
| `doc/plan.rst` | The plan: units, datapath, latency, memories, clocks, resets, modes, size |
| `doc/interface.rst` | Ports, lane coding, flit coding, capture stream, records, maps, registers, resets |
| `doc/floorplan.rst` | Outline, macros, channels, pins, power grid, placement |
| `doc/design_review.rst` | Review findings, fixes and the tests that cover them |
| `doc/integration.rst` | The hand-off: views, constraints, clocks, resets, scan, pins and power; how to read the Liberty views' clk_lane arcs |
| `doc/release_1.0.rst` | Release note of 1.0: what is delivered, how to rebuild it, its figures and open items |
| `rtl/` | SystemVerilog, one module per file; `fec_analyzer.sv` is the top |
| `sim/` | Behavioural models of the three SRAM macros with their LEF pins |
| `tb/` | Top-level testbench and the four-state reset bench |
| `model/` | Python reference model and the vector generator |
| `tests/` | Model tests and the vectors in `tests/cases/` |
| `formal/` | Mapper read-modify-write proof; proofs for the mutant survivors |
| `constraints/` | SDC for func and shift mode, pin order |
| `flow/`, `scripts/`, `Makefile` | The flow and the project's own checks |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `runs/` | Table of runs and their records |

The figures above name their runs. R10's come from its sign-off run at commit c399d3e, recorded
in `runs/signoff.csv`, with the own checks beside it on its final layout; R11 repeated them from an
empty build folder. R16's come from its stage reports at commit e97b048 and from the rtl check run
alone on its synthesized netlist; R17's from its stage reports (flow of commit 79362df) and R18's from its tree, global-route and route stages (the tree stage of
commit 4050b01) and the timing probe of its routed database. The function figures of this commit's RTL come from the sign-off
command's bench, coverage and mutant checks at commit 01c229a. The pictures
come from R15's final layout before its skew stage (RTL of commit bb4b83c, flow of commit
4477c7c).
