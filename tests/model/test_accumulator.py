#!/usr/bin/env python3
# ============================================================================
# test_accumulator.py  qemt_acc against hand cases and the exact reference
# ============================================================================

import os
import random
import subprocess
import sys
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import accumulator_reference as reference

CASES = "tests/cases/model"
LIMIT = 300
RANDOM_TERMS = 200000

results = []


def report(name, problems):
    results.append((name, problems))
    print("%s %s" % ("FAIL" if problems else "PASS", name))
    for problem in problems[:6]:
        print("     " + problem)
    sys.stdout.flush()


def run_tool(tool, path):
    completed = subprocess.run([tool, path], capture_output=True, text=True, timeout=LIMIT)
    return completed.returncode, completed.stdout.splitlines(), completed.stderr


def data_lines(path):
    with open(path) as handle:
        return [line for line in handle.read().splitlines() if line and not line.startswith("#")]


def compare(expected, actual, inputs=None):
    problems = []
    if len(expected) != len(actual):
        problems.append("%d output lines, expected %d" % (len(actual), len(expected)))
    for index, (want, got) in enumerate(zip(expected, actual)):
        if not reference.matches(want, got):
            where = " after input '%s'" % inputs[index] if inputs else ""
            problems.append("line %d%s: got '%s', expected '%s'" % (index + 1, where, got, want))
    return problems


def echoed_inputs(lines):
    """Input lines that produce an output line, in output order."""
    return [line for line in lines if line.split() and not line.startswith("#")
            and line.split()[0] != "frame"]


# ============================================================================
# Hand-written cases
# ============================================================================

def test_hand_cases(tool):
    for case in ("acc_examples", "acc_boundaries"):
        terms = os.path.join(CASES, case + ".terms")
        expected = data_lines(os.path.join(CASES, case + ".expected"))
        with open(terms) as handle:
            inputs = echoed_inputs(handle.read().splitlines())

        status, output, error = run_tool(tool, terms)
        problems = [] if status == 0 else ["exit status %d: %s" % (status, error.strip()[:120])]
        report(case, problems + compare(expected, output, inputs))

        # The reference must agree with the hand values before its own
        # verdicts on random input can be trusted.
        with open(terms) as handle:
            derived = reference.Tool().run(handle.read().splitlines())
        report(case + "_reference", compare(expected, derived, inputs))


# ============================================================================
# Random stream
# ============================================================================

def random_mantissa(generator, bits, shift):
    choice = generator.random()
    if choice < 0.1:
        return 0
    if choice < 0.2:
        return (1 << bits) - 1
    if choice < 0.4 and 0 < shift <= bits:
        # Tie or near tie on the bits that the shift drops
        low = 1 << (shift - 1)
        return (generator.getrandbits(bits) & ~((1 << shift) - 1) | low) ^ generator.choice((0, 0, 1))
    return generator.getrandbits(bits)


def random_operand(generator, frame, coefficient_exponent):
    choice = generator.random()
    sign = generator.getrandbits(1) << 31
    if choice < 0.03:
        return sign
    if choice < 0.05:
        return sign | generator.getrandbits(23)
    if choice < 0.85:
        shift = generator.randint(-2, 40)
    else:
        shift = generator.randint(-300, 700)
    exponent = min(max(frame - coefficient_exponent - shift, 1), 254)
    return sign | exponent << 23 | random_mantissa(generator, 23, shift - 12)


def random_coefficient(generator):
    choice = generator.random()
    sign = generator.getrandbits(1) << 35
    if choice < 0.02:
        return sign
    exponent = generator.randint(107, 147) if choice < 0.9 else generator.randint(1, 254)
    return sign | exponent << 27 | random_mantissa(generator, 27, generator.randint(0, 27))


def random_frame(generator):
    choice = generator.random()
    if choice < 0.75:
        return generator.randint(200, 330)
    if choice < 0.9:
        return generator.randint(0, 1023)
    return generator.choice((0, 1, 1022, 1023))


def readout_frame(generator, accumulator, frame):
    """A frame that puts the result exponent near a limit, or the frame in force."""
    if accumulator == 0 or generator.random() < 0.6:
        return frame
    top = abs(accumulator).bit_length() - 1
    target = generator.choice((-1, 0, 1, 2, 253, 254, 255, 256))
    return min(max(189 - top + target, 0), 1023)


def random_stream(seed):
    generator = random.Random(seed)
    tracker = reference.Tool()
    lines = []
    expected = []
    terms = 0

    def emit(line):
        lines.append(line)
        expected.extend(tracker.run([line]))

    while terms < RANDOM_TERMS:
        frame = random_frame(generator)
        emit("frame %d" % frame)

        for _ in range(generator.randint(1, 8)):
            words = []
            if generator.random() < 0.7:
                coefficient = random_coefficient(generator)
                exponent = coefficient >> 27 & 0xFF
                operand = random_operand(generator, frame, exponent)
                words += ["p1", "%x" % coefficient, "%08X" % operand]
                words += ["neg"] if generator.random() < 0.3 else []
                terms += 1
            if not words or generator.random() < 0.5:
                words += ["p2", "%08x" % random_operand(generator, frame, 127)]
                words += ["neg"] if generator.random() < 0.3 else []
                terms += 1
            operation = generator.random()
            if operation < 0.1:
                words += ["op", "negate"]
            elif operation < 0.15:
                words += ["op", "clear"]
            emit(" ".join(words))

        if generator.random() < 0.03:
            emit("op " + generator.choice(("negate", "clear")))
        if generator.random() < 0.6:
            new_frame = readout_frame(generator, tracker.accumulator, frame)
            if new_frame != frame:
                emit("frame %d" % new_frame)
            emit(generator.choice(("readout", "readout plain", "readout line",
                                   "readout current", "readout history")))
        if generator.random() < 0.08:
            emit("clear")

    return lines, expected, terms


