# ============================================================================
# test_frames.py  Accumulator frames chosen from the tile full scales
# ============================================================================

import os

import pytest

from conftest import compile_text
from qemt import compile as compile_tool
from qemt.image import image_writes
from qemt.netlist import NetlistError

TILE_BASE = 0x100000
TILE_STRIDE = 0x100000
FRAME_REGION = 0x50000
LANES = 6
BANKS = 16
ACC_V, ACC_J, ACC_SLOT, ACC_LINE = 0, 2, 4, 14
UNUSED = 256

# ----------------------------------------------------------------------------
# Image and map access
# ----------------------------------------------------------------------------


def frame_region(compiled, tile):
    base = TILE_BASE + TILE_STRIDE * tile + FRAME_REGION
    return {address - base: value for address, value in image_writes(compiled)
            if base <= address < base + LANES * BANKS}


def accumulator_map(document, tile):
    entry = document["tiles"][tile]
    banks = {}
    for node in entry["nodes"]:
        lane, row = divmod(node["index"], 2)
        banks["v " + node["name"]] = (lane, ACC_V + row)
        banks["J " + node["name"]] = (lane, ACC_J + row)
    for element in entry["elements"]:
        lane, slot = divmod(element["slot"], 5)
        banks["slot " + element["name"]] = (lane, ACC_SLOT + slot)
    for line in entry["lines"]:
        banks["line " + line["name"]] = (line["lane"], ACC_LINE)
    return banks


def image_frames(text, tiles):
    compiled, document = compile_text(text)
    frames, idle = {}, {}
    for tile in tiles:
        region = frame_region(compiled, tile)
        assert sorted(region) == list(range(LANES * BANKS)), f"tile {tile} frame table is not complete"
        used = set()
        for name, (lane, bank) in accumulator_map(document, tile).items():
            entry = lane * BANKS + bank
            assert region[entry] < 1024, f"tile {tile} frame entry {entry} holds {region[entry]:#x}"
            frames[(tile, name)] = region[entry]
            used.add(entry)
        idle[tile] = {entry: value for entry, value in region.items() if entry not in used}
    return frames, idle


def check(text, expected):
    tiles = sorted({tile for tile, _ in expected})
    frames, idle = image_frames(text, tiles)
    found = {key: frames.get(key) for key in expected}
    assert found == expected
    for tile in tiles:
        wrong = {entry: value for entry, value in idle[tile].items() if value != UNUSED}
        assert not wrong, f"tile {tile} unused frame entries {wrong}"

# ----------------------------------------------------------------------------
# Small circuits
# ----------------------------------------------------------------------------

# With the headroom of 16 and the term limit 2^(Q-253), a largest term bound
# in [2^m, 2^(m+1)) gives Q = 258 + m. No accumulator below has more than 64
# terms, so the sum limit 2^(Q-247) never decides.

# G = 2.001 and Jb = min(10 x 2.001, 40 + 42 + 1) = 20.01, so v a = 10.
# J a: |K| VFS = 40, Ihb = 2 + 2 x 2 x 10 = 42, srcb = 1.
RC = """
tile 0
I i1 0 a dc=1
R r1 a 0 1k
C c1 a 0 1u
scale 0 v=10 i=2
"""


def test_single_rc():
    check(RC, {(0, "v a"): 261, (0, "J a"): 263, (0, "slot c1"): 263})


# J a: |K| VFS = 0.2 twice, Ihb = 50 + 2 x 5e-4 x 200 = 50.2 and the source
# |-100| / 0.5 = 200, sum 250.6. J b: 0.2 twice and 50.2, sum 50.6.
# Jb a = min(200 x 2.001, 250.6) = 250.6 and Jb b = min(200 x 0.101, 50.6) = 20.2.
# v a: Ginv_aa Jb a = 0.49988 x 250.6 = 125.3. v b: Ginv_bb Jb b = 9.9503 x 20.2 = 201.0.
RL = """
tile 0
V v1 a 0 r=0.5 dc=-100
L l1 a b 1m
R r1 b 0 10
scale 0 v=200 i=50
"""


def test_rl_with_source():
    check(RL, {(0, "v a"): 264, (0, "v b"): 265, (0, "J a"): 265, (0, "J b"): 263,
               (0, "slot l1"): 263})


# Y = 0.04. The line value of tile 0 is bounded by 3 x 0.04 x 50 + 5 = 11 and
# that of tile 1 by 3 x 0.04 x 300 + 5 = 41, and each tile takes the other's.
# Tile 0: J p has |K| VFS = 2000, Ihb of c1 = 5 + 2 x 20 x 50 = 2005, 2 and 41.
# Jb p = min(50 x 20.05, 4048), so v p = 50. The line has 2Y VFS = 4 and 41.
# Tile 1: J q has |K| VFS = 0.15, Ihb of l2 (backward Euler, G = 5e-4) = 5.3
# and 11.
# Jb q = min(300 x 0.0905, 16.45), so v q = 16.45 / 0.0905 = 181.8. The line
# has 2Y VFS = 24 and 11.
LINE = """
tile 0
I i1 0 p dc=2
R r1 p 0 100
C c1 p 0 10u
scale 0 v=50 i=5
tile 1
R r2 q 0 20
L l2 q 0 2m be
scale 1 v=300 i=5
line ln 0:p 1:q z=25
"""


