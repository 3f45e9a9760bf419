# ============================================================================
# test_template.py  Program slot placement and tile tables
# ============================================================================

import os
from collections import Counter

import pytest

from qemt.compile import build
from qemt.compiler import companion
from qemt.execute import ImageError, check_program, check_tile, load_image
from qemt.image import image_writes
from qemt.numbers import from_binary36, to_binary36
from qemt.program import decode, encode

NETLIST = """
tile 0
scale 0 v=50 i=20
V v1   a  0  r=2  sine=10,50,0
L la   a  b  1m
C cb   b  0  10u
C cbe  b  0  1u   be
L lbe  a  b  2m   be
I i1   0  b  dc=3
R rb   b  0  5
R rd   d  0  5
L ld   d  b  1m
R re   d  e  5
L le   0  e  1m
C ce   0  e  2u   be
line ab  0:b  1:c  z=4
tile 1
scale 1 v=50 i=20
R rc   c  0  4
C cc   c  0  1u
"""

SOURCE_ONLY = {0, 1}
EARLY = set(range(26, 42))
PHASE_B = set(range(53, 77))


def has_term(word):
    return bool(word["p1_kind"] or word["p2_kind"] or word["acc_op"])


@pytest.fixture(scope="module")
def compiled():
    from conftest import compile_text
    return compile_text(NETLIST)[0]


@pytest.fixture(scope="module")
def hub26():
    from conftest import CASES
    return build(os.path.join(CASES, "hub26.net"), 26)[0]


def words(compiled, tile, lane):
    return [decode(word) for word in compiled.tiles[tile].programs[lane]]


def readout(program, lane, even_cycle):
    word = program[(even_cycle + lane % 2) % 90]
    return word["ro_kind"], word["ro_index"]


def test_field_round_trip():
    fields = {"p1_kind": 3, "p1_index": 35, "p1_vector": 11, "p1_negate": 1, "p2_kind": 2,
              "p2_index": 63, "p2_negate": 1, "target": 15, "ro_kind": 4, "ro_index": 9,
              "acc_op": 2}
    word = encode(fields)
    assert word >> 36 == 0 and word >> 2 & 1 == 0
    assert decode(word) == fields
    assert encode({"p1_kind": 3}) == 3 << 34
    assert encode({"target": 2}) == 2 << 10
    assert encode({"ro_index": 15}) == 15 << 3
    assert encode({"acc_op": 1}) == 1


def test_inverse_products_and_v_readouts(compiled):
    used = set(compiled.tiles[0].node_index.values())
    for lane in range(6):
        program = words(compiled, 0, lane)
        for row in (0, 1):
            row_used = 2 * lane + row in used
            for column in range(12):
                word = program[2 + 12 * row + column]
                if row_used and column in used:
                    assert (word["p1_kind"], word["p1_index"], word["p1_vector"], word["target"],
                            word["p1_negate"], word["p2_kind"]) == (1, 12 * row + column, column,
                                                                    row, 0, 0)
                else:
                    assert word["p1_kind"] == 0 and word["p2_kind"] == 0
            assert readout(program, lane, (21, 33)[row]) == ((1, row) if row_used else (0, 0))


# acc_op and sign of the v_a term of the second update, None for no update
SECOND = {("L", "trap"): (0, 0), ("L", "be"): None, ("C", "trap"): (1, 1), ("C", "be"): (2, 1)}


def test_element_products_and_readouts(compiled):
    tile = compiled.tiles[0]
    seen, grounded = set(), set()
    for element in tile.source.reactives:
        slot = tile.slot_of[element.name]
        lane, j = divmod(slot, 5)
        g, h, s = companion(element.kind, element.value, element.rule)
        program = words(compiled, 0, lane)
        update = SECOND[(element.kind, element.rule)]
        seen.add((element.kind, element.rule))
        if element.a == "0":
            grounded.add((element.kind, element.rule))

        # A grounded slot issues its one term in the first word of each group, because
        # the second word falls in a read port cycle.
        terms = [(terminal, side) for side, terminal in enumerate((element.a, element.b))
                 if terminal != "0"]
        for step in (0, 1):
            product = program[43 + 2 * j + step]
            history = program[77 + 2 * j + step]
            if step >= len(terms):
                assert not has_term(product) and not has_term(history)
                continue
            terminal, side = terms[step]
            node = tile.node_index[terminal]
            assert (product["p1_kind"], product["p1_index"], product["p1_vector"],
                    product["p1_negate"], product["target"], product["p2_kind"],
                    product["acc_op"]) == (2, 24 + j, node, side, 4 + j, 0, 0)
            if update is None:
                assert not has_term(history)
                continue
            assert (history["p1_kind"], history["p1_index"], history["p1_vector"],
                    history["p1_negate"], history["target"], history["p2_kind"],
                    history["acc_op"]) == (2, 24 + j, node, update[1] ^ side, 4 + j, 0,
                                           update[0] if step == 0 else 0)

        assert readout(program, lane, 52 + 2 * j) == (2, j)
        assert readout(program, lane, 86 + 2 * j) == (3, j)
        assert from_binary36(tile.coefficients[lane][24 + j]) == from_binary36(to_binary36(g))
        assert tile.coefficients[lane][31] == to_binary36(1.0)
    assert seen == set(SECOND)
    assert grounded == {("L", "trap"), ("C", "be")}


