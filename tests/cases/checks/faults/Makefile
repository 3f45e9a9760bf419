# ============================================================================
# Makefile  Targets of the fault tool test tree
# ============================================================================

BUILD   ?= build
SCRIPTS ?= $(QEMT_SCRIPTS)

.PHONY: lint test check-constraints check-flow pnr noop broken hang

lint:
	verilator --lint-only rtl/step_counter.sv

test:
	mkdir -p $(BUILD)
	iverilog -g2012 -o $(BUILD)/tb.vvp rtl/step_counter.sv tb/step_counter_tb.sv
	vvp -n $(BUILD)/tb.vvp > $(BUILD)/tb.log
	cat $(BUILD)/tb.log
	grep -q '^PASS' $(BUILD)/tb.log

check-constraints:
	python3 $(SCRIPTS)/check_constraints.py --top rtl/pins_top.sv --module pins_top \
	    --lpf constraints/pins.lpf --clocks doc/clocks.rst

check-flow:
	mkdir -p $(BUILD)
	$(MAKE) --no-print-directory -n -B pnr > $(BUILD)/flow.txt
	python3 $(SCRIPTS)/check_pnr_report.py --command $(BUILD)/flow.txt --command-only

pnr: $(BUILD)/pins.json
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
	    --json $(BUILD)/pins.json --lpf constraints/pins.lpf \
	    --textcfg $(BUILD)/pins.config --report $(BUILD)/pins.report.json

$(BUILD)/pins.json: rtl/pins_top.sv rtl/step_counter.sv
	yosys -q -p "read_slang rtl/pins_top.sv rtl/step_counter.sv; synth_ecp5 -top pins_top -json $@"

noop:
	true

broken:
	false

hang:
	sleep 600