def test_two_tile_line():
    check(LINE, {(0, "v p"): 263, (0, "J p"): 268, (0, "slot c1"): 268, (0, "line ln"): 263,
                 (1, "v q"): 265, (1, "J q"): 261, (1, "slot l2"): 260, (1, "line ln"): 262})


# J a: the sources 1 and 0 + 700, sum 701. J b: |K| VFS = 400 and Ihb =
# 10 + 2 x 2 x 100 = 410, sum 810.
# Off (state 0): G_aa = 0.010001, G_bb = 52.000001, Jb a = 1.0002 and
# Jb b = 810, so Ginv_aa Jb a = 99.99 x 1.0002 = 100.01 and Ginv_bb Jb b =
# 0.019231 x 810 = 15.58.
# On (state 1): Jb a = 701 and Jb b = 810, so Ginv_aa Jb a = 0.029222 x 701 =
# 20.48 and Ginv_ab Jb b = 0.019225 x 810 = 15.57.
# The initial state is the on state, whose Ginv alone would give v a 262.
SWITCHED = """
tile 0
I i1 0 a dc=1
I i2 0 a sine=700,50,30
R r1 a 0 100
S s1 a b gate=0 ron=0.01 roff=1M
R r2 b 0 20m
C c1 b 0 1u
scale 0 v=100 i=10
init 0 1
"""


def test_switch_with_two_states():
    check(SWITCHED, {(0, "v a"): 264, (0, "v b"): 261, (0, "J a"): 267, (0, "J b"): 266,
                     (0, "slot c1"): 266})

# ----------------------------------------------------------------------------
# Injection bounds
# ----------------------------------------------------------------------------

# Node a takes its own terms, Jb a = min(6, 1.5), and the row sum would give
# v a 260. Node b takes the row sum, Jb b = min(6 x 3, 24 + 25) = 18 with
# v b = 6, and its terms would give 49 / 3 = 16.3 and v b 262.
TWO_BOUNDS = """
tile 0
I ia 0 a dc=1.5
R ra a 0 1
R rb b 0 1
C cb b 0 1u
scale 0 v=6 i=1
"""


def test_smaller_injection_bound():
    check(TWO_BOUNDS, {(0, "v a"): 258, (0, "v b"): 260, (0, "J a"): 258, (0, "J b"): 262,
                       (0, "slot cb"): 262})


# J a: |K| VFS = 400 and Ihb = 410, sum 810.
# Off: Jb a = min(100 x 2.000001, 810), so Ginv Jb = 100.
# On: Jb a = min(100 x 102, 810) = 810, so Ginv Jb = 810 / 102 = 7.9.
# The off inverse with the on injection bound would give 405 and v a 266.
CROWBAR = """
tile 0
C c1 a 0 1u
S s1 a 0 gate=0 ron=0.01 roff=1M
scale 0 v=100 i=10
"""


def test_injection_bound_of_own_state():
    check(CROWBAR, {(0, "v a"): 264, (0, "J a"): 266, (0, "slot c1"): 266})

# ----------------------------------------------------------------------------
# Smallest frame at a power of two
# ----------------------------------------------------------------------------

# The source of 8000 exceeds VFS x 1, so Ginv Jb = VFS, and 16 x 4096 = 2^16
# is not below 2^16.
@pytest.mark.parametrize("volts, frame", [(4096 * (1 - 1e-9), 269), (4096.0, 270),
                                          (4096 * (1 + 1e-9), 270)])
def test_voltage_bound_at_power_of_two(volts, frame):
    text = f"tile 0\nI i 0 a dc=8k\nR r a 0 1\nscale 0 v={volts!r} i=1\n"
    check(text, {(0, "v a"): frame, (0, "J a"): 270})


# The source is the only term into J a and is below VFS x 1, so v a follows it.
@pytest.mark.parametrize("amperes, frame", [(0.0625 * (1 - 1e-9), 253), (0.0625, 254),
                                            (0.0625 * (1 + 1e-9), 254)])
def test_source_bound_at_power_of_two(amperes, frame):
    text = f"tile 0\nI i 0 a dc={amperes!r}\nR r a 0 1\nscale 0 v=1 i=1\n"
    check(text, {(0, "J a"): frame, (0, "v a"): frame})

# ----------------------------------------------------------------------------
# Refusal
# ----------------------------------------------------------------------------

NO_SCALE = """
tile 0
R r1 a 0 10
C c1 a 0 1u
tile 1
R r2 b 0 10
scale 1 v=1 i=1
"""


def test_tile_without_scale_is_refused():
    with pytest.raises(NetlistError, match="scale") as error:
        compile_text(NO_SCALE)
    assert "tile 0" in str(error.value)


def test_refused_image_is_not_written(tmp_path):
    netlist = tmp_path / "no_scale.net"
    netlist.write_text(NO_SCALE)
    image, map_path = tmp_path / "image.txt", tmp_path / "map.json"
    status = compile_tool.main([str(netlist), "-o", str(image), "-m", str(map_path)])
    assert status == 1
    assert not os.path.exists(image) and not os.path.exists(map_path)


# Jb a = min(1.5 x 1, 3) gives v a 258, and J a holds the source of 3.
def test_empty_tile_needs_no_scale():
    text = "tile 0\nI i 0 a dc=3\nR r a 0 1\nscale 0 v=1.5 i=1\ntile 1\n"
    check(text, {(0, "v a"): 258, (0, "J a"): 259})
