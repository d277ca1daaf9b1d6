# Checks seen to fail

Each check that the flow scripts make was run once on a bad input and failed,
with a non-zero exit, as listed here. The checks of the testbenches, unit tests,
reference model and coverage, netlist and four-state scripts record their own
failing runs in their commit messages and READMEs.

| Check | Bad input | Result |
|---|---|---|
| `scripts/report_timing.py` | Full place and route 1, three clocks below target | "timing: 7 passed, 4 failed", exit 1 |
| `scripts/report_timing.py`, checksums | The release log of seed 4 (commit a5411e9) with its placement checksum line removed | "nextpnr checksums: 2 found, three expected", "timing: 10 passed, 1 failed", exit 1 |
| `scripts/report_synth.py` | Synthesis log of commit cf8b2be with two processes driving one register | "192 conflicting-driver warnings", exit 1 |
| `scripts/report_pack.py` | A log with no utilisation section | "no utilisation section in the pack log", exit 1 |
| `scripts/report_pack.py`, SRAM I/O registers | Pack log of commit 051b84e with the I/O logic line of `sram_a[7]` removed | "1 SRAM pins without an I/O register, first sram_a[7]$tr_io", exit 1 |
| `scripts/report_pack.py`, SRAM I/O registers | Pack log of commit 432860c, whose SRAM pins other than the clock leave from fabric flops | "63 SRAM pins without an I/O register, first sram_a[0]$tr_io", exit 1 |
| `scripts/placement_png.py` | A netlist with no placed cell | "no placed cells in the netlist", exit 1 |
| `scripts/seed_summary.py` | One seed failing timing and one with no summary | "seeds: 0 passed, 2 failed", exit 1 |
| `scripts/seed_summary.py` (release rule) | The summaries of seeds 4, 1 and 3 of the recorded sweep at commit 4e2fd75 | "committed seed 4 meets timing, WITHOUT 5 % margin ... 0 of 3 other seeds meet timing", exit 1 |
| `scripts/full_summary.py` | An empty full-run folder | "full: 0 passed, 6 failed", exit 1 |
| `scripts/stage.py` | A missing input file | "missing input", exit 1 |
| `tests/unit/link/run.sh`, three parts side by side | `+bad_crc`, which flips one bit of each reference CRC-32 | parts 1, 2 and 3 "472 passed, 14 failed", "55 passed, 2 failed", "45 passed, 1 failed", then "572 passed, 17 failed", exit 1 |
| `scripts/mutants.py` | Planted faults 1 and 3 of `tests/mutants.csv` before the clocks test was extended | "2 passed, 2 failed", exit 1 |
| `scripts/check_pins.py` | Ten planted pin-plan errors in its own test | each caught |
| `scripts/check_registers.py` | The interface document with SCRATCH moved to 0x00A, and a register file with the PHY_RESET write decode renamed | "27 passed, 2 failed" and "28 passed, 1 failed", exit 1 |
| `scripts/check_crossings.py` | A copy of the design with the first flop of the PAUSE-received synchronizer removed (`runs/xcheck-01`), and the two-clock unit case with one direct crossing | "6 unlisted, 1 stale patterns", exit 1, and exactly the direct crossing reported |
| `scripts/mutants.py run -j` | Planted faults 16 to 21, with fault 19 equivalent and fault 21 not yet tested | "4 passed, 2 failed", exit 1 |
| `scripts/mutants.py draw` | A line pattern that matches no line of the unit | "no line left to draw, 0 drawn", exit 1 |
| `scripts/run_ci.py` (`make ci`) | `CI_CHAINS="model-test+nosuchstep"` | "ci: 53 passed, 1 failed", make exit 2 |
| `scripts/check_flash.py` | A flash file with one byte flipped at 0x500100 | "upgrade: 1 byte differs from the regenerated image, first at flash 0x500100 (0x03, expected 0x02), in frame 7231 data", "15 passed, 3 failed", exit 1 |
| `scripts/check_flash.py` | The shipping image packed with a boot address of 0x500000 | "shipping: BOOTADDR jumps to 0x500000, expected 0x400000", "18 passed, 2 failed", exit 1 |
| `scripts/check_flash.py` | Regions of 2 MB, and a flash of 32 Mbit | "256 bytes of padding and 2,136,345 image bytes fit the 2,097,152-byte region" failed for both images, and "file of 6,330,905 bytes fits the 4,194,304-byte flash" failed, exit 1 |
| `make flash` | A shipping bitstream whose SHA-256 is not the recorded one | "flash: REFUSED shipping image ... sha256 12cc2d70..., recorded f546a9ab...", make exit 2 |
| `scripts/check_fixed_interface.py` | Copies of the tree with one change each: a pin, an I/O type, a differential resistor, a bank voltage, a frequency, a SYSCONFIG setting, an unknown constraint, a floorplan region, floorplan code, a register address, width, access and reset, a removed register, a flash command row, a package constant, a PLL divider | each reported, for example "constraint pin link_rx_data[0]: K2 became K3" and "PLL pll_b CLKOS_DIV: 10 became 9", exit 1. A register described anew is only noted |
| `scripts/unit_size.py` | A commit that does not exist, a synthesis script without its `synth_ecp5` line, and a Yosys error | each stops with its reason and exit 1 |
| `scripts/full_summary.py` | A full-run folder without the RTL four-state step's status | the missing step counted as failed, exit 1 |

