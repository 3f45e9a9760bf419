#!/usr/bin/env python3
# ============================================================================
# check_pnr_report.py  Timing and option check of a nextpnr-ecp5 run
# ============================================================================

import argparse
import json
import re
import shlex
import sys
from pathlib import Path

REQUIRED_OPTIONS = {"--85k": None, "--package": "CABGA554", "--speed": "8"}
FORBIDDEN_OPTIONS = {
    "--lpf-allow-unconstrained": "leaves ports without a pin",
    "--timing-allow-fail": "lets a failing clock pass",
    "--force": "keeps running after errors",
    "-f": "keeps running after errors",
    "--ignore-rel-clk": "drops the checks between related clocks",
    "--ignore-loops": "drops the check for combinational loops",
    "--no-route": "stops before routing",
    "--no-place": "stops before placement",
    "--pack-only": "stops before placement",
    "--out-of-context": "removes the I/O buffers",
}

FMAX_LINE = re.compile(r"^(?:Info|Warning|ERROR): Max frequency for clock +'(?P<clock>[^']+)': "
                       r"(?P<achieved>[\d.]+|inf) MHz \((?P<verdict>PASS|FAIL) at (?P<target>[\d.]+) MHz\)$")
CROSS_LINE = re.compile(r"^(?:Info|Warning|ERROR): Max frequency for +(?P<pair>[^']+?->.+?) *: "
                        r"(?P<achieved>[\d.]+|inf) MHz \((?P<verdict>PASS|FAIL) at (?P<target>[\d.]+) MHz\)$")
CONSTRAINED = [
    re.compile(r"constraining clock net '(?P<net>[^']+)' to"),
    re.compile(r"Derived frequency constraint of [\d.]+ MHz for net (?P<net>\S+)"),
    re.compile(r"on net (?P<net>\S+) with user-specified constraint"),
]
HOLD_COUNT = re.compile(r"(\d+) Hold/min time violations")
SUMMARY_LINE = re.compile(r"^(\d+) warnings?, (\d+) errors?$")


# ============================================================================
# Command line
# ============================================================================

def command_lines(text):
    """Every nextpnr-ecp5 invocation in a recorded command file, continuations joined."""
    joined = re.sub(r"\\\n", " ", text)
    commands = []
    for line in joined.splitlines():
        try:
            words = shlex.split(line, comments=False)
        except ValueError:
            words = line.split()
        for index, word in enumerate(words):
            if Path(word).name == "nextpnr-ecp5" and starts_command(words[:index]):
                commands.append(words[index + 1:])
                break
    return commands


def starts_command(before):
    """True where the next word is the program of a shell command, not an argument of echo or the like."""
    if not before:
        return True
    previous = before[-1]
    if previous in ("&&", "||", "|", ";", "time", "exec", "nice", "env") or previous.endswith(";"):
        return True
    return re.fullmatch(r"[A-Za-z_]\w*=\S*", previous) is not None and starts_command(before[:-1])


def option_values(words):
    values = {}
    index = 0
    while index < len(words):
        word = words[index]
        if word.startswith("-"):
            name, _, inline = word.partition("=")
            if inline:
                values.setdefault(name, []).append(inline)
            elif index + 1 < len(words) and not words[index + 1].startswith("-"):
                values.setdefault(name, []).append(words[index + 1])
                index += 1
            else:
                values.setdefault(name, []).append(None)
        index += 1
    return values


def check_command(text, permitted):
    errors = []
    commands = command_lines(text)
    if not commands:
        return ["no nextpnr-ecp5 command line was recorded"], []
    for words in commands:
        values = option_values(words)
        for option, expected in REQUIRED_OPTIONS.items():
            if option not in values:
                errors.append("option %s is missing" % option)
            elif expected is not None and values[option][-1] != expected:
                errors.append("option %s is %s, expected %s" % (option, values[option][-1], expected))
        if not any(value for value in values.get("--lpf", [])):
            errors.append("no --lpf constraint file is given")
        for option, reason in FORBIDDEN_OPTIONS.items():
            if option in values and option.lstrip("-") not in permitted:
                errors.append("option %s is used, which %s" % (option, reason))
    return errors, commands


# ============================================================================
# Log and report
# ============================================================================

def clock_key(name):
    name = re.sub(r"^\$glbnet\$", "", name)
    return re.sub(r"\$TRELLIS_IO_IN$", "", name)


