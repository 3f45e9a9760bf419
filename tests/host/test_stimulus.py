# ============================================================================
# test_stimulus.py  PWM gate stimulus generator
# ============================================================================

import numpy as np
import pytest

from qemt import stimulus
from qemt.netlist import NetlistError
from qemt.traces import TraceError, read_stimulus, sample_stimulus, write_stimulus

PARAMETERS = """
carrier   20k
deadtime  1.3u
leg     high=0  low=1  sine=0.9,50,5
leg     high=2  low=3  sine=0.9,50,-115
switch  gate=8  duty=0.4  ramp=2m
pulse   gate=12 start=10u stop=15.5u
"""
STEPS = 40000


@pytest.fixture(scope="module")
def events(tmp_path_factory):
    path = tmp_path_factory.mktemp("pwm") / "p.pwm"
    path.write_text(PARAMETERS)
    return stimulus.build_events(stimulus.read_parameters(str(path)), STEPS)


def test_format_and_quiet_window(events, tmp_path):
    assert events[0][:2] == (0, 0)
    times = [step * 1000 + offset for step, offset, _ in events]
    assert times == sorted(set(times))
    assert all(not 700 <= offset < 960 for _, offset, _ in events)
    path = tmp_path / "gates.txt"
    write_stimulus(str(path), events, ["test"])
    assert read_stimulus(str(path)) == events


def test_complementary_gates_never_overlap(events):
    for high, low in ((0, 1), (2, 3)):
        for _, _, levels in events:
            assert not (levels >> high & 1 and levels >> low & 1)


@pytest.mark.parametrize("degrees, narrow", [(90, 1), (270, 0)])
def test_pulses_shorter_than_the_dead_time_are_dropped(tmp_path, degrees, narrow):
    path = tmp_path / "narrow.pwm"
    path.write_text(f"carrier 20k\ndeadtime 2u\nleg high=0 low=1 sine=0.99,50,{degrees}\n")
    events = stimulus.build_events(stimulus.read_parameters(str(path)), 1000)

    # pulses of the narrow side last at most 1.5 us in the first 1000 steps
    for _, _, levels in events:
        assert levels & 3 != 3
    later = events[1:] if narrow == 1 else events
    assert not [event for event in later if event[2] >> narrow & 1]
    assert any(event[2] >> (1 - narrow) & 1 for event in events)


def test_dead_time_kept(events):
    times = np.array([step * 1000 + offset for step, offset, _ in events])
    for high, low in ((0, 1), (2, 3)):
        either = np.array([(levels >> high | levels >> low) & 1 for _, _, levels in events])
        starts = np.nonzero(np.diff(either) == -1)[0] + 1
        for start in starts:
            following = np.nonzero(either[start:])[0]
            if len(following):
                gap = times[start + following[0]] - times[start]
                assert gap >= 1300 - 260


def test_duty_of_the_switch_after_ramp(events):
    levels = sample_stimulus(events, STEPS)
    on = (levels[10000:] >> 8) & 1
    assert abs(on.mean() - 0.4) < 0.01
    ramp = (levels[:2000] >> 8) & 1
    assert ramp[:1000].mean() < ramp[1000:].mean()


def test_leg_average_follows_the_reference(events):
    levels = sample_stimulus(events, STEPS)
    high = ((levels >> 0) & 1).astype(float)
    t = np.arange(STEPS) * 1e-6
    reference = 0.9 * np.sin(2 * np.pi * 50 * t + np.radians(5))
    period = 50
    average = high[: STEPS // period * period].reshape(-1, period).mean(axis=1)
    expected = ((1 + reference) / 2)[: STEPS // period * period].reshape(-1, period).mean(axis=1)
    assert np.max(np.abs(average - expected)) < 0.05


def test_pulse_and_sampling(events):
    levels = sample_stimulus(events, 20)
    assert [int(levels[n] >> 12 & 1) for n in range(20)] == [0] * 10 + [1] * 5 + [0] * 5


def test_bad_parameters(tmp_path):
    path = tmp_path / "bad.pwm"
    path.write_text("carrier 20k\nleg high=0 low=0 sine=0.5,50,0\n")
    with pytest.raises(NetlistError, match="gate 0 is driven twice"):
        stimulus.read_parameters(str(path))
    path.write_text("leg high=0 low=1 sine=0.5,50,0\n")
    with pytest.raises(NetlistError, match="carrier"):
        stimulus.read_parameters(str(path))
    path.write_text("carrier 20k\nleg high=0 low=1 sine=1.5,50,0\n")
    with pytest.raises(NetlistError, match="modulation index"):
        stimulus.read_parameters(str(path))


def test_stimulus_reader_rejects_bad_files(tmp_path):
    path = tmp_path / "s.txt"
    for text in ("1 0 00000000\n", "0 0 00000000\n5 10 0000000g\n", "0 0 00000000\n3 5 1\n",
                 "0 0 00000000\n4 0 00000001\n3 0 00000000\n", "0 0 00000000\n2 1000 00000001\n"):
        path.write_text(text)
        with pytest.raises(TraceError):
            read_stimulus(str(path))
