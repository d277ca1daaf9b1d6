# ouachita-tso

Production image of a four-port gigabit TCP segmentation offload card on a
Lattice LFE5U-85F (speed grade 7, CABGA554). The host posts send descriptors
over a ten-lane LVDS link. For each send the card fetches the fragments, packs
them through a byte-lane rotator into line buffers, cuts them at the flow's MSS,
builds IPv4 or IPv6 and TCP headers from a per-flow template in external SRAM,
fills in both checksums and transmits on one of four RGMII ports. Received
frames are checked and passed to the host. Release 3.0 carries frames of up to
9,018 bytes (MTU 9,000, 9,022 with a VLAN tag) both ways on every port. Release
4.0 also cuts UDP sends into datagrams on every port, for the MPEG transport
streams and RTP of video-streaming appliances, and puts PORT_CONTROL's
transmit enable bit into effect. All RTL is SystemVerilog.

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | What the card does, resets of each domain, abort rules, update control, field upgrade |
| `doc/interface.rst` | Link, descriptor, template and register formats, ordering and collisions; the host driver's register reference |
| `doc/units.rst` | Unit interfaces inside the device |
| `doc/budgets.rst` | Rates, sizes and margins derived from the requirements |
| `doc/clocks_resets.rst` | Clock and reset plan, every clock crossing with its receiving registers |
| `doc/pins.rst` | Pin and bank plan |
| `doc/timing_budgets.rst` | Timing budget of every external interface |
| `doc/floorplan.rst` | Floorplan |
| `doc/board_guide.rst` | Board hand-off: bank voltages, reference clock, PHY delay settings, SRAM and flash figures, reboot wiring, rebuilding the image |
| `doc/protocol_models.rst` | Murphi models of the link messages and the fetch-ahead pipeline |
| `doc/design_review.rst` | Review findings, fixes and the tests that cover them |

## Building and testing

The test command, which `.ci/run` calls after installing packages and checking
the tools, is

    make ci

It lints the RTL and checks the interface document's register tables against
it, checks that pins, I/O settings, banks, clocks, floorplan, registers and the
template control word are those of releases 1.1, 2.0 and 3.0, runs the
reference-model tests and the ten unit testbenches, runs the 26 pin-level
top-level cases, the 12 cases of the field upgrade, the 8 jumbo frame cases, the
6 UDP cases and the 3 transmit-enable cases against the reference model,
synthesizes the whole design, checks every clock crossing of the netlist
against the crossing table, packs it with the real pin constraints and checks
that the planted faults of `tests/mutants.csv` are caught. The long steps run
side by side. On a fresh clone of commit 58780c0, called by `.ci/run` with an
empty HOME, it took 1,164 s and ended
`ci: 3201 passed, 0 failed`, and the planted faults, four at a time, were the
longest chain. In the release run of release 4.0 (commit 1aedac1) it took
1,248 s. It ends with a line
`ci: N passed, N failed`.

The tools are the ones installed on the build machine: Yosys 0.69 with
`read_slang`, nextpnr-ecp5 0.11.1, ecppack, Verilator 5.046, Icarus Verilog 13
and g++ 12. `build/` holds every result and can be a link to a folder outside
the checkout; stages are keyed on the content of their inputs, not on dates.

| Target | What it does |
|---|---|
| `make ci` | Everything CI runs |
| `make full` | Every full-size result from committed files: CI, then side by side the four-seed sweep, coverage (at least 90 %), the netlist smoke test, the four-state runs of the netlist and the RTL, and the rate, flash and long runs, then the bitstream and one summary |
| `make pnr SEED=n` | Place and route one seed of the whole design, with timing summary, netlist and placement digests and placement picture. nextpnr runs with `--threads 1`; `PNR_THREADS=n` changes only the speed, not the placement (`runs/pnr-05`) |
| `make seeds` | Seeds 2, 4, 1 and 3 side by side; the committed seed is 2 (4 up to release 2.0) |
| `make bitstream` | Bitstream of the committed seed, with its size and SHA-256 |
| `make flash` | Two-image SPI flash file: the shipping image as fallback, refused unless its SHA-256 is the one in `flow/shipping_image.txt` (`SHIPPING_BIT=file`, or else rebuilt from the shipping commit), and this tree as primary, assembled by ecpmulti and read back by `scripts/check_flash.py` |
| `make check-fixed` | Pins, I/O settings, banks, clocks, floorplan, registers and template control word against releases 1.1, 2.0 and 3.0, with the SRAM clock change of release 4.0 named and allowed (also run by CI) |
| `make crossings` | Structural check of every clock crossing of the synthesized netlist (also run by `make pack`) |
| `make ooc` | Out-of-context timing of the segmenter, fetch, host link core, MAC transmitter, MAC receiver, whole MAC, receive check, SRAM controller, header generator and queue manager |
| `make unit-size` | Synthesized sizes of the header generator and the segmenter, each alone; `UNIT_SIZE_AGAINST=commit` adds the growth against another commit |
| `make four-state` | Four-state run of the short-timer netlist in Icarus, about half an hour |
| `make four-state-rtl` | Four-state run of the short-timer RTL as Yosys elaborates it, about 7 minutes |
| `make -f tb/tb.mk tb-long` | Long rate, mix, retrain and PHY-stop cases with production timers |
| `make -f tb/tb.mk tb-vxlan tb-long-vxlan` | The field upgrade's top-level and long cases |
| `make -f tb/tb.mk tb-jumbo tb-long-jumbo` | The jumbo frame top-level and long cases of release 3.0 |
| `make -f tb/tb.mk tb-udp tb-long-udp` | The UDP top-level and long cases of release 4.0 |
| `make -f tb/tb.mk tb-txen` | The transmit-enable cases of release 4.0 |
| `make -f tb/tb.mk tb-jumbo-faults tb-udp-faults tb-txen-faults tb-sram-faults tb-long-faults` | Planted faults of the top-level and long cases, each of which must fail its case (run by `make full`) |
| `make model` | The Murphi models (needs the Debian package `rumur`) |

## Releases

