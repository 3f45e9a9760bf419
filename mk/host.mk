# ============================================================================
# host.mk  Host tools, unit tests and reference comparisons
# ============================================================================

BUILD ?= build

HOST_PYTHON := PYTHONPATH=host python3
HOST_BUILD  := $(BUILD)/host
HOST_MODEL  := $(BUILD)/model/qemt_model
HOST_STEPS  := 100000

.PHONY: test-host full-host full-host-aligned partstep tie-sweep

# ============================================================================
# CI: unit tests and a 2 ms run of the main image
# ============================================================================

test-host: $(HOST_MODEL)
	$(HOST_PYTHON) -m pytest -q -p no:cacheprovider tests/host
	$(HOST_PYTHON) -m qemt.run tests/cases/main.net --pwm tests/cases/main.pwm -n 2000 \
	    -o $(HOST_BUILD)/short --model $(HOST_MODEL)

# ============================================================================
# Full length: 100 ms of every circuit
# ============================================================================

# Each run goes on after a miss so that the table lists every circuit, and
# qemt.results fails when any lockstep comparison missed or did not run.
full-host: $(HOST_MODEL)
	rm -rf $(HOST_BUILD)/full
	-$(HOST_PYTHON) -m qemt.run tests/cases/main.net --pwm tests/cases/main.pwm \
	    -n $(HOST_STEPS) -o $(HOST_BUILD)/full/main --model $(HOST_MODEL)
	-$(HOST_PYTHON) -m qemt.run tests/cases/slow.net --pwm tests/cases/slow.pwm \
	    -n $(HOST_STEPS) -o $(HOST_BUILD)/full/slow --model $(HOST_MODEL) --watch 0:v:cap
	-$(HOST_PYTHON) -m qemt.run tests/cases/hub.net \
	    -n $(HOST_STEPS) -o $(HOST_BUILD)/full/hub --model $(HOST_MODEL)
	-$(HOST_PYTHON) -m qemt.run tests/cases/hub26.net --elements 26 \
	    -n $(HOST_STEPS) -o $(HOST_BUILD)/full/hub26 --model $(HOST_MODEL)
	$(HOST_PYTHON) -m qemt.results $(HOST_BUILD)/full -o runs/reference/results.md

# ============================================================================
# Part-step correction cases, reference only
# ============================================================================

# Runs each case of doc/tile.rst section 2.9 with and without the correction
# and at 10 ns, and fails unless only the corrected figures meet the 10 ns
# ones. It takes about five minutes.
partstep:
	$(HOST_PYTHON) -m qemt.partstep --check -o runs/reference/part-step.md

# ============================================================================
# Full length with the aligned arithmetic of the area study
# ============================================================================

# The same runs as full-host with integer coefficients and value words
# (runs/area/candidates.md). The table and the coefficient bits go to
# runs/area/, and the present figures stay in runs/reference/results.md.
full-host-aligned: $(HOST_MODEL)
	rm -rf $(HOST_BUILD)/aligned
	-$(HOST_PYTHON) -m qemt.run tests/cases/main.net --pwm tests/cases/main.pwm --arith aligned \
	    --tile present -n $(HOST_STEPS) -o $(HOST_BUILD)/aligned/main --model $(HOST_MODEL)
	-$(HOST_PYTHON) -m qemt.run tests/cases/slow.net --pwm tests/cases/slow.pwm --arith aligned \
	    --tile present -n $(HOST_STEPS) -o $(HOST_BUILD)/aligned/slow --model $(HOST_MODEL) --watch 0:v:cap
	-$(HOST_PYTHON) -m qemt.run tests/cases/hub.net --arith aligned \
	    --tile present -n $(HOST_STEPS) -o $(HOST_BUILD)/aligned/hub --model $(HOST_MODEL)
	-$(HOST_PYTHON) -m qemt.run tests/cases/hub26.net --elements 26 --arith aligned \
	    --tile present -n $(HOST_STEPS) -o $(HOST_BUILD)/aligned/hub26 --model $(HOST_MODEL)
	$(HOST_PYTHON) -m qemt.results $(HOST_BUILD)/aligned -o runs/area/aligned_results.md

# ============================================================================
# Wide-lane tile against the section 2 tile
# ============================================================================

# Every study case is compiled for both tiles and run in the bit-exact model,
# and every trace field is compared. The short form runs in CI, the full form
# also compiles every netlist of tests/cases and 3,000 random circuits for
# both tiles.
WIDE_SHORT_STEPS := 2000

.PHONY: test-wide full-wide

test-wide: $(HOST_MODEL)
	rm -rf $(HOST_BUILD)/wide-short
	$(HOST_PYTHON) -m qemt.wide_check -n $(WIDE_SHORT_STEPS) -o $(HOST_BUILD)/wide-short \
	    --model $(HOST_MODEL)

full-wide: $(HOST_MODEL)
	rm -rf $(HOST_BUILD)/wide
	$(HOST_PYTHON) -m qemt.wide_check -n $(HOST_STEPS) -o $(HOST_BUILD)/wide \
	    --model $(HOST_MODEL) --acceptance --search 3000 --table $(HOST_BUILD)/wide/table.md

# ============================================================================
# Diode bridge grounded through a resistor alone, 3 ms of each circuit
# ============================================================================

tie-sweep: $(HOST_MODEL)
	$(HOST_PYTHON) -m qemt.tie_sweep --model $(HOST_MODEL) -w $(HOST_BUILD)/tie \
	    -o runs/reference/resistive-tie-table.md
