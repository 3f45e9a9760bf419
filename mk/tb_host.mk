# ============================================================================
# mk/tb_host.mk  Pin-level testbench of the host port
# ============================================================================

BUILD ?= build

TB_HOST_DIR       := $(BUILD)/tb_host
TB_HOST_BIN       := $(TB_HOST_DIR)/host_tb
TB_HOST_PHY_RESET := 200
TB_HOST_JOBS      ?= 8

TB_HOST_MODULES   := host_port host_rgmii_io host_rx_mac host_crc32 host_rx_parse \
                     host_exec host_tx host_counters
TB_HOST_COMMON    := sync_bits reset_sync pair_reset cdc_fifo
TB_HOST_RTL       := $(addprefix rtl/host/,$(addsuffix .sv,$(TB_HOST_MODULES))) \
                     $(addprefix rtl/common/,$(addsuffix .sv,$(TB_HOST_COMMON)))
TB_HOST_RTL_MORE  := $(filter-out $(TB_HOST_RTL),$(sort $(wildcard rtl/host/*.sv rtl/common/*.sv)))
TB_HOST_SV        := tb/host/host_ddr_cells.sv $(TB_HOST_RTL) $(TB_HOST_RTL_MORE)
TB_HOST_CPP       := tb/host/host_tb.cpp
TB_HOST_HEADERS   := tb/host/host_bench.h tb/host/host_frames.h tb/host/host_reference.h

.PHONY: test-tb-host tb-host-build

# ----------------------------------------------------------------------------
# CI
# ----------------------------------------------------------------------------

test-tb-host: $(TB_HOST_BIN)
	python3 tests/tb_host/run_tb_host.py --binary $(TB_HOST_BIN) \
	    --cases tests/cases/host_link --out $(TB_HOST_DIR)

tb-host-build: $(TB_HOST_BIN)

# ----------------------------------------------------------------------------
# Verilator build
# ----------------------------------------------------------------------------

# PHY_RESET_CYCLES is cut to keep the runs short. The harness checks the
# pulse against the same value.
$(TB_HOST_BIN): $(TB_HOST_SV) $(TB_HOST_CPP) $(TB_HOST_HEADERS) mk/tb_host.mk
	@mkdir -p $(@D)
	verilator --cc --exe --build -j $(TB_HOST_JOBS) --top-module host_port \
	    -GPHY_RESET_CYCLES=$(TB_HOST_PHY_RESET) -Wno-fatal -Wno-DECLFILENAME \
	    --x-assign unique --x-initial unique \
	    -CFLAGS "-O2 -std=c++17 -DTB_PHY_RESET_CYCLES=$(TB_HOST_PHY_RESET) -I$(abspath tb/host)" \
	    -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O2 OPT_GLOBAL=-O2" \
	    --Mdir $(@D)/obj $(TB_HOST_SV) $(abspath $(TB_HOST_CPP)) -o host_tb \
	    > $(@D)/build.log 2>&1 || { tail -40 $(@D)/build.log; exit 1; }
	cp $(@D)/obj/host_tb $@
