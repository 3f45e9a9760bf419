# ============================================================================
# harness.py  Plays host link cases through host_port in Icarus
# ============================================================================

import os
import shutil
import subprocess
from dataclasses import dataclass, field

from qemt_link import frames as f
from qemt_link import rgmii

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
HERE = os.path.dirname(os.path.abspath(__file__))
CASES = os.path.join(ROOT, "tests", "cases", "host_link")

RTL = ["rtl/common/sync_bits.sv", "rtl/common/reset_sync.sv", "rtl/common/pair_reset.sv",
       "rtl/common/cdc_fifo.sv"]


class HarnessError(RuntimeError):
    pass


@dataclass
class CaseFile:
    name: str
    device_mac: bytes = b""
    device_ip: bytes = b""
    memory: list = field(default_factory=list)
    faults: list = field(default_factory=list)
    steps: list = field(default_factory=list)
    replies: list = field(default_factory=list)
    bus: list = field(default_factory=list)


def read_case(path):
    case = CaseFile(os.path.splitext(os.path.basename(path))[0])
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if keyword == "device":
                case.device_mac, case.device_ip = bytes.fromhex(words[1]), bytes.fromhex(words[2])
            elif keyword == "memory":
                case.memory.append((int(words[1], 16), int(words[2], 16)))
            elif keyword == "fault":
                case.faults.append(int(words[1], 16))
            elif keyword == "send":
                error = int(words[3]) if len(words) > 3 and words[2] == "rx_error" else None
                case.steps.append(("send", bytes.fromhex(words[1]), error))
            elif keyword == "idle":
                case.steps.append(("idle", int(words[1]), None))
            elif keyword in ("expect", "may"):
                case.replies.append((keyword == "may", bytes.fromhex(words[1])))
            elif keyword in ("write", "read"):
                case.bus.append((keyword, int(words[1], 16), int(words[2], 16)))
            else:
                raise HarnessError(f"{path}:{number}: unknown line {keyword!r}")
    return case


def stimulus(case, gap=12):
    cycles = []
    for kind, value, error in case.steps:
        if kind == "idle":
            cycles.extend((0, 0, 0, 0) for _ in range(value))
        else:
            cycles.extend(rgmii.to_cycles(value, append_fcs=False, gap=gap, error_at=error))
    return cycles


def build(work):
    """Compile the testbench once into work and return the vvp file."""
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise HarnessError(f"{tool} is not installed")
    os.makedirs(work, exist_ok=True)
    sources = [os.path.join(ROOT, path) for path in RTL]
    sources += sorted(os.path.join(ROOT, "rtl", "host", name)
                      for name in os.listdir(os.path.join(ROOT, "rtl", "host"))
                      if name.endswith(".sv"))
    sources += [os.path.join(ROOT, "tb", "ecp5_sim.sv"), os.path.join(HERE, "tb_host_port.sv")]
    output = os.path.join(work, "tb_host_port.vvp")
    result = subprocess.run(["iverilog", "-g2012", "-o", output, "-s", "tb_host_port"] + sources,
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise HarnessError(result.stdout + result.stderr)
    return output


def run(vvp, case, work, rx_half=4001, reset_at=None, seed=1):
    os.makedirs(work, exist_ok=True)
    cycles = stimulus(case)
    stimulus_path = os.path.join(work, case.name + ".stim")
    with open(stimulus_path, "w") as handle:
        for rise, fall, ctl_rise, ctl_fall in cycles:
            handle.write(f"{(ctl_fall << 9) | (ctl_rise << 8) | (fall << 4) | rise:03x}\n")
    bus_path = os.path.join(work, case.name + ".bus")
    with open(bus_path, "w") as handle:
        for address, value in case.memory:
            handle.write(f"0 {address:06x} {value:08x}\n")
        for address in case.faults:
            handle.write(f"1 {address:06x} 0\n")
    log_path = os.path.join(work, case.name + ".log")
    arguments = ["vvp", "-n", vvp, f"+stimulus={stimulus_path}", f"+length={len(cycles)}",
                 f"+bus={bus_path}", f"+log={log_path}", f"+rx_half={rx_half}",
                 f"+mac={case.device_mac.hex()}", f"+ip={case.device_ip.hex()}",
                 f"+ntb_random_seed={seed}"]
    if reset_at is not None:
        arguments.append(f"+reset_at={reset_at}")
    result = subprocess.run(arguments, capture_output=True, text=True, timeout=600)
    if result.returncode != 0 or not os.path.exists(log_path):
        raise HarnessError(result.stdout + result.stderr)
    return read_log(log_path)


@dataclass
class Outcome:
    frames: list
    bus: list
    errors: int
    finished: bool


def read_log(path):
    samples = []
    bus = []
    finished = False
    errors = 0
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[0] == "tx":
                errors += int(words[1])
                samples.append((1, int(words[2], 16)))
            elif words[0] == "gap":
                samples.append((0, 0))
            elif words[0] in ("write", "read"):
                bus.append((words[0], int(words[1], 16), int(words[2], 16)))
            elif words[0] == "end":
                finished = True
    return Outcome(rgmii.from_bytes(samples), bus, errors, finished)


def compare(case, outcome):
    """Return a list of differences between the case and what the RTL did."""
    problems = []
    if not outcome.finished:
        problems.append("simulation did not finish")
    if outcome.errors:
        problems.append(f"TX_ER asserted on {outcome.errors} bytes")
    for frame in outcome.frames:
        if not f.check_fcs(frame):
            problems.append(f"bad FCS on sent frame {frame.hex()}")
    position = 0
    for index, frame in enumerate(outcome.frames):
        while position < len(case.replies) and case.replies[position][0] \
                and case.replies[position][1] != frame:
            position += 1
        if position >= len(case.replies) or case.replies[position][1] != frame:
            problems.append(f"unexpected frame {index}: {frame.hex()}")
            break
        position += 1
    missing = [reply for optional, reply in case.replies[position:] if not optional]
    for reply in missing:
        problems.append(f"missing frame {reply.hex()}")
    if outcome.bus != case.bus:
        problems.append(f"bus accesses {outcome.bus} differ from {case.bus}")
    return problems
