# Top-level testbench targets

TB_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
TB_BUILD ?= $(TB_ROOT)/build/tb
TB_JOBS ?= 2

TB_CASES = $(filter-out %/selftest_cases.cpp,$(sort $(wildcard $(TB_ROOT)/tests/cases/tb/*.cpp)))
TB_SV := $(addprefix $(TB_ROOT)/tb/,tb_dpi_pkg.sv host_link_pins.sv rgmii_driver.sv rgmii_phy.sv sram_model.sv spi_flash_model.sv)
TB_CPP := $(addprefix $(TB_ROOT)/tb/,bench.cpp host_link.cpp scoreboard.cpp)
TB_MODEL_CPP = $(shell grep -L 'int main' $(TB_ROOT)/model/*.cpp)
TB_RTL = $(TB_ROOT)/rtl/common/tso_pkg.sv \
         $(filter-out $(TB_ROOT)/rtl/common/tso_pkg.sv,$(sort $(shell find $(TB_ROOT)/rtl -name '*.sv'))) \
         $(sort $(wildcard $(TB_ROOT)/sim/prim/*.sv))

TB_VERILATOR = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
               -j $(TB_JOBS) --build-jobs $(TB_JOBS) -CFLAGS "-O2 -std=c++17 -I$(TB_ROOT)/tb -I$(TB_ROOT)/model" \
               -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1 OPT_GLOBAL=-O2"

.PHONY: tb-selftest-build tb-selftest tb-build tb-short tb-all tb-vxlan tb-jumbo tb-jumbo-faults tb-udp tb-udp-faults tb-txen tb-txen-faults tb-rate-build tb-rate tb-rate-small tb-flash-sector tb-flash-update tb-long-build tb-long \
        tb-long-vxlan tb-long-jumbo tb-long-udp tb-long-faults tb-sram-faults

# Build the component self-tests
tb-selftest-build:
	@echo "tb: building component self-tests in $(TB_BUILD)/selftest"
	@mkdir -p $(TB_BUILD)/selftest
	$(TB_VERILATOR) --top-module tb_selftest --Mdir $(TB_BUILD)/selftest -o tb_selftest \
	  $(TB_SV) $(TB_ROOT)/tb/sram_exerciser.sv $(TB_ROOT)/tb/tb_selftest.sv \
	  $(TB_CPP) $(TB_MODEL_CPP) $(TB_ROOT)/tests/cases/tb/selftest_cases.cpp

# Run each self-test, which must pass, and each planted fault, which must be caught
TB_SELFTEST_PASS := loopback loopback_retrain phy sram
TB_SELFTEST_FAIL := loopback_bit_error loopback_packet_error loopback_marker loopback_credit phy_corrupt phy_tx_error phy_preamble phy_gap \
                    phy_gap_long phy_gap_pause \
                    status_mismatch status_repeat sram_contention sram_unwritten
tb-selftest: tb-selftest-build
	@cd $(TB_BUILD)/selftest && failures=0; \
	for name in $(TB_SELFTEST_PASS); do \
	  if ./tb_selftest +case=$$name > $$name.log 2>&1; then echo "self-test $$name: passed, $$(grep -m 1 ' passed, ' $$name.log)"; \
	  else echo "self-test $$name: FAILED, see $(TB_BUILD)/selftest/$$name.log"; failures=$$((failures + 1)); fi; \
	done; \
	for name in $(TB_SELFTEST_FAIL); do \
	  if ./tb_selftest +case=$$name > $$name.log 2>&1; then echo "planted fault $$name: NOT caught"; failures=$$((failures + 1)); \
	  else echo "planted fault $$name: caught, $$(grep -m 1 FAIL $$name.log | cut -c 16-)"; fi; \
	done; \
	echo "$$(( $(words $(TB_SELFTEST_PASS) $(TB_SELFTEST_FAIL)) - failures )) passed, $$failures failed"; \
	test $$failures -eq 0

# Build the card testbench with short training timers
tb-build:
	@echo "tb: building the card testbench in $(TB_BUILD)/short"
	@mkdir -p $(TB_BUILD)/short
	$(TB_VERILATOR) --top-module tb_top -GSHORT_TIMERS=1 --Mdir $(TB_BUILD)/short -o tb_top \
	  $(TB_RTL) $(TB_SV) $(TB_ROOT)/tb/tb_top.sv \
	  $(TB_CPP) $(TB_MODEL_CPP) $(TB_CASES)

# Run the short case
tb-short: tb-build
	@echo "tb: running the short case, log in $(TB_BUILD)/short/short.log"
	cd $(TB_BUILD)/short && { ./tb_top +case=short $(TB_ARGS); echo $$? > short.status; } 2>&1 | tee short.log; \
	  exit $$(cat short.status)

# Build the card testbench with production timers
tb-rate-build:
	@echo "tb: building the card testbench in $(TB_BUILD)/rate"
	@mkdir -p $(TB_BUILD)/rate
	$(TB_VERILATOR) --top-module tb_top -GSHORT_TIMERS=0 --Mdir $(TB_BUILD)/rate -o tb_top \
	  $(TB_RTL) $(TB_SV) $(TB_ROOT)/tb/tb_top.sv \
	  $(TB_CPP) $(TB_MODEL_CPP) $(TB_CASES)

# Run the rate case
tb-rate: tb-rate-build
	@echo "tb: running the rate case, log in $(TB_BUILD)/rate/rate.log"
	cd $(TB_BUILD)/rate && { ./tb_top +case=rate +timeout_us=4000 $(TB_ARGS); echo $$? > rate.status; } 2>&1 | tee rate.log; \
	  exit $$(cat rate.status)

# Run a list of cases side by side, each in its own process, and fail if any fails:
# $(1) cases, $(2) folder, $(3) parallel jobs, $(4) run options, $(5) 1 to print each case's figure lines
define tb_run_cases
cd $(2) && rm -f $(addsuffix .status,$(1)) && \
printf '%s\n' $(1) | xargs -P $(3) -I NAME sh -c \
  'echo "tb: running NAME"; start=$$(date +%s); ./tb_top +case=NAME $(4) $(TB_ARGS) > NAME.log 2>&1; \
   echo "$$? $$(( $$(date +%s) - start ))" > NAME.status; echo "tb: NAME ended"'; \
failures=0; \
for name in $(1); do \
  set -- $$(cat $$name.status 2>/dev/null || echo "1 0"); \
  if [ "$$1" = 0 ]; then result=passed; else result=FAILED; failures=$$((failures + 1)); fi; \
  echo "case $$name: $$result in $$2 s, $$(grep -a -m 1 -E '^[0-9]+ passed, [0-9]+ failed' $$name.log || echo 'no summary'), log $(2)/$$name.log"; \
  if [ "$(5)" = 1 ]; then grep -a 'figure ' $$name.log | sed 's/^/  /'; fi; \
done; \
echo "$$(( $(words $(1)) - failures )) passed, $$failures failed"; \
test $$failures -eq 0
endef

# Run every CI case
TB_ALL_CASES := short flash flash_update reset_core reset_sram reset_gtx reset_rx reset_link_rx reset_link_tx reset_link_clock \
                status_error credit_error late_completion host_stall phy_stop drift template_rewrite queue_full \
                receive pause training_loss receive_load hold_drop reserved_bits pause_timing link_loss_posted
tb-all: tb-build
	@$(call tb_run_cases,$(TB_ALL_CASES),$(TB_BUILD)/short,$(TB_JOBS),,0)

# Run the field upgrade's cases, which need the upgrade image and fail on the shipping image
TB_VXLAN_CASES := vxlan_short vxlan_mixed vxlan_outer_fields vxlan_mss50 vxlan_inner_vlan vxlan_reserved vxlan_rewrite vxlan_faults \
                  vxlan_reset_sram vxlan_reset_core vxlan_reset_gtx vxlan_reset_link_rx
tb-vxlan: tb-build
	@$(call tb_run_cases,$(TB_VXLAN_CASES),$(TB_BUILD)/short,$(TB_JOBS),+image=upgrade +timeout_us=4000,0)

# Run the jumbo frame cases of release 3.0, which need the jumbo image and fail on earlier ones
TB_JUMBO_CASES := jumbo_send jumbo_mixed jumbo_vxlan jumbo_limits jumbo_receive jumbo_faults jumbo_rewrite jumbo_reset_gtx
tb-jumbo: tb-build
	@$(call tb_run_cases,$(TB_JUMBO_CASES),$(TB_BUILD)/short,$(TB_JOBS),+image=jumbo +timeout_us=6000,0)

# Run the transmit enable cases of release 4.0, which fail on earlier images, where the bit has no effect
TB_TXEN_CASES := txen_stop txen_flush txen_clear_after_abort
tb-txen: tb-build
	@$(call tb_run_cases,$(TB_TXEN_CASES),$(TB_BUILD)/short,$(TB_JOBS),+timeout_us=3000,1)

# Planted faults that the transmit enable cases must catch, outside CI: PORT_CONTROL written with
# transmit enable left set in place of clearing it
TB_TXEN_FAULTS := txen_unchanged_stop:txen_stop:+plant_txen_unchanged=1 txen_unchanged_flush:txen_flush:+plant_txen_unchanged=1
tb-txen-faults: tb-build
	@cd $(TB_BUILD)/short && rm -f txen_fault_*.status && \
	printf '%s\n' $(TB_TXEN_FAULTS) | xargs -P $(TB_JOBS) -I ENTRY sh -c \
	  'entry=ENTRY; name=$${entry%%:*}; rest=$${entry#*:}; case=$${rest%%:*}; option=$${rest#*:}; \
	   echo "tb: planting $$name in $$case"; \
	   ./tb_top +case=$$case +timeout_us=3000 $$option > txen_fault_$$name.log 2>&1; \
	   echo $$? > txen_fault_$$name.status'; \
	failures=0; \
	for entry in $(TB_TXEN_FAULTS); do \
	  name=$${entry%%:*}; \
	  if [ "$$(cat txen_fault_$$name.status 2>/dev/null || echo 0)" = 0 ]; then echo "planted fault $$name: NOT caught"; failures=$$((failures + 1)); \
	  else echo "planted fault $$name: caught, $$(grep -a -m 1 FAIL txen_fault_$$name.log | cut -c 16-)"; fi; \
	done; \
	echo "$$(( $(words $(TB_TXEN_FAULTS)) - failures )) passed, $$failures failed"; \
	test $$failures -eq 0

# Run the UDP cases of release 4.0, which need the UDP image and fail on earlier ones
TB_UDP_CASES := udp_send udp_limits udp_short_header udp_mixed udp_vxlan udp_rewrite
tb-udp: tb-build
	@$(call tb_run_cases,$(TB_UDP_CASES),$(TB_BUILD)/short,$(TB_JOBS),+image=udp +timeout_us=6000,0)

# Planted faults that the UDP cases must catch, outside CI: changes of the expected UDP frames
# (checksum, a computed zero left at zero, IPv4 identification, TCP fields over the UDP header),
# padded frames counted whole in BYTES_SENT, and changes of the frames that the frame-alone UDP
# and inner UDP checks see
TB_UDP_FAULTS := checksum:udp_send:+plant_udp=checksum identification:udp_send:+plant_udp=identification \
                 zero:udp_limits:+plant_udp=zero tcp_fields:udp_limits:+plant_udp=tcp_fields \
                 padded_bytes:udp_limits:+plant_udp=padded_bytes seen_checksum:udp_limits:+plant_udp=seen_checksum \
                 seen_length:udp_limits:+plant_udp=seen_length inner_checksum:udp_vxlan:+plant_udp=seen_checksum \
                 seen_zero:udp_limits:+plant_udp=seen_zero seen_padding:udp_limits:+plant_udp=seen_padding \
                 inner_length:udp_vxlan:+plant_udp=seen_length inner_zero:udp_vxlan:+plant_udp=seen_zero \
                 rewrite_checksum:udp_rewrite:+plant_udp=checksum
tb-udp-faults: tb-build
	@cd $(TB_BUILD)/short && rm -f udp_fault_*.status && \
	printf '%s\n' $(TB_UDP_FAULTS) | xargs -P $(TB_JOBS) -I ENTRY sh -c \
	  'entry=ENTRY; name=$${entry%%:*}; rest=$${entry#*:}; case=$${rest%%:*}; option=$${rest#*:}; \
	   echo "tb: planting $$name in $$case"; \
	   ./tb_top +case=$$case +image=udp +timeout_us=6000 $$option > udp_fault_$$name.log 2>&1; \
	   echo $$? > udp_fault_$$name.status'; \
	failures=0; \
	for entry in $(TB_UDP_FAULTS); do \
	  name=$${entry%%:*}; \
	  if [ "$$(cat udp_fault_$$name.status 2>/dev/null || echo 0)" = 0 ]; then echo "planted fault $$name: NOT caught"; failures=$$((failures + 1)); \
	  else echo "planted fault $$name: caught, $$(grep -a -m 1 FAIL udp_fault_$$name.log | cut -c 16-)"; fi; \
	done; \
	echo "$$(( $(words $(TB_UDP_FAULTS)) - failures )) passed, $$failures failed"; \
	test $$failures -eq 0

# Planted faults that the jumbo cases must catch, outside CI: changes of split received frames
# and an oversize frame left out of RX_OVERSIZE in jumbo_receive, breaks of the host's rule after
# training in jumbo_faults, and faults of the one-port gtx reset in jumbo_reset_gtx
TB_JUMBO_FAULTS := packet_index:jumbo_receive:+plant_frame_packet=index:3 more_bit:jumbo_receive:+plant_frame_packet=more:3 \
                   length_bits:jumbo_receive:+plant_frame_packet=length:2 repeated_result:jumbo_receive:+plant_frame_packet=result:2 \
                   lost_last_packet:jumbo_receive:+plant_frame_packet=last:2 packet_byte:jumbo_receive:+plant_frame_packet=byte:4 \
                   oversize_uncounted:jumbo_receive:+plant_oversize_uncounted=1 \
                   partial_frame_kept:jumbo_faults:+plant_training_rule=keep_partial \
                   later_packets_taken:jumbo_faults:+plant_training_rule=keep_later \
                   cut_tail_repeat:jumbo_faults:+plant_cut_tail=repeat cut_tail_drop:jumbo_faults:+plant_cut_tail=drop \
                   cut_tail_byte:jumbo_faults:+plant_cut_tail=byte \
                   whole_gtx_reset:jumbo_reset_gtx:+plant_reset_gtx_all=1 port_reset_held:jumbo_reset_gtx:+plant_reset_held=1 \
                   copy_kept:jumbo_reset_gtx:+plant_copy_kept=1 lost_uncounted:jumbo_reset_gtx:+plant_lost_uncounted=1
tb-jumbo-faults: tb-build
	@cd $(TB_BUILD)/short && rm -f jumbo_fault_*.status && \
	printf '%s\n' $(TB_JUMBO_FAULTS) | xargs -P $(TB_JOBS) -I ENTRY sh -c \
	  'entry=ENTRY; name=$${entry%%:*}; rest=$${entry#*:}; case=$${rest%%:*}; option=$${rest#*:}; \
	   echo "tb: planting $$name in $$case"; \
	   ./tb_top +case=$$case +image=jumbo +timeout_us=6000 $$option > jumbo_fault_$$name.log 2>&1; \
	   echo $$? > jumbo_fault_$$name.status'; \
	failures=0; \
	for entry in $(TB_JUMBO_FAULTS); do \
	  name=$${entry%%:*}; \
	  if [ "$$(cat jumbo_fault_$$name.status 2>/dev/null || echo 0)" = 0 ]; then echo "planted fault $$name: NOT caught"; failures=$$((failures + 1)); \
	  else echo "planted fault $$name: caught, $$(grep -a -m 1 FAIL jumbo_fault_$$name.log | cut -c 16-)"; fi; \
	done; \
	echo "$$(( $(words $(TB_JUMBO_FAULTS)) - failures )) passed, $$failures failed"; \
	test $$failures -eq 0

# Run the flash case on a whole 4 KB sector, outside CI
tb-flash-sector: tb-build
	@echo "tb: running the flash case on a whole sector, log in $(TB_BUILD)/short/flash_sector.log"
	cd $(TB_BUILD)/short && { ./tb_top +case=flash +flash_pages=16 +timeout_us=20000 $(TB_ARGS); echo $$? > flash_sector.status; } 2>&1 \
	  | tee flash_sector.log; exit $$(cat flash_sector.status)

# Run the flash update case on sixteen pages of an image file, outside CI
FLASH_IMAGE ?=
tb-flash-update: tb-build
	@test -n "$(FLASH_IMAGE)" || { echo "tb: FLASH_IMAGE names no image file"; exit 1; }
	@echo "tb: running the flash update case with $(FLASH_IMAGE), log in $(TB_BUILD)/short/flash_update_image.log"
	cd $(TB_BUILD)/short && { ./tb_top +case=flash_update +flash_image=$(FLASH_IMAGE) +flash_update_pages=16 +timeout_us=20000 $(TB_ARGS); \
	  echo $$? > flash_update_image.status; } 2>&1 | tee flash_update_image.log; exit $$(cat flash_update_image.status)

# Run the rate case with 64-byte fragments, sixteen to a send and one to a send (70 % of line rate)
tb-rate-small: tb-rate-build
	@cd $(TB_BUILD)/rate && failures=0; \
	for fragments in 16 1; do \
	  name=rate_64x$$fragments; \
	  echo "tb: running the rate case with $$fragments fragments of 64 bytes, log in $(TB_BUILD)/rate/$$name.log"; \
	  if ./tb_top +case=rate +rate_fragment_bytes=64 +rate_fragments=$$fragments +timeout_us=4000 $(TB_ARGS) > $$name.log 2>&1; \
	  then echo "$$name: passed"; else echo "$$name: FAILED"; failures=$$((failures + 1)); fi; \
	  grep -a "of line rate" $$name.log; \
	done; \
	echo "$$(( 2 - failures )) passed, $$failures failed"; \
	test $$failures -eq 0

# Build the card testbench with production timers and the link packet word check
tb-long-build:
	@echo "tb: building the long-run testbench in $(TB_BUILD)/long"
	@mkdir -p $(TB_BUILD)/long
	$(TB_VERILATOR) --top-module tb_top -GSHORT_TIMERS=0 --Mdir $(TB_BUILD)/long -o tb_top \
	  $(TB_RTL) $(TB_SV) $(TB_ROOT)/tb/link_word_check.sv $(TB_ROOT)/tb/tb_top.sv \
	  $(TB_CPP) $(TB_MODEL_CPP) $(TB_CASES)

# Run the long rate, retrain and PHY stop cases side by side, outside CI
# An entry CASE@N runs CASE with testbench seed N, and Verilator's own seed N for the lane jitter.
TB_LONG_JOBS ?= 4
TB_LONG_CASES := long_258 long_64x16_receive long_64x1_receive long_flows_256 long_flows_64 long_flows_64_large long_flows_reused_large \
                 long_flows_reused_256 long_template_writes long_receive \
                 retrain_corrupt retrain_slip phy_stop_rate retrain_receive retrain_host_lane phy_stop_receive retrain_corrupt@2 \
                 pause_hold pause_hold_ignored long_port_mix long_port_mix_small_reads
tb-long: tb-long-build
	@cd $(TB_BUILD)/long && rm -f *.status && \
	printf '%s\n' $(TB_LONG_CASES) | xargs -P $(TB_LONG_JOBS) -I ENTRY sh -c \
	  'entry=ENTRY; scenario=$${entry%@*}; name=$$scenario; option=; \
	   if [ "$$entry" != "$$scenario" ]; then seed=$${entry#*@}; name=$${scenario}_seed$$seed; option="+seed=$$seed +verilator+seed+$$seed"; fi; \
	   echo "tb: running $$name"; start=$$(date +%s); ./tb_top +case=$$scenario $$option +timeout_us=20000 $(TB_ARGS) > $$name.log 2>&1; \
	   echo "$$? $$(( $$(date +%s) - start ))" > $$name.status; echo "tb: $$name ended"'; \
	failures=0; \
	for entry in $(TB_LONG_CASES); do \
	  scenario=$${entry%@*}; name=$$scenario; if [ "$$entry" != "$$scenario" ]; then name=$${scenario}_seed$${entry#*@}; fi; \
	  set -- $$(cat $$name.status 2>/dev/null || echo "1 0"); \
	  if [ "$$1" = 0 ]; then result=passed; else result=FAILED; failures=$$((failures + 1)); fi; \
	  echo "case $$name: $$result in $$2 s, $$(grep -a -m 1 -E '^[0-9]+ passed, [0-9]+ failed' $$name.log || echo 'no summary'), log $(TB_BUILD)/long/$$name.log"; \
	  grep -a 'figure ' $$name.log | sed 's/^/  /'; \
	done; \
	echo "$$(( $(words $(TB_LONG_CASES)) - failures )) passed, $$failures failed"; \
	test $$failures -eq 0

# Run the field upgrade's long rate cases, outside CI
TB_LONG_VXLAN_CASES := long_vxlan_256 long_vxlan_258 long_vxlan_64x16_receive long_vxlan_64x1_receive long_vxlan_flows_256 \
                       long_vxlan_flows_64 long_vxlan_flows_64_large long_vxlan_mix
tb-long-vxlan: tb-long-build
	@$(call tb_run_cases,$(TB_LONG_VXLAN_CASES),$(TB_BUILD)/long,$(TB_LONG_JOBS),+image=upgrade +timeout_us=20000,1)

# Run the jumbo frame long cases of release 3.0, which need the jumbo image, outside CI
TB_LONG_JUMBO_CASES := long_jumbo_64k long_jumbo_256 long_jumbo_mix long_jumbo_vxlan long_jumbo_receive long_jumbo_64x16_receive \
                       long_jumbo_64x1_receive pause_hold_jumbo pause_hold_jumbo_ignored
tb-long-jumbo: tb-long-build
	@$(call tb_run_cases,$(TB_LONG_JUMBO_CASES),$(TB_BUILD)/long,$(TB_LONG_JOBS),+image=jumbo +timeout_us=20000,1)

# Run the UDP long cases of release 4.0, which need the UDP image, outside CI
TB_LONG_UDP_CASES := long_udp_smallest_mss long_udp_1316 long_udp_1472 long_udp_256 long_udp_8972 long_udp_258_8972 \
                     long_udp_tcp long_udp_vxlan
tb-long-udp: tb-long-build
	@$(call tb_run_cases,$(TB_LONG_UDP_CASES),$(TB_BUILD)/long,$(TB_LONG_JOBS),+image=udp +timeout_us=40000,1)

# Planted faults that the long-run checks must catch, on short windows
# An entry is NAME:CASE:OPTIONS, the options separated by commas.
TB_LONG_FAULTS := \
  link_dry:long_64x16_receive:+plant_link_dry=3000 \
  status_error:long_64x16_receive:+plant_status_error=1 \
  rate_mark:long_258:+long_target=1.01 \
  mix_warmup_short:long_port_mix_small_reads:+long_warmup_us=800 \
  retrain_limit:retrain_corrupt:+retrain_limit_us=100 \
  host_lane_limit:retrain_host_lane:+retrain_limit_us=100 \
  pause_ignored:retrain_receive:+plant_ignore_pause=0 \
  pause_ignored_held:retrain_receive:+plant_ignore_pause=0,+credit_hold_us=300 \
  receive_while_held:phy_stop_receive:+plant_receive_while_held=1 \
  pause_hold_ignored:pause_hold:+plant_ignore_pause=0 \
  jumbo_receive_late:long_jumbo_64x16_receive:+receive_free_delay_ns=100000 \
  jumbo_small_send_slow:long_jumbo_64x16_receive:+round_trip_ns=30000 \
  udp_rate_mark:long_udp_1316:+image=udp,+long_target=1.01 \
  udp_smallest_mark:long_udp_smallest_mss:+image=udp,+long_target=1.01,+udp_steps=2
# Entries that no check of their case can see on this image, run and shown but not counted
# On release 3.0 the 32 KB receive buffer holds every frame that a partner ignoring PAUSE sends
# through the retrain of retrain_receive, and only the later PAUSE release differs, which no check
# bounds. pause_ignored_held withholds host credits as well and is caught.
TB_LONG_FAULTS_UNSEEN := pause_ignored
tb-long-faults: tb-long-build
	@cd $(TB_BUILD)/long && rm -f fault_*.status && \
	printf '%s\n' $(TB_LONG_FAULTS) | xargs -P $(TB_LONG_JOBS) -I ENTRY sh -c \
	  'entry=ENTRY; name=$${entry%%:*}; rest=$${entry#*:}; case=$${rest%%:*}; option=$$(echo $${rest#*:} | tr , " "); \
	   echo "tb: planting $$name in $$case"; \
	   ./tb_top +case=$$case $$option +long_window_us=300 +long_parts=1 +timeout_us=20000 > fault_$$name.log 2>&1; \
	   echo $$? > fault_$$name.status'; \
	failures=0; listed=0; \
	for entry in $(TB_LONG_FAULTS); do \
	  name=$${entry%%:*}; status=$$(cat fault_$$name.status 2>/dev/null || echo none); \
	  if echo " $(TB_LONG_FAULTS_UNSEEN) " | grep -q " $$name "; then \
	    echo "planted fault $$name: listed, seen by no check of its case on this image (exit $$status), not counted"; listed=$$((listed + 1)); \
	  elif [ "$$status" = 0 ] || [ "$$status" = none ]; then echo "planted fault $$name: NOT caught (exit $$status)"; failures=$$((failures + 1)); \
	  else echo "planted fault $$name: caught, $$(grep -a -m 1 FAIL fault_$$name.log | cut -c 16-)"; fi; \
	done; \
	echo "$$(( $(words $(TB_LONG_FAULTS)) - listed - failures )) passed, $$failures failed"; \
	test $$failures -eq 0

# Planted faults of the SRAM read timing on the short case, outside CI: read data valid 11.1 ns after
# its SRAM edge, past the capture at 11.0 ns, and invalid 0.9 ns after the next edge, before the
# capture at 1.0 ns. An entry is NAME:OPTIONS.
TB_SRAM_FAULTS := valid_late:+sram_clock_to_data_ns=11.1 hold_short:+sram_data_hold_ns=0.9
tb-sram-faults: tb-build
	@cd $(TB_BUILD)/short && rm -f sram_fault_*.status && \
	printf '%s\n' $(TB_SRAM_FAULTS) | xargs -P $(TB_JOBS) -I ENTRY sh -c \
	  'entry=ENTRY; name=$${entry%%:*}; option=$${entry#*:}; \
	   echo "tb: planting $$name in the short case"; \
	   ./tb_top +case=short $$option > sram_fault_$$name.log 2>&1; \
	   echo $$? > sram_fault_$$name.status'; \
	failures=0; \
	for entry in $(TB_SRAM_FAULTS); do \
	  name=$${entry%%:*}; status=$$(cat sram_fault_$$name.status 2>/dev/null || echo none); \
	  if [ "$$status" = 0 ] || [ "$$status" = none ]; then echo "planted fault $$name: NOT caught (exit $$status)"; failures=$$((failures + 1)); \
	  else echo "planted fault $$name: caught, $$(grep -a -m 1 FAIL sram_fault_$$name.log | cut -c 16-)"; fi; \
	done; \
	echo "$$(( $(words $(TB_SRAM_FAULTS)) - failures )) passed, $$failures failed"; \
	test $$failures -eq 0
