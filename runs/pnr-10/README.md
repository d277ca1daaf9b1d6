# Place and route 10: trial sweep of release 4.0's timing changes

A four-seed sweep (`make seeds`) of commit 1046c27, which is main at c3243e7
with the host link changes of `runs/ooc-07` merged (lane alignment, receiver,
FIFOs and the transmitter's beat stage), the MAC transmit FIFO and PAUSE changes
of `runs/ooc-06`, the SRAM clock change and the UDP header generator. The
transmit-enable RTL and the receiver changes of commit 92f7349 were not in it.
The run shared the build machine with other jobs.

| Clock (target MHz) | Seed 2 | Seed 4 | Seed 1 | Seed 3 |
|---|---|---|---|---|
| clk_core (75) | 86.07 | 81.84 | 84.15 | 84.74 |
| clk_gtx (125) | 144.22 | 147.82 | 147.45 | 153.02 |
| clk_link_rx (125) | 160.57 | 155.26 | 159.11 | 163.99 |
| clk_link_tx (125) | **125.20** | 150.20 | **120.92** | 131.75 |
| clk_rx[0] (125) | 164.96 | 135.81 | 141.20 | 152.37 |
| clk_rx[1] (125) | 149.16 | 132.54 | **128.65** | 147.02 |
| clk_rx[2] (125) | 142.31 | 159.24 | 142.17 | 150.01 |
| clk_rx[3] (125) | 151.35 | 147.06 | **123.33** | 145.22 |
| clk_sram (100) | 129.43 | 140.96 | 133.55 | 121.46 |
| Hold violations | 0 | 0 | 0 | 0 |

    seeds: committed seed 2 meets timing, WITHOUT 5 % margin on its worst clock; 2 of 3 other seeds meet timing (need 2)
    seeds: 3 passed, 1 failed

The lane alignment change holds: clk_link_rx reaches 155.26 to 163.99 MHz,
against 130.31 to 139.80 MHz in release 3.0 (`runs/release-3.0`).

## clk_link_tx

On seeds 1 and 2 the worst clk_link_tx path starts at the transmitter's beat
stage register and crosses the die to the CRC-32 beat terms beside bank 3:

    clk-to-q  0.46  0.46 Source link.core.transmitter.staged_TRELLIS_FF_Q_58.Q
    routing   4.16  4.62 Net ... (11,52) -> (88,53)
    ...       four more LUTs to link.core.transmitter.beat_trailer_low (8.27 ns, seed 1)

    clk-to-q  0.46  0.46 Source link.core.transmitter.staged_TRELLIS_FF_Q_2.Q
    routing   3.77  4.23 Net ... (34,51) -> (92,51)
    ...       (7.99 ns, seed 2)

The stage register was placed beside the card-to-host FIFO's block RAMs, which
no region holds and which the placer put between columns 37 and 62 (seed 1).
The stage removed the LUTs between the block RAM and the register, but the
wire to the CRC terms stayed. Commit 1acf44f holds the FIFO's four block RAMs
in the port 3 region beside the link transmitter (Floorplan, section Other
paths). Seeds 1 and 2 were placed again with that change alone; the placer's
estimates were 122.19 and 128.90 MHz for clk_link_tx. Both runs were stopped
during routing to free the machine for the release run, so no routed figure
of the change comes from this record.

## clk_rx

Seed 1 misses clk_rx[3] at 123.33 MHz on a five-LUT path inside the MAC
receiver to its FIFO write enable, with 6.6 ns of routing between columns 110,
95 and 78. Seed 4's clk_rx[1] path (132.54 MHz) is seven LUTs inside the
receiver, ending at a clock enable behind a carry chain, which matches the
owed-word counter. Commit 92f7349 registers the receiver's DATA state, the
PAUSE field lookup, the quanta positions and the verdict terms a byte ahead
and keeps the owed counter's empty and full compares in flags. Alone the
receiver then maps to three LUT levels, and in the whole-device netlist its
deepest paths go from seven or eight levels to six. Out of context the whole
MAC reaches 195.50, 196.93 and 195.50 MHz on rgmii_rxc on seeds 1 to 3
(181.69 to 193.54 before), with the MAC unit testbench (304 passed) and its
planted-fault scripts passing. That change was not placed and routed here.

## Not checked

The routed crossings were within their bounds on every seed. Coverage, the
simulations and the bitstream were not part of this run. The picture
`seed1-placement.png` shows seed 1's placement.
