# ============================================================================
# test_faults.py  Fault operators, table rules and runs on a small tree
# ============================================================================

import os
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

REPOSITORY = Path(__file__).resolve().parents[2]
TREE = REPOSITORY / "tests" / "cases" / "checks" / "faults"
TOOL = REPOSITORY / "scripts" / "faults.py"

sys.path.insert(0, str(REPOSITORY / "scripts"))
import faults  # noqa: E402

COUNTER = "rtl/step_counter.sv"
PINS = "constraints/pins.lpf"


# ============================================================================
# Operators
# ============================================================================

OPERATOR_CASES = [
    ("rel-flip", "if (count < 8'd89) count <= count + 1;", ["if (count >= 8'd89) count <= count + 1;"]),
    ("rel-flip", "assign ready = level >= LIMIT;", ["assign ready = level < LIMIT;"]),
    ("rel-flip", "q <= d;", []),
    ("rel-flip", "x <= \"a < b\"; // c < d", []),
    ("rel-flip", "logic [31:0] v_bcast [12];", []),
    ("eq-swap", "if (cycle == 7'd80) sample_req <= 1'b1;", ["if (cycle != 7'd80) sample_req <= 1'b1;"]),
    ("const-inc", "localparam int STEP_CYCLES = 90;", ["localparam int STEP_CYCLES = 91;"]),
    ("const-inc", "cycle <= 7'd127;", []),
    ("const-inc", "x = 32'hFFFF_FFFE;", ["x = 32'hFFFFFFFF;"]),
    ("const-dec", "if (cycle == 7'd89) cycle <= 7'd0;", ["if (cycle == 7'd88) cycle <= 7'd0;"]),
    ("const-dec", "#5 clk = ~clk;", []),
    ("index-inc", "assign b = data[31] ^ x[i] ^ y[4 +: 2] ^ w[7:0];",
     ["assign b = data[32] ^ x[i] ^ y[4 +: 2] ^ w[7:0];", "assign b = data[31] ^ x[i + 1] ^ y[4 +: 2] ^ w[7:0];",
      "assign b = data[31] ^ x[i] ^ y[5 +: 2] ^ w[7:0];", "assign b = data[31] ^ x[i] ^ y[4 +: 2] ^ w[8:1];"]),
    ("index-inc", "logic [7:0] table [4];", []),
    ("and-or", "assign go = run && !busy | (a & b);",
     ["assign go = run || !busy | (a & b);", "assign go = run && !busy & (a & b);",
      "assign go = run && !busy | (a | b);"]),
    ("add-sub", "next = count + 1 - offset;", ["next = count - 1 - offset;", "next = count + 1 + offset;"]),
    ("add-sub", "x = -y;", []),
    ("cond-invert", "end else if (sb_req && sb_we) begin", ["end else if (!(sb_req && sb_we)) begin"]),
    ("cond-invert", "assign out = sel ? a : b;", ["assign out = !(sel) ? a : b;"]),
    ("stuck-zero", "sb_ack <= sb_req & hit;  // one cycle", ["sb_ack <= '0;  // one cycle"]),
    ("stuck-zero", "count <= '0;", []),
    ("stuck-zero", "logic [3:0] x = 4;", []),
    ("lpf-frequency-half", "FREQUENCY PORT \"clk_osc\" 25 MHZ;", ["FREQUENCY PORT \"clk_osc\" 12.5 MHZ;"]),
    ("lpf-io-type-swap", "IOBUF PORT \"led[0]\" IO_TYPE=LVCMOS33 DRIVE=8;",
     ["IOBUF PORT \"led[0]\" IO_TYPE=LVCMOS25 DRIVE=8;"]),
    ("lpf-locate-drop", "LOCATE COMP \"led[0]\" SITE \"A2\";", [""]),
    ("flow-allow-fail", "nextpnr-ecp5 --85k --speed 8 \\", ["nextpnr-ecp5 --timing-allow-fail --85k --speed 8 \\"]),
    ("flow-allow-unconstrained", "--lpf constraints/qemt.lpf --textcfg $@",
     ["--lpf-allow-unconstrained --lpf constraints/qemt.lpf --textcfg $@"]),
    ("flow-allow-unconstrained", "yosys -p \"synth_ecp5\"", []),
    ("flow-speed-grade", "PNR_FLAGS := --85k --package CABGA554 --speed 8", ["PNR_FLAGS := --85k --package CABGA554 --speed 6"]),
    ("flow-drop-lpf", "--json $< --lpf constraints/qemt.lpf --report r.json", ["--json $< --report r.json"]),
]


