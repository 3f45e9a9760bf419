#!/usr/bin/env python3
# ============================================================================
# check_pack.py  Cell use after packing against the device
# ============================================================================

import re
import sys
from pathlib import Path

USE_LINE = re.compile(r"^Info:\s+(?P<cell>\w+):\s+(?P<used>\d+)/\s*(?P<available>\d+)\s+\d+%$")


def main():
    if len(sys.argv) != 2:
        print("usage: check_pack.py <nextpnr log>")
        return 1
    try:
        lines = Path(sys.argv[1]).read_text(errors="replace").splitlines()
    except OSError as error:
        print("check_pack: cannot read the log: %s" % error)
        return 1

    rows = [USE_LINE.match(line) for line in lines]
    rows = [row for row in rows if row]
    if not rows:
        print("check_pack: the log has no device utilization")
        return 1

    over = []
    for row in rows:
        used, available = int(row.group("used")), int(row.group("available"))
        if used:
            print("%-16s %8d of %8d" % (row.group("cell"), used, available))
        if used > available:
            over.append("%s: %d of %d" % (row.group("cell"), used, available))
    for item in over:
        print("ERROR over the device: %s" % item)
    print("check_pack: %s" % ("%d cell types over the device" % len(over) if over else "pass"))
    return 1 if over else 0


if __name__ == "__main__":
    sys.exit(main())