Release 1.1 is the shipping image. Release 2.0 is the field upgrade with VXLAN,
release 3.0 adds jumbo frames to it, and release 4.0 adds UDP segmentation and
transmit enable. A board loads release 4.0, 3.0 or 2.0 as its primary image
with release 1.1 kept as the fallback. Each release is built
with `make full` on a fresh clone of its commit with an empty `build/`, and its
record under `runs/` gives every figure below. Release 2.0's first run, at
commit 0b1a6da, failed its last step on a clash of testbench options. Commit
423804e fixes the testbench only, and its run passed every step with the same
bitstream and flash file (`runs/release-2.0`). Main holds the RTL of release
4.0.

| Release | Commit | Image | Bitstream (committed seed, compressed) | Record |
|---|---|---|---|---|
| 4.0 | 1aedac1 | UDP segmentation and transmit enable, VERSION 0x0004_0001 | seed 2, 1,383,365 bytes, SHA-256 99749bd5…373a | `runs/release-4.0` |
| 3.0 | d0b8edc | Jumbo frames, VERSION 0x0003_0001 | seed 2, 1,380,911 bytes, SHA-256 5ebe6dec…490c | `runs/release-3.0` |
| 1.1 | ed22700 | Shipping image, VERSION 0x0001_0001 | 1,117,259 bytes, SHA-256 842d23d7…8e00 | `runs/release-1.1` |
| 2.0 | 423804e | Field upgrade (VXLAN), VERSION 0x0002_0001 | seed 4, 1,128,216 bytes, SHA-256 8e96ef6e…67e9 | `runs/release-2.0` |
| 1.0 | a5411e9 | Superseded by 1.1 | seed 4, 1,111,085 bytes, SHA-256 f546a9ab…4c196cc3 | `runs/release-1.0` |

A rebuild on the build machine reproduces the netlist, the placement, the
routing and the bitstream of a seed exactly, with any placer thread count, and
each seed's summary records the netlist and placement digests that show where a
rebuild elsewhere departs (`runs/pnr-05`). A rebuild of release 1.0 on another
machine was reported to place seed 4 differently; that was not reproduced here.

Release 4.0 is the UDP image, VERSION 0x0004_0001, with everything of
release 3.0 kept: UDP sends cut into datagrams on every port, transmit enable
in effect, the SRAM read window centred, and the timing fixes of the release
3.0 review. A trial sweep before its last fixes missed clk_link_tx and clk_rx
on seed 1 (`runs/pnr-10`); commits 92f7349 and 1acf44f fix the two causes.
Its first release run, of commit 6563c70, did not end before the build machine
was replaced (`runs/release-4.0/run-6563c70`). The release commit 1aedac1 adds
three mends: the posted decoder drops a packet that a link loss cuts and the
completion of a register read taken before the loss, a received PAUSE holds
the transmitter for its whole pause_time × 512 bit times from its own
reception, and fetch aborts a send whose check cycle meets the link loss. Its
release run passed every step (`runs/release-4.0`), and every seed meets every
clock by at least 9.2 %. The table of release 4.0 below gives the figures of
that run and of the runs that each row names.

Release 3.0 is the jumbo frame image, VERSION 0x0003_0001, with everything of
release 2.0 kept. Its first release runs failed their seed sweeps: at 00685ba
(`runs/pnr-07`) on two causes that 82e960f fixed, and at 82e960f
(`runs/release-3.0/run-82e960f`) on the MAC receiver's framing logic, which
commit 2f828ed fixed (`runs/pnr-09`). The release run of d0b8edc passed every
step (`runs/release-3.0`). Its committed seed is 2, because seed 4, committed
up to release 2.0, meets every clock with only 4.2 % on clk_link_rx. The table
of release 3.0 below gives the figures of that run where it made them, and of
the runs that each row names otherwise.

