# ============================================================================
# test_read_port.py  Shared bank read port of a solver lane
# ============================================================================

import os

import pytest

from conftest import CASES, compile_text
from qemt.compile import build
from qemt.execute import ImageError, check_program
from qemt.program import ProgramError, decode, encode

CYCLES = 90
REFUSED = (ImageError, ProgramError)

# Readout slots of the even lane, the odd lane one cycle later
READOUTS_EVEN = ([21, 33, 50] + [52 + 2 * j for j in range(5)] + [72, 84] +
                 [(86 + 2 * j) % CYCLES for j in range(5)])

# A readout takes the port at c+2 (even lane) or c+1 (odd lane), a term at c+8
READOUT_PORT_DELAY = (2, 1)
TERM_PORT_DELAY = 8

READ_PORT_CYCLES = [15, 27, 44, 46, 48, 50, 52, 54, 66, 78, 80, 82, 84, 86, 88]

CIRCUITS = [("main.net", 24), ("hub.net", 24), ("hub26.net", 26), ("slow.net", 24),
            ("grounded", 24)]

UNUSED_ACCUMULATOR = 13

# Every element has one terminal at ground, so K is diagonal
GROUNDED = """
tile 0
scale 0 v=50 i=20
V vs   a  0  r=1  dc=5
L la   0  a  1m
C ca   a  0  1u
C cb   0  b  2u   be
L lb   b  0  2m   be
C cc   0  c  1u
L lc   c  0  1m
C cd   d  0  3u   be
L ld   0  d  1.5m be
R rab  a  b  5
R rbc  b  c  5
R rcd  c  d  5
R rd   d  0  50
"""

# acc_op and sign of the v_a term of the second update
SECOND_UPDATE = {("L", "trap"): (0, 0), ("L", "be"): None, ("C", "trap"): (1, 1),
                 ("C", "be"): (2, 1)}


# ----------------------------------------------------------------------------
# Rule of the read port
# ----------------------------------------------------------------------------

def read_accumulator(word):
    index = word["ro_index"]
    return {1: index, 2: 4 + index, 3: 4 + index, 4: 14}.get(word["ro_kind"])


def clears(word):
    return word["ro_kind"] in (1, 4)


def is_term(word):
    return bool(word["p1_kind"] or word["p2_kind"] or word["acc_op"])


def found_cleared(words, cycle, accumulator):
    for back in range(1, CYCLES + 1):
        word = words[(cycle - back) % CYCLES]

        # A term issued with the clearing readout lands after the clear.
        if is_term(word) and word["target"] == accumulator:
            return False
        if clears(word) and read_accumulator(word) == accumulator:
            return True
    return False


def reads_bank(words, cycle):
    word = words[cycle]
    if not is_term(word) or word["acc_op"] == 2:
        return False

    previous = words[(cycle - 1) % CYCLES]
    if is_term(previous) and previous["target"] == word["target"]:
        return False

    return not found_cleared(words, cycle, word["target"])


def port_issue(lane, readout):
    return (readout + READOUT_PORT_DELAY[lane % 2] - TERM_PORT_DELAY) % CYCLES


def port_conflicts(words, lane):
    conflicts = []
    for cycle, word in enumerate(words):
        if word["ro_kind"] in (1, 2, 3, 4):
            issue = port_issue(lane, cycle)
            if reads_bank(words, issue):
                conflicts.append((cycle, issue))
    return conflicts


# ----------------------------------------------------------------------------
# Circuits
# ----------------------------------------------------------------------------

@pytest.fixture(scope="module", params=CIRCUITS, ids=[name for name, _ in CIRCUITS])
def circuit(request):
    name, elements = request.param
    if name == "grounded":
        return compile_text(GROUNDED)[0]
    return build(os.path.join(CASES, name), elements)[0]


@pytest.fixture(scope="module")
def hub26():
    return build(os.path.join(CASES, "hub26.net"), 26)[0]


@pytest.fixture(scope="module")
def grounded():
    return compile_text(GROUNDED)[0]


def lane_words(compiled, tile, lane):
    return [decode(word) for word in compiled.tiles[tile].programs[lane]]


def lanes(compiled):
    for t, tile in enumerate(compiled.tiles):
        for lane in range(6):
            yield t, tile, lane, lane_words(compiled, t, lane)


