# Out-of-context timing 4

Every unit whose RTL changed in release 3.0, timed alone with `flow/ooc.sh` on
seeds 1, 2 and 3 (`--threads 1`, static placer), against the targets of
`make ooc`: a third above each clock, 100 MHz for the 75 MHz core logic and
167 MHz for the 125 MHz logic (gtx, rx, link_rx and link_tx). The RTL is that of
commit b35d0a3. Commit 6bf2234 changed the MAC receiver once more, so the MAC
receiver and the whole MAC were timed again there, and their rows give those
runs. Release 2.0 (commit 423804e) was timed again with the same script on the
same machine, from `git archive`, so that each unit has a figure to compare
with. The queue manager is timed for the first time, and `make ooc` now
includes it.

Each run was `bash flow/ooc.sh UNIT SEED CLOCK=MHZ ... -- FILES`, with the
clocks and files that `make ooc` gives the unit, at most five at once.

## Results

Fmax in MHz after routing, seeds 1, 2 and 3.

| Unit | Clock | Target | Release 3.0 | Release 2.0 (423804e) | Worst path, release 3.0 seed 1 | Result |
|---|---|---|---|---|---|---|
| Segmenter | clk_core | 100 | 142.94, 144.49, 137.38 | 147.12, 148.26, 159.49 | Copy queue read pointer to the copy word count's clock enable, 7.00 ns, 6 LUTs (1.71 ns logic) | met |
| Header generator and flow cache | clk_core | 100 | 110.05, 111.57, 114.32 | 111.46, 113.29, 117.92 | Send header word through the field patch into the IP checksum adder, 9.09 ns, 8 steps (2.49 ns logic) | met |
| MAC transmit | clk_gtx | 167 | 199.56, 207.43, 207.86 | 199.56, 207.43, 207.86 | Read enable, 5.01 ns, 5 LUTs | met |
| MAC receive | clk_rx | 167 | 182.42, 187.09, 174.98 | 190.88, 195.96, 198.69 | Receive control to the clock enable of the space flag, 5.48 ns, 5 LUTs (1.50 ns logic) | met |
| Whole MAC | clk_gtx | 167 | 154.18, 154.18, 154.97 | 161.50, 162.58, 165.62 | Transmit FIFO block RAM output through its select LUT to the read-data register, 6.49 ns, 5.05 ns of it the block RAM's clock-to-output | **missed** |
| | clk_core | 100 | 153.66, 158.23, 150.26 | 154.34, 151.17, 153.63 | Receive FIFO block RAM output to the held word, 6.51 ns | met |
| | rgmii_rxc | 167 | 176.77, 179.08, 175.65 | 181.42, 177.68, 172.86 | Receive control to the PAUSE quanta's clock enable, 5.66 ns, 5 LUTs | met |
| Receive check | clk_core | 100 | 123.76, 116.44, 123.37 | 118.37, 116.52, 121.58 | Parsed protocol flag to the buffer's write data, 8.08 ns, 8 steps (2.12 ns logic) | met |
| Host link core | clk_link_rx | 167 | 141.18, 146.20, 147.36 | 164.77, 164.85, 160.15 | `up` through the header decode and the CRC state's enable into the framing state, 7.08 ns, 6 LUTs (1.71 ns logic, 5.38 ns routing) | **missed** |
| | clk_link_tx | 167 | 154.89, 157.85, 170.10 | 157.06, 164.50, 158.48 | Card-to-host FIFO read data into the trailer CRC terms, 6.46 ns, 6 LUTs (1.71 ns logic) | **missed** on seeds 1 and 2 |
| | clk_core | 100 | 154.42, 158.30, 152.49 | 161.29, 162.79, 153.40 | Posted FIFO block RAM output to its read register, 6.48 ns | met |
| Queue manager | clk_core | 100 | 106.10, 108.61, 107.69 | 108.25, 114.18, 103.90 | Card-to-host arbiter: the credit compare that limits the status count into `credit_used`, 9.43 ns through carry chains | met |

