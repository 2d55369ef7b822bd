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

**This commit's RTL is not signed off.** Its layout, run R15 (`runs/r15_layout.rst`), reached
sign-off twice. The second run (flow of commit d26f06b) passed 26 checks of the sign-off command
and every own check (the clock, crossing and cell reports, the scan shift simulation of the final
netlist and the four-state reset check), and gave SIGNOFF FAIL on three:

- rtl: synthesis keeps one flop for each pair of RTL registers with the same input, clock and
  reset, and the check paired neither copy of three such groups (design review row 56). Holding
  the first two groups as one register in the RTL made the check pass them against the same
  netlist in a probe; the third group (twin bits of the event bundle and the record queue's
  summary return, which the check paired in R10) failed still. This needs an RTL change and a new
  layout, or a finding that the check cannot pair such twins; neither is done.
- slack: hold -1.5 ps at FF in both modes, on the scan link from `launch_half[228]` into
  `launch_half[226]`, whose clock the new skew stage had delayed. The stage now repairs hold at
  FF after buffering (commit 0eeee83); that has not reached sign-off.
- record: the run was compared with R10's recorded figures, which it does not repeat.

The RTL repairs seven function faults of the RTL of R10 and R11, found by driving the block at its
ports against the interface specification (design review rows 44 to 50): the first alignment could
release lanes 0 to 3 alone and decode x8 data as x4, the descrambler did not run the Base
Specification's Galois register, an ordered set read inside a flit corrupted the flit that it
started, a stop of 2 or 3 cycles on every lane lost the flits up to the next ordered set, x2 and x4
links kept a full FIFO of fill, widenings failed at the least ordered-set spacing, and a given-up
first half overwrote the oldest flit of a full replay log. It also mends three faults found in that
repair (rows 53 to 55): lanes that returned at a wider width after every lane stopped waited for a
second ordered set, a lane that returned early soon after a narrowing overflowed at the widening
(each deskew FIFO now holds 2 x DESKEW_DEPTH - 2 words), and an alignment error beside a full FIFO
counted twice. The Liberty views carry arcs on the capture, trigger and divided-clock scan ports
(row 51).

The last layout signed off is that of the earlier RTL: run R11 gave **SIGNOFF PASS from an empty
build folder** at commit c399d3e's RTL and layout inputs (`runs/r11_clean_rebuild.rst`), byte for
byte equal to run R10 (`runs/r10_eco_slew.rst`), whose figures `runs/signoff.csv` holds. The table
gives R15's figures from its second sign-off run beside R10's; they are not figures of a signed-off
layout.

Release 1.0 is commit 49aef4d, tagged v1.0 on the branch release/1.0; its release run R6 (from a
clean checkout into an empty build folder, `runs/r6_release.rst`) gave SIGNOFF OPEN with 24 checks
passed, and the release note (`doc/release_1.0.rst`) lists what it delivered and what was open.
This branch holds the release and the work after it; section After the release gives R7 to R11.