def test_history_readouts_wrap_into_the_next_step(hub26):
    tile = hub26.tiles[0]
    for lane in range(6):
        program = words(hub26, 0, lane)
        cycles = [c for c, w in enumerate(program) if w["ro_kind"] == 3]
        used = [j for j in range(5) if 5 * lane + j in tile.slot_of.values()]
        assert sorted(cycles) == sorted((86 + 2 * j + lane % 2) % 90 for j in used)


def test_line_terms(compiled):
    for t, partner in ((0, 1), (1, 0)):
        tile = compiled.tiles[t]
        line = tile.lines["ab"]
        lane = line["lane"]
        assert lane == compiled.tiles[partner].lines["ab"]["lane"]
        assert line["node"] // 2 == lane
        program = words(compiled, t, lane)
        assert (program[42]["p1_kind"], program[42]["p1_index"], program[42]["p1_vector"],
                program[42]["p1_negate"], program[42]["target"]) == (2, 29, line["node"], 1, 14)
        assert (program[42]["p2_kind"], program[42]["p2_negate"]) == (2, 1)
        assert readout(program, lane, 50) == (4, 0)
        line_in = [c for c, w in enumerate(program) if w["p2_kind"] == 2 and c != 42]
        assert len(line_in) == 1
        cycle = line_in[0]
        assert cycle >= 60 and cycle in PHASE_B
        assert (program[cycle]["p2_negate"], program[cycle]["target"]) == (1, 2 + line["node"] % 2)
        assert from_binary36(tile.coefficients[lane][29]) == 2.0 / 4.0


def test_k_products_follow_the_row_order(compiled):
    zero_heads = []
    for t in (0, 1):
        tile = compiled.tiles[t]
        for lane in range(6):
            program = words(compiled, t, lane)
            readouts = [readout(program, lane, 72), readout(program, lane, 84)]
            order = [index - 2 for kind, index in readouts if kind == 1]
            for position, row in enumerate(order):
                for column in range(12):
                    word = program[53 + 12 * position + column]
                    k = tile.k_matrix[2 * lane + row, column]
                    assert word["target"] == 2 + row or word == decode(0)

                    # Column 0 is issued even when zero, so that the term of column 1
                    # follows one into the same row and leaves the read port free.
                    if k == 0.0 and column > 0:
                        assert word["p1_kind"] == 0
                        continue
                    if k == 0.0:
                        zero_heads.append((t, lane, row))
                    assert (word["p1_kind"], word["p1_index"], word["p1_vector"],
                            word["p1_negate"], word["target"]) == (2, 12 * row + column,
                                                                   column, 1, 2 + row)
                    assert from_binary36(tile.coefficients[lane][12 * row + column]) == \
                        from_binary36(to_binary36(k))
    assert zero_heads


