# ============================================================================
# tb.mk  Testbench builds, CI checks and full-length runs
# ============================================================================

BUILD ?= build

TB_BUILD  := $(BUILD)/tb
TB_CASES  := $(TB_BUILD)/cases
TB_WORK   := $(TB_BUILD)/work
TB_MODEL  := $(BUILD)/model/qemt_model
TB_ACC    := $(BUILD)/model/qemt_acc
TB_PYTHON := PYTHONPATH=host python3
TB_JOBS   ?= 8
TB_RUNS   ?= $(shell nproc)

.PHONY: test-tb full-tb full-tb-capture latency-tb fourstate-tb coverage-tb tb-build tb-cases

# ============================================================================
# Verilator builds
# ============================================================================

TB_VERILATOR := verilator --cc --exe --build -j $(TB_JOBS) -Wno-fatal -Wno-lint -Wno-style \
                -CFLAGS "-O2 -std=c++17" -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O2 OPT_GLOBAL=-O2"

# The testbench drives the PLL outputs itself, so rtl/clock/qemt_clocks.sv is
# replaced by tb/tb_clocks.sv. The DDR cell models are left out once the RTL
# brings its own.
TB_RTL        := $(filter-out rtl/clock/qemt_clocks.sv rtl/flash/flash_oscillator.sv,$(sort $(wildcard rtl/*/*.sv)))
TB_CELLS      := $(if $(shell grep -l '^module ODDRX1F' $(TB_RTL) /dev/null),,tb/ecp5_sim.sv)
TB_FLASH_SV   := tb/tb_oscillator.sv tb/flash_model.sv tb/tb_flash_pins.sv
TB_TOP_SV     := $(TB_CELLS) tb/tb_clocks.sv tb/sdram_model.sv $(TB_FLASH_SV) $(TB_RTL) tb/tb_top.sv
TB_TOP_CPP    := tb/tb_top.cpp
TB_TOP_MODEL  := model/capture.cpp
TB_TOP_DEPS   := $(TB_TOP_SV) $(TB_TOP_CPP) $(TB_TOP_MODEL) tb/tb_clock.h tb/tb_files.h \
                 tb/tb_capture.cpp tb/tb_flash.h tb/tb_drain.cpp tb/host/host_frames.h model/capture.h
TB_TOP_DEFINE := +define+SIM +define+QEMT_SIM_BUS

# Flash scenario: a 2^15-cycle watchdog, which the harness must know too
TB_WATCHDOG_BITS := 15
TB_TOP_DEFINE    += -GWATCHDOG_BITS=$(TB_WATCHDOG_BITS) -CFLAGS -DTB_WATCHDOG_BITS=$(TB_WATCHDOG_BITS)
TB_ACC_SV     := tb/acc_top.sv $(sort $(wildcard rtl/solver/*.sv))
TB_ACC_DEPS   := $(TB_ACC_SV) tb/acc_tb.cpp

TB_TOP   := $(TB_BUILD)/top/tb_top
TB_ACCTB := $(TB_BUILD)/acc/acc_tb

$(TB_TOP): $(TB_TOP_DEPS)
	@mkdir -p $(@D)
	$(TB_VERILATOR) --top-module tb_top $(TB_TOP_DEFINE) --Mdir $(@D)/obj \
	    $(TB_TOP_SV) $(abspath $(TB_TOP_CPP) $(TB_TOP_MODEL)) -o tb_top > $(@D)/build.log 2>&1 \
	    || { tail -30 $(@D)/build.log; exit 1; }
	cat $(TB_TOP_DEPS) | sha256sum | cut -c1-12 > $@.digest
	cp $(@D)/obj/tb_top $@.new && mv $@.new $@

$(TB_ACCTB): $(TB_ACC_DEPS)
	@mkdir -p $(@D)
	$(TB_VERILATOR) --top-module acc_top +define+SIM --Mdir $(@D)/obj \
	    $(TB_ACC_SV) $(abspath tb/acc_tb.cpp) -o acc_tb > $(@D)/build.log 2>&1 \
	    || { tail -30 $(@D)/build.log; exit 1; }
	cp $(@D)/obj/acc_tb $@.new && mv $@.new $@

tb-build: $(TB_TOP) $(TB_ACCTB) $(TB_MODEL) $(TB_ACC)

# ============================================================================
# Cases: image, gate stimulus and model traces
# ============================================================================

# name, netlist, elements per tile
define TB_IMAGE
$(TB_CASES)/$(1)/image.txt: $(2) $(wildcard host/qemt/*.py)
	@mkdir -p $$(@D)
	$(TB_PYTHON) -m qemt.compile $(2) --elements $(3) -o $$@ -m $$(@D)/map.json
endef

# name, steps
define TB_TRACES
$(TB_CASES)/$(1)/tile.trace: $(TB_CASES)/$(1)/image.txt $(TB_CASES)/$(1)/gates.txt $(TB_MODEL)
	$(TB_MODEL) -w $$(@D)/image.txt $$(@D)/gates.txt -n $(2) -t $$@ \
	    -d $$(@D)/dac.trace -g $$(@D)/gate.trace -s $$(@D)/source.trace
endef

$(eval $(call TB_IMAGE,main,tests/cases/main.net,24))
$(eval $(call TB_IMAGE,fill24,tests/cases/tb/fill24.net,24))
$(eval $(call TB_IMAGE,fill26,tests/cases/tb/fill26.net,26))
$(eval $(call TB_IMAGE,small,tests/cases/tb/small.net,24))
$(eval $(call TB_IMAGE,latency,tests/cases/tb/latency.net,24))
$(eval $(call TB_IMAGE,latency26,tests/cases/tb/latency26.net,26))

$(TB_CASES)/main/gates.txt: tests/cases/main.pwm
	@mkdir -p $(@D)
	$(TB_PYTHON) -m qemt.stimulus $< -n 400 -o $@

$(TB_CASES)/fill24/gates.txt $(TB_CASES)/fill26/gates.txt: tests/tb/stimulus.py
	@mkdir -p $(@D)
	python3 tests/tb/stimulus.py -o $@ toggle --steps 200 --gates 0-19 --offset 100

$(TB_CASES)/small/gates.txt: tests/tb/stimulus.py
	@mkdir -p $(@D)
	python3 tests/tb/stimulus.py -o $@ toggle --steps 400 --gates 0-2 --offset 300 --every 5

$(TB_CASES)/latency/gates.txt $(TB_CASES)/latency26/gates.txt: tests/tb/stimulus.py
	@mkdir -p $(@D)
	python3 tests/tb/stimulus.py -o $@ latency --points 50 --period 20 --gate 0

# name, base case, register write in the base image, write that replaces it
define TB_EDITED_IMAGE
$(TB_CASES)/$(1)/image.txt: $(TB_CASES)/$(2)/image.txt
	@mkdir -p $$(@D)
	sed 's/^$(3)$$$$/$(4)/' $$< > $$@
	grep -q '^$(4)$$$$' $$@

$(TB_CASES)/$(1)/gates.txt: $(TB_CASES)/$(2)/gates.txt
	@mkdir -p $$(@D)
	cp $$< $$@
endef

# Images that no compiler run writes. In selfline the line port of tile 0
# lane 0 names its own tile, so that lane must take no line value. In
# partnerkind switch 1 of tile 0 becomes a plain diode and stays the partner
# of switch 0, and a diode has no gate level that could release it.
$(eval $(call TB_EDITED_IMAGE,selfline,small,100008 00000003,100008 00000001))
$(eval $(call TB_EDITED_IMAGE,partnerkind,main,140001 00015407,140001 00015406))

# In latecurrent the current word of wide slot 2 of tile 0, which probe 0
# and DAC channel 0 show, moves to cycle 53, the last that the wide tile
# allows, and its update word behind it.
$(TB_CASES)/latecurrent/image.txt: $(TB_CASES)/main/image.txt tests/tb/plant.py
	@mkdir -p $(@D)
	grep -q '^700000 00000000$$' $<
	grep -q '^700100 00000022$$' $<
	python3 tests/tb/plant.py late-current $< $@ --tile 0 --slot 2 --to 53

$(TB_CASES)/latecurrent/gates.txt: $(TB_CASES)/main/gates.txt
	@mkdir -p $(@D)
	cp $< $@

$(eval $(call TB_TRACES,main,400))
$(eval $(call TB_TRACES,fill24,200))
$(eval $(call TB_TRACES,fill26,200))
$(eval $(call TB_TRACES,small,800))
$(eval $(call TB_TRACES,selfline,200))
$(eval $(call TB_TRACES,partnerkind,200))
$(eval $(call TB_TRACES,latecurrent,100))

$(TB_CASES)/host/top.case: tests/tb/host_case.py $(wildcard host/qemt_link/*.py)
	@mkdir -p $(@D)
	$(TB_PYTHON) tests/tb/host_case.py -o $@

# The small image as host link requests, for the pin-only run
$(TB_CASES)/host/small.case: $(TB_CASES)/small/image.txt tests/tb/host_case.py $(wildcard host/qemt_link/*.py)
	@mkdir -p $(@D)
	$(TB_PYTHON) tests/tb/host_case.py --image $< -o $@

# ----------------------------------------------------------------------------
# Capture at full rate: the small image with 31 gates at 20 kHz and one at
# the filter limit
# ----------------------------------------------------------------------------

TB_CAPTURE_STEPS      := 1000
TB_CAPTURE_FULL_STEPS := 12000

# name, steps
define TB_FULLRATE_CASE
$(TB_CASES)/$(1)/image.txt: $(TB_CASES)/small/image.txt
	@mkdir -p $$(@D)
	cp $$< $$@

$(TB_CASES)/$(1)/gates.txt: tests/tb/stimulus.py
	@mkdir -p $$(@D)
	python3 tests/tb/stimulus.py -o $$@ fullrate --steps $(2)

$(eval $(call TB_TRACES,$(1),$(2)))
endef

$(eval $(call TB_FULLRATE_CASE,fullrate,$(TB_CAPTURE_STEPS)))
$(eval $(call TB_FULLRATE_CASE,fullrate-long,$(TB_CAPTURE_FULL_STEPS)))

# The small case over enough steps for nine reset trials in a row
$(TB_CASES)/smalllong/image.txt $(TB_CASES)/smalllong/gates.txt: $(TB_CASES)/smalllong/%: $(TB_CASES)/small/%
	@mkdir -p $(@D)
	cp $< $@

$(eval $(call TB_TRACES,smalllong,4000))

# The fill24 image with its gates toggling over enough steps for a capture of
# every probe in the late record words
TB_PROBES_STEPS := 1500

$(TB_CASES)/probes/image.txt: $(TB_CASES)/fill24/image.txt
	@mkdir -p $(@D)
	cp $< $@

$(TB_CASES)/probes/gates.txt: tests/tb/stimulus.py
	@mkdir -p $(@D)
	python3 tests/tb/stimulus.py -o $@ toggle --steps $(TB_PROBES_STEPS) --gates 0-19 --offset 100

$(eval $(call TB_TRACES,probes,$(TB_PROBES_STEPS)))

TB_CI_TRACED := main fill24 fill26 small selfline partnerkind latecurrent fullrate probes
TB_CI_CASES  := $(foreach case,$(TB_CI_TRACED),$(TB_CASES)/$(case)/tile.trace) \
                $(TB_CASES)/latency/image.txt $(TB_CASES)/latency/gates.txt \
                $(TB_CASES)/host/top.case $(TB_CASES)/host/small.case

tb-cases: $(TB_CI_CASES)

# ============================================================================
# CI: unit tests, schedule checks, short top-level runs and planted faults
# ============================================================================

TB_RUN_SET = --set TOP=$(TB_TOP) --set ACCTB=$(TB_ACCTB) --set ACC=$(TB_ACC) \
             --set CASES=$(TB_CASES) --set WORK=$(TB_WORK)

test-tb: tb-build tb-cases
	@rm -rf $(TB_WORK) && mkdir -p $(TB_WORK)
	python3 tests/tb/run_tests.py tests/tb/ci_tests.json --logs $(TB_BUILD)/logs \
	    --jobs $(TB_RUNS) $(TB_RUN_SET)

# ============================================================================
# Capture through the pins: long full-rate run, reset trials at every gap,
# seed sweeps
# ============================================================================

TB_CAPTURE_FULL_INPUTS := $(foreach case,small smalllong fullrate fullrate-long,$(TB_CASES)/$(case)/tile.trace)

full-tb-capture: $(TB_TOP) $(TB_CAPTURE_FULL_INPUTS)
	@rm -rf $(TB_BUILD)/capture-work && mkdir -p $(TB_BUILD)/capture-work
	python3 tests/tb/run_tests.py tests/tb/capture_full_tests.json --logs $(TB_BUILD)/capture-logs \
	    --jobs $(TB_RUNS) --set TOP=$(TB_TOP) --set CASES=$(TB_CASES) --set WORK=$(TB_BUILD)/capture-work

# ============================================================================
# Latency: a gate edge swept across one step, filter at 16 ticks
# ============================================================================

TB_LATENCY_CASES := latency latency26

TB_LATENCY_INPUTS := $(foreach case,$(TB_LATENCY_CASES),$(TB_CASES)/$(case)/image.txt \
                                                        $(TB_CASES)/$(case)/sweep.txt)

# One edge at every nanosecond of the step, because the latency changes by
# up to 20 ns within one gate tick and the 20 ns spacing of the CI case can
# miss its worst case.
$(TB_CASES)/latency/sweep.txt $(TB_CASES)/latency26/sweep.txt: tests/tb/stimulus.py
	@mkdir -p $(@D)
	python3 tests/tb/stimulus.py -o $@ latency --points 1000 --period 20 --gate 0

latency-tb: $(TB_TOP) $(TB_LATENCY_INPUTS)
	@mkdir -p runs/tb
	rm -f runs/tb/latency.txt
	for case in $(TB_LATENCY_CASES); do \
	    $(TB_TOP) --scenario latency --image $(TB_CASES)/$$case/image.txt \
	        --stimulus $(TB_CASES)/$$case/sweep.txt --latency-gate 0 --latency-dac 15 \
	        --record runs/tb/latency.txt || exit 1; \
	done

# ============================================================================
# Full length: 100 ms of every circuit
# ============================================================================

TB_FULL       := $(TB_BUILD)/full
TB_FULL_STEPS ?= 100000

# name, netlist, PWM parameters or empty, elements per tile
define TB_FULL_CASE
$(TB_FULL)/$(1)/image.txt: $(2) $(wildcard host/qemt/*.py)
	@mkdir -p $$(@D)
	$(TB_PYTHON) -m qemt.compile $(2) --elements $(4) -o $$@ -m $$(@D)/map.json

$(TB_FULL)/$(1)/gates.txt: $(3)
	@mkdir -p $$(@D)
	$(if $(3),$(TB_PYTHON) -m qemt.stimulus $(3) -n $(TB_FULL_STEPS) -o $$@,printf '0 0 00000000\n' > $$@)

$(TB_FULL)/$(1)/tile.trace: $(TB_FULL)/$(1)/image.txt $(TB_FULL)/$(1)/gates.txt $(TB_MODEL)
	$(TB_MODEL) -w $$(@D)/image.txt $$(@D)/gates.txt -n $(TB_FULL_STEPS) -t $$@ \
	    -d $$(@D)/dac.trace -g $$(@D)/gate.trace

$(TB_FULL)/$(1)/result.txt: $(TB_TOP) $(TB_FULL)/$(1)/tile.trace
	$(TB_TOP) --scenario compare --image $$(@D)/image.txt --stimulus $$(@D)/gates.txt \
	    --expect-tile $$(@D)/tile.trace --expect-dac $$(@D)/dac.trace \
	    --expect-gate $$(@D)/gate.trace --steps $(TB_FULL_STEPS) --seed 101 \
	    > $$(@D)/run.log 2>&1; status=$$$$?; tail -6 $$(@D)/run.log > $$@; exit $$$$status
endef

$(eval $(call TB_FULL_CASE,main,tests/cases/main.net,tests/cases/main.pwm,24))
$(eval $(call TB_FULL_CASE,slow,tests/cases/slow.net,tests/cases/slow.pwm,24))
$(eval $(call TB_FULL_CASE,hub,tests/cases/hub.net,,24))
$(eval $(call TB_FULL_CASE,hub26,tests/cases/hub26.net,,26))

TB_FULL_CASES := main slow hub hub26
TB_FULL_JOBS  ?= 4

# Every case runs to its end so that the record lists each of them. The
# cases are built afresh, because their stimulus depends on the step count.
full-tb: $(TB_TOP)
	@mkdir -p runs/tb
	rm -rf $(TB_FULL)
	-$(MAKE) --no-print-directory -k -j $(TB_FULL_JOBS) \
	    $(foreach case,$(TB_FULL_CASES),$(TB_FULL)/$(case)/result.txt)
	python3 tests/tb/full_record.py $(TB_FULL) $(TB_FULL_CASES) --steps $(TB_FULL_STEPS) \
	    --digest $(TB_TOP).digest -o runs/tb/full.md

# ============================================================================
# Four-state run in Icarus Verilog
# ============================================================================

# Here the PLLs are the behavioural models of rtl/clock/qemt_clocks.sv.
TB_ICARUS_SV := $(TB_CELLS) $(sort $(wildcard rtl/*/*.sv)) tb/fourstate_tb.sv

fourstate-tb: $(TB_ICARUS_SV)
	@mkdir -p $(TB_BUILD)/fourstate
	iverilog -g2012 -DSIM -DQEMT_SIM_BUS -s fourstate_tb \
	    -o $(TB_BUILD)/fourstate/fourstate.vvp $(TB_ICARUS_SV)
	vvp -n $(TB_BUILD)/fourstate/fourstate.vvp | tee $(TB_BUILD)/fourstate/run.log
	grep -q '^PASS' $(TB_BUILD)/fourstate/run.log

# ============================================================================
# Line coverage of rtl/
# ============================================================================

TB_COVERAGE     := $(TB_BUILD)/coverage
TB_COVERAGE_TOP := $(TB_COVERAGE)/top/tb_top
TB_COVERAGE_ACC := $(TB_COVERAGE)/acc/acc_tb

$(TB_COVERAGE_TOP): $(TB_TOP_DEPS)
	@mkdir -p $(@D)
	$(TB_VERILATOR) --coverage-line --top-module tb_top $(TB_TOP_DEFINE) --Mdir $(@D)/obj \
	    $(TB_TOP_SV) $(abspath $(TB_TOP_CPP) $(TB_TOP_MODEL)) -o tb_top > $(@D)/build.log 2>&1 \
	    || { tail -30 $(@D)/build.log; exit 1; }
	cp $(@D)/obj/tb_top $@.new && mv $@.new $@

$(TB_COVERAGE_ACC): $(TB_ACC_DEPS)
	@mkdir -p $(@D)
	$(TB_VERILATOR) --coverage-line --top-module acc_top +define+SIM --Mdir $(@D)/obj \
	    $(TB_ACC_SV) $(abspath tb/acc_tb.cpp) -o acc_tb > $(@D)/build.log 2>&1 \
	    || { tail -30 $(@D)/build.log; exit 1; }
	cp $(@D)/obj/acc_tb $@.new && mv $@.new $@

# The CI list runs again on the coverage builds, and every run writes its
# own coverage data. The pass or fail of the tests is test-tb's, so a failed
# test does not stop the coverage report.
coverage-tb: $(TB_COVERAGE_TOP) $(TB_COVERAGE_ACC) $(TB_MODEL) $(TB_ACC) tb-cases
	@rm -rf $(TB_COVERAGE)/work $(TB_COVERAGE)/data
	@mkdir -p $(TB_COVERAGE)/work $(TB_COVERAGE)/data
	python3 tests/tb/run_tests.py tests/tb/ci_tests.json --logs $(TB_COVERAGE)/logs \
	    --jobs $(TB_RUNS) --coverage $(TB_COVERAGE)/data \
	    --set TOP=$(TB_COVERAGE_TOP) --set ACCTB=$(TB_COVERAGE_ACC) --set ACC=$(TB_ACC) \
	    --set CASES=$(TB_CASES) --set WORK=$(TB_COVERAGE)/work || true
	python3 tests/tb/coverage.py $(TB_COVERAGE)/data --source rtl --bar 90 \
	    --replaced rtl/clock/qemt_clocks.sv --annotate $(TB_COVERAGE)/annotated
