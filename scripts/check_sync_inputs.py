#!/usr/bin/env python3
# ============================================================================
# check_sync_inputs.py  Synchronizer inputs driven straight from flops
# ============================================================================

import argparse
import json
import re
import sys
from collections import defaultdict

FLOPS = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe",
         "$sdffce", "$dffsr", "$dffsre"}

# Hard cells whose outputs leave a register or an analog block, never a LUT
PRIMITIVES = {"EHXPLLL", "IDDRX1F", "OSCG", "BB", "TRELLIS_IO"}


class Netlist:
    def __init__(self, path, top):
        with open(path) as source:
            design = json.load(source)
        if top not in design["modules"]:
            raise SystemExit(f"check_sync_inputs: no module {top} in {path}")
        module = design["modules"][top]
        self.cells = module["cells"]
        self.names = module["netnames"]
        self.inputs = set()
        for port in module["ports"].values():
            if port["direction"] in ("input", "inout"):
                self.inputs.update(bit for bit in port["bits"] if isinstance(bit, int))

        # Driver and readers of every bit
        self.driver = {}
        self.readers = defaultdict(list)
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                direction = directions.get(port)
                if direction is None:
                    raise SystemExit(f"check_sync_inputs: cell {name} ({cell['type']}) has no "
                                     f"direction for port {port}, the netlist is not usable")
                for bit in bits:
                    if isinstance(bit, str):
                        continue
                    if direction == "output":
                        self.driver[bit] = (name, port)
                    else:
                        self.readers[bit].append((name, port))

        # Shortest public name of every bit
        self.bit_name = {}
        for name, net in sorted(self.names.items(),
                                key=lambda item: (item[1].get("hide_name", 0), len(item[0]))):
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int) and bit not in self.bit_name:
                    self.bit_name[bit] = name if len(net["bits"]) == 1 else f"{name}[{index}]"

    def is_flop(self, name):
        return self.cells[name]["type"] in FLOPS

    def clock(self, name):
        return self.cells[name]["connections"]["CLK"][0]

    def name_of(self, bit):
        if isinstance(bit, str):
            return f"constant {bit}"
        return self.bit_name.get(bit, f"bit {bit}")

    # What drives one bit: a flop, a pin, a constant, a hard cell or logic
    def classify(self, bit):
        if isinstance(bit, str):
            return "constant", None
        if bit in self.driver:
            cell = self.driver[bit][0]
            kind = self.cells[cell]["type"]
            if kind in FLOPS:
                return "flop", cell
            if kind in PRIMITIVES:
                return "primitive", cell
            return "logic", cell
        if bit in self.inputs:
            return "pin", None
        return "undriven", None


def sync_bits_inputs(netlist, module_file):
    """Every input bit of every instance of the synchronizer module, with its first flop."""
    # Flops of the module, by the instance that holds them directly
    flops_of = defaultdict(list)
    for cell, body in netlist.cells.items():
        instance, dot, _ = cell.split("$")[-1].rpartition(".")
        if dot and body["type"] in FLOPS and module_file in body["attributes"].get("src", ""):
            flops_of[instance].append(cell)

    found = []
    pattern = re.compile(r"^(.*)\.d$")
    for name, net in netlist.names.items():
        match = pattern.match(name)
        if not match:
            continue
        stages = flops_of.get(match.group(1))
        if not stages:
            continue
        instance = match.group(1)
        for index, bit in enumerate(net["bits"]):
            first = [cell for cell in stages if bit in netlist.cells[cell]["connections"]["D"]]
            if not first:
                raise SystemExit(f"check_sync_inputs: input bit {index} of {instance} reaches "
                                 f"no flop of its chain")
            found.append((instance, index, len(net["bits"]), bit, first[0]))
    return found


def chain_inputs(netlist, known):
    """First stages of other flop chains: a flop whose only reader is the D input of a flop of
    the same clock and whose own D comes from another clock domain or a pin."""
    found = []
    for name, cell in netlist.cells.items():
        if cell["type"] not in FLOPS or name in known:
            continue
        clock = netlist.clock(name)
        d_bits = cell["connections"]["D"]
        for index, q in enumerate(cell["connections"]["Q"]):
            readers = netlist.readers.get(q, [])
            if not readers or any(port != "D" or not netlist.is_flop(reader)
                                  or netlist.clock(reader) != clock
                                  for reader, port in readers):
                continue
            if crosses(netlist, d_bits[index], clock):
                found.append((netlist.name_of(q), index, 1, d_bits[index], name))
    return found


def crosses(netlist, bit, clock):
    """True when the cone of a bit, through logic only, holds a flop of another clock, a pin
    or a hard cell. The whole cone is walked, because a cut-off walk would pass a crossing
    that lies beyond it."""
    seen, stack = set(), [bit]
    while stack:
        bit = stack.pop()
        if isinstance(bit, str) or bit in seen:
            continue
        seen.add(bit)
        kind, cell = netlist.classify(bit)
        if kind in ("pin", "primitive"):
            return True
        if kind == "flop":
            if netlist.clock(cell) != clock:
                return True
            continue
        if kind == "logic":
            body = netlist.cells[cell]
            if body["type"].startswith("$mem"):
                continue
            for port, bits in body["connections"].items():
                if body["port_directions"][port] == "input":
                    stack.extend(bits)
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="flat JSON netlist before technology mapping")
    parser.add_argument("--top", default="qemt_top")
    parser.add_argument("--module-file", default="rtl/common/sync_bits.sv",
                        help="source file of the synchronizer module")
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist, arguments.top)
    synchronizers = sync_bits_inputs(netlist, arguments.module_file)
    if not synchronizers:
        raise SystemExit(f"check_sync_inputs: no instance of {arguments.module_file} found")
    chains = chain_inputs(netlist, {entry[-1] for entry in synchronizers})

    bad = 0
    rows = [("sync_bits", *entry) for entry in synchronizers] + \
           [("chain", *entry) for entry in chains]
    for origin, instance, index, width, bit, first in rows:
        label = instance if width == 1 else f"{instance}[{index}]"
        kind, cell = netlist.classify(bit)
        if kind == "flop":
            verdict = "ok"
            note = f"flop {netlist.name_of(bit)} ({netlist.name_of(netlist.clock(cell))})"
        elif kind in ("logic", "undriven"):
            verdict = "LOGIC" if kind == "logic" else "UNDRIVEN"
            note = netlist.name_of(bit)
            if kind == "logic":
                note = f"{netlist.cells[cell]['type']} {cell} onto {note}"
            bad += 1
        else:
            verdict = "ok"
            note = f"{kind} {netlist.name_of(bit)}"
        print(f"{verdict:<8} {origin:<9} {label} in {netlist.name_of(netlist.clock(first))}: {note}")

    print(f"sync inputs: {len(rows)} checked ({len(synchronizers)} sync_bits bits, "
          f"{len(chains)} other chains), {bad} not driven by a flop")
    return 1 if bad else 0


if __name__ == "__main__":
    sys.exit(main())