## Testbench checks added for release 1.1 and the field upgrade

| Check | Bad input | Result |
|---|---|---|
| Line-rate judgement at the RGMII pins (`Bench::judge_line_rate`) | Release 1.0's MAC transmitter, `rate` case with a 200 µs window | "gap violation: port 0 send, 13 byte times before the frame at 1284.434 us, with a whole frame queued", "FAIL rate: port 0 send: 99.9310 % of line rate, 16 byte times short of the wire arithmetic", "FAIL gap: port 0 send: 16 of 16 gaps after a whole frame was queued were 13 to 13 byte times, not 12" |
| Line-rate judgement, PAUSE frames | Self-test `phy_gap_pause`, a 13-byte gap after a PAUSE frame | "FAIL gap: PHY 0 source: 1 of 4 gaps after a whole frame was queued were 13 to 13 byte times, not 12" |
| MAC unit testbench, exact gap and spare read cycle | Release 1.0's transmitter | "27 passed, 655 failed" |
| Flow cache victim choice | `make -C tests/unit/hdr hold_mutants`: no stale wait, no hold skip, no release on abort | all three caught |
| PAUSE level | Release 1.0's receive check in `pause_hold` | "3,627 passed, 179 failed", frames dropped behind partners that honor PAUSE |
| Received frames at a PHY stop | `phy_stop_receive +plant_bad_fcs=0` | "79 of 80 frames offered in the window delivered, every one required" |
| Reserved control bits at the pins | A shipping header generator without the bit 10 rejection, `reserved_bits` | "FAIL status: port 0 send 0x0001: done with 2 segments, expected rejected with 0" |
| Outer fields at the pins | Upgrade RTL copies with the outer ID held, the lengths off by 2, the checksum flipped and the UDP checksum copied | each caught by the pin check of `tb-vxlan` |
| Encapsulation in the unit testbenches | `make -C tests/unit/hdr outer_mutants` (8 copies) and `tests/unit/seg/outer_mutants.sh` (6 copies) | 14 of 14 caught, for example "encapsulated send 2347 segment 0 length 517, expected 516" |
| Encapsulated reset cases, frames against the model | Model with the outer UDP length one too high, `vxlan_reset_core`, `vxlan_reset_gtx`, `vxlan_reset_link_rx` | "240 passed, 76 failed", "250 passed, 108 failed" and "246 passed, 68 failed", frames before and after the reset, for example "port 0 send 0x000b segment 0: 1362 bytes, expected 1362, first difference at byte 39" |
| Encapsulated sends after the reset | The same three cases posting only plain sends after the reset | each "timed out waiting: waiting for encapsulated sends and received frames after the reset on every port" and "port 0: 0 encapsulated sends posted, ... expected at least 2, 1 and 1", 5 failed |
| Last send id in the card's training words after a link-domain reset | An uncommitted draft of `vxlan_reset_link_rx` that kept eight sends a port open throughout and reset the link_rx domain 0.4 µs after host posts were held, before the card had freed every posted word, so that the descriptor of send 0x1009 was lost in the posted FIFO. The committed case without the wait for freed posted words does not meet that timing and passes | "after the link loss the card names send 0x1008 as the last send of port 1, the host posted 0x1009 last" (the message has since been reworded to "as the last of port 1"), then 0x100a to 0x1010 out of order and SENDS_ACCEPTED 1 reading 16 where 9 were expected |
| Abort window of the link-domain reset cases | `reset_link_rx`, `reset_link_tx`, `reset_link_clock` with the window closed at link-up, before the resent statuses | "aborted with 0 segments, expected done with 4", 116, 116 and 115 failed |
| Reference model | `make model-test-fail-once`, 85 corrupted expected values, one generator check and 18 planted model faults | "104 passed, 0 failed" (each fault caught) |

## Unit testbench checks added for release 3.0

Each jumbo mutant script first runs its testbench on the unchanged sources, which
must pass, and then on RTL copies with one planted fault each, each of which must
fail on the named check.

