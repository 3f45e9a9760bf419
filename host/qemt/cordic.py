# ============================================================================
# cordic.py  Sine channel parameters and the generator's CORDIC
# ============================================================================

import math

from .numbers import to_binary32, from_binary32

ITERATIONS = 20
PHASE_BITS = 32
DT = 1e-6

ATAN = [round(math.atan(2.0 ** -i) / (math.pi / 2) * 2 ** 24) for i in range(ITERATIONS)]
GAIN = math.prod(math.sqrt(1.0 + 2.0 ** (-2 * i)) for i in range(ITERATIONS))


def _wrap32(value):
    value &= 0xFFFFFFFF
    return value - (1 << 32) if value & 0x80000000 else value


def cordic_out(amp, phase):
    """The signed integer 'out' of the generator for one phase word."""
    quadrant = (phase >> 30) & 3
    x, y, z = amp, 0, (phase >> 6) & 0xFFFFFF
    for i in range(ITERATIONS):
        dx, dy = y >> i, x >> i
        if z >= 0:
            x, y, z = _wrap32(x - dx), _wrap32(y + dy), _wrap32(z - ATAN[i])
        else:
            x, y, z = _wrap32(x + dx), _wrap32(y - dy), _wrap32(z + ATAN[i])
    return (y, x, -y, -x)[quadrant]


def cordic_value(amp, amp_exp, phase):
    """src of a sine channel as binary32 bits."""
    out = cordic_out(amp, phase)
    if out == 0:
        return 0
    return to_binary32(math.ldexp(out, amp_exp))


def sine_parameters(amplitude, frequency, degrees):
    """AMP, AMP_EXP, PHASE0 and STEP of a sine of the given peak value."""
    phase0 = round(degrees / 360.0 * 2 ** PHASE_BITS) % 2 ** PHASE_BITS
    step = round(frequency * DT * 2 ** PHASE_BITS) % 2 ** PHASE_BITS
    if amplitude == 0.0:
        return 0, 0, phase0, step

    # AMP is kept in [2^23, 2^24) for the full 24 bits of resolution
    start = amplitude / GAIN
    exponent = math.floor(math.log2(start)) - 23
    amp = round(math.ldexp(start, -exponent))
    if amp >= 1 << 24:
        exponent += 1
        amp = round(math.ldexp(start, -exponent))
    if not -128 <= exponent <= 127:
        raise ValueError(f"sine amplitude {amplitude!r} is out of the generator's range")
    return amp, exponent, phase0, step


def phase(phase0, step, n):
    return (phase0 + n * step) % 2 ** PHASE_BITS


def sine_exact(amplitude, phase_word):
    return amplitude * math.sin(2.0 * math.pi * phase_word / 2 ** PHASE_BITS)


def cordic_float(amp, amp_exp, phase_word):
    return from_binary32(cordic_value(amp, amp_exp, phase_word))
