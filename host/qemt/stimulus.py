# ============================================================================
# stimulus.py  Carrier-based PWM gate stimulus generator
# ============================================================================

import argparse
import math
import sys

from .netlist import parse_value, parse_integer, split_options, NetlistError, Statement
from .traces import QUIET_NS, write_stimulus

STEP_NS = 1000
GATES = 32


class Leg:
    """Complementary pair on one sine reference."""

    def __init__(self, high, low, amplitude, frequency, degrees):
        self.gates = (high, low)
        self.amplitude = amplitude
        self.omega = 2.0 * math.pi * frequency
        self.phase = math.radians(degrees)

    def reference(self, t):
        return self.amplitude * math.sin(self.omega * t + self.phase)


class Single:
    """One switch on a duty cycle that ramps up from zero."""

    def __init__(self, gate, duty, ramp):
        self.gates = (gate, None)
        self.duty = duty
        self.ramp = ramp

    def reference(self, t):
        duty = self.duty if self.ramp <= 0.0 else self.duty * min(1.0, t / self.ramp)
        return 2.0 * duty - 1.0


class Pulse:
    """One gate held high between two times."""

    def __init__(self, gate, start, stop):
        self.gates = (gate, None)
        self.start = start
        self.stop = stop


def read_parameters(path):
    parameters = {"carrier": None, "deadtime": 0.0, "channels": []}
    used = set()
    with open(path) as handle:
        lines = handle.read().splitlines()
    for number, raw in enumerate(lines, start=1):
        body = raw.split("#", 1)[0].strip()
        if not body:
            continue
        statement = Statement(path, number, body)
        words = body.split()
        if words[0] in ("carrier", "deadtime") and len(words) == 2:
            parameters[words[0]] = parse_value(words[1], statement, words[0])
            continue
        if words[0] == "leg":
            options = split_options(words[1:], statement, ("high", "low", "sine"),
                                    ("high", "low", "sine"))
            parts = options["sine"].split(",")
            if len(parts) != 3:
                raise NetlistError(statement, "expected 'sine=INDEX,HZ,DEG'")
            amplitude, frequency, degrees = (parse_value(part, statement, "sine") for part in parts)
            if not 0.0 <= amplitude < 1.0:
                raise NetlistError(statement, "modulation index must be in [0, 1)")
            channel = Leg(parse_integer(options["high"], statement, "gate", 0, GATES - 1),
                          parse_integer(options["low"], statement, "gate", 0, GATES - 1),
                          amplitude, frequency, degrees)
        elif words[0] == "switch":
            options = split_options(words[1:], statement, ("gate", "duty", "ramp"),
                                    ("gate", "duty"))
            duty = parse_value(options["duty"], statement, "duty")
            if not 0.0 <= duty < 1.0:
                raise NetlistError(statement, "duty must be in [0, 1)")
            channel = Single(parse_integer(options["gate"], statement, "gate", 0, GATES - 1),
                             duty, parse_value(options.get("ramp", "0"), statement, "ramp"))
        elif words[0] == "pulse":
            options = split_options(words[1:], statement, ("gate", "start", "stop"),
                                    ("gate", "start", "stop"))
            start = parse_value(options["start"], statement, "start")
            stop = parse_value(options["stop"], statement, "stop")
            if not 0.0 <= start < stop:
                raise NetlistError(statement, "a pulse needs 0 <= start < stop")
            channel = Pulse(parse_integer(options["gate"], statement, "gate", 0, GATES - 1),
                            start, stop)
        else:
            raise NetlistError(statement, f"unknown statement '{words[0]}'")
        for gate in channel.gates:
            if gate is not None:
                if gate in used:
                    raise NetlistError(statement, f"gate {gate} is driven twice")
                used.add(gate)
        parameters["channels"].append(channel)
    carried = any(not isinstance(channel, Pulse) for channel in parameters["channels"])
    if carried and (parameters["carrier"] is None or parameters["carrier"] <= 0.0):
        raise NetlistError(None, f"{path}: a positive 'carrier' frequency is required")
    return parameters


