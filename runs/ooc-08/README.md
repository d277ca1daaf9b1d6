# Out-of-context timing 8 and unit sizes: release 4.0

`make ooc` (seed 1, static placer except fetch, one thread) and
`make unit-size UNIT_SIZE_AGAINST=d0b8edc` were run on the RTL of release 4.0
(commit a01ada8, whose RTL is that of the release commit 6563c70) while other
jobs shared the build machine. Every unit meets its target, a third above its
clock. Units whose RTL changed in release 4.0 are marked.

| Unit | Clock, target MHz | Release 4.0 | Earlier figure |
|---|---|---|---|
| Segmenter (changed: transmit-enable cut) | clk_core 100 | 148.50 | 142.94 (release 3.0, `runs/ooc-04`) |
| Fetch | clk_core 100, clk_link_rx 167 | 118.72, 271.81 | |
| Host link core (changed) | clk_link_rx 167, clk_link_tx 167, clk_core 100 | 184.37, 182.02, 162.07 | 141.18 and 154.89 (`runs/ooc-04`) |
| MAC transmitter (changed) | clk_gtx 167 | 214.09 | 199.56 (`runs/ooc-06`) |
| MAC receiver (changed) | clk_rx 167 | 246.85 | 177.09 (`runs/pnr-09`) |
| Whole MAC (changed) | clk_gtx 167, rgmii_rxc 167, clk_core 100 | 187.30, 195.50, 153.82 | 153.23, 192.60, 153.61 (`runs/ooc-06`) |
| Receive check | clk_core 100 | 116.66 | |
| SRAM controller (changed: SRAM clock cell) | clk_sram 133, clk_core 100 | 195.62, 127.44 | |
| Header generator (changed: UDP) | clk_core 100 | 105.00 | 110.05 (`runs/ooc-04`) |
| Queue manager (changed: VERSION) | clk_core 100 | 106.38 | |

The header generator's 105.00 MHz is the seed-1 figure of the UDP header
generator, whose seeds 2 and 3 gave 115.90 and 109.59 MHz when it was written.
Its worst path, as in release 3.0, runs from a send header word through the
field patch into a checksum adder, with about 2.6 ns of logic and the rest in
routing.

## Unit sizes

| Unit | Commit | TRELLIS_COMB | LUT4 | CCU2C | distributed RAM | TRELLIS_FF | DP16KD |
|---|---|---|---|---|---|---|---|
| header_generator | a01ada8 | 2040 | 1270 | 214 | 32 | 1056 | 2 |
| header_generator | d0b8edc | 1960 | 1210 | 208 | 32 | 1039 | 2 |
| header_generator | growth | +4.1 % | +5.0 % | +2.9 % | +0.0 % | +1.6 % | +0.0 % |
| segmenter | a01ada8 | 1488 | 732 | 219 | 32 | 918 | 8 |
| segmenter | d0b8edc | 1489 | 733 | 219 | 32 | 917 | 8 |
| segmenter | growth | -0.1 % | -0.1 % | +0.0 % | +0.0 % | +0.1 % | +0.0 % |

UDP flows grow the header generator by 4.1 % in LUTs against release 3.0 and
leave the segmenter's size unchanged; the transmit-enable cut costs the
segmenter no LUT. Release 4.0 has no growth limit, and the figures are
reported only.

## Not run

Seeds 2 and 3 of `make ooc` were not run for the release RTL. The host link
core's and the whole MAC's three-seed figures are in `runs/ooc-07`,
`runs/ooc-06` and `runs/txen-01`.
