# Release 4.0, commit 1aedac1

Release 4.0 is the UDP segmentation image, VERSION 0x0004_0001, with
everything of release 3.0 kept, on the pins, I/O settings, banks, clocks (but
the SRAM clock cell's phase, which `make check-fixed` names) and registers of
release 1.1. This record is of commit 1aedac1, whose RTL is that of the first
release run (`run-6563c70`) with three mends:

- The posted decoder takes the link state. It takes no posted word while the
  link is down, drops the rest of a packet that a link loss cut, and drops the
  completion of a register read taken before the loss. Before, a descriptor
  cut by the loss was completed by the header of the first packet after
  training, so a SCRATCH write after training was lost.
- The MAC transmitter times a received pause from its own reception. Before,
  its first quantum ran on a free-running 64-byte slot count, and a send frame
  could start up to 504 ns before pause_time × 512 bit times had passed.
- Fetch takes the link-down pulse in its check cycle. Before, a send in that
  cycle at a link loss went on, queued its reads and ended done after training
  instead of aborted.

`make full SHIPPING_BIT=<release 1.1 bitstream>` was run on a fresh clone of
commit 1aedac1 with an empty `build/` folder on this build machine (15 cores,
48 GB), from 01:23 to 02:38 UTC. The machine had been replaced since the first
release run, so the shipping bitstream was rebuilt beforehand from commit
ed22700 in a clone of its own with `make bitstream`. It came out equal to the
release 1.1 record (1,117,259 bytes, SHA-256 842d23d7…8e00), and `make flash`
checked it against `flow/shipping_image.txt`. One out-of-context run (fetch,
`runs/ooc-09`) shared the machine during CI. A run of commit 55ba0b7, which
held the first two mends only, passed its CI (`ci: 3199 passed, 0 failed` in
1,400 s) and was stopped in its seed sweep when the new `link_loss_posted`
case found the fetch fault.

| Step | Result |
|---|---|
| CI (`make ci`) | `ci: 3201 passed, 0 failed` in 1,248 s: lint and register check, the fixed-interface check against releases 1.1, 2.0 and 3.0 (1,948 checks), model tests (289), ten unit testbenches, 26 top-level cases, the 12 of the field upgrade, the 8 jumbo cases, the 6 UDP cases and the 3 transmit-enable cases (55), synthesis, crossing check and pack (835), 34 planted faults caught. The planted faults were the longest chain |
| Seed sweep | Every seed meets every clock with no hold violation and every routed crossing within its bound. Committed seed 2 has 14.0 % on its worst clock, seeds 4, 1 and 3 have 9.2, 13.5 and 12.5 % |
| Line coverage | 95.4 % (1,485 of 1,557 lines), 53 checks passed |
| Netlist smoke test | 51 passed, 0 failed (1,005 s) |
| Four-state run of the netlist | 19 passed, 0 failed, all 19 pin groups known after reset (1,451 s) |
| Four-state run of the RTL | 19 passed, 0 failed, all 19 pin groups known after reset (80 s) |
| Rate, flash and long runs | `tb-rate` 564 checks, `tb-flash-sector` 102, `tb-sram-faults` 2 of 2 caught, `tb-jumbo-faults` 16 of 16, `tb-udp-faults` 13 of 13, `tb-txen-faults` 2 of 2, `tb-long` 19 cases, `tb-long-vxlan` 8, `tb-long-jumbo` 9, `tb-long-udp` 8 and `tb-long-faults` 12, all passed |
| Bitstream (seed 2) | 1,383,365 bytes, SHA-256 99749bd53036adba210d5af0362c69374299e0996bd7aff4f30ebaebbdde373a |
| Flash file | 6,534,889 bytes, SHA-256 8d6862d9e34b9e887072a645259b233175a890f7d09d25e65fb4033f003fe90b: the shipping image at 0x000100 with boot address 0x400000, release 4.0 at 0x400100 with boot address 0, each equal byte for byte to its regenerated image, 0 CRC16 errors, 20 checks passed |
| Update control with release 4.0's first pages (`tb-flash-update`) | 23 passed, 0 failed |

## Seed sweep

| Clock | Target MHz | Seed 2 | Seed 4 | Seed 1 | Seed 3 |
|---|---|---|---|---|---|
| clk_core | 75 | 85.48 | 81.93 | 85.12 | 84.56 |
| clk_gtx | 125 | 149.03 | 149.39 | 148.04 | 140.59 |
| clk_link_rx | 125 | 165.81 | 157.55 | 159.72 | 155.59 |
| clk_link_tx | 125 | 143.80 | 146.76 | 149.10 | 142.01 |
| clk_rx[0] | 125 | 190.66 | 185.12 | 154.94 | 189.47 |
| clk_rx[1] | 125 | 151.19 | 156.40 | 166.09 | 149.79 |
| clk_rx[2] | 125 | 164.99 | 175.53 | 165.10 | 152.70 |
| clk_rx[3] | 125 | 165.34 | 180.64 | 185.80 | 146.22 |
| clk_sram | 100 | 118.96 | 120.60 | 117.58 | 119.96 |
| Worst margin | | +14.0 % (clk_core) | +9.2 % (clk_core) | +13.5 % (clk_core) | +12.5 % (clk_gtx) |
| SA placement time (s) | | 255.2 | 232.5 | 197.1 | 202.9 |
| Router1 time (s) | | 1,469.9 | 1,578.0 | 1,396.7 | 2,501.0 |

Every seed clears the bar of 5 % above every clock. The largest routed
crossing delay of the sweep is 7.37 ns, from clk_core to clk_rx[1] on seed 4,
against its 8-ns bound; on the committed seed 2 it is 6.20 ns, from clk_core
to clk_rx[3].

Utilization, the same on every seed: 43,663 TRELLIS_COMB, 26,505 TRELLIS_FF,
655 TRELLIS_RAMW and 178 DP16KD, against 43,594, 26,480, 655 and 178 on seed
4 of the first release run. The netlist is the same for every seed (SHA-256
2b1d2864…895c, c7dbd7e3…b2c518 without `src` attributes).

| Seed | After packing | After placement | After routing | Placement digest |
|---|---|---|---|---|
| 2 | 0xe939bbc7 | 0x1d798bef | 0x85fea293 | fd347263c0cb3cdb… |
| 4 | 0xe939bbc7 | 0xe4d788b6 | 0xdd3b221c | 58bb0d13be01057f… |
| 1 | 0xe939bbc7 | 0x32b9be1a | 0xc337b52e | f8e0a5782f433d7a… |
| 3 | 0xe939bbc7 | 0xdbcaa17e | 0x463a14fb | 0ffaac8201a143b6… |

## Long cases

Every long case gave the figures of the first release run. Every UDP long case
held 100.0000 % of line rate on every port with every judged gap at 12 byte
times, and every received frame reached the host within its latency bound at
exactly line rate. `long_udp_smallest_mss` held line rate at every step from
MSS 1,316 down to 40:

    figure smallest line-rate MSS over 42-byte IPv4 UDP headers: MSS 40 (the smallest step, so the figure is an upper bound), MSS tried 1316, 512, 256, 188, 128, 94, 64, 40

| Case | Send share | Case checks |
|---|---|---|
| `long_64x16_receive` | 86.94 to 86.95 % | 14,054 passed, 0 failed |
| `long_64x1_receive`, `long_flows_64` | 100.0000 % | passed |
| `long_flows_64_large` | 99.68 to 99.69 % | passed |
| `long_jumbo_64x16_receive` | 77.56 to 77.58 % | passed |
| `long_jumbo_64x1_receive` | 92.73 to 96.89 % | passed |
| `long_vxlan_64x16_receive` | 90.88 to 90.89 % | passed |
| `long_udp_vxlan` | 100.0000 % | 8,665 passed, 0 failed |

The retrain cases brought the link up 232.2 to 233.6 µs after a lane fault,
and a PHY clock stop aborted 16 of 16 open sends 18.6 to 37.7 µs after RXC
stopped while the other ports stayed at 100.0000 %.

## The new cases against the RTL before the mends

Both new CI cases were run on the RTL before the mends, with their files
copied into a clone, and on the mended RTL.

| Case | RTL | Result |
|---|---|---|
| `link_loss_posted` | f3fd2b5, before the decoder mend | 13 failed: SCRATCH read 0x00000000 after training in rounds 1 to 5, and in round 4 a rejected status for a send that the card had not accepted |
| `link_loss_posted` | c8a4e7d, decoder mended, fetch not | 1 failed with each of seeds 1, 2 and 3: an accepted send ended done, not aborted |
| `link_loss_posted` | 1aedac1 | 98 passed, 0 failed with each of seeds 1, 2 and 3 |
| `pause_timing` | f3fd2b5, before the pause-timer mend | 8 or 9 failed with each of seeds 1, 2 and 3: send frames started 53 to 368 ns before the pause end |
| `pause_timing` | 55ba0b7 | 116 passed, 0 failed with each of seeds 1, 2 and 3; the first waiting frame 95 to 104 ns after the latest pause end, against a 500-ns bound |

## Not run

No board was at hand, and no long case ran on the netlist. Neither new case
has a planted-fault row, because a row that reverts an RTL mend rebuilds the
top-level testbench and CI already runs above 20 minutes; the runs above show
each case failing on the unmended RTL. `summary_seed*.txt` are the four seeds'
summaries and `placement_seed2.png` the committed seed's placement, drawn by
`scripts/placement_png.py`.
