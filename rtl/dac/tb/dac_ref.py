#!/usr/bin/env python3
# ============================================================================
# dac_ref.py  DAC mapper cases and expected codes
# ============================================================================

import random
import struct
import sys
from fractions import Fraction
from pathlib import Path

STEPS = 40


def decode(word):
    """Sign, biased exponent and significand with the hidden bit, zero when the exponent is 0."""
    sign = word >> 31
    exponent = (word >> 23) & 0xFF
    if exponent == 0:
        return sign, 0, 0
    return sign, exponent, (1 << 23) | (word & 0x7FFFFF)


def product(x, gain):
    """Binary32 product, round to nearest even, flush to zero and saturation."""
    sx, ex, mx = decode(x)
    sg, eg, mg = decode(gain)
    sign = sx ^ sg
    if mx == 0 or mg == 0:
        return sign << 31
    full = mx * mg
    lead = full.bit_length() - 1
    drop = lead - 23
    kept = full >> drop
    rest = full - (kept << drop)
    half = 1 << (drop - 1)
    if rest > half or (rest == half and kept & 1):
        kept += 1
    biased = ex + eg - 127 + (lead - 46)
    if kept == 1 << 24:
        kept >>= 1
        biased += 1
    if biased <= 0:
        return sign << 31
    if biased >= 255:
        return (sign << 31) | 0x7F7FFFFF
    return (sign << 31) | (biased << 23) | (kept & 0x7FFFFF)


def code(x, gain, offset):
    p = product(x, gain)
    sign, exponent, significand = decode(p)
    value = Fraction(significand) * Fraction(2) ** (exponent - 150) if exponent else Fraction(0)
    k = round(value)
    if sign:
        k = -k
    k = max(-2 ** 31, min(2 ** 31 - 1, k))
    if offset >= 0x8000:
        offset -= 0x10000
    return max(-8192, min(8191, k + offset))


def binary32(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def random_value(rng):
    choice = rng.random()
    if choice < 0.05:
        return rng.choice([0x00000000, 0x80000000, 0x7F800000, 0xFF7FFFFF, 0x00400000])
    if choice < 0.15:
        return binary32(rng.randint(-9000, 9000) + 0.5)
    if choice < 0.25:
        exponent = rng.randint(144, 149)
        return (rng.getrandbits(1) << 31) | (exponent << 23) | rng.getrandbits(23)
    exponent = rng.randint(100, 138) if choice < 0.85 else rng.randint(1, 254)
    return (rng.getrandbits(1) << 31) | (exponent << 23) | rng.getrandbits(23)


def random_gain(rng):
    choice = rng.random()
    if choice < 0.2:
        return binary32(1.0)
    if choice < 0.25:
        return rng.choice([0x00000000, 0x00001234, 0x7F7FFFFF, 0x3F000000])
    exponent = rng.randint(118, 132) if choice < 0.9 else rng.randint(1, 254)
    return (rng.getrandbits(1) << 31) | (exponent << 23) | rng.getrandbits(23)


def main():
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    rng = random.Random(11)

    probe_words = [rng.getrandbits(9) for _ in range(32)]
    channel_probe = [rng.randint(0, 31) for _ in range(16)]
    gains = [random_gain(rng) for _ in range(16)]
    offsets = [rng.choice([0, 0, 0, 0x0100, 0xFF00, 0x2000, 0xE000, rng.getrandbits(16), 0x7FFF, 0x8000])
               for _ in range(16)]

    # Flushed probe values under the largest gains, where a zero that is not
    # forced would still round to a nonzero code
    gains[14] = 0x7F000000
    gains[15] = 0x7EFFFFFF
    flushed = [0x00000000, 0x80000000, 0x00400000, 0x807FFFFF]

    writes = []
    for k, word in enumerate(probe_words):
        writes.append((0x100 + k, word))
    for c in range(16):
        writes.append((4 * c + 0, channel_probe[c]))
        writes.append((4 * c + 1, gains[c]))
        writes.append((4 * c + 2, offsets[c]))

    steps = []
    for step in range(STEPS):
        values = {}
        for c in range(16):
            word = probe_words[channel_probe[c]]
            if word not in values:
                values[word] = random_value(rng)
        if step % 2 == 0:
            for c in (14, 15):
                values[probe_words[channel_probe[c]]] = flushed[(step // 2 + c) % len(flushed)]
        codes = [code(values[probe_words[channel_probe[c]]], gains[c], offsets[c]) for c in range(16)]
        steps.append("%d %d %s %s" % (step, len(values),
                                      " ".join("%03x:%08x" % item for item in sorted(values.items())),
                                      " ".join("%04x" % (value & 0x3FFF) for value in codes)))

    (out / "writes.txt").write_text("".join("%03x %08x\n" % item for item in writes))
    (out / "steps.txt").write_text("\n".join(steps) + "\n")
    print("dac_ref: %d writes, %d steps" % (len(writes), len(steps)))


if __name__ == "__main__":
    main()
