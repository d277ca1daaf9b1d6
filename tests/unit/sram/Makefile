# SRAM controller unit test
ROOT    ?= $(abspath ../../..)
BUILD   ?= $(ROOT)/build/unit/sram
PACKAGE ?= $(ROOT)/rtl/common/tso_pkg.sv
RTL     := $(PACKAGE) $(ROOT)/rtl/sram/sram_crossing_fifo.sv $(ROOT)/rtl/sram/sram_controller.sv
PRIMS   := $(addprefix $(ROOT)/sim/prim/,BB.sv IDDRX1F.sv ODDRX1F.sv OFS1P3BX.sv)
FAULTS  := valid_late hold_short latency silent_corruption write_parity split_burst no_reissue contention

.PHONY: test lint faults ooc

test: $(BUILD)/Vsram_controller_tb
	$(BUILD)/Vsram_controller_tb | tee $(BUILD)/test.log
	grep -q " 0 failed" $(BUILD)/test.log

$(BUILD)/Vsram_controller_tb: $(RTL) $(PRIMS) zbt_sram_model.sv sram_controller_tb.sv
	mkdir -p $(BUILD)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module sram_controller_tb \
	  -Mdir $(BUILD) $(RTL) $(PRIMS) zbt_sram_model.sv sram_controller_tb.sv -o Vsram_controller_tb

# Build with the SRAM clock one VCO step earlier or later than the design's
$(BUILD)/steps%/Vsram_controller_tb: $(RTL) $(PRIMS) zbt_sram_model.sv sram_controller_tb.sv
	mkdir -p $(BUILD)/steps$*
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module sram_controller_tb \
	  -GSRAM_CAPTURE_STEPS=$* -Mdir $(BUILD)/steps$* $(RTL) $(PRIMS) zbt_sram_model.sv sram_controller_tb.sv \
	  -o Vsram_controller_tb

lint:
	verilator --lint-only -Wall lint.vlt $(RTL) $(PRIMS) --top-module sram_controller

# Run each planted fault, which must fail, and the read data at the edges of the read window, which must pass
# A fault is NAME:BUILD:OPTIONS, the options separated by commas.
FAULT_RUNS := $(foreach fault,$(FAULTS),$(fault):.:+fault=$(fault)) capture_steps_1:steps1: capture_steps_3:steps3:
EDGE_RUNS  := valid_9.2ns:.:+valid_delay=9.2 hold_2.3ns:.:+hold_delay=2.3

faults: $(BUILD)/Vsram_controller_tb $(BUILD)/steps1/Vsram_controller_tb $(BUILD)/steps3/Vsram_controller_tb
	@missed=0; caught=0; \
	for run in $(FAULT_RUNS); do \
	  name=$${run%%:*}; rest=$${run#*:}; folder=$${rest%%:*}; options=$$(echo $${rest#*:} | tr , " "); \
	  echo "fault $$name"; \
	  $(BUILD)/$$folder/Vsram_controller_tb $$options > $(BUILD)/fault_$$name.log 2>&1; \
	  grep -E "^FAIL" $(BUILD)/fault_$$name.log | head -3 | sed 's/^/  /'; \
	  grep -E "^[0-9]+ passed," $(BUILD)/fault_$$name.log | sed 's/^/  /'; \
	  if grep -qE "^[0-9]+ passed, [1-9][0-9]* failed" $(BUILD)/fault_$$name.log; then caught=$$((caught + 1)); \
	  else echo "  fault $$name was not caught"; missed=$$((missed + 1)); fi; \
	done; \
	for run in $(EDGE_RUNS); do \
	  name=$${run%%:*}; rest=$${run#*:}; folder=$${rest%%:*}; options=$$(echo $${rest#*:} | tr , " "); \
	  echo "edge $$name"; \
	  $(BUILD)/$$folder/Vsram_controller_tb $$options > $(BUILD)/edge_$$name.log 2>&1; \
	  grep -E "^[0-9]+ passed," $(BUILD)/edge_$$name.log | sed 's/^/  /'; \
	  if grep -qE "^[0-9]+ passed, 0 failed" $(BUILD)/edge_$$name.log; then caught=$$((caught + 1)); \
	  else echo "  edge $$name failed"; missed=$$((missed + 1)); fi; \
	done; \
	echo "faults: $$caught of $(words $(FAULT_RUNS) $(EDGE_RUNS)) as expected, $$missed not"; \
	test $$missed -eq 0

# Out-of-context build at a third above each clock
ooc:
	cd $(ROOT) && OOC_BUILD=$(BUILD)/ooc bash flow/ooc.sh sram_controller 1 clk_core=100 clk_sram=133 -- \
	  rtl/sram/sram_crossing_fifo.sv rtl/sram/sram_controller.sv