def expected_pass_terms(tile):
    terms = Counter()
    for element in tile.source.reactives:
        s = companion(element.kind, element.value, element.rule)[2]
        for terminal, negate in ((element.a, s > 0), (element.b, s < 0)):
            if s != 0 and terminal != "0":
                node = tile.node_index[terminal]
                terms[(node // 2, node % 2, tile.slot_of[element.name], int(negate))] += 1
    for source in tile.source.sources:
        for terminal, negate in ((source.source_to, 0), (source.source_from, 1)):
            if terminal != "0":
                node = tile.node_index[terminal]
                terms[(node // 2, node % 2, 32 + tile.channels[source.name], negate)] += 1
    return terms


@pytest.mark.parametrize("which", ["small", "hub26"])
def test_pass_terms(compiled, hub26, which):
    circuit = compiled if which == "small" else hub26
    tile = circuit.tiles[0]
    found = Counter()
    for lane in range(6):
        for cycle, word in enumerate(words(circuit, 0, lane)):
            for port, kind in (("p1", 3), ("p2", 1)):
                if word[port + "_kind"] != kind:
                    continue
                index = word[port + "_index"]
                assert cycle in SOURCE_ONLY | EARLY or (port == "p2" and cycle in PHASE_B)
                if cycle in SOURCE_ONLY:
                    assert index >= 32 and word["target"] == 2
                assert word["target"] in (2, 3)
                found[(lane, word["target"] - 2, index, word[port + "_negate"])] += 1
    assert found == expected_pass_terms(tile)
    check_tile(tile.programs)


def test_checks_catch_bus_and_window_faults(compiled, hub26):
    programs = [list(program) for program in compiled.tiles[0].programs]
    for lane, program in enumerate(programs):
        check_program(program, lane)

    # two lanes on bus A with different indices
    cycle = 41
    for lane, index in ((0, 3), (1, 4)):
        fields = decode(programs[lane][cycle])
        fields.update({"p1_kind": 3, "p1_index": index, "target": 2})
        programs[lane][cycle] = encode(fields)
    with pytest.raises(ImageError, match="bus A carries indices"):
        check_tile(programs)

    # a term into acc 0 one cycle before its readout
    program = list(compiled.tiles[0].programs[0])
    fields = decode(program[20])
    fields.update({"p1_kind": 3, "p1_index": 0, "target": 0})
    program[20] = encode(fields)
    with pytest.raises(ImageError, match="acc 0 at cycle 20 meets its readout at 21"):
        check_program(program, 0)

    # a source term into the second row right after its clearing readout at 84 or 85
    lane = next(lane for lane in range(6)
                if readout(words(hub26, 0, lane), lane, 84) == (1, 3))
    program = list(hub26.tiles[0].programs[lane])
    fields = decode(program[1])
    fields.update({"p1_kind": 3, "p1_index": 32, "target": 3})
    program[1] = encode(fields)
    with pytest.raises(ImageError, match=f"acc 3 at cycle 1 follows its clearing readout at "
                                         f"{84 + lane % 2}"):
        check_program(program, lane)

    # an accumulator operation counts as a term
    program = list(compiled.tiles[0].programs[0])
    fields = decode(program[28])
    fields.update({"acc_op": 2, "target": 0})
    program[28] = encode(fields)
    with pytest.raises(ImageError, match="acc 0 at cycle 28 follows its clearing readout at 21"):
        check_program(program, 0)

    # an element current read out too late for the switch decision
    program = [0] * 90
    program[66] = encode({"ro_kind": 2, "ro_index": 0})
    with pytest.raises(ImageError, match="too late for the switch decision"):
        check_program(program, 0)


def test_image_addresses_round_trip(compiled):
    writes = image_writes(compiled)
    assert all(0 <= address < 1 << 24 and 0 <= value < 1 << 32 for address, value in writes)
    tiles, sources = load_image(writes)
    for t, tile in enumerate(compiled.tiles):
        for lane in range(6):
            assert tiles[t].program[lane] == tile.programs[lane]
            assert tiles[t].frames[lane] == tile.frames[lane]
            for index in range(32):
                assert tiles[t].coefficient[lane, index] == \
                    from_binary36(tile.coefficients[lane][index])
            for state, inverse in tile.inverse_words.items():
                for slot in range(24):
                    assert tiles[t].inverse[lane, state, slot] == \
                        from_binary36(int(inverse[2 * lane + slot // 12, slot % 12]))
        assert tiles[t].loaded == tile.loaded
        assert tiles[t].switches == tile.switch_words
    line_lane = compiled.tiles[0].lines["ab"]["lane"]
    assert (0x100008 + line_lane, 3) in writes
    program_entry = 0x130000 + 2 * (1 * 128 + 43)
    assert (program_entry, compiled.tiles[0].programs[1][43] & 0xFFFFFFFF) in writes
    assert (program_entry + 1, compiled.tiles[0].programs[1][43] >> 32) in writes
    assert (0x150000 + 16 * 2 + 4, compiled.tiles[0].frames[2][4]) in writes
    assert len([address for address, _ in writes if 0x150000 <= address < 0x160000]) == 96
    assert sources[0][0]["mode"] == 2 and sources[0][1]["mode"] == 1
    assert tiles[0].line_cfg[line_lane] == 1 | 1 << 1
    assert tiles[1].line_cfg[compiled.tiles[1].lines["ab"]["lane"]] == 1 | 0 << 1


def test_switch_table_entry():
    from conftest import compile_text
    compiled = compile_text("""
tile 2
scale 2 v=20 i=20
V v   p  0  r=1  dc=10
Q q1  a  p  gate=7  ron=1m  roff=1M  ref=l,-  partner=q2
Q q2  0  a  gate=9  ron=1m  roff=1M  ref=l    partner=q1
D d   0  a  ron=1m  roff=1M
L l   a  0  1m
""")[0]
    tile = compiled.tiles[2]
    a, p, slot = tile.node_index["a"], tile.node_index["p"], tile.slot_of["l"]
    assert tile.switch_words[0] == 3 | 7 << 2 | a << 7 | p << 11 | slot << 15 | 1 << 20 | 1 << 21
    assert tile.switch_words[1] == 3 | 9 << 2 | 15 << 7 | a << 11 | slot << 15 | 0 << 20 | 0 << 21
    assert tile.switch_words[2] == 2 | 0 << 2 | 15 << 7 | a << 11 | 31 << 15 | 7 << 21
    assert tile.switch_words[3:] == [0, 0, 0]
    assert tile.loaded == (1 << 8) - 1


def test_schedule_limits():
    from qemt.program import ProgramError, Schedule, fixed_part
    slots = [None] * 5
    k_rows = [[0] * 12, [0] * 12]
    programs = [fixed_part(lane, (2 * lane, 2 * lane + 1), set(range(12)), slots, None, (0, 1),
                           k_rows) for lane in range(6)]
    schedule = Schedule(programs, [(0, 1)] * 6)

    def pass_cycles():
        return [c for c, w in enumerate(map(decode, programs[0].encoded()))
                for kind in (w["p1_kind"] == 3, w["p2_kind"] == 1) if kind]

    # row 0 takes cycles 53 to 64 and both buses of 26 to 41, row 1 then 65 to 76
    for index in range(44):
        schedule.add(index % 30, [(0, 0, False)], history=True)
    for index in range(12):
        schedule.add(index, [(0, 1, False)], history=True)
    assert min(pass_cycles()) == 26 and max(pass_cycles()) == 76
    with pytest.raises(ProgramError, match="no pass slot"):
        schedule.add(7, [(0, 1, False)], history=True)

    # history terms never take cycles 0 and 1, sources only into the first row
    with pytest.raises(ProgramError, match="no pass slot"):
        schedule.add(7, [(0, 0, False)], history=True)
    with pytest.raises(ProgramError, match="no pass slot"):
        schedule.add(32, [(0, 1, True)], history=False)
    for channel in range(4):
        schedule.add(32 + channel, [(0, 0, True)], history=False)
    assert sorted(c for c in pass_cycles() if c < 26) == [0, 0, 1, 1]
    with pytest.raises(ProgramError, match="no pass slot"):
        schedule.add(35, [(0, 0, False)], history=False)
    for cycle in (0, 1):
        word = decode(programs[0].encoded()[cycle])
        assert word["target"] == 2 and word["p1_kind"] == 3 and word["p2_kind"] == 1


def test_line_in_waits_for_cycle_60():
    from qemt.program import ProgramError, Schedule, fixed_part
    program = fixed_part(0, (0, 1), set(range(12)), [None] * 5, None, (0, 1),
                         [[0] * 12, [0] * 12])
    schedule = Schedule([program], [(0, 1)])
    for cycle in range(60, 65):
        program.port2(cycle, 1, 33, 2)
    with pytest.raises(ProgramError, match="line-in"):
        schedule.line_in(0, 0)
    schedule.line_in(0, 1)
    assert decode(program.encoded()[76])["p2_kind"] == 2


def test_frame_table_of_the_small_circuit(compiled):
    from qemt.frames import UNUSED_FRAME, frame_number
    for tile in compiled.tiles:
        assert {key: frame_number(bounds) for key, bounds in tile.bounds.items()} == \
            {(lane, acc): tile.frames[lane][acc] for lane, acc in tile.bounds}
        for lane in range(6):
            for acc in range(16):
                if (lane, acc) not in tile.bounds:
                    assert tile.frames[lane][acc] == UNUSED_FRAME
