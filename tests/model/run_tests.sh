#!/bin/sh
# ============================================================================
# run_tests.sh  Unit tests and command cases of the bit-exact model
# ============================================================================

BUILD_DIR=${1:?usage: run_tests.sh BUILD_DIR}
CASES=tests/cases/model
WORK=$BUILD_DIR/cases
LIMIT=300

passed=0
failed=0

pass() {
    echo "PASS $1"
    passed=$((passed + 1))
}

fail() {
    echo "FAIL $1"
    shift
    for line in "$@"; do
        echo "     $line"
    done
    failed=$((failed + 1))
}

data_lines() {
    grep -v '^#' "$1"
}

# Compares the data lines of an output with its expected file.
compare() {
    name=$1
    output=$2
    expected=$3
    if [ ! -f "$output" ] || [ ! -s "$expected" ]; then
        fail "$name" "missing $output or $expected"
        return
    fi
    data_lines "$expected" > "$WORK/expected.tmp"
    data_lines "$output" > "$WORK/output.tmp"
    if [ -s "$WORK/expected.tmp" ] && cmp -s "$WORK/output.tmp" "$WORK/expected.tmp"; then
        pass "$name"
    else
        fail "$name" "$(diff "$WORK/expected.tmp" "$WORK/output.tmp" | head -4 | cut -c1-160)"
    fi
}

# Runs the model expecting an exit status and a message on stderr.
expect_error() {
    name=$1
    status=$2
    message=$3
    shift 3
    timeout $LIMIT "$BUILD_DIR/qemt_model" "$@" > "$WORK/$name.out" 2> "$WORK/$name.err"
    got=$?
    if [ $got -ne "$status" ]; then
        fail "$name" "exit status $got, expected $status" "$(head -2 "$WORK/$name.err")"
    elif ! grep -qF -- "$message" "$WORK/$name.err"; then
        fail "$name" "stderr lacks '$message'" "$(head -2 "$WORK/$name.err")"
    else
        pass "$name"
    fi
}

# Counts the PASS and FAIL lines of a test program and echoes its report.
take_report() {
    name=$1
    status=$2
    log=$3
    grep -v " passed, .* failed$" "$log"
    runner_passed=$(grep -c '^PASS ' "$log")
    runner_failed=$(grep -c '^FAIL ' "$log")
    passed=$((passed + runner_passed))
    failed=$((failed + runner_failed))
    if [ "$status" -ne 0 ] && [ "$runner_failed" -eq 0 ]; then
        fail "$name" "exited with status $status" "$(tail -2 "$log")"
    elif [ "$runner_passed" -eq 0 ] && [ "$runner_failed" -eq 0 ]; then
        fail "$name" "reported no tests"
    fi
}

rm -rf "$WORK"
mkdir -p "$WORK"

# ============================================================================
# Unit tests
# ============================================================================

timeout $LIMIT "$BUILD_DIR/test_model" > "$WORK/unit.log" 2>&1
take_report unit_runner $? "$WORK/unit.log"

# ============================================================================
# Accumulator tool against hand cases and the exact reference
# ============================================================================

timeout $LIMIT python3 tests/model/test_accumulator.py "$BUILD_DIR" > "$WORK/accumulator.log" 2>&1
take_report accumulator_runner $? "$WORK/accumulator.log"

# ============================================================================
# Traces of hand-written images
# ============================================================================

timeout $LIMIT "$BUILD_DIR/qemt_model" $CASES/rc_dc.img $CASES/rc_dc.gates -n 4 \
    -t "$WORK/rc_dc.tile" -d "$WORK/rc_dc.dac" -g "$WORK/rc_dc.gate" 2> "$WORK/rc_dc.err"
status=$?
if [ $status -ne 0 ]; then
    fail "rc_dc_run" "exit status $status" "$(head -2 "$WORK/rc_dc.err")"
else
    pass "rc_dc_run"
fi
compare rc_dc_tile_trace "$WORK/rc_dc.tile" $CASES/rc_dc.tile
compare rc_dc_dac_trace "$WORK/rc_dc.dac" $CASES/rc_dc.dac
compare rc_dc_gate_trace "$WORK/rc_dc.gate" $CASES/rc_dc.gate

fields=$(data_lines "$WORK/rc_dc.tile" 2>/dev/null | awk 'NF != 94 { bad++ } END { print bad + 0, NR }')
if [ "$fields" = "0 16" ]; then
    pass "tile_trace_94_fields"
else
    fail "tile_trace_94_fields" "lines with another field count, lines: $fields"
fi

timeout $LIMIT "$BUILD_DIR/qemt_model" $CASES/switch_gate.img $CASES/switch_gate.gates -n 13 \
    -t "$WORK/switch_gate.tile" -g "$WORK/switch_gate.gate" 2> "$WORK/switch_gate.err"
status=$?
if [ $status -ne 0 ]; then
    fail "switch_gate_run" "exit status $status" "$(head -2 "$WORK/switch_gate.err")"
else
    pass "switch_gate_run"
fi
compare switch_gate_tile_trace "$WORK/switch_gate.tile" $CASES/switch_gate.tile
compare switch_gate_gate_trace "$WORK/switch_gate.gate" $CASES/switch_gate.gate

# ============================================================================
# Refused inputs
# ============================================================================

expect_error hazard_refused 1 \
    "step 0 tile 0 lane 0 cycle 72 (image line 6): port 1 term issued at cycle 70 into accumulator 2" \
    $CASES/hazard.img $CASES/rc_dc.gates -n 2 -t "$WORK/hazard.tile"
expect_error hazard_after_clear_refused 1 \
    "step 0 tile 0 lane 0 cycle 72 (image line 4): port 1 term issued at cycle 75 into accumulator 2" \
    $CASES/hazard_clear.img $CASES/rc_dc.gates -n 2 -t "$WORK/hazard_clear.tile"
expect_error frame_width_refused 1 "frame_width.img:3:" \
    $CASES/frame_width.img $CASES/rc_dc.gates -n 2 -t "$WORK/frame_width.tile"
expect_error unknown_address_refused 1 \
    "unknown_address.img:5: unknown register address 0xa00000" \
    $CASES/unknown_address.img $CASES/rc_dc.gates -n 2 -t "$WORK/unknown.tile"
expect_error gate_window_refused 1 \
    "window.gates:3: gate edge at offset 700 ns" \
    $CASES/rc_dc.img $CASES/window.gates -n 2 -t "$WORK/window.tile"
expect_error missing_image 1 "cannot open image" \
    $CASES/no_such.img $CASES/rc_dc.gates -n 2 -t "$WORK/missing.tile"
expect_error usage_without_trace 2 "usage: qemt_model" \
    $CASES/rc_dc.img $CASES/rc_dc.gates -n 2

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
