# Fixes of the clk_rx misses, with and without the receive FIFO boxes

The release run of 82e960f (`runs/release-3.0`, first run) missed clk_rx of
port 1 or 3 on every seed. Two causes were read from its reports. The framing
logic ran from the register of the sampled RX_CTL beside the balls through seven
LUTs into clock enables, and the receive FIFOs of ports 1 and 3 sat in EBR row
70, far from their receive balls at tile rows 47 to 53, so the placer spread
each of those receivers between the two. The placed netlist of seed 4 shows it:

| Port | Receive FIFO block RAMs (column/row) | Receiver cells, columns | Rows |
|---|---|---|---|
| 0 | 8/46, 10/46 | 2 to 12 | 39 to 50 |
| 1 | 42/70, 46/70 | 5 to 48 | 57 to 76 |
| 2 | 111/46, 118/46 | 110 to 124 | 41 to 52 |
| 3 | 116/70, 118/70 | 115 to 124 | 49 to 72 |

Two fixes were run side by side, each as `make seeds` in its own worktree:

- A: commit 2f828ed, the RTL fix alone. The receiver judges a frame in the
  cycle after its last byte from registers (a registered frame end and a
  registered CRC compare), so the sampled RX_CTL no longer reaches a clock
  enable through the frame judgement.
- B: commit 4d61ebc, the RTL fix and the receive FIFO of each port held in a
  box of EBR row 46 beside its receive balls. In this first form of the boxes
  their sites still counted in the upper quadrants as well. Commit 3f15116
  later took them out of the quadrants, and that form was not run here.

The netlist is the same for A and B (SHA-256 511cd1bc…889c, 4c1bcedd…c22c
without `src` attributes): 43,452 TRELLIS_COMB, 25,827 TRELLIS_FF and 178
DP16KD.

| Clock | Target MHz | A seed 4 | A seed 2 | A seed 3 | B seed 4 | B seed 2 | B seed 3 |
|---|---|---|---|---|---|---|---|
| clk_core | 75 | 86.51 | 81.91 | 82.93 | 84.18 | 80.13 | 80.21 |
| clk_gtx | 125 | 147.25 | 136.61 | 137.34 | 146.69 | 144.18 | 138.26 |
| clk_link_rx | 125 | 130.31 | 137.02 | 139.80 | 136.20 | 138.54 | 143.62 |
| clk_link_tx | 125 | 143.10 | 142.78 | 147.17 | 149.77 | 142.29 | **115.57** |
| clk_rx[0] | 125 | 160.90 | 154.37 | 155.52 | 161.03 | 152.23 | 147.82 |
| clk_rx[1] | 125 | 155.59 | 150.13 | 139.84 | 151.47 | 159.77 | 171.38 |
| clk_rx[2] | 125 | 152.74 | 164.10 | 153.63 | 156.69 | 149.43 | 162.05 |
| clk_rx[3] | 125 | 150.83 | 147.06 | 151.61 | 178.09 | 162.89 | 140.13 |
| clk_sram | 100 | 128.55 | 146.37 | 126.52 | 129.33 | 134.50 | 120.96 |
| Router1 time (s) | | 2,134.6 | 872.4 | 3,726.7 | 1,421.3 | 1,291.8 | 3,809.5 |

No seed reported a hold violation, and every routed crossing was within its
bound (27 of 27 on each seed). Seed 1 of either fix had not finished routing
when this record was written.

Both fixes close clk_rx on every finished seed, the worst at 139.84 MHz. The
RTL fix alone is enough for that. With it alone, though, seed 4's worst clock
is clk_link_rx at 130.31 MHz, 4.2 % above its target, short of the 5 % that
the committed seed needs. With the boxes, seed 4's worst clock is clk_core at
84.18 MHz (12.2 %), and the placer's estimates before routing put every clk_rx
of seed 4 at 171.94 MHz or more, against 121.29 MHz for clk_rx[3] with the RTL
fix alone. The receivers of B's seed 4 sit beside their balls:

| Port | Receive FIFO block RAMs (column/row) | Receiver cells, columns | Rows |
|---|---|---|---|
| 0 | 10/46, 13/46 | 3 to 13 | 32 to 48 |
| 1 | 6/46, 8/46 | 2 to 10 | 42 to 54 |
| 2 | 114/46, 116/46 | 114 to 122 | 35 to 47 |
| 3 | 118/46, 120/46 | 118 to 124 | 35 to 60 |

Both fixes were kept, with the boxes in the form of 3f15116. B's seed 3 misses
clk_link_tx on a path from the card-to-host FIFO's read register, which the
placer left beside the FIFO's block RAM at column 48, row 46, 3.06 ns of route
from the link transmitter at column 93:

```
clk-to-q 0.46 link.core.c2h_fifo.read_data_TRELLIS_FF_Q_73 [48, 45]
routing 3.06 ... -> link.core.transmitter.beat_crc_low_..._LUT4_Z [93, 48]
```

That block RAM is shared and not held by the floorplan. The same clock failed
on seed 3 of the second-stage attempt (`runs/pnr-08`, 114.47 MHz).

Out of context, on the RTL of 2a52b9c, the MAC receiver reaches 189.75, 177.09
and 205.76 MHz on seeds 1 to 3 against 167, and the whole MAC 153.23, 152.51 and
146.43 MHz on clk_gtx against 167 (rgmii_rxc 192.60, 183.62 and 172.95; clk_core
153.61, 154.51 and 156.42 against 100), each with `flow/ooc.sh`.

The `*_summary_seed*.txt` files are the seed summaries, `time_` for A and
`floor_` for B.
