fec_analyzer plan
=================

fec_analyzer is the receive error analyzer of one direction of a PCIe 6.0 x8 link in flit mode.
It takes eight lanes of 64-bit PAM4 words from the PHY at 1.0 GHz, decodes and descrambles them,
deskews the lanes and rebuilds 256-byte flits, corrects the three interleaved Reed-Solomon codewords
of each flit, checks the 8-byte CRC on the corrected flit, and sends the flit with its verdict to
the capture block. Corrections are counted in per-lane maps, error records go to the trigger block,
and the last 128 raw flits are kept in a replay log. Software reads everything over APB. The block
is built flat in ASAP7 with 18 SRAM macros.

This plan is the design specification. What is seen at the ports and registers is given in the
interface specification (fec_analyzer interface), which the testbench and the reference model are
written from. The floorplan, pin plan, power grid and clock trees are in the floorplan document
(fec_analyzer floorplan and clocking).

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - ``lane_frontend`` (8)
     - clk_lane
     - Input register; precoding removal, Gray decode and descrambling in the decode register;
       symbol lock by slip requests; removal of sync ordered sets; flit mark and word index
   * - ``deskew_fifo`` (8)
     - clk_lane
     - 2 x ``DESKEW_DEPTH`` - 2 words with valid bit, mark and index; a word passes straight to the
       output register when the FIFO is empty
   * - ``lane_regather``
     - clk_lane
     - Read control (alignment, pending lanes, index check), width decode at flit boundaries,
       byte regathering for x8, x4 and x2 into the half-flit launch register
   * - ``half_capture``
     - clk_flit
     - Crossing bank: captures each half-flit from the clk_lane launch register
   * - ``rs_syndrome``
     - clk_flit
     - Partial S0 and S1 of each codeword per half, combined after the second half
   * - ``rs_corrector``
     - clk_flit
     - Error location and magnitude of each codeword, correction of both halves, uncorrectable flags
   * - ``flit_crc``
     - clk_flit
     - CRC of the corrected flit through one 1,024-bit tree, one half per cycle, and the verdict
   * - ``capture_port``
     - clk_flit
     - AXI4-Stream output in two beats, verdict in TUSER, one-flit buffer and drop rule
   * - ``replay_log``
     - clk_flit
     - Raw half-flits into the eight log macros, a first half held until its second half has
       come; freeze at flit boundaries; reads while frozen
   * - ``event_builder``
     - clk_flit
     - Flit counters; event bundle of each errored flit with the lane, position and class of each
       correction
   * - ``burst_queue``
     - clk_log
     - Crossing bank for bundles; queue of 16 for the mapper; drop count
   * - ``error_mapper``
     - clk_log
     - Read-modify-write of the 64-bit counters in the eight map macros, with forwarding, clear
       sweep and APB access
   * - ``record_queue``
     - clk_log
     - Record pairs in the two record macros, one record a cycle to the north port
   * - ``register_bank``
     - clk_log
     - Datapath registers, served through the APB handshake; interrupt status
   * - ``apb_regs``
     - pclk
     - APB3 slave, ID and PSTATUS, pclk side of the handshake, interrupt output
   * - ``clock_reset``
     - all
     - Root clock muxes, divided-clock gates and their count, reset synchronizers and sequence, forwarded clocks

Clock gates, clock muxes, synchronizers and SRAMs are instantiated only through the wrappers
``clock_gate``, ``clock_mux``, ``sync_bit``, ``replay_ram``, ``map_ram`` and ``record_ram``.
Behavioural models of the three macros, with the pins of their LEF views, are in ``sim/``.

Datapath
--------

A flit at x8 is 32 bytes a lane, so each lane carries a flit in four clk_lane cycles and the block
receives a flit every two clk_flit cycles. Inside the block a flit moves as two 1,024-bit halves,
one a clk_flit cycle. At x4 and x2 the halves come two and four clk_flit cycles apart, and the flit
pipeline holds the first half until the second arrives.

The lane front-end undoes the transmitter's steps in reverse order: precoding, Gray coding and
scrambling. Precoding is removed first because it acts on levels, and Gray decoding must see the
levels that the transmitter coded. Descrambling uses a keystream register that holds the next 64
key bits, so the decode stage is an XOR and a compare.

