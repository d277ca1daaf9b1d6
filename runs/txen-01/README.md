# Transmit enable 1

PORT_CONTROL bit 0 now holds a port's send frames in its MAC. The bit crosses
into clk_gtx through two flops of each port (`transmit_enable_sync`, cleared by
the gtx reset) and enters the transmitter's registered start decision beside
the received PAUSE hold, so a PAUSE frame that is due still starts. The
segmenter keeps a flag for a copy to the MAC that had begun when the port's
sends were aborted, and while the flag is set and the bit is clear it ends the
copy and pulses `tx_drop`. The MAC passes `tx_drop` to the transmit FIFO's
write drop, which returns the write pointer to the last committed frame.

## Timing out of context

Each run was `flow/ooc.sh` with the clocks and files that `make ooc` gives the
unit, three at a time. Fmax in MHz after routing:

| Unit | Clock | Target | Before (`runs/ooc-06`, seeds 1, 2, 3) | Transmit enable (seeds 1, 2, 3) |
|---|---|---|---|---|
| Whole MAC | clk_gtx | 167 | 185.46, 188.25, 192.60 | 188.86, 179.63, 182.22 |
| | rgmii_rxc | 167 | 181.69, 182.52, 177.02 | 193.54, 183.65, 189.54 |
| | clk_core | 100 | 157.75, 153.94, 154.61 | 158.05, 158.33, 154.27 |
| Segmenter | clk_core | 100 | 142.94, 144.49, 137.38 (release 3.0, `runs/ooc-04`) | 148.50, 144.13 (seeds 1, 2) |

The whole MAC packs to 1,115 TRELLIS_COMB, 1,292 TRELLIS_FF and 10 DP16KD on
seed 1, against 1,113, 1,278 and 10. The clk_gtx limit of seed 2 is five LUTs
from the transmitter's read control through `next_last_byte` into a clock
enable near the PAUSE decision (5.57 ns, 4.07 ns of it routing), a path that
the change does not touch. The segmenter was not timed out of context on this
tree before the change, so its column compares with release 3.0.

## Checks

| Check | Result |
|---|---|
| `make lint` | clean, registers 30 passed |
| `make crossings` | 1,073 accepted, 0 unlisted, 0 stale; row "Transmit enable" accepts `g_port[*].port_mac.transmit_enable_sync[0]` from `port_mac.transmit_enable` |
| MAC testbench | 220 passed, 0 failed (bit tied set, `tx_drop` tied low) |
| Segmenter testbench, seed 1 | 357,478 passed, 0 failed (bit tied set) |
| `txen_stop`, `txen_flush`, `txen_clear_after_abort` | 728, 57 and 73 passed, 0 failed |
| `tb-txen-faults` | both planted faults caught, 2 passed |
| The 24 cases of `tb-all` | all passed |
| `rate` | 100.0000 % on every port, every judged gap 12 byte times, 564 passed |
| `jumbo_send`, `jumbo_reset_gtx` (jumbo image) | 251 and 226 passed, 0 failed |
| `vxlan_short`, `vxlan_reset_gtx` (upgrade image) | 1,077 and 360 passed, 0 failed |

Figures from the cases: the first waiting frame starts 0.288 µs (`txen_stop`),
0.334 µs (`txen_flush`) and 0.291 and 0.287 µs (`txen_clear_after_abort`) after
the end of the write packet, against the bound of 0.5 µs. In `txen_flush` and
`txen_clear_after_abort` the send whose jumbo copy waited for room ends aborted
with 0 segments while the bit stays clear, and the nine frames before it leave
at line rate once the bit is set.

The cut starts in the cycle after the abort, because the flag is a register.
Neither unit testbench sets the bit clear or drives `tx_drop`, so the cut and
the start gate are checked only by the top-level cases. The other jumbo and
upgrade cases, the long cases and the planted-fault table were not run.
