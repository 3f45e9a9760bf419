# ============================================================================
# ci.mk  Aggregate CI target, fault check and constraint checks
# ============================================================================

BUILD ?= build

CI_BUILD := $(BUILD)/ci

# ============================================================================
# CI targets
# ============================================================================

# Every area's CI target is listed here and never added to test as a
# prerequisite. A listed target that no mk file defines fails the run.
CI_TARGETS := \
    lint-solver \
    lint-solver-wide \
    lint-top \
    test-model \
    test-host \
    test-wide \
    test-host-link \
    test-host-stream-smoke \
    test-capture-smoke \
    test-flash-smoke \
    test-tb \
    test-tb-host \
    test-top \
    test-doc \
    test-ci \
    check-constraints \
    check-flow \
    check-sync \
    synth-top \
    pack-top \
    fit-top \
    floorplan-top \
    test-faults \
    test-formal \
    test-dsp \
    test-sdram-model \
    test-capture \
    test-flash \
    test-solver-wide

# Listed misses: checks that run in every CI run and are known to fail, each
# with its entry in the README's known issues. The run passes with them, and
# fails if one of them starts to pass, so the list is kept true.
CI_KNOWN_MISSES :=

CI_DEFINED  := $(shell sed -n 's/^\(test-[A-Za-z0-9_-]*\) *:.*/\1/p' $(wildcard mk/*.mk))
CI_UNLISTED := $(sort $(filter-out $(CI_TARGETS),$(CI_DEFINED)))
CI_STAMPS   := $(CI_TARGETS:%=$(CI_BUILD)/pass/%)

.PHONY: test ci-targets test-ci check-constraints check-flow check-sync check-pnr test-faults

test:
	@rm -rf $(CI_BUILD)/pass
	@mkdir -p $(CI_BUILD)/pass
	@date +%s > $(CI_BUILD)/start
	-@$(MAKE) -k --no-print-directory --output-sync=target ci-targets
	@start=$$(cat $(CI_BUILD)/start); passed=0; failed=0; \
	printf '\n%-22s %-8s %s\n' target result 'done at'; \
	unexpected=0; \
	for target in $(CI_TARGETS); do \
	    listed=0; \
	    for miss in $(CI_KNOWN_MISSES); do [ $$miss = $$target ] && listed=1; done; \
	    if [ -f $(CI_BUILD)/pass/$$target ]; then \
	        passed=$$((passed + 1)); \
	        if [ $$listed = 1 ]; then \
	            unexpected=$$((unexpected + 1)); \
	            printf '%-22s %-8s %s\n' $$target pass 'listed as a miss but passed: take it off the list'; \
	        else \
	            printf '%-22s %-8s %5d s\n' $$target pass $$(( $$(cat $(CI_BUILD)/pass/$$target) - start )); \
	        fi; \
	    else \
	        failed=$$((failed + 1)); \
	        if [ $$listed = 1 ]; then \
	            printf '%-22s %-8s %s\n' $$target FAIL 'listed miss, see the known issues'; \
	        else \
	            unexpected=$$((unexpected + 1)); \
	            printf '%-22s %-8s\n' $$target FAIL; \
	        fi; \
	    fi; \
	done; \
	for target in $(CI_UNLISTED); do \
	    failed=$$((failed + 1)); unexpected=$$((unexpected + 1)); \
	    printf '%-22s %-8s %s\n' $$target FAIL 'defined but not in CI_TARGETS'; \
	done; \
	for target in $^; do \
	    failed=$$((failed + 1)); unexpected=$$((unexpected + 1)); \
	    printf '%-22s %-8s %s\n' $$target FAIL 'added to test as a prerequisite'; \
	done; \
	echo "elapsed $$(( $$(date +%s) - start )) s"; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$unexpected -eq 0 ]

ci-targets: $(CI_STAMPS)

$(CI_STAMPS): $(CI_BUILD)/pass/%: %
	@date +%s > $@

# ============================================================================
# Checker unit tests
# ============================================================================

test-ci:
	python3 -m pytest -q -p no:cacheprovider --basetemp=$(CI_BUILD)/pytest tests/ci

# ============================================================================
# Constraints and flow options
# ============================================================================

TRELLIS_DATABASE ?= /usr/local/share/trellis/database

check-constraints:
	python3 scripts/check_constraints.py --top rtl/top/qemt_top.sv --module qemt_top \
	    --lpf constraints/qemt.lpf --clocks doc/clocks.rst \
	    --database $(TRELLIS_DATABASE) --expect-ports 235

# The flow's own mk file sets FLOW_PNR_TARGET to the target that places and
# routes the release image and FLOW_SEED_TARGET to the seed rule of the
# release. Their commands are read from a dry run and from the make
# database, so the nextpnr-ecp5 call must stand in a recipe and not inside a
# script.
FLOW_PNR_TARGET ?= pnr-top

# The pack step of CI is held to the same options, less the placement.
FLOW_PACK_TARGET ?= pack-top

check-flow:
	@mkdir -p $(CI_BUILD)
	$(MAKE) --no-print-directory -n -B $(FLOW_PNR_TARGET) > $(CI_BUILD)/flow-commands.txt
	python3 scripts/check_pnr_report.py --command $(CI_BUILD)/flow-commands.txt --command-only
	$(MAKE) --no-print-directory -n -B $(subst %,1,$(FLOW_SEED_TARGET)) > $(CI_BUILD)/seed-commands.txt
	python3 scripts/check_pnr_report.py --command $(CI_BUILD)/seed-commands.txt --command-only
	$(MAKE) --no-print-directory -pn $(FLOW_PNR_TARGET) > $(CI_BUILD)/flow-database.txt
	python3 scripts/check_flow.py --database $(CI_BUILD)/flow-database.txt \
	    --target '$(FLOW_PNR_TARGET)' --target '$(FLOW_SEED_TARGET)'
	$(MAKE) --no-print-directory -n -B $(FLOW_PACK_TARGET) > $(CI_BUILD)/pack-commands.txt
	python3 scripts/check_pnr_report.py --command $(CI_BUILD)/pack-commands.txt --command-only --permit pack-only

# Outside CI, after a place and route. The flow records its command line.
PNR_REPORT  ?= $(BUILD)/top/qemt_top.report.json
PNR_LOG     ?= $(BUILD)/top/qemt_top.pnr.log
PNR_COMMAND ?= $(BUILD)/top/qemt_top.pnr.cmd

check-pnr:
	python3 scripts/check_pnr_report.py --report $(PNR_REPORT) --log $(PNR_LOG) --command $(PNR_COMMAND)

# ============================================================================
# Synchronizer inputs
# ============================================================================

# A decode that feeds a synchronizer can pulse while its inputs change, and
# the other domain may sample the pulse, so every synchronizer input must
# leave a flop. The check reads the flat netlist before mapping, where a
# decode is still a cell of its own.
SYNC_BUILD := $(BUILD)/sync

check-sync:
	@mkdir -p $(SYNC_BUILD)
	TOP_BUILD=$(SYNC_BUILD) yosys -q -l $(SYNC_BUILD)/flatten.log -c syn/flow/flatten_top.tcl
	python3 scripts/check_sync_inputs.py $(SYNC_BUILD)/qemt_top.flat.json

# ============================================================================
# Planted faults
# ============================================================================

FAULT_JOBS ?= 4

test-faults:
	python3 scripts/faults.py --build-dir $(BUILD) run --jobs $(FAULT_JOBS)
