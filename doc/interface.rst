fec_analyzer interface
======================

fec_analyzer receives one direction of a PCIe 6.0 x8 link in flit mode from the PHY deserializers,
rebuilds and corrects every 256-byte flit, and hands it to the capture block with its verdict.
Errors are counted per lane, byte position and class, error records go to the trigger block, and
the last 128 raw flits are kept for software. This document gives what you can see at the ports and
registers, fully enough to verify the block from. The plan (the design specification) gives the
structure behind it.

Code values that come from the PCI Express Base Specification, Revision 6.0 (flit-mode FEC, CRC,
scrambling, precoding and Gray coding) are stated here as the design uses them. Each of those values
is marked *to be confirmed* and can change in one place in the RTL, the reference model and the
testbench.

Ports
-----

Each port is driven or loaded as a BUFx2_ASAP7_75t_R with 10 fF. Budgets are the specification's.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Budget and function
   * - ``clk_lane``
     - in
     - 1
     - west
     - (clock)
     - 1.0 GHz lane clock from the PHY
   * - ``rst_n``
     - in
     - 1
     - west
     - async
     - datapath reset, active low (see Resets)
   * - ``phy_rx_data``
     - in
     - 512
     - west
     - clk_lane
     - lane n is bits 64n+63:64n; input delay 650 ps
   * - ``phy_rx_valid``
     - in
     - 8
     - west
     - clk_lane
     - lane n carries link data in this cycle; input delay 650 ps
   * - ``phy_ctl_slip``
     - out
     - 8
     - west
     - clk_lane
     - one-cycle request to slip lane n by one PAM4 symbol; output delay 650 ps from the clock pin
   * - ``phy_ctl_precode``
     - out
     - 8
     - west
     - clk_lane
     - precoding is on for lane n (register PRECODE); output delay 650 ps from the clock pin
   * - ``cap_clk``
     - out
     - 1
     - east
     - (clock)
     - forwarded clk_flit, 500 MHz, high 0.5 ns and low 1.5 ns (see Clocks)
   * - ``cap_tdata``
     - out
     - 1024
     - east
     - cap_clk
     - corrected flit bytes, byte k at bits 8k+7:8k; output delay 900 ps
   * - ``cap_tuser``
     - out
     - 64
     - east
     - cap_clk
     - verdict on the last beat, zero on the first; output delay 900 ps
   * - ``cap_tvalid``, ``cap_tlast``
     - out
     - 1
     - east
     - cap_clk
     - AXI4-Stream; output delay 900 ps
   * - ``cap_tready``
     - in
     - 1
     - east
     - cap_clk
     - AXI4-Stream; input delay 800 ps
   * - ``trg_clk``
     - out
     - 1
     - north
     - (clock)
     - forwarded clk_log, 250 MHz, high 0.5 ns and low 3.5 ns (see Clocks)
   * - ``trg_rec_valid``
     - out
     - 1
     - north
     - trg_clk
     - one record in this cycle; output delay 2.0 ns
   * - ``trg_rec_data``
     - out
     - 64
     - north
     - trg_clk
     - record (see Records); output delay 2.0 ns
   * - ``pclk``, ``presetn``
     - in
     - 1
     - south
     - (clock), async
     - 100 MHz APB clock, asynchronous to clk_lane; APB reset, active low
   * - ``paddr``
     - in
     - 12
     - south
     - pclk
     - APB3; input delay 5.0 ns
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1
     - south
     - pclk
     - APB3; input delay 5.0 ns
   * - ``pwdata``
     - in
     - 32
     - south
     - pclk
     - APB3; input delay 5.0 ns
   * - ``prdata``
     - out
     - 32
     - south
     - pclk
     - APB3; output delay 5.0 ns
   * - ``pready``, ``pslverr``
     - out
     - 1
     - south
     - pclk
     - APB3; output delay 5.0 ns
   * - ``irq``
     - out
     - 1
     - south
     - pclk
     - level interrupt, OR of enabled IRQ_STATUS bits; output delay 5.0 ns
   * - ``test_clk``
     - in
     - 1
     - south
     - (clock)
     - 100 MHz scan shift clock
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - south
     - static
     - 0 in functional mode, 1 in shift mode
   * - ``scan_in``
     - in
     - 40
     - south
     - test_clk
     - scan chain inputs
   * - ``scan_out``
     - out
     - 40
     - south
     - test_clk
     - scan chain outputs; driven low until the chains are stitched