Release 2.0 timed again gives the figures already recorded wherever the
unit's netlist is the same: the host link core's and the receive check's of
`runs/ooc-03` (seeds 1 and 2), and the header generator's (111.46 and 113.29)
and the segmenter's (147.12) of `runs/release-2.0`, to the last digit. The MAC
transmitter's RTL is unchanged since `runs/ooc-03`, and both releases repeat its
199.56 and 207.43 MHz. The MAC receiver, which release 3.0 gives a 14-bit frame
count, the last-word reasons and the owed no-room words, loses 9 to 24 MHz
against release 2.0 and stays at least 7.9 MHz above its target. At b35d0a3,
before its owed words were limited to good frames, it reached 179.63, 175.53
and 181.85 MHz, and the whole MAC's clk_gtx 154.23, 153.12 and 154.18 MHz.
The spread between seeds of one netlist (the segmenter's 147 to 159 MHz, the
queue manager's 104 to 114 MHz) is placement noise, and a change of a few MHz
between releases is within it.

Sizes after packing, release 3.0, seed 1:

| Unit | TRELLIS_COMB | TRELLIS_FF | TRELLIS_RAMW | DP16KD |
|---|---|---|---|---|
| Segmenter | 1,489 | 917 | 32 | 8 |
| Header generator and flow cache | 1,960 | 1,039 | 32 | 2 |
| MAC transmit | 451 | 229 | 0 | 0 |
| MAC receive (b35d0a3) | 305 | 274 | 0 | 0 |
| Whole MAC (b35d0a3) | 1,127 | 1,143 | 0 | 10 |
| Receive check | 1,290 | 797 | 0 | 16 |
| Host link core | 5,853 | 4,320 | 2 | 6 |
| Queue manager | 5,129 | 2,415 | 35 | 11 |

`make ooc` at commit df1d56b (RTL of 6bf2234, seed 1, 10 min 45 s) ran all ten
units, the queue manager among them, and repeated every seed 1 figure above to
the last digit, fetch (118.72 and 271.81 MHz) and the SRAM controller (137.65
and 165.34 MHz) as in `runs/ooc-03`. It ends with exit 2 because the host link
core and the whole MAC miss their targets.

## Whole MAC, clk_gtx

The whole MAC misses 167 MHz on every seed, and so does release 2.0, which is
timed here for the first time as a whole. In both the worst path starts at the
transmit FIFO's block RAM, whose read word is registered in the fabric, not in
the block RAM's own output register:

    clk-to-q  5.05  5.05 Source transmit_fifo.memory.0.7.DOB3
    routing   1.11  6.16 Net transmit_fifo.memory.0.3_DOB3[1] (44,46) -> (45,47)
    logic     0.21  6.36 Source transmit_fifo.memory_data_LUT4_Z_29.F
    routing   0.12  6.49 Net transmit_fifo.memory_data[30] (45,47) -> (45,47)
    5.25 ns logic, 1.23 ns routing

The block RAM's clock-to-output time of 5.05 ns leaves 0.94 ns of the 5.99 ns
period for routing and setup. Release 2.0's 1,024-word FIFO was two block RAMs
side by side and reached the register directly (6.04 to 6.19 ns). Release 3.0's
4,096-word FIFO is eight 512 × 36 block RAMs in depth, so a LUT selects the
read word first (6.49 ns on seed 1). The whole MAC runs clk_gtx at
125 MHz in the device, where the same path leaves 1.5 ns of the 8 ns period.

No fix was made. Taking the read word from the block RAM's output register
would need the DP16KD instantiated with an output register and a FIFO built as
nine 4,096 × 4 block RAMs, one more a port, which changes the stores that the
floorplan counts. That is not a local change.

## Host link core

The host link core still misses 167 MHz on link_rx and on link_tx, as listed in
the README's known issues since release 1.1. Release 3.0 adds one core-domain
register to it (`c2h_frame_room`, the compare of the card-to-host FIFO's free
words against 383) and changes no link_rx or link_tx logic, yet link_rx falls
from 160 to 165 MHz to 141 to 147 MHz on all three seeds. The worst paths have
the logic depth of release 2.0's, five or six LUTs with at most 1.71 ns of
logic, and differ in routing: 5.08 to 5.38 ns on release 3.0 against 4.36 to
4.57 ns on release 2.0. On seeds 1 and 3 the path runs from the `up` flag through the framing
decode of `header_word` and the shared clock enable of the CRC state into
`frame`, and its cells lie up to 13 columns apart:

    clk-to-q  0.46  0.46 Source receiver.up_TRELLIS_FF_Q.Q
    routing   0.90  1.36 Net rx_up (66,65) -> (70,66)
    routing   1.60  3.76 Net receiver.c_marker_slot_LUT4_D_Z[1] (70,66) -> (79,74)
    routing   1.39  6.00 Net receiver.crc_state_TRELLIS_FF_Q_CE[1] (79,74) -> (71,67)
    1.71 ns logic, 5.38 ns routing

The changed netlist moved the static placer's result, not the logic. No RTL was
changed. Registering the framing decode a cycle earlier would shorten the path
but changes the receiver's pipeline, which is not a local change.

## Growth of the header generator and the segmenter

`make unit-size UNIT_SIZE_AGAINST=423804e` at commit 56b4987 (RTL as at
b35d0a3), 25 s:

| Unit | Commit | TRELLIS_COMB | LUT4 | CCU2C | distributed RAM | TRELLIS_FF | DP16KD |
|---|---|---|---|---|---|---|---|
| header_generator | 56b4987 | 1960 | 1210 | 208 | 32 | 1039 | 2 |
| header_generator | 423804e | 1931 | 1193 | 202 | 32 | 1030 | 2 |
| header_generator | growth | +1.5 % | +1.4 % | +3.0 % | +0.0 % | +0.9 % | +0.0 % |
| segmenter | 56b4987 | 1489 | 733 | 219 | 32 | 917 | 8 |
| segmenter | 423804e | 1245 | 645 | 162 | 29 | 817 | 4 |
| segmenter | growth | +19.6 % | +13.6 % | +35.2 % | +10.3 % | +12.2 % | +100.0 % |

The segmenter grows by a fifth in LUTs and doubles its block RAMs for the
16 KB line buffer, its span choice and its 15-bit frame lengths. The growth
limit of a tenth belongs to the field upgrade against release 1.1
(specification, section Size and closure of the field upgrade), and the
specification sets none for release 3.0.

## Floorplan

`make synth` at commit 56b4987 reported 178 block RAMs of 208 (LUT4 28,157,
CCU2C 4,241, TRELLIS_FF 25,856, 6 min 9 s). nextpnr then packed that netlist
with the real LPF and ran the floorplan's pre-place script, followed by a
second pre-place script that only ends the process, so that nothing was placed:

    nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json build/synth/ouachita.json \
      --lpf constraints/ouachita.lpf --placer static --threads 1 --pre-place flow/floorplan.py \
      --pre-place <(printf 'import os, sys\nsys.stdout.flush()\nos._exit(0)\n') -l build/floorplan/nextpnr.log

    floorplan: port 0 region holds 40 block RAMs in 54 EBR sites (line buffer 8, MAC transmit FIFO 8, MAC receive FIFO 2, receive buffer 16, fetch ring 4, flow cache 2)
    floorplan: port 1 region holds 40 block RAMs in 54 EBR sites (...)
    floorplan: port 2 region holds 40 block RAMs in 50 EBR sites (...)
    floorplan: port 3 region holds 40 block RAMs in 50 EBR sites (...)
    floorplan: 18 shared block RAMs placed freely in 48 EBR sites left by the ports

Every store matched its stated count on every port, and no port block RAM was
left out of a store. `make check-fixed` reads the same counts from the script's
tables and finds the regions unchanged from releases 1.1 and 2.0.

## Planted faults and the fixed interface

`make mutants MUTANT_JOBS=4` at commit df1d56b (RTL of 6bf2234), beside other
jobs on a 15-core machine with a load average of 14 to 30:

    mutants: 26 rows and 9 clean runs of their checks, 4 at a time
    mutant 25: caught in 51 s, line now 212
    mutant 26: caught in 159 s
    mutant 27: caught in 167 s
    mutant 28: caught in 162 s
    mutant 30: caught in 48 s
    mutant 31: caught in 43 s
    mutant 32: caught in 158 s
    mutants: wall time 1034 s
    mutants: 26 passed, 0 failed

The lines of the nine clean runs, each "passed without a fault", and of rows 2
to 24, each caught, are left out above. Rows 1, 19, 22 and 29 are listed as
equivalent and not run, and row 4 is the fault in the constraints (an SRAM data
pin's I/O type), caught by the pin check. Row 12 is caught by the fetch unit
test's lint step (two signals left unused), before its simulation.

The run took 17 min 14 s, against the 12 minutes that CI allows this chain.
Two earlier runs of the table on this machine took 22 min 15 s (at commit
bdf3591, when row 29 was still run and missed) and 20 min 47 s (at cad57d9,
26 caught). The nine clean runs and the seven Verilator builds of the header
generator testbench (3 to 5 minutes each here) and four of the whole design
(4 to 6 minutes) make up most of it, so on this machine the chain stays above
12 minutes whatever the order of the jobs.

`make check-fixed` at commit 56b4987 passed (1,182 checks against releases 1.1
and 2.0) and caught every planted copy:

    fixed test 2: RX_FRAMES moved to 0x44: passed (exit 1, 'RX_FRAMES (Port registers) at ``0x24`` moved to ``0x44``')
    fixed test 4: RX_FRAMES moved in the RTL: passed (exit 1, 'CHANGED RTL constant PR_RX_FRAMES: 0x24 became 0x44')
    fixed test 12: pin moved: passed (exit 1, 'constraint pin rgmii_rxc[0]: K4 became K5')
    18 passed, 0 failed

## Not run

Seeds beyond 3, and fetch and the SRAM controller, whose RTL release 3.0 does
not change. No whole-device place and route was run for this record.
