# Release 3.0, commit d0b8edc

Release 3.0 is the jumbo frame image, VERSION 0x0003_0001: frames of up to
9,018 bytes (9,022 with a VLAN tag) sent and received on every port, with
everything of release 2.0 kept, on the pins, I/O settings, banks, clocks,
floorplan and registers of release 1.1. A board loads it as its primary image,
with release 1.1 kept as the fallback. `make full SHIPPING_BIT=<release 1.1
bitstream>` was run on a fresh clone of commit d0b8edc with an empty `build/`
folder, on this build machine (15 cores, 48 GB), with no other job running.
The shipping bitstream given was rebuilt on this machine from
commit ed22700 with `make bitstream` in its own worktree and equals the release
1.1 record byte for byte (1,117,259 bytes, SHA-256 842d23d7…8e00). `make flash`
checked it against `flow/shipping_image.txt` before using it. The run ended in
7,023 s of wall time with `full: 7 passed, 0 failed`, `full: flash: passed`
and `full: flash-update: passed`.

Seed 2 is the committed seed from this release on. Seed 4, committed up to
release 2.0, meets every clock here too, but its worst clock, clk_link_rx, is
only 4.2 % above target (`runs/pnr-09`).

| Step | Result |
|---|---|
| CI (`make ci`) | `ci: 2348 passed, 0 failed` in 948 s: lint and register check, the fixed-interface check against releases 1.1 and 2.0 (1,200 checks), model tests (203), ten unit testbenches, 24 top-level cases, the 12 of the field upgrade and the 8 jumbo cases (44), synthesis, crossing check and pack (835), 26 planted faults caught |
| Seed sweep | Every seed meets every clock with no hold violation, and every routed crossing is within its bound. The committed seed 2 has 9.2 % margin on its worst clock (clk_core), and seeds 4, 1 and 3 have 4.2, 5.9 and 9.9 % |
| Line coverage | 94.5 % (1,436 of 1,519 lines), 49 checks passed |
| Netlist smoke test | 51 passed, 0 failed |
| Four-state run of the netlist | 19 passed, 0 failed, all 19 pin groups known after reset |
| Four-state run of the RTL | 19 passed, 0 failed, all 19 pin groups known after reset |
| Rate, flash and long runs | `tb-rate` 564 checks, `tb-flash-sector` 102, `tb-long` 19 cases, `tb-long-vxlan` 8, `tb-long-jumbo` 9 and `tb-long-faults` 10, all passed, with `pause_ignored` shown and not counted |
| Bitstream (seed 2) | 1,380,911 bytes compressed, SHA-256 5ebe6dec789090db97a9fd07f52b7d9bafed0b2bcb969958c875da4766a1490c (not committed) |
| Flash file | 6,534,889 bytes, SHA-256 be702fb761701dfef4ee44ff7ee9a7f55b3006c85c66b55fef341e71cb7f45f1 (not committed); read back by `scripts/check_flash.py`, 20 passed, 0 failed |
| Update control with release 3.0's first pages (`tb-flash-update`) | 23 passed, 0 failed: the primary block erased, the first sixteen pages of the primary region programmed and read back equal, 1,474 ns a byte on average, and the same commands to the fallback region refused with the flash unchanged there |

## Seed sweep

| Clock | Target MHz | Seed 2 | Seed 4 | Seed 1 | Seed 3 |
|---|---|---|---|---|---|
| clk_core | 75 | 81.91 | 86.51 | 79.45 | 82.93 |
| clk_gtx | 125 | 136.61 | 147.25 | 133.03 | 137.34 |
| clk_link_rx | 125 | 137.02 | **130.31** | 139.33 | 139.80 |
| clk_link_tx | 125 | 142.78 | 143.10 | 149.12 | 147.17 |
| clk_rx[0] | 125 | 154.37 | 160.90 | 145.90 | 155.52 |
| clk_rx[1] | 125 | 150.13 | 155.59 | 147.62 | 139.84 |
| clk_rx[2] | 125 | 164.10 | 152.74 | 150.81 | 153.63 |
| clk_rx[3] | 125 | 147.06 | 150.83 | 164.47 | 151.61 |
| clk_sram | 100 | 146.37 | 128.55 | 127.58 | 126.52 |
| Router1 time (s) | | 1,211.3 | 2,462.6 | 4,545.3 | 3,700.3 |

