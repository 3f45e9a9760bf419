# ============================================================================
# test_cordic.py  Sine channel parameters against the generator CORDIC
# ============================================================================

import math

import pytest

from qemt.cordic import sine_parameters, cordic_float, sine_exact, phase, GAIN, ATAN


def test_atan_table():
    assert ATAN[0] == 1 << 23
    assert ATAN[1] == round(math.atan(0.5) / (math.pi / 2) * 2 ** 24)
    assert abs(GAIN - 1.6467602581) < 1e-9


@pytest.mark.parametrize("amplitude", [32660.0, 6532.0, 1.0, 5.0, 0.06, 3.3e-3, 1.5e6])
def test_amplitude_within_1e5(amplitude):
    amp, exponent, phase0, step = sine_parameters(amplitude, 50.0, 30.0)
    assert 1 << 23 <= amp < 1 << 24
    peak = 0.0
    worst = 0.0
    for k in range(4096):
        word = (k * 1048573 + 7) % 2 ** 32
        value = cordic_float(amp, exponent, word)
        peak = max(peak, abs(value))
        worst = max(worst, abs(value - sine_exact(amplitude, word)))
    for quarter in (1, 3):
        peak = max(peak, abs(cordic_float(amp, exponent, quarter << 30)))
    assert abs(cordic_float(amp, exponent, 1 << 30) - amplitude) <= 1e-5 * amplitude
    assert worst <= 1e-5 * amplitude
    assert peak <= amplitude * (1 + 1e-5)


def test_phase_and_step():
    amp, exponent, phase0, step = sine_parameters(10.0, 50.0, 90.0)
    assert phase0 == 1 << 30
    assert step == round(50.0 * 1e-6 * 2 ** 32)
    assert phase(phase0, step, 20000) == (phase0 + 20000 * step) % 2 ** 32
    assert abs(cordic_float(amp, exponent, phase0) - 10.0) < 1e-4


def test_negative_phase_wraps():
    _, _, phase0, _ = sine_parameters(1.0, 50.0, -120.0)
    assert phase0 == round(240.0 / 360.0 * 2 ** 32)
