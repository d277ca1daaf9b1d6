# Reference model build

MODEL_BUILD ?= build/model
MODEL_CXX ?= g++
MODEL_CXXFLAGS ?= -std=c++17 -O2 -fPIC -Wall -Wextra -Werror
MODEL_LIBRARY_SOURCES := model/tso_model.cpp model/tso_case.cpp
MODEL_OBJECTS := $(patsubst model/%.cpp,$(MODEL_BUILD)/%.o,$(MODEL_LIBRARY_SOURCES))
MODEL_HEADERS := model/tso_model.h model/tso_case.h

.PHONY: model-build model-test model-test-fail-once

model-build: $(MODEL_BUILD)/libtso_model.a $(MODEL_BUILD)/tso_model

$(MODEL_BUILD)/%.o: model/%.cpp $(MODEL_HEADERS)
	@mkdir -p $(MODEL_BUILD)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) -c $< -o $@

$(MODEL_BUILD)/libtso_model.a: $(MODEL_OBJECTS)
	ar rcs $@ $^

$(MODEL_BUILD)/tso_model: model/tso_model_main.cpp $(MODEL_BUILD)/libtso_model.a $(MODEL_HEADERS)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) -Imodel $< $(MODEL_BUILD)/libtso_model.a -o $@

$(MODEL_BUILD)/test_model: tests/model/test_model.cpp $(MODEL_BUILD)/libtso_model.a $(MODEL_HEADERS)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) -Imodel $< $(MODEL_BUILD)/libtso_model.a -o $@

model-test: $(MODEL_BUILD)/test_model
	python3 tests/cases/model/vxlan_cases.py --check tests/cases/model
	python3 tests/cases/model/jumbo_cases.py --check tests/cases/model
	$(MODEL_BUILD)/test_model tests/cases/model

model-test-fail-once: $(MODEL_BUILD)/test_model
	MODEL_BUILD=$(MODEL_BUILD) bash tests/model/fail_once.sh
