#!/usr/bin/env python3
# ============================================================================
# run_tb_host.py  Runs the host port testbench and its planted faults
# ============================================================================

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import zlib
from pathlib import Path

# ----------------------------------------------------------------------------
# Test list
# ----------------------------------------------------------------------------

SCENARIOS = [
    "self_test", "arp", "read_write", "block_write", "sequence", "lost_response",
    "bad_frames", "accept_corners", "back_to_back", "bus_stall", "reset_release",
    "reset_exec", "reset_tx", "overflow", "slot_drop",
]

# Seed and rgmii_rxc offset of each run. Both signs of drift are covered.
SCENARIO_RUNS = [(11, 150.0), (12, -150.0), (13, 37.0)]
CASE_RUNS     = [(21, 125.0), (22, -125.0)]

# Long scenarios run once
LONG_SCENARIOS = [("sequence_wrap", 31, 80.0)]

# Case files that must be present
CASE_NAMES = [
    "stale_duplicate", "lost_response_replay", "duplicate_during_execution",
    "bad_fcs_block_write", "truncated_request", "replay_racing_new", "replay_after_reset",
    "wrong_sequence", "arp_reply", "sync_read_write", "block_write", "dropped_frames",
    "bus_error",
]

CHECKS = [
    "tx_frame", "tx_fcs", "tx_preamble", "tx_gap", "tx_er", "tx_timing", "bus_access",
    "bus_protocol", "bus_timing", "memory", "reset_quiet", "reset_whole", "phy_reset",
    "mdio_idle", "frame_account", "case_reference", "timeout", "self_test",
]

RUN_TIMEOUT = 120


# ----------------------------------------------------------------------------
# One run of the binary
# ----------------------------------------------------------------------------

class Run:
    def __init__(self, name, args):
        self.name = name
        self.args = args
        self.code = None
        self.text = ""
        self.result = None
        self.evaluated = {}
        self.failed = {}
        self.unreached = False

    def execute(self, binary, log_dir):
        try:
            done = subprocess.run([binary] + self.args, capture_output=True, text=True,
                                  timeout=RUN_TIMEOUT)
            self.code = done.returncode
            self.text = done.stdout + done.stderr
        except subprocess.TimeoutExpired as timeout:
            self.code = -1
            self.text = (timeout.stdout or b"").decode(errors="replace") + "\nwall-clock time-out\n"
        except OSError as error:
            self.code = -2
            self.text = f"cannot run {binary}: {error}\n"
        for line in self.text.splitlines():
            m = re.match(r"check (\S+)\s+(\d+) evaluated\s+(\d+) failed", line)
            if m:
                self.evaluated[m[1]] = int(m[2])
                self.failed[m[1]] = int(m[3])
            m = re.match(r"result (PASS|FAIL)", line)
            if m:
                self.result = m[1]
            if line.startswith("plant ") and line.endswith("not reached"):
                self.unreached = True
        safe = re.sub(r"[^A-Za-z0-9_.+-]", "_", self.name)
        (log_dir / f"{safe}.log").write_text(self.text)
        return self

    # A run passes only when it finished, said so, and checked something.
    def passed(self):
        if self.code != 0 or self.result != "PASS":
            return False
        return sum(self.evaluated.values()) > 0

    def failures(self):
        return [line.strip() for line in self.text.splitlines() if line.strip().startswith("FAIL")]


def run_all(runs, binary, log_dir, jobs):
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        return list(pool.map(lambda r: r.execute(binary, log_dir), runs))


# ----------------------------------------------------------------------------
# Frame cross-check with an independent CRC and checksum
# ----------------------------------------------------------------------------

def ones_complement(data):
    if len(data) % 2:
        data = data + b"\0"
    total = sum(int.from_bytes(data[i:i + 2], "big") for i in range(0, len(data), 2))
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return total


def frame_problems(kind, frame):
    problems = []
    if zlib.crc32(frame[:-4]).to_bytes(4, "little") != frame[-4:]:
        problems.append("FCS")
    ethertype = int.from_bytes(frame[12:14], "big")
    if kind.startswith("arp"):
        if ethertype != 0x0806 or len(frame) != 64:
            problems.append("ARP framing")
        return problems
    if ethertype != 0x0800 or frame[14] != 0x45:
        problems.append("IPv4 framing")
    if ones_complement(frame[14:34]) != 0xFFFF:
        problems.append("IPv4 checksum")
    total = int.from_bytes(frame[16:18], "big")
    udp_length = int.from_bytes(frame[38:40], "big")
    if udp_length != total - 20 or 14 + total > len(frame) - 4:
        problems.append("lengths")
    if int.from_bytes(frame[36:38], "big") != 20805 and kind != "response" and kind != "nak":
        problems.append("UDP port")
    if int.from_bytes(frame[40:42], "big"):
        pseudo = frame[26:34] + bytes([0, 17]) + udp_length.to_bytes(2, "big")
        if ones_complement(pseudo + frame[34:34 + udp_length]) != 0xFFFF:
            problems.append("UDP checksum")
    if frame[42:44] != b"\x51\x45":
        problems.append("magic")
    if kind in ("response", "nak") and (len(frame) != 66 or total != 48 or frame[20:22] != b"\x40\x00"
                                        or frame[22] != 64):
        problems.append("device header")
    return problems


