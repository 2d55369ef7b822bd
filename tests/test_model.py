"""Reference model checks"""

import random
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import fec_model as model  # noqa: E402
import make_vectors  # noqa: E402

VECTOR_FILE = Path(__file__).resolve().parent / "cases" / "flit_vectors.hex"


def random_flit(rng):
    return model.build_flit(bytes(rng.randrange(256) for _ in range(model.PAYLOAD_BYTES)))


@pytest.fixture
def rng():
    return random.Random(1)


# Flit coding

def test_crc_check_value():
    # The generator with zero start, no reflection and no final XOR is CRC-64/ECMA-182
    assert model.crc64(b"123456789") == 0x6C40DF5F0B497347


def test_encode_then_decode_is_clean(rng):
    for _ in range(50):
        flit = random_flit(rng)
        for codeword in range(model.CODEWORDS):
            assert model.syndromes(flit, codeword) == (0, 0)
        corrected, verdict, _ = model.decode_flit(flit)
        assert verdict == 0b0000001
        assert corrected == flit


def test_codeword_map():
    lengths = [model.codeword_length(codeword) for codeword in range(model.CODEWORDS)]
    assert lengths == [86, 85, 85]
    assert [model.check_byte_indices(codeword) for codeword in range(3)] == [(252, 255), (250, 253), (251, 254)]
    for index in range(model.FLIT_BYTES):
        codeword = index % 3
        assert model.byte_of(codeword, model.coefficient_of(index)) == index


def test_every_single_error_is_located(rng):
    flit = random_flit(rng)
    for index in range(model.FLIT_BYTES):
        codeword = index % model.CODEWORDS
        for magnitude in range(1, 256):
            received = bytearray(flit)
            received[index] ^= magnitude
            outcome = model.codeword_outcome(received, codeword)
            assert (outcome.outcome, outcome.byte_index, outcome.magnitude) == \
                (model.CORRECTED, index, magnitude), f"byte {index} magnitude {magnitude:02x}"


def test_every_position_is_corrected_in_the_flit(rng):
    flit = random_flit(rng)
    for index in range(model.FLIT_BYTES):
        received = bytearray(flit)
        received[index] ^= rng.randrange(1, 256)
        corrected, verdict, _ = model.decode_flit(received)
        assert corrected == flit, f"byte {index}"
        assert verdict == 1 | 1 << (1 + index % 3), f"byte {index}"


def test_double_error_with_zero_s0_is_uncorrectable(rng):
    flit = random_flit(rng)
    received = bytearray(flit)
    received[0] ^= 0x5A
    received[3] ^= 0x5A
    corrected, verdict, outcomes = model.decode_flit(received)
    assert outcomes[0].outcome == model.UNCORRECTABLE
    assert corrected == received
    assert verdict == 0b0010000


def test_crc_detects_changed_payload_byte(rng):
    flit = random_flit(rng)
    for index in range(model.PAYLOAD_BYTES):
        changed = bytearray(flit)
        changed[index] ^= 1 << (index % 8)
        assert not model.crc_matches(changed), f"payload byte {index}"


def test_crc_only_error_gives_zero_verdict(rng):
    flit = random_flit(rng)
    changed = bytearray(flit)
    changed[17] ^= 0x44
    changed = model.add_check_bytes(changed)
    corrected, verdict, _ = model.decode_flit(changed)
    assert corrected == changed
    assert verdict == 0


# Classes, positions and records

def test_error_classes():
    assert [model.error_class(1 << bit, True) for bit in range(8)] == [0] * 8
    assert [model.error_class(3 << shift, True) for shift in (0, 2, 4, 6)] == [1] * 4
    assert model.error_class(0x06, True) == 2
    assert model.error_class(0xFF, True) == 2
    assert model.error_class(0x01, False) == 3


def test_map_positions():
    assert (model.map_lane(9, 8), model.map_position(9, 8)) == (1, 1)
    assert model.map_position(4 * 1, 4) == model.map_position(4 * 33, 4)
    assert {model.map_position(2 * lane_byte, 2) for lane_byte in (5, 37, 69, 101)} == {5}


def test_analyzer_counts_and_records(rng):
    analyzer = model.Analyzer()
    clean = random_flit(rng)
    errored = bytearray(random_flit(rng))
    errored[9] ^= 0x0C

    first = analyzer.process(clean, 8)
    second = analyzer.process(errored, 4, log_frozen=True)

    assert first.clean and first.tuser == (3 << 7) | (1 << 16) | 1
    assert second.verdict == 0b0000011
    assert second.tuser == 0b0000011 | (2 << 7) | (1 << 32)
    assert analyzer.counters == {"FLIT_COUNT": 2, "CLEAN_COUNT": 1, "CORRECTED_CW": 1,
                                 "UNCORRECTABLE_CW": 0, "CRC_FAIL": 0}
    assert analyzer.maps == {(1, 2, 1): 1}
    assert analyzer.records == [
        (0b01 << 62) | (2 << 39) | (0b0000011 << 32) | 1,
        (0b10 << 62) | (1 << 19) | (1 << 16) | (0x0C << 8) | 9,
    ]