Lane stream
-----------

Symbols and decoding
~~~~~~~~~~~~~~~~~~~~

Each clk_lane cycle brings one 64-bit word a lane: 32 PAM4 symbols. Symbol k (k = 0 to 31, in time
order) is the received level R(k) in bits 2k+1:2k of the lane's slice of ``phy_rx_data``. The block
decodes it in this order:

1. Precoding removal, where PRECODE bit n is set: L(k) = (R(k) + R(k-1)) mod 4, with R(-1) the last
   symbol of the lane's previous valid word (0 after reset), kept whether precoding is on or not.
   Otherwise L(k) = R(k).
2. Gray decoding of L(k) to two bits {b1, b0}: level 0 gives 00, 1 gives 01, 2 gives 11, 3 gives 10.
   Decoded bit d(2k) is b0 and d(2k+1) is b1, so byte j of the word is d(8j+7:8j).
3. Descrambling of data words (not of ordered sets) with the lane's scrambler.

A transmitter that matches this applies the inverse steps in reverse order: scramble, Gray encode,
and precode with R(k) = (L(k) - R(k-1)) mod 4. The order and the sum are *to be confirmed*.

Scrambler
~~~~~~~~~

Each lane has the 23-bit scrambling LFSR of the Base Specification, D0 to D22, for the polynomial
x^23 + x^21 + x^16 + x^8 + x^5 + x^2 + 1, in its Galois form. At the first data word after each
sync ordered set it is loaded with the lane's seed, seed bit j in Dj. For each data bit, in the
order d(0) to d(63), the key bit is D22 and the data bit is XORed with it. The register then
shifts: D0 takes D22, and Dj takes D(j-1), XORed with D22 for j = 2, 5, 8, 16 and 21. The key
stream therefore starts D22, D21, D20 ^ D22, and obeys k(i) = k(i-2) ^ k(i-7) ^ k(i-15) ^ k(i-18)
^ k(i-21) ^ k(i-23). The register advances 64 steps for every data word. Ordered-set words neither
use nor advance it. Seeds (*to be confirmed*):

.. list-table::
   :header-rows: 1

   * - Lane
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Seed
     - 1DBFBC
     - 0607BB
     - 1EC760
     - 18C0DB
     - 010F12
     - 19CFC9
     - 0277CE
     - 1BB807

Sync ordered sets
~~~~~~~~~~~~~~~~~

A sync ordered set is two words on each active lane, after decoding (not scrambled):
SOS0 = 64'h4B65_D1C3_0F87_2E59, then SOS1 = 64'hB49A_2E3C_F078_D1A6. The transmitter sends one on
every active lane at the same flit boundary, at least once every 64 flits. The word after an ordered
set is the first word of a flit.

Symbol lock
~~~~~~~~~~~

A lane is unlocked after reset, after CTRL.RELOCK, and in every cycle in which its
``phy_rx_valid`` bit is low. An unlocked lane with ``phy_rx_valid`` high looks for SOS0 followed by
SOS1 in consecutive words. Once it finds them it is locked, and the word after them carries the
mark of a new flit. If it finds no SOS0 in 2,048 consecutive valid cycles, it pulses its
``phy_ctl_slip`` bit for one cycle and starts counting again; the PHY then moves its word boundary
one symbol (2 bits) later. The window is longer than the ordered-set spacing at x2 (1,026 cycles),
so a lane with the right boundary never slips away from it. CTRL.RELOCK does not restart the slip
count of a lane that is already searching. A locked lane that sees SOS0 not followed by SOS1
becomes unlocked, and the SOS0 that unlocks it also starts its search, so a locked lane that sees
SOS0, SOS0, SOS1 locks at once. The lane's lock bit is in STATUS.

The PHY must drop ``phy_rx_valid`` for a cycle when it moves a word boundary other than for a slip
request. A boundary moved otherwise is not detected: the lane stays locked and the link unaligned
until CTRL.RELOCK.

Striping
~~~~~~~~

At width W (8, 4 or 2; lanes 0 to W-1), flit byte i travels on lane i mod W as lane byte
b = i div W, which is byte b mod 8 of the lane's word b div 8 after the flit's first word. A flit takes
4 words a lane at x8, 8 at x4 and 16 at x2.