| Requirement | Target | Release 1.1 | Release 2.0 | Release 3.0 | Release 4.0 |
|---|---|---|---|---|---|
| Line rate on every port, MSS 1,460, fragments of 256 bytes or more at any alignment, judged at the pins (every gap 12 bytes, share exactly 100 %) | 100 % | 100.0000 % on every port: 16 × 256 bytes at odd alignment, 5 × 258 bytes at 7 mod 8, one 256-byte fragment a send over 4,096 flows, reused flows, a new flow every 64 sends | 100.0000 % on every port with encapsulated flows: 16 × 256 bytes at odd alignment, 5 × 258 bytes at 7 mod 8, 4,096 encapsulated flows each missing the flow cache, plain and encapsulated flows in turn; the plain cases as in release 1.1 | 100.0000 % on every port in the 19 long cases of release 1.1 and the 8 of the upgrade, and at MSS 8,960 (table below) | 100.0000 % on every port in the long cases of releases 1.1 to 3.0 (`runs/release-4.0`), and with UDP at MSS 1,316, 1,472 and 8,972 (table below) |
| 64-byte fragments | at least 70 % | 86.95 % with sixteen a send and 100.0000 % with one, both under line-rate receive; 100.0000 % and 99.68 % over 4,096 flows; 100.0000 % with reused flows | encapsulated: 90.89 % with sixteen a send and 100.0000 % with one under line-rate receive; 100.0000 % over 4,096 flows with 54-byte inner headers and 87.90 % with 114-byte inner IPv6 headers, the fill ceiling; the plain cases as in release 1.1 | 86.94 to 86.95 % with sixteen a send and 100.0000 % with one under line-rate receive; 100.0000 % and 99.68 to 99.69 % over 4,096 flows; 77.56 to 77.59 % with sixteen a send under jumbo receive | 86.94 to 86.95 % with sixteen a send and 100.0000 % with one under line-rate receive; 100.0000 % and 99.68 to 99.69 % over 4,096 flows; 77.56 to 77.58 % with sixteen a send under jumbo receive; encapsulated 90.88 to 90.89 % with sixteen a send |
| Received frames checked and delivered | line rate | 100.00 % delivered on every port; with host credits withheld no frame dropped behind a partner that honors PAUSE | as release 1.1 (receive path unchanged) | every frame of each window delivered within its latency bound, exactly 100.0000 % of line rate, jumbo frames included | every frame of each window delivered within its latency bound, under UDP sends as well (`tb-long-udp`) |
| Host link retrains after a loss of alignment | within 1 ms | link up 232.4 µs after a host-to-card lane fault (both seeds) and 234.2 µs after a card-to-host one; sends back at line rate | as release 1.1; encapsulated sends open over a lane fault end with one status each (`vxlan_faults`) | link up 232.2 to 233.6 µs after a lane fault; sends back at line rate | link up 232.2 to 233.6 µs after a lane fault; sends back at line rate |
| A stopped PHY clock aborts that port cleanly | other ports keep running | 16 of 16 open sends aborted 4.4 to 37.8 µs after the stop; other ports at 100.0000 % and delivering every received frame | as release 1.1; encapsulated sends open over a PHY stop abort cleanly (`vxlan_faults`) | 16 of 16 open sends aborted 18.6 to 37.7 µs after the stop; a PHY stop with jumbo frames in flight both ways in CI (`jumbo_faults`) | 16 of 16 open sends aborted 18.6 to 37.7 µs after the stop; other ports at 100.0000 %; a flush while transmit is disabled aborts cleanly (`txen_flush`) |
| clk_core | 75 MHz | 88.77 MHz on the committed seed 4 (86.30 to 88.90 on the others) | 86.20 MHz on the committed seed 4 (85.40 to 87.87 on the others) | 81.91 MHz on the committed seed 2 (79.45 to 86.51 on the others) | 85.48 MHz on the committed seed 2 (81.93 to 85.12 on the others) |
| clk_sram | 100 MHz | 127.53 MHz (122.58 to 131.89) | 150.97 MHz (118.57 to 128.98) | 146.37 MHz (126.52 to 128.55) | 118.96 MHz (117.58 to 120.60) |
| clk_gtx, clk_rx[0] to clk_rx[3] | 125 MHz | clk_gtx 146.56 MHz (148.24 to 155.11); clk_rx 144.26 to 171.73 MHz | clk_gtx 141.60 MHz (134.90 to 143.64); clk_rx 133.12 to 155.45 MHz | clk_gtx 136.61 MHz (133.03 to 147.25); clk_rx 139.84 to 164.47 MHz | clk_gtx 149.03 MHz (140.59 to 149.39); clk_rx 146.22 to 190.66 MHz |
| clk_link_rx, clk_link_tx | 125 MHz | 140.88 and 152.67 MHz (136.65 to 152.21 and 141.52 to 150.69) | 141.82 and 146.22 MHz (139.86 to 145.33 and 141.04 to 150.44) | 137.02 and 142.78 MHz (130.31 to 139.80 and 143.10 to 149.12) | 165.81 and 143.80 MHz (155.59 to 159.72 and 142.01 to 149.10) |
| Every clock with hold, committed seed with 5 % margin and two of three others | | every seed meets every clock with no hold violation; seed 4 with 12.7 % margin, seeds 1, 2 and 3 with 18.0, 9.3 and 10.9 % | every seed meets every clock with no hold violation; seed 4 with 10.6 % margin, seeds 1, 2 and 3 with 6.5, 7.5 and 7.9 % | every seed meets every clock with no hold violation; seed 2 with 9.2 % margin, seeds 4, 1 and 3 with 4.2, 5.9 and 9.9 % | every seed meets every clock with no hold violation; seed 2 with 14.0 % margin, seeds 4, 1 and 3 with 9.2, 13.5 and 12.5 % |
| Every clock crossing listed, synchronized and bounded | | 1,029 receiving registers accepted, none unlisted; every routed crossing within its bound on every seed | the same, every routed crossing within its bound on every seed | 1,069 receiving registers accepted, none unlisted; every routed crossing within its bound on every seed | 1,073 receiving registers accepted, none unlisted; every routed crossing within its bound on every seed, the largest 7.37 ns against 8 ns |
| Pins, I/O standards and banks | | 833 pin checks against the Trellis database, 64 of 64 SRAM pins registered in their I/O cells | the same, and `make check-fixed` finds pins, I/O settings, banks, clocks, floorplan and registers unchanged from release 1.1 (532 checks) | the same, and `make check-fixed` finds them unchanged from releases 1.1 and 2.0 (1,200 checks) | the same, and `make check-fixed` finds them unchanged from releases 1.1, 2.0 and 3.0 but the SRAM clock cell's phase, which it names (1,948 checks) |
| Line coverage of the RTL by the testbench | at least 90 % | 95.4 % | 95.4 % | 94.5 % | 95.4 % |
| Smoke test on the synthesized netlist | passes | 51 passed | 51 passed | 51 passed | 51 passed |
| Four-state runs, no unknown control output after reset | passes | netlist and RTL each 19 passed, all 108 pins known | netlist and RTL each 19 passed, all 108 pins known | netlist and RTL each 19 passed, all 108 pins known | netlist and RTL each 19 passed, all 108 pins known |
| Planted faults caught by CI, one in constraints | at least three | 20 of 20 runnable rows of 23 caught, 3 equivalent and listed | 20 of 20 runnable rows of 23 caught, 3 equivalent and listed | 26 of 26 runnable rows of 30 caught, 4 equivalent and listed | 34 of 34 runnable rows of 38 caught, 4 equivalent and listed |
| Size, LUTs and block RAMs (estimates) | about 54,100 LUTs, 122 EBRs | 40,105 TRELLIS_COMB and 90 DP16KD on seed 4 | 41,119 TRELLIS_COMB and 90 DP16KD on seed 4 | 43,452 TRELLIS_COMB and 178 DP16KD on seed 2 | 43,663 TRELLIS_COMB, 26,505 TRELLIS_FF and 178 DP16KD on seed 2 |
| Growth of the header generators and segmenters | at most 10 % in LUTs, no block RAM added | | header generator +8.4 %, segmenter +3.0 % in TRELLIS_COMB, block RAMs unchanged (`runs/growth-01`) | not a target of this release | not a target; header generator +4.1 %, segmenter −0.1 % against release 3.0 (`runs/ooc-08`) |
| Same pins, clocks and floorplan | | | `make check-fixed` against ed22700, in CI | `make check-fixed` against ed22700 and 423804e, in CI | `make check-fixed` against ed22700, 423804e and d0b8edc, in CI; the card-to-host FIFO's block RAMs held in the port 3 region |
| Flash file: shipping image as fallback, upgrade as primary | | | 6,330,905 bytes, SHA-256 25a27ee9…4162: the shipping image at 0x000100 with boot address 0x400000, the upgrade at 0x400100, each equal byte for byte to its regenerated image, 20 checks passed; update control programs the upgrade's first sixteen pages into the primary region, reads them back equal and is refused at the fallback region (23 passed) | 6,534,889 bytes, SHA-256 be702fb7…45f1, release 3.0 as the primary, 20 checks passed; update case 23 passed | 6,534,889 bytes, SHA-256 8d6862d9…fe90b, release 4.0 as the primary, 20 checks passed; update case 23 passed |


