# Fixed-point model, its tool and its tests
HERE := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
BUILD ?= $(abspath $(HERE)../../build/model)

CXX ?= g++
CXXFLAGS ?= -O2 -Wall -Wextra -Wshadow -Wconversion -Wno-sign-conversion
override CXXFLAGS += -std=c++17 -I$(HERE)include -MMD -MP -pthread

SOURCES := $(wildcard $(HERE)src/*.cpp)
OBJECTS := $(patsubst $(HERE)src/%.cpp,$(BUILD)/obj/%.o,$(SOURCES))
LIBRARY := $(BUILD)/libd2db_model.a
TOOL := $(BUILD)/d2db_model
TESTS := $(BUILD)/d2db_model_tests

.PHONY: all test gate mutants clean
all: $(LIBRARY) $(TOOL) $(TESTS)

$(BUILD)/obj/%.o: $(HERE)src/%.cpp
	@mkdir -p $(dir $@)
	$(CXX) $(CXXFLAGS) -c $< -o $@

$(LIBRARY): $(OBJECTS)
	rm -f $@
	ar rcs $@ $^

$(BUILD)/obj/tools/%.o: $(HERE)tools/%.cpp
	@mkdir -p $(dir $@)
	$(CXX) $(CXXFLAGS) -c $< -o $@

$(BUILD)/obj/tests/%.o: $(HERE)tests/%.cpp
	@mkdir -p $(dir $@)
	$(CXX) $(CXXFLAGS) -c $< -o $@

$(TOOL): $(BUILD)/obj/tools/d2db_model.o $(LIBRARY)
	$(CXX) $(CXXFLAGS) $^ -o $@

TEST_SOURCES := $(wildcard $(HERE)tests/*.cpp)
TEST_OBJECTS := $(patsubst $(HERE)tests/%.cpp,$(BUILD)/obj/tests/%.o,$(TEST_SOURCES))

$(TESTS): $(TEST_OBJECTS) $(LIBRARY)
	$(CXX) $(CXXFLAGS) $^ -o $@

test: $(TESTS)
	$(TESTS)

gate: $(TOOL)
	$(TOOL) gate

# planted faults, each must fail the tests; about 7 minutes
mutants:
	$(HERE)tests/mutants.sh $(BUILD)/mutants

clean:
	rm -rf $(BUILD)

-include $(OBJECTS:.o=.d) $(TEST_OBJECTS:.o=.d) $(BUILD)/obj/tools/d2db_model.d
