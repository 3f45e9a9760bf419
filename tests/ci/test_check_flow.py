# ============================================================================
# test_check_flow.py  Flow check on release rules read from make
# ============================================================================

import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

import pytest

REPOSITORY = Path(__file__).resolve().parents[2]
CASES = REPOSITORY / "tests" / "cases" / "checks" / "flow"
CHECKER = REPOSITORY / "scripts" / "check_flow.py"

# make is run afresh, because the flags and variables of a calling make
# would reach the rules under test
MAKE_ENVIRONMENT = {name: value for name, value in os.environ.items()
                    if name not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES")}

SEED_RULE = "build/top/seed%/qemt_top.report.json"
SEED_HEAD = "\tnextpnr-ecp5 $(TOP_DEVICE) --json $< --lpf $(TOP_LPF) $(PNR_PLACE) --seed $* \\\n"
SEED_TAIL = "\t    --report $@ -l $(@D)/qemt_top.pnr.log\n"
PNR_HEAD = "\tnextpnr-ecp5 $(TOP_DEVICE) --json $< --lpf $(TOP_LPF) $(PNR_PLACE) --seed 1 \\\n"


def database(tmp_path, edits=()):
    """make -pn of clean.mk after each (old, new) edit, as check-flow reads its own rules."""
    text = (CASES / "clean.mk").read_text()
    for old, new in edits:
        assert text.count(old) == 1, old
        text = text.replace(old, new)
    rules = tmp_path / "rules.mk"
    rules.write_text(text)
    (tmp_path / "build" / "top").mkdir(parents=True)
    (tmp_path / "build" / "top" / "qemt_top.json").write_text("{}\n")
    result = subprocess.run(["make", "--no-print-directory", "-pn", "-B", "-f", str(rules), "pnr-top"],
                            cwd=tmp_path, capture_output=True, text=True, env=MAKE_ENVIRONMENT)
    assert result.returncode == 0, result.stderr
    path = tmp_path / "database.txt"
    path.write_text(result.stdout)
    return path


def check(path, *targets):
    command = [sys.executable, str(CHECKER), "--database", str(path)]
    for target in targets:
        command += ["--target", target]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


# ============================================================================
# Clean rules
# ============================================================================

def test_clean_rules_pass(tmp_path):
    code, output = check(database(tmp_path), "pnr-top", SEED_RULE)
    assert code == 0, output


def test_silent_prefix_alone_passes(tmp_path):
    code, output = check(database(tmp_path, [(SEED_HEAD, "\t@" + SEED_HEAD[1:])]), "pnr-top", SEED_RULE)
    assert code == 0, output


# ============================================================================
# Discarded status and forbidden options
# ============================================================================

SEED_CASES = [
    ("ignored", [(SEED_HEAD, "\t-" + SEED_HEAD[1:])], None),
    ("silent and ignored", [(SEED_HEAD, "\t@-" + SEED_HEAD[1:])], None),
    ("ignored from an earlier command", [(SEED_HEAD, "\t-mkdir -p $(@D) && \\\n\t    " + SEED_HEAD[1:])], None),
    ("or true", [(SEED_TAIL, SEED_TAIL[:-1] + " || true\n")], None),
    ("or colon", [(SEED_TAIL, SEED_TAIL[:-1] + " || :\n")], None),
    ("then true", [(SEED_TAIL, SEED_TAIL[:-1] + "; true\n")], None),
    ("allow fail", [(SEED_TAIL, SEED_TAIL[:-1] + " --timing-allow-fail\n")], "--timing-allow-fail"),
    ("allow unconstrained", [(SEED_TAIL, SEED_TAIL[:-1] + " --lpf-allow-unconstrained\n")],
     "--lpf-allow-unconstrained"),
    ("ignore loops", [(SEED_TAIL, SEED_TAIL[:-1] + " --ignore-loops\n")], "--ignore-loops"),
    ("allow fail in a variable", [(SEED_TAIL, SEED_TAIL[:-1] + " $(SEED_OPTIONS)\n"),
                                  ("TOP_SEEDS  := 1 2 3 4\n",
                                   "TOP_SEEDS  := 1 2 3 4\nSEED_OPTIONS = --timing-allow-fail\n")],
     "--timing-allow-fail"),
]


@pytest.mark.parametrize("name, edits, option", SEED_CASES, ids=[case[0] for case in SEED_CASES])
def test_seed_rule_fails(tmp_path, name, edits, option):
    code, output = check(database(tmp_path, edits), "pnr-top", SEED_RULE)
    assert code == 1, output
    assert SEED_RULE in output
    if option:
        assert option in output


def test_ignored_pnr_top_fails(tmp_path):
    code, output = check(database(tmp_path, [(PNR_HEAD, "\t-" + PNR_HEAD[1:])]), "pnr-top", SEED_RULE)
    assert code == 1, output
    assert re.search(r"\bpnr-top\b", output)


# ============================================================================
# Targets that cannot be judged
# ============================================================================

def test_unknown_target_fails(tmp_path):
    code, output = check(database(tmp_path), "pnr-top", "build/top/run%/qemt_top.report.json")
    assert code == 1, output
    assert "build/top/run%/qemt_top.report.json" in output


def test_target_without_nextpnr_fails(tmp_path):
    code, output = check(database(tmp_path), "full-top")
    assert code == 1, output
    assert "full-top" in output


def test_missing_database_fails(tmp_path):
    code, output = check(tmp_path / "absent.txt", "pnr-top")
    assert code == 1, output


# ============================================================================
# check-flow in CI
# ============================================================================

def test_check_flow_names_both_release_rules(tmp_path):
    build = tmp_path / "build"
    (build / "ci").mkdir(parents=True)
    result = subprocess.run(["make", "--no-print-directory", "-n", "check-flow", "BUILD=%s" % build],
                            cwd=REPOSITORY, capture_output=True, text=True,
                            env=MAKE_ENVIRONMENT)
    assert result.returncode == 0, result.stdout + result.stderr
    targets = set()
    for line in result.stdout.replace("\\\n", " ").splitlines():
        words = shlex.split(line)
        if not any(Path(word).name == "check_flow.py" for word in words):
            continue
        for index, word in enumerate(words):
            if word == "--target" and index + 1 < len(words):
                targets.add(words[index + 1])
            elif word.startswith("--target="):
                targets.add(word.partition("=")[2])
    assert "pnr-top" in targets, result.stdout
    assert "%s/top/seed%%/qemt_top.report.json" % build in targets, result.stdout
