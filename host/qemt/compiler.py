# ============================================================================
# compiler.py  Discretization, lane layout and tile tables
# ============================================================================

import numpy as np

from . import cordic
from .netlist import NetlistError, MAX_NODES, is_ground
from .numbers import RangeError, to_binary32, to_binary36
from .program import (LANES, SLOTS_PER_LANE, TILE_SLOTS, COEFFICIENTS, COEF_H, COEF_2Y,
                      BUS_SOURCE, TERMS_PER_ACCUMULATOR, ACC_J, ProgramError, Schedule,
                      fixed_part, decode)

DT = 1e-6
CONDITION_LIMIT = 1e14
LAYOUT_TRIES = 20000

# pass slots of a lane, and those early enough for history terms
LANE_PASS_SLOTS = 60
LANE_HISTORY_SLOTS = 53

SWITCH_KIND = {"S": 1, "D": 2, "Q": 3}
GROUND_CODE = 15
NO_REFERENCE = 31
NO_PARTNER = 7


def companion(kind, value, rule):
    """(G, h, s, copy factor) of an inductor or capacitor."""
    if kind == "L":
        if rule == "trap":
            g = DT / (2.0 * value)
            return g, 2.0 * g, 1, 0.5
        g = DT / value
        return g, g, 1, 1.0
    if rule == "trap":
        g = 2.0 * value / DT
        return g, -2.0 * g, -1, -0.5
    g = value / DT
    return g, -g, 0, -1.0


class CompiledTile:
    def __init__(self, circuit_tile):
        self.source = circuit_tile
        self.index = circuit_tile.index
        self.node_index = {}
        self.slot_of = {}
        self.lines = {}
        self.channels = {}
        self.switch_index = {}
        self.g_static = None
        self.inverses = {}
        self.inverse_words = {}
        self.k_matrix = None
        self.programs = []
        self.coefficients = []
        self.switch_words = [0] * 6
        self.slot_words = [[0] * 8 for _ in range(LANES)]
        self.loaded = 0

    def index_of(self, node):
        return None if is_ground(node) else self.node_index[node]


# ----------------------------------------------------------------------------
# Lane layout
# ----------------------------------------------------------------------------

def node_loads(tile):
    history = {node: 0 for node in tile.nodes}
    total = {node: 0 for node in tile.nodes}
    for element in tile.reactives:
        s = companion(element.kind, element.value, element.rule)[2]
        if s == 0:
            continue
        for node in (element.a, element.b):
            if not is_ground(node):
                history[node] += 1
                total[node] += 1
    for source in tile.sources:
        for node in (source.source_from, source.source_to):
            if not is_ground(node):
                total[node] += 1
    return history, total


def place_nodes(tile, pinned, history, total):
    """Map every node of the tile to a lane, or None when no placement fits."""
    lanes = [[] for _ in range(LANES)]
    for lane, node in pinned.items():
        lanes[lane].append(node)

    def fits(lane, node):
        members = lanes[lane] + [node]
        return (len(members) <= 2
                and sum(history[m] for m in members) <= LANE_HISTORY_SLOTS
                and sum(total[m] for m in members) <= LANE_PASS_SLOTS)

    for lane in range(LANES):
        if (sum(history[m] for m in lanes[lane]) > LANE_HISTORY_SLOTS
                or sum(total[m] for m in lanes[lane]) > LANE_PASS_SLOTS):
            return None

    free = sorted((node for node in tile.nodes if node not in pinned.values()),
                  key=lambda node: (-history[node], -total[node], tile.nodes.index(node)))
    budget = [LAYOUT_TRIES]

    def search(position):
        if position == len(free):
            return True
        budget[0] -= 1
        if budget[0] < 0:
            return False
        node = free[position]
        order = sorted(range(LANES), key=lambda lane: (sum(total[m] for m in lanes[lane]), lane))
        for lane in order:
            if fits(lane, node):
                lanes[lane].append(node)
                if search(position + 1):
                    return True
                lanes[lane].pop()
        return False

    if not search(0):
        return None
    return lanes


