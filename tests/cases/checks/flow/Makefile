# ============================================================================
# Makefile  Place-and-route recipes for the flow check
# ============================================================================

DEVICE   = --85k --package CABGA554 --speed 8
PLACE    = --placer static --seed $(SEED)
SEED    := 1
NEXTPNR  = nextpnr-ecp5
FLAGS    = $(DEVICE) --json top.json --lpf top.lpf $(PLACE)
LOOSE    = --timing-allow-fail

.PHONY: clean-pnr dash or-true or-colon then-true allow-fail allow-unconstrained ignore-loops \
        target-variable pipe later-line no-nextpnr ignored

# Clean
clean-pnr:
	@echo '$(NEXTPNR) $(FLAGS)' > top.cmd
	$(NEXTPNR) $(FLAGS) --report top.report.json -l top.pnr.log && echo routed

out/seed%/top.report.json:
	@mkdir -p $(@D)
	nextpnr-ecp5 $(DEVICE) --json top.json --lpf top.lpf --seed $* \
	    --report $@ -l $(@D)/top.pnr.log > $(@D)/top.out 2>&1; \
	echo $$? > $(@D)/top.status

# Status lost
dash:
	-nextpnr-ecp5 $(FLAGS)

or-true:
	nextpnr-ecp5 $(FLAGS) || true

or-colon:
	$(NEXTPNR) $(FLAGS) || :

then-true:
	nextpnr-ecp5 $(FLAGS); true

pipe:
	nextpnr-ecp5 $(FLAGS) 2>&1 | tee top.out

later-line:
	-@mkdir -p out && \
	    nextpnr-ecp5 $(FLAGS)

ignored:
	nextpnr-ecp5 $(FLAGS)

.IGNORE: ignored

# Options
allow-fail:
	nextpnr-ecp5 $(FLAGS) $(LOOSE)

allow-unconstrained:
	nextpnr-ecp5 $(FLAGS) --lpf-allow-unconstrained

ignore-loops:
	nextpnr-ecp5 $(FLAGS) --ignore-loops

target-variable: PLACE += --timing-allow-fail
target-variable:
	nextpnr-ecp5 $(FLAGS)

out/loose%/top.report.json: PLACE += --ignore-loops
out/loose%/top.report.json:
	nextpnr-ecp5 $(FLAGS) --report $@; echo $$? > $(@D)/top.status

# No place and route
no-nextpnr:
	yosys -q -p 'synth_ecp5 -json top.json' top.v