Deskew, alignment and width
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane has a deskew FIFO of 2 x ``DESKEW_DEPTH`` - 2 words (6) and an output register. A word
passes straight to the output register when the FIFO is empty, and a word can be written into a full
FIFO in a cycle in which one is read, so skew of up to ``DESKEW_DEPTH`` clk_lane cycles between the
earliest and the latest active lane, measured at the ports, is absorbed. The words above
``DESKEW_DEPTH`` are for a lane that joins after a narrowing: the admitted lanes keep the fill that
the stopped lanes' skew gave them until ordered sets drain it (two words each), and the joining lane
waits for that fill as well as for its own lead. Ordered-set words are not stored, also on an
unlocked lane. In every other cycle a lane writes one word, and an unlocked or idle lane writes one
with its valid bit low. The word after an ordered set carries a mark, and each word carries its
index since the last ordered set, modulo 16.

A lane's lock is confirmed by the next sync ordered set that it sees while locked, and a lane that
the link has admitted counts as confirmed. Reset, CTRL.RELOCK, SOS0 not followed by SOS1 and an
aligned link that leaves the lane out end the confirmation, and a low ``phy_rx_valid`` does not.
Once every lane has stopped, every lane counts as confirmed: after a flit boundary with the empty
pattern (below), and while the link is unaligned, if it has been aligned since reset or
CTRL.RELOCK, in every cycle in which ``phy_rx_valid`` is low on every lane.
``phy_rx_valid`` must be high on every lane of the link before the first lock, and low on every
lane outside it, because a lane whose ``phy_rx_valid`` is high without a confirmed lock holds the
first alignment.

The link is unaligned after reset, after CTRL.RELOCK and after an alignment error. While it is
unaligned, the words of every lane are discarded, except that a lane whose next word is valid and
marked waits. A discarded lane drops its stored words at once, but a stored word that is valid and
marked becomes its next word, and the words behind it stay, unless the lane overflowed (below). The
waiting lanes are released together, become the admitted lanes, and the link is aligned, as soon as
no lane has ``phy_rx_valid`` high without a confirmed lock and every other lane presents a word with
its valid bit low. A lane between the two words of an ordered set presents no word and holds the
release. A lane of the link whose ordered set starts up to ``DESKEW_DEPTH`` cycles after the
earliest lane's holds the release, also when its ``phy_rx_valid`` rises with that ordered set. After
reset and after CTRL.RELOCK the link therefore aligns at the second ordered set, and after every
lane has stopped at the ordered set with which the lanes return. A waiting lane that has stored
``DESKEW_DEPTH`` words while the release is held drops its marked word and waits for the next
ordered set, so skew above ``DESKEW_DEPTH`` at lock leaves the link unaligned. The read that
releases the waiting lanes is a flit boundary (below). While the link is unaligned ALIGN_ERR does
not count, and WIDTH_ERR counts only at a release whose lanes form no width.

While the link is aligned:

- The admitted lanes are read in step, in each cycle in which every admitted lane has a word and
  none presents a mark. An admitted lane whose word has its valid bit low is read in every cycle.
- At an ordered set, an admitted lane that presents its marked word waits until every admitted
  lane presents a marked word or one with its valid bit low, and every joining lane (below)
  presents its marked word. They are then read together.
- A lane that is neither admitted nor pending drops its stored words at once, as a discarded
  lane does while the link is unaligned, and its later words as they come.
- A lane that is not admitted and presents a valid marked word becomes pending. The admitted
  lanes can read the same ordered set up to ``DESKEW_DEPTH`` + F - 2 cycles later, where F is the
  least number of words stored in the FIFO of an admitted lane whose word is valid in the cycle in
  which the lane becomes pending, because the lane can lead them by ``DESKEW_DEPTH`` cycles and
  they store no ordered-set words. For that many cycles as a pending lane, and for at least
  ``DESKEW_DEPTH``, it drops its words and does not join at an ordered set that the admitted lanes
  read then. After that it joins at the next ordered set of the admitted lanes, is aligned with
  them there, and is admitted with them.
- Admitted lanes that present marked and valid unmarked words in the same cycle, unequal indices
  among the valid words read together, a wait of more than ``DESKEW_DEPTH`` + 2 cycles, or a FIFO
  overflow of an admitted or pending lane (a write into its full FIFO in a cycle in which none is
  read) is an alignment error. It counts once in ALIGN_ERR, drops the flit in progress, and makes
  the link unaligned. Lanes whose marked words are at hand are then released again at that ordered
  set; lanes that overflowed or waited too long give it up, and the link aligns at the next one.

