# ============================================================================
# test_judge_seeds.py  Release judgement of the place-and-route seeds
# ============================================================================

import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

import pytest

REPOSITORY = Path(__file__).resolve().parents[2]
CASES = REPOSITORY / "tests" / "cases" / "checks" / "seeds"
JUDGE = REPOSITORY / "syn" / "flow" / "judge_seeds.py"

# make is run afresh, because the flags and variables of a calling make
# would reach the rules under test
MAKE_ENVIRONMENT = {name: value for name, value in os.environ.items()
                    if name not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES")}

REPORT = "qemt_top.report.json"
LOG = "qemt_top.pnr.log"
STATUS = "qemt_top.status"

SHELL_OPERATORS = {"&&", "||", ";", "|", ">", "2>&1"}


# ============================================================================
# Seed folders
# ============================================================================

def lower_clock(text):
    report = json.loads(text)
    report["fmax"]["clk_gate"]["achieved"] = 120.0
    return json.dumps(report)


def slow_crossing(text):
    report = json.loads(text)
    for path in report["critical_paths"]:
        if path["from"] != path["to"]:
            path["path"][-1]["delay"] = 2.5
    return json.dumps(report)


def cut_routing(text):
    return text[:text.index("Info: Routing complete.")]


# The met run is a clean nextpnr-ecp5 run of a small design with the clocks
# clk_solver, clk_gate and rxc and one clk_solver to clk_gate crossing. The
# hold run is the same design without global clock promotion. Its report
# meets every clock while its log holds five hold violations, and nextpnr
# exited with status 1. The hold case is given status 0, so that the log
# alone must fail it.
SEEDS = {
    "met": {},
    "hold": {"run": "hold"},
    "hold, status 1": {"run": "hold", "status": "1\n"},
    "status 1": {"status": "1\n"},
    "no report": {"drop": REPORT},
    "no log": {"drop": LOG},
    "no status": {"drop": STATUS},
    "empty status": {"status": "\n"},
    "report not JSON": {"report": lambda text: text[:300]},
    "clock below target": {"report": lower_clock},
    "crossing over bound": {"report": slow_crossing},
    "routing cut short": {"log": cut_routing},
}


def make_seed(folder, number, kind):
    setting = SEEDS[kind]
    run = setting.get("run", "met")
    directory = folder / ("seed%d" % number)
    directory.mkdir()
    files = {
        REPORT: setting.get("report", str)((CASES / (run + ".report.json")).read_text()),
        LOG: setting.get("log", str)((CASES / (run + ".pnr.log")).read_text()),
        STATUS: setting.get("status", "0\n"),
    }
    for name, text in files.items():
        if name != setting.get("drop"):
            (directory / name).write_text(text)
    return directory


def judge(folder, kinds, committed=1):
    directories = [make_seed(folder, number, kind) for number, kind in enumerate(kinds, 1)]
    command = [sys.executable, str(JUDGE), "--clocks", str(CASES / "clocks.rst"), "--committed", str(committed),
               *map(str, directories)]
    return subprocess.run(command, cwd=REPOSITORY, capture_output=True, text=True)


def verdicts(result):
    """Each seed's line, checked to be there exactly once."""
    lines = {}
    for line in result.stdout.splitlines():
        match = re.match(r"^seed (\d+): (met$|not met: .+)", line)
        if match:
            assert match.group(1) not in lines, result.stdout
            lines[int(match.group(1))] = match.group(2)
    return lines


def summary(result):
    lines = [line for line in result.stdout.splitlines() if line.startswith("full-top: ")]
    assert len(lines) == 1, result.stdout + result.stderr
    return lines[0]


# ============================================================================
# One seed at a time
# ============================================================================

def test_met_seed_is_met(tmp_path):
    result = judge(tmp_path, ["met"] * 4)
    assert result.returncode == 0, result.stdout + result.stderr
    assert verdicts(result) == {1: "met", 2: "met", 3: "met", 4: "met"}


FAILED_SEEDS = [
    ("hold", "hold"),
    ("hold, status 1", "hold"),
    ("status 1", "status|exit"),
    ("no report", "report"),
    ("no log", "log"),
    ("no status", "status"),
    ("empty status", "status"),
    ("report not JSON", "report"),
    ("clock below target", "clk_gate"),
    ("crossing over bound", "clk_solver"),
    ("routing cut short", None),
]


@pytest.mark.parametrize("kind, reason", FAILED_SEEDS, ids=[case[0] for case in FAILED_SEEDS])
def test_failed_seed_is_not_met(tmp_path, kind, reason):
    result = judge(tmp_path, [kind, "met", "met", "met"])
    assert result.returncode == 1, result.stdout + result.stderr
    lines = verdicts(result)
    assert lines.keys() == {1, 2, 3, 4}, result.stdout
    assert lines[1].startswith("not met: "), result.stdout
    if reason:
        assert re.search(reason, lines[1], re.I), result.stdout
    assert summary(result) == "full-top: 3 of 4 seeds met, committed seed 1 not met"


# ============================================================================
# The release rule over four seeds
# ============================================================================

RELEASES = [
    ("every seed met", ["met", "met", "met", "met"], 1, 0, "4 of 4 seeds met, committed seed 1 met"),
    ("committed and one other", ["met", "met", "hold", "status 1"], 1, 0, "2 of 4 seeds met, committed seed 1 met"),
    ("committed seed failing", ["hold", "met", "met", "met"], 1, 1, "3 of 4 seeds met, committed seed 1 not met"),
    ("committed seed alone", ["met", "hold", "status 1", "no report"], 1, 1, "1 of 4 seeds met, committed seed 1 met"),
    ("other committed seed", ["hold", "no report", "met", "met"], 3, 0, "2 of 4 seeds met, committed seed 3 met"),
    ("other committed seed failing", ["met", "hold", "met", "status 1"], 2, 1,
     "2 of 4 seeds met, committed seed 2 not met"),
]


@pytest.mark.parametrize("name, kinds, committed, code, counts", RELEASES, ids=[case[0] for case in RELEASES])
def test_release_rule(tmp_path, name, kinds, committed, code, counts):
    result = judge(tmp_path, kinds, committed)
    assert result.returncode == code, result.stdout + result.stderr
    lines = verdicts(result)
    assert lines.keys() == {1, 2, 3, 4}, result.stdout
    for number, kind in enumerate(kinds, 1):
        assert (lines[number] == "met") == (kind == "met"), result.stdout
    assert summary(result) == "full-top: " + counts


def test_committed_seed_not_given_fails(tmp_path):
    result = judge(tmp_path, ["met"] * 4, committed=5)
    output = result.stdout + result.stderr
    assert result.returncode in (1, 2), output
    assert re.search(r"\b5\b", output), output
    assert "committed seed 5 met" not in result.stdout


def test_no_seed_folder_is_a_usage_error():
    result = subprocess.run([sys.executable, str(JUDGE), "--clocks", str(CASES / "clocks.rst"), "--committed", "1"],
                            cwd=REPOSITORY, capture_output=True, text=True)
    assert result.returncode == 2, result.stdout + result.stderr
    assert "usage" in (result.stdout + result.stderr).lower()


# ============================================================================
# full-top
# ============================================================================

def test_full_top_keeps_every_seed_and_judges_them(tmp_path):
    build = tmp_path / "build"
    command = ["make", "--no-print-directory", "-n", "-B", "full-top", "BUILD=%s" % build, "TOP_SEED=3"]
    result = subprocess.run(command, cwd=REPOSITORY, capture_output=True, text=True, env=MAKE_ENVIRONMENT)
    assert result.returncode == 0, result.stdout + result.stderr
    output = result.stdout.replace("\\\n", " ")
    folders = {os.path.normpath("%s/top/seed%d" % (build, number)) for number in (1, 2, 3, 4)}

    calls = [shlex.split(line) for line in output.splitlines() if "judge_seeds.py" in line]
    assert len(calls) == 1, result.stdout
    words = calls[0][[Path(word).name for word in calls[0]].index("judge_seeds.py") + 1:]
    words = words[:next((index for index, word in enumerate(words) if word in SHELL_OPERATORS), len(words))]
    assert words[words.index("--committed") + 1] == "3"
    assert words[words.index("--clocks") + 1] == "doc/clocks.rst"
    given = {os.path.normpath(word) for word in words if not word.startswith("-")} - {"3", "doc/clocks.rst"}
    assert given == folders, result.stdout

    for folder in sorted(folders):
        runs = [line for line in output.splitlines() if "nextpnr-ecp5" in line and "%s/%s" % (folder, REPORT) in line]
        assert len(runs) == 1, result.stdout
        assert re.search(r"(-l|--log)[ =]%s/%s\b" % (re.escape(folder), re.escape(LOG)), runs[0]), runs[0]
        assert "%s/%s" % (folder, STATUS) in output, result.stdout
