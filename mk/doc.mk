# ============================================================================
# doc.mk  Document parse and numbering check
# ============================================================================

BUILD ?= build

DOC_BUILD := $(BUILD)/doc
DOC_DIR   ?= doc

.PHONY: test-doc

# The second step feeds the checker a known broken table and fails unless it
# is rejected, so a checker that passes everything cannot go unnoticed.
test-doc:
	@mkdir -p $(DOC_BUILD)
	python3 scripts/check_docs.py $(DOC_DIR)
	@if python3 scripts/check_docs.py tests/cases/doc/broken_table.rst > $(DOC_BUILD)/broken_table.log 2>&1; then \
	    echo "check_docs.py accepted tests/cases/doc/broken_table.rst"; exit 1; \
	fi
	@grep -q 'Malformed table' $(DOC_BUILD)/broken_table.log || \
	    { echo "check_docs.py rejected broken_table.rst for another reason"; cat $(DOC_BUILD)/broken_table.log; exit 1; }
	@echo "check_docs.py rejects the broken table"