Lanes are aligned on sync ordered sets, which come at most 64 flits apart, so far more than twice
the skew range. Flit starts cannot align lanes because at x8 they repeat every 4 ns. Every word
carries its index since the last ordered set (modulo 16), and the words read together must carry
equal indices, so a lane that slips by any amount below 16 ns is caught at the next word. The
alignment is renewed at every ordered set, which is where a running lane's delay can change.
A lane that returns after an L0p narrowing is aligned on its own ordered set before it is admitted,
which keeps the old delay of a relocked lane from mixing two flits. The first alignment after reset
or relock waits until every lane with a valid input has a lock confirmed by a second ordered set,
because at the first one a lane that is turning on for a widening looks like a lane of the link,
and a lane that is still slipping looks like an idle one. It then releases the waiting lanes as
soon as every other lane is idle, so the earliest lane keeps only the skew as fill. Once every lane
has stopped no widening can be in progress, so every lane's lock counts as confirmed then.

After a narrowing the remaining lanes keep the fill that the stopped lanes' skew gave them, up to
``DESKEW_DEPTH`` words, and only ordered sets drain it, two words each. A lane that returns up to
``DESKEW_DEPTH`` words ahead of them waits at the widening ordered set for its lead and that fill,
less the two ordered-set words, so each FIFO holds 2 x ``DESKEW_DEPTH`` - 2 words. The first
alignment still gives a marked word up after ``DESKEW_DEPTH`` stored words, so larger skew at lock
leaves the link unaligned.

Latency
~~~~~~~

The budget is 11 clk_flit cycles, from the clk_lane edge at which the PHY presents the last lane
word of a flit to the clk_flit edge at which the last beat is valid at the capture port, at minimum
deskew fill and with TREADY high. The plan is 18 ns, 9 cycles.

.. list-table::
   :header-rows: 1

   * - Step
     - Clock
     - Time after the last lane word
   * - Last lane word presented at the PHY port
     - clk_lane
     - 0 ns
   * - Input register
     - clk_lane
     - 1 ns
   * - Decode register (precoding, Gray, descrambling, ordered-set detection)
     - clk_lane
     - 2 ns
   * - FIFO output register, through the bypass
     - clk_lane
     - 3 ns
   * - Second half complete in the launch register
     - clk_lane
     - 4 ns
   * - Capture in clk_flit
     - clk_flit
     - 5 or 6 ns
   * - Syndromes complete
     - clk_flit
     - 8 ns
   * - Location and magnitude
     - clk_flit
     - 10 ns
   * - First half corrected
     - clk_flit
     - 12 ns
   * - Second half corrected, CRC of the first half
     - clk_flit
     - 14 ns
   * - CRC of the second half and verdict
     - clk_flit
     - 16 ns
   * - Last beat at the port
     - clk_flit
     - 18 ns

The plan leaves 4 ns, two clk_flit stages, against the budget. Clock insertion and the output path
take about 0.5 ns of it in silicon, so one stage is kept for timing closure and one as margin.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Group
     - Macro
     - Count
     - Clock
     - Address
     - Word
   * - Replay log
     - fakeram_256x128
     - 8
     - clk_flit
     - flit index (7 bits), half (1 bit)
     - macro m holds bits 128m+127:128m of the half
   * - Error maps
     - fakeregfile_128x64
     - 8
     - clk_log
     - position (5 bits), class (2 bits)
     - one 64-bit counter; macro n is lane n
   * - Record queue
     - fakeregfile_64x64
     - 2
     - clk_log
     - queue slot (6 bits)
     - bank 0 summary record, bank 1 position record

The log macros are single port, so software reads the log only while it is frozen. The map and
record macros are written and read on one clock. A read of the word that is written at the same
edge returns the old word, so the mapper forwards its own results to back-to-back updates. The
fakeram and fakeregfile views have only a typical timing model, which sign-off derates by 10%.
Figures that depend on them are estimates.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Sinks
   * - clk_lane
     - port, from the PHY
     - 1.0 ns
     - front-ends, FIFOs, regather, clock enables
   * - clk_flit
     - clk_lane gated to every second pulse (25% duty cycle)
     - 2.0 ns
     - flit pipeline, capture port, replay log
   * - clk_log
     - clk_lane gated to every fourth pulse (12.5% duty cycle)
     - 4.0 ns
     - burst queue, mapper, record queue, register bank
   * - pclk
     - port, asynchronous
     - 10.0 ns
     - APB slave
   * - test_clk
     - port, shift mode only
     - 10.0 ns
     - every flop through the two root muxes and the open clock gates
   * - cap_clk, trg_clk
     - clk_flit and clk_log forwarded to output ports
     - 2.0 and 4.0 ns
     - capture and trigger blocks

