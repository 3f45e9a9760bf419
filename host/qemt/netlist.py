# ============================================================================
# netlist.py  Netlist reader for the tile compiler
# ============================================================================

import math
import re
from dataclasses import dataclass, field

TILES = 4
MAX_NODES = 12
MAX_SWITCHES = 6
MAX_SOURCES = 4
MAX_LINES = 6
ELEMENT_LIMITS = (24, 26)
PROBES = 32
DAC_CHANNELS = 16
GATE_INPUTS = 32
FILTER_MAX = 16

SUFFIXES = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3,
            "k": 1e3, "M": 1e6, "G": 1e9}
NUMBER = re.compile(r"^([+-]?(?:\d+\.?\d*|\.\d+)(?:[eE][+-]?\d+)?)([fpnumkMG]?)$")
NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_.\-]*$")
NODE = re.compile(r"^[A-Za-z0-9_][A-Za-z0-9_.\-]*$")


class NetlistError(Exception):
    def __init__(self, statement, message):
        self.statement = statement
        if statement is None:
            text = message
        else:
            text = f"{statement.path}:{statement.line}: {message} (in '{statement.text}')"
        super().__init__(text)


@dataclass
class Statement:
    path: str
    line: int
    text: str


@dataclass
class Resistor:
    name: str
    a: str
    b: str
    ohms: float
    statement: Statement


@dataclass
class Reactive:
    name: str
    kind: str
    a: str
    b: str
    value: float
    rule: str
    statement: Statement


@dataclass
class Switch:
    name: str
    kind: str
    anode: str
    cathode: str
    gate: int
    ron: float
    roff: float
    reference: str
    reference_negative: bool
    partner: str
    statement: Statement


@dataclass
class Source:
    name: str
    kind: str
    source_from: str
    source_to: str
    r: float
    waveform: str
    dc: float = 0.0
    amplitude: float = 0.0
    frequency: float = 0.0
    phase_degrees: float = 0.0
    statement: Statement = None


@dataclass
class Line:
    name: str
    tile_a: int
    node_a: str
    tile_b: int
    node_b: str
    z: float
    statement: Statement


@dataclass
class Probe:
    number: int
    tile: int
    kind: str
    target: str
    statement: Statement


@dataclass
class Dac:
    channel: int
    probe: int
    gain: float
    offset: int
    statement: Statement


@dataclass
class TileCircuit:
    index: int
    statement: Statement = None
    nodes: list = field(default_factory=list)
    node_statements: dict = field(default_factory=dict)
    resistors: list = field(default_factory=list)
    reactives: list = field(default_factory=list)
    switches: list = field(default_factory=list)
    sources: list = field(default_factory=list)
    names: dict = field(default_factory=dict)
    init_state: int = 0
    init_statement: Statement = None
    scale: tuple = None
    scale_statement: Statement = None


@dataclass
class Circuit:
    path: str
    element_limit: int
    tiles: list
    lines: list = field(default_factory=list)
    probes: dict = field(default_factory=dict)
    dacs: dict = field(default_factory=dict)
    filter_ticks: int = 0


def is_ground(node):
    return node in ("0", "gnd")


def parse_value(text, statement, what, positive=False, allow_zero=True):
    match = NUMBER.match(text)
    if not match:
        raise NetlistError(statement, f"bad value '{text}' for {what}")
    value = float(match.group(1)) * SUFFIXES.get(match.group(2), 1.0)
    if not math.isfinite(value):
        raise NetlistError(statement, f"bad value '{text}' for {what}")
    if positive and value <= 0.0:
        raise NetlistError(statement, f"{what} must be positive, got '{text}'")
    if not allow_zero and value == 0.0:
        raise NetlistError(statement, f"{what} must not be zero")
    return value


def parse_integer(text, statement, what, low, high):
    try:
        value = int(text, 0)
    except ValueError:
        raise NetlistError(statement, f"bad integer '{text}' for {what}") from None
    if not low <= value <= high:
        raise NetlistError(statement, f"{what} {value} is outside {low} to {high}")
    return value


def split_options(words, statement, allowed, required):
    options = {}
    for word in words:
        if "=" not in word:
            raise NetlistError(statement, f"unexpected field '{word}'")
        key, value = word.split("=", 1)
        if key not in allowed:
            raise NetlistError(statement, f"unknown option '{key}'")
        if key in options:
            raise NetlistError(statement, f"option '{key}' given twice")
        options[key] = value
    for key in required:
        if key not in options:
            raise NetlistError(statement, f"missing option '{key}='")
    return options


# ----------------------------------------------------------------------------
# Reader
# ----------------------------------------------------------------------------

