# Queue manager unit test and lint

REPOSITORY := $(abspath ../../..)
BUILD      ?= $(REPOSITORY)/build/unit/qm
PACKAGE    ?= $(REPOSITORY)/rtl/common/tso_pkg.sv
SOURCES    := $(PACKAGE) $(wildcard $(REPOSITORY)/rtl/qm/*.sv)

.PHONY: test build lint clean

test: build
	$(BUILD)/obj/Vqueue_manager_tb | tee $(BUILD)/test.log
	grep -qE "^[0-9]+ passed, 0 failed$$" $(BUILD)/test.log

# Rebuild every time, so a change of PACKAGE is never hidden by an older binary
build:
	mkdir -p $(BUILD)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module queue_manager_tb \
	  --Mdir $(BUILD)/obj $(SOURCES) queue_manager_tb.sv

lint:
	verilator --lint-only -Wall lint.vlt $(SOURCES) --top-module queue_manager

clean:
	rm -rf $(BUILD)/obj $(BUILD)/test.log
