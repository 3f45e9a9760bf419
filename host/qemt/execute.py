# ============================================================================
# execute.py  Double-precision interpreter of a tile image
# ============================================================================

import math
from collections import defaultdict

import numpy as np

from . import cordic
from .image import (TILE_BASE, TILE_STRIDE, INIT_STATE, LOADED_LO, LOADED_HI, LINE_CFG,
                    INVERSE_BASE, COEFFICIENT_BASE, PROGRAM_BASE, SWITCH_BASE, FRAME_BASE,
                    SOURCE_BASE, SOURCE_TILE_STRIDE, SOURCE_CHANNEL_STRIDE, STATES_PER_LANE,
                    INVERSE_SLOTS, COEFFICIENTS, PROGRAM_WORDS, MODE, VALUE, PHASE0, STEP, AMP,
                    AMP_EXP)
from .numbers import from_binary32, from_binary36
from . import program as rules
from .program import (CYCLES, LANES, SLOTS_PER_LANE, ACCUMULATORS, BUS_SOURCE, decode,
                      P1_INVERSE, P1_COEFFICIENT, P2_BUS, P2_LINE_IN, RO_PLAIN, RO_CURRENT,
                      RO_HISTORY, RO_LINE, ACC_SLOT, ACC_LINE, COEF_ONE, OP_NEGATE, OP_CLEAR,
                      READOUT_HISTORY, ProgramError)
from .traces import TILES, NODES, SLOTS, LINES

TERM_LATENCY = 8
PARTNER_DELAY = 1
DECISION_CYCLE = 86
FRAME_MASK = 0x3FF

# Term and sum limits of a frame, as exponents relative to Q
TERM_LIMIT = 252
SUM_LIMIT = 247
OVERFLOW_RECORDS = 20


class ImageError(Exception):
    pass


class TileMemory:
    def __init__(self):
        self.init_state = 0
        self.loaded = 0
        self.line_cfg = [0] * LINES
        self.inverse = np.zeros((LANES, STATES_PER_LANE, INVERSE_SLOTS))
        self.coefficient = np.zeros((LANES, COEFFICIENTS))
        self.program = [[0] * CYCLES for _ in range(LANES)]
        self.switches = [0] * 6
        self.frames = [[0] * ACCUMULATORS for _ in range(LANES)]


def load_image(writes):
    """Apply register writes to tile and source generator memories."""
    tiles = [TileMemory() for _ in range(TILES)]
    sources = [[dict(mode=0, value=0, phase0=0, step=0, amp=0, amp_exp=0) for _ in range(4)]
               for _ in range(TILES)]
    held = [0] * TILES
    for address, value in writes:
        if TILE_BASE <= address < TILE_BASE + TILES * TILE_STRIDE:
            t = (address - TILE_BASE) // TILE_STRIDE
            tile = tiles[t]
            offset = (address - TILE_BASE) % TILE_STRIDE
            region = offset & ~0xFFFF
            if region in (INVERSE_BASE, COEFFICIENT_BASE, PROGRAM_BASE):
                if offset & 1 == 0:
                    held[t] = value
                    continue
                word = (value & 0xF) << 32 | held[t]
                held[t] = 0
                entry = (offset - region) >> 1
                if region == INVERSE_BASE:
                    lane, rest = divmod(entry, STATES_PER_LANE * INVERSE_SLOTS)
                    state, slot = divmod(rest, INVERSE_SLOTS)
                    tile.inverse[lane, state, slot] = from_binary36(word)
                elif region == COEFFICIENT_BASE:
                    lane, index = divmod(entry, COEFFICIENTS)
                    tile.coefficient[lane, index] = from_binary36(word)
                else:
                    lane, cycle = divmod(entry, PROGRAM_WORDS)
                    if cycle >= CYCLES:
                        raise ImageError(f"program word beyond cycle 89 at {address:06x}")
                    tile.program[lane][cycle] = word
            elif region == SWITCH_BASE:
                tile.switches[offset - SWITCH_BASE] = value
            elif region == FRAME_BASE:
                lane, accumulator = divmod(offset - FRAME_BASE, ACCUMULATORS)
                if lane >= LANES:
                    raise ImageError(f"frame entry beyond lane 5 at {address:06x}")
                tile.frames[lane][accumulator] = value & FRAME_MASK
            elif offset == INIT_STATE:
                tile.init_state = value
            elif offset == LOADED_LO:
                tile.loaded = (tile.loaded & ~0xFFFFFFFF) | value
            elif offset == LOADED_HI:
                tile.loaded = (tile.loaded & 0xFFFFFFFF) | value << 32
            elif LINE_CFG <= offset < LINE_CFG + LINES:
                tile.line_cfg[offset - LINE_CFG] = value
            else:
                raise ImageError(f"write to unknown tile register {address:06x}")
        elif SOURCE_BASE <= address < SOURCE_BASE + TILES * SOURCE_TILE_STRIDE:
            t, rest = divmod(address - SOURCE_BASE, SOURCE_TILE_STRIDE)
            channel, register = divmod(rest, SOURCE_CHANNEL_STRIDE)
            name = {MODE: "mode", VALUE: "value", PHASE0: "phase0", STEP: "step", AMP: "amp",
                    AMP_EXP: "amp_exp"}.get(register)
            if name is not None:
                sources[t][channel][name] = value
    return tiles, sources