Flit boundaries are the reads at an ordered set and the reads after each complete flit. At each
boundary the admitted lanes become those whose words have their valid bit set. Lanes 0 to 7 give
x8, lanes 0 to 3 give x4 and lanes 0 and 1 give x2. Any other pattern, and a valid bit that falls
inside a flit, is a width error: it counts once in WIDTH_ERR, the flit in progress is dropped, and
words are discarded up to the next marked word, where flits start again. STATUS shows width code
0 until then. When every lane stops at a flit boundary, the empty pattern counts once in WIDTH_ERR,
no alignment error is counted, and the link is unaligned until the lanes return with an ordered
set. A marked word read inside a flit starts a new flit with that word as its first, and the
partial flit is dropped without a count.

An L0p change therefore looks like this at the ports. To narrow, the transmitter stops the upper
lanes at a flit boundary. To widen, each returning lane carries exactly one sync ordered set on
which the block locks it (the lane becomes pending there), which may be one that the admitted lanes
carry too, and the next ordered set, which every lane of the new width carries, starts the wider
flits. Ordered sets must be at least
``DESKEW_DEPTH`` + 6 cycles apart, counted from the first word of one to the first word of the next,
on any lanes. The widening rule is *to be confirmed* against the Base Specification's L0p sequence.

Note that the word index is counted on each lane from its own ordered set. A word that the PHY
gains or loses on a running lane between two ordered sets is therefore not seen until the next
ordered set, where it is an alignment error. The flits in between are corrupted and are counted
by the FEC and CRC checks.

Flit coding
-----------

A flit is 256 bytes: bytes 0 to 241 are payload (TLP and DLP bytes), 242 to 249 the CRC, and 250 to
255 the check bytes of the three Reed-Solomon codewords.

CRC
~~~

The CRC is 64 bits with the generator 0x42F0E1EBA9EA3693 (x^64 implied), initial value 0, no
reflection and no final XOR, over bytes 0 to 241, each byte most significant bit first. Byte 242
holds bits 63:56 of the CRC and byte 249 bits 7:0. The generator and byte order are *to be
confirmed*.

Reed-Solomon codewords
~~~~~~~~~~~~~~~~~~~~~~

Symbols are bytes in GF(2^8) with the field polynomial x^8 + x^4 + x^3 + x^2 + 1 (0x11D), and alpha
is 0x02. Codeword c (0, 1 or 2) holds the flit bytes i with i mod 3 = c, in increasing order; it has
n = 86 symbols for c = 0 and 85 for c = 1 and 2. Flit byte i is coefficient j = n - 1 - (i div 3), so
the last two bytes of each codeword (250 to 255) are the coefficients of x^1 and x^0. The check
bytes make S0 = sum of the coefficients and S1 = sum of coefficient j times alpha^j both zero.
The polynomial, alpha and byte map are *to be confirmed*.

The corrector computes S0 and S1 of each codeword on the received flit.

.. list-table::
   :header-rows: 1

   * - S0
     - S1
     - Outcome
   * - 0
     - 0
     - no error
   * - not 0
     - S0 times alpha^j for some j below n
     - corrected: byte at coefficient j is XORed with S0 (the magnitude)
   * - any other, including S0 = 0 with S1 not 0, and S0 not 0 with S1 = 0
     -
     - uncorrectable: the codeword is passed on as received

Note that with two check bytes about a third of the double errors in one codeword are corrected into
a third byte. The CRC then fails, and the correction counts in class 3. Corrections of CRC and check
bytes count like those of any other byte.

The CRC is checked on the corrected flit. A flit is clean when no codeword is corrected or
uncorrectable and the CRC matches. Otherwise it is errored.

Capture stream
--------------

Each flit leaves as two beats of the AXI4-Stream on ``cap_clk``: bytes 0 to 127, then bytes 128 to
255 with ``cap_tlast`` high. Bytes are corrected bytes, including the CRC and check bytes as
corrected. ``cap_tuser`` is zero on the first beat and carries the verdict on the last.