def encoder_check(binary, planted):
    try:
        text = subprocess.run([binary, "--dump"], capture_output=True, text=True,
                              timeout=RUN_TIMEOUT).stdout
    except (OSError, subprocess.TimeoutExpired) as error:
        return [f"cannot dump frames: {error}"]
    frames = []
    for line in text.splitlines():
        words = line.split()
        if len(words) == 2:
            frames.append((words[0], bytes.fromhex(words[1])))
    if len(frames) < 8:
        return [f"only {len(frames)} frames dumped"]
    if planted:
        kind, frame = frames[0]
        frames[0] = (kind, frame[:20] + bytes([frame[20] ^ 1]) + frame[21:])
    problems = []
    for kind, frame in frames:
        problems += [f"{kind}: {p}" for p in frame_problems(kind, frame)]
    return problems


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--binary", required=True)
    parser.add_argument("--cases", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=os.cpu_count() or 4)
    args = parser.parse_args()

    out = Path(args.out)
    log_dir = out / "logs"
    log_dir.mkdir(parents=True, exist_ok=True)
    outcomes = []

    binary = os.path.abspath(args.binary)
    if not os.access(binary, os.X_OK):
        print(f"FAIL testbench binary {binary} is missing")
        print("0 passed, 1 failed")
        return 1

    # Normal runs
    runs = []
    for scenario in SCENARIOS:
        for seed, ppm in SCENARIO_RUNS:
            runs.append(Run(f"{scenario} seed {seed} {ppm:+.0f} ppm",
                            ["--test", scenario, "--seed", str(seed), "--ppm", str(ppm)]))
    for scenario, seed, ppm in LONG_SCENARIOS:
        runs.append(Run(f"{scenario} seed {seed} {ppm:+.0f} ppm",
                        ["--test", scenario, "--seed", str(seed), "--ppm", str(ppm)]))
    case_dir = Path(args.cases)
    for name in CASE_NAMES:
        path = case_dir / f"{name}.case"
        if not path.is_file():
            outcomes.append((False, f"case {name}", [f"{path} is missing"]))
            continue
        for seed, ppm in CASE_RUNS:
            runs.append(Run(f"case {name} seed {seed} {ppm:+.0f} ppm",
                            ["--case", str(path), "--seed", str(seed), "--ppm", str(ppm)]))
    for path in sorted(case_dir.glob("*.case")):
        if path.stem not in CASE_NAMES:
            outcomes.append((False, f"case {path.stem}", ["case file not listed in the document"]))
    runs = run_all(runs, binary, log_dir, args.jobs)
    for run in runs:
        outcomes.append((run.passed(), run.name, run.failures()))

    # Planted faults. Each check is planted in a run that evaluated it, and
    # the planted run must report more failures of that check than before.
    plants = []
    baseline = {}
    for check in CHECKS:
        chosen = None
        for run in runs:
            if run.evaluated.get(check, 0) and run.code is not None and run.code >= 0:
                if chosen is None or (run.failed.get(check, 0) == 0 and chosen.failed.get(check, 0)):
                    chosen = run
        if chosen is None:
            outcomes.append((False, f"plant {check}", ["no run evaluates this check"]))
            continue
        baseline[check] = chosen.failed.get(check, 0)
        plants.append(Run(f"plant {check} in {chosen.name}", chosen.args + ["--plant", check]))
    plants = run_all(plants, binary, log_dir, args.jobs)
    for run in plants:
        check = run.args[-1]
        caught = (run.code == 1 and not run.unreached
                  and run.failed.get(check, 0) > baseline[check])
        detail = [] if caught else [f"planted fault not caught (exit {run.code}, "
                                    f"{run.failed.get(check, 0)} failures)"]
        outcomes.append((caught, run.name, detail))

    # Encoder cross-check, and the same check on a damaged frame
    problems = encoder_check(binary, planted=False)
    outcomes.append((not problems, "frame encoder against zlib and Python checksums", problems))
    problems = encoder_check(binary, planted=True)
    outcomes.append((bool(problems), "plant frame encoder check",
                     [] if problems else ["a damaged frame passed the cross-check"]))

    # Report
    passed = sum(1 for ok, _, _ in outcomes if ok)
    failed = len(outcomes) - passed
    lines = []
    for ok, name, detail in outcomes:
        lines.append(f"{'PASS' if ok else 'FAIL'} {name}")
        if not ok:
            lines += [f"    {d}" for d in detail[:8]]
    lines.append(f"{passed} passed, {failed} failed")
    (out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