def source_value(channel, n):
    mode = channel["mode"]
    if mode == 1:
        return from_binary32(channel["value"])
    if mode == 2:
        exponent = channel["amp_exp"] - 256 if channel["amp_exp"] & 0x80 else channel["amp_exp"]
        return cordic.cordic_float(channel["amp"], exponent,
                                   cordic.phase(channel["phase0"], channel["step"], n))
    if mode == 0:
        return 0.0
    raise ImageError("table sources are not produced by the compiler")


def check_program(program, lane):
    """Pipeline rules of one lane program."""
    try:
        rules.check_program(program, lane)
    except ProgramError as error:
        raise ImageError(str(error)) from None


def check_tile(programs):
    """Bus indices agree between lanes, and lane pairs never read out together."""
    try:
        rules.check_tile(programs)
    except ProgramError as error:
        raise ImageError(str(error)) from None


def exceeds(coefficient, operand, frame):
    """A term whose operand would be shifted left in its frame (d < 0)."""
    if coefficient == 0.0 or operand == 0.0:
        return False
    return math.frexp(coefficient)[1] + math.frexp(operand)[1] > frame - TERM_LIMIT


def switch_decision(words, state, levels, v, i):
    """state(n+1) of one tile from gate levels, v(n) and i(n)."""
    gate = [0] * 6
    for k, word in enumerate(words):
        if word & 3 in (1, 3):
            gate[k] = levels >> (word >> 2 & 31) & 1
    new = 0
    for k, word in enumerate(words):
        kind = word & 3
        if kind == 0:
            continue
        conducts = 0
        if kind in (2, 3):
            anode, cathode = word >> 7 & 15, word >> 11 & 15
            reference, negative, partner = word >> 15 & 31, word >> 20 & 1, word >> 21 & 7
            if partner == 7 or gate[partner] == 0:
                va = 0.0 if anode == 15 else v[anode]
                vc = 0.0 if cathode == 15 else v[cathode]
                current = 0.0 if reference == 31 else i[reference]
                forward = current != 0.0 and (current < 0) == bool(negative)
                conducts = int(va > vc or (reference != 31 and forward and partner != 7))
        on = gate[k] if kind == 1 else conducts if kind == 2 else gate[k] | conducts
        new |= on << k
    return new


# ----------------------------------------------------------------------------
# Step loop
# ----------------------------------------------------------------------------

