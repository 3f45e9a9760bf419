# ============================================================================
# top.mk  Top level, periphery units and whole-image flow
# ============================================================================

BUILD ?= build

TOP_BUILD   := $(BUILD)/top
YOSYS_DATA  := $(shell yosys-config --datdir 2>/dev/null)
ECP5_CELLS  := $(YOSYS_DATA)/ecp5/cells_bb.v
TOP_RTL     := $(sort $(wildcard rtl/*/*.sv))
TOP_LPF     := constraints/qemt.lpf
TOP_SEED    ?= 1
TOP_SEEDS   ?= 1 2 3 4
TOP_DEVICE  := --85k --package CABGA554 --speed 8

PERIPHERY_DIRS  := common clock regbus source gate dac
PERIPHERY_RTL   := $(sort $(foreach dir,$(PERIPHERY_DIRS),$(wildcard rtl/$(dir)/*.sv)))
PERIPHERY_UNITS := source_gen gate_capture dac_mapper dac_bus regbus_host regbus_solver cdc_handshake

VERILATOR_LINT := verilator --lint-only -Wall syn/flow/lint.vlt -v $(ECP5_CELLS) syn/flow/ecp5_io_cells.v
SIM_LINT       := verilator --lint-only -Wall --timing --timescale 1ns/1fs -DSIM syn/flow/lint.vlt -v $(ECP5_CELLS)
IVERILOG       := iverilog -g2012 -DSIM

FLOW_PNR_TARGET  := pnr-top
FLOW_PACK_TARGET := pack-top

.PHONY: test-top lint-top lint-periphery sim-periphery pinplan-check synth-top pack-top fit-top floorplan-top \
        pnr-top full-top route-top synth-periphery pinplan elab-periphery pnr-periphery

# ============================================================================
# CI
# ============================================================================

test-top: lint-periphery sim-periphery pinplan-check

# Whole top in its synthesis view and in its simulation view
lint-top:
	$(VERILATOR_LINT) $(TOP_RTL) --top-module qemt_top
	$(SIM_LINT) -DQEMT_SIM_BUS $(TOP_RTL) --top-module qemt_top

# Elaboration only, the build step of planted faults
elab-periphery:
	verilator --lint-only -Wno-fatal -Wno-lint -Wno-style syn/flow/lint.vlt -v $(ECP5_CELLS) \
	    syn/flow/ecp5_io_cells.v $(TOP_RTL) --top-module qemt_top

# Each periphery unit alone
lint-periphery:
	@set -e; for unit in $(PERIPHERY_UNITS) qemt_clocks qemt_resets; do \
	    echo "lint $$unit"; \
	    $(VERILATOR_LINT) $(PERIPHERY_RTL) --top-module $$unit; \
	done
	$(SIM_LINT) rtl/clock/qemt_clocks.sv --top-module qemt_clocks

# ============================================================================
# Periphery sanity simulations
# ============================================================================

SIM_BUILD := $(TOP_BUILD)/sim
SIM_CASES := cdc source gate dac regbus

sim-periphery: $(SIM_CASES:%=$(SIM_BUILD)/%.pass)

$(SIM_BUILD)/cdc.pass: rtl/common/tb/tb_cdc.sv $(PERIPHERY_RTL)
	@mkdir -p $(SIM_BUILD)
	$(IVERILOG) -o $(SIM_BUILD)/tb_cdc.vvp $(PERIPHERY_RTL) $< -s tb_cdc 2> $(SIM_BUILD)/tb_cdc.warn
	@set -e; for seed in 1 2 3; do \
	    vvp -n $(SIM_BUILD)/tb_cdc.vvp +seed=$$seed | tee $(SIM_BUILD)/tb_cdc.$$seed.log | tail -3; \
	    tail -2 $(SIM_BUILD)/tb_cdc.$$seed.log | grep -q '^tb_cdc: 1 passed, 0 failed'; \
	done
	@touch $@

$(SIM_BUILD)/source.pass: rtl/source/tb/tb_source.sv rtl/source/tb/source_ref.py $(PERIPHERY_RTL)
	@mkdir -p $(SIM_BUILD)
	python3 rtl/source/tb/source_ref.py $(SIM_BUILD)/source
	$(IVERILOG) -o $(SIM_BUILD)/tb_source.vvp $(PERIPHERY_RTL) $< -s tb_source 2> $(SIM_BUILD)/tb_source.warn
	vvp -n $(SIM_BUILD)/tb_source.vvp +cases=$(SIM_BUILD)/source | tee $(SIM_BUILD)/tb_source.log | tail -3
	@tail -2 $(SIM_BUILD)/tb_source.log | grep -q '^tb_source: [1-9][0-9]* passed, 0 failed'
	@touch $@

$(SIM_BUILD)/gate.pass: rtl/gate/tb/tb_gate.sv $(PERIPHERY_RTL)
	@mkdir -p $(SIM_BUILD)
	$(IVERILOG) -o $(SIM_BUILD)/tb_gate.vvp $(PERIPHERY_RTL) $< -s tb_gate 2> $(SIM_BUILD)/tb_gate.warn
	vvp -n $(SIM_BUILD)/tb_gate.vvp | tee $(SIM_BUILD)/tb_gate.log | tail -3
	@tail -2 $(SIM_BUILD)/tb_gate.log | grep -q '^tb_gate: [1-9][0-9]* passed, 0 failed'
	@touch $@

$(SIM_BUILD)/dac.pass: rtl/dac/tb/tb_dac.sv rtl/dac/tb/dac_ref.py $(PERIPHERY_RTL)
	@mkdir -p $(SIM_BUILD)
	python3 rtl/dac/tb/dac_ref.py $(SIM_BUILD)/dac
	$(IVERILOG) -o $(SIM_BUILD)/tb_dac.vvp $(PERIPHERY_RTL) $< -s tb_dac 2> $(SIM_BUILD)/tb_dac.warn
	vvp -n $(SIM_BUILD)/tb_dac.vvp +cases=$(SIM_BUILD)/dac | tee $(SIM_BUILD)/tb_dac.log | tail -3
	@tail -2 $(SIM_BUILD)/tb_dac.log | grep -q '^tb_dac: [1-9][0-9]* passed, 0 failed'
	@touch $@

$(SIM_BUILD)/regbus.pass: rtl/regbus/tb/tb_regbus.sv $(PERIPHERY_RTL)
	@mkdir -p $(SIM_BUILD)
	$(IVERILOG) -o $(SIM_BUILD)/tb_regbus.vvp $(PERIPHERY_RTL) $< -s tb_regbus 2> $(SIM_BUILD)/tb_regbus.warn
	vvp -n $(SIM_BUILD)/tb_regbus.vvp | tee $(SIM_BUILD)/tb_regbus.log | tail -3
	@tail -2 $(SIM_BUILD)/tb_regbus.log | grep -q '^tb_regbus: [1-9][0-9]* passed, 0 failed'
	@touch $@

# ============================================================================
# Pin plan
# ============================================================================

# Rewrites the committed LPF and pin table
pinplan:
	python3 scripts/pinplan.py

# The committed files must be what the script writes now
pinplan-check:
	@mkdir -p $(TOP_BUILD)
	python3 scripts/pinplan.py --lpf $(TOP_BUILD)/qemt.lpf --doc $(TOP_BUILD)/pins.rst
	diff -u $(TOP_LPF) $(TOP_BUILD)/qemt.lpf
	diff -u doc/pins.rst $(TOP_BUILD)/pins.rst

# ============================================================================
# Synthesis
# ============================================================================

synth-top: $(TOP_BUILD)/qemt_top.json

$(TOP_BUILD)/qemt_top.json: $(TOP_RTL) syn/flow/synth_top.tcl syn/flow/ecp5_io_cells.v
	@mkdir -p $(TOP_BUILD)
	TOP_BUILD=$(TOP_BUILD) yosys -q -l $(TOP_BUILD)/qemt_top.synth.log -c syn/flow/synth_top.tcl
	@grep -E "^ +[0-9]+ +(LUT4|CCU2C|TRELLIS_FF|TRELLIS_DPR16X4|DP16KD|MULT18X18D|EHXPLLL)$$" \
	    $(TOP_BUILD)/qemt_top.stat.txt

# Out-of-context figures of each periphery unit, outside CI
synth-periphery:
	@mkdir -p $(TOP_BUILD)/units
	@set -e; for unit in $(PERIPHERY_UNITS); do \
	    TOP_BUILD=$(TOP_BUILD) UNIT=$$unit yosys -q -l $(TOP_BUILD)/units/$$unit.log -c syn/flow/synth_unit.tcl; \
	    printf '%-16s' $$unit; \
	    grep -E "^ +[0-9]+ +(LUT4|CCU2C|TRELLIS_FF|TRELLIS_DPR16X4|DP16KD|MULT18X18D)$$" \
	        $(TOP_BUILD)/units/$$unit.stat.txt | awk '{printf "  %s %s", $$2, $$1} END {print ""}'; \
	done

# ============================================================================
# Pack, place and route
# ============================================================================

# Packing alone checks the pins, I/O types and PLLs quickly. nextpnr does not
# compare the packed cells with the device here, so fit-top checks the log.
pack-top: $(TOP_BUILD)/qemt_top.pack.log

$(TOP_BUILD)/qemt_top.pack.log: $(TOP_BUILD)/qemt_top.json $(TOP_LPF)
	nextpnr-ecp5 $(TOP_DEVICE) --json $< --lpf $(TOP_LPF) --pack-only -l $@.new
	grep -q "Device utilisation" $@.new
	mv $@.new $@

fit-top: $(TOP_BUILD)/qemt_top.pack.log
	python3 syn/flow/check_pack.py $<

# The floorplan step alone on the synthesized image. nextpnr packs, binds the
# block RAMs and multipliers of doc/floorplan.rst and stops there.
TOP_FLOORPLAN := constraints/floorplan.py

floorplan-top: $(TOP_BUILD)/qemt_top.floorplan.log

$(TOP_BUILD)/qemt_top.floorplan.log: $(TOP_BUILD)/qemt_top.json $(TOP_LPF) $(TOP_FLOORPLAN) syn/flow/floorplan_only.py
	nextpnr-ecp5 $(TOP_DEVICE) --json $< --lpf $(TOP_LPF) --placer static \
	    --pre-place syn/flow/floorplan_only.py > $@.new 2>&1
	grep -q '^floorplan: 168 DP16KD cells fixed$$' $@.new
	grep -q '^floorplan: 136 MULT18X18D cells fixed$$' $@.new
	mv $@.new $@

# Release place and route, outside CI. The command line is recorded for the
# report check. Placement ignores timing (--no-tmdriv), because with timing
# weights a three-tile copy of the image did not route and the whole image
# stalled with far more wires overused (runs/pnr/04-routing-density.md). The
# floorplan fixes the block RAMs and multipliers of the tiles first
# (doc/floorplan.rst, runs/pnr/05-floorplan.md). Router2 runs with its
# alternative weights, because with the default ones the overuse turns and
# grows after about ten iterations (runs/pnr/08-multiplier-registers.md).
PNR_PLACE = --placer static --no-tmdriv --router router2 --router2-alt-weights \
            --pre-place $(TOP_FLOORPLAN)

PNR_FLAGS = $(TOP_DEVICE) --json $(TOP_BUILD)/qemt_top.json --lpf $(TOP_LPF) \
            $(PNR_PLACE) --seed $(TOP_SEED) \
            --report $(TOP_BUILD)/qemt_top.report.json --detailed-timing-report \
            --textcfg $(TOP_BUILD)/qemt_top.config -l $(TOP_BUILD)/qemt_top.pnr.log

pnr-top: $(TOP_BUILD)/qemt_top.json $(TOP_LPF) $(TOP_FLOORPLAN)
	@echo 'nextpnr-ecp5 $(PNR_FLAGS)' > $(TOP_BUILD)/qemt_top.pnr.cmd
	nextpnr-ecp5 $(PNR_FLAGS)
	python3 syn/flow/report_top.py --report $(TOP_BUILD)/qemt_top.report.json --clocks doc/clocks.rst

# Every seed, the crossing bounds and the bitstream. nextpnr places on one
# core, so the seeds run side by side under make -j. nextpnr writes its
# report even when it exits with 1 on a hold violation or a failing clock,
# so each seed keeps its status in a file and the other seeds run on.
# judge_seeds.py fails the target unless the committed seed and one other
# meet every check.
TOP_SEED_DIRS    := $(TOP_SEEDS:%=$(TOP_BUILD)/seed%)
FLOW_SEED_TARGET := $(TOP_BUILD)/seed%/qemt_top.report.json

full-top: $(TOP_SEED_DIRS:%=%/qemt_top.report.json)
	python3 syn/flow/judge_seeds.py --clocks doc/clocks.rst --committed $(TOP_SEED) $(TOP_SEED_DIRS)
	python3 scripts/placement_png.py $(TOP_BUILD)/seed$(TOP_SEED)/qemt_top.placed.json $(TOP_BUILD)/placement.png
	ecppack --compress $(TOP_BUILD)/seed$(TOP_SEED)/qemt_top.config $(TOP_BUILD)/qemt_top.bit

$(FLOW_SEED_TARGET): $(TOP_BUILD)/qemt_top.json $(TOP_LPF) $(TOP_FLOORPLAN)
	@mkdir -p $(@D)
	rm -f $@ $(@D)/qemt_top.pnr.log $(@D)/qemt_top.status
	nextpnr-ecp5 $(TOP_DEVICE) --json $< --lpf $(TOP_LPF) $(PNR_PLACE) --seed $* \
	    --report $@ --detailed-timing-report --write $(@D)/qemt_top.placed.json \
	    --textcfg $(@D)/qemt_top.config -l $(@D)/qemt_top.pnr.log; \
	echo $$? > $(@D)/qemt_top.status

# Measurement run with the release placement and routing, in which failing
# clocks are allowed, so that an image that routes but misses timing still
# leaves its report, placement, picture and bitstream. It is not a release
# check, and the committed seed of full-top is not changed by it.
ROUTE_BUILD := $(TOP_BUILD)/route
ROUTE_SEED  ?= 1

route-top: $(TOP_BUILD)/qemt_top.json $(TOP_LPF) $(TOP_FLOORPLAN)
	@mkdir -p $(ROUTE_BUILD)
	nextpnr-ecp5 $(TOP_DEVICE) --json $< --lpf $(TOP_LPF) $(PNR_PLACE) --seed $(ROUTE_SEED) \
	    --timing-allow-fail --report $(ROUTE_BUILD)/qemt_top.report.json --detailed-timing-report \
	    --write $(ROUTE_BUILD)/qemt_top.placed.json --textcfg $(ROUTE_BUILD)/qemt_top.config \
	    -l $(ROUTE_BUILD)/qemt_top.pnr.log
	python3 scripts/placement_png.py $(ROUTE_BUILD)/qemt_top.placed.json $(ROUTE_BUILD)/placement.png
	ecppack --compress $(ROUTE_BUILD)/qemt_top.config $(ROUTE_BUILD)/qemt_top.bit
	-python3 syn/flow/report_top.py --report $(ROUTE_BUILD)/qemt_top.report.json --clocks doc/clocks.rst

# ============================================================================
# Periphery alone
# ============================================================================

# The image with the solver stand-in, placed and routed with the release
# settings to time the periphery, its crossings and the pins while the tiles
# do not fit. The placement picture for runs/ is drawn from this run.
PERIPHERY_BUILD := $(TOP_BUILD)/periphery

pnr-periphery: $(TOP_RTL) syn/standin/solver_core.sv syn/flow/synth_top.tcl $(TOP_LPF)
	@mkdir -p $(PERIPHERY_BUILD)
	SOLVER_STANDIN=1 TOP_BUILD=$(PERIPHERY_BUILD) yosys -q -l $(PERIPHERY_BUILD)/qemt_top.synth.log -c syn/flow/synth_top.tcl
	nextpnr-ecp5 $(TOP_DEVICE) --json $(PERIPHERY_BUILD)/qemt_top.json --lpf $(TOP_LPF) \
	    --placer static --seed $(TOP_SEED) \
	    --report $(PERIPHERY_BUILD)/qemt_top.report.json --detailed-timing-report \
	    --write $(PERIPHERY_BUILD)/qemt_top.placed.json -l $(PERIPHERY_BUILD)/qemt_top.pnr.log
	python3 syn/flow/report_top.py --report $(PERIPHERY_BUILD)/qemt_top.report.json --clocks doc/clocks.rst
	python3 scripts/placement_png.py $(PERIPHERY_BUILD)/qemt_top.placed.json $(PERIPHERY_BUILD)/placement.png
