# ============================================================================
# test_check_constraints.py  Constraint checker on good and bad inputs
# ============================================================================

import subprocess
import sys
from pathlib import Path

import pytest

REPOSITORY = Path(__file__).resolve().parents[2]
CASES = REPOSITORY / "tests" / "cases" / "checks" / "constraints"
CHECKER = REPOSITORY / "scripts" / "check_constraints.py"


def check(lpf, top="mini_top.sv", module="mini_top", clocks="clocks.rst", extra=()):
    command = [sys.executable, str(CHECKER), "--top", str(CASES / top), "--module", module,
               "--lpf", str(CASES / lpf), "--clocks", str(CASES / clocks), *extra]
    return subprocess.run(command, capture_output=True, text=True)


def test_good_constraints_pass():
    result = check("good.lpf", extra=("--expect-ports", "13"))
    assert result.returncode == 0, result.stdout
    assert "check_constraints: pass" in result.stdout
    assert "bank use                     0:6  4:1  7:4  8:2" in result.stdout


BAD_CASES = [
    ("missing_locate.lpf", "gate_in[1]: no LOCATE"),
    ("missing_io_type.lpf", "led[1]: no IOBUF IO_TYPE"),
    ("bank0_lvcmos33.lpf", "rgmii_rxd[2] is LVCMOS33, bank 0 needs LVCMOS25"),
    ("bank7_lvcmos25.lpf", "gate_in[0] is LVCMOS25, bank 7 needs LVCMOS33"),
    ("pin_twice.lpf", "pin B3 is used by gate_in[1] and gate_in[2]"),
    ("port_twice.lpf", "led[1] is located twice"),
    ("frequency_missing.lpf", "clock clk_solver: no FREQUENCY constraint"),
    ("frequency_half.lpf", "clk_osc at 12.5 MHz, the clock table gives 25 MHz"),
    ("frequency_stray.lpf", "FREQUENCY on clk_spare matches no clock of the clock table"),
    ("unknown_pin.lpf", "Z99 is not a user I/O pin of CABGA554"),
    ("stray_port.lpf", "led[2] is not a port of mini_top"),
    ("clock_general_pin.lpf", "clock rgmii_rxc is on A9 (general), not a dedicated clock input"),
    ("misspelt_statement.lpf", "nextpnr ignores the statement LOCTAE"),
    ("missing_semicolon.lpf", "statement without ';' at the end of the file"),
]


@pytest.mark.parametrize("lpf, message", BAD_CASES)
def test_bad_constraints_fail(lpf, message):
    result = check(lpf)
    assert result.returncode == 1
    assert message in result.stdout


def test_port_count_is_checked():
    result = check("good.lpf", extra=("--expect-ports", "235"))
    assert result.returncode == 1
    assert "mini_top has 13 port bits, expected 235" in result.stdout


def test_conditional_ports_follow_the_defines():
    result = check("good.lpf", extra=("--define", "MINI_SIM"))
    assert result.returncode == 1
    assert "sim_clock: no LOCATE" in result.stdout
    assert "port bits                    14" in result.stdout


def test_non_ansi_header_cannot_be_checked():
    result = check("good.lpf", top="non_ansi_top.sv")
    assert result.returncode == 1
    assert "cannot check" in result.stdout
    assert "non-ANSI port list is not supported" in result.stdout


def test_missing_top_cannot_be_checked():
    result = check("good.lpf", top="absent.sv")
    assert result.returncode == 1
    assert "cannot check" in result.stdout


def test_clock_document_without_table_cannot_be_checked():
    result = check("good.lpf", clocks="clocks_without_table.rst")
    assert result.returncode == 1
    assert "no table with the columns Clock and Frequency" in result.stdout


def test_fallback_clock_list_when_document_is_missing():
    result = check("good.lpf", clocks="absent.rst")
    assert result.returncode == 1
    assert "fallback list" in result.stdout
    assert "clock clk_gate: no FREQUENCY constraint" in result.stdout
    assert "clock clk_osc: no FREQUENCY" not in result.stdout


def test_port_list_parser():
    sys.path.insert(0, str(REPOSITORY / "scripts"))
    import check_constraints

    ports = check_constraints.top_ports(CASES / "mini_top.sv", "mini_top")
    assert ports["phy_mdio"] == "inout"
    assert ports["led[1]"] == "output"
    assert sorted(name for name in ports if name.startswith("gate_in")) == ["gate_in[0]", "gate_in[1]", "gate_in[2]"]
    assert "gate_in[3]" not in ports
