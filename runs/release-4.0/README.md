# Release 4.0, commit 6563c70

Release 4.0 is the UDP segmentation image, VERSION 0x0004_0001: UDP sends cut
into datagrams on every port (IPv4 and IPv6, tagged, encapsulated), the
transmit enable bit of PORT_CONTROL in effect, the SRAM read window centred by
forwarding the SRAM clock 4 ns after clk_sram, and the timing fixes of the
release 3.0 review, with everything of release 3.0 kept, on the pins, I/O
settings, banks, clocks (but the SRAM clock cell's phase, which `make
check-fixed` names) and registers of release 1.1. A board loads it as its
primary image, with release 1.1 kept as the fallback.

`make full SHIPPING_BIT=<release 1.1 bitstream>` was run on a fresh clone of
commit 6563c70 with an empty `build/` folder, on this build machine (15 cores,
48 GB). An earlier run of the same work at commit 04e2fa3 was stopped during
its CI, because its planted-fault table still held row 24, whose line release
4.0 rewrote; 6563c70 removes that row and changes nothing else. Other jobs
shared the machine during the CI step (out-of-context runs, a helper
experiment) and none during the seed sweep. The shipping bitstream given is
the one rebuilt from commit ed22700 for release 3.0, equal to the release 1.1
record (1,117,259 bytes, SHA-256 842d23d7…8e00), and `make flash` checked it
against `flow/shipping_image.txt`. The run had not ended when this record was written: CI and every step but the seed sweep had passed, seed 4 had finished, and seeds 2, 1 and 3 were still in nextpnr's router, so the bitstream, the flash file and the update case had not run.

| Step | Result |
|---|---|
| CI (`make ci`) | `ci: 3199 passed, 0 failed` in 1,957 s: lint and register check, the fixed-interface check against releases 1.1, 2.0 and 3.0 (1,948 checks), model tests (289), ten unit testbenches, 24 top-level cases, the 12 of the field upgrade, the 8 jumbo cases, the 6 UDP cases and the 3 transmit-enable cases (53), synthesis, crossing check and pack (835), 34 planted faults caught. The planted faults took 1,906 s four at a time |
| Seed sweep | Seed 4 meets every clock with no hold violation and every routed crossing within its bound, with 5.6 % margin on its worst clock (clk_core 79.23 MHz). Seeds 2, 1 and 3 were still routing (below) |
| Line coverage | 95.3 % (1,483 of 1,556 lines), 49 checks passed |
| Netlist smoke test | 51 passed, 0 failed (2,301 s) |
| Four-state run of the netlist | 19 passed, 0 failed, all 19 pin groups known after reset (2,804 s) |
| Four-state run of the RTL | 19 passed, 0 failed, all 19 pin groups known after reset |
| Rate, flash and long runs | `tb-rate` 564 checks, `tb-flash-sector` 102, `tb-sram-faults` 2 of 2 caught, `tb-jumbo-faults` 16 of 16, `tb-udp-faults` 13 of 13, `tb-txen-faults` 2 of 2, `tb-long` 19 cases, `tb-long-vxlan` 8, `tb-long-jumbo` 9, `tb-long-udp` 8 and `tb-long-faults` 12, all passed |
| Bitstream (seed 2) | Not built when this was written |
| Flash file | Not built when this was written |
| Update control with release 4.0's first pages (`tb-flash-update`) | Not run when this was written |

## Seed sweep

| Clock | Target MHz | Seed 4 | Seeds 2, 1 and 3 |
|---|---|---|---|
| clk_core | 75 | 79.23 | routing |
| clk_gtx | 125 | 148.32 | routing |
| clk_link_rx | 125 | 175.78 | routing |
| clk_link_tx | 125 | 159.08 | routing |
| clk_rx[0] | 125 | 180.70 | routing |
| clk_rx[1] | 125 | 159.97 | routing |
| clk_rx[2] | 125 | 193.20 | routing |
| clk_rx[3] | 125 | 144.36 | routing |
| clk_sram | 100 | 117.11 | routing |
| SA placement time (s) | | 608.6 | 603.0, 685.0, 474.6 |
| Router1 time (s) | | 1,127.6 | more than 2,900 each at the time of writing |

Seed 4's worst clock is clk_core (+5.6 %); release 3.0's seed 4 had 4.2 % on
clk_link_rx, which now reaches 175.78 MHz after the deskew search change
(`runs/ooc-07`). The held card-to-host FIFO gives clk_link_tx 159.08 MHz, and
the receiver change of 92f7349 puts every clk_rx at 144.36 MHz or more, against
the trial sweep's misses on seed 1 (`runs/pnr-10`). Seed 2's router1 had about
142,000 arcs left to route after 1,570 s and was gaining slowly; the cause was
not found before this record was written.

Utilization on seed 4: 43,594 TRELLIS_COMB, 26,480 TRELLIS_FF, 655 TRELLIS_RAMW
and 178 DP16KD, against 43,452, 25,827 and 178 on release 3.0's seed 2. The
netlist is the same for every seed (SHA-256 568e9499…ca35, 9d83aa77…6679
without `src` attributes).

| Seed | After packing | After placement | After routing | Placement digest |
|---|---|---|---|---|
| 4 | 0xbd760905 | 0x57be7d8f | 0x875c9962 | f828dba9a38cafc0… |

## Long cases

Every UDP long case held 100.0000 % of line rate on every port with every
judged gap at 12 byte times, and every received frame reached the host within
its latency bound at exactly line rate. `long_udp_smallest_mss` held line rate
at every step from MSS 1,316 down to 40:

    figure smallest line-rate MSS over 42-byte IPv4 UDP headers: MSS 40 (the smallest step, so the figure is an upper bound), MSS tried 1316, 512, 256, 188, 128, 94, 64, 40

| Case | Send share | Case checks |
|---|---|---|
| `long_64x16_receive` | 86.94 to 86.95 % | passed |
| `long_64x1_receive`, `long_flows_64` | 100.0000 % | passed |
| `long_flows_64_large` | 99.68 to 99.69 % | passed |
| `long_jumbo_64x16_receive` | 77.56 to 77.58 % | passed |
| `long_jumbo_64x1_receive` | 92.73 to 96.89 % | passed |
| `long_vxlan_64x16_receive` | 90.88 to 90.89 % | passed |
| `long_udp_vxlan` | 100.0000 % | 8,665 passed, 0 failed |

The retrain cases brought the link up 232.2 to 233.6 µs after a lane fault,
and a PHY clock stop aborted 16 of 16 open sends 18.6 to 37.7 µs after RXC
stopped while the other ports stayed at 100.0000 %.

## Not run

No board was at hand, and no long case ran on the netlist. `summary_seed4.txt`
is seed 4's summary and `placement_seed4.png` its placement, drawn by
`scripts/placement_png.py`.
