# ============================================================================
# test_check_sync_inputs.py  Synchronizer input check on small designs
# ============================================================================

import subprocess
import sys
from pathlib import Path

import pytest

REPOSITORY = Path(__file__).resolve().parents[2]
CASES = REPOSITORY / "tests" / "cases" / "checks" / "sync"
CHECKER = REPOSITORY / "scripts" / "check_sync_inputs.py"
SYNC_BITS = "rtl/common/sync_bits.sv"


def flatten(design, tmp_path, options=""):
    netlist = tmp_path / (design.stem + ".json")
    script = (f"read_slang --top top {options} {design} {REPOSITORY / SYNC_BITS}; "
              f"hierarchy -check -top top; proc; flatten; opt_clean; write_json {netlist}")
    subprocess.run(["yosys", "-q", "-p", script], check=True, cwd=REPOSITORY)
    return netlist


def check(netlist):
    return subprocess.run([sys.executable, str(CHECKER), str(netlist), "--top", "top",
                           "--module-file", SYNC_BITS], capture_output=True, text=True)


def test_flop_source_passes(tmp_path):
    result = check(flatten(CASES / "flop_source.sv", tmp_path))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "ok       sync_bits u_busy_sync in clk_b: flop busy (clk_a)" in result.stdout


def test_decode_source_fails(tmp_path):
    result = check(flatten(CASES / "flop_source.sv", tmp_path, "-G FROM_DECODE=1"))
    assert result.returncode == 1
    assert "LOGIC    sync_bits u_busy_sync in clk_b: $reduce_bool" in result.stdout
    assert "1 not driven by a flop" in result.stdout


def test_chain_of_its_own(tmp_path):
    result = check(flatten(CASES / "decode_chain.sv", tmp_path))
    assert result.returncode == 1
    lines = result.stdout.splitlines()
    assert any(line.startswith("LOGIC    chain     near_meta in clk_b: $reduce_and")
               for line in lines), result.stdout
    assert "ok       chain     pin_meta in clk_b: pin pin" in lines
    assert "ok       sync_bits u_enable_sync in clk_b: pin enable" in lines


def test_no_synchronizer_fails(tmp_path):
    netlist = tmp_path / "empty.json"
    netlist.write_text('{"modules": {"top": {"ports": {}, "cells": {}, "netnames": {}}}}')
    result = check(netlist)
    assert result.returncode != 0
    assert "no instance of rtl/common/sync_bits.sv found" in result.stderr
