# ============================================================================
# formal.mk  Formal equivalence proofs of solver units
# ============================================================================

BUILD ?= build

FORMAL_BUILD := $(BUILD)/formal
FORMAL_PROOFS := align_equiv

ALIGN_SBY  := formal/align/align_equiv.sby
ALIGN_DEPS := $(ALIGN_SBY) formal/align/align_equiv.sv rtl/solver/operand_align.sv

# Planted faults in each miter, each of which its proof must reject
ALIGN_PLANTED := field early frame

FORMAL_STAMPS := $(FORMAL_PROOFS:%=$(FORMAL_BUILD)/%_prove.pass) \
                 $(ALIGN_PLANTED:%=$(FORMAL_BUILD)/align_equiv_planted_%.pass)

.PHONY: test-formal formal-tool

test-formal: $(FORMAL_STAMPS)
	@echo "formal: proved $(FORMAL_PROOFS), $(words $(ALIGN_PLANTED)) planted faults rejected"
	@cat $(^:.pass=.summary)

formal-tool:
	@command -v sby >/dev/null || { echo "formal: sby is not installed"; exit 1; }
	@command -v yices-smt2 >/dev/null || { echo "formal: yices-smt2 is not installed"; exit 1; }

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

# $(call formal_prove,proof,sby file)
# The status file is checked as well as the exit code, so a run that dies
# before it writes one fails. Every task has a prefix of its own, because
# sby keeps one status database per prefix and the tasks run side by side
# under make -j.
define formal_prove
	@mkdir -p $(FORMAL_BUILD)
	@echo "formal: proving $(1)"
	@rm -rf $(FORMAL_BUILD)/$(1)_prove $(FORMAL_BUILD)/$(1)_prove_prove
	@sby -f --prefix $(FORMAL_BUILD)/$(1)_prove $(2) prove > $(FORMAL_BUILD)/$(1)_prove.log 2>&1; rc=$$?; \
	 status=$$(cut -d' ' -f1 $(FORMAL_BUILD)/$(1)_prove_prove/status 2>/dev/null); \
	 if [ $$rc -ne 0 ] || [ "$$status" != PASS ]; then \
	   tail -5 $(FORMAL_BUILD)/$(1)_prove.log; \
	   echo "formal: $(1) not proved ($${status:-no status}, exit $$rc), log in $(FORMAL_BUILD)/$(1)_prove.log"; exit 1; \
	 fi; \
	 printf '%-32s %-9s %s\n' $(1)_prove pass "$$(sed -n 's/.*summary: *\(successful proof.*\)/\1/p' $(FORMAL_BUILD)/$(1)_prove.log)" \
	   > $(FORMAL_BUILD)/$(1)_prove.summary
	@touch $@
endef

$(FORMAL_BUILD)/align_equiv_prove.pass: $(ALIGN_DEPS) | formal-tool
	$(call formal_prove,align_equiv,$(ALIGN_SBY))


# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------

# $(call formal_planted,proof,sby file), fault name in $*
# A planted fault counts only as a FAIL (exit 2). An error or a timeout
# says nothing about the miter, so it fails the target.
define formal_planted
	@mkdir -p $(FORMAL_BUILD)
	@echo "formal: $(1) planted fault $*"
	@rm -rf $(FORMAL_BUILD)/$(1)_planted_$* $(FORMAL_BUILD)/$(1)_planted_$*_planted_$*
	@sby -f --prefix $(FORMAL_BUILD)/$(1)_planted_$* $(2) planted_$* > $(FORMAL_BUILD)/$(1)_planted_$*.log 2>&1; rc=$$?; \
	 status=$$(cut -d' ' -f1 $(FORMAL_BUILD)/$(1)_planted_$*_planted_$*/status 2>/dev/null); \
	 if [ $$rc -ne 2 ] || [ "$$status" != FAIL ]; then \
	   tail -5 $(FORMAL_BUILD)/$(1)_planted_$*.log; \
	   echo "formal: $(1) planted fault $* was not caught ($${status:-no status}, exit $$rc), log in $(FORMAL_BUILD)/$(1)_planted_$*.log"; exit 1; \
	 fi; \
	 printf '%-32s %-9s %s\n' $(1)_planted_$* rejected "$$(sed -n 's/.*summary: *\(failed assertion .*\)/\1/p' $(FORMAL_BUILD)/$(1)_planted_$*.log | head -1)" \
	   > $(FORMAL_BUILD)/$(1)_planted_$*.summary
	@touch $@
endef

$(FORMAL_BUILD)/align_equiv_planted_%.pass: $(ALIGN_DEPS) | formal-tool
	$(call formal_planted,align_equiv,$(ALIGN_SBY))