.. list-table::
   :header-rows: 1

   * - cap_tuser bits
     - Field
   * - 0
     - CRC matches
   * - 3:1
     - codeword 0 to 2 corrected
   * - 6:4
     - codeword 0 to 2 uncorrectable
   * - 8:7
     - width: 1 x2, 2 x4, 3 x8
   * - 15:9
     - replay log index of the flit (0 when it was not written)
   * - 16
     - the flit was written to the replay log
   * - 31:17
     - zero
   * - 63:32
     - flit sequence number (FLIT_COUNT before this flit)

The port holds the beat on the port and a buffer of two beats. A flit is taken when its first
beat reaches the port logic and the buffer is empty at that clock edge, where a single buffered
beat that moves to the port at the same edge counts as leaving the buffer empty. Otherwise the flit
is dropped whole and counted once in CAP_DROP; the replay log, counters, maps and records still see
it. A flit that is taken is never cut: once its first beat is valid, its last beat follows before
any other. While ``cap_tvalid`` is high and ``cap_tready`` low, ``cap_tdata``, ``cap_tuser`` and
``cap_tlast`` hold. After a datapath reset ``cap_tvalid`` and ``cap_tlast`` are low until the
first beat. With ``cap_tready`` high the last beat of a flit is valid one clk_flit cycle
after its first.

Records
-------

Every errored flit gives a record pair: a summary record, then a position record, on consecutive
``trg_clk`` cycles while the queue is not empty. The queue holds 64 pairs, the pair being sent
included. A pair that arrives while 64 are held is dropped whole and counted in RECORD_DROP, even
if a pair leaves in the same cycle.

.. list-table::
   :header-rows: 1

   * - Summary record bits
     - Field
   * - 31:0
     - flit sequence number
   * - 32
     - CRC matches
   * - 35:33
     - codeword 0 to 2 corrected
   * - 38:36
     - codeword 0 to 2 uncorrectable
   * - 40:39
     - width code
   * - 47:41
     - replay log index (0 when not written)
   * - 48
     - written to the replay log
   * - 61:49
     - zero
   * - 63:62
     - 01

.. list-table::
   :header-rows: 1

   * - Position record bits
     - Field
   * - 20c+7:20c
     - codeword c: flit byte index of the correction (c = 0, 1, 2)
   * - 20c+15:20c+8
     - codeword c: magnitude
   * - 20c+17:20c+16
     - codeword c: error class
   * - 20c+18
     - zero
   * - 20c+19
     - codeword c corrected (fields of a codeword that is not corrected are zero)
   * - 61:60
     - zero
   * - 63:62
     - 10

Error maps
----------

Each lane has 32 positions times 4 classes of 64-bit counters that wrap. A correction of flit byte i
at width W counts on lane i mod W at position (i div W) mod 32, so at x4 lane bytes b and b+32 share a
position, and at x2 bytes b, b+32, b+64 and b+96. Its class is:

.. list-table::
   :header-rows: 1

   * - Class
     - Correction
   * - 0
     - magnitude has one bit set, in a flit whose CRC matches
   * - 1
     - magnitude is both bits of one symbol (3 shifted by an even number), CRC matches
   * - 2
     - any other magnitude, CRC matches
   * - 3
     - any magnitude, in a flit whose CRC fails after correction

Bundles of errored flits that carry a correction wait in a burst queue of 16, the bundle in service
included. A bundle with no correction (only uncorrectable codewords or a CRC failure) is not
queued and never counts in BUNDLE_DROP. The maps take one update a lane per clk_log cycle, so a
bundle with corrections on three different lanes takes one cycle and one with three corrections on
one lane takes three. A bundle is applied whole, never interleaved with a clear or an APB access.
With no APB map access and no clear, a burst of 16 errored flits is absorbed whatever their
corrections, and one correction a flit is absorbed at any rate. A bundle that arrives while 16 are
held is dropped whole and counted in BUNDLE_DROP, even if one leaves in the same cycle; its record
pair is still queued. Two updates of one counter in consecutive cycles both count.

The maps are cleared by a sweep of 128 clk_log cycles after every datapath reset and after
CTRL.MAP_CLEAR. While a sweep runs (STATUS bit 20), bundles wait in the queue, and those beyond its
16 entries are dropped and counted. An APB map access is served after the bundle in service and
ahead of later bundles.

Registers
---------

