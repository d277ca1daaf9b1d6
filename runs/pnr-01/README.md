# Full place and route 1, commit c80f084

The whole design was synthesized with `flow/synth.tcl` (synth_ecp5 -nowidelut)
and placed and routed with nextpnr-ecp5 0.11.1 on the LFE5U-85F-7 in CABGA554,
with the real LPF, `--placer static`, seed 1 and no floorplan. No allow-fail or
allow-unconstrained option was given. Synthesis took about 5 minutes and place
and route 22 minutes, with a second nextpnr run on the same machine.

Three clocks fail: clk_core, clk_link_rx and clk_link_tx. Every 125 MHz port
clock, the SRAM clock and the reference pass, and nextpnr reported no hold
violation. `summary.txt` is the timing summary of `scripts/report_timing.py`,
with the worst routed delay of every clock crossing.

| Clock | Target MHz | Achieved MHz |
|---|---|---|
| clk_core | 75 | 69.31 |
| clk_link_rx | 125 | 106.70 |
| clk_link_tx | 125 | 101.83 |
| clk_gtx | 125 | 126.36 |
| clk_rx[0] to clk_rx[3] | 125 | 132.64 to 149.41 |
| clk_sram | 100 | 167.14 |

| Resource | Used | Of |
|---|---|---|
| TRELLIS_COMB (LUT4 and carry) | 38,746 | 83,640 |
| TRELLIS_FF | 23,263 | 83,640 |
| Distributed RAM (TRELLIS_RAMW) | 611 | 10,455 |
| DP16KD | 88 | 208 |
| TRELLIS_IO | 145 | 365 |
| EHXPLLL | 2 | 4 |
| Global clocks (DCCA) | 11 | 56 |

Causes, read from the critical path reports:

- clk_core: the valid and ready of the four flow caches' fill requests and the
  SRAM controller's round-robin arbiter form one combinational loop through
  the requester select, the burst lock and the request crossing FIFO, about
  14 ns. The fix is to register the requests at the arbiter.
- clk_link_tx: the transmitter's word generator decided the mode, the CRC
  update and the card-to-host FIFO read in one path of nine LUT levels
  (9.8 ns). That RTL was already replaced after this run (commit d916541).
- clk_link_rx: the receiver's framing decode drove the ring and posted stages
  directly; also replaced in d916541.

No placement picture was written by this run; the flow now writes one with
`--write` and `scripts/placement_png.py`.

Two more runs decided the floorplan. Routed figures, MHz:

| Run | Regions | core | link_tx | link_rx | gtx | rx[3] |
|---|---|---|---|---|---|---|
| c80f084 seed 1 (above) | none | 69.31 | 101.83 | 106.70 | 126.36 | 149.41 |
| c80f084 seed 1 | block RAMs by port quadrant | 71.04 | 109.06 | 103.83 | 121.61 | 120.35 |
| cf8b2be seed 2 | block RAMs by port quadrant | 70.60 | 133.92 | 133.99 | 127.83 | 132.03 |

The last run met every clock but clk_core and routed in 17 minutes. Seed 1 of
cf8b2be with the same regions was stopped after 31 minutes of routing with
about 110,000 arcs unrouted; so was seed 2 of a later netlist without regions.
Regions holding every cell of each port's units could not be legalised at all,
since carry chains crossed the region edges. The flow keeps the block-RAM
regions.
