#!/usr/bin/env python3
# ============================================================================
# report_top.py  Clock, utilization and crossing report of a routed image
# ============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

# nextpnr names a clock after its net, the crossing list after its domain
CLOCK_ALIASES = {"rgmii_rxc": "clk_rx"}

UTILIZATION = ["TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "ALU54B",
               "EHXPLLL", "TRELLIS_IO", "DCCA", "IOLOGIC", "SIOLOGIC"]


def clock_name(text):
    """Domain name of a nextpnr clock such as 'posedge u_clocks.clk_gate' or 'rgmii_rxc$TRELLIS_IO_IN'."""
    name = re.sub(r"^(posedge|negedge)\s+", "", text.strip())
    name = re.sub(r"^\$glbnet\$", "", name)
    name = re.sub(r"\$TRELLIS_IO_IN$", "", name)
    name = re.split(r"[./]", name)[-1]
    return CLOCK_ALIASES.get(name, name)


def crossing_bounds(path):
    """Smallest bound in ns for each (from, to) pair of the crossing list."""
    bounds = {}
    lines = Path(path).read_text().splitlines()
    for index, line in enumerate(lines):
        if not re.fullmatch(r"=+( +=+)+ *", line):
            continue
        header = lines[index + 1] if index + 1 < len(lines) else ""
        if "Bound (ns)" not in header or "From" not in header:
            continue
        columns = [m.start() for m in re.finditer(r"=+", line)] + [10 ** 6]
        names = [header[columns[k]:columns[k + 1]].strip() for k in range(len(columns) - 1)]
        source, target, bound = names.index("From"), names.index("To"), names.index("Bound (ns)")
        for row in lines[index + 3:]:
            if re.fullmatch(r"=+( +=+)+ *", row):
                break
            cells = [row[columns[k]:columns[k + 1]].strip() for k in range(len(columns) - 1)]
            try:
                value = float(cells[bound])
            except ValueError:
                continue
            key = (cells[source], cells[target])
            bounds[key] = min(value, bounds.get(key, value))
        return bounds
    raise ValueError("%s has no crossing table with a 'Bound (ns)' column" % path)


def judge_crossings(report, bounds):
    """Table rows and errors of the routed delay of every crossing against its bound."""
    rows, errors = [], []
    for path in report.get("critical_paths", []):
        source, target = path.get("from", ""), path.get("to", "")
        if "<async>" in (source, target) or source == target:
            continue
        key = (clock_name(source), clock_name(target))
        if key[0] == key[1]:
            continue
        delay = sum(float(step.get("delay", 0.0)) for step in path.get("path", []))
        if key not in bounds:
            errors.append("crossing %s -> %s is not in the crossing list" % key)
            rows.append("%-14s %-14s %10.2f %10s  %s" % (key[0], key[1], delay, "none", "UNLISTED"))
            continue
        verdict = "pass" if delay <= bounds[key] else "FAIL"
        if verdict != "pass":
            errors.append("crossing %s -> %s has %.2f ns against %.2f ns" % (key[0], key[1], delay, bounds[key]))
        rows.append("%-14s %-14s %10.2f %10.2f  %s" % (key[0], key[1], delay, bounds[key], verdict))
    return rows, errors


def main():
    parser = argparse.ArgumentParser(description="Report a nextpnr-ecp5 run of qemt_top and check it.")
    parser.add_argument("--report", required=True, help="JSON report of nextpnr-ecp5 --report")
    parser.add_argument("--clocks", required=True, help="clock plan holding the crossing list")
    arguments = parser.parse_args()

    try:
        report = json.loads(Path(arguments.report).read_text())
        bounds = crossing_bounds(arguments.clocks)
    except (OSError, ValueError) as error:
        print("report_top: cannot check: %s" % error)
        return 1

    errors = []

    # ------------------------------------------------------------------------
    # Clocks
    # ------------------------------------------------------------------------

    print("%-16s %12s %12s  %s" % ("clock", "target MHz", "achieved", "result"))
    for name, entry in sorted(report.get("fmax", {}).items(), key=lambda item: clock_name(item[0])):
        achieved, target = float(entry["achieved"]), float(entry["constraint"])
        verdict = "pass" if achieved >= target else "FAIL"
        if verdict != "pass":
            errors.append("clock %s reaches %.1f MHz of %.1f MHz" % (clock_name(name), achieved, target))
        print("%-16s %12.1f %12.1f  %s" % (clock_name(name), target, achieved, verdict))
    if not report.get("fmax"):
        errors.append("the report has no clock")

    # ------------------------------------------------------------------------
    # Utilization
    # ------------------------------------------------------------------------

    print()
    print("%-16s %8s %10s %7s" % ("resource", "used", "available", "share"))
    utilization = report.get("utilization", {})
    for name in UTILIZATION:
        if name in utilization:
            used, available = utilization[name]["used"], utilization[name]["available"]
            print("%-16s %8d %10d %6.1f%%" % (name, used, available, 100.0 * used / max(available, 1)))

    # ------------------------------------------------------------------------
    # Crossings
    # ------------------------------------------------------------------------

    print()
    print("%-14s %-14s %10s %10s  %s" % ("from", "to", "delay ns", "bound ns", "result"))
    rows, crossing_errors = judge_crossings(report, bounds)
    errors += crossing_errors
    for row in rows:
        print(row)

    print()
    for error in errors:
        print("ERROR %s" % error)
    print("report_top: %s" % ("%d errors" % len(errors) if errors else "pass"))
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
