# ============================================================================
# test_check_pnr_report.py  Place-and-route checker on real and bad runs
# ============================================================================

import json
import re
import shlex
import subprocess
import sys
from pathlib import Path

import pytest

REPOSITORY = Path(__file__).resolve().parents[2]
CASES = REPOSITORY / "tests" / "cases" / "checks" / "pnr"
CHECKER = REPOSITORY / "scripts" / "check_pnr_report.py"

PNR_DEVICE = "nextpnr-ecp5 --85k --package CABGA554 --speed 8 --seed 1"


def check(*arguments, stdin=None):
    return subprocess.run([sys.executable, str(CHECKER), *map(str, arguments)],
                          capture_output=True, text=True, input=stdin)


# ============================================================================
# Recorded command lines
# ============================================================================

COMMAND_CASES = [
    ("command_good.txt", None),
    ("command_dry_run.txt", None),
    ("command_allow_unconstrained.txt", "option --lpf-allow-unconstrained is used"),
    ("command_allow_fail.txt", "option --timing-allow-fail is used"),
    ("command_speed_6.txt", "option --speed is 6, expected 8"),
    ("command_package_381.txt", "option --package is CABGA381, expected CABGA554"),
    ("command_no_lpf.txt", "no --lpf constraint file is given"),
    ("command_ignore_rel_clk.txt", "option --ignore-rel-clk is used"),
    ("command_force.txt", "option -f is used"),
    ("command_none.txt", "no nextpnr-ecp5 command line was recorded"),
]


@pytest.mark.parametrize("name, message", COMMAND_CASES)
def test_command_lines(name, message):
    result = check("--command", CASES / name, "--command-only")
    if message is None:
        assert result.returncode == 0, result.stdout
        assert "check_pnr_report: pass" in result.stdout
    else:
        assert result.returncode == 1
        assert message in result.stdout


def test_permitted_option():
    result = check("--command", CASES / "command_ignore_rel_clk.txt", "--command-only", "--permit", "ignore-rel-clk")
    assert result.returncode == 0, result.stdout


def test_missing_command_file_fails():
    result = check("--command", CASES / "absent.txt", "--command-only")
    assert result.returncode == 1
    assert "cannot read the command line" in result.stdout


# ============================================================================
# Real runs of a small design
# ============================================================================

def place_and_route(folder, netlist, lpf, extra=""):
    folder.mkdir(parents=True, exist_ok=True)
    command = "%s %s --json %s --lpf %s --textcfg %s --report %s --log %s" % (
        PNR_DEVICE, extra, netlist, lpf, folder / "tiny.config", folder / "report.json", folder / "pnr.log")
    (folder / "command.txt").write_text(command + "\n")
    subprocess.run(shlex.split(command), capture_output=True)
    return folder


@pytest.fixture(scope="module")
def runs(tmp_path_factory):
    base = tmp_path_factory.mktemp("pnr")
    netlist = base / "tiny.json"
    subprocess.run(["yosys", "-q", "-p", "read_verilog %s; synth_ecp5 -top tiny -json %s" % (CASES / "tiny.v", netlist)],
                   check=True)
    lpf = (CASES / "tiny.lpf").read_text()
    fast = base / "fast.lpf"
    fast.write_text(lpf.replace('FREQUENCY PORT "rxc" 125 MHZ;', 'FREQUENCY PORT "rxc" 2500 MHZ;'))
    unconstrained = base / "unconstrained.lpf"
    unconstrained.write_text(lpf.replace('FREQUENCY PORT "rxc" 125 MHZ;', ""))
    return {
        "good": place_and_route(base / "good", netlist, CASES / "tiny.lpf"),
        "fast": place_and_route(base / "fast", netlist, fast),
        "fast_allowed": place_and_route(base / "fast_allowed", netlist, fast, "--timing-allow-fail"),
        "unconstrained": place_and_route(base / "unconstrained", netlist, unconstrained),
    }


def check_run(folder, report=None, log=None):
    return check("--report", report or folder / "report.json", "--log", log or folder / "pnr.log",
                 "--command", folder / "command.txt")


def test_good_run_passes(runs):
    result = check_run(runs["good"])
    assert result.returncode == 0, result.stdout
    for clock in ("$glbnet$clk_solver", "clk_gate", "rxc$TRELLIS_IO_IN"):
        assert re.search(r"^%s +[\d.]+ +[\d.]+ +\+[\d.]+  met$" % re.escape(clock), result.stdout, re.M)
    assert re.search(r"^hold violations +0$", result.stdout, re.M)