# Lane coding

def key_bits(scrambler, words):
    bits = []
    for _ in range(words):
        word = scrambler.next_word()
        bits += [(word >> bit) & 1 for bit in range(64)]
    return bits


def test_scrambler_key_recurrence():
    # The key stream of x^23 + x^21 + x^16 + x^8 + x^5 + x^2 + 1 obeys
    # k[i] = k[i-2] ^ k[i-7] ^ k[i-15] ^ k[i-18] ^ k[i-21] ^ k[i-23]
    for lane in range(8):
        key = key_bits(model.Scrambler(lane), 16)
        for i in range(23, len(key)):
            expected = key[i - 2] ^ key[i - 7] ^ key[i - 15] ^ key[i - 18] ^ key[i - 21] ^ key[i - 23]
            assert key[i] == expected, f"lane {lane} key bit {i}"


def test_scrambler_lane0_first_bits():
    # Stepped by hand from seed 1DBFBC: D22, D21, D20^D22, D19^D21, D18^D20^D22, D17^k3,
    # D16^k4, D15^k0^k5, D14^k1^k6, D13^k2^k7
    key = key_bits(model.Scrambler(0), 1)
    assert key[:10] == [0, 0, 1, 1, 0, 1, 1, 0, 1, 0]


def test_scrambler_seeds_and_reload():
    for lane in range(8):
        scrambler = model.Scrambler(lane)
        first = key_bits(scrambler, 3)
        assert first[:2] == [scrambler.seed >> 22 & 1, scrambler.seed >> 21 & 1], f"lane {lane}"
        scrambler.reseed()
        assert key_bits(scrambler, 3) == first, f"lane {lane}"
    words = {model.Scrambler(lane).next_word() for lane in range(8)}
    assert len(words) == 8


@pytest.mark.parametrize("width", model.WIDTHS)
def test_stripe_destripe_inverse(rng, width):
    flit = random_flit(rng)
    lanes = model.stripe(flit, width)
    assert len(lanes) == width
    assert all(len(words) == 32 // width for words in lanes)
    assert model.destripe(lanes, width) == flit


def test_stripe_byte_placement():
    flit = bytes(range(256))
    lanes = model.stripe(flit, 4)
    assert (lanes[1][0] >> 8) & 0xFF == 5
    assert lanes[3][7] >> 56 == 255


def test_gray_and_precode_tables():
    assert model.gray_encode(0b10_11_01_00)[:4] == [0, 1, 2, 3]
    assert model.gray_decode([0, 1, 2, 3] + [0] * 28) == 0b10_11_01_00

    # Check L(k) = R(k) + R(k-1) on symbols 1, 1, 2, 2 after a zero history
    receiver = model.LaneReceiver(0, precode=True)
    assert receiver.remove_precoding(model.levels_to_word([1, 1, 2, 2] + [0] * 28))[:5] == [1, 2, 3, 0, 2]


@pytest.mark.parametrize("width", model.WIDTHS)
@pytest.mark.parametrize("precode_mask", [0x00, 0xFF, 0xA5])
def test_lane_round_trip(rng, width, precode_mask):
    flits = [random_flit(rng) for _ in range(5)]
    cycles = model.transmit(flits, width, precode_mask, sos_interval=2)
    assert len(cycles) == 5 * 32 // width + 3 * 2
    assert all(valid == (1 << width) - 1 for _, valid in cycles)
    assert model.receive(cycles, width, precode_mask) == flits


def test_ordered_set_on_the_wire():
    cycles = model.transmit([bytes(256)], 8)
    lane0 = cycles[0][0] & model.MASK64
    assert model.gray_decode(model.word_to_levels(lane0)) == model.SOS0


# Vector file

def test_vector_file_is_current():
    text, _ = make_vectors.render()
    assert VECTOR_FILE.read_text() == text, "rerun model/make_vectors.py"


def test_vector_file_decodes():
    lines = [line for line in VECTOR_FILE.read_text().splitlines() if not line.startswith("//")]
    count = int(lines[0], 16)
    assert len(lines) == 1 + 3 * count
    for number in range(count):
        received, corrected, verdict = (int(line, 16) for line in lines[1 + 3 * number:4 + 3 * number])
        flit = received.to_bytes(256, "little")
        expected_flit, expected_verdict, _ = model.decode_flit(flit)
        assert int.from_bytes(expected_flit, "little") == corrected, f"vector {number}"
        assert expected_verdict == verdict, f"vector {number}"
