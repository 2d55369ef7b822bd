"""fec_analyzer reference model"""

from dataclasses import dataclass, field

FLIT_BYTES = 256
PAYLOAD_BYTES = 242
CRC_FIRST = 242
CHECK_FIRST = 250
CODEWORDS = 3
WIDTHS = (8, 4, 2)
WIDTH_CODE = {2: 1, 4: 2, 8: 3}
WORD_BYTES = 8
LOG_DEPTH = 128
MAP_POSITIONS = 32
MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1

# Code values (to be confirmed against the Base Specification)
CRC_POLY = 0x42F0E1EBA9EA3693
RS_FIELD_POLY = 0x11D
RS_ALPHA = 0x02
SCRAMBLER_SEEDS = (0x1DBFBC, 0x0607BB, 0x1EC760, 0x18C0DB,
                   0x010F12, 0x19CFC9, 0x0277CE, 0x1BB807)
SOS0 = 0x4B65_D1C3_0F87_2E59
SOS1 = 0xB49A_2E3C_F078_D1A6

# Gray code: two decoded bits {b1, b0} against the PAM4 level
GRAY_BITS_TO_LEVEL = (0, 1, 3, 2)
GRAY_LEVEL_TO_BITS = (0, 1, 3, 2)


# GF(2^8) tables

def _build_field():
    exp = [0] * 510
    log = [0] * 256
    value = 1
    for power in range(255):
        exp[power] = value
        log[value] = power
        value = _field_times_alpha(value)
    for power in range(255, 510):
        exp[power] = exp[power - 255]
    return exp, log


def _field_times_alpha(value):
    value <<= 1
    if value & 0x100:
        value ^= RS_FIELD_POLY
    return value


GF_EXP, GF_LOG = _build_field()


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return GF_EXP[GF_LOG[a] + GF_LOG[b]]


def gf_div(a, b):
    if b == 0:
        raise ZeroDivisionError("division by zero in GF(2^8)")
    if a == 0:
        return 0
    return GF_EXP[(GF_LOG[a] - GF_LOG[b]) % 255]


def gf_pow_alpha(power):
    return GF_EXP[power % 255]


# CRC

def crc64(data):
    crc = 0
    for byte in data:
        crc ^= byte << 56
        for _ in range(8):
            if crc & (1 << 63):
                crc = ((crc << 1) ^ CRC_POLY) & MASK64
            else:
                crc = (crc << 1) & MASK64
    return crc


def flit_crc(flit):
    return crc64(flit[:PAYLOAD_BYTES])


def crc_bytes(value):
    return value.to_bytes(8, "big")


def crc_matches(flit):
    return bytes(flit[CRC_FIRST:CHECK_FIRST]) == crc_bytes(flit_crc(flit))


# Reed-Solomon codeword map

def codeword_length(codeword):
    return len(range(codeword, FLIT_BYTES, CODEWORDS))


def coefficient_of(byte_index):
    codeword = byte_index % CODEWORDS
    return codeword_length(codeword) - 1 - byte_index // CODEWORDS


def byte_of(codeword, coefficient):
    return CODEWORDS * (codeword_length(codeword) - 1 - coefficient) + codeword


def codeword_bytes(codeword):
    return list(range(codeword, FLIT_BYTES, CODEWORDS))


def check_byte_indices(codeword):
    return byte_of(codeword, 1), byte_of(codeword, 0)


def syndromes(flit, codeword):
    s0 = 0
    s1 = 0
    for index in codeword_bytes(codeword):
        symbol = flit[index]
        s0 ^= symbol
        s1 ^= gf_mul(symbol, gf_pow_alpha(coefficient_of(index)))
    return s0, s1


def add_check_bytes(flit):
    """Fill bytes 250 to 255 so that S0 and S1 of every codeword are zero."""
    flit = bytearray(flit)
    for codeword in range(CODEWORDS):
        high, low = check_byte_indices(codeword)
        flit[high] = 0
        flit[low] = 0
        data_s0, data_s1 = syndromes(flit, codeword)

        # Solve p1 + p0 = S0 and p1 alpha + p0 = S1
        p1 = gf_div(data_s0 ^ data_s1, RS_ALPHA ^ 1)
        p0 = data_s0 ^ p1
        flit[high] = p1
        flit[low] = p0
    return flit


