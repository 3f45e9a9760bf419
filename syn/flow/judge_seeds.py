#!/usr/bin/env python3
# ============================================================================
# judge_seeds.py  Release timing verdict over the place-and-route seeds
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))

import check_pnr_report  # noqa: E402
import report_top        # noqa: E402

REPORT = "qemt_top.report.json"
LOG    = "qemt_top.pnr.log"
STATUS = "qemt_top.status"


def judge(folder, bounds):
    """Clock table of one seed and the reasons it is not met."""
    reasons = []

    try:
        status = (folder / STATUS).read_text().strip()
    except OSError:
        reasons.append("no status file")
    else:
        if not re.fullmatch(r"\d+", status):
            reasons.append("status file holds '%s'" % status)
        elif int(status):
            reasons.append("nextpnr exited with status %s" % status)

    report, clocks, log = None, {}, None
    try:
        report, clocks, report_errors = check_pnr_report.load_report(folder / REPORT)
        reasons += report_errors
    except OSError:
        reasons.append("no report")
    try:
        log, log_errors = check_pnr_report.read_log(folder / LOG)
        reasons += log_errors
    except OSError:
        reasons.append("no log")

    if log is not None:
        reasons += check_pnr_report.judge_run(clocks, log)[1]

    if clocks:
        try:
            reasons += report_top.judge_crossings(report, bounds)[1]
        except (TypeError, ValueError, AttributeError) as error:
            reasons.append("unparsed critical path in the report: %s" % error)
    return clocks, log, reasons


def main():
    parser = argparse.ArgumentParser(description="Judge every place-and-route seed of the release image.")
    parser.add_argument("--clocks", required=True, help="clock plan holding the crossing list")
    parser.add_argument("--committed", required=True, type=int, help="seed that the release builds from")
    parser.add_argument("folders", nargs="+", metavar="DIR", help="seed folder, named with the seed at its end")
    arguments = parser.parse_args()

    seeds = {}
    for name in arguments.folders:
        match = re.search(r"(\d+)/*$", name)
        if not match:
            parser.error("folder %s does not end with a seed number" % name)
        seed = int(match.group(1))
        if seed in seeds:
            parser.error("seed %d is given twice" % seed)
        seeds[seed] = Path(name)
    if arguments.committed not in seeds:
        parser.error("the committed seed %d has no folder" % arguments.committed)

    try:
        bounds = report_top.crossing_bounds(arguments.clocks)
    except (OSError, ValueError) as error:
        print("judge_seeds: cannot read the crossing list: %s" % error)
        return 1

    verdicts = {seed: judge(folder, bounds) for seed, folder in seeds.items()}

    # Achieved clock rates
    names = sorted({name for clocks, _, _ in verdicts.values() for name in clocks}, key=report_top.clock_name)
    print("%-16s %10s" % ("clock", "target") + "".join("%10s" % ("seed %d" % seed) for seed in seeds))
    for name in names:
        targets = [clocks[name][1] for clocks, _, _ in verdicts.values() if name in clocks]
        cells = ["%10.1f" % clocks[name][0] if name in clocks else "%10s" % "-"
                 for clocks, _, _ in verdicts.values()]
        print("%-16s %10.1f" % (report_top.clock_name(name), max(targets)) + "".join(cells))
    print("%-16s %10s" % ("hold violations", "") +
          "".join("%10s" % (log["hold"] if log else "-") for _, log, _ in verdicts.values()))
    print()

    met = 0
    for seed, (_, _, reasons) in verdicts.items():
        if reasons:
            print("seed %d: not met: %s" % (seed, "; ".join(reasons)))
        else:
            print("seed %d: met" % seed)
            met += 1
    committed = not verdicts[arguments.committed][2]
    print("full-top: %d of %d seeds met, committed seed %d %s"
          % (met, len(seeds), arguments.committed, "met" if committed else "not met"))
    return 0 if committed and met >= 2 else 1


if __name__ == "__main__":
    sys.exit(main())
