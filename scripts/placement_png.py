#!/usr/bin/env python3
# ============================================================================
# placement_png.py  Placement picture of a routed nextpnr-ecp5 design
# ============================================================================

import json
import re
import struct
import sys
import zlib
from pathlib import Path

SCALE = 4

# Unit colours by the first matching instance prefix
UNITS = [
    ("g_tile[0]", (200, 40, 40)),
    ("g_tile[1]", (240, 110, 90)),
    ("g_tile[2]", (150, 30, 60)),
    ("g_tile[3]", (250, 150, 150)),
    ("u_solver", (220, 60, 60)),
    ("u_host", (60, 120, 220)),
    ("u_gate", (60, 170, 80)),
    ("u_dac", (230, 160, 40)),
    ("u_source", (160, 80, 200)),
    ("u_regbus", (40, 180, 180)),
]
OTHER = (120, 120, 120)
EMPTY = (245, 245, 245)

BEL = re.compile(r"^X(\d+)/Y(\d+)/")


def colour(name):
    for prefix, rgb in UNITS:
        if prefix in name:
            return rgb
    return OTHER


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(value for rgb in row for value in rgb) for row in pixels)

    def chunk(kind, data):
        return (struct.pack(">I", len(data)) + kind + data
                + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                           + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 3:
        print("usage: placement_png.py <placed json> <png>")
        return 1
    design = json.loads(Path(sys.argv[1]).read_text())
    modules = design.get("modules", {})
    if len(modules) != 1:
        print("placement_png: expected one top module, found %d" % len(modules))
        return 1
    cells = next(iter(modules.values())).get("cells", {})

    sites = {}
    for name, cell in cells.items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            continue
        match = BEL.match(bel)
        if match:
            sites.setdefault((int(match.group(1)), int(match.group(2))), []).append(name)
    if not sites:
        print("placement_png: no placed cells, run nextpnr with --write after routing")
        return 1

    width = max(x for x, _ in sites) + 1
    height = max(y for _, y in sites) + 1
    pixels = [[EMPTY] * (width * SCALE) for _ in range(height * SCALE)]
    for (x, y), names in sites.items():
        counts = {}
        for name in names:
            rgb = colour(name)
            counts[rgb] = counts.get(rgb, 0) + 1
        rgb = max(counts, key=counts.get)
        for row in range(y * SCALE, y * SCALE + SCALE - 1):
            for column in range(x * SCALE, x * SCALE + SCALE - 1):
                pixels[row][column] = rgb
    write_png(sys.argv[2], width * SCALE, height * SCALE, pixels)
    print("placement_png: %d cells on %d tiles, %dx%d" % (sum(map(len, sites.values())), len(sites),
                                                         width * SCALE, height * SCALE))
    return 0


if __name__ == "__main__":
    sys.exit(main())