| Check | Bad input | Result |
|---|---|---|
| Segmenter spans, frame limit, sums and copy rate | `tests/unit/seg/jumbo_mutants.sh`, 8 copies, among them a span fixed for the whole send and a fill slot that advances by one | 8 of 8 caught, for example "send 1177 segment 0 in slot 0, expected slot 2"; clean copy "357478 passed, 0 failed" |
| Header generator frame limits | `tests/unit/hdr/jumbo_mutants.sh`, 5 copies, among them an untagged template allowed 9,018 bytes | 5 of 5 caught, for example "header length plus MSS 9018 is illegal without a VLAN tag"; clean copy "461 passed, 0 failed" |
| MAC transmit FIFO, cut-through receive and receive limits | `tests/unit/mac/jumbo_mutants.sh`, 7 copies | 7 of 7 caught; the clean copy failed only on the frame lost into a full FIFO ("113 passed, 1 failed"), fixed since (next row) |
| Receive check delivery, PAUSE levels, room and receive enable | `tests/unit/rx/jumbo_mutants.sh`, 11 copies, among them receive enable taken at every beat and receive enable ignored | 11 of 11 caught, for example "receive enable: a frame started with it set is delivered whole: 58/59 frames, 10/9 drops"; clean copy "358 passed, 0 failed" |
| Frame that meets a full MAC receive FIFO | The MAC of commit e990256, whose receiver writes no last word for a frame with no word in the FIFO | "FAIL listed miss, RTL: 100 bytes into a full FIFO end with no last word, so RX_DROPPED misses the frame", "113 passed, 1 failed"; the message has since lost its "listed miss" prefix |
| MAC receiver closing cycle, frames 1 and 2 idle cycles apart | `tests/unit/mac/closing_mutants.sh`, 10 copies, among them the last word written from the frame end instead of the closing flag, the CRC or the runt flag kept through the closing cycle, and no closing word after an rx reset | 10 of 10 caught, for example "1-cycle gaps: burst 1, 65 bytes with its FCS, then 1 idle: good 1, 65 bytes, expected good with 61 bytes"; clean copy "219 passed, 0 failed" |
| MAC testbench gap and reset timing | A copy of `tb_mac.sv` that drives every short gap one cycle longer and raises the rx reset a cycle before the closing cycle | all 39 gap checks and the closing-cycle check fail, for example "1-cycle gaps: RX_CTL low for 2 cycles before burst 1, expected 1", "179 passed, 40 failed" |
| Host link unit testbench in Verilator | `+bad_crc`, as in the first table | the same counts as in Icarus, "572 passed, 17 failed", exit 1 |
| `make check-fixed`, a register moved in the RTL only | `tests/fixed/run.py` case 4, PR_RX_FRAMES at 0x44 in the package | "CHANGED RTL constant PR_RX_FRAMES: 0x24 became 0x44", exit 1 |
| `tb-long-faults`, entries listed as seen by no check of their case | A stand-in `tb_top` that exits 0 for `link_dry`, `pause_ignored` and `pause_hold_ignored` and 1 for the rest | "planted fault link_dry: NOT caught (exit 0)", `pause_ignored` shown as listed and not counted, "8 passed, 2 failed", exit 1 |
| DP16KD simulation model, port width check | The release 3.0 netlist, whose line buffer lanes take 4-bit ports, before the model accepted them (release run of 00685ba) | "FATAL: sim/prim/DP16KD.sv:97: DP16KD model supports equal port widths of 9, 18 or 36 only" for each lane block RAM, "four-state: FAILED (exit 1, bench gave no summary, 0 of 19 pin groups passed)" |
| MAC transmit FIFO read latency, word by word | `tests/unit/mac/read_mutants.sh`, 4 copies: the transmitter taking the read data a cycle early, a FIFO with one more read register, each later word read a byte late, and the last flag taken from the next-word register | 4 of 4 caught, for example "FIFO word 0 in next_word 4 cycles after its read is 0x000000000, written 0x100000001" and "FIFO word loaded 1 cycle before it was taken"; clean copy "220 passed, 0 failed". The first form of the word check, whose variables were initialized once in their declaration, passed the first two copies (`runs/ooc-06`) |
| MAC transmit enable and tx_drop | `tests/unit/mac/transmit_enable_mutants.sh`, 6 copies: the start gate removed, the synchronizer bypassed, one synchronizer flop, the synchronizer reset to enabled, PAUSE frames held by a clear bit, and the FIFO's write drop tied off | 6 of 6 caught, for example "data frame 22 started 12145000 ps after transmit enable was cleared", "transmit enable 1 reached the start decision after 0 gtx edges, expected 2" and "transmit_enable_sync is 11 in a gtx reset, expected 00"; clean copy "304 passed, 0 failed" |
| Segmenter cut of the copy of an aborted send | `tests/unit/seg/transmit_enable_mutants.sh`, 7 copies: tx_drop never pulsed, the flag set only when the bit is already clear at the abort, the flag never cleared, every copy cut while the bit is clear, the copy going on after the cut, the slots kept after the cut, and the last word counted when tx_drop falls in its cycle | 7 of 7 caught, for example "send 1907, port flush, transmit enable cleared before the abort: no status while the copy waits" and "send 1925, link down, transmit enable cleared after the abort: 0 tx_drop pulses and 2 frames, expected 1 and 2", and for the last one "send 1949, port flush, then transmit enable cleared, cut due in the cycle of the last word: result 2 with 3 segments, expected aborted with 2"; clean copy "390258 passed, 0 failed" |
