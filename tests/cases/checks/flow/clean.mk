# ============================================================================
# clean.mk  Release place-and-route rules for the flow check
# ============================================================================

BUILD ?= build

TOP_BUILD  := $(BUILD)/top
TOP_LPF    := constraints/qemt.lpf
TOP_DEVICE := --85k --package CABGA554 --speed 8
TOP_SEEDS  := 1 2 3 4

PNR_PLACE = --placer static --no-tmdriv --router router2

.PHONY: pnr-top full-top route-top

pnr-top: $(TOP_BUILD)/qemt_top.json
	nextpnr-ecp5 $(TOP_DEVICE) --json $< --lpf $(TOP_LPF) $(PNR_PLACE) --seed 1 \
	    --report $(TOP_BUILD)/qemt_top.report.json -l $(TOP_BUILD)/qemt_top.pnr.log

full-top: $(TOP_SEEDS:%=$(TOP_BUILD)/seed%/qemt_top.report.json)
	python3 syn/flow/judge_seeds.py --clocks doc/clocks.rst --committed 1 $(TOP_SEEDS:%=$(TOP_BUILD)/seed%)

$(TOP_BUILD)/seed%/qemt_top.report.json: $(TOP_BUILD)/qemt_top.json
	@mkdir -p $(@D)
	nextpnr-ecp5 $(TOP_DEVICE) --json $< --lpf $(TOP_LPF) $(PNR_PLACE) --seed $* \
	    --report $@ -l $(@D)/qemt_top.pnr.log

# Not a release target, so its options and ignored status are allowed
route-top: $(TOP_BUILD)/qemt_top.json
	nextpnr-ecp5 $(TOP_DEVICE) --json $< --lpf $(TOP_LPF) $(PNR_PLACE) --timing-allow-fail \
	    --report $(TOP_BUILD)/route/qemt_top.report.json
	-python3 syn/flow/report_top.py --report $(TOP_BUILD)/route/qemt_top.report.json
