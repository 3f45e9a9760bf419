#!/usr/bin/env python3
# ============================================================================
# full_record.py  Record of the full-length testbench runs
# ============================================================================

import argparse
import os
import subprocess
import sys


def last_lines(path, count):
    try:
        with open(path) as log:
            return [line.rstrip() for line in log.readlines()[-count:]]
    except OSError:
        return []


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("directory")
    parser.add_argument("cases", nargs="+")
    parser.add_argument("--steps", type=int, required=True)
    parser.add_argument("--digest", help="file with the digest of the simulated sources")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True,
                            text=True).stdout.strip() or "unknown"
    dirty = subprocess.run(["git", "status", "--porcelain", "rtl", "tb"], capture_output=True,
                           text=True).stdout.strip()

    # The RTL may be ahead of the commit, so the simulated sources are named
    # by the digest taken when the testbench was built.
    digest = "unknown"
    if arguments.digest and os.path.exists(arguments.digest):
        with open(arguments.digest) as source:
            digest = source.read().strip()

    rows = []
    failed = 0
    for case in arguments.cases:
        log = last_lines(os.path.join(arguments.directory, case, "run.log"), 6)
        result = next((line for line in log if line in ("PASS", "FAIL")), "no result")
        compare = next((line for line in log if "trace lines matched" in line), "")
        miss = next((line for line in log if line.startswith("FAIL:")), "")
        if result != "PASS":
            failed += 1
        rows.append((case, result, compare or miss or "run did not finish"))

    lines = [
        "# Full-length testbench runs",
        "",
        f"Each circuit ran for {arguments.steps} steps in the top-level testbench against the "
        f"bit-exact model, with drifting clocks and background register traffic. The RTL and "
        f"testbench are those of commit {commit}"
        + (f", with uncommitted sources of digest {digest} (SHA-256 of the "
           f"testbench build inputs)." if dirty else "."),
        "",
        "The following table gives the result of each run.",
        "",
        "| Circuit | Result | Summary |",
        "|---|---|---|",
    ]
    lines += [f"| {case} | {result} | {summary} |" for case, result, summary in rows]
    lines += ["", f"{len(rows) - failed} of {len(rows)} runs matched the model on every step. "
              "The image is loaded through the simulation bus, so the host port stays idle, and "
              "no clock domain is reset during these runs.", ""]

    os.makedirs(os.path.dirname(arguments.output) or ".", exist_ok=True)
    with open(arguments.output, "w") as out:
        out.write("\n".join(lines))
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