class Executor:
    def __init__(self, writes, rounding=None):
        self.tiles, self.sources = load_image(writes)
        self.rounding = rounding
        self.actions = []
        for tile in self.tiles:
            check_tile(tile.program)
            per_cycle = [[] for _ in range(CYCLES)]
            for lane in range(LANES):
                check_program(tile.program[lane], lane)
                for cycle in range(CYCLES):
                    fields = decode(tile.program[lane][cycle])
                    if rules.touches(fields) or fields["ro_kind"]:
                        per_cycle[cycle].append((lane, fields))
            self.actions.append(per_cycle)

    def bus_value(self, t, index, b, src):
        if index >= BUS_SOURCE:
            return src[t][index - BUS_SOURCE]
        return b["ih"][index]

    def run(self, steps, levels):
        tiles = self.tiles
        self.bcast = [{"v": np.zeros(NODES), "j": np.zeros(NODES), "ih": np.zeros(SLOTS),
                       "i": np.zeros(SLOTS), "line": np.zeros(LINES),
                       "line_in": np.zeros(LINES)} for _ in tiles]
        self.pending = defaultdict(list)
        self.accumulators = np.zeros((TILES, LANES, ACCUMULATORS))
        self.remainders = np.zeros((TILES, LANES, ACCUMULATORS))
        self.status = [0] * TILES
        self.overflows = []
        state = [tile.init_state for tile in tiles]
        self.out = {"steps": steps,
                    "v": np.zeros((steps, TILES, NODES)), "i": np.zeros((steps, TILES, SLOTS)),
                    "h": np.zeros((steps, TILES, SLOTS)), "j": np.zeros((steps, TILES, NODES)),
                    "l": np.zeros((steps, TILES, LINES)),
                    "state": np.zeros((steps, TILES), dtype=np.int64),
                    "status": np.zeros((steps, TILES), dtype=np.int64)}

        for n in range(steps):
            src = [[source_value(channel, n + 1) for channel in self.sources[t]]
                   for t in range(TILES)]
            for t in range(TILES):
                self.out["state"][n, t] = state[t]

            for c in range(CYCLES):
                g = n * CYCLES + c
                for array, index, value in self.pending.pop(g, ()):
                    array[index] = value
                for t, tile in enumerate(tiles):
                    for lane, f in self.actions[t][c]:
                        self.issue(n, c, g, t, lane, f, state[t], src)

                if c == DECISION_CYCLE:
                    for t, tile in enumerate(tiles):
                        new = switch_decision(tile.switches, state[t], int(levels[n]),
                                              self.bcast[t]["v"], self.bcast[t]["i"])
                        if tile.loaded >> new & 1:
                            state[t] = new
                        else:
                            self.status[t] |= 2
                        self.out["status"][n, t] = self.status[t]

        # history readouts of the last step that wrap into the next program
        for c in range(READOUT_HISTORY):
            for t in range(TILES):
                for lane, f in self.actions[t][c]:
                    if f["ro_kind"] == RO_HISTORY:
                        self.read_out(steps, steps * CYCLES + c, t, lane, f)
        return self.out

    def issue(self, n, c, g, t, lane, f, state, src):
        tile, b = self.tiles[t], self.bcast[t]
        target = f["target"]
        accumulators = self.accumulators
        frame = tile.frames[lane][target]

        if f["acc_op"] == OP_NEGATE:
            accumulators[t, lane, target] = -accumulators[t, lane, target]
        elif f["acc_op"] == OP_CLEAR:
            accumulators[t, lane, target] = 0.0

        kind = f["p1_kind"]
        if kind:
            if kind == P1_INVERSE:
                coefficient = tile.inverse[lane, state, f["p1_index"]]
                operand = b["j"][f["p1_vector"]]
            elif kind == P1_COEFFICIENT:
                coefficient = tile.coefficient[lane, f["p1_index"]]
                operand = b["v"][f["p1_vector"]]
            else:
                coefficient = tile.coefficient[lane, COEF_ONE]
                operand = self.bus_value(t, f["p1_index"], b, src)
            if exceeds(coefficient, operand, frame):
                self.overflow(n, c, t, lane, target, "port 1 term")
            term = coefficient * operand
            accumulators[t, lane, target] += -term if f["p1_negate"] else term

        kind = f["p2_kind"]
        if kind:
            if kind == P2_BUS:
                term = self.bus_value(t, f["p2_index"], b, src)
            elif kind == P2_LINE_IN:
                term = b["line_in"][lane]
            else:
                raise ImageError(f"port 2 kind {kind}")
            if exceeds(1.0, term, frame):
                self.overflow(n, c, t, lane, target, "port 2 term")
            accumulators[t, lane, target] += -term if f["p2_negate"] else term

        if rules.touches(f) and abs(accumulators[t, lane, target]) >= 2.0 ** (frame - SUM_LIMIT):
            self.overflow(n, c, t, lane, target, "sum")

        if f["ro_kind"]:
            self.read_out(n, g, t, lane, f)

    def overflow(self, n, c, t, lane, accumulator, what):
        self.status[t] |= 1
        if len(self.overflows) < OVERFLOW_RECORDS:
            self.overflows.append({"step": n, "cycle": c, "tile": t, "lane": lane,
                                   "accumulator": accumulator, "what": what})

    def round(self, t, lane, accumulator, total, keep):
        if self.rounding is None:
            return total
        if keep:
            total += self.remainders[t, lane, accumulator]
        value = float(np.float32(total))
        if keep and self.rounding == "remainder":
            self.remainders[t, lane, accumulator] = total - value
        return value

    def read_out(self, n, g, t, lane, f):
        b, out = self.bcast[t], self.out
        kind, index = f["ro_kind"], f["ro_index"]
        accumulators = self.accumulators
        visible = g + TERM_LATENCY
        if kind == RO_PLAIN:
            value = self.round(t, lane, index, accumulators[t, lane, index], True)
            accumulators[t, lane, index] = 0.0
            name = "v" if index < 2 else "j"
            node = 2 * lane + index % 2
            self.pending[visible].append((b[name], node, value))
            out[name][n, t, node] = value
        elif kind == RO_CURRENT:
            slot = SLOTS_PER_LANE * lane + index
            value = self.round(t, lane, ACC_SLOT + index, accumulators[t, lane, ACC_SLOT + index],
                               False)
            self.pending[visible].append((b["i"], slot, value))
            out["i"][n, t, slot] = value
        elif kind == RO_HISTORY:
            slot = SLOTS_PER_LANE * lane + index
            value = self.round(t, lane, ACC_SLOT + index, accumulators[t, lane, ACC_SLOT + index],
                               True)
            self.pending[visible].append((b["ih"], slot, value))
            # the readouts of slots 2-4 fall into the next step's program
            step = n if g % CYCLES >= READOUT_HISTORY else n - 1
            if step >= 0:
                out["h"][step, t, slot] = value
        elif kind == RO_LINE:
            value = self.round(t, lane, ACC_LINE, accumulators[t, lane, ACC_LINE], True)
            accumulators[t, lane, ACC_LINE] = 0.0
            self.pending[visible].append((b["line"], lane, value))
            out["l"][n, t, lane] = value
            for partner, other in enumerate(self.tiles):
                config = other.line_cfg[lane]
                if config & 1 and config >> 1 == t and partner != t:
                    self.pending[visible + PARTNER_DELAY].append(
                        (self.bcast[partner]["line_in"], lane, value))
        else:
            raise ImageError(f"readout kind {kind}")
