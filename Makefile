# ============================================================================
# Makefile  Build, test and implementation targets
# ============================================================================

BUILD ?= build
export BUILD

.DEFAULT_GOAL := test

include $(sort $(wildcard mk/*.mk))
