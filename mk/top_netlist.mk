# ============================================================================
# top_netlist.mk  Testbench smoke case on the synthesized netlist
# ============================================================================

BUILD ?= build

NETLIST_BUILD := $(BUILD)/netlist
NETLIST_WORK  := $(NETLIST_BUILD)/work
NETLIST_JOBS  ?= 4
NETLIST_CASE  := $(TB_CASES)/small

.PHONY: netlist-tb

# ============================================================================
# Structural Verilog of the whole image
# ============================================================================

# The netlist of synth-top is written out unchanged. The planted copy has the
# function of one LUT inverted, the LUT that feeds a DAC data pin.
$(NETLIST_BUILD)/synth/qemt_top.v: $(TOP_BUILD)/qemt_top.json
	@mkdir -p $(@D)
	yosys -q -p 'read_json $<; write_verilog -noattr $@'

$(NETLIST_BUILD)/planted/qemt_top.v: $(TOP_BUILD)/qemt_top.json tests/tb/netlist_fault.py
	@mkdir -p $(@D)
	python3 tests/tb/netlist_fault.py $< $(@D)/qemt_top.json --pin dac_d --bit 0
	yosys -q -p 'read_json $(@D)/qemt_top.json; write_verilog -noattr $@'

# ============================================================================
# Verilator builds
# ============================================================================

# Verilator keeps the first of two modules with one name, so the project's
# models are read ahead of cells_sim.v. They stand in for its DP16KD, a bare
# blackbox, and its TRELLIS_IO, which Verilator cannot build, and add the
# cells that it lacks. Any other module that they replace fails the build.
NETLIST_MODELS   := tb/ecp5_netlist.sv tb/ecp5_sim.sv $(YOSYS_DATA)/ecp5/cells_sim.v
NETLIST_REPLACED := DP16KD TRELLIS_IO

NETLIST_VERILATOR := verilator --cc --exe --build -j $(NETLIST_JOBS) -Wno-fatal -Wno-lint -Wno-style \
                     -I$(YOSYS_DATA)/ecp5 +define+NO_INCLUDES --top-module tb_top +define+QEMT_NETLIST \
                     -CFLAGS "-O1 -std=c++17 -DQEMT_NETLIST" \
                     -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1"

NETLIST_TB_DEPS := $(NETLIST_MODELS) tb/tb_top.sv $(TB_TOP_CPP) tb/tb_clock.h tb/tb_files.h

# name
define NETLIST_TB
$(NETLIST_BUILD)/$(1)/tb_top: $(NETLIST_BUILD)/$(1)/qemt_top.v $(NETLIST_TB_DEPS)
	@mkdir -p $$(@D)
	$(NETLIST_VERILATOR) --Mdir $$(@D)/obj $(NETLIST_MODELS) $$< tb/tb_top.sv \
	    $(abspath $(TB_TOP_CPP)) -o tb_top > $$(@D)/build.log 2>&1 \
	    || { tail -30 $$(@D)/build.log; exit 1; }
	@replaced="$$$$(sed -n "s/.*Duplicate declaration of module: '\(.*\)'/\1/p" $$(@D)/build.log | sort -u | xargs)"; \
	    [ "$$$$replaced" = "$(NETLIST_REPLACED)" ] \
	    || { echo "cell models replaced: $$$$replaced, expected $(NETLIST_REPLACED)"; exit 1; }
	cp $$(@D)/obj/tb_top $$@.new && mv $$@.new $$@
endef

$(eval $(call NETLIST_TB,synth))
$(eval $(call NETLIST_TB,planted))

# ============================================================================
# Smoke case
# ============================================================================

NETLIST_RUN_SET := --set NETLIST=$(NETLIST_BUILD)/synth/tb_top --set PLANTED=$(NETLIST_BUILD)/planted/tb_top \
                   --set RTL=$(TB_TOP) --set CASE=$(NETLIST_CASE) \
                   --set HOST=$(TB_CASES)/host/small.case --set WORK=$(NETLIST_WORK)

# The RTL runs the same pin-only case first, so that a netlist failure is
# the netlist's and not the case's. Each netlist check also runs once on a
# planted fault and must fail with its own message.
netlist-tb: $(NETLIST_BUILD)/synth/tb_top $(NETLIST_BUILD)/planted/tb_top $(TB_TOP) \
            $(NETLIST_CASE)/tile.trace $(TB_CASES)/host/small.case
	@rm -rf $(NETLIST_WORK) && mkdir -p $(NETLIST_WORK)
	python3 tests/tb/run_tests.py tests/tb/netlist_tests.json --logs $(NETLIST_BUILD)/logs \
	    --jobs $(NETLIST_JOBS) $(NETLIST_RUN_SET)
