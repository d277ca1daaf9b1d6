# Fixes of the clk_rx misses of the first release 3.0 run

The release run of 82e960f (`runs/release-3.0/run-82e960f`) missed clk_rx of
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

Two fixes were run side by side, each as `make seeds` in its own worktree, and
a third form of the second was started as a release run:

- A: commit 2f828ed, the RTL fix alone. The receiver judges a frame in the
  cycle after its last byte from registers (a registered frame end and a
  registered CRC compare), so the sampled RX_CTL no longer reaches a clock
  enable through the frame judgement.
- B: commit 4d61ebc, the RTL fix and the receive FIFO of each port held in a
  box of EBR row 46 beside its receive balls. In this first form of the boxes
  their sites still counted in the upper quadrants as well.
- C: commit 2a52b9c, B with the regions built from EBR sites (3f15116), so
  that the box sites left the quadrants, started as `make full` on a fresh
  clone.

The netlist is the same for A and B (SHA-256 511cd1bc…889c, 4c1bcedd…c22c
without `src` attributes): 43,452 TRELLIS_COMB, 25,827 TRELLIS_FF and 178
DP16KD.

| Clock | Target MHz | A seed 4 | A seed 1 | A seed 2 | A seed 3 | B seed 4 | B seed 2 | B seed 3 |
|---|---|---|---|---|---|---|---|---|
| clk_core | 75 | 86.51 | 79.45 | 81.91 | 82.93 | 84.18 | 80.13 | 80.21 |
| clk_gtx | 125 | 147.25 | 133.03 | 136.61 | 137.34 | 146.69 | 144.18 | 138.26 |
| clk_link_rx | 125 | 130.31 | 139.33 | 137.02 | 139.80 | 136.20 | 138.54 | 143.62 |
| clk_link_tx | 125 | 143.10 | 149.12 | 142.78 | 147.17 | 149.77 | 142.29 | **115.57** |
| clk_rx[0] | 125 | 160.90 | 145.90 | 154.37 | 155.52 | 161.03 | 152.23 | 147.82 |
| clk_rx[1] | 125 | 155.59 | 147.62 | 150.13 | 139.84 | 151.47 | 159.77 | 171.38 |
| clk_rx[2] | 125 | 152.74 | 150.81 | 164.10 | 153.63 | 156.69 | 149.43 | 162.05 |
| clk_rx[3] | 125 | 150.83 | 164.47 | 147.06 | 151.61 | 178.09 | 162.89 | 140.13 |
| clk_sram | 100 | 128.55 | 127.58 | 146.37 | 126.52 | 129.33 | 134.50 | 120.96 |
| Worst clock against its target | | +4.2 % | +5.9 % | +9.2 % | +9.9 % | +9.0 % | +6.8 % | −7.5 % |
| Router1 time (s) | | 2,134.6 | 5,059.5 | 872.4 | 3,726.7 | 1,421.3 | 1,291.8 | 3,809.5 |

No seed reported a hold violation, and every routed crossing was within its
bound (27 of 27 on each seed). B's seed 1 was stopped after about 85 minutes of
routing with 42,494 arcs still to route, a count that had not fallen for the
last 20,000 router iterations.

The RTL fix alone meets every clock on all four seeds, clk_rx at 139.84 MHz or
more. Seed 4's worst clock is then clk_link_rx at 130.31 MHz, 4.2 % above its
target and short of the 5 % that the committed seed needs, on an eight-LUT path
of the link receiver's deskew search (`link.core.receiver.align.spread` to
`best_spread`), which is placed whole in columns 19 and 20, rows 78 and 79.
That path is the host link core's out-of-context miss, not a MAC path. With the
boxes, seed 4's worst clock is clk_link_rx at 136.20 MHz (9.0 %), and the placer's
estimates before routing put every clk_rx of seed 4 at 171.94 MHz or more,
against 121.29 MHz for clk_rx[3] with the RTL fix alone. The receivers of B's
seed 4 sit beside their balls:

| Port | Receive FIFO block RAMs (column/row) | Receiver cells, columns | Rows |
|---|---|---|---|
| 0 | 10/46, 13/46 | 3 to 13 | 32 to 48 |
| 1 | 6/46, 8/46 | 2 to 10 | 42 to 54 |
| 2 | 114/46, 116/46 | 114 to 122 | 35 to 47 |
| 3 | 118/46, 120/46 | 118 to 124 | 35 to 60 |

B's seed 3 misses clk_link_tx on a path from the card-to-host FIFO's read
register, which the placer left beside the FIFO's block RAM at column 48, row
46, 3.06 ns of route from the link transmitter at column 93:

```
clk-to-q 0.46 link.core.c2h_fifo.read_data_TRELLIS_FF_Q_73 [48, 45]
routing 3.06 ... -> link.core.transmitter.beat_crc_low_..._LUT4_Z [93, 48]
```

That block RAM is shared and not held by the floorplan. The same clock failed
on seed 3 of the second-stage attempt (`runs/pnr-08`, 114.47 MHz).

C placed the block RAMs much farther from the placer's first solution than B
did. The strict legalisation of the block RAMs added 111,038 to the half
perimeter wire length of seed 4 against 69,329 with B, on the same netlist and
seed, each from a placement run of its own pre-place script, and 110,849 to
112,891 on C's other seeds against 69,329 to 86,986 for A and B. The
refinement that follows then crawled. Seed 4 had not logged its fifth
refinement iteration 29 minutes after its first, where B's seed 4 finished all
24 within 20 minutes of placement in all. C was stopped there, while its seeds
were still placing, and the boxes were dropped. Why sets of EBR sites, rather
than the rectangles of B, change the legalisation so much was not found.

A was kept, with seed 2 as the committed seed, since seed 4 has 4.2 % on its
worst clock and seeds 2 and 3 have 9.2 and 9.9 %. The release run of
release 3.0 repeats A's seeds on the release commit.

Out of context, on the same RTL, the MAC receiver reaches 189.75, 177.09
and 205.76 MHz on seeds 1 to 3 against 167, and the whole MAC 153.23, 152.51 and
146.43 MHz on clk_gtx against 167 (rgmii_rxc 192.60, 183.62 and 172.95; clk_core
153.61, 154.51 and 156.42 against 100), each with `flow/ooc.sh`.

The `*_summary_seed*.txt` files are the seed summaries, `time_` for A and
`floor_` for B. C left no summary.