def assign_layout(circuit):
    loads = [node_loads(tile) for tile in circuit.tiles]

    # a node that cannot fit alone
    for tile, (history, total) in zip(circuit.tiles, loads):
        for node in tile.nodes:
            if history[node] > LANE_HISTORY_SLOTS or total[node] > LANE_PASS_SLOTS:
                raise NetlistError(tile.node_statements[node],
                                   f"node {tile.index}:{node} needs {history[node]} history and "
                                   f"{total[node] - history[node]} source terms, and a lane takes "
                                   f"at most {LANE_HISTORY_SLOTS} history terms and "
                                   f"{LANE_PASS_SLOTS} in all")

    lines = circuit.lines
    choice = [None] * len(lines)
    used = [set() for _ in circuit.tiles]
    budget = [LAYOUT_TRIES]

    def attempt():
        layouts = []
        for tile, (history, total) in zip(circuit.tiles, loads):
            pinned = {}
            for line, lane in zip(lines, choice):
                if line.tile_a == tile.index:
                    pinned[lane] = line.node_a
                if line.tile_b == tile.index:
                    pinned[lane] = line.node_b
            lanes = place_nodes(tile, pinned, history, total)
            if lanes is None:
                return None, tile
            layouts.append(lanes)
        return layouts, None

    failed = [None]

    def search(position):
        if position == len(lines):
            layouts, bad_tile = attempt()
            failed[0] = bad_tile
            return layouts
        budget[0] -= 1
        if budget[0] < 0:
            return None
        line = lines[position]
        for lane in range(LANES):
            if lane in used[line.tile_a] or lane in used[line.tile_b]:
                continue
            choice[position] = lane
            used[line.tile_a].add(lane)
            used[line.tile_b].add(lane)
            result = search(position + 1)
            used[line.tile_a].discard(lane)
            used[line.tile_b].discard(lane)
            if result is not None:
                return result
        return None

    layouts = search(0)
    if layouts is None:
        tile = failed[0]
        if tile is None:
            raise NetlistError(lines[-1].statement, "no lane index is free in both tiles "
                               "for this line")
        raise NetlistError(tile.statement, f"the nodes of tile {tile.index} do not fit its lanes: "
                           f"a lane holds two nodes, one line port, {LANE_HISTORY_SLOTS} "
                           f"history terms and {LANE_PASS_SLOTS} pass terms in all")
    return layouts, dict(zip((line.name for line in lines), choice))


# ----------------------------------------------------------------------------
# Tile tables
# ----------------------------------------------------------------------------

def stamp(matrix, a, b, g):
    if a is not None:
        matrix[a, a] += g
    if b is not None:
        matrix[b, b] += g
    if a is not None and b is not None:
        matrix[a, b] -= g
        matrix[b, a] -= g


def switch_conductances(switches, state):
    return [1.0 / (switch.ron if state >> k & 1 else switch.roff)
            for k, switch in enumerate(switches)]


def round36(value, statement, what):
    try:
        return to_binary36(value)
    except RangeError as error:
        raise NetlistError(statement, f"{what}: {error}") from None