| Target (specification) | R15, second sign-off run (RTL bb4b83c, flow d26f06b): not signed off | R10 and R11, commit c399d3e: signed off |
|---|---|---|
| clk_lane 1.0 GHz, setup at SS with 5% OCV and 3% uncertainty | met: +10.6 ps at SS (`phy_ctl_precode[3]`'s output budget; +25.0 ps register to register), +100.9 ps at TT, +148.6 ps at FF | met: +8.8 ps at SS (`u_lane_regather` FIFO head), +137.1 ps at TT, +175.5 ps at FF |
| clk_flit 500 MHz, clk_log 250 MHz | met | met |
| Port budgets (phy 650 ps, capture 900/800 ps, trigger 2.0 ns, APB 5.0 ns) | met at every corner in both modes; worst phy_ctl_precode[3] +10.6 ps at SS | met at every corner in both modes; worst phy_ctl_precode[5] +13.7 ps at SS |
| Hold at SS and FF | **not met**: -1.5 ps at FF in both modes, on the scan link into `launch_half[226]`, which the skew stage delayed; +10.0 ps at SS | met in both modes: +2.0 ps at FF (replay-log macro 5 wd_in[124], behind the SRAM's 50 ps hold), +28.1 ps at SS |
| Skew 80 ps within each domain (own clock report) | 62.0 / 65.8 / 55.9 ps (clk_lane, clk_flit, clk_log) at SS | 61.5 / 75.0 / 71.5 ps (clk_lane, clk_flit, clk_log) at SS; clk_log 65.3 at FF |
| Skew 80 ps between clk_lane and divided-clock sinks at crossings | every crossing within -58.8 to 72.0 ps at SS (75.6 ps with the derates, crossing report), each meeting setup and hold at SS and FF | every crossing within -67.7 to 74.9 ps at SS, and each meets setup and hold at SS and FF |
| Insertion 350 ps (clk_lane), 420 ps (divided clocks) | 338.0 / 382.9 / 368.7 ps at SS | 328.5 / 391.5 / 387.1 ps at SS |
| Clock-pin slew (sign-off, 60 ps at TT) | met: worst 44.0 ps at TT; port registers within the arrival rule (clk_lane 12.6 ps of 50) | met: worst 41.4 ps at TT; port registers within the arrival rule (clk_lane 19.0 ps of 50) |
| Slew 320 ps (Liberty and SDC) | met at SS, TT and FF in both modes: worst 290.2 ps at FF (`_166190_/B`), 287.7 ps at SS; capacitance worst 20.99 of 23.04 fF | met at SS, TT and FF in both modes: worst 305.1 ps at SS (`_120128_/A`); capacitance worst 19.3 of 23.0 fF |
| SLVT at most 25% of cells | 7.9% of 137,123 cells | 13.6% of 139,225 cells |
| Outline 1.3:1, long side north-south, 54% starting utilization | frozen: the same die and core; 59.8% final utilization | frozen: die 215.14 x 278.64 um, core 210.82 x 274.32 um; 59.5% final utilization |
| Signals on M1 to M7, power on M8 and M9 | routed on M2 to M7 (1.322 m of wire); no router violation, no short, no open of 139,294 nets; no DRC marker (the deck ran on 124 of 616 windows); LVS passes | routed on M2 to M7 (1.389 m of wire); no router violation, no short, no open of 141,347 nets; no DRC marker (the deck ran on 124 of 616 windows); LVS passes |
| Static IR drop at most 3% per rail | VDD 2.75% (19.3 mV), VSS 1.41% (9.8 mV), at the same 35 VDD and 36 VSS bump sites | VDD 2.64% (18.5 mV), VSS 1.38% (9.7 mV), fed at 35 VDD and 36 VSS bump sites |
| Latency at most 11 clk_flit cycles | 8.50 cycles (bench) | 8.5 or 9.0 cycles launch to launch, by the phase of clk_flit against the flit (9.0 to 9.5 between sampling edges); the bench's figure is 8.50 |
| One flit per two clk_flit cycles at x8 | 2.00 cycles | 2.00 cycles |
| Power (sustained x8 workload activity) | 145.6 mW at TT with the activity of the bench's sustained x8 workload | 147.0 mW at TT with the activity of the bench's sustained x8 workload |
| About 50,000 placed instances | 137,123 placed cells without fill and taps; the size check passes (105,021 logic cells, buffers and ties aside, against 150,000) | 139,225 cells in the final layout, without fill and taps; the size check passes (102,690 logic cells, buffers and ties aside, against 150,000). The plan's estimate was about 60,000; the 1,024-bit CRC tree, the deskew FIFOs at depth 4, the syndrome and correction stages, the inverters behind the scan flops' inverted outputs and the hold buffers make up the difference (doc/plan.rst, Size) |

Open:

- The ECO's route stops on DRT-1231 and routes only at a later attempt: twice at the start of its
  third pass on the same three pins in R8, R9 and the rebuild from an empty folder, and three times
  on three other pins in R15 (199.2 minutes for the stage). The pins do have access points: the
  router's own pin access on the ECO's database (`pin_access`, run as a probe outside the flow)
  gives a preferred access point to every one of its 447,729 signal pins, these three included.
  Giving the kept nets of the touched cells their guides back, or taking the wires off every net of
  those cells, did not stop it either (probes on R9's database).
- The ECO's later sessions read no wire on a net that an earlier session unwired (below, under
  After the release); the slew stage reads every routed wire after the ECO, but setup and hold are
  not repaired again there.
- The sign-off command's DRC runs its deck on a sample of windows (124 of 616 in R10 and R15).
- The layout of this commit's RTL (run R15, `runs/r15_layout.rst`) is not signed off: the rtl
  check and one hold miss at FF fail (section Status). R14 (`runs/r14_capture_driver.rst`) laid out
  the RTL before the mends of design review rows 53 to 55 and is not taken further.
- The first alignment after reset or CTRL.RELOCK is at the second ordered set, so the flits between
  the first two ordered sets of a link are not delivered (design review row 44).

Function of this commit's RTL (run M3 at commit d24ff1d, `runs/m3_alignment_function.rst`): the
twelve testbench runs pass with the checks of every repaired fault, line and branch coverage is
98.2% and 98.0%, and the
benches catch 28 of 30 and 19 of 20 mutants; the three survivors are M1's, which `make formal`
covers. On R15's final netlist (second sign-off run) the same figures repeat, gate simulation of
the synthesized and final netlists passes every run from every start, equivalence with the
synthesized netlist passes in func mode, and the rtl check fails (section Status).

Function, from R10's sign-off run: the twelve testbench runs pass, including the checks of the
divided-clock waveforms (one clk_lane high phase, rises 2 and 4 clk_lane cycles apart, stop and
restart across every reset, test_clk in shift mode). Line and branch coverage is above 90%, the
four-state reset check beside it passes, and the benches catch the bars of the mutant draws. The
bench has changed since R10 (run M1, `runs/m1_mutant_survivors.rst`): it now checks irq's timing
against APB writes, which catches one of R10's four survivors, and accepts the two width errors of
a reset that splits the lanes' lock (design review rows 42 and 43). Of the three survivors left,
two change no output, which `make formal` proves and the sign-off command's own proof step leaves
undecided, and the third (bit 28 of MAP_DATA_HI) needs a map counter at 2^60; its proof checks the
MAP_DATA_HI read for any counter value. Gate simulation of the final netlist passes every
run from every start, equivalence with the synthesized netlist passes in func mode, the rtl check
pairs every register and macro input (161 of 66,223 compare points rest on 20,000 random cycles
rather than a proof), and all 40 scan chains of the final netlist shift clean. The mapper proof
passes in the test command.

![Clock trees of run R15](doc/images/clock_trees.png)

Clock trees of run R15 (RTL of commit bb4b83c, flow of commit 4477c7c, drawn before the skew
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

Four RTL changes followed. The reset sequencer flushes the datapath again when it starts in its
stopped state (design review row 28, from gate simulation). The divided clocks come from clock
gates on clk_lane, with the enables decoded from a count that the stop clears to 2 (rows 29 to 39,
from the clock report of R2 and a review of the change). The precode controls cross from clk_log
into an ordinary clk_lane register before the phy_ctl port registers (row 40, from the clock report
of the trial trees).
The error mapper holds one operation register per stage instead of a copy for each lane, which
synthesis had merged into one and the rtl check could not always pair (from that check on R3 and
R4). Run R5 is the first layout of that RTL, and its rtl check pairs every register.

### Open items of the release

These were open in release 1.0; the figures are those of the release run R6, which equal R5's.
Fixes for the clock trees, the tied-off output drivers, the slow loads and the SRAM hold margin
came after the release, and runs R7 to R10 routed them (see After the release); R10 closes every
item below that the sign-off command or the own checks judge.

- Clock trees: four clk_lane leaves of the status registers at the east edge hang on a slow-pin
  buffer in the west (`clock_slew_net5580`, 124 um of wire to `clkbuf_leaf_298_clk_lane_root`,
  whose input sees 157.6 ps of slew). They set the clk_lane insertion (389.1 ps at SS against 350)
  and skew (100.7 ps), and the clk_log launch registers of the clk_log to clk_lane crossing sit
  36 to 88 ps after their captures. A tree stage on the main line after the release moves the late leaves to a
  branch of their own, gives each launch register outside its window a leaf of its own and joins
  registers far from their leaf to a nearer one. On R4's placement it met every figure of the clock
  report at the tree stage (run C5: 333.5 ps, skews 52.4 / 79.3 / 66.8 ps, log to lane -69.4 to
  -6.7 ps); it has not been routed.
- Slew: the 15 BUFx2 drivers of the tied-off `cap_tuser` outputs read up to 606 ps at SS. STA
  gives a buffer behind a tie cell no slew, so the ECO's test did not see them; an ECO on the main line after the
  release finds them in the database. The other 11 pins are logic inputs at up to 407 ps at TT and
  FF, not traced yet.
- Hold: one SRAM data input of replay-log macro 5 misses by 0.7 ps at FF, behind the SRAM's 50 ps
  hold requirement, where the ECO's own extraction read at least its 5 ps margin.
- Routing: the ECO route left four violations (end-of-line spacing on M4 between `_062781_` and
  `_068522_` at 163.5, 114.3 um) after 30 passes, which DRC reports as two M4.S.2 markers. The
  route had first stopped on a pin without access point (DRT-1231), which the retry fixed.
- The 16 phy_ctl registers are clocked at about 127 ps at SS, ahead of the other clk_lane sinks,
  for the west output budget, which they meet. The sign-off configuration lists them as
  registers clocked apart for pin timing, and the own clock report gives the clk_lane skew without
  them.
- The Liberty views of R5 counted the BUFx2 driving cell of the clock ports into every clock arc
  (about 2.5 ps at FF). This release writes them without it.
- The size: 138,858 cells against about 50,000. DESKEW_DEPTH is at its smallest accepted value
  (4), and the hold repairs add about 6,900 buffers, most on the capture port's direct register
  to register paths and on scan links.

### After the release

Run R7 (`runs/r7_b6_route.rst`, commit 6754a18) routed the tree stage of run B6 on R5's placement
with the ECO that finds tied-off output drivers, buffers loads made slow by routing detours and
repairs SRAM inputs with 10 ps more hold margin. Its figures on its final layout:

- Own checks: the clock report passes (SS: clk_lane 347.7 ps, clk_flit 411.8 ps, clk_log
  412.6 ps; skews 55.9 / 75.0 / 77.4 ps; lane to flit 4.6 to 73.1 ps, lane to log 39.0 to 54.0,
  log to lane -65.4 to -17.4), the crossing report passes, the cell report passes (13.5% SLVT of
  140,012 cells), all 40 scan chains shift clean, and the four-state reset check passes.
- Sign-off: SIGNOFF FAIL with 25 checks passed. Setup is met at every corner (+6.1 ps at SS) and hold in both modes (+0.97 ps at FF), so R6's SRAM hold miss is closed. The slack check failed only on the two pending rows for hold that the commit still carried; they are removed.
- Open: five router violations and two M4.S.2 markers at 164.7, 179.9 um, end-of-line spacing on M4 between `_064904_` and `_070007_`, which the ECO route held from its 7th pass to its 30th; slew at `_180482_/B` (322.0 ps) and `_180677_/B` (320.1 ps) at SS, the far loads of two single-load nets that x1 cells drive over 101 and 69 um; the ECO now repairs slew with a 10% margin, which buffered both in a trial of its session on R7's routed database (not routed). Power 147.2 mW at TT and IR drop 2.63% are as in R6.

Run B7 (`runs/b7_trees.rst`) then changed the tree stage: TritonCTS roots a tree at the middle of
its sinks' bounding box, and 66 status registers at the east edge put the clk_lane root at the
middle of the die, although the other 6,707 clk_lane registers lie within 100 um of the west
edge. The stage now builds clk_lane without them and hangs them on a branch of their own, removes
the buffer that TritonCTS puts in series ahead of the divided clocks' register trees, moves slow
loads to a copy of their buffer instead of a buffer in series, and hangs the phy_ctl leaf on the
trunk at the pin (85 ps). On the global-route stage's output of R5's placement it read clk_lane
341.4 ps, clk_flit 398.4 ps and clk_log 392.9 ps, skews 64.3 / 71.6 / 62.3 ps and every crossing
within 72.5 ps (both own reports pass), setup met at SS (+1.3 ps; B6 -6.2) and -2.7 ps of func
hold left at FF for the ECO. `make global-route THREADS=8` at commit 4872353 repeated those
stages line for line; run R8 then routed that tree.

Run R8 (`runs/r8_b7_route.rst`, commit 018d1bd) routed B7's tree with the ECO's 10% slew margin
and a new step: when the ECO route leaves violations, one more session routes the nets that the
router's report names from their global-route guides. Its figures on its final layout:

- Routing and DRC: the ECO route left 9 violations (end-of-line spacing on M3 and M4 between two
  pairs of signal nets); the repair session routed those four nets again and left none, and the
  sign-off command finds no router violation and no DRC marker. LVS passes.
- Sign-off: SIGNOFF FAIL with 26 checks passed: routing and drc failed only on their pending rows
  (removed since); setup +8.8 ps at SS, hold +1.96 ps at FF in both modes; power 147.05 mW at
  TT, IR drop 2.64%; 139,198 cells, 20,475 um2 of cells.
- Own checks: the clock report fails on the clk_log skew, 80.2 ps at SS (73.6 at FF, 75.5 at TT);
  its other figures are within their limits (SS: clk_lane 328.5 ps, clk_flit 391.4 ps, clk_log
  387.8 ps; skews 61.5 / 74.6 ps; every crossing within -68.3 to 75.0 ps). The crossing report,
  the cell report (13.6% SLVT), the scan shift (40 chains) and the reset check pass.
- Open: slew at SS on four loads of `_062920_` (330.7, 328.0, 325.7, 325.7 ps), a BUFx3 driving
  ten XOR, XNOR and inverter inputs 34 to 49 um away, which the ECO's setup session unwired after
  its slew repair had run, so that no later session saw its wire until the ECO route rerouted it; the clk_log skew above.
- The ECO stage took 234 minutes: its route stopped twice on DRT-1231 at the start of its third
  pass, about 40 minutes in each time, before its third attempt routed.

Run R9 (`runs/r9_eco_leaf_slew.rst`, commit b47803d) took R8's routed database through the ECO
again with two changes of its setup session: on the routed extraction, a divided-clock register
more than 75 ps before its domain's latest sink gets a buffer beside it (one did: the relock
register of lane 0, 307.4 to 322.7 ps), and loads that are still slow after the slew repair are
buffered from 288 ps, the repair's margin, instead of 320 ps (15 nets, R8's `_062920_` among
them). Its figures on its final layout:

- Own checks: all pass. Clock report at SS: clk_lane 328.4 ps, clk_flit 391.5 ps, clk_log
  387.2 ps; skews 61.5 / 75.0 / 71.7 ps (clk_log 65.5 at FF); every crossing within -67.9 to
  74.9 ps. Crossing report, cell report (13.6% SLVT of 139,209 cells), scan shift (40 chains) and
  reset check pass.
- Sign-off: SIGNOFF OPEN with 28 checks passed, open only on electrical (slew), under its
  pending row. Setup +8.8 ps at SS, hold +2.0 ps at FF in both modes; no router
  violation (the ECO route left 13, its repair session none), no DRC marker, LVS passes; IR drop
  2.64%.
- Open: slew on four far loads of `net26703` (346.3, 345.8, 334.9 and 329.4 ps at SS; 340.6 at
  TT, 341.7 at FF), a BUFx16f that the ECO's `repair_design` put in on the routed database,
  driving XOR and XNOR inputs up to 50 um east over a resistive routed wire (43.6 fF). The session
  judged the new net by its placement estimate, and nothing reads slew after the ECO route; a
  check there, with a repair and a second small route, is not built.
- The ECO stage took 221 minutes: its route stopped twice on DRT-1231 at the start of its third
  pass, on the same three pins as in R8, and its repair session took 31 minutes.

Run R10 (`runs/r10_eco_slew.rst`, commits 19db954 and c399d3e) took R9's ECO result through a
new stage, `eco-slew`, between the ECO and the final stage. It extracts the routed ECO, buffers
every load over 288 ps at SS halfway between its driver and its slow loads, gives the nets that
lose their wires their saved global-route guides back, and routes only those nets with the ECO's
route scripts. On R9's `eco.odb` it found 37 loads on 16 nets over 288 ps (4 over 320, R9's
`net26703`), put in 16 buffers and routed 137 nets; the route left three M5 end-of-line
violations between two nets, which its repair session cleared. Its own extraction of the result
read 8 loads over 288 ps and none over 320 (worst 305.1 ps, on a net whose route got longer when
its one slow load was buffered). Its figures on its final layout:

