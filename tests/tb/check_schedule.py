#!/usr/bin/env python3
# ============================================================================
# check_schedule.py  Readout slots and value margins of tile programs
# ============================================================================

import argparse
import sys

TILE_BASE = 0x100000
TILE_STRIDE = 0x100000
PROGRAM_REGION = 0x30000
LINE_CFG = 0x8
LANES = 6
CYCLES = 90

# A readout issued at c writes its destination at the edge that ends c + 7,
# and a partner tile sees a line value one cycle after its own tile.
SEEN = 8
PARTNER = 1

# Readout slots of the even lane of a pair
PLAIN_V = {0: 21, 1: 33}
J_SLOTS = (72, 84)
LINE_SLOT = 50


def current_slot(j):
    return 52 + 2 * j


# Slots 2 to 4 wrap into the first cycles of the next step's program.
def history_slot(j):
    return (86 + 2 * j) % CYCLES


# The switch decision scans v and i from cycle 72, and state(n+1) is seen
# from 88 and used from the next step's cycle 0.
SWITCH_DECISION = 72
STATE_MARGIN = 2

# Smallest margins of the table. The readout side is exact and is asserted on
# the taps in the testbench, so a program may only use a value later.
TABLE_MARGIN = {
    "v row 0": 12,
    "v row 1": 0,
    "L(n)": 0,
    "i(n)": 3,
    "Ih(n)": 1,
    "J(n+1) first row": 11,
    "J(n+1) second row": 0,
    "state(n+1)": 2,
}


def read_image(path):
    words = {}
    line_cfg = {}
    with open(path) as image:
        for line in image:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            address, value = (int(text, 16) for text in line.split())
            tile, offset = divmod(address - TILE_BASE, TILE_STRIDE)
            if not 0 <= tile < 4:
                continue
            if LINE_CFG <= offset < LINE_CFG + LANES:
                line_cfg[tile, offset - LINE_CFG] = value
            if not PROGRAM_REGION <= offset < PROGRAM_REGION + 0x10000:
                continue
            entry, high = divmod(offset - PROGRAM_REGION, 2)
            lane, cycle = divmod(entry, 128)
            low_part, high_part = words.get((tile, lane, cycle), (0, 0))
            words[tile, lane, cycle] = (low_part, value & 0xF) if high else (value, high_part)
    programs = {}
    for (tile, lane, cycle), (low_part, high_part) in words.items():
        programs.setdefault(tile, [[0] * 128 for _ in range(LANES)])[lane][cycle] = \
            high_part << 32 | low_part
    return programs, line_cfg


def decode(word):
    return {
        "p1_kind": word >> 34 & 3,
        "p1_index": word >> 28 & 63,
        "p1_vector": word >> 24 & 15,
        "p2_kind": word >> 21 & 3,
        "p2_index": word >> 15 & 63,
        "target": word >> 10 & 15,
        "ro_kind": word >> 7 & 7,
        "ro_index": word >> 3 & 15,
        "acc_op": word & 3,
    }


