# ouachita-tso

Production image of a four-port gigabit TCP segmentation offload card on a
Lattice LFE5U-85F (speed grade 7, CABGA554). The host posts send descriptors
over a ten-lane LVDS link; for each send the card fetches the fragments, packs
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

It lints the RTL, runs the reference-model and unit tests, runs the pin-level
top-level test against the reference model, synthesizes the whole design,
packs it with the real pin constraints and checks that the planted faults of
`tests/mutants.csv` are caught. It ends with a line `ci: N passed, N failed`.

The tools are the ones installed on the build machine: Yosys 0.69 with
`read_slang`, nextpnr-ecp5 0.11.1, ecppack, Verilator 5.046, Icarus Verilog 13
and g++ 12. `build/` holds every result and can be a link to a folder outside
the checkout; stages are keyed on the content of their inputs.

| Target | What it does |
|---|---|
| `make ci` | Everything CI runs, about ten minutes |
| `make pnr SEED=n` | Place and route one seed of the whole design, with timing summary and placement picture |
| `make seeds` | Seeds 1 to 4 side by side; the committed seed is 1 |
| `make bitstream` | Bitstream of the committed seed |
| `make full` | Every full-size result from committed files: CI, four seeds, bitstream, coverage, netlist smoke test, four-state run, long rate run |
| `make model` | The Murphi models (needs the `rumur` package) |

## Status

Figures below come from the runs recorded under `runs/`, each of which names
its commit.

### Met

- The pin-level top-level test passes on all four ports at once: IPv4 and IPv6,
  alignments 0 to 7, single- and sixteen-fragment sends, short sends, two
  65,536-byte sends, host stalls and out-of-order completions; 283 frames, 67
  statuses and 40 register reads checked bit for bit against the reference model.
- Every unit test and the reference-model tests pass, and each check was seen to
  fail on a planted fault.
- Both Murphi models run to completion (`runs/models.md`).
- The whole design synthesizes and packs with every pin placed and checked
  against the Trellis database.

### Open

See the known issues below.

## Known issues

| Issue | Reason |
|---|---|
| Core clock misses 75 MHz in the full device | First full runs reach 69 to 71 MHz; the limiting path is the combinational request handshake between the flow caches and the SRAM arbiter |
| Host link clocks miss 125 MHz in the full device | First full runs reach 102 to 123 MHz on link_rx and link_tx |
| Host link and MAC miss the out-of-context target of 167 MHz | Block RAM clock-to-output (5.05 ns) in front of a fabric register; Yosys does not infer the DP16KD output register |
| Receive path, resets of each domain alone, link faults and PHY clock stop not yet in the top-level test | Unit tests cover them; top-level cases are being written |
| Line coverage, netlist smoke test and four-state run not yet recorded | Scripts not yet committed |
| Long rate runs not yet recorded | |
| Field upgrade (VXLAN) not built | Later work; template room, register ranges and flash map are reserved |
| Host link, queue manager, MAC transmit and receive check exceed their LUT estimates | Estimates are not targets; the design is neither padded nor cut |
