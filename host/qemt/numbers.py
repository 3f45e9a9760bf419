# ============================================================================
# numbers.py  Binary32 and binary36 encoding and decoding
# ============================================================================

import math
import struct

BINARY36_MAX = (2.0 - 2.0 ** -27) * 2.0 ** 127
BINARY32_MAX = (2.0 - 2.0 ** -23) * 2.0 ** 127
MIN_NORMAL = 2.0 ** -126


class RangeError(ValueError):
    pass


def _round_significand(x, bits):
    """Round |x| to a significand of the given width, nearest even.

    Returns (significand, exponent) with value significand x 2^exponent and
    2^(bits-1) <= significand < 2^bits.
    """
    fraction, exponent = math.frexp(abs(x))
    scaled = fraction * 2.0 ** bits
    significand = round(scaled)
    exponent -= bits
    if significand == 1 << bits:
        significand >>= 1
        exponent += 1
    return significand, exponent


def _encode(x, bits, exponent_shift, largest):
    if math.isnan(x) or math.isinf(x):
        raise RangeError(f"value {x!r} is not finite")
    if abs(x) > largest:
        raise RangeError(f"value {x!r} is above the largest finite number")
    sign = 1 if math.copysign(1.0, x) < 0 else 0
    if x == 0.0:
        return sign << (exponent_shift + 8)

    significand, exponent = _round_significand(x, bits)
    biased = exponent + bits - 1 + 127
    if biased <= 0:
        return sign << (exponent_shift + 8)
    fraction = significand - (1 << (bits - 1))
    return (sign << (exponent_shift + 8)) | (biased << exponent_shift) | fraction


def to_binary36(x):
    """Round a double to binary36 bits (RNE, flush to zero, reject overflow)."""
    return _encode(float(x), 28, 27, BINARY36_MAX)


def to_binary32(x):
    """Round a double to binary32 bits (RNE, flush to zero, reject overflow)."""
    return _encode(float(x), 24, 23, BINARY32_MAX)


def _decode(word, fraction_bits):
    sign = (word >> (fraction_bits + 8)) & 1
    biased = (word >> fraction_bits) & 0xFF
    fraction = word & ((1 << fraction_bits) - 1)
    if biased == 0:
        return -0.0 if sign else 0.0
    value = math.ldexp((1 << fraction_bits) | fraction, biased - 127 - fraction_bits)
    return -value if sign else value


def from_binary36(word):
    return _decode(word, 27)


def from_binary32(word):
    return _decode(word, 23)


def binary32_float(x):
    """The binary32 value nearest to x, as a double (IEEE, no flush)."""
    return struct.unpack("<f", struct.pack("<f", x))[0]