def read_log(path):
    errors = []
    lines = [re.sub(r"\s+$", "", line) for line in Path(path).read_text(errors="replace").splitlines()]

    # nextpnr reports Fmax after placement and again after routing. Only the
    # block that follows the router's own progress lines counts.
    routed = max((index for index, line in enumerate(lines)
                  if re.match(r"^Info: (Routing\.\.|Router1 time|Router2 time|Running router2)", line)), default=None)
    if routed is None:
        errors.append("log has no routing section")
        routed = len(lines)

    fmax, cross, unparsed = {}, [], []
    for line in lines[routed:]:
        if "Max frequency for" not in line:
            continue
        match = FMAX_LINE.match(line)
        if match:
            fmax[match.group("clock")] = (float(match.group("achieved")), float(match.group("target")),
                                          match.group("verdict"))
            continue
        match = CROSS_LINE.match(line)
        if match:
            cross.append((" ".join(match.group("pair").split()), match.group("verdict")))
            continue
        unparsed.append(line)
    if routed < len(lines) and not fmax:
        errors.append("log has no Fmax lines after routing")
    for line in unparsed:
        errors.append("unparsed Fmax line: %s" % line)

    constrained = set()
    for line in lines:
        for pattern in CONSTRAINED:
            match = pattern.search(line)
            if match:
                constrained.add(clock_key(match.group("net")))

    hold = 0
    hold_lines = [line for line in lines[routed:] if "Hold/min time violation" in line]
    for line in hold_lines:
        match = HOLD_COUNT.search(line)
        if match:
            hold = max(hold, int(match.group(1)))
    if hold_lines and hold == 0:
        hold = len([line for line in hold_lines if "violation for" in line])

    if "Info: Routing complete." not in lines:
        errors.append("log does not show the route finished")

    # nextpnr closes with a count of warnings and errors, or with a plain
    # line when it had neither.
    summary = [SUMMARY_LINE.match(line) for line in lines if SUMMARY_LINE.match(line)]
    if summary:
        if int(summary[-1].group(2)):
            errors.append("nextpnr reported %s errors" % summary[-1].group(2))
    elif "Info: Program finished normally." not in lines:
        errors.append("log has no closing line, so the run did not finish")
    for line in lines:
        if "out of legal range" in line:
            errors.append("PLL setting out of range: %s" % line.split(":", 1)[-1].strip())
    return {"fmax": fmax, "cross": cross, "constrained": constrained, "hold": hold}, errors


def load_report(path):
    """The parsed report (None when it is not JSON), its clock table and the errors."""
    try:
        report = json.loads(Path(path).read_text())
    except json.JSONDecodeError as error:
        return None, {}, ["report is not JSON: %s" % error]
    fmax = report.get("fmax")
    if not isinstance(fmax, dict) or not fmax:
        return report, {}, ["report has no fmax section"]
    clocks, errors = {}, []
    for name, entry in fmax.items():
        try:
            clocks[name] = (float(entry["achieved"]), float(entry["constraint"]))
        except (TypeError, KeyError, ValueError):
            errors.append("unparsed fmax entry for clock %s: %s" % (name, entry))
    return report, clocks, errors


def judge_run(clocks, log):
    """Table rows and errors of setup, constraints, related clocks and hold."""
    rows, errors = [], []
    for name in sorted(set(clocks) | set(log["fmax"])):
        if name not in clocks:
            errors.append("clock %s is in the log but not in the report" % name)
            continue
        achieved, target = clocks[name]
        slack = 1000.0 / target - 1000.0 / achieved
        verdict = "met" if achieved >= target else "FAILED"
        rows.append("%-40s %10.2f %10.2f %+8.3f  %s" % (name, target, achieved, slack, verdict))
        if achieved < target:
            errors.append("clock %s reaches %.2f MHz against %.2f MHz" % (name, achieved, target))
        if name not in log["fmax"]:
            errors.append("clock %s is in the report but not in the routed log" % name)
        elif abs(log["fmax"][name][0] - achieved) > 0.01 or abs(log["fmax"][name][1] - target) > 0.01:
            errors.append("clock %s differs between log and report, which are from different runs" % name)
        if clock_key(name) not in log["constrained"]:
            errors.append("clock %s has no FREQUENCY constraint and ran at the default target" % name)
    for pair, verdict in log["cross"]:
        rows.append("%-40s %s" % (pair, "met" if verdict == "PASS" else "FAILED"))
        if verdict != "PASS":
            errors.append("related clock path %s fails" % pair)
    rows.append("%-40s %d" % ("hold violations", log["hold"]))
    if log["hold"]:
        errors.append("%d hold violations" % log["hold"])
    return rows, errors


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Check a nextpnr-ecp5 run: options, setup on every clock, hold.")
    parser.add_argument("--report", help="JSON report written by nextpnr-ecp5 --report")
    parser.add_argument("--log", help="log written by nextpnr-ecp5 --log")
    parser.add_argument("--command", required=True,
                        help="file holding the recorded nextpnr-ecp5 command line, or - for standard input")
    parser.add_argument("--command-only", action="store_true", help="check the command line alone")
    parser.add_argument("--permit", action="append", default=[], metavar="NAME",
                        help="allow one option of the forbidden list, named without its dashes")
    arguments = parser.parse_args()

    errors = []
    try:
        text = sys.stdin.read() if arguments.command == "-" else Path(arguments.command).read_text()
    except OSError as error:
        print("check_pnr_report: cannot read the command line: %s" % error)
        return 1
    command_errors, commands = check_command(text, set(arguments.permit))
    errors += command_errors
    for words in commands:
        print("command  nextpnr-ecp5 %s" % " ".join(words))

    if not arguments.command_only:
        if not arguments.report or not arguments.log:
            print("check_pnr_report: --report and --log are both needed unless --command-only is given")
            return 1
        try:
            _, clocks, report_errors = load_report(arguments.report)
            log, log_errors = read_log(arguments.log)
        except OSError as error:
            print("check_pnr_report: cannot read: %s" % error)
            return 1
        errors += report_errors + log_errors

        rows, run_errors = judge_run(clocks, log)
        errors += run_errors
        print("%-40s %10s %10s %9s  %s" % ("clock", "target", "achieved", "slack", "setup"))
        for row in rows:
            print(row)

    for error in errors:
        print("ERROR %s" % error)
    print("check_pnr_report: %s" % ("%d errors" % len(errors) if errors else "pass"))
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