@pytest.mark.parametrize("operator, line, expected", OPERATOR_CASES)
def test_operator(operator, line, expected):
    assert faults.mutants(operator, line) == expected


def test_operator_list_matches_the_tool():
    listed = faults.load_operator_list(REPOSITORY)
    assert set(listed) == set(faults.OPERATORS)


# ============================================================================
# Small tree
# ============================================================================

@pytest.fixture
def tree(tmp_path):
    root = tmp_path / "repo"
    shutil.copytree(TREE, root)
    (root / "tests" / "faults").mkdir(parents=True)
    shutil.copy(REPOSITORY / "tests" / "faults" / "operators.tsv", root / "tests" / "faults")
    header = []
    for line in (REPOSITORY / "tests" / "faults" / "table.tsv").read_text().splitlines():
        header.append(line)
        if line.startswith("id\t"):
            break
    (root / "tests" / "faults" / "table.tsv").write_text("\n".join(header) + "\n")
    subprocess.run(["git", "init", "-q", str(root)], check=True)
    subprocess.run(["git", "-C", str(root), "add", "-A"], check=True)
    return root


def tool(root, *arguments):
    environment = dict(os.environ, QEMT_SCRIPTS=str(REPOSITORY / "scripts"))
    for name in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "BUILD"):
        environment.pop(name, None)
    return subprocess.run([sys.executable, str(TOOL), "--root", str(root), "--build-dir", "build", *arguments],
                          capture_output=True, text=True, env=environment)


def add_row(root, identifier, relative, operator, build, check, anchor, site=0, status="live"):
    mutant = faults.mutants(operator, anchor)[site]
    fields = [identifier, relative, operator, build, check, status, anchor, mutant]
    with (root / faults.TABLE).open("a") as handle:
        handle.write("\t".join(fields) + "\n")


def standard_rows(root):
    add_row(root, "F001", COUNTER, "eq-swap", "lint", "test", "if (cycle == LAST_CYCLE) begin")
    add_row(root, "F002", COUNTER, "stuck-zero", "lint", "test", "cycle <= cycle + 7'd1;")
    add_row(root, "F003", PINS, "lpf-frequency-half", "-", "check-constraints", 'FREQUENCY PORT "clk_osc" 25 MHZ;')
    add_row(root, "F004", "Makefile", "flow-allow-fail", "-", "check-flow",
            "nextpnr-ecp5 --85k --package CABGA554 --speed 8 \\")


def outcome(result, identifier):
    for line in result.stdout.splitlines():
        if line.startswith(identifier + " "):
            return line.split()[5]
    raise AssertionError("no row %s in\n%s" % (identifier, result.stdout))


def test_every_planted_fault_is_caught(tree):
    standard_rows(tree)
    result = tool(tree, "run")
    assert result.returncode == 0, result.stdout + result.stderr
    for identifier in ("F001", "F002", "F003", "F004"):
        assert outcome(result, identifier) == "caught"
    assert "faults: 4 caught of 4 live rows" in result.stdout


def test_missed_fault_fails_the_run(tree):
    standard_rows(tree)
    add_row(tree, "F005", COUNTER, "const-inc", "lint", "noop", "localparam logic [6:0] SAMPLE_CYCLE = 7'd80;")
    result = tool(tree, "run")
    assert result.returncode == 1
    assert outcome(result, "F005") == "missed"
    assert "FAIL: 1 rows missed" in result.stdout


def test_fault_that_does_not_build_fails_the_run(tree):
    standard_rows(tree)
    add_row(tree, "F005", COUNTER, "index-inc", "lint", "test", "assign upper_half = cycle[6];")
    result = tool(tree, "run")
    assert result.returncode == 1
    assert outcome(result, "F005") == "no-build"


def test_baseline_that_fails_voids_the_catches(tree):
    standard_rows(tree)
    add_row(tree, "F005", PINS, "lpf-locate-drop", "-", "broken", 'LOCATE COMP "run_in" SITE "AA22";')
    result = tool(tree, "run")
    assert result.returncode == 1
    assert outcome(result, "F005") == "caught"
    assert "unmutated copy does not pass - then broken" in result.stdout


