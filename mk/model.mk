# ============================================================================
# model.mk  Bit-exact model build and unit tests
# ============================================================================

BUILD ?= build

include model/sources.mk

MODEL_BUILD    := $(BUILD)/model
MODEL_CXX      ?= g++
MODEL_CXXFLAGS ?= -std=c++17 -O2 -Wall -Wextra

MODEL_LIBRARY_OBJECTS := $(MODEL_LIBRARY_SOURCES:%.cpp=$(MODEL_BUILD)/%.o)
MODEL_TEST_OBJECTS    := $(MODEL_TEST_SOURCES:%.cpp=$(MODEL_BUILD)/%.o)
MODEL_PROGRAMS        := $(MODEL_BUILD)/qemt_model $(MODEL_BUILD)/qemt_acc $(MODEL_BUILD)/test_model

.PHONY: model test-model
model: $(MODEL_BUILD)/qemt_model $(MODEL_BUILD)/qemt_acc

test-model: $(MODEL_PROGRAMS)
	sh tests/model/run_tests.sh $(MODEL_BUILD)

# ============================================================================
# Compile and link
# ============================================================================

$(MODEL_BUILD)/%.o: %.cpp
	@mkdir -p $(dir $@)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) -Imodel -MMD -MP -c $< -o $@

$(MODEL_BUILD)/qemt_model: $(MODEL_BUILD)/model/qemt_model.o $(MODEL_LIBRARY_OBJECTS)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) $^ -o $@

$(MODEL_BUILD)/qemt_acc: $(MODEL_BUILD)/model/qemt_acc.o $(MODEL_LIBRARY_OBJECTS)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) $^ -o $@

$(MODEL_BUILD)/test_model: $(MODEL_TEST_OBJECTS) $(MODEL_LIBRARY_OBJECTS)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) $^ -o $@

-include $(wildcard $(MODEL_BUILD)/model/*.d $(MODEL_BUILD)/tests/model/*.d)
