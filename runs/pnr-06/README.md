# Seed sweep of the jumbo frame image, commit e990256

`make seeds` was run on commit e990256, the first tree with every part of the
jumbo frame image merged: line buffers of four 4 KB slots, 4,096-word MAC
transmit FIFOs, cut-through MAC receive FIFOs, the 4,096 × 64 receive buffer,
split delivery, RX_OVERSIZE and VERSION 0x0003_0001. The four seeds ran side by
side on the build machine while about twenty other simulation jobs shared its
15 cores, so the router times below are long. Every seed meets every clock
with no hold violation, and every clock crossing of every seed is within its
routed bound (`summary_seed*.txt`). The sweep ended `seeds: 4 passed, 0 failed`.

| Clock | Target MHz | Seed 4 | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|
| clk_core | 75 | 85.20 | 85.45 | 85.63 | 82.87 |
| clk_gtx | 125 | 134.01 | 133.92 | 136.82 | 139.70 |
| clk_link_rx | 125 | 146.11 | 146.39 | 149.37 | 139.20 |
| clk_link_tx | 125 | 136.44 | 127.93 | 136.48 | 137.44 |
| clk_rx[0] | 125 | 146.41 | 154.87 | 139.96 | 145.14 |
| clk_rx[1] | 125 | 166.67 | 156.47 | 161.13 | 166.00 |
| clk_rx[2] | 125 | 157.33 | 167.90 | 158.48 | 155.74 |
| clk_rx[3] | 125 | 148.08 | 141.62 | 144.63 | 161.79 |
| clk_sram | 100 | 125.05 | 125.57 | 127.42 | 118.53 |
| Worst clock against its target | | +7.2 % | +2.3 % | +9.2 % | +10.0 % |
| Router1 time (s) | | 3,072.4 | 2,993.0 | 1,531.9 | 1,721.6 |

The committed seed 4 keeps 7.2 % on its worst clock, clk_gtx, against 10.6 % on
clk_rx[2] in release 2.0. Seed 1 meets every clock with 2.3 % on clk_link_tx.

## Utilization

Seed 4 against release 2.0's seed 4 (`runs/release-2.0`):

| Resource | Release 2.0 | Jumbo frame image | Device |
|---|---|---|---|
| TRELLIS_COMB | 41,119 (49.2 %) | 43,361 (51.8 %) | 83,640 |
| TRELLIS_FF | 24,894 (29.8 %) | 25,788 (30.8 %) | 83,640 |
| TRELLIS_RAMW | | 655 (6.3 %) | 10,455 |
| DP16KD | 90 (43.3 %) | 178 (85.6 %) | 208 |

The 88 added block RAMs are the derived ones of Rates, sizes and margins,
section Block RAMs: four more a port in the line buffers, six more in the MAC
transmit FIFO, and twelve more in the receive buffer, with the MAC receive FIFO
unchanged.

## Digests

The netlist is the same for every seed (SHA-256 97f6544a…b332, 91444b70…2dabf
without `src` attributes).

| Seed | After packing | After placement | After routing | Placement digest |
|---|---|---|---|---|
| 4 | 0x1e14a9c2 | 0x440f9a6c | 0x313f04c1 | 256f422b6e976a09… |
| 1 | 0x1e14a9c2 | 0x8f5c6d13 | 0xda765ec6 | cf56db4714d6896e… |
| 2 | 0x1e14a9c2 | 0x683f4c26 | 0xd1d7ac72 | 5734f1f885321e32… |
| 3 | 0x1e14a9c2 | 0x76817733 | 0xfe60520d | a2afb5b3a173518d… |

`placement_seed4.png` shows seed 4, drawn by `scripts/placement_png.py`.
