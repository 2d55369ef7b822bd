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

The design is **not signed off**. The RTL, the testbench, the reference model, the constraints for
both modes and the flow through placement, scan stitching, clock trees and global routing are in
place. The placed design meets every clock at SS. After the clock trees (run C2) skew is within
80 ps and hold meets at SS and FF, but insertion delay is over the ceilings and the phy_ctl outputs
miss. Detailed routing has not converged, so there is no GDS and no whole sign-off run yet.

| Target (specification) | Result | Run, commit |
|---|---|---|
| clk_lane 1.0 GHz, setup at SS with 5% OCV and 3% uncertainty | +10.8 ps at placement, ideal clocks | P4, a1fc099 |
| clk_flit 500 MHz, clk_log 250 MHz | +238.6 ps and +248.6 ps at placement | P4, a1fc099 |
| Port budgets (phy 650 ps, capture 900/800 ps, trigger 2.0 ns, APB 5.0 ns) | all met at placement; after the clock trees phy_ctl misses by 279.4 ps at global route: open | P4, a1fc099; C2, b23c333 |
| Hold at SS and FF | +4.9 ps (clk_lane), +1.2 ps (clk_flit) at FF after repair; +4.0 ps worst at SS at global route | C2, b23c333 |
| Skew 80 ps, insertion 350 ps (clk_lane) and 420 ps (divided clocks) | skew 52.6 to 58.2 ps within domains, crossings within 80 ps; insertion 504.9 / 496.2 / 489.8 ps at SS: open | C2, b23c333 |
| SLVT at most 25% of cells | 12.9% | P4, a1fc099 |
| Outline 1.3:1, long side north-south, 54% starting utilization | core 210.8 x 274.3 um at 54.0% of the scan netlist | P4, a1fc099 |
| Signals on M1 to M7, power on M8 and M9 | power grid from the M1 rails to M9; routing not built | P4, a1fc099 |
| Static IR drop at most 3% per rail | not run | |
| Latency at most 11 clk_flit cycles | 8.00 cycles | bench workload |
| One flit per two clk_flit cycles at x8 | 2.00 cycles | bench workload |
| About 50,000 placed instances | 116,460 placed cells: open, see the plan's Size section | P4, a1fc099 |

Function: the twelve testbench runs pass, line and branch coverage is above 90%, the mapper proof
passes, and the four-state reset check passes. The mutant bar is not met: 25 of 30 mutants are
caught in the general draw (26 needed) and 18 of 20 in the control draw (14 needed). The five
survivors of the general draw change only a clock edge, a value that a fixed pipeline delay masks,
or a counter bit above 2^60, so no functional test found reaches them; the item stands in
`signoff/pending` with that reason.

Open items, each written down where it is judged:

- Clock insertion over 350 and 420 ps, and the phy_ctl outputs behind the late clk_lane tree
  (runs C2 and C3).
- Detailed routing, fill, GDS, hand-off views and the whole sign-off run. The stages exist
  (`make signoff` chains them), but detailed routing has not converged.
- Scan chains are stitched (40 chains, `make scan-sim` shifts through every one), but shift-mode
  hold is not repaired yet.
- Static IR drop, which needs the routed design and the workload's power.
- The size: 116,460 placed cells against about 50,000. DESKEW_DEPTH is at its smallest accepted
  value (4).

## Building and testing

You need the tools of an ASAP7 OpenROAD installation on the PATH: yosys with read_slang, openroad,
verilator, iverilog, sby with z3, klayout, python3 with pytest, and the `signoff` command, which is
the project's sign-off. `$FLOW_HOME` must point at OpenROAD-flow-scripts, whose ASAP7 platform
files the flow reads where they lie.

The test command, which CI runs, is:

    make ci THREADS=8

It runs the model's tests, `signoff run --only lock,design,bench,mutants`, synthesis to global placement
with its own checks, the floorplan check, `signoff run --early` on the placed database, the
four-state reset check and the mapper proof. The stages alone are `make synth`, `scan`,
`floorplan`, `global-place` and `place`; each reruns only when the content of its inputs changes,
into `build/fec_analyzer/`.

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

The placement figures above come from run P4 at commit a1fc099, the clock figures from run C2 at
commit b23c333, and the function figures from the commit of this README.