Registers are 32 bits at word addresses (``paddr[1:0]`` is ignored). ID and PSTATUS are on pclk and
always answer. The rest belong to the datapath and are reached through a handshake into the clk_log
domain, so an access takes 6 to 8 pclk cycles, counted from the setup cycle to the cycle in
which PREADY is high, both included, and up to 9 when it follows another datapath access without
an idle cycle. A map access also passes the mapper's issue, read
and modify stages, three clk_log cycles, so it takes 6 to 10 pclk cycles with the mapper idle, and
more while a bundle is being applied. While the datapath is in reset (PSTATUS.DP_RESET),
an access to them ends at once with PSLVERR, and one that is waiting when the reset comes ends with
PSLVERR. An unmapped address ends with PSLVERR. A write to a read-only register is ignored. Bits outside
the fields read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0xFEC60801
     - block identifier
   * - 0x004
     - PSTATUS
     - RO
     - 1
     - 0 DP_RESET: the pclk copy of the datapath reset
   * - 0x010
     - CTRL
     - W
     - 0
     - 0 RELOCK: unlock every lane and restart alignment, within the clk_log cycle in which the
       write takes effect and before PREADY rises, with no count; 1 MAP_CLEAR: clear every map
       counter (128 clk_log cycles). Both read 0.
   * - 0x014
     - PRECODE
     - RW
     - 0
     - 7:0 precoding on for lane n; drives ``phy_ctl_precode``
   * - 0x018
     - LOG_CTRL
     - RW
     - 0
     - 0 FREEZE; 1 AUTO_FREEZE: freeze after an errored flit with an uncorrectable codeword or a
       failed CRC; 2 RELEASE (write 1, reads 0): end an automatic freeze
   * - 0x01C
     - STATUS
     - RO
     - 0
     - 7:0 lanes locked; 15:8 lanes admitted; 16 aligned; 18:17 width code; 19 log frozen;
       20 map clear running
   * - 0x020
     - IRQ_STATUS
     - W1C
     - 0
     - 0 uncorrectable codeword; 1 CRC failure; 2 capture drop; 3 bundle drop; 4 record drop;
       5 alignment error; 6 width error; 7 automatic freeze
   * - 0x024
     - IRQ_ENABLE
     - RW
     - 0
     - 7:0 enables for IRQ_STATUS
   * - 0x030
     - FLIT_COUNT
     - RO
     - 0
     - flits out of the corrector
   * - 0x034
     - CLEAN_COUNT
     - RO
     - 0
     - clean flits
   * - 0x038
     - CORRECTED_CW
     - RO
     - 0
     - corrected codewords
   * - 0x03C
     - UNCORRECTABLE_CW
     - RO
     - 0
     - uncorrectable codewords
   * - 0x040
     - CRC_FAIL
     - RO
     - 0
     - flits whose CRC fails after correction
   * - 0x044
     - CAP_DROP
     - RO
     - 0
     - flits dropped at the capture port
   * - 0x048
     - BUNDLE_DROP
     - RO
     - 0
     - bundles dropped at a full burst queue
   * - 0x04C
     - RECORD_DROP
     - RO
     - 0
     - record pairs dropped at a full record queue
   * - 0x050
     - ALIGN_ERR
     - RO
     - 0
     - alignment errors
   * - 0x054
     - WIDTH_ERR
     - RO
     - 0
     - width errors
   * - 0x058
     - LOG_STATUS
     - RO
     - 0
     - 6:0 index of the next flit to be written; 14:8 index of the flit that caused an automatic
       freeze; 15 that index is valid; 23:16 flits held (0 to 128)
   * - 0x060
     - MAP_ADDR
     - RW
     - 0
     - 9:7 lane; 6:2 position; 1:0 class
   * - 0x068
     - MAP_DATA_LO
     - R, W
     - 0
     - read: the addressed counter's bits 31:0, and bits 63:32 are copied to MAP_DATA_HI;
       write (any value): clear the addressed counter
   * - 0x06C
     - MAP_DATA_HI
     - RO
     - 0
     - bits 63:32 from the last MAP_DATA_LO read
   * - 0x070
     - LOG_ADDR
     - RW
     - 0
     - 12:6 flit index; 5 half; 4:0 word: bytes 4w to 4w+3 of the half, byte 4w in bits 7:0
   * - 0x074
     - LOG_DATA
     - RO
     - 0
     - the addressed word of the replay log; PSLVERR unless the log is frozen