The divided clocks are made by two integrated clock gates on clk_lane, ``u_flit_gate`` and
``u_log_gate``, which sit beside the clk_lane root mux. A 2-bit count on clk_lane sets their
registered enables, so that ``u_flit_gate`` passes every second clk_lane pulse and ``u_log_gate``
every fourth, each of them one that ``u_flit_gate`` also passes. clk_flit is therefore high for
0.5 ns and low for 1.5 ns, and clk_log high for 0.5 ns and low for 3.5 ns. Both rise and fall
with clk_lane. The enables change only after a rising edge, while the gates' latches are closed,
so no divided clock ever gets a short pulse. The generated clocks are defined on the gate
outputs. In shift mode both gates are open, so test_clk reaches every clk_lane, clk_flit and
clk_log sink through the one clk_lane root mux.

All paths among clk_lane, clk_flit and clk_log are timed single-cycle, with no false path,
multicycle path or clock group among them. A value crosses from a faster to a slower of these clocks
in a register that the launching side loads together with a toggle bit and then holds for at least
one period of the capturing clock. The capturing side compares the toggle with its own copy at each
edge. When the launch and capture edges coincide, the capture sees the old value, which hold timing
guarantees, and takes the new value at its next edge. The lane-to-flit transfer therefore gets one
clk_lane period and the flit-to-log transfer one clk_flit period.

pclk crosses into clk_log alone, through a 4-phase handshake: a request level and held address and
data from pclk, an acknowledge level and held read data from clk_log, each level through a two-stage
``sync_bit``. The held data are timed by ``set_max_delay -ignore_clock_latency`` of the destination
period with ``set_false_path -hold``. The interrupt level crosses the same way. Every datapath
register lives in the clk_log domain, and the register bank reads the clk_lane and clk_flit
counters and status over timed synchronous paths.

Resets
------

The reset rules at the ports are in the interface specification. Inside, ``rst_n`` is sampled by
two ordinary clk_lane flops on both edges, so no path from the pin reaches the clock enables or a
clock without them. The clk_lane reset sequencer then asserts the clk_flit and clk_log resets, which act
on running clocks and clear ``cap_tvalid`` and ``trg_rec_valid`` on a clock edge. Sixteen clk_lane
cycles later it holds both clock enables low, so the divided clocks stop low after a whole pulse.
Later in the stop it clears the count, so after release the divided clocks restart with a fixed
phase, and the flit and log resets end 16 clk_lane cycles later.
The internal reset lasts at least 64 clk_lane cycles, long enough for the pclk copy to be seen and
for any waiting APB access to be ended with PSLVERR.

The sequencer itself has no reset. After power-up or a scan shift it can start in the stopped
state, where the divided clocks would stay low, the flit and log resets would not act, and
``cap_tvalid``, ``cap_tlast`` and ``trg_rec_valid`` would keep their start values. While the reset
is requested, the stopped state therefore returns to flushing until both domain resets are
asserted and those three outputs are low. In normal operation this already holds when the clocks
stop, so the sequence above is unchanged. The domain resets and the three outputs reach the
clk_lane sequencer over timed single-cycle paths from clk_flit and clk_log.

``presetn`` is sampled by two pclk flops on both edges and resets the APB slave alone. Its request
level falls, and a new request waits until the acknowledge of the last one has fallen, so the
handshake restarts cleanly.

The datapath uses synchronous resets, because no ASAP7 scan flop has an asynchronous reset. No flop
has an asynchronous reset.

Modes and scan
--------------

In func mode ``test_mode`` and ``scan_en`` are 0 by case analysis. In shift mode both are 1, both
root muxes select test_clk, the clock enables are held, and every clock gate is open. Scan chains are
stitched by location after placement, each inside one functional clock domain, and none ends on a
synchronizer's first stage. The 40 chains share the 20,905 scan flops of run R15 in proportion to each
domain's flops, so no chain is longer than 600 flops.

