# Out-of-context timing 6

The whole MAC missed its out-of-context target of 167 MHz on clk_gtx on every
seed since release 3.0 (`runs/ooc-04`, `runs/ooc-05`, `runs/pnr-09`). This
record gives the cause, the two fixes and the figures before and after. Each
run was `flow/ooc.sh` with the clocks and files that `make ooc` gives the unit,
on seeds 1, 2 and 3 side by side:

    bash flow/ooc.sh mac SEED clk_core=100 clk_gtx=167 clk_gtx90=167 rgmii_rxc=167 -- \
      rtl/sys/reset_release.sv rtl/mac/*.sv
    bash flow/ooc.sh mac_transmit SEED clk_gtx=167 -- rtl/mac/mac_crc.sv rtl/mac/mac_transmit.sv

which runs, after Yosys,

    nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --seed SEED \
      --threads 1 --json mac.json --sdc clocks.sdc --report report.json -l nextpnr.log

with `create_clock -period 5.988` for each 167 MHz clock and `-period 10.000`
for clk_core. "Before" is commit b90bd93, the RTL of release 3.0, from
`git archive`. It repeats the figures of `runs/pnr-09` to the last digit.

## Results

Fmax in MHz after routing, seeds 1, 2 and 3.

| Unit | Clock | Target | Before (b90bd93) | Block RAM output registers (bda2406) | And the PAUSE shift register (e3d0f60) |
|---|---|---|---|---|---|
| Whole MAC | clk_gtx | 167 | **153.23, 152.51, 146.43** | 180.05, 176.55, **165.81** | 185.46, 188.25, 192.60 |
| | rgmii_rxc | 167 | 192.60, 183.62, 172.95 | **156.84**, 183.62, 183.79 | 181.69, 182.52, 177.02 |
| | clk_core | 100 | 153.61, 154.51, 156.42 | 155.47, 156.94, 154.34 | 157.75, 153.94, 154.61 |
| MAC transmit | clk_gtx | 167 | 199.56, 207.43, 207.86 | not run | 218.67, 226.24, 227.53 |

Sizes after packing, seed 1:

| Unit | Commit | TRELLIS_COMB | TRELLIS_FF | DP16KD |
|---|---|---|---|---|
| Whole MAC | b90bd93 | 1,132 | 1,145 | 10 |
| Whole MAC | bda2406 | 1,132 | 1,147 | 10 |
| Whole MAC | e3d0f60 | 1,113 | 1,278 | 10 |
| MAC transmit | b90bd93 | 451 | 229 | 0 |
| MAC transmit | e3d0f60 | 384 | 361 | 0 |

The whole MAC meets every target on every seed at e3d0f60, clk_gtx by at least
11 %. The FIFO keeps its 4,096 words and its eight block RAMs a port, and
synthesis of the whole design still counts 178 block RAMs.

## Cause and first fix

Yosys built the transmit FIFO from eight 2,048 × 9 block RAMs, two in depth
and four in width, read from the array (`runs/ooc-04` called them 512 × 36,
which the netlist does not show). The read word leaves the array 5.05 ns after
the clock and passes the LUT that selects between the two block RAMs in depth
before the fabric register. On every seed this was the clk_gtx limit:

    clk-to-q  5.05  5.05 Source transmit_fifo.memory.0.6.DOB8
    routing   1.45  6.50 Net transmit_fifo.memory.0.6_DOB8[1] (69,46) -> (60,47)
    logic     0.21  6.71 Source transmit_fifo.memory_data_LUT4_Z_29.F
    routing   0.12  6.83 Net transmit_fifo.memory_data[26] (60,47) -> (60,47)
    setup     0.00  6.83 Source transmit_fifo.read_data_TRELLIS_FF_Q_30.DI
    5.25 ns logic, 1.58 ns routing

That is seed 3, and seeds 1 and 2 took 6.53 and 6.56 ns on the same path.
The speed 7 timing database gives the DP16KD 5.02 to 5.05 ns from CLKB to DOB
without the output register and 0.78 to 0.84 ns with REGMODE_B "OUTREG".
Yosys does not use that register, so the FIFO now instantiates its eight
DP16KD in the 9-bit mode with the read-side output register, and the select and
the fabric register follow it. Read data then follows the read enable by three
cycles instead of two. The transmitter reads each later word a byte earlier
(at the first byte of the word two before it) and takes it a cycle later, so
each word still reaches the next-word register one cycle before it is needed.
Whether the next word belongs to the frame is decided while the word before it
is still on the FIFO's read data, so the last flag is taken from there. The
start decision is unchanged: a queued frame still starts after the twelfth gap
byte.

## Next limit and second fix

With the first fix, clk_gtx moved to 180.05, 176.55 and 165.81 MHz, and seed 3
still missed. On all three seeds the new limit ran from the PAUSE byte index
through six LUTs into the registered PAUSE byte (5.55, 5.66 and 6.03 ns, 1.71 ns
of logic). The transmitter looked each PAUSE byte up a cycle ahead from a 5-bit
running index, a multiplexer over 18 cases of constants, six MAC address bytes
and two quanta bytes, which mapped to six LUT levels. The fan-in cone of the
registered byte holds the five index bits, six bits of the settled MAC address
and two quanta bits. Seed 3:

    clk-to-q  0.46  0.46 Source transmitter.tx_byte_..._LUT4_Z_7_D_LUT4_Z_A_TRELLIS_FF_Q.Q
    routing   0.72  1.18 Net ... (62,60) -> (62,60)
    ...six LUTs...
    setup     0.00  6.03 Source transmitter.tx_byte_..._LUT4_Z_1_C_TRELLIS_FF_Q.DI
    1.71 ns logic, 4.32 ns routing

The PAUSE frame's first 18 bytes are now loaded into a shift register during
the preamble and shifted out one a byte time, with zeros after them, so the
staged byte takes its PAUSE byte straight from a register. That costs 131
flip-flops a port and saves 19 LUTs in the whole MAC.

At e3d0f60 the clk_gtx limits are paths of five LUTs with 1.50 ns of logic and
about 3.8 ns of routing, each in a different place:

| Seed | Path | Delay |
|---|---|---|
| 1 | Preamble count through the state decode into the clock enable of the transmitter's word register | 5.39 ns |
| 2 | PAUSE timers into their counter | 5.31 ns |
| 3 | Compare of the two samples of the PAUSE quanta and MAC address into `setting_settled` | 5.19 ns |

The transmitter alone is limited by its PAUSE timers, 4.39 to 4.57 ns.

## rgmii_rxc

The receiver's RTL did not change, but the first fix moved the placement of the
whole MAC, and rgmii_rxc on seed 1 fell to 156.84 MHz on a path of five LUTs
from a receiver register into the receiver's write data, with 4.88 ns of its
6.38 ns in routing and its cells spread over columns 59 to 69. At e3d0f60 the
same seed reaches 181.69 MHz. The spread of the same receiver RTL between
156.84 and 192.60 MHz over these nine runs is placement, and at e3d0f60 the
whole MAC's rgmii_rxc is 10 MHz above its target at worst. The receiver alone
was not timed again.

## Checks

The MAC testbench now follows every FIFO read four cycles to the next-word
register and compares the word with the word written on the core side, besides
the existing check that each word is there a cycle before the transmitter takes
it (220 passed, 0 failed, 9,677 words followed). `tests/unit/mac/read_mutants.sh`
plants four faults, each caught:

| Fault | Caught by |
|---|---|
| Transmitter takes the read data a cycle early | "FIFO word 0 in next_word 4 cycles after its read is 0x000000000, written 0x100000001" |
| FIFO with one more register before its read data | the same check |
| Each later word read a byte late | "FIFO word loaded 1 cycle before it was taken" |
| Last flag taken from the next-word register instead of the read data | frame data and the word check ("transmit frame 2 (60 bytes) preamble, data, padding and FCS") |

The first form of the word check declared its two variables with initializers
inside the clocked block, which SystemVerilog evaluates once, and the first two
faults passed it (failing only other checks). The variables are now assigned
each cycle. Two faults are equivalent here and were not planted: the block RAMs
without their output registers, and the select taken a cycle early, because the
read data holds its word until the next read and reads are at least four cycles
apart.

`closing_mutants.sh` (10 of 10 caught) and `jumbo_mutants.sh` (7 of 7 caught)
were run with the new sources and the committed testbench, each clean copy with
220 passed, 0 failed. The 4 KB fault of `jumbo_mutants.sh` now also sets the
FIFO back to the inferred read, since the block RAM output registers need 4,096
words or more.

At the pins, the card testbench was built from e3d0f60's RTL. The rate case
(`make -f tb/tb.mk tb-rate`, 16 × 256-byte sends at odd alignment, 1,000 µs
window) passed with 564 passed, 0 failed, 100.0000 % of line rate on every
port and 85 of 85 judged gaps a port exactly 12 byte times. `long_jumbo_64k`
from the same build with `+image=jumbo +long_window_us=300 +long_parts=1`
passed with 217 passed, 0 failed, 100.0000 % on every port and every judged gap
after a 9,018-byte frame exactly 12 byte times (3, 3, 3 and 2 gaps). The eight
CI jumbo cases (`tb-jumbo`) passed, among them `jumbo_send` (251 passed) and
`jumbo_reset_gtx` (226 passed), and so did the 24 cases of `tb-all` and the 12
of `tb-vxlan`.

`make crossings` on the whole design first reported the new block RAM cells as
40 unlisted crossings and the two old FIFO rows as stale, then passed with 1,069
receiving registers accepted once the crossing table named
`transmit_fifo.registered.block[*].ram` and `receive_fifo.inferred.memory.*`.
`make lint` passed, and `make pack` with the real pin constraints packed the
design into 43,423 TRELLIS_COMB, 26,219 TRELLIS_FF and 178 DP16KD, against
43,452, 25,827 and 178 for release 3.0 (`runs/pnr-09`).

## Not run

No whole-device place and route was run for this record, so the placement of
the 131 extra flip-flops a port and of the FIFO's select in the full design is
not shown. Seeds beyond 3, the MAC receiver alone and the other units of
`make ooc` were not run. Of `make ci`, the planted faults of
`tests/mutants.csv` and the unit testbenches other than the MAC's, which read no
MAC file, were not run. The four-state runs, the netlist smoke test, coverage
and the long cases at full length were not run.