### Release 4.0, UDP segmentation and transmit enable

| Target | Figure | Run |
|---|---|---|
| UDP datagrams on every port, each equal to the reference model: IPv4 and IPv6, tagged, encapsulated | Every frame of the 6 UDP cases equal to the model's, on all four ports at once: 65,536-byte sends at MSS 1,316 (50 datagrams), 1,472 and 8,972 over IPv4 and 1,452 and 8,952 over IPv6, alignments 0 to 7, sixteen-fragment sends, a VLAN-tagged flow, UDP and TCP flows on one port, a rewrite between TCP and UDP under a 48 KB send, encapsulated UDP down to 93-byte frames, the descriptor's TCP fields set on UDP sends, datagrams whose checksum computes to zero sent with 0xFFFF | `tb-udp` in `make ci`, `runs/release-4.0` |
| Smallest and largest UDP headers | 42 bytes legal and 41 rejected; 9,014 and 9,018 bytes (tagged) of header plus MSS sent and one byte more rejected; a header length other than the UDP header's offset plus 8 rejected (IPv6 at 42, IPv4 IHL 6 at 42); a one-byte payload sent as a 60-byte frame and counted as 43 in BYTES_SENT | `udp_limits`, `udp_short_header`, `header_generator_tb` |
| Bit 11 rejected by earlier images | Releases 1.1 to 3.0 reject a UDP template as a reserved bit (model tests and `header_generator_tb` on the release 3.0 RTL); `make check-fixed` allows only bit 11 to be taken from the control word's reserved bits | model tests, `make check-fixed` |
| Line rate with UDP at MSS 1,316 and above, judged at the pins, under line-rate receive with delivery judged exactly | 100.0000 % on every port, every judged gap 12 byte times, and every received frame delivered at exactly line rate within its latency bound, in the 8 cases of `tb-long-udp`: MSS 1,316 and 1,472 with 64 KB sends of sixteen fragments at odd alignment, IPv4, tagged and IPv6 on different ports, sixteen 256-byte fragments a send, MSS 8,972 under jumbo receive, sixteen 258-byte fragments at 7 mod 8 in one 4,170-byte frame, UDP and TCP flows in turn, encapsulated UDP flows | `tb-long-udp`, `runs/release-4.0` |
| Smallest MSS at which a port holds line rate with UDP | Every step from MSS 1,316 down to 40 (82-byte frames) held exactly line rate on every port, so the smallest line-rate MSS is 40 or less, against the target of 188; smaller values were not tried | `long_udp_smallest_mss`, `runs/release-4.0` |
| Transmit enable | No send frame starts while the bit is clear, the frame on the wire ends whole, PAUSE still goes out, the port resumes 0.287 to 0.334 µs after the write packet against the 0.5 µs bound and then at line rate, the other ports stay at line rate, every send ends once (release run of 1aedac1); from commit b6e20c6 `txen_stop` also finds no done status of a send larger than the transmit FIFO while the bit is clear, its port resuming 0.284 and 0.300 µs after the write packets; a flush while clear aborts with the cut copy dropped; a link loss or PHY stop with the bit cleared after it ends every send without the bit | `txen_stop`, `txen_flush`, `txen_clear_after_abort` in `make ci`; `tb-txen-faults` |
| SRAM read margins at least 1.5 ns in the budget | Read setup 1.5 ns and hold 2.7 ns (0.8 and 4.0 ns in release 3.0), write setup 1.7 ns and hold 4.7 ns, with the SRAM clock leaving on clk_sram_capture 4 ns after clk_sram; both SRAM models drive read data at the budget's edges, and a read valid just past the capture or invalid just before it fails | Timing budgets of the external interfaces, SRAM; `sram_controller_tb` faults; `tb-sram-faults` |
| Every seed 5 % above every clock | Every seed meets every clock with no hold violation and every routed crossing within its bound: committed seed 2 with 14.0 % on its worst clock (clk_core 85.48 MHz), seeds 4, 1 and 3 with 9.2 % (clk_core 81.93), 13.5 % (clk_core 85.12) and 12.5 % (clk_gtx 140.59). The trial sweep before the last fixes missed clk_link_tx and clk_rx on seed 1 (`runs/pnr-10`) | `runs/release-4.0` |
| A link loss that cuts a posted packet | The rest of the cut packet is dropped, so a SCRATCH write and read after training are applied and answered, a register read taken before the loss is never answered after it, each send accepted before the loss ends aborted, and the sends that the training words do not name are done when posted again; the cut lands after 0 to 4 payload words of a descriptor | `link_loss_posted` in `make ci`, `runs/release-4.0` |
| A received PAUSE holds for pause_time × 512 bit times (IEEE 802.3, Annex 31B) | No send frame started from 1,024 ns after a PAUSE of 1 to 40 quanta until its end, and the first waiting frame started 95 to 104 ns after it, against a 500-ns bound | `pause_timing` in `make ci`, `runs/release-4.0` |
| Whole MAC and host link core a third above their clocks out of context | Whole MAC clk_gtx 197.28, rgmii_rxc 187.37 MHz with the pause-timer mend; host link core clk_link_rx 184.37, clk_link_tx 182.02 MHz, against 167 | `runs/ooc-09`, `runs/ooc-08`, `runs/ooc-06`, `runs/ooc-07` |
| Planted faults in the new logic | Rows 33 to 41 of `tests/mutants.csv`: the transmit-enable synchronizer and cut, the SRAM clock phase, and in the UDP logic the zero checksum sent as 0xFFFF, the pseudo-header sum, the TCP fields held off a UDP header, the exact UDP header length, the per-segment identification and the UDP header length; every row caught by its named check | `runs/release-4.0` |
| Review of the UDP and transmit-enable specification before its RTL | Rows 72 to 79 of the review table; rows 80 to 85 from the review of release 3.0 and of the SRAM clock change | `doc/design_review.rst` |
| Size | 43,663 TRELLIS_COMB, 26,505 TRELLIS_FF and 178 DP16KD on seed 2; header generator +4.1 % and segmenter −0.1 % in LUTs against release 3.0 | `runs/release-4.0`, `runs/ooc-08` |