def build_flit(payload):
    if len(payload) != PAYLOAD_BYTES:
        raise ValueError(f"payload must be {PAYLOAD_BYTES} bytes, got {len(payload)}")
    flit = bytearray(FLIT_BYTES)
    flit[:PAYLOAD_BYTES] = payload
    flit[CRC_FIRST:CHECK_FIRST] = crc_bytes(crc64(payload))
    return add_check_bytes(flit)


# Correction

NO_ERROR = "none"
CORRECTED = "corrected"
UNCORRECTABLE = "uncorrectable"


@dataclass
class CodewordOutcome:
    codeword: int
    s0: int
    s1: int
    outcome: str
    byte_index: int = 0
    magnitude: int = 0


def codeword_outcome(flit, codeword):
    s0, s1 = syndromes(flit, codeword)
    if s0 == 0 and s1 == 0:
        return CodewordOutcome(codeword, s0, s1, NO_ERROR)
    if s0 == 0 or s1 == 0:
        return CodewordOutcome(codeword, s0, s1, UNCORRECTABLE)

    # Locate the error from S1 / S0 = alpha^j, j below n
    coefficient = (GF_LOG[s1] - GF_LOG[s0]) % 255
    if coefficient >= codeword_length(codeword):
        return CodewordOutcome(codeword, s0, s1, UNCORRECTABLE)
    return CodewordOutcome(codeword, s0, s1, CORRECTED, byte_of(codeword, coefficient), s0)


def correct_flit(received):
    corrected = bytearray(received)
    outcomes = [codeword_outcome(received, codeword) for codeword in range(CODEWORDS)]
    for outcome in outcomes:
        if outcome.outcome == CORRECTED:
            corrected[outcome.byte_index] ^= outcome.magnitude
    return corrected, outcomes


def verdict_bits(crc_ok, outcomes):
    bits = int(crc_ok)
    for outcome in outcomes:
        if outcome.outcome == CORRECTED:
            bits |= 1 << (1 + outcome.codeword)
        elif outcome.outcome == UNCORRECTABLE:
            bits |= 1 << (4 + outcome.codeword)
    return bits


def decode_flit(received):
    """Return the corrected flit, the verdict bits 6:0 and the codeword outcomes."""
    corrected, outcomes = correct_flit(received)
    crc_ok = crc_matches(corrected)
    return corrected, verdict_bits(crc_ok, outcomes), outcomes


# Error classes and map positions

def error_class(magnitude, crc_ok):
    if not crc_ok:
        return 3
    if magnitude != 0 and magnitude & (magnitude - 1) == 0:
        return 0
    if magnitude in (0x03, 0x0C, 0x30, 0xC0):
        return 1
    return 2


def map_lane(byte_index, width):
    return byte_index % width