.. list-table::
   :header-rows: 1

   * - Domain
     - Scan flops
     - Chains
     - Length
   * - clk_lane
     - 7,909
     - 15 (scan_in 0 to 14)
     - 527 to 528
   * - clk_flit
     - 10,370
     - 19 (15 to 33)
     - 545 to 546
   * - clk_log
     - 2,560
     - 5 (34 to 38)
     - 512
   * - pclk
     - 66
     - 1 (39)
     - 66

The scan flop has only an inverted output, so a chain of odd length inverts from ``scan_in`` to
``scan_out``. ``build/fec_analyzer/reports/scan_chains.txt`` lists each chain's length, polarity
and end flops, and ``make scan-sim`` shifts patterns through every chain of the stitched netlist
and checks each length and polarity. The 12 synchronizer flops stay plain flops on no chain.

Size
----

The plan estimated about 60,000 cells against the specification's 50,000 placed instances. The
first full synthesis (run P1, DESKEW_DEPTH 6) gave about 100,000 cells. At depth 4 the scan netlist
of run R16 has 114,425 cells with 20,905 scan flops. The largest parts are the deskew FIFOs and
regather (about 35,000 cells at depth 4 in their unit synthesis, run U2), the 1,024-bit CRC tree
(about 19,000 cells in its unit synthesis), the syndrome and correction stages (about 17,000), the
inverters that follow the scan flops' inverted outputs, and the data registers of the flit
pipeline.

``DESKEW_DEPTH`` moves the size the most. Each deskew FIFO holds 2 x ``DESKEW_DEPTH`` - 2 words of
about 70 bits, so a step of depth adds two words in each of the eight FIFOs, about 1,140 flops and
6,700 cells (run U2). ASAP7 has no flop with an enable, so every held bit costs a flop and a
multiplexer. The depth is set to 4, the value in the accepted range of 4 to 8 that comes nearest to
the target, so the block absorbs 4 ns of lane skew. The count stays about twice the target. Every
cell serves the function, and the gap is listed as open in the README.

RTL freeze
----------

The RTL is frozen at the commit that declares it in the README. The frozen netlist fixes the
outline at a die of 215.14 x 278.64 um (core 210.82 x 274.32 um), whose derivation is in the
floorplan's Outline section. After freeze, an RTL change needs a reason from a report, a review
finding or a failing test, written in its commit message, and the outline stays as it is.

Four changes have followed. Gate simulation from random start states showed that the reset
sequencer could start stopped and hold the divided domains out of reset (design review row 28),
so the stopped state now flushes again until both domain resets have acted. The divided clocks
became clock gates on clk_lane (design review rows 29 to 39, from the clock report of run R2), and
the precode controls cross into an ordinary clk_lane register before the phy_ctl port registers
(row 40).

The error mapper had a copy of the operation register for each lane in its issue and modify
stages, although every lane loads the same operation. Synthesis merged the eight copies into
one, and after the divided clocks became clock gates the rtl check of sign-off could no longer
pair the merged copies in every run. The RTL now holds one operation register per stage, as the
netlist already did.

Verification
------------

The Python reference model in ``model/`` implements the flit coding, striping, scrambling and line
coding, and the verdicts, classes, map positions and records. It writes the flit vectors in
``tests/cases/``, which one testbench run sends through the design. The model works on whole
flits at a given width. It has no lane skew, deskew FIFOs, alignment or width changes, so those
rules of the interface specification (the pending lane's hold and join among them) are checked
only by the testbench, whose transmitter and scoreboard follow that specification.

The self-checking testbench in ``tb/`` is written from the interface specification by someone other
than the RTL's author. Its twelve runs are the sustained x8 workload (which prints
``FIGURE flit_interval_cycles`` and ``FIGURE latency_cycles``), error injection of every class,
L0p width changes under skew, skew across the FIFO range with an alignment error, backpressure,
APB and indirect access, queue overflows, each reset alone and both together at minimum length,
symbol lock, and the model's vectors. Every run asserts the divided-clock alignment on the
forwarded clocks.

A SymbiYosys proof shows that the mapper's read-modify-write never loses or double-counts an update.
A short four-state simulation in Icarus shows that no control output is unknown after reset.