def build_tile(circuit, circuit_tile, lanes, line_lanes):
    tile = CompiledTile(circuit_tile)
    if not circuit_tile.nodes:
        tile.programs = [[0] * 90 for _ in range(LANES)]
        tile.coefficients = [[0] * COEFFICIENTS for _ in range(LANES)]
        tile.loaded = 1
        tile.inverses = {0: np.zeros((MAX_NODES, MAX_NODES))}
        tile.inverse_words = {0: np.zeros((MAX_NODES, MAX_NODES), dtype=np.int64)}
        tile.k_matrix = np.zeros((MAX_NODES, MAX_NODES))
        return tile

    for lane, members in enumerate(lanes):
        for position, node in enumerate(members):
            tile.node_index[node] = 2 * lane + position
    used = sorted(tile.node_index.values())

    # Element slots, spread over the lanes
    for k, element in enumerate(circuit_tile.reactives):
        tile.slot_of[element.name] = SLOTS_PER_LANE * (k % LANES) + k // LANES
    for k, source in enumerate(circuit_tile.sources):
        tile.channels[source.name] = k
    for k, switch in enumerate(circuit_tile.switches):
        tile.switch_index[switch.name] = k
    for line in circuit.lines:
        for own, node, partner in ((line.tile_a, line.node_a, line.tile_b),
                                   (line.tile_b, line.node_b, line.tile_a)):
            if own == tile.index:
                tile.lines[line.name] = {"lane": line_lanes[line.name],
                                         "node": tile.node_index[node], "partner": partner,
                                         "y": 1.0 / line.z, "statement": line.statement}

    # Static conductances
    g_static = np.zeros((MAX_NODES, MAX_NODES))
    for resistor in circuit_tile.resistors:
        stamp(g_static, tile.index_of(resistor.a), tile.index_of(resistor.b), 1.0 / resistor.ohms)
    incidence = np.zeros((MAX_NODES, TILE_SLOTS))
    h_of_slot = np.zeros(TILE_SLOTS)
    for element in circuit_tile.reactives:
        g, h, s, copy = companion(element.kind, element.value, element.rule)
        a, b = tile.index_of(element.a), tile.index_of(element.b)
        stamp(g_static, a, b, g)
        slot = tile.slot_of[element.name]
        if a is not None:
            incidence[a, slot] = 1.0
        if b is not None:
            incidence[b, slot] = -1.0
        h_of_slot[slot] = h
    for source in circuit_tile.sources:
        if source.kind == "V":
            stamp(g_static, tile.index_of(source.source_to), tile.index_of(source.source_from),
                  1.0 / source.r)
    for line in tile.lines.values():
        g_static[line["node"], line["node"]] += line["y"]
    tile.g_static = g_static
    tile.k_matrix = incidence @ np.diag(h_of_slot) @ incidence.T

    # Inverses of every state of the tile's switches
    switches = circuit_tile.switches
    states = 1 << len(switches)
    tile.loaded = (1 << states) - 1
    for state in range(states):
        g = g_static.copy()
        for switch, conductance in zip(switches, switch_conductances(switches, state)):
            stamp(g, tile.index_of(switch.anode), tile.index_of(switch.cathode), conductance)
        reduced = g[np.ix_(used, used)]
        what = f"conductance matrix of state {state} of tile {tile.index}"
        if not np.all(np.isfinite(reduced)):
            raise NetlistError(circuit_tile.statement, f"{what} is not finite")
        condition = np.linalg.cond(reduced)
        if not np.isfinite(condition) or condition > CONDITION_LIMIT:
            raise NetlistError(circuit_tile.statement, f"{what} is singular (condition number "
                               f"{condition:.3g}), check for a floating node or island")
        inverse = np.zeros((MAX_NODES, MAX_NODES))
        inverse[np.ix_(used, used)] = np.linalg.inv(reduced)
        if not np.all(np.isfinite(inverse)):
            raise NetlistError(circuit_tile.statement, f"inverse of the {what} is not finite")
        tile.inverses[state] = inverse

    # Binary36 coefficients
    for state, inverse in tile.inverses.items():
        words = np.zeros((MAX_NODES, MAX_NODES), dtype=np.int64)
        for row in range(MAX_NODES):
            for column in range(MAX_NODES):
                words[row, column] = round36(inverse[row, column], circuit_tile.statement,
                                             f"inverse entry of state {state}")
        tile.inverse_words[state] = words
    k_words = [[round36(tile.k_matrix[row, column], circuit_tile.statement, "K entry")
                for column in range(MAX_NODES)] for row in range(MAX_NODES)]
    line_of_lane = {line["lane"]: line for line in tile.lines.values()}

    slot_elements = {tile.slot_of[element.name]: element for element in circuit_tile.reactives}
    for lane in range(LANES):
        table = [0] * COEFFICIENTS
        for row in (0, 1):
            for column in range(MAX_NODES):
                table[12 * row + column] = k_words[2 * lane + row][column]
        for j in range(SLOTS_PER_LANE):
            element = slot_elements.get(SLOTS_PER_LANE * lane + j)
            if element is not None:
                h = companion(element.kind, element.value, element.rule)[1]
                table[COEF_H + j] = round36(h, element.statement, "history gain")
        if lane in line_of_lane:
            line = line_of_lane[lane]
            table[COEF_2Y] = round36(2.0 * line["y"], line["statement"], "line gain")
        tile.coefficients.append(table)

    # Fixed part of the lane programs
    columns = set(used)
    rows_of = [[2 * lane + r if 2 * lane + r in columns else None for r in (0, 1)]
               for lane in range(LANES)]
    history_items, source_items = [], []
    for element in circuit_tile.reactives:
        s = companion(element.kind, element.value, element.rule)[2]
        if s != 0:
            consumers = [(node // 2, node % 2, negate) for node, negate in
                         ((tile.index_of(element.a), s > 0), (tile.index_of(element.b), s < 0))
                         if node is not None]
            history_items.append((tile.slot_of[element.name], consumers))
    for source in circuit_tile.sources:
        consumers = [(node // 2, node % 2, negate) for node, negate in
                     ((tile.index_of(source.source_to), False),
                      (tile.index_of(source.source_from), True)) if node is not None]
        source_items.append((BUS_SOURCE + tile.channels[source.name], consumers))

    programs, orders = [], []
    for lane in range(LANES):
        rows = rows_of[lane]
        history_count = [sum(1 for _, consumers in history_items for c in consumers
                             if c[:2] == (lane, row)) for row in (0, 1)]
        first = 0 if rows[0] is not None and (rows[1] is None
                                               or history_count[0] >= history_count[1]) else 1
        order = (first, 1 - first)
        slots = []
        for j in range(SLOTS_PER_LANE):
            element = slot_elements.get(SLOTS_PER_LANE * lane + j)
            slots.append(None if element is None else
                         {"a": tile.index_of(element.a), "b": tile.index_of(element.b)})
        line = None
        if lane in line_of_lane:
            node = line_of_lane[lane]["node"]
            line = {"node": node, "row": node - 2 * lane}
        k_rows = [k_words[2 * lane + r] for r in (0, 1)]
        programs.append(fixed_part(lane, rows, columns, slots, line, order, k_rows))
        orders.append(order)

    # Pass terms on the shared buses
    schedule = Schedule(programs, orders)
    try:
        for lane, line in line_of_lane.items():
            schedule.line_in(lane, line["node"] - 2 * lane)
        history_items.sort(key=lambda item: (-len(item[1]), item[0]))
        for index, consumers in history_items:
            schedule.add(index, consumers, history=True)
        for index, consumers in source_items:
            schedule.add(index, consumers, history=False)
    except ProgramError as error:
        raise NetlistError(circuit_tile.statement, f"tile {tile.index} does not fit: "
                           f"{error}") from None

    for lane, program in enumerate(programs):
        words = program.encoded()
        for accumulator in ACC_J:
            terms = sum((word["p1_kind"] != 0) + (word["p2_kind"] != 0)
                        for word in map(decode, words) if word["target"] == accumulator)
            if terms > TERMS_PER_ACCUMULATOR:
                raise NetlistError(circuit_tile.statement, f"tile {tile.index} lane {lane}: "
                                   f"{terms} terms into accumulator {accumulator}")
        tile.programs.append(words)

    # Slot table
    tile.slot_words = [[0] * 8 for _ in range(LANES)]
    for slot, element in slot_elements.items():
        _, _, s, copy = companion(element.kind, element.value, element.rule)
        tile.slot_words[slot // SLOTS_PER_LANE][slot % SLOTS_PER_LANE] = (
            {0: 0, 1: 1, -1: 3}[s] | int(copy < 0) << 2 | int(abs(copy) == 0.5) << 3)

    # Switch table
    for k, switch in enumerate(switches):
        reference = NO_REFERENCE
        if switch.reference is not None:
            reference = tile.slot_of[switch.reference]
        partner = NO_PARTNER
        if switch.partner is not None:
            partner = tile.switch_index[switch.partner]
        anode, cathode = tile.index_of(switch.anode), tile.index_of(switch.cathode)
        tile.switch_words[k] = (SWITCH_KIND[switch.kind]
                                | switch.gate << 2
                                | (GROUND_CODE if anode is None else anode) << 7
                                | (GROUND_CODE if cathode is None else cathode) << 11
                                | reference << 15
                                | int(switch.reference_negative) << 20
                                | partner << 21)
    return tile


# ----------------------------------------------------------------------------
# Sources, probes and DAC channels
# ----------------------------------------------------------------------------

def source_registers(source):
    if source.waveform == "dc":
        try:
            value = to_binary32(source.dc)
        except RangeError as error:
            raise NetlistError(source.statement, f"dc value: {error}") from None
        return {"mode": 1 if source.dc != 0.0 else 0, "value": value,
                "phase0": 0, "step": 0, "amp": 0, "amp_exp": 0}
    try:
        amp, exponent, phase0, step = cordic.sine_parameters(
            source.amplitude, source.frequency, source.phase_degrees)
    except ValueError as error:
        raise NetlistError(source.statement, str(error)) from None
    return {"mode": 2 if amp else 0, "value": 0, "phase0": phase0, "step": step,
            "amp": amp, "amp_exp": exponent}


PROBE_KIND = {"v": 0, "i": 1, "src": 2, "line": 3}


def probe_word(probe, tiles):
    tile = tiles[probe.tile]
    if probe.kind == "v":
        index = tile.node_index[probe.target]
    elif probe.kind == "i":
        index = tile.slot_of[probe.target]
    elif probe.kind == "src":
        index = tile.channels[probe.target]
    else:
        index = tile.lines[probe.target]["lane"]
    return probe.tile << 7 | PROBE_KIND[probe.kind] << 5 | index


class Compiled:
    def __init__(self, circuit, tiles, line_lanes):
        self.circuit = circuit
        self.tiles = tiles
        self.line_lanes = line_lanes
        self.sources = {}
        for tile in tiles:
            for source in tile.source.sources:
                self.sources[(tile.index, tile.channels[source.name])] = (
                    source, source_registers(source))
        self.probes = {number: probe_word(probe, tiles)
                       for number, probe in circuit.probes.items()}
        self.dacs = {}
        for channel, dac in circuit.dacs.items():
            try:
                gain = to_binary32(dac.gain)
            except RangeError as error:
                raise NetlistError(dac.statement, f"gain: {error}") from None
            self.dacs[channel] = (dac, gain)


def compile_circuit(circuit):
    layouts, line_lanes = assign_layout(circuit)
    tiles = [build_tile(circuit, circuit_tile, lanes, line_lanes)
             for circuit_tile, lanes in zip(circuit.tiles, layouts)]
    return Compiled(circuit, tiles, line_lanes)