def map_position(byte_index, width):
    return (byte_index // width) % MAP_POSITIONS


@dataclass
class Correction:
    codeword: int
    byte_index: int
    magnitude: int
    error_class: int
    lane: int
    position: int


@dataclass
class FlitResult:
    received: bytes
    corrected: bytes
    width: int
    sequence: int
    crc_ok: bool
    outcomes: list
    corrections: list
    clean: bool
    verdict: int
    tuser: int
    log_index: int
    log_written: bool
    summary_record: int = 0
    position_record: int = 0


def tuser_word(verdict, width, log_index, log_written, sequence):
    word = verdict & 0x7F
    word |= WIDTH_CODE[width] << 7
    word |= (log_index & 0x7F) << 9
    word |= int(log_written) << 16
    word |= (sequence & MASK32) << 32
    return word


def summary_record(verdict, width, log_index, log_written, sequence):
    record = sequence & MASK32
    record |= (verdict & 0x7F) << 32
    record |= WIDTH_CODE[width] << 39
    record |= (log_index & 0x7F) << 41
    record |= int(log_written) << 48
    record |= 0b01 << 62
    return record


def position_record(corrections):
    record = 0b10 << 62
    for correction in corrections:
        shift = 20 * correction.codeword
        fields = correction.byte_index
        fields |= correction.magnitude << 8
        fields |= correction.error_class << 16
        fields |= 1 << 19
        record |= fields << shift
    return record


# Analyzer state after the corrector

COUNTER_NAMES = ("FLIT_COUNT", "CLEAN_COUNT", "CORRECTED_CW", "UNCORRECTABLE_CW", "CRC_FAIL")


@dataclass
class Analyzer:
    counters: dict = field(default_factory=lambda: {name: 0 for name in COUNTER_NAMES})
    maps: dict = field(default_factory=dict)
    records: list = field(default_factory=list)
    log_next: int = 0

    def process(self, received, width, log_frozen=False):
        if width not in WIDTHS:
            raise ValueError(f"width must be one of {WIDTHS}, got {width}")
        corrected, verdict, outcomes = decode_flit(received)
        crc_ok = bool(verdict & 1)
        sequence = self.counters["FLIT_COUNT"]

        # Write the raw flit to the log unless frozen
        # Report index 0 for a flit that is not written
        log_written = not log_frozen
        log_index = self.log_next if log_written else 0
        if log_written:
            self.log_next = (self.log_next + 1) % LOG_DEPTH

        corrections = []
        for outcome in outcomes:
            if outcome.outcome != CORRECTED:
                continue
            corrections.append(Correction(
                codeword=outcome.codeword,
                byte_index=outcome.byte_index,
                magnitude=outcome.magnitude,
                error_class=error_class(outcome.magnitude, crc_ok),
                lane=map_lane(outcome.byte_index, width),
                position=map_position(outcome.byte_index, width)))
        clean = verdict == 1

        result = FlitResult(
            received=bytes(received), corrected=bytes(corrected), width=width,
            sequence=sequence, crc_ok=crc_ok, outcomes=outcomes,
            corrections=corrections, clean=clean, verdict=verdict,
            tuser=tuser_word(verdict, width, log_index, log_written, sequence),
            log_index=log_index, log_written=log_written)

        # Update counters
        counters = self.counters
        counters["FLIT_COUNT"] = (counters["FLIT_COUNT"] + 1) & MASK32
        counters["CLEAN_COUNT"] = (counters["CLEAN_COUNT"] + int(clean)) & MASK32
        corrected_count = sum(o.outcome == CORRECTED for o in outcomes)
        uncorrectable_count = sum(o.outcome == UNCORRECTABLE for o in outcomes)
        counters["CORRECTED_CW"] = (counters["CORRECTED_CW"] + corrected_count) & MASK32
        counters["UNCORRECTABLE_CW"] = (counters["UNCORRECTABLE_CW"] + uncorrectable_count) & MASK32
        counters["CRC_FAIL"] = (counters["CRC_FAIL"] + int(not crc_ok)) & MASK32

        # Update maps and queue records for an errored flit
        for correction in corrections:
            key = (correction.lane, correction.position, correction.error_class)
            self.maps[key] = (self.maps.get(key, 0) + 1) & MASK64
        if not clean:
            result.summary_record = summary_record(verdict, width, log_index, log_written, sequence)
            result.position_record = position_record(corrections)
            self.records.append(result.summary_record)
            self.records.append(result.position_record)
        return result


# Striping

def words_per_flit(width):
    return FLIT_BYTES // width // WORD_BYTES


def stripe(flit, width):
    """Split a flit into lane words, lanes[n][w] being word w of lane n."""
    lanes = [[0] * words_per_flit(width) for _ in range(width)]
    for index, byte in enumerate(flit):
        lane_byte = index // width
        lanes[index % width][lane_byte // WORD_BYTES] |= byte << (8 * (lane_byte % WORD_BYTES))
    return lanes


def destripe(lanes, width):
    flit = bytearray(FLIT_BYTES)
    for index in range(FLIT_BYTES):
        lane_byte = index // width
        word = lanes[index % width][lane_byte // WORD_BYTES]
        flit[index] = (word >> (8 * (lane_byte % WORD_BYTES))) & 0xFF
    return flit


# Scrambler

class Scrambler:
    """Lane scrambler: a Galois register D0 to D22 whose key bit is D22."""

    FEEDBACK = (2, 5, 8, 16, 21)
    MASK = (1 << 23) - 1

    def __init__(self, lane):
        self.seed = SCRAMBLER_SEEDS[lane]
        self.reseed()

    def reseed(self):
        self.state = self.seed

    def step(self):
        key = self.state >> 22 & 1
        self.state = (self.state << 1 | key) & self.MASK
        if key:
            for position in self.FEEDBACK:
                self.state ^= 1 << position
        return key

    def next_word(self):
        key = 0
        for bit in range(64):
            key |= self.step() << bit
        return key


# Gray coding and precoding

def gray_encode(word):
    levels = []
    for k in range(32):
        levels.append(GRAY_BITS_TO_LEVEL[(word >> (2 * k)) & 3])
    return levels


def gray_decode(levels):
    word = 0
    for k, level in enumerate(levels):
        word |= GRAY_LEVEL_TO_BITS[level] << (2 * k)
    return word


def levels_to_word(levels):
    word = 0
    for k, level in enumerate(levels):
        word |= level << (2 * k)
    return word


def word_to_levels(word):
    return [(word >> (2 * k)) & 3 for k in range(32)]


class LaneTransmitter:
    def __init__(self, lane, precode=False):
        self.scrambler = Scrambler(lane)
        self.precode = precode
        self.last_symbol = 0

    def send(self, word, ordered_set=False):
        if ordered_set:
            if word == SOS1:
                self.scrambler.reseed()
        else:
            word ^= self.scrambler.next_word()
        levels = gray_encode(word)
        if self.precode:
            symbols = []
            for level in levels:
                self.last_symbol = (level - self.last_symbol) % 4
                symbols.append(self.last_symbol)
        else:
            symbols = levels
            self.last_symbol = symbols[-1]
        return levels_to_word(symbols)


class LaneReceiver:
    """Decode of one lane, with ordered sets found on a locked, aligned lane."""

    def __init__(self, lane, precode=False):
        self.scrambler = Scrambler(lane)
        self.precode = precode
        self.last_symbol = 0
        self.seen_sos0 = False

    def remove_precoding(self, word):
        symbols = word_to_levels(word)
        if not self.precode:
            self.last_symbol = symbols[-1]
            return symbols
        levels = []
        for symbol in symbols:
            levels.append((symbol + self.last_symbol) % 4)
            self.last_symbol = symbol
        return levels

    def receive(self, word):
        """Return the descrambled data word, or None for an ordered-set word."""
        decoded = gray_decode(self.remove_precoding(word))
        if decoded == SOS0 and not self.seen_sos0:
            self.seen_sos0 = True
            return None
        if self.seen_sos0:
            self.seen_sos0 = False
            if decoded != SOS1:
                raise ValueError(f"SOS0 not followed by SOS1 (got {decoded:016x})")
            self.scrambler.reseed()
            return None
        return decoded ^ self.scrambler.next_word()


def transmit(flits, width, precode_mask=0, sos_interval=64):
    """Return the port cycles (phy_rx_data, phy_rx_valid) for a run of flits.

    The run starts with a sync ordered set, and another is sent before every
    sos_interval flits.
    """
    transmitters = [LaneTransmitter(lane, bool(precode_mask >> lane & 1)) for lane in range(8)]
    valid = (1 << width) - 1
    cycles = []

    def send_cycle(lane_words, ordered_set):
        data = 0
        for lane, word in enumerate(lane_words):
            data |= transmitters[lane].send(word, ordered_set) << (64 * lane)
        cycles.append((data, valid))

    for number, flit in enumerate(flits):
        if number % sos_interval == 0:
            send_cycle([SOS0] * width, True)
            send_cycle([SOS1] * width, True)
        lanes = stripe(flit, width)
        for word in range(words_per_flit(width)):
            send_cycle([lanes[lane][word] for lane in range(width)], False)
    return cycles


def receive(cycles, width, precode_mask=0):
    """Decode aligned port cycles at one width back to raw flits."""
    receivers = [LaneReceiver(lane, bool(precode_mask >> lane & 1)) for lane in range(8)]
    data_words = [[] for _ in range(width)]
    for data, valid in cycles:
        for lane in range(8):
            if not valid >> lane & 1:
                continue
            word = receivers[lane].receive((data >> (64 * lane)) & MASK64)
            if word is not None and lane < width:
                data_words[lane].append(word)

    count = len(data_words[0]) // words_per_flit(width)
    flits = []
    for number in range(count):
        first = number * words_per_flit(width)
        lanes = [words[first:first + words_per_flit(width)] for words in data_words]
        flits.append(destripe(lanes, width))
    return flits