def test_check_that_hangs_fails_the_run(tree):
    standard_rows(tree)
    add_row(tree, "F005", PINS, "lpf-locate-drop", "-", "hang", 'LOCATE COMP "run_in" SITE "AA22";')
    result = tool(tree, "--timeout", "3", "run")
    assert result.returncode == 1
    assert outcome(result, "F005") == "timeout"
    assert "FAIL: 1 rows timeout" in result.stdout


def test_too_few_rows_fail(tree):
    add_row(tree, "F001", COUNTER, "eq-swap", "lint", "test", "if (cycle == LAST_CYCLE) begin")
    add_row(tree, "F002", COUNTER, "stuck-zero", "lint", "test", "cycle <= cycle + 7'd1;")
    add_row(tree, "F003", COUNTER, "and-or", "lint", "test", "assign step_start = active && cycle == 7'd0;")
    result = tool(tree, "run")
    assert result.returncode == 1
    assert "no live row plants a fault in constraints or flow settings" in result.stdout

    (tree / faults.TABLE).write_text("\n".join((tree / faults.TABLE).read_text().splitlines()[:-1]) + "\n")
    add_row(tree, "F004", PINS, "lpf-frequency-half", "-", "check-constraints", 'FREQUENCY PORT "clk_osc" 25 MHZ;')
    result = tool(tree, "run")
    assert result.returncode == 0, result.stdout


def test_empty_table_fails(tree):
    result = tool(tree, "run")
    assert result.returncode == 1
    assert "0 live rows, at least 3 are required" in result.stdout


def test_moved_line_is_followed(tree):
    standard_rows(tree)
    source = tree / COUNTER
    text = source.read_text()
    text = text.replace("    logic active;\n", "    // step state\n\n    logic active;\n\n")
    text = text.replace("            if (cycle == LAST_CYCLE) begin", "                if (cycle == LAST_CYCLE) begin")
    source.write_text(text)
    result = tool(tree, "apply", "F001")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "caught" in result.stdout


def test_rewritten_line_must_be_retargeted(tree):
    standard_rows(tree)
    source = tree / COUNTER
    source.write_text(source.read_text().replace("if (cycle == LAST_CYCLE) begin", "if (LAST_CYCLE == cycle) begin"))
    result = tool(tree, "run")
    assert result.returncode == 1
    assert outcome(result, "F001") == "anchor-lost"
    assert "anchor found 0 times" in result.stdout

    result = tool(tree, "retarget", "F001", "--anchor", "if (LAST_CYCLE == cycle) begin")
    assert result.returncode == 0, result.stderr
    table = (tree / faults.TABLE).read_text()
    assert "F001\trtl/step_counter.sv\teq-swap\tlint\ttest\tlive\tif (LAST_CYCLE == cycle) begin\t" \
           "if (LAST_CYCLE != cycle) begin" in table
    assert "# F001 followed its line from rtl/step_counter.sv: if (cycle == LAST_CYCLE) begin" in table
    assert tool(tree, "run").returncode == 0


def test_retarget_refused_while_line_is_unchanged(tree):
    standard_rows(tree)
    result = tool(tree, "retarget", "F001", "--anchor", "assign step_start = active && cycle == 7'd0;")
    assert result.returncode == 1
    assert "still in rtl/step_counter.sv unchanged" in result.stderr


def test_ambiguous_anchor_fails(tree):
    standard_rows(tree)
    source = tree / COUNTER
    source.write_text(source.read_text().replace("    logic active;\n",
                                                 "    logic active;\n    // cycle <= cycle + 7'd1;\n"))
    result = tool(tree, "lint")
    assert result.returncode == 0
    source.write_text(source.read_text().replace("    // cycle <= cycle + 7'd1;\n", "        cycle <= cycle + 7'd1;\n"))
    result = tool(tree, "lint")
    assert result.returncode == 1
    assert "anchor found 2 times" in result.stdout


def test_mutant_must_come_from_its_operator(tree):
    standard_rows(tree)
    with (tree / faults.TABLE).open("a") as handle:
        handle.write("F005\t%s\teq-swap\tlint\ttest\tlive\tif (cycle == LAST_CYCLE) begin\tif (1) begin\n" % COUNTER)
    result = tool(tree, "lint")
    assert result.returncode == 1
    assert "mutant is not a result of eq-swap" in result.stdout


