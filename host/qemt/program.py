# ============================================================================
# program.py  Lane program words, step template and pass-term schedule
# ============================================================================

CYCLES = 90
LANES = 6
SLOTS_PER_LANE = 5
TILE_SLOTS = LANES * SLOTS_PER_LANE
COEFFICIENTS = 32
ACCUMULATORS = 16

# Port 1 and port 2 kinds
P1_IDLE, P1_INVERSE, P1_COEFFICIENT, P1_BUS = range(4)
P2_IDLE, P2_BUS, P2_LINE_IN = range(3)

# Readout kinds
RO_NONE, RO_PLAIN, RO_CURRENT, RO_HISTORY, RO_LINE = range(5)

# Accumulator operations
OP_NONE, OP_NEGATE, OP_CLEAR = range(3)

# Accumulators and bus indices
ACC_V = (0, 1)
ACC_J = (2, 3)
ACC_SLOT = 4
ACC_LINE = 14
BUS_SOURCE = 32

# Coefficient table
COEF_K = (0, 12)
COEF_G = 24
COEF_2Y = 29
COEF_ONE = 31

# Template cycles
SOURCE_CYCLES = (0, 1)
INVERSE_FIRST = 2
PASS_CYCLES = tuple(range(26, 42))
LINE_PRODUCT_CYCLE = 42
ELEMENT_PRODUCT_FIRST = 43
K_PRODUCT_FIRST = 53
K_SECOND_ROW = 65
K_CYCLES = tuple(range(53, 77))
UPDATE_FIRST = 77
HISTORY_FIRST = 14
LINE_IN_FIRST = 60

# Readouts of the even lane of a pair, the odd lane one cycle later
READOUT_V = (21, 33)
READOUT_LINE = 50
READOUT_CURRENT = 52
READOUT_J = (72, 84)
READOUT_HISTORY = 86

# Second update of a slot: accumulator operation and sign of the v_a term
SECOND_UPDATE = {
    ("L", "trap"): (OP_NONE, False),
    ("L", "be"):   None,
    ("C", "trap"): (OP_NEGATE, True),
    ("C", "be"):   (OP_CLEAR, True),
}

FIELDS = (
    # name         shift  width
    ("p1_kind",      34,   2),
    ("p1_index",     28,   6),
    ("p1_vector",    24,   4),
    ("p1_negate",    23,   1),
    ("p2_kind",      21,   2),
    ("p2_index",     15,   6),
    ("p2_negate",    14,   1),
    ("target",       10,   4),
    ("ro_kind",       7,   3),
    ("ro_index",      3,   4),
    ("acc_op",        0,   2),
)


class ProgramError(Exception):
    pass


def encode(fields):
    word = 0
    for name, shift, width in FIELDS:
        value = fields.get(name, 0)
        if not 0 <= value < 1 << width:
            raise ProgramError(f"field {name} value {value} does not fit {width} bits")
        word |= value << shift
    return word


def decode(word):
    return {name: (word >> shift) & ((1 << width) - 1) for name, shift, width in FIELDS}


def read_accumulator(fields):
    """Accumulator that a readout reads, or None."""
    kind, index = fields["ro_kind"], fields["ro_index"]
    if kind == RO_PLAIN:
        return index
    if kind in (RO_CURRENT, RO_HISTORY):
        return ACC_SLOT + index
    if kind == RO_LINE:
        return ACC_LINE
    return None


def clears(fields):
    return fields["ro_kind"] in (RO_PLAIN, RO_LINE)


def touches(fields):
    return bool(fields.get("p1_kind") or fields.get("p2_kind") or fields.get("acc_op"))


def readout_cycle(lane, even_cycle):
    return (even_cycle + (lane & 1)) % CYCLES


