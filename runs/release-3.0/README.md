# Release run of the jumbo frame image, commit 82e960f

`make full SHIPPING_BIT=<release 1.1 bitstream>` was run on a fresh clone of
commit 82e960f with an empty `build/` folder. The shipping bitstream given was
rebuilt on this machine from commit ed22700 with `make bitstream` in its own
worktree, and it equals the release 1.1 record byte for byte (1,117,259 bytes,
SHA-256 842d23d7…8e00). Every simulation step passed, and the seed sweep
failed: every seed misses one clk_rx clock. The run was stopped while seed 1
was still routing, and seed 1 was reported afterwards with
`scripts/report_timing.py` on its finished outputs. The bitstream, flash file
and update case of this commit were not built, so release 3.0 is not
released.

| Step | Result |
|---|---|
| CI (`make ci`) | `ci: 2348 passed, 0 failed` in 1,016 s: lint and register check, the fixed-interface check against releases 1.1 and 2.0 (1,200 checks), model tests (203), ten unit testbenches, 24 top-level cases, the 12 of the field upgrade and the 8 jumbo cases, synthesis, crossing check (1,069 accepted), pack, 26 planted faults caught in 971 s |
| Line coverage | 94.5 % (1,434 of 1,517 lines), 49 checks passed |
| Netlist smoke test | 51 passed, 0 failed |
| Four-state run of the netlist | 19 passed, 0 failed, all 19 pin groups known after reset |
| Four-state run of the RTL | 19 passed, 0 failed, all 19 pin groups known after reset |
| Rate, flash and long runs | `tb-rate` 564 checks, `tb-flash-sector` 102, `tb-long` 19 cases, `tb-long-vxlan` 8, `tb-long-jumbo` 9 and `tb-long-faults` 10, all passed, with `pause_ignored` shown and not counted |
| Seed sweep | Failed: every seed misses a clk_rx clock |
| Bitstream, flash file, update case | Not run |

## Seed sweep

| Clock | Target MHz | Seed 4 | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|
| clk_core | 75 | 85.22 | 86.83 | 82.86 | 81.02 |
| clk_gtx | 125 | 138.77 | 142.23 | 132.49 | 145.12 |
| clk_link_rx | 125 | 146.09 | 147.15 | 149.52 | 145.31 |
| clk_link_tx | 125 | 155.21 | 148.63 | 147.30 | 140.96 |
| clk_rx[0] | 125 | 151.03 | 157.33 | 137.55 | 129.35 |
| clk_rx[1] | 125 | **116.32** | **123.50** | 130.01 | **108.54** |
| clk_rx[2] | 125 | 150.97 | 153.63 | 155.16 | 149.45 |
| clk_rx[3] | 125 | 133.87 | 146.37 | **121.70** | 135.21 |
| clk_sram | 100 | 120.80 | 119.92 | 127.71 | 112.52 |
| Router1 time (s) | | 2,774.5 | 3,709.2 | 818.7 | 1,908.6 |

No seed reported a hold violation. The clk_core and Gray decode paths that
failed the run at 00685ba (`runs/pnr-07`) are gone. Every failing clock is now
the MAC receiver's framing logic. On seed 3 the path runs from a register of
the sampled RX_CTL beside the port's pins, through four LUTs beside the pins,
across the die and through three more LUTs into a clock enable of the
receiver, 9.21 ns in all:

```
clk-to-q 0.46  [7, 61] -> [7, 61]
routing 0.78 g_port[1].port_mac.ctl_fall_..._LUT [7, 61] -> [8, 61]
routing 1.61 g_port[1].port_mac.receiver.passed_LUT4_D_1_A[2] [8, 65] -> [28, 67]
routing 0.81 g_port[1].port_mac.receiver.passed_..._TRELLIS_FF_Q_CE [36, 67] -> [32, 67]
```

Out of context the MAC receiver reaches 175 to 187 MHz (`runs/ooc-04`),
because there no pin holds its first register at the edge of the die.

Utilization on seed 4: 43,466 TRELLIS_COMB, 25,819 TRELLIS_FF and 178 DP16KD.
The netlist is the same for every seed (SHA-256 832380ed…1954, a8fa7c8a…dc79
without `src` attributes).

| Seed | After packing | After placement | After routing | Placement digest |
|---|---|---|---|---|
| 4 | 0xbe090e7e | 0x2bb60c89 | 0xd1ad0b3a | a684f22ec4bd8b9b… |
| 1 | 0xbe090e7e | 0x0fafd676 | 0x715f4ec4 | 37929a15ac49581a… |
| 2 | 0xbe090e7e | 0xcfb99a76 | 0x7ddef770 | 8ff7d45790d87bfc… |
| 3 | 0xbe090e7e | 0x99130658 | 0x8e177778 | c6df01b1982273db… |

## Long cases

The jumbo long cases were judged against the latency bound derived for frames
of several packets, 93.70 µs for a 9,018-byte frame and 34.08 µs for 1,514 and
1,518 bytes. Every jumbo send window was at 100.0000 % of line rate on every
port.

| Case | Send share | Largest receive latency, ports 0 to 3 | Largest against the bound |
|---|---|---|---|
| `long_jumbo_64k`, `_256`, `_mix`, `_vxlan` | 100.0000 % | | |
| `long_jumbo_receive` | 100.0000 % | 64.67, 66.16, 61.79, 63.21 µs | 70.6 % |
| `long_jumbo_64x16_receive` | 77.59 to 77.61 % | 70.65, 72.30, 67.37, 68.97 µs | 77.2 % |
| `long_jumbo_64x1_receive` | 96.90, 95.65, 94.14, 92.84 % | 71.60, 73.26, 68.34, 70.06 µs | 78.2 % |
| `long_64x16_receive` | 86.94 to 86.95 % | 11.47, 14.42, 5.57, 8.53 µs | 42.3 % |

`summary_seed*.txt` are the seed summaries, and `placement_seed4.png` shows
seed 4, drawn by `scripts/placement_png.py`.
