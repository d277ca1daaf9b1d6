# Rate run 7, the warm-up for a mix of send shapes across the ports, commits f01ba80 and fac3d9b

This run finds how long the card takes, after the sends start on all four
ports together from empty buffers, before every port holds line rate when each
port has a send shape of its own. Its figures give the 1,500 µs warm-up of
Rates, sizes and margins, section Line rate and wire bytes.

Every run used the long-run testbench (`make -f tb/tb.mk tb-long-build`,
production timers, the link packet word check) with the case `long_port_mix`
and its `+mix=` option. The RTL is that of release 4.0 (commit 1aedac1); the
commits of this run change only test code. The search runs were made on the
same SendStream code before its registrations and window default were
committed in f01ba80, with `+long_window_us` of 2,000 to 4,000 µs and a
warm-up of 0, so their rate checks fail by design and only their gap figures
are used. The closing runs (tables 3 and 4) are the committed cases of
f01ba80 with their 1,500 µs warm-up and 2,000 µs window, except the last
random mix, run at fac3d9b for its longer drain. MSS 1,460 on IPv4 TCP flows
without options, the host's 4 µs read round trip and 64 read-request slots,
no received traffic. Seeds change the lane skews and the drawn fragment sizes
and addresses; `5x258s16,16x340s16` x 3, with no drawn sizes, gave 752.3 µs on
seed 1 and 752.9 µs on seeds 2 to 8. The runs shared the machine, up to 15 at a time.

A figure below is the time from the start of the sends to the start of the
frame after a port's last gap other than 12 byte times, in the span from the
start of the sends to the window's close. A shape is written
`FRAGMENTSxBYTES[-LARGEST]PLACEMENT[DEPTH]`: placement `o` odd (1, 3, 5 and 7
in turn), `s` 7 mod 8, `a` drawn, `w` word aligned; depth is the sends kept
outstanding.

## Cause

Fetch grants one read a turn, round-robin over the ports that ask, whatever
the read's length. While every port still fills its fetch ring, line buffer
and transmit FIFO, each therefore takes the link in proportion to its
completion length. A port of 258-byte reads at 7 mod 8 (36-word completions)
beside three ports of longer reads gets less than its line rate needs, and its
transmit FIFO runs empty between frames, until the other ports are full and ask
only for what they send. Reads of 313 bytes at 7 mod 8 (42-word completions)
leave it its share, and reads of 314 bytes (43 words) do not: the longest
start is just past that threshold, where the longer-read ports fill slowly.
`scripts/mix_warmup_estimate.py` estimates this as a fluid and was used to pick
the mixes near the threshold. For every mix of table 1 with an estimate past
the threshold, the estimate was longer than the simulated start; for those
below it, the estimate is 0 and the simulated gaps of the start ended by
191.2 µs.

## 1. Search, one port of short reads beside three of longer reads

| Mix | Last gap other than 12 byte times | Estimate |
|---|---|---|
| `5x258s16,16x4096a16` x 3 | 460.1 to 460.6 µs (seeds 1 to 4) | |
| `5x258s16,16x4096s16` x 3 | 461.1 µs | 614 µs |
| `16x256w16,16x4096s16` x 3 | 465.0 µs | |
| `1x256o16,16x4096s16` x 3 | 468.0 and 471.3 µs (seeds 1, 2) | |
| `5x258s16,16xLs16` x 3, L = 300, 310 | 188.2, 191.2 µs | 0 |
| L = 315, 320 | 545.3, 545.0 µs | |
| L = 325, 330, 335 | 731.9, 743.6, 740.1 µs | |
| L = 340 | 752.3 µs (seed 1), 752.9 µs (seeds 2 to 8) | 956 µs |
| L = 345, 350, 355, 360, 365, 370 | 715.9, 726.3, 738.3, 701.2, 711.3, 606.4 µs | |
| L = 380, 420, 460 | 610.7, 573.2, 474.4 µs | |
| `5x258s16,16x330s16,16x345s16,16x360s16` | 574.5 µs | |
| `1x256o16,16xLs16` x 3, L = 280 to 340 | 42.9 to 47.8 µs | |
| `4x258s16,4xLs16` x 3, L = 300, 306, 310, 311, 312, 313 | 42.2 to 42.7 µs | 0 for L = 313 |
| L = 314 | **946.4 µs**, the longest found | 1,193 µs |
| L = 318, 322, 330, 340 | 901.4, 934.8, 876.4, 834.1 µs | |
| `4x258s16,4x314o16` x 3, `4x258s16,4x316a16` x 3 | 42.8, 42.9 µs | |
| `5x258s16,4x314s16` x 3 | 871.9 µs | 1,181 µs |
| `5x258s16,3x306s16` x 3 | 863.6 µs | 1,162 µs |
| `5x266s16,4x322s16` x 3 | 891.6 µs | |
| `9x258s16,4x314s16` x 3 | 728.8 µs | 1,158 µs |

Two ports of short reads beside two of longer ones started sooner:
`5x258s16` x 2 with `16xLs16` x 2 gave 366.0, 386.4 and 377.3 µs for L = 340,
380 and 460, and `5x258s16` x 3 with `16x4096s16` gave 196.0 µs.

## 2. Sends outstanding

With the same shape on every port and a warm-up of 0 over a 1,500 µs window:

| Shape on every port | Gaps other than 12 byte times |
|---|---|
| `1x256o2` | 176 of 353 on each port, up to 411 byte times, to the window's close |
| `1x256o3` | 174 to 273 of 524 or 525 on each port, up to 116 byte times, to the window's close |
| `1x256o4`, `1x256o5`, `1x256o6` | none |
| `16x256o1` | none |
| `5x258s1` | every gap, up to 653 byte times |

Four sends outstanding hold line rate with single 256-byte sends, the send of
the shortest wire time at an MSS of 1,460. The closing runs below include
mixes with four outstanding.

## 3. Closing runs of the committed cases, warm-up 1,500 µs, window 2,000 µs

| Run | Mix | Result | Last gap other than 12 byte times |
|---|---|---|---|
| `long_port_mix`, seeds 1 to 4 | `16x256o5,5x258s8,1x256o14,4x1024-1324a5` | passed, 12,173 to 12,204 checks, 100.0000 % on every port | port 1 at 34.2 to 100.1 µs, port 2 at 36.2 to 36.4 µs, none on ports 0 and 3 |
| `long_port_mix_small_reads` | `4x258s16,4x314s16` x 3 | passed, 10,520 checks, 100.0000 % on every port | port 0 at 946.4 µs |
| as above, `+mix=` | `5x258s16,16x340s16` x 3 | passed | 752.3 µs |
| | `5x258s16,3x306s16` x 3 | passed | 863.6 µs |
| | `4x258s4,4x314s16` x 3 | passed | 779.4 µs |
| | `4x258s4,4x314s4` x 3 | passed | 676.2 µs |
| | `5x258s16,16x4096s4` x 3 | passed | 448.9 µs |
| | `1x256o4` x 4 | passed | none |
| | `9x258s16,4x314s16` x 3 | passed | 728.8 µs |

The mix of `long_port_mix` was also run on seeds 1 to 12 with a warm-up of 0
and a 2,000 µs window: the last gap other than 12 byte times was at 33.5 to
100.3 µs on port 1 and 35.6 to 36.4 µs on port 2, and none came later. The
same shapes with sixteen outstanding on every port gave 105.6 to 139.0 µs on
port 1, and with every port on one flow the figures of seeds 1 to 4 were
unchanged. Gaps on port 2 at 170 to 323 µs after the start with this mix were
not reproduced by this bench.

## 4. Random mixes, warm-up 1,500 µs, window 2,000 µs

Twelve mixes drawn once (Python's `random` seeded with 7: one to sixteen
fragments, a smallest size from 256 to 4,096 bytes and sometimes a range above
it, any placement, four to sixteen outstanding), run as `long_port_mix
+mix=...`, seed 1. Every one passed at 100.0000 % on every port.

| Mix | Last gap other than 12 byte times |
|---|---|
| `8x260o4,2x314s4,2x340s4,12x256-264s16` | 342.0 µs (port 1) |
| `1x1024o5,1x512-812w5,2x1024s4,4x314o12` | 423.7 µs (port 1) |
| `1x1024w6,16x1024-1324a5,3x2048-2056a12,16x314-614o4` | 49.1 µs |
| `12x260-324w8,1x1460a6,8x1024w4,2x300o4` | 462.0 µs (port 3) |
| `5x1460w6,12x1460w6,3x1024o5,5x260-1260w8` | none |
| `2x260a5,12x512w6,12x280s5,4x1460w12` | 502.3 µs (port 0) |
| `3x300s8,8x1024s16,1x400-1400w8,12x258w4` | 338.4 µs (port 3) |
| `4x258-1258s4,8x1024o12,3x512a12,1x258-1258s16` | 59.6 µs |
| `5x314-1314o4,16x400a4,3x258-558w16,3x512a5` | 44.7 µs |
| `1x4096o16,5x512s6,4x512a16,4x1024-1088s8` | 460.9 µs (port 3) |
| `4x280a16,1x256-1256a5,8x400-700a4,4x258s6` | 647.6 µs (port 1) |
| `4x400-408w16,8x4096w16,4x400-1400a4,12x400o16` | 59.5 µs (run at fac3d9b; at f01ba80 its 4.4 ms drain outran the fixed 3 ms limit) |

## Checks seen to fail

- Every search run of table 1 that had a gap other than 12 byte times after
  the start of its window failed its rate check, for example
  `5x258s16,16x4096a16` x 3 with a warm-up of 0: port 0 at 94.0811 % of line
  rate, 14,631 byte times short.
- `long_port_mix_small_reads +long_warmup_us=500`: port 0 at 99.8875 %, 280
  byte times short, 1 failed.
- The planted fault `mix_warmup_short` (`+long_warmup_us=800`, the 300 µs
  window of `tb-long-faults`): port 0 at 99.9045 %, 35 byte times short,
  caught.
- `long_port_mix +mix=16x256o5,5x258s8` (two shapes): "the mix ... is not four
  shapes", 1 failed, at once.

## Not run

Mixes under received traffic, at other MSS values or with UDP or encapsulated
flows, with a host round trip other than 4 µs, and on the netlist. The search
covered one, two or three ports of short reads beside ports of one longer
shape, the mixes of tables 3 and 4, and the estimate's grid; it is not a
proof that no mix starts later than 946.4 µs, which is why the warm-up is
1,500 µs.