While the link is unaligned, the admitted lanes and the width code in STATUS read 0. While flits
are discarded after a width error, the width code reads 0 and the admitted lanes show the last
pattern.

Counters are 32 bits and wrap. IRQ_STATUS bits are set by the event in the clk_log domain and stay
set until written with 1; an event in the cycle of that write keeps its bit set. The irq output
passes through a two-stage pclk synchronizer and a pclk register, so it shows the result of a write
to IRQ_STATUS or IRQ_ENABLE from the pclk edge that raises PREADY for that write or from the next
edge, which completes the transfer. It therefore never changes before PREADY rises, and it has
changed by the end of the transfer (when no event sets an enabled bit meanwhile). A map access
(MAP_DATA_LO) while a clear runs ends with PSLVERR. CTRL.MAP_CLEAR written while a clear runs is
ignored. A write to LOG_DATA is ignored like any write to a read-only register.

Replay log
~~~~~~~~~~

Every flit that leaves the regather is written raw (as received, after descrambling and before
correction) at the next index, both halves or neither, and the index wraps at 128, so the log holds
the last 128 flits. A freeze, by FREEZE or automatically, takes effect at the next flit boundary, so
the log never holds half of a flit. With no flit being written the freeze takes effect at once, so
a freeze on an idle link is seen in STATUS within a few cycles. A first half is written into the
log only when its second half has come. A first half whose second half has not come within 8
clk_flit cycles, or that is followed by another first half, is given up: nothing is written, and
the flit held at that index stays whole. An automatic freeze comes from the verdict, which is a few flits
behind the writes, so the flit that caused it and up to four later flits are in the log, and
LOG_STATUS gives its index. It is taken only for a flit that was written, while AUTO_FREEZE is set
and no automatic freeze is in force; LOG_STATUS bit 15 shows that one is in force, RELEASE ends it,
and clearing AUTO_FREEZE does not. While the log is frozen, flits still pass to the capture port and
are reported there as not written. The flits held (LOG_STATUS bits 23:16) count whole flits.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - APB read of a counter in the clk_log cycle of an update to it
     - The read is served between two updates. It returns the value with or without that update
       (the order is free), never a mix of two values.
   * - APB clear of a counter in the cycle of an update to it
     - The update counts either before the clear (the counter ends at 0) or after it (the counter
       ends at 1); the order is free. No later update is lost.
   * - Two updates of one counter in consecutive clk_log cycles
     - Both count.
   * - LOG_DATA read against a log write or a freeze
     - Reads are served only while the log is frozen, when nothing writes. A read before the freeze
       has taken effect ends with PSLVERR.
   * - Full burst queue, record queue or capture buffer
     - The bundle, record pair or flit is dropped whole and counted, as above.
   * - Width change inside a flit
     - Width error: the flit is dropped, and flits start again at the next ordered set.
   * - MAP_CLEAR while updates arrive
     - A bundle being applied finishes first. Later bundles wait in the burst queue during the
       128 cycles of the clear and count after it; those beyond its 16 entries are dropped and
       counted.
   * - MAP_CLEAR while a clear runs
     - Ignored.
   * - IRQ_STATUS write of 1 in the cycle of a new event on that bit
     - The bit stays set.
   * - RELEASE against an automatic freeze being taken
     - The order is free. A freeze taken after the RELEASE stays.
   * - LOG_DATA read against RELEASE or FREEZE = 0
     - Both are APB accesses, so they never overlap: the read is served first or ends with PSLVERR.

Clocks
------

The block makes clk_flit and clk_log from clk_lane by passing every second and every fourth
clk_lane pulse. Both therefore rise and fall with clk_lane, and each is high for one clk_lane high
phase (0.5 ns). clk_flit is low for 1.5 ns and clk_log for 3.5 ns. Every clk_log pulse is also a
clk_flit pulse. ``cap_clk`` and ``trg_clk`` carry these waveforms to the capture and trigger blocks,
which must accept a 25% and a 12.5% duty cycle and sample on the rising edge. No pulse is ever
shorter than the clk_lane high phase, also when the clocks stop for a reset and when they restart.

Resets
------

