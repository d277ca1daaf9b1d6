# Seed sweep of the first release run of the jumbo frame image, commit 00685ba

`make full SHIPPING_BIT=<release 1.1 bitstream>` was run on a fresh clone of
commit 00685ba, whose RTL differs from `runs/pnr-06` only in the MAC receiver's
count of frames that find its FIFO full. CI passed (`ci: 2348 passed, 0
failed` in 981 s), as did coverage (94.5 %), the four-state run of the RTL and
`make rate`. The sweep failed, and the netlist smoke test and the four-state
run of the netlist stopped at time 0 on the DP16KD model (below). The run was
stopped while seed 1 was still routing, so seed 1 has no result.

| Clock | Target MHz | Seed 4 | Seed 2 | Seed 3 |
|---|---|---|---|---|
| clk_core | 75 | 77.18 | 85.76 | 85.73 |
| clk_gtx | 125 | 128.50 | 141.34 | 140.21 |
| clk_link_rx | 125 | 130.65 | 145.26 | 152.91 |
| clk_link_tx | 125 | 132.63 | 132.82 | **120.89** |
| clk_rx[0] | 125 | 150.38 | 143.60 | 153.44 |
| clk_rx[1] | 125 | 131.53 | 137.63 | **116.54** |
| clk_rx[2] | 125 | 151.75 | 129.99 | 154.58 |
| clk_rx[3] | 125 | 142.03 | 135.32 | **95.20** |
| clk_sram | 100 | 153.52 | 122.58 | 143.47 |
| Worst clock against its target | | +2.8 % | +4.0 % | failed |
| Router1 time (s) | | 996.0 | 937.4 | 1,854.7 |

Seed 4 meets every clock but keeps 2.8 % on clk_gtx and 2.9 % on clk_core,
short of the 5 % that the committed seed needs, and seed 3 misses three
clocks. No seed reported a hold violation.

## Causes

Seed 4's clk_core path starts at a register in port 3's quadrant (X104/Y67)
and ends in port 0's receive check, with 5.83 ns of its 12.96 ns in the first
route:

```
clk-to-q 0.46  [104, 67] -> [104, 67]
routing 5.83 g_port[0].receive.is_tcp_..._19_A[2] [104, 67] -> [22, 40]
```

The register holds constant bits of the packet header (`header_fields`, the
packet type and the zero field), which reset to 0 and take their constant
value on the first clock. Synthesis merged the four ports' copies into one
register, which the placer put beside port 3. A search of the netlist for
registers with a constant data input that feed more than one port found this
one and one more, a register that synthesis adds beside the core reset (no RTL
source line) and that feeds one LUT in each port's receive path. After the fix
below only that one is left.

Seed 3's clk_rx[3] path is the MAC receive FIFO's Gray decode of the read
pointer, written as a chain in which each bit is the one above it XOR its own
Gray bit. It mapped to one LUT a bit, ten levels that the placer spread
between two slices at about 1.2 ns a hop (10.5 ns in all):

```
routing 1.22 g_port[3].port_mac.receive_fifo.read_gray_sync[10] [101, 55] -> [105, 59]
routing 0.95 ...CCU2C_COUT_A0 [105, 59] -> [101, 55]
routing 1.17 ...CCU2C_COUT_A0 [101, 55] -> [105, 59]
```

Seed 4's clk_gtx path is the transmit FIFO's block RAM output through its
select LUT (5.05 ns clock-to-output, 7.78 ns in all), the path that the whole
MAC misses out of context (`runs/ooc-04`).

The netlist runs stopped because the DP16KD simulation model accepted port
widths of 9, 18 and 36 only, and the release 3.0 line buffer lanes map to
4,096 × 4-bit block RAMs.

## Fixes

Commit 624ee52 adds the 4-bit width to the DP16KD model. Commit 82e960f resets
the header's constant fields to their values, so that they become constants,
and decodes each Gray bit as its own parity. The transmit FIFO's block RAM path
was left as it is.

`summary_seed*.txt` are the seed summaries, and `placement_seed4.png` shows
seed 4, drawn by `scripts/placement_png.py`.