def test_rtl_row_without_build_target_is_refused(tree):
    with (tree / faults.TABLE).open("a") as handle:
        handle.write("F001\t%s\teq-swap\t-\ttest\tlive\tif (cycle == LAST_CYCLE) begin\t"
                     "if (cycle != LAST_CYCLE) begin\n" % COUNTER)
    result = tool(tree, "lint")
    assert result.returncode == 1
    assert "an RTL fault needs a build target" in result.stderr


def test_equivalent_row_stays_listed_and_is_not_run(tree):
    standard_rows(tree)
    add_row(tree, "F005", COUNTER, "const-inc", "lint", "test", "localparam logic [6:0] SAMPLE_CYCLE = 7'd80;")
    assert tool(tree, "equivalent", "F005", "--reason", "shown with a stand-in reason").returncode == 0
    result = tool(tree, "run")
    assert result.returncode == 0, result.stdout
    assert "F005   equivalent" in result.stdout
    assert "not run" in result.stdout
    assert "# F005 equivalent: shown with a stand-in reason" in (tree / faults.TABLE).read_text()


def test_remove_needs_proof(tree):
    standard_rows(tree)
    result = tool(tree, "remove", "F001", "--reason", "deleted")
    assert result.returncode == 1
    assert "still in" in result.stderr
    result = tool(tree, "remove", "F002", "--reason", "no-build")
    assert result.returncode == 1
    assert "builds" in result.stderr

    add_row(tree, "F005", COUNTER, "index-inc", "lint", "test", "assign upper_half = cycle[6];")
    result = tool(tree, "remove", "F005", "--reason", "no-build")
    assert result.returncode == 0, result.stderr
    table = (tree / faults.TABLE).read_text()
    assert "# F005 removed (no-build)" in table
    assert "\nF005\t" not in table


def test_draw_is_reproducible_and_only_appends(tree, tmp_path):
    twin = tmp_path / "twin"
    shutil.copytree(tree, twin)
    standard_rows(tree)
    standard_rows(twin)
    before = (tree / faults.TABLE).read_text()

    arguments = ("draw", "--seed", "7", "--count", "3", "--build", "lint", "--check", "test", COUNTER)
    first = tool(tree, *arguments)
    second = tool(twin, *arguments)
    assert first.returncode == 0, first.stderr
    after = (tree / faults.TABLE).read_text()
    assert after.startswith(before)
    assert after == (twin / faults.TABLE).read_text()

    rows = faults.read_table(tree)
    drawn = rows[4:]
    assert [row["id"] for row in drawn] == ["F005", "F006", "F007"]
    for row in drawn:
        assert row["mutant"] in faults.mutants(row["operator"], row["anchor"])
        assert (row["file"], row["anchor"]) not in {(old["file"], old["anchor"]) for old in rows[:4]}
    assert "# draw seed=7 count=3 build=lint check=test" in after

    more = tool(tree, "draw", "--seed", "8", "--count", "1", "--check", "check-constraints", PINS)
    assert more.returncode == 0, more.stderr
    assert (tree / faults.TABLE).read_text().startswith(after)
    assert faults.read_table(tree)[-1]["id"] == "F008"


def test_draw_of_rtl_needs_a_build_target(tree):
    result = tool(tree, "draw", "--seed", "1", "--count", "1", "--check", "test", COUNTER)
    assert result.returncode == 1
    assert "RTL faults need --build" in result.stderr


def test_draw_refuses_unlisted_operator(tree):
    result = tool(tree, "draw", "--seed", "1", "--count", "1", "--check", "check-constraints",
                  "--operators", "lpf-delete-everything", PINS)
    assert result.returncode == 1
    assert "not in the operator list" in result.stderr


def test_untracked_files_are_not_copied(tree):
    standard_rows(tree)
    (tree / "rtl" / "scratch.sv").write_text("module scratch; endmodule\n")
    result = tool(tree, "apply", "F003")
    assert result.returncode == 0, result.stdout + result.stderr
    copy = tree / "build" / "faults" / "F003"
    assert (copy / COUNTER).is_file()
    assert not (copy / "rtl" / "scratch.sv").exists()
    assert 'FREQUENCY PORT "clk_osc" 12.5 MHZ;' in (copy / PINS).read_text()
    assert 'FREQUENCY PORT "clk_osc" 25 MHZ;' in (tree / PINS).read_text()
