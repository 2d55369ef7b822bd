Design review
=============

Rows 1 to 13 come from working concrete cases through the plan. A second pass over the plan added
rows 14 to 17, and a pass over the specification that the design was built from added rows 18 to
26. Rows 27 and 28 were found later, by the testbench and by gate
simulation from random start states. Rows 29 to 40 come from a review of the change to the clock
generation, in which the divided clocks are made by clock gates on clk_lane instead of divider
flops and muxes, and from the trial trees of that change (run C4). Row 41 was found by the
testbench's clock checks for that change. Rows 42 to 44 were found after run R10: row 42 by the
mutants that the benches left alive, row 43 by sweeping the seeds of the reset runs, and row 44
by forcing their lane lags. Rows 45 to 52 come from driving the block at its ports against the
interface specification after run R11, row 53 from the repair of rows 44 to 50, and rows 54 and 55
from driving the repaired RTL at its ports, row 56 from the rtl check of the sign-off runs of
its layout (run R15), and row 57 from driving that RTL at its ports again. Each row gives the failing case, its severity, the fix,
and the testbench run (``+test=NAME``) or flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - phy_ctl outputs must reach the port by 1000 - 650 - 30 = 320 ps at SS. A register clocked at
       350 ps arrives at 450 to 510 ps with derate, clock to output and port buffer.
     - serious
     - 350 and 420 ps are ceilings. clk_lane is a short spine, every sink between about 150 and
       230 ps, the phy_ctl registers at the middle of the west edge beside the root.
     - Placed timing of phy_ctl at SS now; after the clock tree, the insertion and port-skew report
       at SS and FF
   * - 2
     - A 2-bit up-counter puts the clk_log rising edge on a clk_flit falling edge, so flit-to-log
       paths get 1 ns in silicon against 2 ns in STA.
     - serious
     - The clk_log flop toggles only where the clk_flit flop rises; the generated clocks' edges
       match that logic.
     - Bench assertion on every trg_clk and cap_clk rising edge, in every run; generated clock
       edges in the func SDC
   * - 3
     - Six entries hold only 5 ns of skew when writes and reads are a cycle apart, so every
       codeword fails at 6 ns.
     - serious
     - A word passes straight to the output register when its FIFO is empty, so D entries absorb
       D ns.
     - ``skew``: exactly DESKEW_DEPTH ns, each lane in turn the early one
   * - 4
     - Flit-start marks repeat every 4 ns at x8, so marks alias across the 6 ns skew range and mix
       two flits.
     - serious
     - Alignment on sync ordered sets, renewed at every ordered set; a 4-bit word index checked on
       every word; an alignment error restarts alignment.
     - ``skew``: skew above 2 ns, forced alignment error and relock
   * - 5
     - Width decoded from the raw valid bits sees patterns such as 0xEF during an x8 to x4 change
       under skew and drops flits.
     - serious
     - Valid bits travel through the FIFO; the width is decoded from the deskewed bits at a
       deskewed flit boundary.
     - ``width``: x8 to x4 to x2 and back under skew with no flit dropped
   * - 6
     - rst_n stops the divided clocks, so the flit and log synchronous resets never act, valids
       stay high, and an APB access waits forever.
     - serious
     - Flit and log resets act on running clocks before the divider stops low; the internal reset
       is stretched; APB answers PSLVERR on the pclk copy of the datapath reset and aborts a
       waiting access.
     - ``reset_datapath`` (each clk_lane cycle of a clk_log period, minimum length, access in the
       first cycle after); ``reset_both``; four-state reset simulation
   * - 7
     - The lane-to-flit crossing misses hold on about 1,030 bits when the capture clock arrives
       later than the launch clock.
     - serious
     - Capture leaves arrive no later than launch leaves and within 80 ps; otherwise delay cells
       are budgeted and placed by script.
     - Crossing timing report at SS and FF after the clock tree; hold in the whole sign-off run
   * - 8
     - A bundle for every flit cannot drain at x8: a burst holds the head for three cycles and the
       queue stays full.
     - serious
     - Bundles only for errored flits; clean flits counted in the flit domain; one update a lane
       per cycle; a queue of 16 with whole-bundle drops counted.
     - ``overflow``: sustained burst and overflow against the scoreboard's counts
   * - 9
     - The record queue's rate and overflow were unstated; a lane out of lock fills it in 512 ns.
     - minor
     - Whole record pairs are dropped and counted when it is full.
     - ``overflow``
   * - 10
     - At x4 a lane carries 64 bytes of a flit, so a map position cannot hold every lane byte.
     - minor
     - The fold is stated: position is the lane byte modulo 32; records carry the width.
     - ``errors`` and ``width``: corrections at x4 and x2
   * - 11
     - The latency reserve was counted from the sampling edge, so it was one stage, not two.
     - minor
     - Latency is counted port to port; the plan is 18 ns with one stage in reserve.
     - ``workload``: FIGURE latency_cycles, at most 11
   * - 12
     - 21,000 scan flops alone take 7,655 um2, so the first cell and area estimate was low.
     - minor
     - The estimate was raised; the outline is sized from the first synthesis.
     - First synthesis cell count and area, in the plan
   * - 13
     - The locked cell ceiling is twice the 50,000 instances, so it does not hold the size.
     - minor
     - Not changed. The project's own count is held against about 50,000 placed instances, with
       DESKEW_DEPTH set from the first synthesis.
     - Cell counts at synthesis and placement, in the plan and the README
   * - 14
     - No unit descrambled the lanes, and Gray decoding came before precoding removal, so every
       flit from a real link would fail FEC and CRC while a bench without scrambling passed.
     - serious
     - The front-end removes precoding, then Gray decodes, then descrambles with a per-lane LFSR
       reseeded after each sync ordered set; the bench and the model transmit through the same
       chain.
     - Every bench run (scrambled, Gray coded traffic); ``lock`` with precoding on
   * - 15
     - Asynchronous assertion of rst_n reaches the divider's input inside its setup window, and the
       valid outputs drop while a forwarded clock edge is in flight.
     - serious
     - Both edges of rst_n are synchronized by two clk_lane flops; valids are cleared on running
       clocks before the divider stops.
     - ``reset_datapath`` in each clk_lane phase; the crossing check of sign-off (reset scheme)
   * - 16
     - A lane that returns after L0p keeps its old deskew. If its skew changed by exactly one x8
       flit (4 ns), its marks still line up and flits are mixed undetected; a change of 1 to 3 ns
       restarts the whole link.
     - serious
     - A returning lane becomes pending at its first ordered set and is aligned and admitted at
       the next one; running lanes change delay only at an ordered set; the word index is 4 bits.
     - ``width``: returning lane with its skew changed by 4 ns and by 1 to 3 ns
   * - 17
     - The clk_lane window of 150 to 230 ps leaves the divided trees almost no time, since the
       divider output moves after 220 ps.
     - serious
     - The divider flops are clocked from the clk_lane root outside the balanced tree. phy_ctl
       registers stay near 190 ps, crossing launch leaves near 265 ps, capture leaves up to 80 ps
       later, with hold cells planned on every crossing bit.
     - Clock and crossing reports of runs C2 and C3: crossings within 80 ps, the divider at 59 ps
       off the trunk; insertion ceilings and phy_ctl still open
   * - 18
     - At first alignment the ordered-set gap leaves no lane presenting a word, so a release rule
       of "every valid lane is marked" admits no lane, or only the earliest one.
     - serious
     - The waiting lanes are released when every lane waits, or when one has waited
       DESKEW_DEPTH cycles and no lane presents a valid unmarked word.
     - ``skew`` and ``width``; every run locks at x8 with skew
   * - 19
     - The 512-cycle lock window is shorter than the ordered-set spacing at x2 (1,026 cycles), so a
       lane with the right boundary can slip away from it.
     - serious
     - The window is 2,048 valid cycles.
     - ``lock``
   * - 20
     - "At least one ordered set before widening" lets the block admit returning lanes while the
       transmitter still sends x4 flits.
     - serious
     - The widening sequence is exact: one ordered set to lock the returning lane, and the next
       one starts the wider flits.
     - ``width``
   * - 21
     - A flit dropped after its first half crossed leaves a lone first half that pairs with the next
       flit.
     - serious
     - The flit pipeline drops a lone half, and the log index advances only for a whole flit.
     - ``width`` (valid bit falling inside a flit), ``skew`` (alignment error)
   * - 22
     - rst_n clears the held read data while the pclk side still sees the acknowledge, so a read
       can end OKAY with 0.
     - serious
     - The answer's data and error flag keep their value through the reset.
     - ``reset_datapath`` with accesses in flight
   * - 23
     - A datapath reset cuts a flit or a record pair at the ports.
     - serious
     - Stated as the reset's outcome; the capture and trigger blocks take the same rst_n.
     - ``reset_datapath``
   * - 24
     - The burst queue's claims do not hold while software clears or reads the maps.
     - minor
     - The claims are stated without APB map traffic; a bundle is applied whole; APB accesses go
       after the bundle in service.
     - ``apb`` and ``overflow``
   * - 25
     - A manual freeze on an idle link never takes effect, so the log cannot be read.
     - minor
     - With no flit being written a freeze takes effect at once.
     - ``apb``
   * - 26
     - Outcomes were missing for an IRQ write against a new event, MAP_CLEAR during a clear, and a
       log read against an unfreeze.
     - minor
     - Each outcome is stated in the interface specification.
     - ``apb``
   * - 27
     - The access-length check of the testbench found MAP_DATA_LO reads taking 9 and 10 pclk cycles
       with the mapper idle, against 6 to 8 in the register section. The section left out the
       mapper's issue, read and modify stages that a map access passes in clk_log.
     - minor
     - The register section gives 6 to 10 cycles for a map access with the mapper idle, and keeps
       6 to 8 for every other datapath register.
     - ``apb``, ``errors`` and every run that reads the maps
   * - 28
     - The reset sequencer has no reset. Started in its stopped state with rst_n low, it keeps the
       divided clocks stopped, so the flit and log resets never act and ``cap_tvalid``,
       ``cap_tlast`` and ``trg_rec_valid`` keep their start values past the 12 clk_lane cycles
       allowed for them.
     - serious
     - While the reset is requested, the stopped state returns to flushing until the flit and log
       resets are asserted and the three outputs are low. Checking the outputs alone was not
       enough, since a start with them low but the flit reset off still raised ``cap_tvalid``
       before the reset ended. In normal operation the condition already holds there.
     - Every run from the random starts of the sign-off gate simulation, and ``apb`` on the RTL
       from random starts 12, 14, 15 and 49, which failed before the fix
   * - 29
     - With the phy_ctl registers on the clk_lane tree at 200 to 220 ps, clock to QN, the inverter
       and the port buffer (about 120 ps with derate at placement, 155 ps routed) take the data to
       the pin at 330 to 386 ps against 320.
     - serious
     - The 16 registers hang on a leaf of their own on the clk_lane trunk (125 ps at SS in run C4)
       and are listed in the sign-off configuration as clocked apart for pin timing. The clock
       report gives their arrival apart from the clk_lane skew.
     - Clock report (phy_ctl line) and sign-off ``output_setup/func``
   * - 30
     - The crossing skew, the port-register rule and the west budget cannot all hold with the
       proposed windows (clk_lane mean 240 ps, divided mean 330 ps, 90 ps apart).
     - serious
     - Row 29 takes the phy_ctl registers out of that chain. The trees were built and measured
       before the change was taken (run C4): lane to flit 25 to 48 ps, lane to log -16 to 52 ps at
       SS.
     - Clock and crossing reports at SS and FF
   * - 31
     - The tree latencies of the proposal were 90 to 130 ps below any tree built on this
       placement.
     - moderate
     - The budget in the floorplan document is taken from the trial trees of run C4, with the
       trunks repeated every 60 um and no delay buffers in the divided trees.
     - Clock report at SS
   * - 32
     - The FF hold cells on the crossings were counted without derate, about 1,100 against 3,400 to
       4,500 at the proposed skew.
     - moderate
     - The measured lane to flit skew at FF is 16 to 37 ps (run C4), and the hold cells are counted
       by domain in the hold repair at global route.
     - Hold repair report and sign-off ``hold/func/FF``
   * - 33
     - pclk keeps its own root mux, so test_clk still reaches the pclk and clk_log sinks through
       two trees in shift mode (request synchronizer -113.9 ps, APB outputs -17 ps at FF in run
       full3), and the early phy_ctl registers add output hold misses.
     - moderate
     - Shift-mode hold is repaired at global route in a session of its own. The functional outputs
       and forwarded clocks, which the tester masks while it shifts, close their hold window 200 ps
       before the mean, with that reason in the shift SDC.
     - Sign-off ``hold/shift`` and ``output_hold/shift``
   * - 34
     - With a 25% cap_clk the testbench drew TREADY twice a cap_clk cycle, so the alternating
       pattern held TREADY low at every edge and still passed.
     - moderate
     - The testbench draws TREADY once a cap_clk cycle and counts both levels per pattern.
     - ``backpressure``
   * - 35
     - Three enable registers without reset give illegal first pulses from 11 of 16 start states,
       such as clk_flit pulses 1 ns apart.
     - minor
     - The enables are decoded from the count and the registered stop, so every start state gives
       legal pulses.
     - Testbench clock checks and sign-off gate simulation from random starts
   * - 36
     - clk_log left the reset one clk_flit cycle after clk_flit, against the 16 cycles that the
       specification gives for both.
     - minor
     - The stop clears the count to 2, so both gates pass the first pulse after the stop together.
     - ``reset_datapath`` and ``reset_both``
   * - 37
     - The budget used a gate cell that neither the RTL nor the flow placed, and the capture-port
       gates stayed ICGx1 in RVT (98 ps at SS).
     - minor
     - The clock tree stage swaps every clock gate to ICGx4_ASAP7_75t_SL, and the budget uses it.
     - Clock tree stage log
   * - 38
     - The written reasons for the shift-mode budget of cap_clk and trg_clk said that both carry
       test_clk straight from the root muxes, which no longer holds.
     - minor
     - The reasons in the shift SDC and the sign-off configuration are rewritten (row 33).
     - Sign-off ``exceptions``
   * - 39
     - In test mode the gates are open and the count is held, so stuck-at faults of the count, the
       stop and the clear are not observable by scan.
     - minor
     - None. The specification holds the dividers in shift mode. The generator is covered by the
       testbench's clock checks and its mutants instead.
     - Testbench clock checks and sign-off ``mutants``
   * - 40
     - The trial trees put the precode crossing from clk_log onto the early phy_ctl registers,
       222 ps ahead of the clk_log launch, against the 80 ps crossing skew.
     - moderate
     - The precode controls are taken into an ordinary clk_lane register first, and the port
       registers load from it one cycle later.
     - Crossing report; ``apb`` checks phy_ctl_precode after each PRECODE write
   * - 41
     - The interface specification let the divided clocks restart when the internal reset ends and
       the flit and log domains leave reset 16 cycles later, while the plan and the RTL restart
       them 16 cycles before it ends and release both domains with it. The testbench's new restart
       check, written from the interface text, failed in ``reset_datapath`` and ``reset_both``.
     - minor
     - The interface specification now gives the plan's order.
     - ``reset_datapath``, ``reset_both``
   * - 42
     - The interface gave no timing for irq, so the bench could not tell a first synchronizer stage
       on the falling pclk edge (half the resolution time) from the design. The mutant survived.
     - minor
     - The interface gives irq's timing against a write to IRQ_STATUS or IRQ_ENABLE: from the
       edge that raises PREADY or the next one, which completes the transfer.
     - ``apb`` (86 writes checked over all trg_clk phases); sign-off ``mutants``
   * - 43
     - A reset of a running link with skewed lanes can end while an ordered set passes through the
       lanes. The early lanes then lock an ordered set later, the release leaves them out, and
       WIDTH_ERR counts twice (seeds 8, 26 and 35 of ``reset_both``). The bench expected no count.
     - minor
     - The interface says that the release read is a flit boundary and gives this case. The bench
       accepts 0 or 2 after such a reset, and ``reset_both`` runs at seed 8.
     - ``reset_both``, ``reset_datapath``
   * - 44
     - In the same case, if the lanes released without the early ones are lanes 0 to 3 or 0 and 1,
       the release is legal at x4 or x2. The block then decodes x8 data as narrower flits and
       sends them to the capture port until the early lanes join two ordered sets later. The same
       happens at link start and after CTRL.RELOCK when lanes 4 to 7 need more slips than lanes 0
       to 3 or lag them by more than ``DESKEW_DEPTH``, and after CTRL.RELOCK while lanes 4 to 7
       turn on for a widening, because a lane that is still slipping or not yet locked presents
       words with their valid bit low, like an idle lane.
     - serious
     - A lane's lock is confirmed by the next ordered set that it sees while locked (one flop a
       lane), and the first alignment waits while a lane with ``phy_rx_valid`` high is not locked
       with a confirmed lock. The link therefore aligns at the second ordered set after reset or
       CTRL.RELOCK. The interface asks for ``phy_rx_valid`` high on every lane of the link before
       the first lock and low on the others.
     - ``lock`` (unequal slips, lanes off their boundary, random CTRL.RELOCK with skew),
       ``reset_datapath`` (resets between the ordered sets of early and late lanes), ``skew``
       (lanes 5 and 6 words late stay unaligned), ``width`` (CTRL.RELOCK during a widening)
   * - 45
     - The descrambler ran the polynomial's register in Fibonacci form with the seed as the first
       key bits. The Base Specification's lane scrambler is a Galois register that gives D22 as
       the key bit, so 28 of lane 0's first 64 key bits differ and every flit of a standard link
       is reported uncorrectable with a failed CRC.
     - serious
     - The RTL, the reference model, the testbench's transmitter and the interface use the Galois
       register. The model tests hold the first key bits of lane 0, stepped from the seed.
     - Every bench run (the transmitter steps the register bit by bit); model tests
   * - 46
     - An ordered set read inside a flit (after a lane gains or loses words) started the new flit
       at the partial flit's step. The step-0 slots kept the partial flit's words, so the flit at
       the ordered set came out with its first lane word on each lane wrong and was counted as
       uncorrectable.
     - serious
     - The step-0 slots of the regather load at every read of marked words.
     - ``skew`` (every lane gains and loses 1 to 15 words at x8, x4 and x2)
   * - 47
     - When every lane stopped for 2 or 3 cycles, the returning marked word was already stored
       behind an invalid word, and the discard of the unaligned link dropped every stored word.
       The flits up to the next ordered set were lost.
     - serious
     - A discard drops the stored words up to a stored valid marked word, which becomes the
       lane's next word, and a low ``phy_rx_valid`` keeps the lock confirmation.
     - ``width`` (stops of 1 to 5 cycles at x8, x4 and x2, with and without skew)
   * - 48
     - An x2 or x4 link was released only after its earliest lane had waited ``DESKEW_DEPTH``
       cycles, because idle lanes never wait, so its lanes kept that fill. Returning lanes that
       were early in a widening soon after then overflowed and the flits up to the next ordered
       set were lost.
     - serious
     - The waiting lanes are released as soon as every other lane is idle, at every width, so
       the earliest lane keeps only the skew.
     - ``width`` (x4 and x2 starts widened to x8 soon after, returning lanes up to four words
       early)
   * - 49
     - A widening whose returning lanes were ``DESKEW_DEPTH`` late failed at the least ordered-set
       spacing: the join rule counted from the pending lane's own marked word, and freshness
       lasted one cycle longer than its rule. At a spacing of 10 an x8 flit came out decoded at
       x4, at 11 the x8 flits up to the next ordered set were lost.
     - serious
     - A pending lane is fresh for its first ``DESKEW_DEPTH`` cycles. The interface asks for
       ordered sets at least ``DESKEW_DEPTH`` + 6 cycles apart, first word to first word; the
       widening joins from a spacing of 2 x ``DESKEW_DEPTH`` + 1.
     - ``width`` (spacings 10, 11, 12 and more, returning lanes 0 to 4 words late and early, and
       on the admitted lanes' ordered set)
   * - 50
     - The replay log wrote each first half at once over the oldest flit. A first half that was
       then given up left that index with half of two flits, and flits held read 127.
     - minor
     - A first half is written only when its second half has come (one 1,024-bit hold register);
       flits held stays 128.
     - ``apb`` (flits cut in their second half on a full log at x8, x4 and x2)
   * - 51
     - The Liberty views had no arc on the capture and trigger ports and on the 26 scan outputs of
       the clk_flit and clk_log chains, because those are timed against clocks generated inside
       the block.
     - minor
     - The model constraints time those ports against clk_lane, and the views stage fails when a
       timed port has no arc. The integration notes say how to read these arcs.
     - ``make views`` (its Liberty arc check)
   * - 52
     - The interface gave figures that the design does not meet (the first poll of DP_RESET, irq
       during presetn, the first datapath access after presetn, back-to-back accesses, the phy_ctl
       outputs during rst_n, the latency) and left several rules unstated.
     - minor
     - The interface and the integration notes give the figures that the design meets and the
       missing rules.
     - Document change only
   * - 53
     - After a narrowing the remaining lanes keep the fill that the stopped lanes' skew gave them
       until ordered sets drain it. Lanes 0 to 3 at a delay of 4 and lanes 4 to 7 at 8 narrow to
       x4, and lanes 4 to 7 return at a delay of 0 before any x4 ordered set: they overflow at the
       widening, ALIGN_ERR counts and the flits up to the next ordered set are lost, although the
       skew at the ports is ``DESKEW_DEPTH``.
     - serious
     - Each FIFO holds 2 x ``DESKEW_DEPTH`` - 2 words, which covers a returning lane's lead of up to
       ``DESKEW_DEPTH`` plus that fill, less the two ordered-set words. The first alignment still
       gives a marked word up after ``DESKEW_DEPTH`` stored words.
     - ``width`` (x8 to x4 and back to x8, x8 to x2 and back to x4, returning lanes 3 or 4 words
       ahead, widening 10 to 40 cycles after their ordered set)
   * - 54
     - Lanes that an aligned x2 or x4 link left out lost their lock confirmation. When every lane
       stopped and the lanes came back at a wider width, those lanes held the release until the
       next ordered set confirmed them, and an ordered-set interval of flits was lost.
     - serious
     - Once every lane has stopped (an empty flit boundary, or every ``phy_rx_valid`` low while the
       link is unaligned after it has been aligned), every lane's lock counts as confirmed.
     - ``width`` (x2 to x4 and x8, x4 to x8 and the same widths, after stops of 1 to 5 and of 8
       to 100 cycles; restarts and widenings after a start deliver their first flits)
   * - 55
     - An alignment error met while a lane ``DESKEW_DEPTH`` ahead was full overflowed that lane in
       the error cycle. The lane then jumped to its stored marked word with a word missing, was
       released at that ordered set, and the first read counted a second alignment error.
     - minor
     - The FIFO's room above ``DESKEW_DEPTH`` (row 53) takes that write. A lane that does
       overflow gives its ordered set up: its drain does not jump to a stored marked word, and a
       marked word at its head does not wait.
     - ``skew`` (word gains and losses of 1 to 4 words at x8 and x4 beside a lane
       ``DESKEW_DEPTH`` ahead)
   * - 56
     - Synthesis keeps one flop for each pair of RTL registers with the same input, clock and
       reset, and on R15's final netlist the rtl check paired neither copy of three groups: the
       replay log's hold and write registers beside the syndrome unit's hold and pair registers
       (added by the fix of row 50), the datapath reset beside the lane reset, and bit 0 of each
       correction's byte index beside bit 0 of its lane in the event bundle and its clk_log copy,
       with the record queue's summary return beside its position read. It failed 1,229
       registers, 1,027 macro inputs and the clock of the datapath reset behind them. Gate
       simulation of the final netlist and its equivalence with the synthesized netlist pass.
     - serious
     - Every twin is held as one register in the RTL: the replay log writes the syndrome unit's
       pair register into its macros, the divided-clock resets and the pclk copy take the lane
       reset, the event bundle keeps only bits 2 and 1 of each lane (bit 0 is bit 0 of the byte
       index), and the record queue's position read marks the summary word's return.
     - The rtl check of the sign-off command on the synthesized netlist (run R16)
   * - 57
     - Lanes that return for a widening on the link's own ordered set, ahead of admitted lanes that
       still hold the fill of a narrowing, present their marked word up to 2 x ``DESKEW_DEPTH`` - 2
       cycles before the admitted lanes do. The pending lane's hold of ``DESKEW_DEPTH`` cycles ended
       first, so the lanes counted as joining at that ordered set, which they had already passed.
       The admitted lanes waited for them until their FIFOs overflowed, ALIGN_ERR counted, and the
       narrow flits up to the widening ordered set were lost. A fixed hold of 2 x ``DESKEW_DEPTH``
       - 2 cycles would have lost the widening at the least ordered-set spacing with the returning
       lanes ``DESKEW_DEPTH`` late.
     - serious
     - A newly pending lane is held out for ``DESKEW_DEPTH`` + F - 2 cycles, and at least
       ``DESKEW_DEPTH``, where F is the least fill of the running admitted lanes in the cycle in
       which it becomes pending. Once the admitted lanes have passed that ordered set their fill
       has lost its two words, so a late lane gets the short hold.
     - ``width`` (x8 to x4 and back to x8, x8 to x2 and back to x4, returning lanes 3 or 4 words
       ahead on the link's ordered set, widening 1 to 5 narrow flits later)