- Sign-off: SIGNOFF PASS with 28 checks passed and nothing pending. Setup +8.8 ps at SS, hold
  +2.0 ps at FF in both modes; slew worst 305.1 ps at SS; no router violation, no DRC marker,
  LVS passes; IR drop 2.64%.
- Own checks: all pass. Clock report at SS: clk_lane 328.5 ps, clk_flit 391.5 ps, clk_log
  387.1 ps; skews 61.5 / 75.0 / 71.5 ps; every crossing within -67.7 to 74.9 ps. Cell report
  13.6% SLVT of 139,225 cells; scan shift (40 chains) and reset check pass.
- The slew stage took 93 minutes, about 37 of them in its route and 35 in the repair session:
  the router's first two passes cover the whole die whatever the number of nets.
- Not run: the stages up to the ECO came from earlier runs' build folder, and the DRC deck ran on
  124 of the die's 616 windows, as the sign-off command draws them.

Run R11 (`runs/r11_clean_rebuild.rst`, commits 9893a16 to ec62d1f, with c399d3e's layout inputs)
ran `make signoff` on a fresh clone into an empty build folder, in four parts because it takes
longer than one working session. Every database, netlist and hand-off view is byte for byte equal
to R10's (the GDS and SPEF but for their header dates), and so are the clock and crossing
summaries and the sign-off figures. Sign-off: SIGNOFF PASS with 28 checks passed (the lock
comparison does not apply in the clone's folder); every own check passes.

The ECO's later sessions read the earlier session's extraction, in which a net that the earlier
session unwired has no wire capacitance (found by reading `_021885_` in R5's shift session at FF,
and `_062920_` on R8's database after the setup session: 0 fF). That is safe for hold and
optimistic for setup and slew, and it is not fixed. Estimating those nets one by one after the
extraction is read was tried on R8's database: it gave `_062920_` 18.5 fF and 107.5 ps at its far
load against 30.6 fF and 330.7 ps routed, so it would not have found that net either.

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
its domain's latest sink, and buffers loads still over 288 ps after its slew repair), and routes
only the nets that it changed; if that route leaves violations, one more session takes the wires off the nets
that the router's report names, gives them back their global-route guides and routes them from
the start, and its database is kept only if it has fewer violations. The `eco-slew` stage then
extracts the routed ECO, buffers the loads over 288 ps at SS, routes only their nets in the same
way (in `build/fec_analyzer/eco_slew/`), and reports the loads still over 288 ps on the routed
result. The `eco-skew` stage then times every crossing pair among clk_lane, clk_flit and clk_log
on the routed extraction at SS, gives the early sink of each pair over 72 ps a buffer, repairs
hold at FF in a session of its own, routes the changed nets in the same way (in
`build/fec_analyzer/eco_skew/`), and fails if a pair is left over 80 ps. `make signoff` rebuilds everything to GDS and the hand-off views (GDS, LEF,
Liberty at SS and FF, netlist, SPEF and the SDC of both modes in `build/fec_analyzer/views/`; the
views stage fails when a port that the func constraints time has no Liberty arc), then runs
`signoff run` with the clock, crossing and cell reports and the scan shift simulation on
the final netlist beside it, and last the four-state reset check. `make signoff
SIGNOFF_FLAGS=--record` also records the run in `runs/signoff.csv`. From an empty build folder it
takes about nine to ten hours on 8 threads, longer than one working session, so a rebuild may need
to be resumed: each stage keeps its outputs and is skipped when its inputs are unchanged. The
parts, from different runs: 54 minutes to the end of global routing (the fresh clone of commit
b47803d), 105 to 127 for the detailed route (R8, R11), 221 for the ECO, whose route stopped twice
on a pin without access point (DRT-1231) before its third attempt (R9; 300 in R11, which shared
the machine), 93 for the slew stage (R10; 133 in R11, which shared the machine), about 8 for the
final stages and views (R11), and 58 to 60 for the sign-off run with the own checks beside it
(R10, R11).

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

The figures above name their runs. R15's come from its second sign-off run at commit d26f06b (RTL
of commit bb4b83c), with the own checks beside it on its final layout; the pictures from its final
layout before the skew stage (flow of commit 4477c7c). R6's come from the release run at commit 49aef4d: the whole
sign-off run, with the own clock, crossing and cell reports, the scan shift simulation and the
four-state reset check on its final layout, and the function figures (bench, coverage, mutants,
gate simulation) of the same run. R4's figures, given for comparison, come from the flow of commit
66df7c9. R5 (commits 7fbd536 and ce14d27) built the same layout as R6. R7's figures, under After
the release, come from commit 6754a18 on this branch; B7's come from global routes of the tree
stage of commit 85abbec; R8's come from commit 018d1bd, whose layout carries B7's tree; R9's come from commit b47803d,
which took R8's routed database through its ECO; R10's come from commit c399d3e, which took R9's ECO result
through the slew stage, and its sign-off run recorded them in `runs/signoff.csv`.