class Reader:
    def __init__(self, path, element_limit):
        if element_limit not in ELEMENT_LIMITS:
            raise ValueError(f"element limit must be one of {ELEMENT_LIMITS}")
        self.circuit = Circuit(path, element_limit, [TileCircuit(t) for t in range(TILES)])
        self.tile = None

    def read(self, text):
        for number, raw in enumerate(text.splitlines(), start=1):
            body = raw.split("#", 1)[0].strip()
            if not body:
                continue
            statement = Statement(self.circuit.path, number, body)
            words = body.split()
            keyword = words[0]
            handler = {
                "tile": self.tile_statement,
                "R": self.resistor, "L": self.reactive, "C": self.reactive,
                "S": self.switch, "D": self.switch, "Q": self.switch,
                "I": self.source, "V": self.source,
                "line": self.line, "probe": self.probe, "dac": self.dac,
                "filter": self.filter, "init": self.init, "scale": self.scale,
            }.get(keyword)
            if handler is None:
                raise NetlistError(statement, f"unknown statement '{keyword}'")
            handler(statement, words)
        self.check_references()
        return self.circuit

    def current_tile(self, statement):
        if self.tile is None:
            raise NetlistError(statement, "element before any 'tile' statement")
        return self.circuit.tiles[self.tile]

    def add_name(self, tile, name, item, statement):
        if not NAME.match(name):
            raise NetlistError(statement, f"bad name '{name}'")
        if name in tile.names:
            raise NetlistError(statement, f"name '{name}' already used in tile {tile.index}")
        tile.names[name] = item

    def add_node(self, tile, node, statement):
        if not NODE.match(node):
            raise NetlistError(statement, f"bad node name '{node}'")
        if is_ground(node) or node in tile.node_statements:
            return
        if len(tile.nodes) == MAX_NODES:
            raise NetlistError(statement, f"tile {tile.index} has more than {MAX_NODES} nodes")
        tile.nodes.append(node)
        tile.node_statements[node] = statement

    def two_nodes(self, tile, statement, a, b):
        if a == b or (is_ground(a) and is_ground(b)):
            raise NetlistError(statement, "both terminals on the same node")
        self.add_node(tile, a, statement)
        self.add_node(tile, b, statement)

    def tile_statement(self, statement, words):
        if len(words) != 2:
            raise NetlistError(statement, "expected 'tile T'")
        self.tile = parse_integer(words[1], statement, "tile", 0, TILES - 1)
        tile = self.circuit.tiles[self.tile]
        if tile.statement is None:
            tile.statement = statement

    def resistor(self, statement, words):
        tile = self.current_tile(statement)
        if len(words) != 5:
            raise NetlistError(statement, "expected 'R name a b ohms'")
        _, name, a, b, value = words
        ohms = parse_value(value, statement, "resistance", positive=True)
        self.two_nodes(tile, statement, a, b)
        item = Resistor(name, a, b, ohms, statement)
        self.add_name(tile, name, item, statement)
        tile.resistors.append(item)

    def reactive(self, statement, words):
        tile = self.current_tile(statement)
        kind = words[0]
        if len(words) not in (5, 6):
            raise NetlistError(statement, f"expected '{kind} name a b value [trap|be]'")
        name, a, b = words[1:4]
        value = parse_value(words[4], statement, "inductance" if kind == "L" else "capacitance",
                            positive=True)
        rule = words[5] if len(words) == 6 else "trap"
        if rule not in ("trap", "be"):
            raise NetlistError(statement, f"unknown integration rule '{rule}'")
        if len(tile.reactives) == self.circuit.element_limit:
            raise NetlistError(statement, f"tile {tile.index} has more than "
                               f"{self.circuit.element_limit} reactive elements")
        self.two_nodes(tile, statement, a, b)
        item = Reactive(name, kind, a, b, value, rule, statement)
        self.add_name(tile, name, item, statement)
        tile.reactives.append(item)

    def switch(self, statement, words):
        tile = self.current_tile(statement)
        kind = words[0]
        if len(words) < 4:
            raise NetlistError(statement, f"expected '{kind} name anode cathode ...'")
        name, anode, cathode = words[1:4]
        allowed = {"S": ("gate", "ron", "roff", "partner"),
                   "D": ("ron", "roff", "ref", "partner"),
                   "Q": ("gate", "ron", "roff", "ref", "partner")}[kind]
        required = ("ron", "roff") if kind == "D" else ("gate", "ron", "roff")
        options = split_options(words[4:], statement, allowed, required)
        gate = 0
        if "gate" in options:
            gate = parse_integer(options["gate"], statement, "gate", 0, GATE_INPUTS - 1)
        ron = parse_value(options["ron"], statement, "ron", positive=True)
        roff = parse_value(options["roff"], statement, "roff", positive=True)
        reference, negative = None, False
        if "ref" in options:
            parts = options["ref"].split(",")
            if len(parts) > 2 or (len(parts) == 2 and parts[1] != "-") or not parts[0]:
                raise NetlistError(statement, f"bad reference '{options['ref']}'")
            reference, negative = parts[0], len(parts) == 2
        if len(tile.switches) == MAX_SWITCHES:
            raise NetlistError(statement, f"tile {tile.index} has more than {MAX_SWITCHES} switches")
        self.two_nodes(tile, statement, anode, cathode)
        item = Switch(name, kind, anode, cathode, gate, ron, roff, reference, negative,
                      options.get("partner"), statement)
        self.add_name(tile, name, item, statement)
        tile.switches.append(item)

    def source(self, statement, words):
        tile = self.current_tile(statement)
        kind = words[0]
        if len(words) < 5:
            raise NetlistError(statement, f"expected '{kind} name node node ...'")
        name, first, second = words[1:4]
        if kind == "I":
            options = split_options(words[4:], statement, ("dc", "sine"), ())
            source_from, source_to, r = first, second, None
        else:
            options = split_options(words[4:], statement, ("r", "dc", "sine"), ("r",))
            source_from, source_to = second, first
            r = parse_value(options["r"], statement, "r", positive=True)
        if ("dc" in options) == ("sine" in options):
            raise NetlistError(statement, "give exactly one of 'dc=' and 'sine='")
        scale = 1.0 if r is None else 1.0 / r
        if "dc" in options:
            item = Source(name, kind, source_from, source_to, r, "dc",
                          dc=parse_value(options["dc"], statement, "dc value") * scale,
                          statement=statement)
        else:
            parts = options["sine"].split(",")
            if len(parts) != 3:
                raise NetlistError(statement, "expected 'sine=AMPLITUDE,HZ,DEG'")
            amplitude = parse_value(parts[0], statement, "amplitude")
            frequency = parse_value(parts[1], statement, "frequency")
            degrees = parse_value(parts[2], statement, "phase")
            if amplitude < 0.0:
                raise NetlistError(statement, "amplitude must not be negative")
            item = Source(name, kind, source_from, source_to, r, "sine",
                          amplitude=amplitude * scale, frequency=frequency,
                          phase_degrees=degrees, statement=statement)
        if len(tile.sources) == MAX_SOURCES:
            raise NetlistError(statement, f"tile {tile.index} has more than {MAX_SOURCES} sources")
        self.two_nodes(tile, statement, source_from, source_to)
        self.add_name(tile, name, item, statement)
        tile.sources.append(item)

    def line(self, statement, words):
        if len(words) != 5:
            raise NetlistError(statement, "expected 'line name T1:node T2:node z=OHMS'")
        name = words[1]
        if not NAME.match(name):
            raise NetlistError(statement, f"bad name '{name}'")
        if any(line.name == name for line in self.circuit.lines):
            raise NetlistError(statement, f"line '{name}' already defined")
        ends = []
        for word in words[2:4]:
            if word.count(":") != 1:
                raise NetlistError(statement, f"bad line end '{word}', expected T:node")
            tile_text, node = word.split(":")
            tile = self.circuit.tiles[parse_integer(tile_text, statement, "tile", 0, TILES - 1)]
            if is_ground(node):
                raise NetlistError(statement, "a line end must not be ground")
            ends.append((tile, node))
        if ends[0][0] is ends[1][0]:
            raise NetlistError(statement, "a line must join two different tiles")
        options = split_options(words[4:], statement, ("z",), ("z",))
        z = parse_value(options["z"], statement, "z", positive=True)
        for tile, node in ends:
            count = sum(1 for line in self.circuit.lines if tile.index in (line.tile_a, line.tile_b))
            if count == MAX_LINES:
                raise NetlistError(statement, f"tile {tile.index} has more than {MAX_LINES} line ports")
            for line in self.circuit.lines:
                if (line.tile_a, line.node_a) == (tile.index, node) or \
                        (line.tile_b, line.node_b) == (tile.index, node):
                    raise NetlistError(statement, f"node {tile.index}:{node} already has "
                                       f"line '{line.name}', and a lane has one line port")
            self.add_node(tile, node, statement)
        self.circuit.lines.append(Line(name, ends[0][0].index, ends[0][1],
                                       ends[1][0].index, ends[1][1], z, statement))

    def probe(self, statement, words):
        if len(words) != 3:
            raise NetlistError(statement, "expected 'probe K T:kind:name'")
        number = parse_integer(words[1], statement, "probe", 0, PROBES - 1)
        if number in self.circuit.probes:
            raise NetlistError(statement, f"probe {number} defined twice")
        parts = words[2].split(":")
        if len(parts) != 3 or parts[1] not in ("v", "i", "src", "line"):
            raise NetlistError(statement, f"bad probe target '{words[2]}'")
        tile = parse_integer(parts[0], statement, "tile", 0, TILES - 1)
        self.circuit.probes[number] = Probe(number, tile, parts[1], parts[2], statement)

    def dac(self, statement, words):
        if len(words) < 2:
            raise NetlistError(statement, "expected 'dac CH probe=K gain=G offset=O'")
        channel = parse_integer(words[1], statement, "DAC channel", 0, DAC_CHANNELS - 1)
        if channel in self.circuit.dacs:
            raise NetlistError(statement, f"DAC channel {channel} defined twice")
        options = split_options(words[2:], statement, ("probe", "gain", "offset"),
                                ("probe", "gain", "offset"))
        probe = parse_integer(options["probe"], statement, "probe", 0, PROBES - 1)
        gain = parse_value(options["gain"], statement, "gain")
        offset = parse_integer(options["offset"], statement, "offset", -32768, 32767)
        self.circuit.dacs[channel] = Dac(channel, probe, gain, offset, statement)

    def filter(self, statement, words):
        if len(words) != 2:
            raise NetlistError(statement, "expected 'filter TICKS'")
        self.circuit.filter_ticks = parse_integer(words[1], statement, "filter", 0, FILTER_MAX)

    def init(self, statement, words):
        if len(words) != 3:
            raise NetlistError(statement, "expected 'init T state'")
        tile = self.circuit.tiles[parse_integer(words[1], statement, "tile", 0, TILES - 1)]
        tile.init_state = parse_integer(words[2], statement, "state", 0, 63)
        tile.init_statement = statement

    def scale(self, statement, words):
        if len(words) != 4:
            raise NetlistError(statement, "expected 'scale T v=VOLTS i=AMPS'")
        tile = self.circuit.tiles[parse_integer(words[1], statement, "tile", 0, TILES - 1)]
        if tile.scale_statement is not None:
            raise NetlistError(statement, f"tile {tile.index} already has a scale statement "
                               f"(line {tile.scale_statement.line})")
        options = split_options(words[2:], statement, ("v", "i"), ("v", "i"))
        volts = parse_value(options["v"], statement, "voltage full scale", positive=True)
        amperes = parse_value(options["i"], statement, "current full scale", positive=True)
        tile.scale = (volts, amperes)
        tile.scale_statement = statement

    # ------------------------------------------------------------------------
    # Cross references
    # ------------------------------------------------------------------------

    def check_references(self):
        for tile in self.circuit.tiles:
            if tile.nodes and tile.scale is None:
                statement = tile.statement or tile.node_statements[tile.nodes[0]]
                raise NetlistError(statement, f"tile {tile.index} has elements but no "
                                   f"'scale {tile.index} v=VOLTS i=AMPS' statement")
            switch_names = [switch.name for switch in tile.switches]
            for switch in tile.switches:
                if switch.reference is not None:
                    item = tile.names.get(switch.reference)
                    if not isinstance(item, Reactive):
                        raise NetlistError(switch.statement, f"reference '{switch.reference}' "
                                           f"is not an L or C of tile {tile.index}")
                if switch.partner is not None:
                    if switch.partner not in switch_names or switch.partner == switch.name:
                        raise NetlistError(switch.statement, f"partner '{switch.partner}' "
                                           f"is not another switch of tile {tile.index}")
                    if switch.kind != "S" and tile.names[switch.partner].kind == "D":
                        raise NetlistError(switch.statement, f"partner '{switch.partner}' "
                                           "has no gate, and only a gate level can release a diode")
            if tile.init_state >> len(tile.switches):
                raise NetlistError(tile.init_statement, f"initial state {tile.init_state} uses a "
                                   f"switch bit that tile {tile.index} does not have")

        for probe in self.circuit.probes.values():
            tile = self.circuit.tiles[probe.tile]
            if probe.kind == "v":
                ok = probe.target in tile.node_statements
            elif probe.kind == "i":
                ok = isinstance(tile.names.get(probe.target), Reactive)
            elif probe.kind == "src":
                ok = isinstance(tile.names.get(probe.target), Source)
            else:
                ok = any(line.name == probe.target and probe.tile in (line.tile_a, line.tile_b)
                         for line in self.circuit.lines)
            if not ok:
                raise NetlistError(probe.statement, f"tile {probe.tile} has no {probe.kind} "
                                   f"'{probe.target}'")

        for dac in self.circuit.dacs.values():
            if dac.probe not in self.circuit.probes:
                raise NetlistError(dac.statement, f"probe {dac.probe} is not defined")


def read_netlist(path, element_limit=24):
    with open(path) as handle:
        text = handle.read()
    return Reader(path, element_limit).read(text)


def parse_netlist(text, path="<netlist>", element_limit=24):
    return Reader(path, element_limit).read(text)