class LaneProgram:
    def __init__(self, lane):
        self.lane = lane
        self.words = [dict() for _ in range(CYCLES)]

    def _target(self, cycle, target):
        word = self.words[cycle]
        if "target" in word and word["target"] != target:
            raise ProgramError(f"lane {self.lane} cycle {cycle}: ports need accumulators "
                               f"{word['target']} and {target}")
        word["target"] = target

    def port1_free(self, cycle):
        return not self.words[cycle].get("p1_kind", 0)

    def port2_free(self, cycle):
        return not self.words[cycle].get("p2_kind", 0)

    def target_of(self, cycle):
        return self.words[cycle].get("target")

    def port1(self, cycle, kind, index, vector, target, negate=False):
        if not self.port1_free(cycle):
            raise ProgramError(f"lane {self.lane} cycle {cycle}: port 1 already used")
        self._target(cycle, target)
        self.words[cycle].update({"p1_kind": kind, "p1_index": index, "p1_vector": vector,
                                  "p1_negate": int(negate)})

    def port2(self, cycle, kind, index, target, negate=False):
        if not self.port2_free(cycle):
            raise ProgramError(f"lane {self.lane} cycle {cycle}: port 2 already used")
        self._target(cycle, target)
        self.words[cycle].update({"p2_kind": kind, "p2_index": index, "p2_negate": int(negate)})

    def reserve_target(self, cycle, target):
        self._target(cycle, target)

    def operation(self, cycle, op, target):
        if self.words[cycle].get("acc_op", OP_NONE):
            raise ProgramError(f"lane {self.lane} cycle {cycle}: accumulator operation "
                               f"already used")
        self._target(cycle, target)
        self.words[cycle]["acc_op"] = op

    def readout(self, even_cycle, kind, index):
        cycle = readout_cycle(self.lane, even_cycle)
        if self.words[cycle].get("ro_kind", 0):
            raise ProgramError(f"lane {self.lane} cycle {cycle}: readout already used")
        self.words[cycle].update({"ro_kind": kind, "ro_index": index})

    def encoded(self):
        return [encode(word) for word in self.words]


# ----------------------------------------------------------------------------
# Fixed products and readouts
# ----------------------------------------------------------------------------

def fixed_part(lane, rows, columns, slots, line, order, k_rows):
    """Template slots that do not depend on the pass-term schedule.

    rows: node index of row 0 and row 1, None when unused
    slots: per slot j None or dict(a, b, update) with node indices (None for
           ground) and the SECOND_UPDATE entry of the element
    line: None or dict(node, row)
    order: rows of the K x v phase, first then second
    k_rows: K rows 2l and 2l+1 as 12 binary36 words each
    """
    program = LaneProgram(lane)

    # v = Ginv x J
    for row in (0, 1):
        if rows[row] is None:
            continue
        for column in range(12):
            if column in columns:
                index = 12 * row + column
                program.port1(INVERSE_FIRST + index, P1_INVERSE, index, column, ACC_V[row])
        program.readout(READOUT_V[row], RO_PLAIN, ACC_V[row])

    # Line value
    if line is not None:
        program.port1(LINE_PRODUCT_CYCLE, P1_COEFFICIENT, COEF_2Y, line["node"], ACC_LINE,
                      negate=True)
        program.port2(LINE_PRODUCT_CYCLE, P2_LINE_IN, 0, ACC_LINE, negate=True)
        program.readout(READOUT_LINE, RO_LINE, 0)

    # Element currents, then the history update
    for j, element in enumerate(slots):
        if element is None:
            continue
        target = ACC_SLOT + j
        # The terms of a slot take its first cycle before its second, because
        # the second is the read port cycle of a readout (section 2.4).
        terms = [(terminal, side == 1) for side, terminal in enumerate((element["a"], element["b"]))
                 if terminal is not None]
        for step, (terminal, side_b) in enumerate(terms):
            program.port1(ELEMENT_PRODUCT_FIRST + 2 * j + step, P1_COEFFICIENT, COEF_G + j,
                          terminal, target, negate=side_b)
        program.readout(READOUT_CURRENT + 2 * j, RO_CURRENT, j)

        update = element["update"]
        if update is not None:
            op, negate_a = update
            first = UPDATE_FIRST + 2 * j
            if op != OP_NONE:
                program.operation(first, op, target)
            for step, (terminal, side_b) in enumerate(terms):
                program.port1(first + step, P1_COEFFICIENT, COEF_G + j, terminal, target,
                              negate=negate_a != side_b)
        program.readout(READOUT_HISTORY + 2 * j, RO_HISTORY, j)

    # -K x v row by row
    for position, row in enumerate(order):
        if rows[row] is None:
            continue
        for column in range(12):
            cycle = K_PRODUCT_FIRST + 12 * position + column
            program.reserve_target(cycle, ACC_J[row])
            # Column 0 is issued even for a zero K entry, so that a term in
            # the read port cycle of column 1 follows one into the same row.
            if column == 0 or k_rows[row][column] & ((1 << 35) - 1):
                program.port1(cycle, P1_COEFFICIENT, COEF_K[row] + column, column, ACC_J[row],
                              negate=True)
        program.readout(READOUT_J[position], RO_PLAIN, ACC_J[row])
    return program


