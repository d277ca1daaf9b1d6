# Out-of-context timing 7: host link core

The host link core missed its out-of-context target of 167 MHz on link_rx and
link_tx since release 1.1, and the whole device showed two of its paths: seed
4 of release 3.0 met clk_link_rx by only 4.2 % (130.31 MHz) through the lane
alignment's deskew search, eight LUTs from `spread` to `best_spread`
(`runs/pnr-09`), and two trial seeds missed clk_link_tx at 114.47 and 115.57 MHz
from the card-to-host FIFO's read register, left beside its block RAM at column
48, row 46, into the transmitter's CRC-32 beat terms (`runs/pnr-08`,
`runs/pnr-09`). This record times the core before and after the changes of
commits f2b8386 to 639b327.

## Cause

Yosys maps the whole core in one ABC9 run, which first finds the smallest
delay it can reach and then recovers area on every other path up to that
delay. The deepest logic of the core therefore set the depth of nearly every
path in it. On the release 3.0 RTL the mapper reported six LUT levels
(`Del = 2805`), and paths that take four LUTs when their module is mapped
alone, such as the transmitter's CRC-32 beat terms, came out six deep. The
deep logic was:

- the lane alignment's state machine, whose steps compared the 8-bit timer and
  the lane index in front of the state and its enables, its ten-way lane
  multiplexers, and the deskew search's compare and maximum on binary spreads;
- the receiver's framing, CRC state and training restart, which decoded the
  link state, the marker slot and the word checks in the same cycle;
- the FIFOs' free count, two subtractions and a compare, and the read pointer's
  increment in front of the fill compare;
- the transmitter's beat load, whose enable reached the FIFO's read register
  through the word slot decode.

## Changes

| Commit | Change |
|---|---|
| f2b8386 | Lane alignment: every timed step ends on a flag registered a cycle ahead, which is set exactly in the cycle of the old state and timer compare; the timer counts only in the timed steps; lanes are read through a one-hot select; the deskew search keeps each candidate's spread as a thermometer code, so a lane is added with an OR and the compare with the best candidate is an AND-OR; the last dwell compare and the all-lanes-found flag are carried a cycle without changing when they are read |
| 885c1d1 | Receiver: word flags for the framing and the faults are combined in the stage before it, CRC and frame state take the trailer and the link state as one clear, the completion length is compared a cycle before the tag lookup, the training timeout is flagged a cycle ahead. FIFOs: the free count is one subtraction from the read pointer moved on by the depth, a full FIFO is an equal compare, the next read pointer is held in a register |
| af83e18 | Transmitter: each card-to-host beat is staged in a register beside the transmitter before its CRC terms, and the stage takes a beat only when it is empty, so the FIFO's read enable is a register too |
| 639b327 | Receiver: the training restart is judged from one word flag. Transmitter: the up state is held in a flag of its own for the framing and the beat stage |

The lane alignment, the receiver and the FIFOs keep every cycle of the link.
The deskew search still reads one lane and candidate a cycle and acts in the
same cycle as before (83 cycles from its start), so it adds no training time.
The unit testbench's log of every alignment (time, reference phase, spread,
each lane's slip, phase and delay, the DELAYF taps and the link-up times) is
equal line for line to that of the release 3.0 RTL, run with the same
testbench. The transmitter's stage delays the first beat of a packet by one
link_tx cycle (8 ns). It passes a beat every two cycles, and the packet words
take one every three cycles at most.

## Results

Each run was

    OOC_BUILD=DIR bash flow/ooc.sh host_link_core SEED clk_core=100 clk_link_rx=167 clk_link_tx=167 -- \
      $(ls rtl/link/*.sv | grep -v host_link.sv)

for seeds 1, 2 and 3 side by side, the unit, clocks and files of `make ooc`
(static placer, one thread). The release 3.0 RTL was timed from `git archive`
of commit b90bd93 and repeats the figures of `runs/ooc-04` to the last digit.

| Clock | Target MHz | Release 3.0, seeds 1, 2, 3 | Attempt 1, af83e18 | Attempt 2 | Attempt 3, 639b327 |
|---|---|---|---|---|---|
| clk_link_rx | 167 | **141.18, 146.20, 147.36** | 189.11, 179.99, 192.01 | 193.35, 190.19, 185.63 | 184.37, 195.12, 200.96 |
| clk_link_tx | 167 | **154.89, 157.85**, 170.10 | 173.85, 176.58, 170.07 | 190.99, 182.35, **153.21** | 182.02, 184.64, 181.00 |
| clk_core | 100 | 154.42, 158.30, 152.49 | 154.80, 154.61, 161.50 | 163.08, 150.94, 156.52 | 162.07, 167.11, 155.01 |
| LUT levels (ABC9) | | 6 | 5 | 4 | 4 |

Attempt 2 is 639b327 without the transmitter's up flag. Its seed 3 missed
clk_link_tx on the decode of the transmitter's mode, whose single LUT fanned
out to the framing and the beat stage across the transmitter:

```
clk-to-q  0.46  0.46 Source transmitter.mode_TRELLIS_FF_Q_1.Q
routing   2.21  3.51 Net tx_up (63,60) -> (47,47)
routing   1.66  5.38 Net tx_up_LUT4_C_1_Z[1] (47,47) -> (61,51)
1.29 ns logic, 5.24 ns routing
```

With 639b327 every limiting path of the three seeds has four LUTs (1.29 ns of
logic) and 3.68 to 4.23 ns of routing, against six LUTs (1.71 ns) and 4.17 to
5.38 ns before. On link_tx they are the transmitter's CRC-32 beat terms from
the stage, on link_rx the alignment's run update (seeds 1 and 2) and the
deskew search's best-candidate enable (seed 3):

```
seed 3 clk_link_tx  transmitter.staged -> transmitter.beat_trailer_high  5.53 ns, 4 LUTs
seed 1 clk_link_rx  receiver.align.update_valid -> receiver.align.best_length[2] CE  5.42 ns, 4 LUTs
seed 3 clk_link_rx  receiver.align.reach -> receiver.align.best_spread CE  4.98 ns, 4 LUTs
```

Sizes after packing, seed 1: 5,726 TRELLIS_COMB, 4,393 TRELLIS_FF, 2
TRELLIS_RAMW and 6 DP16KD, against 5,853, 4,320, 2 and 6 for release 3.0.

## Tests

| Test | Result |
|---|---|
| Host link unit testbench (`tests/unit/link/run.sh`) | 699 passed, 0 failed, with the new check of every alignment against a search over all eight reference phases (10 alignments) |
| `make -f tb/tb.mk tb-all`, the 24 CI cases, among them the link resets, `training_loss`, `late_completion`, `status_error`, `credit_error` and `receive_load` | 24 passed, 0 failed |
| `make lint` | passed |

The alignment check was seen to fail on a copy of the RTL whose deskew search
takes any candidate with a spread of five or less, last one winning. The beat
stage's assertion was seen to fail on a copy whose stage takes a beat only in
every fourth cycle.
