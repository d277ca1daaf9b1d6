# Seed sweep 1, commit 4e2fd75

`make seeds` placed and routed the whole design on the LFE5U-85F-7 with the
real LPF, the block-RAM regions of `flow/floorplan.py`, `--placer static` and
router1, seeds 1 to 4 side by side, with no allow-fail or allow-unconstrained
option. Synthesis took 5 minutes and each seed 27 to 38 minutes, with other
jobs on the machine. Seeds 1, 3 and 4 finished; seed 2 was stopped after 35
minutes of routing with about 114,000 arcs still unrouted. Seed 4 meets every
clock with no hold violation, and it is now the committed seed; one more seed
must still close. The placement picture of seed 4 colours each tile by the
unit with most cells in it: port 0 blue, port 1 green, port 2 red, port 3
purple (lighter for each port's MAC, receive check, segmenter and header
generator, darker for its fetch engine), host link orange, queue manager grey,
SRAM controller yellow, and fetch's shared pipeline, clocks and resets near
black. The bitstreams of seeds 1 and 4 pack with ecppack (1,111,822 bytes
compressed for seed 4); they are not committed.

| Clock | Target MHz | Seed 1 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| clk_core | 75 | 86.87 | 89.32 | 86.36 |
| clk_gtx | 125 | **118.68** | **120.74** | 132.15 |
| clk_link_rx | 125 | **121.42** | **123.85** | 141.62 |
| clk_link_tx | 125 | 127.57 | 128.25 | 125.16 |
| clk_rx[0] to clk_rx[3] | 125 | 144.13 to 167.70 | 143.14 to 157.60 | 137.46 to 159.26 |
| clk_sram | 100 | 190.95 | 190.22 | 191.35 |

No hold violation was reported on any seed, and every clock crossing's routed
delay is within the faster clock's period (`summary_seed1.txt`,
`summary_seed3.txt`, `summary_seed4.txt`). Seed 4's link_tx margin is 0.1 %.

| Resource (seed 1) | Used | Of |
|---|---|---|
| TRELLIS_COMB | 40,063 | 83,640 |
| TRELLIS_FF | 24,011 | 83,640 |
| TRELLIS_RAMW | 611 | 10,455 |
| DP16KD | 90 | 208 |
| TRELLIS_IO | 145 | 365 |
| EHXPLLL | 2 | 4 |
| DCCA | 11 | 56 |

The core clock, which failed in every earlier run, now passes with 15 to 19 %
margin after the SRAM arbiter was registered. Two clocks fail on seeds 1 and 3:

- clk_gtx: the MAC transmitter's next-byte logic, nine LUT levels from the
  state and byte index through the byte multiplexer and the FCS byte select
  into `tx_byte` (8.43 ns on seed 1). The FCS byte of the first FCS cycle folds
  the last data byte into the CRC in the same cycle. The fix is to register the
  FCS a cycle ahead and the frame byte with it.
- clk_link_rx: the link_rx reset from its synchronizer fans out across the
  link receiver (3.68 ns of routing) into the lane-alignment enables and run
  lengths (8.24 ns on seed 1). The fix is a registered local copy of the reset
  in the alignment block.

Routing with router1 did not converge on two of four seeds within half an hour.
Router2 with timing-driven rip-up converged in 12 minutes on one earlier
netlist, but with every clock worse, and on this netlist it stopped improving
at one overused wire after 250 iterations.