def conflicts_of(program, lane):
    return port_conflicts([decode(word) for word in program], lane)


def edit(program, cycle, **fields):
    edited = list(program)
    word = decode(edited[cycle])
    word.update(fields)
    edited[cycle] = encode(word)
    return edited


def term_fields(accumulator=UNUSED_ACCUMULATOR, acc_op=0, kind="port 1"):
    """Fields that replace a word's terms, a target alone for kind None."""
    fields = dict(p1_kind=0, p1_index=0, p1_vector=0, p1_negate=0, p2_kind=0, p2_index=0,
                  p2_negate=0, target=accumulator, acc_op=acc_op)
    if kind == "port 1":
        fields.update(p1_kind=2, p1_index=31)
    elif kind == "port 2":
        fields.update(p2_kind=1, p2_index=32)
    elif kind == "negate":
        fields.update(acc_op=1)
    return fields


# ----------------------------------------------------------------------------
# Read port cycles
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("lane", [0, 1])
def test_read_port_cycles_follow_from_the_readout_slots(lane):
    readouts = [(cycle + lane % 2) % CYCLES for cycle in READOUTS_EVEN]
    assert sorted(port_issue(lane, cycle) for cycle in readouts) == READ_PORT_CYCLES


def test_readouts_stay_in_the_template_slots(circuit):
    for t, _, lane, words in lanes(circuit):
        slots = {(cycle + lane % 2) % CYCLES for cycle in READOUTS_EVEN}
        used = {cycle for cycle, word in enumerate(words) if word["ro_kind"]}
        assert used <= slots, f"tile {t} lane {lane}"


def test_no_term_reads_the_bank_with_a_readout(circuit):
    for t, _, lane, words in lanes(circuit):
        assert port_conflicts(words, lane) == [], f"tile {t} lane {lane}"


def test_read_port_cycles_carry_terms(hub26):
    busy = {cycle for _, _, _, words in lanes(hub26) for cycle in READ_PORT_CYCLES
            if is_term(words[cycle])}
    assert {15, 27, 44, 54, 66, 78} <= busy


# ----------------------------------------------------------------------------
# Program check
# ----------------------------------------------------------------------------

# lane, readout, issue cycle of the term that meets it
PORT_CASES = [(0, 21, 15), (1, 22, 15), (0, 4, 88), (1, 5, 88)]


@pytest.mark.parametrize("kind", ["port 1", "port 2", "negate"])
@pytest.mark.parametrize("lane, readout, issue", PORT_CASES)
def test_check_refuses_a_term_in_the_read_port_cycle(hub26, lane, readout, issue, kind):
    program = hub26.tiles[0].programs[lane]
    check_program(program, lane)
    assert decode(program[readout])["ro_kind"]
    assert (readout - issue) % CYCLES == (6, 7)[lane % 2]

    edited = edit(program, issue, **term_fields(kind=kind))
    assert conflicts_of(edited, lane) == [(readout, issue)]
    with pytest.raises(REFUSED, match=f"cycle {issue}"):
        check_program(edited, lane)


@pytest.mark.parametrize("lane, readout, issue", PORT_CASES)
def test_check_accepts_a_term_after_one_into_the_same_accumulator(hub26, lane, readout, issue):
    program = edit(hub26.tiles[0].programs[lane], issue, **term_fields())
    for kind in ("port 1", "port 2", "negate"):
        edited = edit(program, issue - 1, **term_fields(kind=kind))
        assert conflicts_of(edited, lane) == []
        check_program(edited, lane)

    # A target field alone is no term.
    edited = edit(program, issue - 1, **term_fields(kind=None))
    assert conflicts_of(edited, lane) == [(readout, issue)]
    with pytest.raises(REFUSED, match=f"cycle {issue}"):
        check_program(edited, lane)


@pytest.mark.parametrize("lane, readout, issue", PORT_CASES)
def test_check_accepts_a_term_that_clears_its_accumulator(hub26, lane, readout, issue):
    for kind in ("port 1", "port 2", None):
        edited = edit(hub26.tiles[0].programs[lane], issue, **term_fields(acc_op=2, kind=kind))
        assert conflicts_of(edited, lane) == []
        check_program(edited, lane)