def k_row(order, cycle):
    return order[0] if cycle < K_SECOND_ROW else order[1]


# ----------------------------------------------------------------------------
# Pipeline rules
# ----------------------------------------------------------------------------

# A readout at c reads its accumulator after the terms of c - 8, and a
# cleared accumulator takes no term before c + 8.
READ_WINDOW = 7
CLEAR_WINDOW = 7
DECISION_READOUT_LAST = 64

# A readout at r takes the lane's bank read port at r + 2 in the even lane and
# r + 1 in the odd lane, where the term issued at r - 6 or r - 7 reads it.
READ_PORT_EARLIER = (6, 7)


def may_hold(words, cycle, accumulator):
    """Whether a term at cycle may find its accumulator written since it was cleared."""
    for back in range(1, CYCLES + 1):
        other = words[(cycle - back) % CYCLES]
        if touches(other) and other["target"] == accumulator:
            return True
        if clears(other) and read_accumulator(other) == accumulator:
            return False
    return False


def reads_bank(words, cycle):
    """Whether the word issued at cycle reads its accumulator from the bank."""
    word = words[cycle]
    if not touches(word) or word["acc_op"] == OP_CLEAR:
        return False
    before = words[(cycle - 1) % CYCLES]
    if touches(before) and before["target"] == word["target"]:
        return False
    return may_hold(words, cycle, word["target"])


def read_port_cycle(lane, readout):
    """Issue cycle of the term that would read the bank with a readout at readout."""
    return (readout - READ_PORT_EARLIER[lane & 1]) % CYCLES


def check_program(program, lane):
    """Pipeline rules of one lane program, as encoded words."""
    words = [decode(word) for word in program]
    for cycle, fields in enumerate(words):
        accumulator = read_accumulator(fields)
        if accumulator is None:
            continue
        for back in range(READ_WINDOW + 1):
            other = words[(cycle - back) % CYCLES]
            if touches(other) and other["target"] == accumulator:
                raise ProgramError(f"lane {lane}: term into acc {accumulator} at cycle "
                                   f"{(cycle - back) % CYCLES} meets its readout at {cycle}")
        if clears(fields):
            for ahead in range(1, CLEAR_WINDOW + 1):
                other = words[(cycle + ahead) % CYCLES]
                if touches(other) and other["target"] == accumulator:
                    raise ProgramError(f"lane {lane}: term into acc {accumulator} at cycle "
                                       f"{(cycle + ahead) % CYCLES} follows its clearing "
                                       f"readout at {cycle}")
        issued = read_port_cycle(lane, cycle)
        if reads_bank(words, issued):
            raise ProgramError(f"lane {lane}: term into acc {words[issued]['target']} at cycle "
                               f"{issued} reads the bank in the cycle of the readout at {cycle}")
        decided = fields["ro_kind"] == RO_CURRENT or (fields["ro_kind"] == RO_PLAIN
                                                       and accumulator in ACC_V)
        if decided and cycle > DECISION_READOUT_LAST:
            raise ProgramError(f"lane {lane}: readout at cycle {cycle} is too late for the "
                               f"switch decision")


