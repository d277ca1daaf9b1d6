# Header generator unit test
ROOT    ?= $(abspath ../../..)
BUILD   ?= $(ROOT)/build/unit/hdr
# RTL_ROOT can point at another image's rtl/ tree, such as the shipping image's
RTL_ROOT ?= $(ROOT)
PACKAGE ?= $(RTL_ROOT)/rtl/common/tso_pkg.sv
RTL     := $(PACKAGE) $(RTL_ROOT)/rtl/hdr/flow_cache.sv $(RTL_ROOT)/rtl/hdr/header_generator.sv
FAULTS  := payload_sum flags ip_id vlan options ipv6 hit budget no_parity illegal no_invalidate keep stale_responses no_link_down no_hold_release

.PHONY: test lint faults vxlan jumbo udp hold_mutants outer_mutants jumbo_mutants udp_mutants

test: $(BUILD)/Vheader_generator_tb
	$(BUILD)/Vheader_generator_tb | tee $(BUILD)/test.log
	grep -q " 0 failed" $(BUILD)/test.log

$(BUILD)/Vheader_generator_tb: $(RTL) header_generator_tb.sv
	mkdir -p $(BUILD)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module header_generator_tb \
	  -Mdir $(BUILD) $(RTL) header_generator_tb.sv -o Vheader_generator_tb

# Run the encapsulated cases alone, which make test runs after the others on the upgrade image
vxlan: $(BUILD)/Vheader_generator_tb
	$(BUILD)/Vheader_generator_tb +case=vxlan | tee $(BUILD)/vxlan.log
	grep -q "^[0-9]* passed, 0 failed$$" $(BUILD)/vxlan.log

# Run the jumbo cases of release 3.0 alone
jumbo: $(BUILD)/Vheader_generator_tb
	$(BUILD)/Vheader_generator_tb +case=jumbo | tee $(BUILD)/jumbo.log
	grep -q "^[0-9]* passed, 0 failed$$" $(BUILD)/jumbo.log

# Run the UDP cases of release 4.0 alone, which fail on an earlier image because it rejects bit 11
udp: $(BUILD)/Vheader_generator_tb
	$(BUILD)/Vheader_generator_tb +case=udp | tee $(BUILD)/udp.log
	grep -q "^[0-9]* passed, 0 failed$$" $(BUILD)/udp.log

lint:
	verilator --lint-only -Wall lint.vlt $(RTL) --top-module header_generator

faults: $(BUILD)/Vheader_generator_tb
	for fault in $(FAULTS); do \
	  echo "fault $$fault"; \
	  $(BUILD)/Vheader_generator_tb +fault=$$fault > $(BUILD)/fault_$$fault.log; \
	  grep -E "^FAIL" $(BUILD)/fault_$$fault.log | head -3; \
	  grep "passed," $(BUILD)/fault_$$fault.log; \
	  if grep -q " 0 failed" $(BUILD)/fault_$$fault.log; then echo "fault $$fault was not caught"; exit 1; fi; \
	done

# Out-of-context build at a third above the core clock
ooc: $(BUILD)/header_generator_ooc.json
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --threads 1 --seed 1 \
	  --json $< --sdc ooc.sdc --report $(BUILD)/header_generator_report.json \
	  --log $(BUILD)/header_generator_pnr.log
	grep -E "^Info: Max frequency|TRELLIS_COMB:|TRELLIS_FF:|TRELLIS_RAMW:|DP16KD:" $(BUILD)/header_generator_pnr.log | tail -5

$(BUILD)/header_generator_ooc.json: $(RTL)
	mkdir -p $(BUILD)
	yosys -q -l $(BUILD)/header_generator_synth.log -p "read_slang $(RTL) --top header_generator; \
	  synth_ecp5 -nowidelut -top header_generator -json $@; stat"

# Build a copy of the flow cache that swaps pairs of fill words and expect the test to fail
mutant:
	mkdir -p $(BUILD)/mutant
	sed 's/{1'"'"'b0, fill_flow, issue_word}/{1'"'"'b0, fill_flow, issue_word ^ 6'"'"'d1}/' $(ROOT)/rtl/hdr/flow_cache.sv > $(BUILD)/mutant/flow_cache.sv
	! cmp -s $(ROOT)/rtl/hdr/flow_cache.sv $(BUILD)/mutant/flow_cache.sv
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module header_generator_tb \
	  -Mdir $(BUILD)/mutant $(PACKAGE) $(BUILD)/mutant/flow_cache.sv $(ROOT)/rtl/hdr/header_generator.sv \
	  header_generator_tb.sv -o Vmutant > $(BUILD)/mutant/build.log
	$(BUILD)/mutant/Vmutant > $(BUILD)/mutant/run.log || true
	grep -E "^FAIL" $(BUILD)/mutant/run.log | grep "out of order"
	! grep -q " 0 failed" $(BUILD)/mutant/run.log

# Build flow cache copies without the stale wait, the hold skip or the abort release
hold_mutants:
	MUTANT_BUILD=$(BUILD)/hold_mutants bash hold_mutants.sh

# Build header generator and flow cache copies with encapsulation faults
outer_mutants:
	MUTANT_BUILD=$(BUILD)/outer_mutants bash outer_mutants.sh

# Build header generator copies with jumbo faults
jumbo_mutants:
	MUTANT_BUILD=$(BUILD)/jumbo_mutants PACKAGE=$(PACKAGE) bash jumbo_mutants.sh

# Build header generator copies with UDP faults
udp_mutants:
	MUTANT_BUILD=$(BUILD)/udp_mutants PACKAGE=$(PACKAGE) bash udp_mutants.sh
