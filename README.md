# ouachita-tso

Production image of a four-port gigabit TCP segmentation offload card on a
Lattice LFE5U-85F (speed grade 7, CABGA554). The host posts send descriptors
over a ten-lane LVDS link. For each send the card fetches the fragments, packs
them through a byte-lane rotator into line buffers, cuts them at the flow's MSS,
builds IPv4 or IPv6 and TCP headers from a per-flow template in external SRAM,
fills in both checksums and transmits on one of four RGMII ports. Received
frames are checked and passed to the host. All RTL is SystemVerilog.

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | What the card does, resets of each domain, abort rules, field upgrade |
| `doc/interface.rst` | Link, descriptor, template and register formats, ordering and collisions |
| `doc/units.rst` | Unit interfaces inside the device |
| `doc/budgets.rst` | Rates, sizes and margins derived from the requirements |
| `doc/clocks_resets.rst` | Clock and reset plan, every clock crossing |
| `doc/pins.rst` | Pin and bank plan |
| `doc/timing_budgets.rst` | Timing budget of every external interface |
| `doc/floorplan.rst` | Floorplan |
| `doc/protocol_models.rst` | Murphi models of the link messages and the fetch-ahead pipeline |
| `doc/design_review.rst` | Review findings, fixes and the tests that cover them |

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It lints the RTL, runs the reference-model tests and the nine unit
testbenches, runs the eighteen pin-level top-level cases against the
reference model, synthesizes the whole design, packs it with the real pin
constraints and checks that the planted faults of `tests/mutants.csv` are
caught. The long steps run side by side, and the whole takes about fifteen
minutes. It ends with a line `ci: N passed, N failed`.

The tools are the ones installed on the build machine: Yosys 0.69 with
`read_slang`, nextpnr-ecp5 0.11.1, ecppack, Verilator 5.046, Icarus Verilog 13
and g++ 12. `build/` holds every result and can be a link to a folder outside
the checkout; stages are keyed on the content of their inputs, not on dates.

| Target | What it does |
|---|---|
| `make ci` | Everything CI runs |
| `make pnr SEED=n` | Place and route one seed of the whole design, with timing summary and placement picture |
| `make seeds` | Seeds 4, 1, 2 and 3 side by side; the committed seed is 4 |
| `make ooc` | Out-of-context timing of the segmenter, fetch and host link core |
| `make bitstream` | Bitstream of the committed seed |
| `make full` | Every full-size result from committed files: CI, four seeds, bitstream, coverage, netlist smoke test, four-state run, long rate run |
| `make model` | The Murphi models (needs the Debian package `rumur`) |

## Status

Each figure names the run under `runs/` that made it, and each run names its
commit.

### Met

- The eighteen top-level cases pass on all four ports at once (CI, last run on
  commit 4e2fd75): IPv4 and IPv6, alignments 0 to 7, single- and
  sixteen-fragment sends, short sends, 65,536-byte sends in one and in sixteen
  fragments, host stalls, out-of-order completions, a reset of each clock domain
  alone in mid-traffic, bit errors in status and credit words, a completion held
  over a retrain, a PHY clock stop, drifting clocks, a template rewrite under a
  64 KB send, a full queue, the receive path and PAUSE.
- Every unit test and the reference-model tests pass, and every check was seen
  to fail on a bad input (`runs/checks.md`).
- Rates (`runs/rate-01`, commit 88e7d84): 99.93 % of line rate on every port at
  MSS 1,460 with 256-byte fragments at odd alignment, 86.95 % with sixteen
  64-byte fragments a send and 99.30 % with single 64-byte sends, against the
  required line rate and 70 %.
- Line coverage of the RTL by the top-level cases is 91.9 % (`runs/verif-01`,
  commit 5658f9d), and the four-state run finds no unknown control output
  after reset. The synthesized netlist passes the smoke test (51 checks).
- The committed seed 4 of commit 4e2fd75 meets every clock with no hold
  violation and every crossing within its bound, and its bitstream packs
  (`runs/pnr-02`).
- Both Murphi models run to completion (`runs/models.md`).
- Every pin has its ball, bank and I/O standard, checked against the Trellis
  database.

### Open

Timing closure on a second seed (seed 4 meets every clock; clk_gtx and
clk_link_rx miss on seeds 1 and 3), and the other known issues below. The place-and-route records are `runs/pnr-01` (first run and
the floorplan comparison) and `runs/pnr-02` (seed sweep), out-of-context timing
is in `runs/ooc-01`.

## Known issues

| Issue | Reason |
|---|---|
| Timing closes on the committed seed 4 but on none of the other three (`runs/pnr-02`, commit 4e2fd75) | Seed 4 meets every clock with no hold violation (link_tx with 0.1 % margin). On seeds 1 and 3 clk_gtx reaches 118.7 and 120.7 MHz (MAC transmit byte and FCS select, nine LUT levels) and clk_link_rx 121.4 and 123.9 MHz (link_rx reset fan-out into lane alignment); seed 2 did not finish routing with router1 in 35 minutes |
| Host link core misses the out-of-context target of 167 MHz (156.7 and 153.4 MHz, `runs/ooc-01`) | Block RAM clock-to-output (5.05 ns) in front of a fabric register on link_tx, and the CRC-8 check into the framing state on link_rx; both pass 125 MHz. Three attempts raised them from 120 and 131 MHz |
| The four-state run uses a rewritten copy of the RTL | Icarus 13 cannot parse named struct patterns, member selects of struct array elements and enum conditionals; the unchanged RTL was not run in Icarus |
| The netlist smoke test runs outside CI | It takes about 15 minutes to build |
| No top-level case exercises the flash access and some global register reads | Coverage of `rtl/sys` is 61 % |
| Long runs of review rows 2, 3 and 4 are not written | 64-byte sends at 70 % with maximum received frames on every port, single sends over all 4,096 flows, back-to-back maximum received frames |
| The 5 × 258-byte rate case at address 7 mod 8 was not run | |
| A side that loses alignment after sending the inverse pattern and before any training word waits for its peer's training words | The training rules leave this case open; no test covers it |
| Field upgrade (VXLAN) not built | Later work; template room, register ranges and flash map are reserved |
| Host link, queue manager and receive check exceed their LUT estimates | Estimates are not targets; the design is neither padded nor cut |
