# ouachita-tso build and test

SHELL := /bin/bash
BUILD := build
STAGE := python3 scripts/stage.py
YOSYS_DATDIR := $(shell yosys-config --datdir 2>/dev/null)
DEVICE := --85k --package CABGA554 --speed 7
LPF := constraints/ouachita.lpf
# Commit seed 2, the first of the sweep. Seed 4, committed up to release 2.0, met
# every clock of release 3.0 but clk_link_rx only 4.2 % above target (runs/pnr-09).
SEED ?= 2
SEEDS := 2 4 1 3

PACKAGE_FILE := rtl/common/tso_pkg.sv
RTL := $(PACKAGE_FILE) $(filter-out $(PACKAGE_FILE),$(sort $(wildcard rtl/*/*.sv)))
PRIM_MODELS := $(sort $(wildcard sim/prim/*.sv))
CELLS_BB := $(YOSYS_DATDIR)/ecp5/cells_bb.v

.PHONY: ci lint check-fixed model-test unit sim synth crossings pack full pnr seeds ooc unit-size rate coverage gate four-state four-state-rtl bitstream flash flash-full model mutants clean

# continuous integration, about twenty minutes
# The first steps run one after another, then the chains run side by side.
# A chain joins its steps with a plus sign and runs them in order.
CI_FIRST := lint check-fixed model-test
CI_CHAINS := unit sim synth+pack mutants

ci:
	python3 scripts/run_ci.py --first $(CI_FIRST) --chains $(CI_CHAINS)

$(BUILD)/rtl.f: FORCE
	@mkdir -p $(BUILD)
	@printf '%s\n' $(RTL) > $@.new
	@cmp -s $@.new $@ || mv $@.new $@; rm -f $@.new

FORCE:

# lint every RTL file from the top
lint: $(BUILD)/rtl.f
	@echo "lint: verilator on $(words $(RTL)) files"
	verilator --lint-only -Wall --timescale-override 1ns/1ps --top-module ouachita_top flow/lint.vlt -f $(BUILD)/rtl.f $(PRIM_MODELS)
	python3 scripts/check_registers.py doc/interface.rst rtl/common/tso_pkg.sv rtl/qm/queue_register_file.sv

# pins, clocks, floorplan, registers and control word kept from the shipping image and releases 2.0 and 3.0
# The check then runs on copies of the tree with one planted change each.
SHIPPING_RECORD := flow/shipping_image.txt
SHIPPING_COMMIT ?= $(shell awk '$$1 == "commit" {print $$2}' $(SHIPPING_RECORD))
SHIPPING_SHA256 ?= $(shell awk '$$1 == "sha256" {print $$2}' $(SHIPPING_RECORD))
FIELD_UPGRADE_COMMIT := 423804e36426a00ee0e623417d6aae6b07bbb46f
JUMBO_COMMIT := d0b8edc27408a36810f2004daae277235e642a09
FIXED_RELEASES ?= $(SHIPPING_COMMIT) $(FIELD_UPGRADE_COMMIT) $(JUMBO_COMMIT)
check-fixed:
	python3 scripts/check_fixed_interface.py $(foreach commit,$(FIXED_RELEASES),--commit $(commit))
	python3 tests/fixed/run.py $(FIXED_RELEASES)

# reference model unit tests
model-test:
	$(MAKE) --no-print-directory -f model/model.mk model-test MODEL_BUILD=$(BUILD)/model

# unit testbenches
unit:
	bash tests/unit/run_all.sh

# short top-level test
sim:
	@mkdir -p $(BUILD)/tb/short
	$(MAKE) --no-print-directory -f tb/tb.mk tb-all tb-vxlan tb-jumbo tb-udp tb-txen TB_BUILD=$(abspath $(BUILD))/tb TB_JOBS=8

# synthesis of the whole design
synth: $(BUILD)/rtl.f
	@mkdir -p $(BUILD)/synth
	$(STAGE) synth --inputs $(RTL) sim/prim/DP16KD.sv flow/synth.tcl flow/io_cells_bb.v --outputs $(BUILD)/synth/ouachita.json -- \
	  yosys -q -l $(BUILD)/synth/yosys.log -c flow/synth.tcl
	python3 scripts/report_synth.py $(BUILD)/synth/stat.json $(BUILD)/synth/yosys.log

# every clock crossing of the netlist against the crossing table of the clock plan
crossings: synth
	set -o pipefail; python3 scripts/check_crossings.py $(BUILD)/synth/ouachita.json doc/clocks_resets.rst | tee $(BUILD)/synth/crossings.txt

# pack with the real pin constraints
pack: synth crossings
	python3 scripts/check_pins.py $(LPF)
	@mkdir -p $(BUILD)/pack
	$(STAGE) pack --inputs $(BUILD)/synth/ouachita.json $(LPF) --outputs $(BUILD)/pack/pack.log -- \
	  "nextpnr-ecp5 $(DEVICE) --json $(BUILD)/synth/ouachita.json --lpf $(LPF) --pack-only -l $(BUILD)/pack/pack.log > /dev/null 2>&1 || { tail -20 $(BUILD)/pack/pack.log; exit 1; }"
	python3 scripts/report_pack.py $(BUILD)/pack/pack.log

# place and route one seed
# A timing failure still writes every output, so the stage keeps them and the
# timing summary below decides.
# Run the placer on one thread. Eight threads, nextpnr's default, gave the same
# placement and about 95 s less a seed (runs/pnr-05), but in the placer's source
# the first density transform of a run fills FFT tables that the threads share.
PNR_THREADS ?= 1
export PNR_THREADS
pnr: synth
	@mkdir -p $(BUILD)/pnr/seed$(SEED)
	$(STAGE) pnr-seed$(SEED) --inputs $(BUILD)/synth/ouachita.json $(LPF) flow/floorplan.py --outputs $(BUILD)/pnr/seed$(SEED)/ouachita.config $(BUILD)/pnr/seed$(SEED)/placed.json -- \
	  "nextpnr-ecp5 $(DEVICE) --json $(BUILD)/synth/ouachita.json --lpf $(LPF) --placer static \
	    --pre-place flow/floorplan.py --seed $(SEED) --threads $(PNR_THREADS) \
	    --textcfg $(BUILD)/pnr/seed$(SEED)/ouachita.config \
	    --report $(BUILD)/pnr/seed$(SEED)/report.json --detailed-timing-report \
	    --write $(BUILD)/pnr/seed$(SEED)/placed.json \
	    -l $(BUILD)/pnr/seed$(SEED)/nextpnr.log > /dev/null 2>&1; echo \$$? > $(BUILD)/pnr/seed$(SEED)/nextpnr.exit"
	python3 scripts/placement_png.py $(BUILD)/pnr/seed$(SEED)/placed.json $(BUILD)/pnr/seed$(SEED)/placement.png
	python3 scripts/report_timing.py $(BUILD)/pnr/seed$(SEED) $(BUILD)/synth/ouachita.json

# four seeds side by side, each reported even when another fails
seeds: synth
	-$(MAKE) -k -j4 $(foreach s,$(SEEDS),pnr-$(s))
	python3 scripts/seed_summary.py $(BUILD)/pnr $(SEEDS)

pnr-%:
	$(MAKE) pnr SEED=$*

# bitstream of the committed seed
bitstream: pnr
	ecppack --compress --input $(BUILD)/pnr/seed$(SEED)/ouachita.config --bit $(BUILD)/ouachita.bit
	@echo "bitstream: $$(stat -c %s $(BUILD)/ouachita.bit) bytes, sha256 $$(sha256sum $(BUILD)/ouachita.bit | cut -d' ' -f1)"

# two-image SPI flash file, shipping image as fallback and this tree as primary
# SHIPPING_BIT names the shipping bitstream, or else it is rebuilt from
# SHIPPING_COMMIT in its own worktree. UPGRADE_BIT stands in for this tree's
# bitstream when given. The recipe calls make by name, not through $(MAKE), so
# that make -n prints it and does not start a place and route.
FLASH_DIR := $(BUILD)/flash
FLASH_FILE := $(FLASH_DIR)/ouachita_flash.bin
PRIMARY_ADDRESS := 0x400000
FLASH_MBIT := 128
SHIPPING_TREE := $(FLASH_DIR)/shipping
flash:
	@mkdir -p $(FLASH_DIR)
	rm -f $(FLASH_FILE) $(FLASH_DIR)/primary.bin
	set -e; shipping="$(SHIPPING_BIT)"; \
	if [ -z "$$shipping" ]; then \
	  echo "flash: rebuilding the shipping image from $(SHIPPING_COMMIT) in $(SHIPPING_TREE)"; \
	  git worktree prune; \
	  [ -d $(SHIPPING_TREE) ] || git worktree add --detach $(SHIPPING_TREE) $(SHIPPING_COMMIT); \
	  [ "$$(git -C $(SHIPPING_TREE) rev-parse HEAD)" = "$$(git rev-parse $(SHIPPING_COMMIT)^{commit})" ] || \
	    { echo "flash: $(SHIPPING_TREE) is not at $(SHIPPING_COMMIT)"; exit 1; }; \
	  env -u MAKEFLAGS -u MAKELEVEL -u MFLAGS make -C $(SHIPPING_TREE) --no-print-directory bitstream; \
	  shipping=$(SHIPPING_TREE)/build/ouachita.bit; \
	fi; \
	python3 scripts/check_flash.py shipping --bit "$$shipping" --sha256 "$(SHIPPING_SHA256)"; \
	upgrade="$(UPGRADE_BIT)"; \
	if [ -z "$$upgrade" ]; then make --no-print-directory bitstream; upgrade=$(BUILD)/ouachita.bit; fi; \
	echo "flash: ecpmulti, shipping image at 0x000000 and primary at $(PRIMARY_ADDRESS)"; \
	ecpmulti --flashsize $(FLASH_MBIT) --input "$$shipping" --input "$$upgrade" --address $(PRIMARY_ADDRESS) \
	  --output $(FLASH_FILE) > $(FLASH_DIR)/ecpmulti.log 2>&1 || { tail -5 $(FLASH_DIR)/ecpmulti.log; exit 1; }; \
	python3 scripts/check_flash.py check --flash $(FLASH_FILE) --shipping "$$shipping" --upgrade "$$upgrade" \
	  --sha256 "$(SHIPPING_SHA256)" --flash-mbit $(FLASH_MBIT) --primary $(PRIMARY_ADDRESS) \
	  --work $(FLASH_DIR)/check --primary-out $(FLASH_DIR)/primary.bin

# every full-size result, outside CI
# The seed sweep and the long simulations run side by side after CI, and every
# step is reported even when another fails.
FULL := $(BUILD)/full
full: ci
	@mkdir -p $(FULL)
	-$(MAKE) --no-print-directory -k -j6 seeds coverage gate four-state four-state-rtl rate
	-$(MAKE) --no-print-directory bitstream > $(FULL)/bitstream.log 2>&1; echo $$? > $(FULL)/bitstream.status
	-$(MAKE) --no-print-directory flash-full
	python3 scripts/full_summary.py $(BUILD) $(SEEDS); summary=$$?; \
	for step in flash flash-update; do \
	  status=$$(cat $(FULL)/$$step.status 2>/dev/null || echo none); \
	  if [ "$$status" = 0 ]; then echo "full: $$step: passed"; else echo "full: $$step: FAILED (exit $$status)"; summary=1; fi; \
	done; exit $$summary

# flash file, then the update case on the first sixteen pages of its primary region
flash-full:
	@mkdir -p $(FULL)
	rm -f $(FULL)/flash.status $(FULL)/flash-update.status
	$(call full_step,flash,$(MAKE) --no-print-directory flash)
	$(call full_step,flash-update,$(MAKE) --no-print-directory -f tb/tb.mk tb-flash-update TB_BUILD=$(abspath $(BUILD))/tb \
	  FLASH_IMAGE=$(abspath $(FLASH_DIR))/primary.bin)

# run one full-size step into its log and status file
define full_step
	@mkdir -p $(FULL)
	$(2) > $(FULL)/$(1).log 2>&1; status=$$?; echo $$status > $(FULL)/$(1).status; tail -25 $(FULL)/$(1).log; exit $$status
endef

coverage:
	$(call full_step,coverage,MINIMUM=90 bash verif/coverage.sh)

gate: synth
	$(call full_step,gate,bash verif/netlist_smoke.sh)

# four-state run of the short-timer netlist in Icarus, about half an hour
four-state: $(BUILD)/rtl.f
	$(call full_step,four-state,bash verif/four_state.sh)

# four-state run of the short-timer RTL, elaborated without synthesis
four-state-rtl: $(BUILD)/rtl.f
	$(call full_step,four-state-rtl,SOURCE=rtl bash verif/four_state.sh)

rate:
	$(call full_step,rate,$(MAKE) --no-print-directory -k -f tb/tb.mk tb-rate tb-flash-sector tb-sram-faults tb-jumbo-faults tb-udp-faults tb-txen-faults tb-long tb-long-vxlan tb-long-jumbo tb-long-udp tb-long-faults TB_BUILD=$(abspath $(BUILD))/tb TB_JOBS=4 TB_LONG_JOBS=6)

# out-of-context timing of the units, a third above their clocks
# Fetch uses the heap placer: out of context the static placer did not spread
# its distributed RAM and ran for over half an hour without converging.
# The whole MAC is timed as well, because its FIFOs' depths and modes are set
# where mac instantiates them and the units alone keep the defaults.
OOC_SEED ?= 1
OOC_UNITS := segmenter fetch host_link_core mac_transmit mac_receive mac receive_check sram_controller header_generator queue_manager
ooc:
	mkdir -p $(BUILD)/ooc
	status=0; \
	bash flow/ooc.sh segmenter $(OOC_SEED) clk_core=100 -- rtl/seg/*.sv > $(BUILD)/ooc/segmenter.txt 2>&1 & first=$$!; \
	PLACER=heap bash flow/ooc.sh fetch $(OOC_SEED) clk_core=100 clk_link_rx=167 -- rtl/fetch/*.sv > $(BUILD)/ooc/fetch.txt 2>&1 & second=$$!; \
	wait $$first || status=1; wait $$second || status=1; \
	bash flow/ooc.sh host_link_core $(OOC_SEED) clk_core=100 clk_link_rx=167 clk_link_tx=167 -- \
	  $(filter-out rtl/link/host_link.sv,$(wildcard rtl/link/*.sv)) > $(BUILD)/ooc/host_link_core.txt 2>&1 & first=$$!; \
	bash flow/ooc.sh mac_transmit $(OOC_SEED) clk_gtx=167 -- rtl/mac/mac_crc.sv rtl/mac/mac_transmit.sv \
	  > $(BUILD)/ooc/mac_transmit.txt 2>&1 & second=$$!; \
	wait $$first || status=1; wait $$second || status=1; \
	bash flow/ooc.sh mac_receive $(OOC_SEED) clk_rx=167 -- rtl/mac/mac_crc.sv rtl/mac/mac_receive.sv \
	  > $(BUILD)/ooc/mac_receive.txt 2>&1 & first=$$!; \
	bash flow/ooc.sh mac $(OOC_SEED) clk_core=100 clk_gtx=167 clk_gtx90=167 rgmii_rxc=167 -- \
	  rtl/sys/reset_release.sv rtl/mac/*.sv > $(BUILD)/ooc/mac.txt 2>&1 & second=$$!; \
	wait $$first || status=1; wait $$second || status=1; \
	bash flow/ooc.sh receive_check $(OOC_SEED) clk_core=100 -- rtl/rx/*.sv > $(BUILD)/ooc/receive_check.txt 2>&1 & first=$$!; \
	bash flow/ooc.sh sram_controller $(OOC_SEED) clk_core=100 clk_sram=133 -- rtl/sram/*.sv > $(BUILD)/ooc/sram_controller.txt 2>&1 & second=$$!; \
	wait $$first || status=1; wait $$second || status=1; \
	bash flow/ooc.sh header_generator $(OOC_SEED) clk_core=100 -- rtl/hdr/*.sv > $(BUILD)/ooc/header_generator.txt 2>&1 & first=$$!; \
	bash flow/ooc.sh queue_manager $(OOC_SEED) clk_core=100 -- rtl/qm/*.sv > $(BUILD)/ooc/queue_manager.txt 2>&1 & second=$$!; \
	wait $$first || status=1; wait $$second || status=1; \
	cat $(foreach unit,$(OOC_UNITS),$(BUILD)/ooc/$(unit).txt); \
	exit $$status

# sizes of the header generator and the segmenter, each synthesized alone
# UNIT_SIZE_AGAINST=commit adds that commit's sizes and the growth against it.
UNIT_SIZE_AGAINST ?=
unit-size:
	python3 scripts/unit_size.py --build $(BUILD)/unit_size $(if $(UNIT_SIZE_AGAINST),--against $(UNIT_SIZE_AGAINST))

# planted faults that the checks must catch
MUTANT_JOBS ?= 4
mutants:
	python3 scripts/mutants.py run tests/mutants.csv -j $(MUTANT_JOBS)

# protocol models, outside CI
model:
	bash formal/run_models.sh

clean:
	rm -rf $(BUILD)/*