def test_failing_clock_fails(runs):
    result = check_run(runs["fast"])
    assert result.returncode == 1
    assert re.search(r"clock rxc\$TRELLIS_IO_IN reaches [\d.]+ MHz against 2500.00 MHz", result.stdout)
    assert "nextpnr reported" in result.stdout


def test_allow_fail_run_fails(runs):
    result = check_run(runs["fast_allowed"])
    assert result.returncode == 1
    assert "option --timing-allow-fail is used" in result.stdout
    assert "reaches" in result.stdout


def test_unconstrained_clock_fails(runs):
    result = check_run(runs["unconstrained"])
    assert result.returncode == 1
    assert "clock rxc$TRELLIS_IO_IN has no FREQUENCY constraint" in result.stdout


def edited(runs, tmp_path, name, change):
    target = tmp_path / name
    text = (runs["good"] / ("report.json" if name.endswith(".json") else "pnr.log")).read_text()
    target.write_text(change(text))
    return target


def test_lowered_fmax_in_report_fails(runs, tmp_path):
    def lower(text):
        report = json.loads(text)
        report["fmax"]["clk_gate"]["achieved"] = 120.0
        return json.dumps(report)

    result = check_run(runs["good"], report=edited(runs, tmp_path, "report.json", lower))
    assert result.returncode == 1
    assert "clock clk_gate reaches 120.00 MHz against 150.01 MHz" in result.stdout
    assert "clock clk_gate differs between log and report" in result.stdout


def test_report_without_fmax_fails(runs, tmp_path):
    def drop(text):
        report = json.loads(text)
        del report["fmax"]
        return json.dumps(report)

    result = check_run(runs["good"], report=edited(runs, tmp_path, "report.json", drop))
    assert result.returncode == 1
    assert "report has no fmax section" in result.stdout


def test_unparsed_report_entry_fails(runs, tmp_path):
    def spoil(text):
        report = json.loads(text)
        report["fmax"]["clk_gate"] = {"achieved": "fast"}
        return json.dumps(report)

    result = check_run(runs["good"], report=edited(runs, tmp_path, "report.json", spoil))
    assert result.returncode == 1
    assert "unparsed fmax entry for clock clk_gate" in result.stdout


def test_report_that_is_not_json_fails(runs, tmp_path):
    result = check_run(runs["good"], report=edited(runs, tmp_path, "report.json", lambda text: text[:200]))
    assert result.returncode == 1
    assert "report is not JSON" in result.stdout


def test_hold_violation_fails(runs, tmp_path):
    lines = ("Info: 2 Hold/min time violations (showing 10 worst paths):\n\n"
             "ERROR: Hold/min time violation for clock 'clk_gate':\n"
             "Info: curr total\n")

    def add(text):
        return text.replace("Info: Program finished normally.", lines + "Info: Program finished normally.")

    result = check_run(runs["good"], log=edited(runs, tmp_path, "pnr.log", add))
    assert result.returncode == 1
    assert "2 hold violations" in result.stdout


def test_log_cut_before_routing_fails(runs, tmp_path):
    result = check_run(runs["good"], log=edited(runs, tmp_path, "pnr.log",
                                                lambda text: text[:text.index("Info: Routing globals")]))
    assert result.returncode == 1
    assert "log has no routing section" in result.stdout
    assert "log has no closing line" in result.stdout


def test_log_missing_a_clock_fails(runs, tmp_path):
    def remove(text):
        lines = text.splitlines(keepends=True)
        last = max(index for index, line in enumerate(lines) if "Max frequency for clock" in line and "clk_gate" in line)
        del lines[last]
        return "".join(lines)

    result = check_run(runs["good"], log=edited(runs, tmp_path, "pnr.log", remove))
    assert result.returncode == 1
    assert "clock clk_gate is in the report but not in the routed log" in result.stdout


def test_unparsed_log_line_fails(runs, tmp_path):
    def garble(text):
        index = text.rindex("Info: Max frequency for clock")
        return text[:index] + "Info: Max frequency for clock 'clk_spare': fast\n" + text[index:]

    result = check_run(runs["good"], log=edited(runs, tmp_path, "pnr.log", garble))
    assert result.returncode == 1
    assert "unparsed Fmax line: Info: Max frequency for clock 'clk_spare': fast" in result.stdout


def test_report_and_log_needed():
    result = check("--command", CASES / "command_good.txt")
    assert result.returncode == 1
    assert "--report and --log are both needed" in result.stdout
