# Out-of-context timing 5

Commit 82e960f changed two units timed in `runs/ooc-04`: the receive check,
whose packet header now resets its constant fields to their values, and the
MAC frame FIFO, whose Gray decode now gives each bit its own parity. Both were
timed again with `flow/ooc.sh` on seeds 1, 2 and 3, with the clocks and files
that `make ooc` gives them, while the release run of the same commit shared the
machine. The MAC receiver, whose RTL is unchanged, repeated its seed 1 figure
of `runs/ooc-04` (182.42 MHz on clk_rx).

| Unit | Clock | Target MHz | Seeds 1, 2 and 3 | `runs/ooc-04` |
|---|---|---|---|---|
| Receive check | clk_core | 100 | 116.66, 124.18, 117.59 | 123.76, 116.44, 123.37 |
| Whole MAC | clk_gtx | 167 | **139.12, 153.23, 154.39** | **154.18, 154.18, 154.97** |
| | clk_core | 100 | 156.91, 156.52, 153.92 | 153.66, 158.23, 150.26 |
| | rgmii_rxc | 167 | 174.79, 190.01, 181.59 | 176.77, 179.08, 175.65 |

The receive check stays a sixth above its target. The whole MAC still misses
clk_gtx on every seed, on the transmit FIFO's block RAM output as before:

```
clk-to-q  5.05  5.05 Source transmit_fifo.memory.0.0.DOB8
routing   1.81  6.86 Net transmit_fifo.memory.0.0_DOB9[8] (55,46) -> (55,61)
```

Seed 1's lower figure comes from a longer route from the block RAM to its
select LUT. The receive side's rgmii_rxc, which the Gray decode of the write
side serves, meets its target on every seed.