def check_tile(programs):
    """Bus indices agree between lanes, and lane pairs never read out together."""
    for cycle in range(CYCLES):
        words = [decode(program[cycle]) for program in programs]
        for port, kind, bus in (("p1", P1_BUS, "A"), ("p2", P2_BUS, "B")):
            indices = {w[port + "_index"] for w in words if w[port + "_kind"] == kind}
            if len(indices) > 1:
                raise ProgramError(f"cycle {cycle}: bus {bus} carries indices {sorted(indices)}")
        for pair in range(0, LANES, 2):
            if words[pair]["ro_kind"] and words[pair + 1]["ro_kind"]:
                raise ProgramError(f"cycle {cycle}: lanes {pair} and {pair + 1} both read out")


# ----------------------------------------------------------------------------
# Pass-term schedule
# ----------------------------------------------------------------------------

class Schedule:
    """Bus A and bus B carry one index per cycle to every lane of the tile."""

    def __init__(self, programs, orders):
        self.programs = programs
        self.orders = orders
        self.bus = {}
        # The readouts are all placed by fixed_part before any pass term.
        self.read_port_cycles = [
            {read_port_cycle(lane, cycle) for cycle in range(CYCLES) if program.words[cycle].get("ro_kind")}
            for lane, program in enumerate(programs)]

    def _port_free_for(self, lane, cycle, row):
        """A term in a read port cycle must follow one into its own row."""
        before = self.programs[lane].words[(cycle - 1) % CYCLES]
        return cycle not in self.read_port_cycles[lane] or \
            (touches(before) and before.get("target") == ACC_J[row])

    def _fits(self, cycle, bus, index, consumers):
        if self.bus.get((cycle, bus), index) != index:
            return False
        for lane, row, _ in consumers:
            program = self.programs[lane]
            if not self._port_free_for(lane, cycle, row):
                return False
            if bus == "A" and not program.port1_free(cycle):
                return False
            if bus == "B" and not program.port2_free(cycle):
                return False
            target = program.target_of(cycle)
            if cycle in K_CYCLES:
                if bus == "A" or k_row(self.orders[lane], cycle) != row:
                    return False
            elif cycle in SOURCE_CYCLES:
                # the second row is cleared by its readout at 84 and 85 of the step before
                if row != self.orders[lane][0]:
                    return False
            elif target is not None and target != ACC_J[row]:
                return False
        return True

    def _place(self, cycle, bus, index, consumers):
        self.bus[(cycle, bus)] = index
        for lane, row, negate in consumers:
            program = self.programs[lane]
            if bus == "A":
                program.port1(cycle, P1_BUS, index, 0, ACC_J[row], negate=negate)
            else:
                program.port2(cycle, P2_BUS, index, ACC_J[row], negate=negate)

    def candidates(self, history):
        late = [(cycle, "B") for cycle in K_CYCLES]
        early = [(cycle, bus) for cycle in PASS_CYCLES for bus in ("A", "B")]
        if history:
            return [slot for slot in late + early if slot[0] >= HISTORY_FIRST]
        return [(cycle, bus) for cycle in SOURCE_CYCLES for bus in ("A", "B")] + late + early

    def add(self, index, consumers, history):
        """Place one bus value for its consumers, sharing a cycle where lanes allow."""
        pending = list(consumers)
        while pending:
            group, rest, lanes = [], [], set()
            for consumer in pending:
                (rest if consumer[0] in lanes else group).append(consumer)
                lanes.add(consumer[0])
            while group:
                for cycle, bus in self.candidates(history):
                    if self._fits(cycle, bus, index, group):
                        self._place(cycle, bus, index, group)
                        break
                else:
                    if len(group) == 1:
                        lane, row, _ = group[0]
                        raise ProgramError(f"lane {lane}: no pass slot left for bus index "
                                           f"{index} into row {row}")
                    rest.append(group.pop())
                    continue
                break
            pending = rest

    def line_in(self, lane, row):
        program = self.programs[lane]
        for cycle in reversed(K_CYCLES):
            if not self._port_free_for(lane, cycle, row):
                continue
            if cycle >= LINE_IN_FIRST and k_row(self.orders[lane], cycle) == row \
                    and program.port2_free(cycle):
                program.port2(cycle, P2_LINE_IN, 0, ACC_J[row], negate=True)
                return
        raise ProgramError(f"lane {lane}: no slot for the line-in term")
