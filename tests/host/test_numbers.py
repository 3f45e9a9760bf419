# ============================================================================
# test_numbers.py  Binary36 and binary32 rounding
# ============================================================================

import math

import pytest

from qemt.numbers import (RangeError, to_binary36, from_binary36, to_binary32, from_binary32,
                          BINARY36_MAX)

ONE = 127 << 27


@pytest.mark.parametrize("value, word", [
    # exact values
    (1.0,                                   ONE),
    (-1.0,                                  1 << 35 | ONE),
    (2.0,                                   128 << 27),
    (1.5,                                   ONE | 1 << 26),
    # 28-bit significand, one below the last place is 2^-28
    (1.0 + 2.0 ** -27,                      ONE | 1),
    (1.0 + 2.0 ** -28,                      ONE),          # tie, even stays
    (1.0 + 3 * 2.0 ** -28,                  ONE | 2),      # tie, odd rounds up
    (1.0 + 2.0 ** -28 + 2.0 ** -40,         ONE | 1),      # above the tie
    (2.0 - 2.0 ** -29,                      128 << 27),    # carry into the exponent
    # normal range limits
    (2.0 ** -126,                           1 << 27),
    (2.0 ** -127,                           0),            # flushed
    (-(2.0 ** -127),                        1 << 35),      # flushed, sign kept
    ((1.0 - 2.0 ** -29) * 2.0 ** -126,      1 << 27),      # rounds up into the normal range
    (BINARY36_MAX,                          254 << 27 | (1 << 27) - 1),
    (0.0,                                   0),
    (-0.0,                                  1 << 35),
])
def test_binary36_rounding(value, word):
    assert to_binary36(value) == word


def test_binary36_round_trip_error_is_half_an_ulp():
    for value in (math.pi, -math.e * 1e5, 1.0 / 3.0, 2048.0000000000002, 7.3e-30):
        rounded = from_binary36(to_binary36(value))
        ulp = 2.0 ** (math.frexp(value)[1] - 28)
        assert abs(rounded - value) <= ulp / 2


@pytest.mark.parametrize("value", [BINARY36_MAX * (1 + 2.0 ** -40), 2.0 ** 128, -1e39,
                                   math.inf, math.nan])
def test_binary36_overflow_is_rejected(value):
    with pytest.raises(RangeError):
        to_binary36(value)


def test_binary32_matches_ieee_for_normal_values():
    for value in (0.1, -123.456, 1e30, 3.0e-38):
        assert from_binary32(to_binary32(value)) == float(__import__("numpy").float32(value))
    assert to_binary32(1e-45) == 0
