BUILD ?= ../build/model
CXX ?= g++
CXXFLAGS ?= -std=c++17 -O2 -Wall -Wextra -Werror
CPPFLAGS += -Iinclude
ROOT := ..
CASES := $(ROOT)/tests/cases

LIB_SOURCES := $(wildcard src/*.cpp)
LIB_OBJECTS := $(patsubst src/%.cpp,$(BUILD)/obj/%.o,$(LIB_SOURCES))
LIB := $(BUILD)/libmtfmodel.a
TOOLS := $(BUILD)/mtf_model $(BUILD)/mtf_generate $(BUILD)/check_formats
TEST_SOURCES := $(wildcard tests/*.cpp)
UNIT_TESTS := $(BUILD)/unit_tests

.PHONY: all test cases expected model-stats clean

all: $(LIB) $(TOOLS) $(UNIT_TESTS)

# LIBRARY
$(BUILD)/obj/%.o: src/%.cpp $(wildcard include/mtf/*.h)
	@mkdir -p $(dir $@)
	$(CXX) $(CPPFLAGS) $(CXXFLAGS) -c $< -o $@

$(LIB): $(LIB_OBJECTS)
	@mkdir -p $(dir $@)
	rm -f $@
	ar rcs $@ $^

# TOOLS
$(BUILD)/mtf_model: tools/mtf_model.cpp tools/statistics.cpp tools/statistics.h $(LIB)
	$(CXX) $(CPPFLAGS) -Itools $(CXXFLAGS) tools/mtf_model.cpp tools/statistics.cpp $(LIB) -o $@

$(BUILD)/mtf_generate: tools/mtf_generate.cpp tools/generator.cpp tools/generator.h $(LIB)
	$(CXX) $(CPPFLAGS) -Itools $(CXXFLAGS) tools/mtf_generate.cpp tools/generator.cpp $(LIB) -o $@

$(BUILD)/check_formats: tools/check_formats.cpp $(LIB)
	$(CXX) $(CPPFLAGS) $(CXXFLAGS) tools/check_formats.cpp $(LIB) -o $@

$(UNIT_TESTS): $(TEST_SOURCES) tests/unit_test.h tools/generator.cpp tools/generator.h $(LIB)
	$(CXX) $(CPPFLAGS) -Itests -Itools $(CXXFLAGS) $(TEST_SOURCES) tools/generator.cpp $(LIB) -o $@

# TESTS
test: all
	sh tests/run_tests.sh $(BUILD) $(CASES)

# GENERATED CASES
cases: $(BUILD)/mtf_generate
	sh tools/make_cases.sh $(BUILD) $(CASES)

expected: $(BUILD)/mtf_model
	for case in $(CASES)/*.frames; do $(BUILD)/mtf_model $$case -o $${case%.frames}.expected || exit 1; done

model-stats: $(BUILD)/mtf_generate $(BUILD)/mtf_model
	sh tools/model_stats.sh $(BUILD) $(ROOT)/runs/model-stats.md

clean:
	rm -rf $(BUILD)