@pytest.mark.parametrize("lane", [0, 1])
def test_check_accepts_the_first_term_after_a_clearing_readout(hub26, lane):
    # acc 0 is read out and cleared at 21 or 22, and its next term is at 2
    program = hub26.tiles[0].programs[lane]
    edited = edit(program, 88, **term_fields(accumulator=0))
    assert conflicts_of(edited, lane) == []
    check_program(edited, lane)

    words = [decode(word) for word in program]
    idle = next(cycle for cycle in range(30, 86) if not any(words[cycle].values()))
    edited = edit(edited, idle, **term_fields(accumulator=0))
    assert conflicts_of(edited, lane) == [(4 + lane % 2, 88)]
    with pytest.raises(REFUSED, match="cycle 88"):
        check_program(edited, lane)


@pytest.mark.parametrize("lane, issue", [(0, 87), (1, 89)])
def test_check_accepts_the_other_lane_offset(hub26, lane, issue):
    edited = edit(hub26.tiles[0].programs[lane], issue, **term_fields())
    assert conflicts_of(edited, lane) == []
    check_program(edited, lane)


# ----------------------------------------------------------------------------
# Template duties of the compiler
# ----------------------------------------------------------------------------

def test_grounded_slot_issues_its_term_in_the_first_word(grounded):
    tile = grounded.tiles[0]
    seen = set()
    for element in tile.source.reactives:
        lane, j = divmod(tile.slot_of[element.name], 5)
        words = lane_words(grounded, 0, lane)
        ground_a = element.a == "0"
        terminal = element.b if ground_a else element.a
        assert (element.a == "0") != (element.b == "0")
        update = SECOND_UPDATE[(element.kind, element.rule)]
        seen.add((element.kind, element.rule, ground_a))

        first, second = words[43 + 2 * j], words[44 + 2 * j]
        assert (first["p1_kind"], first["p1_index"], first["p1_vector"], first["p1_negate"],
                first["target"]) == (2, 24 + j, tile.node_index[terminal], int(ground_a), 4 + j)
        assert not is_term(second)

        first, second = words[77 + 2 * j], words[78 + 2 * j]
        assert not is_term(second)
        if update is None:
            assert not is_term(first)
            continue
        assert (first["p1_kind"], first["p1_index"], first["p1_vector"], first["p1_negate"],
                first["target"], first["acc_op"]) == (2, 24 + j, tile.node_index[terminal],
                                                     update[1] ^ ground_a, 4 + j, update[0])
    assert len(seen) == 8


def k_row_heads(circuit):
    """First word of each K row as (tile, lane, row, position, word)."""
    for t, tile, lane, words in lanes(circuit):
        used = set(tile.node_index.values())
        rows = [row for row in (0, 1) if 2 * lane + row in used]
        issued = []
        for position, readout in enumerate((72, 84)):
            word = words[readout + lane % 2]
            if word["ro_kind"]:
                issued.append(word["ro_index"] - 2)
                yield t, lane, issued[-1], position, words[53 + 12 * position]
        assert sorted(issued) == rows, f"tile {t} lane {lane}"


def test_k_column_0_is_issued_for_every_row(circuit):
    for t, lane, row, position, word in k_row_heads(circuit):
        assert (word["p1_kind"], word["p1_index"], word["p1_vector"], word["p1_negate"],
                word["target"]) == (2, 12 * row, 0, 1, 2 + row), \
            f"tile {t} lane {lane} row {row} at cycle {53 + 12 * position}"


def test_k_column_0_has_zero_entries(grounded):
    tile = grounded.tiles[0]
    zero = [(lane, row) for _, lane, row, _, _ in k_row_heads(grounded)
            if tile.k_matrix[2 * lane + row, 0] == 0.0]
    assert len(zero) >= 2


def passes_at_27(circuit):
    for t, _, lane, words in lanes(circuit):
        if words[27]["p1_kind"] == 3 or words[27]["p2_kind"] == 1:
            yield t, lane, words


def test_pass_term_at_27_follows_a_term_at_26(circuit):
    for t, lane, words in passes_at_27(circuit):
        assert is_term(words[26]) and words[26]["target"] == words[27]["target"], \
            f"tile {t} lane {lane}"


def test_pass_terms_reach_cycle_27(hub26):
    assert len(list(passes_at_27(hub26))) > 0