# ----------------------------------------------------------------------------
# Edges
# ----------------------------------------------------------------------------

def comparator_edges(channel, carrier, end):
    """Times at which reference > carrier changes, regular sampled, carrier from +1."""
    half = 0.5 / carrier
    edges = []
    k = 0
    while k * half < end:
        start = k * half
        m = channel.reference(start)
        if k % 2 == 0:
            edges.append((start + half * (1.0 - m) / 2.0, 1))
        else:
            edges.append((start + half * (1.0 + m) / 2.0, 0))
        k += 1
    return [edge for edge in edges if edge[0] < end]


def gate_edges(channel, carrier, deadtime, end):
    """(time, gate, level) of both gates of a channel, dead time inserted."""
    comparator = comparator_edges(channel, carrier, end)
    rises = [t for t, level in comparator if level]
    falls = [t for t, level in comparator if not level]
    high, low = channel.gates
    edges = []

    # high side follows the comparator, delayed on turn-on
    for k, rise in enumerate(rises):
        fall = falls[k] if k < len(falls) else end
        if rise + deadtime < fall:
            edges.append((rise + deadtime, high, 1))
            if k < len(falls):
                edges.append((fall, high, 0))

    # low side is the complement, delayed on turn-on
    if low is not None:
        edges.append((0.0, low, 1))
        for k, rise in enumerate(rises):
            edges.append((rise, low, 0))
            if k < len(falls):
                following = rises[k + 1] if k + 1 < len(rises) else end
                if falls[k] + deadtime < following:
                    edges.append((falls[k] + deadtime, low, 1))
    return edges


def quantize(seconds):
    """Whole nanoseconds, moved out of the sampling window of the step."""
    ns = round(seconds * 1e9)
    step, offset = divmod(ns, STEP_NS)
    if QUIET_NS[0] <= offset < QUIET_NS[1]:
        offset = QUIET_NS[1]
    return step, offset


def build_events(parameters, steps):
    end = steps * STEP_NS * 1e-9
    edges = []
    for channel in parameters["channels"]:
        if isinstance(channel, Pulse):
            edges += [(channel.start, channel.gates[0], 1), (channel.stop, channel.gates[0], 0)]
        elif isinstance(channel, Single):
            edges += gate_edges(channel, parameters["carrier"], 0.0, end)
        else:
            edges += gate_edges(channel, parameters["carrier"], parameters["deadtime"], end)
    edges.sort(key=lambda edge: edge[0])

    levels = 0
    events = []
    for seconds, gate, level in edges:
        key = quantize(seconds)
        if key[0] >= steps:
            break
        levels = levels | 1 << gate if level else levels & ~(1 << gate)
        if events and events[-1][:2] == key:
            events[-1] = (key[0], key[1], levels)
        else:
            events.append((key[0], key[1], levels))
    if not events or events[0][:2] != (0, 0):
        events.insert(0, (0, 0, 0))
    merged = [events[0]]
    for event in events[1:]:
        if event[2] != merged[-1][2]:
            merged.append(event)
    return merged


def main(argv=None):
    parser = argparse.ArgumentParser(prog="qemt.stimulus",
                                     description="Write a PWM gate stimulus.")
    parser.add_argument("parameters")
    parser.add_argument("-n", "--steps", type=int, required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args(argv)
    try:
        parameters = read_parameters(args.parameters)
    except (OSError, NetlistError) as error:
        print(f"qemt.stimulus: error: {error}", file=sys.stderr)
        return 1
    events = build_events(parameters, args.steps)
    write_stimulus(args.output, events, [f"generated by qemt.stimulus from {args.parameters}",
                                         "step offset_ns levels"])
    return 0


if __name__ == "__main__":
    sys.exit(main())