### Release 3.0, jumbo frames

| Target | Figure | Run |
|---|---|---|
| Frames of up to 9,018 bytes, 9,022 tagged, sent and received on every port | Every frame of the 8 jumbo cases equal to the reference model's, on all four ports at once: a 65,536-byte send at MSS 8,960 (seven 9,018-byte frames and one of 2,874), IPv6 at MSS 8,940, alignments 0 to 7, sixteen-fragment sends, jumbo and 1,500-MTU flows on one port, encapsulated jumbo flows, a PHY stop and a retrain with jumbo frames both ways, a template rewrite under a jumbo send, a gtx reset of one port's MAC during a jumbo copy | `tb-jumbo`, 8 cases in `make ci`, `runs/release-3.0` |
| Template limit | Header length plus MSS at most 9,014 bytes, 9,018 with a VLAN tag, so IPv4 MSS 8,960 and IPv6 MSS 8,940 are legal; 9,015 and 9,019 are rejected with a status | `jumbo_limits`, `header_generator_tb` |
| Longer received frames dropped and counted | 9,018, 9,019 and 9,022 bytes with FCS delivered, 9,023 bytes and more dropped and counted in RX_OVERSIZE (port offset 0x40) | `jumbo_receive`, `tb_mac` |
| Delivery of a received jumbo frame | Packets of up to 255 payload words with a packet index and a more bit, defined in the interface document (Packets); the host reassembles them, and after training discards partial frames and packets with an index above 0 until the next index 0 | `jumbo_receive`, `jumbo_faults` |
| Line rate at MSS 8,960, judged at the pins | 100.0000 % on every port: 64 KB sends of sixteen fragments at odd alignment, sixteen 256-byte fragments a send (one 4,150-byte frame), jumbo and 1,500-MTU flows in turn, encapsulated jumbo flows | `runs/release-3.0` |
| Release 2.0's 1,500-MTU cases | The 19 long cases of release 1.1 and the 8 of the upgrade pass; 64-byte fragments at 86.94 to 86.95 % with sixteen a send | `runs/release-3.0` |
| 9,022-byte frames received back to back under jumbo sends | Every frame delivered, exactly 100.0000 % of line rate on every port, largest latency 66.16 µs against the 93.70 µs bound | `runs/release-3.0` |
| 64-byte sends under jumbo receive | 77.56 to 77.59 % with sixteen a send, 92.99 to 96.88 % with one, against 70 %; largest latency 73.31 µs against 93.70 µs | `runs/release-3.0` |
| PAUSE with jumbo frames both ways | No frame lost behind a partner that honors PAUSE in five hold cycles; behind one that ignores it 15 of 58 frames dropped and counted in RX_DROPPED | `runs/rate-05`, and passed again in `runs/release-3.0` |
| Receive buffer and PAUSE levels | 4,096 × 64-bit buffer a port, PAUSE requested below 2,432 free words, 103 words (824 bytes) to spare after a 9,022-byte send frame ahead of the PAUSE frame and a 9,022-byte frame behind it (Rates, sizes and margins, section Receive buffer and PAUSE) | derivation |
| Block RAMs | 178 of 208 DP16KD, every store sized in Rates, sizes and margins, section Block RAMs | `runs/release-3.0` |
| Received-frame delivery judged exactly | Every frame of the window delivered within the stated latency bound, and the delivered span equal to the wire arithmetic; a host 0.6 % slow in freeing credits fails it where the 99 % mark passed | `runs/rate-04` |
| Planted faults in the jumbo logic | Rows 25 to 28 and 30 to 32 of `tests/mutants.csv` (receive limit, receive lengths, frame keep decision, PAUSE levels, segment span, frame limit, VLAN detection) caught; row 29 is equivalent and listed | `runs/release-3.0` |
| Review of the jumbo specification before its RTL was merged | Rows 53 to 63 of the review table; rows 64 to 71 from the RTL, the long cases and the release runs | `doc/design_review.rst` |
| Pins, I/O settings, banks, clocks and registers of the shipping image | `make check-fixed` against ed22700 and 423804e, 1,200 checks passed, with RX_OVERSIZE in the earlier images' reserved range; 18 planted copies caught, among them a register moved in the document and one moved in the RTL (`runs/ooc-04`) | `runs/release-3.0` |
| Seed sweep | Every seed meets every clock with no hold violation and every routed crossing within its bound. Committed seed 2 with 9.2 % on its worst clock (clk_core 81.91 MHz); seeds 4, 1 and 3 with 4.2, 5.9 and 9.9 %. Fixed after the misses of 00685ba and 82e960f (`runs/pnr-07`, `runs/pnr-09`) | `runs/release-3.0` |
| Flash file with release 3.0 as the primary | 6,534,889 bytes, SHA-256 be702fb7…45f1: the shipping image at 0x000100 with boot address 0x400000, release 3.0 at 0x400100, each equal byte for byte to its regenerated image, 20 checks passed; update control programs release 3.0's first sixteen pages into the primary region, reads them back equal and is refused at the fallback region (23 passed) | `runs/release-3.0` |
| Coverage, netlist smoke test, four-state runs | 94.5 % of RTL lines; 51 passed; netlist and RTL each 19 passed, all 108 pins known | `runs/release-3.0` |
| Out-of-context timing, a third above the clock | Met by the segmenter, header generator, MAC transmitter, MAC receiver (177.09 to 205.76 MHz against 167 with the closing-cycle judgement, `runs/pnr-09`), receive check and queue manager; missed by the whole MAC on clk_gtx and by the host link core (known issues) | `runs/ooc-04`, `runs/ooc-05`, `runs/pnr-09` |
| Utilization | 43,452 TRELLIS_COMB, 25,827 TRELLIS_FF and 178 DP16KD on seed 2, against 41,119, 24,894 and 90 in release 2.0 | `runs/release-3.0` |

