# Flow model library, unit tests and load studies
BUILD ?= ../build/model
CXX ?= g++
CXXFLAGS ?= -O2
CXXFLAGS += -std=c++17 -Wall -Wextra -Iinclude -Isrc

OBJECTS := $(BUILD)/obj
LIBRARY := $(BUILD)/libflowmodel.a
LIBRARY_SOURCES := src/hash.cpp src/frames.cpp src/splice_table.cpp src/cookie.cpp src/hold_buffer.cpp src/flow_model.cpp
TEST_SOURCES := $(wildcard tests/*.cpp)
STUDY_SOURCES := $(wildcard loadstudy/*.cpp)
HEADERS := $(wildcard include/*.h src/*.h tests/*.h loadstudy/*.h)

.PHONY: lib test loadstudy clean

lib: $(LIBRARY)

$(OBJECTS)/%.o: %.cpp $(HEADERS)
	@mkdir -p $(dir $@)
	$(CXX) $(CXXFLAGS) -c $< -o $@

$(LIBRARY): $(LIBRARY_SOURCES:%.cpp=$(OBJECTS)/%.o)
	@mkdir -p $(dir $@)
	rm -f $@
	ar rcs $@ $^

$(BUILD)/model_tests: $(TEST_SOURCES:%.cpp=$(OBJECTS)/%.o) $(LIBRARY)
	$(CXX) $(CXXFLAGS) $^ -o $@

$(BUILD)/loadstudy: $(STUDY_SOURCES:%.cpp=$(OBJECTS)/%.o) $(LIBRARY)
	$(CXX) $(CXXFLAGS) $^ -o $@

test: $(BUILD)/model_tests
	$(BUILD)/model_tests

loadstudy: $(BUILD)/loadstudy

clean:
	rm -rf $(BUILD)
