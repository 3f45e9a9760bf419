# ============================================================================
# test_execute.py  Compiled programs against the direct-form reference
# ============================================================================

import json

import numpy as np
import pytest

from qemt import cordic, execute, reference, stimulus
from qemt.compile import build
from qemt.compiler import companion
from qemt.execute import Executor
from qemt.image import image_writes
from qemt.traces import sample_stimulus


def exact_coefficients(executor, compiled):
    """Replace binary36 coefficients by their double values."""
    for t, tile in enumerate(compiled.tiles):
        memory = executor.tiles[t]
        for state, inverse in tile.inverses.items():
            for lane in range(6):
                for slot in range(24):
                    memory.inverse[lane, state, slot] = inverse[2 * lane + slot // 12, slot % 12]
        for lane in range(6):
            for index in range(24):
                memory.coefficient[lane, index] = tile.k_matrix[2 * lane + index // 12, index % 12]
        for element in tile.source.reactives:
            lane, j = divmod(tile.slot_of[element.name], 5)
            memory.coefficient[lane, 24 + j] = companion(element.kind, element.value, element.rule)[0]


def worst_fraction(document, executed, solver):
    worst = 0.0
    for tile in document["tiles"]:
        t = tile["tile"]
        for kind, index in [("v", n["index"]) for n in tile["nodes"]] + \
                           [("i", e["slot"]) for e in tile["elements"]]:
            expected = getattr(solver, kind)[:, t, index]
            scale = np.max(np.abs(expected))
            worst = max(worst, np.max(np.abs(executed[kind][:, t, index] - expected)) / scale)
    return worst


@pytest.mark.parametrize("name, pwm, elements, steps", [("main.net", "main.pwm", 24, 1200),
                                                        ("hub26.net", None, 26, 1500)])
def test_programs_solve_the_circuit(case_path, monkeypatch, name, pwm, elements, steps):
    compiled, _, document_text = build(case_path(name), elements)
    document = json.loads(document_text)
    levels = np.zeros(steps, dtype=np.uint32)
    if pwm:
        parameters = stimulus.read_parameters(case_path(pwm))
        levels = sample_stimulus(stimulus.build_events(parameters, steps), steps)

    amplitudes = {}
    for (t, channel), (source, _) in compiled.sources.items():
        amplitudes[source.statement.line] = source.amplitude

    def exact_source(channel, n):
        if channel["mode"] != 2:
            return original(channel, n)
        amp, exponent = channel["amp"], channel["amp_exp"] - 256 * (channel["amp_exp"] >> 7)
        amplitude = amp * cordic.GAIN * 2.0 ** exponent
        match = min(amplitudes.values(), key=lambda value: abs(value - amplitude))
        return cordic.sine_exact(match, cordic.phase(channel["phase0"], channel["step"], n))

    original = execute.source_value
    monkeypatch.setattr(execute, "source_value", exact_source)
    executor = Executor(image_writes(compiled))
    exact_coefficients(executor, compiled)
    executed = executor.run(steps, levels)
    solver, _ = reference.run(document, steps, states=executed["state"])

    assert worst_fraction(document, executed, solver) < 1e-7
    assert np.any(executed["state"] != executed["state"][0]) or not pwm
    assert executor.overflows == [] and not np.any(executed["status"] & 1)


def test_small_frame_is_reported(case_path):
    compiled, _, _ = build(case_path("hub.net"))
    executor = Executor(image_writes(compiled))
    lane = compiled.tiles[0].node_index["h"] // 2
    executor.tiles[0].frames[lane][2 + compiled.tiles[0].node_index["h"] % 2] -= 12
    executed = executor.run(300, np.zeros(300, dtype=np.uint32))
    assert executed["status"][-1, 0] & 1
    assert {event["accumulator"] for event in executor.overflows} == \
        {2 + compiled.tiles[0].node_index["h"] % 2}


def test_slow_case_needs_the_remainder(case_path):
    compiled, _, _ = build(case_path("slow.net"))
    steps = 2200
    levels = np.zeros(steps, dtype=np.uint32)
    levels[:199] = 1
    falls = {}
    for rounding in ("binary32", "remainder"):
        executed = Executor(image_writes(compiled), rounding=rounding).run(steps, levels)
        cap = compiled.tiles[0].node_index["cap"]
        v = executed["v"][:, 0, cap]
        falls[rounding] = v[400] - v[-1]
    assert falls["binary32"] == 0.0
    assert abs(falls["remainder"] - 0.06 * 1800e-6 / 1.024e-3) < 0.01
