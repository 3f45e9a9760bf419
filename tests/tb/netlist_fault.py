#!/usr/bin/env python3
# ============================================================================
# netlist_fault.py  Planted LUT fault in a yosys JSON netlist
# ============================================================================

import argparse
import json
import sys


def drivers(module):
    driven = {}
    for name, cell in module["cells"].items():
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) == "output":
                for bit in bits:
                    driven[bit] = (name, cell, port)
    return driven


# Walks back from an output pin through flip-flops to the first LUT4 and
# inverts its function, so that the pin is wrong whenever that LUT is used.
def plant(netlist, top, pin, bit):
    module = netlist["modules"][top]
    if pin not in module["ports"]:
        sys.exit(f"netlist_fault.py: {top} has no port {pin}")
    net = module["ports"][pin]["bits"][bit]
    driven = drivers(module)
    path = []
    while True:
        if net not in driven:
            sys.exit(f"netlist_fault.py: no cell drives {pin}[{bit}] after {' <- '.join(path)}")
        name, cell, port = driven[net]
        path.append(f"{cell['type']} {name}")
        if cell["type"] == "LUT4":
            break
        if cell["type"] != "TRELLIS_FF":
            sys.exit(f"netlist_fault.py: reached {' <- '.join(path)} without a LUT4")
        net = cell["connections"]["DI"][0]

    init = cell["parameters"]["INIT"]
    cell["parameters"]["INIT"] = "".join("1" if digit == "0" else "0" for digit in init)
    print(f"{pin}[{bit}] <- {' <- '.join(path)}: INIT {int(init, 2):04x} -> "
          f"{int(cell['parameters']['INIT'], 2):04x}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--top", default="qemt_top")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--bit", type=int, default=0)
    arguments = parser.parse_args()

    with open(arguments.input) as source:
        netlist = json.load(source)
    plant(netlist, arguments.top, arguments.pin, arguments.bit)
    with open(arguments.output, "w") as out:
        json.dump(netlist, out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
