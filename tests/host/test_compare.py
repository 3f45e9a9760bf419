# ============================================================================
# test_compare.py  Trace reader and full-scale comparison
# ============================================================================

import json

import numpy as np
import pytest

from qemt import compare, reference
from qemt.traces import write_tile_trace

NETLIST = "tile 0\nscale 0 v=50 i=20\nV v a 0 r=2 sine=10,1000,0\nL l a b 1m\nC c b 0 10u\nR r b 0 3\n"
STEPS = 300


@pytest.fixture
def files(tmp_path, compile_netlist):
    _, document = compile_netlist(NETLIST)
    solver, extra = reference.run(document, STEPS, states=np.zeros((STEPS, 4), dtype=np.int64))
    map_path = tmp_path / "map.json"
    map_path.write_text(json.dumps(document))
    reference.save(str(tmp_path / "ref.npz"), solver, extra)
    trace = {"steps": STEPS, "v": solver.v, "i": solver.i, "h": np.zeros((STEPS, 4, 30)),
             "j": np.zeros((STEPS, 4, 12)), "l": solver.l,
             "state": np.zeros((STEPS, 4), dtype=int), "status": np.zeros((STEPS, 4), dtype=int)}
    return tmp_path, document, solver, trace


def run(tmp_path, *extra):
    return compare.main([str(tmp_path / "map.json"), str(tmp_path / "tile.trace"),
                         str(tmp_path / "ref.npz"), "--quiet", *extra])


def test_binary32_copy_passes(files):
    tmp_path, _, _, trace = files
    write_tile_trace(str(tmp_path / "tile.trace"), trace, "test")
    assert run(tmp_path, "--json", str(tmp_path / "rows.json")) == 0
    rows = json.loads((tmp_path / "rows.json").read_text())["rows"]
    assert len(rows) == 4
    assert all(row["fraction"] < 1e-6 for row in rows)


@pytest.mark.parametrize("kind, name, fraction, status", [("v", "b", 0.0012, 1), ("v", "b", 0.0008, 0),
                                                          ("i", "c", 0.0012, 1)])
def test_error_against_full_scale(files, kind, name, fraction, status):
    tmp_path, document, solver, trace = files
    tile = document["tiles"][0]
    index = next(n["index"] for n in tile["nodes"] if n["name"] == name) if kind == "v" else \
        next(e["slot"] for e in tile["elements"] if e["name"] == name)
    values = trace[kind].copy()
    full_scale = np.max(np.abs(values[:, 0, index]))
    values[150, 0, index] += fraction * full_scale
    write_tile_trace(str(tmp_path / "tile.trace"), dict(trace, **{kind: values}), "test")
    assert run(tmp_path) == status


def test_unused_signals_are_not_compared(files):
    tmp_path, _, _, trace = files
    values = trace["v"].copy()
    values[:, 2, 5] = 1e6
    write_tile_trace(str(tmp_path / "tile.trace"), dict(trace, v=values), "test")
    assert run(tmp_path) == 0


@pytest.mark.parametrize("damage", ["short line", "bad hex", "missing tile", "extra field",
                                    "double space", "separator", "truncated run"])
def test_unparsed_trace_fails(files, damage):
    tmp_path, _, _, trace = files
    path = tmp_path / "tile.trace"
    write_tile_trace(str(path), trace, "test")
    lines = path.read_text().splitlines()
    if damage == "short line":
        lines[10] = lines[10][:-9]
    elif damage == "bad hex":
        lines[10] = lines[10][:-1] + "x"
    elif damage == "missing tile":
        del lines[10]
    elif damage == "extra field":
        lines[10] += " 00000000"
    elif damage == "double space":
        lines[10] = lines[10].replace(" ", "  ", 1)
    elif damage == "separator":
        position = lines[10].index(" ", 30)
        lines[10] = lines[10][:position] + "0" + lines[10][position + 1:]
    else:
        lines = lines[:-4]
    path.write_text("\n".join(lines) + "\n")
    assert run(tmp_path) == 2


def test_missing_files_fail(files):
    tmp_path, _, _, _ = files
    assert run(tmp_path) == 2
