# ============================================================================
# test_reference.py  Double-precision reference on hand-solved circuits
# ============================================================================

import numpy as np
import pytest

from qemt import reference

DT = 1e-6
STEPS = 400


def node(document, tile, name):
    return next(n["index"] for n in document["tiles"][tile]["nodes"] if n["name"] == name)


def slot(document, tile, name):
    return next(e["slot"] for e in document["tiles"][tile]["elements"] if e["name"] == name)


def lockstep(document, steps=STEPS):
    return reference.run(document, steps, states=np.zeros((steps, 4), dtype=np.int64))[0]


@pytest.mark.parametrize("rule", ["trap", "be"])
def test_rc_step(compile_netlist, rule):
    r, c, volts = 50.0, 2e-6, 10.0
    _, document = compile_netlist(f"tile 0\nscale 0 v=100 i=100\nV v a 0 r={r} dc={volts}\nC c a 0 {c} {rule}\n")
    solver = lockstep(document)
    v = solver.v[:, 0, node(document, 0, "a")]

    # src(0) is not applied, so the step enters at n = 1
    tau = r * c
    expected = np.zeros(STEPS)
    for n in range(1, STEPS):
        if rule == "trap":
            k = DT / (2 * tau)
            expected[n] = ((1 - k) * expected[n - 1] + k * (volts + (volts if n > 1 else 0.0))) / (1 + k)
        else:
            k = DT / tau
            expected[n] = (expected[n - 1] + k * volts) / (1 + k)
    assert np.max(np.abs(v - expected)) < 1e-12 * volts

    # closed form of the same recursion
    if rule == "trap":
        k = DT / (2 * tau)
        rho = (1 - k) / (1 + k)
        first = k * volts / (1 + k)
    else:
        k = DT / tau
        rho = 1 / (1 + k)
        first = k * volts / (1 + k)
    n = np.arange(1, STEPS)
    assert np.allclose(v[1:], volts - (volts - first) * rho ** (n - 1), rtol=0, atol=1e-11)

    # capacitor current is the resistor current
    i = solver.i[:, 0, slot(document, 0, "c")]
    assert np.allclose(i[1:], (volts - v[1:]) / r, rtol=0, atol=1e-9)


def test_rl_step(compile_netlist):
    r, inductance, volts = 2.0, 1e-3, 5.0
    _, document = compile_netlist(f"tile 0\nscale 0 v=100 i=100\nV v a 0 r={r} dc={volts}\nL l a 0 {inductance}\n")
    solver = lockstep(document)
    i = solver.i[:, 0, slot(document, 0, "l")]
    k = DT / (2 * inductance)
    rho = (1 - k * r) / (1 + k * r)
    first = k * volts / (1 + k * r)
    n = np.arange(1, STEPS)
    expected = volts / r - (volts / r - first) * rho ** (n - 1)
    assert i[0] == 0.0
    assert np.max(np.abs(i[1:] - expected)) < 1e-12 * volts / r
    v = solver.v[:, 0, node(document, 0, "a")]
    assert np.allclose(v[1:], volts - r * i[1:], rtol=0, atol=1e-12)


def test_matched_line_delays_one_step(compile_netlist):
    z = 4.0
    _, document = compile_netlist(f"tile 0\nscale 0 v=100 i=100\nV v p 0 r=1 sine=3,5000,90\n"
                                  f"tile 3\nscale 3 v=100 i=100\nR load q 0 {z}\nline w 0:p 3:q z={z}\n")
    solver = lockstep(document)
    p = solver.v[:, 0, node(document, 0, "p")]
    q = solver.v[:, 3, node(document, 3, "q")]
    source = document["tiles"][0]["sources"][0]
    n = np.arange(1, STEPS)
    src = 3 * np.sin(2 * np.pi * ((source["phase0"] + n * source["step"]) % 2 ** 32) / 2 ** 32)
    assert np.max(np.abs(p[1:] - src * z / (1 + z))) < 1e-12
    assert q[1] == 0.0
    assert np.max(np.abs(q[1:] - p[:-1])) < 1e-12


def test_source_phase_follows_the_generator_word(compile_netlist):
    _, document = compile_netlist("tile 1\nscale 1 v=100 i=100\nI i 0 a sine=2,50,30\nR r a 0 1\n")
    solver = lockstep(document, 1000)
    source = document["tiles"][1]["sources"][0]
    n = np.arange(1, 1000)
    phase = (source["phase0"] + n * source["step"]) % 2 ** 32
    assert np.allclose(solver.v[1:, 1, node(document, 1, "a")],
                       2 * np.sin(2 * np.pi * phase / 2 ** 32), rtol=0, atol=1e-14)
    assert solver.v[0, 1, 0] == 0.0


def test_free_running_half_wave_rectifier(compile_netlist):
    ron, load = 1e-3, 10.0
    _, document = compile_netlist(f"tile 0\nscale 0 v=100 i=100\nV v s 0 r=1m sine=100,1000,0\n"
                                  f"D d s k ron={ron} roff=1G\nR r k 0 {load}\n")
    levels = np.zeros(3000, dtype=np.uint32)
    solver, extra = reference.run(document, 3000, levels=levels)
    s = solver.v[:, 0, node(document, 0, "s")]
    k = solver.v[:, 0, node(document, 0, "k")]
    on = solver.state[:, 0] == 1
    assert np.array_equal(on[1:], s[1:] > 0)
    assert np.allclose(k[on], s[on] * load / (load + ron), rtol=1e-9)
    assert np.all(np.abs(k[~on]) < 1e-6)
    assert extra["limit_hits"].sum() == 0


def test_free_running_gates_follow_the_previous_sample(compile_netlist):
    _, document = compile_netlist("tile 0\nscale 0 v=100 i=100\nV v s 0 r=1 dc=10\nS s1 s k gate=4 ron=1m roff=1G\n"
                                  "R r k 0 1\n")
    levels = np.zeros(20, dtype=np.uint32)
    levels[5:9] = 1 << 4
    solver, _ = reference.run(document, 20, levels=levels)
    assert list(np.nonzero(solver.state[:, 0])[0]) == [6, 7, 8, 9]
