# A second register stage for the received RGMII samples, tried on 82e960f

The release run of 82e960f (`runs/release-3.0/run-82e960f`) missed a clk_rx clock on every
seed, on paths from the registers of the sampled RX_CTL beside the port's pins
through seven LUTs of the MAC receiver's framing logic into its clock enables.
This run tried one change in a scratch clone of commit 60e79dc, whose RTL is
that of 82e960f: `mac_receive` registered the DDR samples twice (`pin_byte`,
`pin_valid` and `pin_error`, then `rx_byte`, `rx_valid` and `rx_error`), so that
the first stage could stay by the pins and the framing logic start from a
register beside itself. The change is not on main.

With it, `make lint`, the MAC unit testbench, `make sim` (24, 12 and 8 cases),
`make crossings` (1,069 accepted) and `make pack` passed in that clone. Then
`make seeds` ran there, beside the last seed of the release run and the
clone's own `make sim`.

| Clock | Target MHz | Seed 4 | Seed 3 |
|---|---|---|---|
| clk_core | 75 | 79.47 | 80.97 |
| clk_gtx | 125 | 144.07 | 139.94 |
| clk_link_rx | 125 | 146.93 | 143.14 |
| clk_link_tx | 125 | 132.21 | **114.47** |
| clk_rx[0] | 125 | 151.31 | 155.50 |
| clk_rx[1] | 125 | **114.36** | 125.08 |
| clk_rx[2] | 125 | 131.72 | 142.69 |
| clk_rx[3] | 125 | 141.50 | 132.52 |
| clk_sram | 100 | 126.69 | 112.52 |
| Router1 time (s) | | 837.8 | 1,022.2 |

The change did not help. The placer put the second stage beside the pins as
well, with the first four LUTs of the path, so seed 4's clk_rx[1] path still
crosses from column 11 to column 31 after four LUTs:

```
clk-to-q 0.46  [11, 67] -> [11, 67]
routing 0.83 g_port[1].port_mac.receiver.pin_error_..._L [11, 67] -> [11, 68]
routing 1.73 g_port[1].port_mac.receiver.passed_LUT4_D_C[1] [11, 72] -> [31, 76]
```

The framing logic itself is spread between the pins and the receive FIFO's
block RAMs, which the floorplan holds in the port's quadrant. Shortening the
logic between the sampled RX_CTL and the clock enables (for example a
registered frame end and a registered CRC check, so that `passed`, the reason
and the owed count start from registers), or holding the receiver's logic in a
region beside its pins, are the next changes to try. Seeds 1 and 2 had not
finished when this record was written.

`summary_seed4.txt` and `summary_seed3.txt` are the seed summaries.
