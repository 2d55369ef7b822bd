#!/usr/bin/env python3
"""Flit vector generator"""

import argparse
import random
import sys
from pathlib import Path

import fec_model as model

SEED = 6008
ROOT = Path(__file__).resolve().parent.parent
DEFAULT_OUTPUT = ROOT / "tests" / "cases" / "flit_vectors.hex"
HEX_DIGITS = 512


def random_payload(rng):
    return bytes(rng.randrange(256) for _ in range(model.PAYLOAD_BYTES))


def flip(flit, errors):
    received = bytearray(flit)
    for index, magnitude in errors:
        received[index] ^= magnitude
    return received


def single_error_cases(rng):
    cases = []

    # Place one error at the first, middle, last data and both check bytes
    magnitudes = (0x01, 0x0C, 0xA5, 0x80, 0x30)
    for codeword in range(model.CODEWORDS):
        indices = model.codeword_bytes(codeword)
        high, low = model.check_byte_indices(codeword)
        places = [
            ("first", indices[0]),
            ("middle", indices[len(indices) // 2]),
            ("last data", indices[-3]),
            ("check x^1", high),
            ("check x^0", low),
        ]
        for (place, index), magnitude in zip(places, magnitudes):
            flit = model.build_flit(random_payload(rng))
            cases.append((f"codeword {codeword} {place} byte {index} magnitude {magnitude:02x}",
                          flit, flip(flit, [(index, magnitude)])))

    # Cover each magnitude class in each codeword
    class_magnitudes = {0: (0x01, 0x10, 0x80), 1: (0x03, 0x0C, 0xC0), 2: (0xFF, 0x5A, 0x21)}
    for error_class, choices in class_magnitudes.items():
        for codeword in range(model.CODEWORDS):
            indices = model.codeword_bytes(codeword)
            index = rng.choice(indices)
            magnitude = choices[codeword]
            flit = model.build_flit(random_payload(rng))
            cases.append((f"class {error_class} codeword {codeword} byte {index} magnitude {magnitude:02x}",
                          flit, flip(flit, [(index, magnitude)])))

    # Correct all three codewords in one flit
    for _ in range(2):
        flit = model.build_flit(random_payload(rng))
        errors = [(rng.choice(model.codeword_bytes(codeword)), rng.randrange(1, 256))
                  for codeword in range(model.CODEWORDS)]
        cases.append(("one error in every codeword", flit, flip(flit, errors)))

    # Fill up with random single errors
    for _ in range(8):
        flit = model.build_flit(random_payload(rng))
        index = rng.randrange(model.FLIT_BYTES)
        magnitude = rng.randrange(1, 256)
        cases.append((f"random byte {index} magnitude {magnitude:02x}", flit, flip(flit, [(index, magnitude)])))
    return cases


def uncorrectable_cases(rng):
    cases = []

    # Put equal magnitudes at two bytes, so S0 is zero
    for codeword in range(model.CODEWORDS):
        flit = model.build_flit(random_payload(rng))
        first, second = rng.sample(model.codeword_bytes(codeword), 2)
        magnitude = rng.randrange(1, 256)
        cases.append((f"double error S0 zero codeword {codeword}", flit,
                      flip(flit, [(first, magnitude), (second, magnitude)])))

    # Draw double errors until the locator points past the codeword
    for codeword in range(model.CODEWORDS):
        flit = model.build_flit(random_payload(rng))
        while True:
            first, second = rng.sample(model.codeword_bytes(codeword), 2)
            errors = [(first, rng.randrange(1, 256)), (second, rng.randrange(1, 256))]
            received = flip(flit, errors)
            if model.codeword_outcome(received, codeword).outcome == model.UNCORRECTABLE:
                break
        cases.append((f"double error beyond n codeword {codeword}", flit, received))

    # Mix an uncorrectable codeword with a corrected one
    flit = model.build_flit(random_payload(rng))
    errors = [(3, 0x11), (9, 0x11), (121, 0x40)]
    cases.append(("codeword 0 uncorrectable, codeword 1 corrected", flit, flip(flit, errors)))
    return cases


def miscorrection_cases(rng):
    """Two errors whose syndromes point at a third byte of the same codeword."""
    cases = []
    for codeword in range(model.CODEWORDS):
        flit = model.build_flit(random_payload(rng))
        length = model.codeword_length(codeword)
        while True:
            first, second, target = rng.sample(range(length), 3)
            first_magnitude = rng.randrange(1, 256)

            # Solve e1 (a^j1 + a^j3) = e2 (a^j2 + a^j3) for e2
            numerator = model.gf_pow_alpha(first) ^ model.gf_pow_alpha(target)
            denominator = model.gf_pow_alpha(second) ^ model.gf_pow_alpha(target)
            second_magnitude = model.gf_mul(first_magnitude, model.gf_div(numerator, denominator))
            if second_magnitude in (0, first_magnitude):
                continue
            errors = [(model.byte_of(codeword, first), first_magnitude),
                      (model.byte_of(codeword, second), second_magnitude)]
            received = flip(flit, errors)
            corrected, verdict, outcomes = model.decode_flit(received)
            if outcomes[codeword].byte_index == model.byte_of(codeword, target) and not verdict & 1:
                break
        cases.append((f"miscorrection codeword {codeword} caught by CRC", flit, received))
    return cases


def crc_only_cases(rng):
    """Payload changes with fresh check bytes but the old CRC."""
    cases = []
    for _ in range(2):
        flit = model.build_flit(random_payload(rng))
        changed = bytearray(flit)
        index = rng.randrange(model.PAYLOAD_BYTES)
        changed[index] ^= rng.randrange(1, 256)
        changed = model.add_check_bytes(changed)
        cases.append((f"CRC only, payload byte {index}", changed, changed))
    return cases


def clean_cases(rng):
    cases = []
    zero = model.build_flit(bytes(model.PAYLOAD_BYTES))
    ones = model.build_flit(bytes([0xFF] * model.PAYLOAD_BYTES))
    cases.append(("clean, zero payload", zero, zero))
    cases.append(("clean, all-ones payload", ones, ones))
    for _ in range(4):
        flit = model.build_flit(random_payload(rng))
        cases.append(("clean, random payload", flit, flit))
    return cases


def build_cases(seed=SEED):
    rng = random.Random(seed)
    cases = []
    cases += clean_cases(rng)
    cases += single_error_cases(rng)
    cases += uncorrectable_cases(rng)
    cases += miscorrection_cases(rng)
    cases += crc_only_cases(rng)
    return cases


def hex_line(value):
    return f"{value:0{HEX_DIGITS}x}"


def flit_hex(flit):
    return hex_line(int.from_bytes(bytes(flit), "little"))


def render(seed=SEED):
    cases = build_cases(seed)
    lines = [
        "// Generated by model/make_vectors.py with seed %d. Do not edit." % seed,
        "// Line 1 is the vector count. Each vector is three lines: the received flit,",
        "// the corrected flit and the verdict (bit 0 CRC matches, bits 3:1 codeword",
        "// corrected, bits 6:4 codeword uncorrectable). Flit byte i is bits 8i+7:8i.",
        hex_line(len(cases)),
    ]
    for name, sent, received in cases:
        corrected, verdict, _ = model.decode_flit(received)
        lines.append(flit_hex(received))
        lines.append(flit_hex(corrected))
        lines.append(hex_line(verdict))
    return "\n".join(lines) + "\n", cases


def check_cases(cases):
    """Cross-check the decoder against the flit that was sent."""
    failures = 0
    for name, sent, received in cases:
        corrected, verdict, outcomes = model.decode_flit(received)
        if "miscorrection" in name or "CRC only" in name:
            ok = not verdict & 1
        else:
            ok = True
            for outcome in outcomes:
                expected = received if outcome.outcome == model.UNCORRECTABLE else sent
                indices = model.codeword_bytes(outcome.codeword)
                ok &= all(corrected[i] == expected[i] for i in indices)
            if all(o.outcome != model.UNCORRECTABLE for o in outcomes):
                ok &= bool(verdict & 1)
        if not ok:
            print(f"make_vectors: unexpected outcome for '{name}', verdict {verdict:02x}", file=sys.stderr)
            failures += 1
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=SEED)
    parser.add_argument("--output", type=Path, default=DEFAULT_OUTPUT)
    parser.add_argument("--list", action="store_true", help="print the case names by vector number")
    args = parser.parse_args()

    print(f"make_vectors: building cases with seed {args.seed}")
    text, cases = render(args.seed)

    if args.list:
        for number, (name, sent, received) in enumerate(cases):
            verdict = model.decode_flit(received)[1]
            print(f"{number:3d}  verdict {verdict:02x}  {name}")

    print(f"make_vectors: checking {len(cases)} cases against the sent flits")
    failures = check_cases(cases)
    if failures:
        print(f"make_vectors: {failures} cases failed, no file written", file=sys.stderr)
        return 1

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(text)
    print(f"make_vectors: wrote {len(cases)} vectors to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
