# Coverage, four-state run and netlist smoke test 1, commit 5658f9d

## Line coverage

`verif/coverage.sh` built the pin-level testbench with Verilator line coverage
of `rtl/` only and ran all eighteen top-level cases of CI; every case passed.
The merged figure is 91.9 % of the RTL's instrumented lines (1,278 of 1,391),
against the 90 % the release needs. Seven lines of a function that only runs at
elaboration (the alignment block pattern of the link transmitter) are left out.
`coverage_report.txt` has the figure of every file and the largest uncovered
stretches.

| Unit | Lines | Covered | Share |
|---|---|---|---|
| fetch | 102 | 102 | 100.0 % |
| hdr | 158 | 153 | 96.8 % |
| link | 311 | 301 | 96.8 % |
| mac | 153 | 121 | 79.1 % |
| qm | 337 | 314 | 93.2 % |
| rx | 30 | 29 | 96.7 % |
| seg | 157 | 147 | 93.6 % |
| sram | 61 | 61 | 100.0 % |
| sys | 82 | 50 | 61.0 % |

The MAC figure is low partly because Verilator never counts a `return` inside
a case item of a function: the PAUSE byte functions (`mac_transmit.sv` 63 to 78,
`mac_receive.sv` 64 to 74) run in every PAUSE test but show as unhit. They are
not left out. The real gaps are flash access, which no top-level case
exercises, the read-back of a few global registers, two link fault branches
and three abort branches of the segmenter.

## Four-state run

`verif/four_state.sh` ran the RTL in Icarus Verilog 13 from power-up with the
25 MHz reference, the host receive clock and every RXC toggling, and watched
sixteen control outputs for X or Z from 2 µs after the last domain reset was
released, over a 20 µs window: 16 passed, 0 failed. Every output was known
within 125 ns of power-up.

Icarus cannot parse four constructs of the RTL (named struct assignment
patterns, a default pattern on an unpacked array, a member select of an
element of an unpacked array of structs, and an enum-valued conditional), so
the run used a copy rewritten by `verif/icarus_rewrite.py`: 7 patterns written
out, 46 member selects written as part-selects and 6 casts added. The unchanged
RTL was not run in Icarus. The run covers the idle state only: the link lanes are
held low and never train, and the SRAM bus floats. Eight assertion messages
from `fetch_port.sv` at 109 ns are printed before the core reset is known and
do not fail the run.

## Netlist smoke test

`verif/netlist_smoke.sh` wrote the synthesized netlist of commit 5658f9d
(25,904 LUT4, 23,966 flip-flops, 90 block RAMs) as Verilog and ran it in place
of the RTL in the pin-level testbench (testbench of commit 6289cd6, which keeps
the forced-reset hooks out of the netlist build), with production timers: link
training, two flow templates, then three sends on each port. 51 passed,
0 failed (28 frames, 12 statuses, 11 register reads), in 902 s of wall time, 721
of them building. The netlist of the earlier commit c80f084 had failed the same
test with the IPv4 identification stuck at the first segment's value, the
double-driver fault described in the commit that fixed it. The block RAM model
used for the netlist is the project's own (`verif/netlist/DP16KD.sv`), because
the DP16KD of the installed cell library is an empty blackbox.