``rst_n`` resets the datapath (the clk_lane, clk_flit and clk_log domains). Both of its edges are
synchronized to clk_lane, which must run while it is low. The block then stretches it: the
clk_flit and clk_log logic is reset on running clocks first, so ``cap_tvalid`` and
``trg_rec_valid`` fall on a clock edge, and 16 clk_lane cycles later the divided clocks stop low.
The internal reset lasts at least 64 clk_lane cycles, and at least until about 20 clk_lane cycles
after ``rst_n`` rises. The divided clocks restart 16 clk_lane cycles before it ends, so that the
flit and log domains leave reset on running clocks when it ends. The minimum length of ``rst_n`` low is 4 clk_lane cycles (4 ns).
A fall of ``rst_n`` during the internal reset extends it to about 20 clk_lane cycles after the last
rise. From power-up the divided clocks may not stop in the first reset, and its internal reset may
be shorter than 64 cycles; a ``rst_n`` pulse of the minimum length still resets the block.
PSTATUS.DP_RESET is set within 3 pclk cycles after ``rst_n`` falls.
After the reset the maps are cleared by a sweep of 128 clk_log cycles.

``presetn`` resets the pclk domain alone (the APB interface and the irq output register). Both of
its edges are synchronized to pclk, which must run while it is low. Its minimum length is 3 pclk
cycles (30 ns).

.. list-table::
   :header-rows: 1

   * - Port
     - During rst_n and the internal reset
     - During presetn
   * - ``phy_ctl_slip``, ``phy_ctl_precode``
     - 0 from 5 clk_lane cycles after ``rst_n`` falls
     - unaffected
   * - ``phy_rx_*``
     - ignored
     - unaffected
   * - ``cap_tvalid``, ``trg_rec_valid``
     - 0 from the first divided-clock edge after the reset reaches that domain, at most 12
       clk_lane cycles after ``rst_n`` falls
     - unaffected
   * - ``cap_clk``, ``trg_clk``
     - running for 16 clk_lane cycles, then low until 16 clk_lane cycles before the internal reset
       ends
     - unaffected
   * - APB
     - ID and PSTATUS answer; every other access ends with PSLVERR
     - ``pready`` low; an access waits until the reset ends and is then served
   * - ``irq``
     - 0 once the pclk domain sees the cleared status
     - 0, from 4 pclk cycles after ``presetn`` falls until 4 pclk cycles after it rises

A datapath reset can cut a flit or a record pair at the ports: a flit whose first beat was taken
may lose its last beat, and a summary record its position record. The capture and trigger blocks
must therefore be reset from the same ``rst_n``.

An access that starts in the first pclk cycle after ``rst_n`` rises ends with PSLVERR, because
PSTATUS.DP_RESET clears only two pclk cycles after the internal reset ends. The first access after
DP_RESET has cleared is served normally. An access that is waiting when ``rst_n`` falls ends with
PSLVERR, or with its correct answer when that answer was already on its way; a write in flight may
or may not take effect. An access to ID or PSTATUS in the first pclk cycle after ``presetn`` rises waits 2 or 3
cycles and is then served. A datapath access that starts within the first 5 pclk cycles after the
rise ends about 12 pclk cycles after it, because the request must first have been low for 4 pclk
cycles after the APB reset ends. ``presetn`` alone leaves the datapath running; an access in flight when
it falls may or may not take effect, and its answer is lost. ``rst_n`` alone leaves PRECODE and
every other datapath register at its reset value and the pclk registers as they were.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - test_mode
     - scan_en
     - Clocks
   * - func
     - 0
     - 0
     - clk_lane, divided clk_flit and clk_log, pclk
   * - shift
     - 1
     - 1
     - test_clk clocks every flip-flop; the clock enables are held, every clock gate is open,
       and ``cap_clk`` and ``trg_clk`` follow test_clk

Timing and rate
---------------

At x8 the block accepts one flit every 4 clk_lane cycles, so the capture port carries one flit
every 2 clk_flit cycles, apart from the 2-word gaps of ordered sets. The latency from the clk_lane
edge at which the PHY presents the last lane word of a flit to the clk_flit edge at which the last
beat is valid at the capture port is at most 11 clk_flit cycles, at minimum deskew fill and with
``cap_tready`` high. The latency is counted from the edge that launches the last lane word to the
edge that launches the last beat. It is 8.5 or 9.0 clk_flit cycles, by the phase of clk_flit against
the flit (9.0 to 9.5 counted between sampling edges). The testbench reports it as a real number: the
time in ns divided by 2.