Bold marks the one clock below 5 % margin. Utilization on seed 2: 43,452
TRELLIS_COMB, 25,827 TRELLIS_FF and 178 DP16KD, against 41,119, 24,894 and 90
in release 2.0. The netlist is the same for every seed (SHA-256 511cd1bc…889c,
4c1bcedd…c22c without `src` attributes). Every seed repeats the placement and
the timing of the same seed in `runs/pnr-09` (fix A), whose netlist is the same.

| Seed | After packing | After placement | After routing | Placement digest |
|---|---|---|---|---|
| 2 | 0x9014ede0 | 0xf3b13775 | 0x3065008f | 756b8a070e5b7a42… |
| 4 | 0x9014ede0 | 0xa3ba6122 | 0x6e1fc549 | 4f86a8cce3be961d… |
| 1 | 0x9014ede0 | 0x2fb445b7 | 0xc0c6699e | 5795d96621f700bf… |
| 3 | 0x9014ede0 | 0xdf0cfa71 | 0xf997eb4e | 0621f84412bb9030… |

The receivers' framing logic, which failed the first release run of 82e960f on
every seed (`run-82e960f`), now meets clk_rx on every seed at 139.84 MHz or
more. The frame is judged in the cycle after its last byte from registers
(commit 2f828ed, review row 69).

## Long cases

The jumbo long cases were judged against the latency bound derived for frames
of several packets, 93.70 µs for a 9,018-byte frame and 34.08 µs for 1,514 and
1,518 bytes. Every jumbo send window was at 100.0000 % of line rate on every
port.

| Case | Send share | Largest receive latency, ports 0 to 3 | Largest against the bound |
|---|---|---|---|
| `long_jumbo_64k`, `_256`, `_mix`, `_vxlan` | 100.0000 % | | |
| `long_jumbo_receive` | 100.0000 % | 64.67, 66.16, 61.79, 63.21 µs | 70.6 % |
| `long_jumbo_64x16_receive` | 77.56 to 77.59 % | 70.62, 72.21, 67.33, 68.99 µs | 77.1 % |
| `long_jumbo_64x1_receive` | 96.88, 95.80, 94.32, 92.99 % | 73.17, 73.31, 69.91, 71.57 µs | 78.2 % |
| `long_64x16_receive` | 86.94 to 86.95 % | 11.47, 14.42, 5.57, 8.53 µs | 42.3 % |
| `long_64x1_receive` | 100.0000 % | 16.02, 15.05, 9.98, 12.94 µs | 47.0 % |

Every received frame of these windows reached the host by the window's close
plus its bound, at exactly 100.0000 % of line rate where the partners sent at
line rate.

## Flash file

`make flash` took the shipping image from the file given, refused it unless
its SHA-256 equalled the recorded one, took this run's seed 2 bitstream as the
primary image, and ran `ecpmulti --flashsize 128` with the shipping image first
and release 3.0 at 0x400000. `scripts/check_flash.py` read the file back:

| Check | Shipping image (fallback) | Release 3.0 (primary) |
|---|---|---|
| Region | 0x000000 to 0x3FFFFF | 0x400000 to 0x7FFFFF |
| 256 bytes of 0xFF, then the image at | 0x000100 | 0x400100 |
| Image bytes in the flash | 2,136,345 | 2,340,329 |
| Equal to the image regenerated from the input | every byte | every byte |
| Bytes that multiboot changes against a plain uncompressed pack | control register 0 (1 byte), CRC16 of frame 0 (2), frame 12765 (1), its CRC16 (2) | control register 0 (1), CRC16 of frame 0 (2) |
| Frame CRC16 errors | 0 of 13,294 | 0 of 13,294 |
| Unpacked settings equal to the input's but for BOOTADDR | 571,695 | 629,229 |
| BOOTADDR | 0x400000, the primary | 0x000000, the shipping image |
| SHA-256 of the image in the flash | 075ec766…f831 | 481d181f…ee0e |

Nothing but 0xFF lies outside the images, and the 6,534,889-byte file fits the
16 MB W25Q128JV. The shipping image in the flash is byte for byte the one of
release 2.0's flash file (SHA-256 075ec766…f831). The primary region (2,340,585
bytes from 0x400000) is written to `build/flash/primary.bin`, whose first
sixteen pages the update case programs through the card.

## Not run

No case of the long runs was run on the netlist, and no board was at hand. The
first release run of this release, at 82e960f, is recorded in `run-82e960f`.
`summary_seed*.txt` are the seed summaries, and `placement_seed2.png` shows
the committed seed, drawn by `scripts/placement_png.py`.