def test_random_stream(tool, work):
    lines, expected, terms = random_stream(20261221)
    path = os.path.join(work, "acc_random.terms")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    status, output, error = run_tool(tool, path)
    problems = [] if status == 0 else ["exit status %d: %s" % (status, error.strip()[:120])]
    problems += compare(expected, output, echoed_inputs(lines))
    if terms < RANDOM_TERMS:
        problems.append("only %d terms" % terms)
    if problems:
        problems.insert(0, "%d of %d lines differ (input %s)" % (len(problems), len(expected), path))
    report("acc_random_%d_terms" % RANDOM_TERMS, problems)


# ============================================================================
# Remainder rule
# ============================================================================

def test_remainder_rule(tool, work):
    # 3,276,800 - 1,638,400 - 0.06 per readout in a frame with one unit of
    # 2^-38. The binary32 spacing there is 0.125, so only the residual moves
    # the result away from 1,638,400.
    frame = 278
    operands = (0x4A480000, 0xC9C80000, 0xBD75C28F)
    readouts = 1000
    lines = ["frame %d" % frame]
    for _ in range(readouts):
        lines += ["p2 %08x" % operand for operand in operands] + ["readout"]
    for _ in range(readouts):
        lines += ["p2 %08x" % operand for operand in operands] + ["readout current", "op clear"]
    path = os.path.join(work, "acc_remainder.terms")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    status, output, error = run_tool(tool, path)
    problems = [] if status == 0 else ["exit status %d: %s" % (status, error.strip()[:120])]
    kept = [line.split() for line in output if line.startswith("readout")][:readouts]
    plain = [line.split() for line in output if line.startswith("readout")][readouts:]
    if len(kept) != readouts or len(plain) != readouts:
        report("acc_remainder_rule", problems + ["%d readouts in the output" % len(kept + plain)])
        return

    unit = reference.unit(frame)
    step_sum = sum(reference.pass_term(operand, frame, False).value for operand in operands)
    results = [reference.binary32_value(int(words[1][6:], 16)) for words in kept]
    residual = int(kept[-1][3][2:], 16)
    if residual >= 1 << 47:
        residual -= 1 << 48

    exact = readouts * step_sum * unit
    if sum(results) + residual * unit != exact:
        problems.append("results + last residual = %s, inputs = %s" %
                        (float(sum(results) + residual * unit), float(exact)))
    if abs(sum(results) / readouts - step_sum * unit) > abs(residual) * unit / readouts:
        problems.append("average %s is further than one residual from %s" %
                        (float(sum(results) / readouts), float(step_sum * unit)))
    if len(set(results)) < 2:
        problems.append("the kept residual never moved the result")
    still = set(words[1] for words in plain)
    if still != {"value=49c80000"}:
        problems.append("without a residual the results are %s, expected only 49c80000" % sorted(still)[:4])
    report("acc_remainder_rule", problems)


# ============================================================================
# Malformed input
# ============================================================================

def test_malformed_lines(tool, work):
    bad_lines = ("bogus", "p1 3f8000000", "p2", "p2 3f800000 twice", "p2 123456789",
                 "p1 1234567890 3f800000", "op flip", "readout bogus", "frame 1024", "frame x",
                 "clear now", "p2 3f80000g")
    problems = []
    for index, bad in enumerate(bad_lines):
        path = os.path.join(work, "acc_bad_%d.terms" % index)
        with open(path, "w") as handle:
            handle.write("# one good line first\np2 3f800000\n%s\n" % bad)
        status, _, error = run_tool(tool, path)
        named = ":3" in error or "line 3" in error
        if status != 1 or not named:
            problems.append("'%s': exit status %d, message '%s'" % (bad, status, error.strip()[:100]))
    report("acc_malformed_lines", problems)


def main():
    if len(sys.argv) != 2:
        print("usage: test_accumulator.py BUILD_DIR", file=sys.stderr)
        return 2
    build = sys.argv[1]
    tool = os.path.join(build, "qemt_acc")
    work = os.path.join(build, "cases")
    os.makedirs(work, exist_ok=True)

    for test in (test_hand_cases, test_random_stream, test_remainder_rule, test_malformed_lines):
        try:
            if test is test_hand_cases:
                test(tool)
            else:
                test(tool, work)
        except (OSError, subprocess.SubprocessError, AssertionError, reference.InputError) as error:
            report(test.__name__, ["could not run: %s" % error])

    failed = sum(1 for _, problems in results if problems)
    return 1 if failed or not results else 0


if __name__ == "__main__":
    sys.exit(main())
