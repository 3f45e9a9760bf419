#!/usr/bin/env python3
# ============================================================================
# source_ref.py  Source generator cases and expected values
# ============================================================================

import math
import random
import sys
from pathlib import Path

MASK = 0xFFFFFFFF
ATAN = [round(math.atan(2.0 ** -i) / (math.pi / 2) * 2 ** 24) for i in range(20)]


def cordic(amp, z0, quadrant):
    """Rotation-mode CORDIC as the source generator definition gives it."""
    x, y, z = amp, 0, z0
    for i in range(20):
        dx, dy = y >> i, x >> i
        if z >= 0:
            x, y, z = x - dx, y + dy, z - ATAN[i]
        else:
            x, y, z = x + dx, y - dy, z + ATAN[i]
    return (y, x, -y, -x)[quadrant]


def to_binary32(value, exponent):
    """value x 2^exponent rounded once to binary32, flush below normal, saturate above."""
    if value == 0:
        return 0
    sign = 1 if value < 0 else 0
    magnitude = abs(value)
    lead = magnitude.bit_length() - 1
    if lead > 23:
        drop = lead - 23
        kept = magnitude >> drop
        rest = magnitude - (kept << drop)
        half = 1 << (drop - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
        if kept == 1 << 24:
            kept >>= 1
            lead += 1
    else:
        kept = magnitude << (23 - lead)
    biased = lead + exponent + 127
    if biased <= 0:
        return sign << 31
    if biased >= 255:
        return (sign << 31) | 0x7F7FFFFF
    return (sign << 31) | (biased << 23) | (kept & 0x7FFFFF)


def source_value(channel, n):
    mode = channel["mode"]
    phase = (channel["phase0"] + n * channel["step"]) & MASK
    if mode == 0:
        return 0
    if mode == 1:
        return channel["value"]
    if mode == 2:
        out = cordic(channel["amp"], (phase >> 6) & 0xFFFFFF, phase >> 30)
        exponent = channel["amp_exp"] - 256 if channel["amp_exp"] >= 128 else channel["amp_exp"]
        return to_binary32(out, exponent)
    return channel["table"][phase >> 23]


def random_channel(rng, mode):
    exponent = rng.choice([rng.randint(-30, 10), rng.randint(-150, -120), rng.randint(100, 127),
                           rng.randint(-128, 127)])
    return {
        "mode": mode,
        "value": rng.getrandbits(32),
        "phase0": rng.getrandbits(32),
        "step": rng.choice([rng.getrandbits(32), rng.getrandbits(24), 0x80000000, 0x40000000]),
        "amp": rng.choice([rng.getrandbits(24), 0xFFFFFF, 1, 0]),
        "amp_exp": exponent & 0xFF,
        "table": [rng.getrandbits(32) for _ in range(512)],
    }


def main():
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    rng = random.Random(7)

    # Each configuration runs steps 0-5, stops, restarts without CLEAR for
    # steps 6-8, then ends. The next one begins with CLEAR.
    writes, steps = [], []
    for config in range(11):
        modes = [2, 2, 2, 2] if config < 3 or config >= 8 else [rng.randint(0, 3) for _ in range(4)]
        channels = [random_channel(rng, mode) for mode in modes]

        # Fixed phase, with AMP_EXP set so that the biased exponent lands on
        # 0, 1, 254 and 255, the edges of the normal range.
        if config >= 8:
            for channel, target in zip(channels, (0, 1, 254, 255)):
                channel["step"] = 0
                while True:
                    channel["phase0"] = rng.getrandbits(32)
                    channel["amp"] = rng.randint(1, 3) if target < 128 else rng.randint(1 << 20, (1 << 24) - 1)
                    rotated = cordic(channel["amp"], (channel["phase0"] >> 6) & 0xFFFFFF, channel["phase0"] >> 30)
                    lead = abs(rotated).bit_length() - 1
                    exponent = target - 127 - lead
                    if rotated and -128 <= exponent <= 127:
                        break
                channel["amp_exp"] = exponent & 0xFF

        # Full amplitude near the peak, where the CORDIC result reaches 2^24 and
        # its last bit is rounded away, with both low bits set
        if config == 10:
            for channel in channels:
                channel["step"] = 0
                channel["amp"] = rng.randint(0xF00000, 0xFFFFFF)
                while True:
                    channel["phase0"] = rng.getrandbits(32)
                    rotated = abs(cordic(channel["amp"], (channel["phase0"] >> 6) & 0xFFFFFF, channel["phase0"] >> 30))
                    if rotated >= 1 << 24 and rotated & 3 == 3:
                        break
                channel["amp_exp"] = rng.randint(-20, 0) & 0xFF

        for c, channel in enumerate(channels):
            base = c * 0x400
            writes.append((config, base + 0, channel["mode"]))
            writes.append((config, base + 1, channel["value"]))
            writes.append((config, base + 2, channel["phase0"]))
            writes.append((config, base + 3, channel["step"]))
            writes.append((config, base + 4, channel["amp"]))
            writes.append((config, base + 5, channel["amp_exp"]))
            for index in range(512):
                if channel["mode"] == 3 or index % 97 == 0:
                    writes.append((config, base + 0x200 + index, channel["table"][index]))

        def step_line(kind, n, check):
            values = [source_value(channel, n + 1) for channel in channels] if check else [0] * 4
            return "%d %d %08x %d %s" % (config, kind, n & MASK, check, " ".join("%08x" % v for v in values))

        steps.append(step_line(1, MASK, 0))
        for n in range(6):
            steps.append(step_line(0, n, 1))
        steps.append(step_line(2, 5, 0))
        for n in range(6, 9):
            steps.append(step_line(0, n, 1))

    (out / "writes.txt").write_text("".join("%d %06x %08x\n" % item for item in writes))
    (out / "steps.txt").write_text("\n".join(steps) + "\n")
    print("source_ref: %d writes, %d steps" % (len(writes), len(steps)))


if __name__ == "__main__":
    main()
