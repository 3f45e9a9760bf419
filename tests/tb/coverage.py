#!/usr/bin/env python3
# ============================================================================
# coverage.py  Line coverage of rtl/ from Verilator coverage data
# ============================================================================

import argparse
import glob
import os
import subprocess
import sys


def read_info(path, source):
    files = {}
    current = None
    with open(path) as info:
        for line in info:
            line = line.strip()
            if line.startswith("SF:"):
                name = os.path.relpath(os.path.abspath(line[3:]))
                current = files.setdefault(name, {}) if name.startswith(source + os.sep) else None
            elif line.startswith("DA:") and current is not None:
                number, count = line[3:].split(",")[:2]
                current[int(number)] = current.get(int(number), 0) + int(count)
            elif line == "end_of_record":
                current = None
    return files


def main():
    parser = argparse.ArgumentParser(description="Merge coverage data and report the line "
                                                 "coverage of the RTL sources.")
    parser.add_argument("data", help="folder of coverage .dat files")
    parser.add_argument("--source", default="rtl")
    parser.add_argument("--bar", type=float, default=90.0, help="required percentage")
    parser.add_argument("--annotate", help="write annotated sources here")
    parser.add_argument("--replaced", action="append", default=[],
                        help="source that the testbench replaces, listed but not counted")
    arguments = parser.parse_args()

    inputs = sorted(glob.glob(os.path.join(arguments.data, "*.dat")))
    if not inputs:
        print(f"FAIL: no coverage data in {arguments.data}")
        return 1

    merged = os.path.join(arguments.data, "merged.info")
    subprocess.run(["verilator_coverage", "--write-info", merged] + inputs, check=True)
    if arguments.annotate:
        subprocess.run(["verilator_coverage", "--annotate", arguments.annotate,
                        "--annotate-min", "1"] + inputs, check=True, stdout=subprocess.DEVNULL)

    files = read_info(merged, arguments.source)
    expected = sorted(glob.glob(os.path.join(arguments.source, "*", "*.sv")))
    missing = [name for name in expected if name not in files]

    total_lines = total_hit = 0
    print(f"{'File':<36} {'Lines':>6} {'Hit':>6} {'Cover':>7}")
    for name in sorted(files):
        lines = len(files[name])
        hit = sum(1 for count in files[name].values() if count > 0)
        total_lines += lines
        total_hit += hit
        print(f"{name:<36} {lines:>6} {hit:>6} {100.0 * hit / max(lines, 1):>6.1f}%")
    for name in missing:
        note = "replaced by the testbench" if name in arguments.replaced else "not in the coverage data"
        print(f"{name:<36} {'-':>6} {'-':>6}    {note}")

    percent = 100.0 * total_hit / max(total_lines, 1)
    print(f"{'total':<36} {total_lines:>6} {total_hit:>6} {percent:>6.1f}%")
    print(f"{len(inputs)} runs merged, bar {arguments.bar:.0f}%")
    if percent < arguments.bar:
        print(f"FAIL: line coverage {percent:.1f}% is below {arguments.bar:.0f}%")
        return 1
    print(f"PASS: line coverage {percent:.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