## Status

Each figure names the run under `runs/` that made it, and each run names its
commit.

### Met

- Every port reaches line rate by a check that fails at a 13-byte gap
  (release 1.0's transmitter reads 99.9310 % and fails it, `runs/checks.md`),
  in both releases.
- CI runs 26 top-level cases and the 12 cases of the field upgrade on all four
  ports at once against the reference model: IPv4 and IPv6, alignments 0 to 7,
  single- and sixteen-fragment sends, 65,536-byte sends, host stalls,
  out-of-order completions, a reset of each clock domain alone in mid-traffic,
  bit errors in status and credit words, a completion held over a retrain, a
  PHY clock stop, drifting clocks, a template rewrite under a 64 KB send, a full
  queue, the receive path and PAUSE, the flash and update control at the pins,
  the update control writing the primary region and refused at the fallback
  region, a loss of alignment in training on either side, 64-byte sends under
  line-rate receive, a held flow-cache entry dropped by a flush and a link loss,
  reserved control bits, a link loss that cuts a posted descriptor, the hold of
  a received PAUSE judged at the pins, and for the upgrade encapsulated IPv4 and IPv6 flows,
  plain and encapsulated flows on one port, a rewrite between them under 64 KB
  sends, MSS 50 and 51, inner VLAN tags, the written outer fields, a PHY stop, a
  lane fault, and sram, core, gtx and link_rx resets with encapsulated and plain
  sends open and received traffic. It also runs the 8 jumbo cases, the 6 UDP
  cases of release 4.0 and its 3 transmit-enable cases.
- Line rate on every port for any mix of send shapes across the ports after a
  1,500 µs warm-up from empty buffers, with at least four sends outstanding on
  each port: the longest start found is 946.4 µs, one port of 258-byte reads
  beside three of 314-byte reads, and `long_port_mix`, `long_port_mix_small_reads`,
  seven further mixes and twelve drawn ones held exactly line rate after it
  (`runs/rate-07`, test commits f01ba80 and fac3d9b on the RTL of 1aedac1).
- Every unit testbench and the reference-model tests pass, the header
  generator and segmenter testbenches follow the image's VERSION, and every
  check was seen to fail on a bad input (`runs/checks.md`).
- The planted-fault table has 38 rows. Row 8 left it because the field upgrade
  rewrote its line, row 16 because release 3.0 rewrote the segment sum's fold,
  and row 24 because release 4.0 rewrote the start of the TCP checksum sum.
  Rows 25 to 32 were drawn in the jumbo logic, rows 33 and 34 in transmit
  enable, row 35 in the SRAM clock phase and rows 36 to 41 in the UDP logic.
  `make mutants` catches the 34 runnable rows, and rows 1, 19, 22 and 29 are
  equivalent and listed (`runs/release-4.0`).
- The review table carries rows 31 to 38 from reading release 1.0, rows 39 to
  47 from the review of the field upgrade's specification before its RTL, and
  rows 48 to 51 from the long fault cases, the flash file and the upgrade's
  reset cases. Row 52 comes from the rebuild of release 2.0, rows 53 to 63 from
  the review of the jumbo specification, rows 64 to 68 from the release 3.0
  work, and rows 69 to 71 from its failed seed sweep and the review of the
  fixes tried for it. Rows 72 to 79 come from the review of the release 4.0
  specification before its RTL, rows 80 to 83 from the review of release 3.0,
  and rows 84 and 85 from the review of the SRAM clock change.
- The flow cache keeps the next send's entry with a registered victim choice;
  the header generator is timed out of context at 117.05 MHz against 100
  (`runs/ooc-03`), and 111.46 and 113.29 MHz with the upgrade (`runs/release-2.0`).
- Out of context, every timed unit is a third above its clock on the RTL of
  release 4.0, the whole MAC and the host link core included (`runs/ooc-08`,
  and `runs/ooc-09` for the units that the release commit's mends changed).
  Releases 2.0 and 3.0 missed on both (`runs/ooc-04`).
- Both Murphi models run to completion (`runs/models.md`).
- The field upgrade grows the header generator by 8.4 % and the segmenter by
  3.0 % in LUTs with no block RAM added (`runs/growth-01`), keeps the pins, I/O
  settings, banks, clocks, floorplan and registers of release 1.1 by
  `make check-fixed` in CI, and closes on every seed (`runs/release-2.0`).
- `make flash` builds the two-image flash file from the recorded shipping
  image and the upgrade, and reads it back byte for byte (`runs/release-2.0`).
- Release 3.0 meets the jumbo frame targets of its table above in its release
  run of d0b8edc and the runs named there, except the two out-of-context
  misses that release 4.0 fixed, and `make flash` builds its flash file
  beside the shipping image (`runs/release-3.0`).
- Release 4.0 meets the targets of its table above in its release run of
  1aedac1, every step passed: every seed 5 % above every clock (9.2 % and more),
  coverage, the netlist smoke test, both four-state runs, every rate, long and
  planted-fault case, the bitstream, the flash file beside the shipping image
  and the update case (`runs/release-4.0`). It is the primary image.

### Open

Release 4.0's figures come from its release commit 1aedac1, whose RTL main
holds. The SRAM card I/O figures are still assumed, a primary image that fails
to load is left until the next power-up, and the PAUSE margin rests on assumed
cable and partner figures. These and the other known issues are listed
below, each with its reason.

## Known issues

| Issue | Reason |
|---|---|
| A primary image that fails to load leaves the card unconfigured until the next power-up, which loads the shipping image | ecpmulti's dual-boot layout would need the primary at address 0 and a jump table in a region that update control can write, so the flash file uses plain multiboot with no jump table (specification, Update control). Not tried on a device |
| The flash file's check regenerates each image with the Trellis tools that ecpmulti uses | Only the walk of the frame CRC16s in `scripts/check_flash.py` is independent of Trellis. The flash file is not padded to 16 MB, so the flash above it keeps what it held |
| A rejected send's fragments are still read over the host link | The rejection is taken when the send's template is copied, after fetch has started; in `reserved_bits` 142,384 of the payload bytes read belong to rejected sends. The specification does not forbid it |
| The header generator's growth of 8.4 % leaves 1.6 % of its LUTs to the limit (`runs/growth-01`) | Two ways of writing the same logic differ by about 30 LUTs, so a later change to the unit must be measured again |
| No link_tx, rx or host-clock reset runs with encapsulated flows, and the frame that a core or gtx reset cuts is plain or encapsulated by chance. `vxlan_rewrite` accepts either whole outcome for a queued send, and the long upgrade cases run seed 2 outside `make full`, with the same traffic plans as seed 1 | Kept to the cases that the upgrade changes, because the receive path and the link and rx domains are unchanged. Received traffic runs in `vxlan_reset_core`, `vxlan_reset_gtx`, `vxlan_reset_link_rx`, `long_vxlan_64x16_receive` and `long_vxlan_64x1_receive` |
| After a start from empty buffers, a port of short reads beside ports of longer reads runs below line rate for up to 946.4 µs (`runs/rate-07`), so the warm-up for any mix is 1,500 µs, against the 200 and 300 µs of the rate and long cases' own sends | Fetch grants one read a turn, round-robin, whatever its length, so until the other ports' buffers are full each port takes the link in proportion to its completion length. A grant weighted by completion length would shorten it; not built. The 1,500 µs rests on a search of mixes, not a proof, and no mix ran under received traffic, at another MSS, with another host round trip or on the netlist |
| `make check-fixed` compares the rows of the address map and the update control tables word for word | A reworded row fails and must be checked by hand; register rows are compared by name, access, fields and reset values |
| Seed 4, the committed seed of releases 1.0 to 2.0, stays uncommitted; seed 2 is committed as in release 3.0 | Release 3.0's reason (4.2 % on clk_link_rx through the deskew search) is fixed, and the search now maps to four LUTs (`runs/ooc-07`). The committed seed was not changed again, so the release record compares with release 3.0 directly |
| The MAC receiver's data-word write enable and push flags still reach six LUT levels in the whole-device netlist, and the receive FIFO's write-side space compare reaches seven to nine | Yosys maps the shorter paths up to the design's deepest path, so the receiver alone maps to three levels and to six in the device after the changes of commit 92f7349 (seven to eight before). Registering the push condition a byte ahead could bring them to four. Not tried |
| The card-to-host FIFO's four block RAMs take four of the ten free EBR sites of the port 3 region | They are held there because placed freely they pulled the link transmitter's beat stage away from its CRC terms (Floorplan, section Other paths). The write side, in the core domain, crosses from the centre |
| The MAC testbench's short-gap phases do not send no-room or owed last words, RX_ER or frames with no idle cycle between them | The closing cycle also gates the owed-word count, so a fault there is seen only by the 12-byte-gap phases |
| A bad or oversize frame that finds the MAC receive FIFO full before its first word is lost uncounted, and a good one is counted in RX_DROPPED only up to 255 such frames in a row | The FIFO fills only while the receive check does not read it, which it does at 2.4 times the line rate (32 bits a core cycle at 75 MHz) except for a few cycles at the end of each frame and in a core reset. Frames of four bytes or fewer leave no word and are not counted |
| `pause_ignored` of `tb-long-faults` is seen by no check of `retrain_receive` on release 3.0, and is listed, run and not counted | The 32 KB receive buffer holds every frame of the 232 µs retrain, so only the later PAUSE release differs, which no check bounds. `pause_ignored_held`, with host credits withheld as well, is caught (`runs/rate-05`) |
| `jumbo_reset_gtx` resets one port's MAC by forcing its gtx reset input, and reads the MAC's `dropping` flag | The device resets the gtx domain of all four ports together, and no pin resets one alone. The forces work on the RTL only, so a netlist run of the case would time out |
| The jumbo long cases run seed 1 only, with four partners that start together, and none runs on the netlist | Kept to the cases that the release asks for. The card-to-host FIFO is not filled by a case of its own |
| CI takes about 20 minutes (1,164 s on a fresh clone of 58780c0, 1,248 s in release 4.0's release run) and longer when the machine is shared, 2,298 s when it last ran for a landing, at commit f3fd2b5 | The planted faults, four at a time, are the longest chain, and seven header generator rows each build that testbench again. Eight at a time was tried in a commit and withdrawn untimed, because a row's check then risks its 900-s time-out, which counts as a miss |
| SRAM card I/O figures are assumed, and the smallest SRAM margins are read setup 1.5 ns and write setup 1.7 ns (Timing budgets of the external interfaces, SRAM) | The ECP5 family data sheet's I/O timing tables for ODDRX1F and IDDRX1F at grade 7 were not available. The SRAM clock leaves on clk_sram_capture 4 ns after clk_sram, because a DQ pin's input, output and tristate registers share one clock, so the capture cannot move to clk_sram_capture. Read setup sits exactly on the 1.5 ns bar, and no tool times the skew between the two clock networks |
| The card testbench's SRAM model has no clk_sram and checks read data only | A round trip of up to 10.9 ns or a wrong SRAM clock phase passes there. The read and write windows of the budget are checked in the SRAM unit testbench, whose planted faults include both phases (`sram_controller_tb` faults) |
| `reserved_bits` and `vxlan_reserved` set bit 11 on TCP templates, which release 4.0 reads as UDP flows whose 54-byte header is not the UDP header length | The sends are still rejected, by the exact UDP header-length rule rather than as a reserved bit, and the model expects exactly that. Bits 12 to 15, 30 and 31 are still tested as reserved |
| The reference model refuses templates whose IPv4 IHL is below 5 or whose TCP header runs past the header length, and the RTL accepts them | Release 3.0's TCP rule is kept (an IPv6 TCP template of 54 to 73 bytes sends broken frames), and a tagged UDP header of 42 bytes with IHL 4 passes the exact UDP rule. No case uses such a template |
| The host model keeps a pending register read's callback over a training | The interface has the host drop every pending completion when training starts. `link_loss_posted` checks on its own that no read from before a loss is answered after it, and the other cases would take a stale completion as an answer |
| `link_loss_posted` cuts a descriptor after 0 to 4 of its six payload words, never after 5, and whether its read before the loss is still in the posted decoder or already answered depends on the seed | The loss reaches the posted decoder about one descriptor's time after it reaches the link, and the case sends its fault within 40 ns of the last descriptor |
| In the first part of `pause_timing` only PAUSE frames of 33 and 40 quanta find frames waiting at their end, and no case uses the 1,024-bit-time allowance for a frame already decided | A send posted at a PAUSE's end takes about 16.5 µs to reach the pins, so shorter pauses are judged only by the second part, whose frames wait in the MAC |
| The 985-word receive buffer above which the received-frame latency bound needs no credit wait rests on an assumed 3 µs host credit return (Rates, sizes and margins, section Received-frame latency) | The testbench has no option for a smaller receive buffer, so no case runs one |
| The PAUSE refresh timer still runs on the free-running slot count | A refresh can go out up to one slot (512 bit times) before half the quanta time, which only sends PAUSE sooner |
| UDP sends of 64-byte fragments are not a target and were not measured | The customer's 70 % requirement names TCP sends. The per-send bound for one 64-byte fragment behind a 42-byte UDP header is 111 core cycles (Rates, sizes and margins, section UDP sends) |
| The smallest line-rate UDP MSS is an upper bound | `long_udp_smallest_mss` steps down to MSS 40 and holds line rate at every step, so smaller values were not tried |
| `txen_stop` judges each status by its arrival at the host | A status sent in the last few microseconds before the bit is set reaches the host after the set and is not judged |
| `txen_stop` withholds the host's receive credits for every port, so all four ports send PAUSE while port 1 is stopped | The link's receive credits are shared by the ports |
| The flush that the specification offers while transmit is disabled relies on a PHY in reset stopping RXC | An assumption about the PHY; its data sheet was not checked, and no case keeps RXC running in a PHY reset |
| A 65,536-byte send at an MSS of 1 reports its segment count modulo 65,536 | The status field is 16 bits (Interface, Send status); no case sends one, because it takes about 44 ms on the wire |
| A rebuild of release 1.0 on another machine placed seed 4 differently (placement checksum 0xf79b52cb, clk_gtx 125.90 MHz, another bitstream) | Not reproduced here: netlist, placement, routing and bitstream repeat exactly with any placer thread count, core count, glibc FMA path and Yosys install path (`runs/pnr-05`). The other machine's tool builds were not compared. Each seed's summary now records the netlist and placement digests that such a comparison needs |
| The flow cache holds one entry at a time for the next send | If a template write drops send N's entry while N waits, N's own fill can evict N+1's entry, which costs N+1 a second fill. Rare, and not measured |
| The reused-flow long cases do not show the eviction of review row 29 | `long_flows_reused_256` reads line rate with and without the held entry, because sixteen queued sends hide the second fill. The header generator unit case is the check |
| `hold_drop` cannot see a hold that outlives its send only until the next send lookup ends | It fails only when a dropped send's entry is never replaced within twenty fills or a later send stalls for 40 µs |
| The line-rate judgement reads the transmit FIFO's `read_available` inside the card | It separates a gap that the transmitter chose from one that waited for a frame. The netlist keeps no such name, so rate windows are judged on the RTL only. A gap after an empty FIFO is counted but not judged |
| A port that the card has paused is judged by delivery in `phy_stop_receive`, and the time spent paused is not bounded | Its partner offers less while paused; `pause_hold` fails only if the release takes more than 400 µs (1,500 µs behind a partner that ignores PAUSE) |
| The PAUSE level leaves 72 bytes to spare in releases 1.1 and 2.0 and 824 bytes in release 3.0, on assumed figures (Rates, sizes and margins, section Receive buffer and PAUSE) | 100 m of cable, the PHY's latency and a partner reaction of two pause quanta are assumed. In releases 1.1 and 2.0 a template whose header length plus MSS exceeds 1,590 bytes delays PAUSE past the spare. The simulated partner reacts within 16 byte times, so the derived worst case is not simulated |
| The long fault cases hold host posts before each fault, and only `retrain_corrupt` runs a second seed | The host model loses a post that a link loss cuts on the wire. Seed 2 gives the times of seed 1, because the delay sweep has a fixed length |
| A template write holds every later posted packet for about 1.89 µs | The posted decoder waits for each burst's SRAM acknowledgement. Line rate holds with one new flow every 64 sends on each port (`long_template_writes`); higher template-write rates were not measured |
| Icarus 13 cannot parse the RTL itself | Named struct patterns, `'{default}` on unpacked arrays, member selects of struct-array elements and enum conditionals. The four-state runs use the synthesized netlist or the Yosys-elaborated RTL |
| The four-state runs leave MDC, MDIO, the flash pins and PROGRAMN idle, cover neither the receive path nor single-domain resets, and watch only the pins | One send on each port keeps the runs short. Internal unknowns that never reach a pin, such as a fetch ring's free count for a cycle after a grant, are not reported |
| The flash case runs on the RTL only, with the link idle, and CI programs two of the sixteen pages of its sector | The netlist keeps no name for the USRMCLK model's ball. A whole sector takes 12.66 ms of simulated time and runs in `make full` (`tb-flash-sector`) |
| Reloading the primary image after PROGRAMN, and the fallback to the shipping image, are not simulated | Device configuration is not modelled; only the pulse at the pin is checked |
| The SPI flash timing figures are assumed | Not checked against the W25Q128JV data sheet; the flash model's busy times are model figures |
| `reboot_n` is a push-pull 2.5 V output wired to PROGRAMN, which is pulled up to 3.3 V | About 80 µA flows back into the pin while it is high; the board guide asks for a buffer or a diode |
| The 617 µs bound for a loss of alignment during training is derived | `training_loss` runs with short timers (link up 60 µs after a lane slip) |
| The host model also restarts on the inverse pattern after training words | It is more permissive than the written rule |
| The DP16KD model of the card-to-host FIFO assumes that the 36-bit mode registers the whole read word on CLKB | nextpnr's timing model makes the same assumption; no vendor model was checked |
| The crossing check matches flattened netlist names, checks reset chains by shape only, and does not trace DELAYF controls | A renamed register shows as a stale pattern, which fails the check |
| Host link, queue manager and receive check exceed their LUT estimates | Estimates are not targets; the design is neither padded nor cut |
| The netlist smoke test and the two four-state runs are outside CI | They take about 15, 30 and 7 minutes and run in `make full` |