class Checker:
    def __init__(self):
        self.errors = []
        self.margins = {}

    def error(self, text):
        self.errors.append(text)

    def margin(self, name, value, where):
        if value < 0:
            self.error(f"{where}: {name} used {-value} cycles before it is seen")
        self.margins[name] = min(self.margins.get(name, value), value)

    # Readouts of one tile: the register each one writes and its issue cycle
    def readouts(self, tile, lanes):
        writes = {}
        for lane, program in enumerate(lanes):
            odd = lane % 2
            where = f"tile {tile} lane {lane}"
            j_cycles = []
            for cycle in range(128):
                word = decode(program[cycle])
                kind, index = word["ro_kind"], word["ro_index"]
                if cycle >= CYCLES:
                    if program[cycle]:
                        self.error(f"{where}: word at cycle {cycle} is past the step")
                    continue
                if kind == 0:
                    continue
                slot = None
                if kind == 1 and index in PLAIN_V:
                    slot = PLAIN_V[index] + odd
                    register = ("v", 2 * lane + index)
                elif kind == 1 and index in (2, 3):
                    j_cycles.append(cycle)
                    slot = cycle if cycle - odd in J_SLOTS else None
                    register = ("J", 2 * lane + index - 2)
                elif kind == 2 and index < 5:
                    slot = current_slot(index) + odd
                    register = ("i", 5 * lane + index)
                elif kind == 3 and index < 5:
                    slot = history_slot(index) + odd
                    register = ("Ih", 5 * lane + index)
                elif kind == 4:
                    slot = LINE_SLOT + odd
                    register = ("L", lane)
                else:
                    self.error(f"{where}: readout kind {kind} index {index} at cycle {cycle}")
                    continue
                if slot != cycle:
                    self.error(f"{where}: readout of {register[0]}{register[1]} at cycle {cycle}, "
                               f"slot is {slot if slot is not None else 'one of ' + str(J_SLOTS)}")
                writes[register] = (cycle, lane)
            if len(j_cycles) == 2 and j_cycles[0] - odd != J_SLOTS[0]:
                self.error(f"{where}: J rows read out at {j_cycles}")

        # Lanes of a pair share the readout pipeline.
        for pair in range(0, LANES, 2):
            for cycle in range(CYCLES):
                if decode(lanes[pair][cycle])["ro_kind"] and decode(lanes[pair + 1][cycle])["ro_kind"]:
                    self.error(f"tile {tile} lanes {pair} and {pair + 1}: readouts in one cycle {cycle}")
        return writes

    def check_tile(self, tile, lanes, all_writes, partner_line):
        writes = all_writes[tile]
        for lane, program in enumerate(lanes):
            where = f"tile {tile} lane {lane}"
            words = [decode(word) for word in program[:CYCLES]]

            # Terms never meet a readout of their accumulator in its last 8
            # cycles, nor a clearing readout in the 7 cycles after it. The
            # program repeats, so distances are taken around the step.
            reads_bank = {}
            for cycle, word in enumerate(words):
                kind, index = word["ro_kind"], word["ro_index"]
                bank = {1: index, 2: 4 + index, 3: 4 + index, 4: 14}.get(kind)
                if bank is not None:
                    reads_bank.setdefault(bank, []).append((cycle, kind in (1, 4)))
            for cycle, word in enumerate(words):
                if word["p1_kind"] or word["p2_kind"] or word["acc_op"]:
                    for slot, clears in reads_bank.get(word["target"], []):
                        if (slot - cycle) % CYCLES <= 7:
                            self.error(f"{where}: term into accumulator {word['target']} at "
                                       f"cycle {cycle} meets its readout at {slot}")
                        if clears and 1 <= (cycle - slot) % CYCLES <= 7:
                            self.error(f"{where}: term into accumulator {word['target']} at "
                                       f"cycle {cycle} follows its clearing readout at {slot}")

            for cycle, word in enumerate(words):
                at = f"{where} cycle {cycle}"

                # J(n+1) of step n, read in step n+1
                if word["p1_kind"] == 1:
                    node = word["p1_vector"]
                    if node != word["p1_index"] % 12:
                        self.error(f"{at}: J{node} read with inverse slot {word['p1_index']}")
                    written = writes.get(("J", node))
                    if written:
                        seen = written[0] + SEEN
                        first = written[0] - written[1] % 2 == J_SLOTS[0]
                        name = "J(n+1) first row" if first else "J(n+1) second row"
                        self.margin(name, cycle + CYCLES - seen, at)
                        if cycle >= seen:
                            self.error(f"{at}: J{node} read after J(n+2) is seen at {seen}")

                # v(n)
                if word["p1_kind"] == 2:
                    node = word["p1_vector"]
                    written = writes.get(("v", node))
                    if written:
                        self.margin(f"v row {node % 2}", cycle - written[0] - SEEN, at)

                # Ih(n) on bus A or B is seen from the history readouts that
                # end the previous step.
                buses = []
                if word["p1_kind"] == 3:
                    buses.append(word["p1_index"])
                if word["p2_kind"] == 1:
                    buses.append(word["p2_index"])
                for bus in buses:
                    if not (bus < 30 or 32 <= bus < 36):
                        self.error(f"{at}: bus index {bus}")
                    written = writes.get(("Ih", bus)) if bus < 30 else None
                    if written:
                        self.margin("Ih(n)", cycle - (written[0] + SEEN) % CYCLES, at)

                # Partner line value
                if word["p2_kind"] == 2:
                    partner = partner_line.get(lane)
                    written = all_writes[partner].get(("L", lane)) if partner is not None else None
                    # Into the line accumulator it carries Ihl(n), into a J row Ihl(n+1).
                    if written and word["target"] == 14:
                        if cycle >= written[0] + SEEN + PARTNER:
                            self.error(f"{at}: line in for L(n) after Ihl(n+1) is seen")
                    elif written:
                        self.margin("L(n)", cycle - written[0] - SEEN - PARTNER, at)
                    else:
                        self.error(f"{at}: line in without an enabled partner line")

        for (kind, index), (cycle, lane) in writes.items():
            if kind == "i":
                self.margin("i(n)", SWITCH_DECISION - cycle - SEEN, f"tile {tile} i{index}")
        self.margins["state(n+1)"] = STATE_MARGIN


def main():
    parser = argparse.ArgumentParser(description="Check the readout slots and value margins "
                                                 "of the tile programs in an image.")
    parser.add_argument("image")
    parser.add_argument("--full", action="store_true",
                        help="the circuit fills every lane, so every value must be used")
    arguments = parser.parse_args()

    programs, line_cfg = read_image(arguments.image)
    if not programs:
        print(f"FAIL: no tile program in {arguments.image}")
        return 1

    checker = Checker()
    writes = {tile: checker.readouts(tile, lanes) for tile, lanes in programs.items()}
    for tile, lanes in programs.items():
        partner_line = {lane: value >> 1 & 3 for (t, lane), value in line_cfg.items()
                        if t == tile and value & 1 and (value >> 1 & 3) in writes}
        checker.check_tile(tile, lanes, writes, partner_line)

    print(f"{'Value':<18} {'Margin':>6} {'Table':>6}")
    for name, table in TABLE_MARGIN.items():
        seen = checker.margins.get(name)
        print(f"{name:<18} {'-' if seen is None else seen:>6} {table:>6}")
        if seen is not None and seen < table:
            checker.error(f"{name}: margin {seen}, below the {table} of the table")
        if arguments.full and seen is None:
            checker.error(f"{name}: never used, although the circuit fills every lane")

    for error in checker.errors[:20]:
        print(f"FAIL: {error}")
    lanes = sum(len(lanes) for lanes in programs.values())
    if checker.errors:
        print(f"FAIL: {len(checker.errors)} schedule errors in {lanes} lane programs")
        return 1
    print(f"PASS: {lanes} lane programs, every readout at its slot and every value used "
          f"inside its window")
    return 0


if __name__ == "__main__":
    sys.exit(main())
