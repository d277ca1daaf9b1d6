Design review
=============

The table keeps every fault found in the architecture by working concrete cases
through it, with the fix and the test or run that covers it. Rows 1 to 9 were
found before design work began, rows 10 to 14 in a second review of the same
plan, and row 15 in a review of a proposed change to the floorplan. Rows 16 to
28 come from reading the design and its runs before the first release, and rows
29 and 30 from the review of the change of the early template lookup (row 24).
Rows 31 to 38 come from reading release 1.0 and a rebuild of it on another
machine, and rows 39 to 47 from the review of the field upgrade, which worked
cases through its specification before its RTL was written. Rows 48 and 49 were
found by the long fault cases of release 1.1, and row 50 by building the
two-image flash file. Row 52 comes from reading the rebuild of release 2.0,
rows 53 to 63 from the review of the jumbo-frame specification of release 3.0
before its RTL was merged, and row 64 from reading the RTL against the
specification while writing it. Rows 65 and 66 were found by the unit
testbenches of release 3.0, row 67 while wiring receive enable, and row 68 in
the long jumbo cases. Row 69 comes from the seed sweep of release 3.0's first
full release run, row 70 from the review of a floorplan change proposed to fix
it, and row 71 from that review's reading of the RTL fix. Rows 72 to 79 come
from the review of the release 4.0 specification (UDP flows and transmit
enable) before its RTL was written. Rows 80 to 83 come from the review of
release 3.0, and rows 84 and 85 from the review of the SRAM clock change made
for row 82. Every fault is fixed in the design and no requirement
was eased, and a row whose fix falls short says so. A test
named here is a unit testbench (with its phase) or a case of the top-level
testbench, and a row whose test does not exist yet says so.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A 512-byte read at host address 0x1007 returns 65 payload words and a
       1,514-byte received frame needs 190, but a packet carried at most 64, so
       such a read or frame took the link down.
     - High
     - Packets carry up to 255 payload words, and a read reserves every ring word
       its completion spans.
     - ``fetch_tb``, 512-byte reads at alignments 0 to 7. Top-level short case,
       every 512-byte read alignment. ``tb_host_link``, a 255-word posted write and
       a 512-byte completion at address 7 mod 8. Top-level ``receive`` case, received
       frames of 1,514 and 1,518 bytes.
   * - 2
     - Read requests of three words each, with line-rate receive on every port and
       sixteen 64-byte fragments a send at 70 %, needed 5.09 Gb/s card to host
       against 4.8 Gb/s on the core side, and transmit fell to half rate.
     - High
     - A read request and a status are one word each, up to eight share a packet,
       the core side is 128 bits wide, and requests and statuses go first.
     - ``queue_manager_tb``, priority and integrity. Top-level
       ``long_64x16_receive`` and ``long_64x1_receive`` cases (``runs/rate-02``):
       sends at 86.95 % and 99.30 % of line rate while every port receives
       1,514 and 1,518-byte frames at 100.00 % delivered, none dropped, no PAUSE
       and no CRC error. ``receive_load``, its short form in CI.
   * - 3
     - One 256-byte fragment a send with a 256-byte template fill on every miss
       needed 96 % of the SRAM, and single 64-byte sends at 70 % needed 158 %.
     - High
     - Fills read only the control word and the header words, the lookup starts
       for the next send that the segmenter takes (the queue head only when
       fetch holds none), and every port stage finishes a send within 120 core
       cycles.
     - ``fetch_tb``, cycle budget with single 64-byte sends. ``segmenter_tb``,
       budget scenarios. Top-level ``long_flows_256``, ``long_flows_64`` and
       ``long_flows_64_large`` cases over all 4,096 flows, every lookup a miss
       (``runs/rate-02``): 99.70 %, 99.30 % and 99.52 % of line rate. With the
       lookup at the queue head the 118-byte case read 62.37 %.
   * - 4
     - The core filled the link transmitter at 4.8 Gb/s while the link drained
       5.0 Gb/s, so a 66-word packet started early ran dry, the host saw a bad
       CRC, and every port's sends were aborted.
     - Medium
     - The transmitter starts a packet only when all of it is in its FIFO, and the
       core side is 128 bits wide.
     - Top-level short case, where the host fails the run on any CRC error.
       Top-level ``long_receive``, ``long_64x16_receive`` and
       ``long_64x1_receive`` cases with the packet word check bound into the link
       transmitter and the host counting CRC errors (``runs/rate-02``): 100.00 %
       delivered on every port, no missing word, no CRC error.
   * - 5
     - A completion held past the 100 µs timeout arrived after training, was
       written into a reused tag's reservation, and a frame with good checksums
       and wrong bytes left with a done status.
     - High
     - Every tag carries an epoch toggled at each training, the host drops pending
       completions at training, the card drops stale completions before the ring,
       and a core reset also retrains the link.
     - Message model. ``fetch_tb``, read timeout and link down. Top-level
       ``late_completion`` case, a completion held over a read-timeout retrain.
   * - 6
     - A link loss cleared the posted FIFO after 10 of a descriptor's 22 words, and
       the next packet completed the descriptor and rang its doorbell. An sram
       reset lost a retired template write and left a fill waiting forever.
     - High
     - Crossing FIFOs commit whole packets and a reset of either side clears both
       sides. A template write retires on the SRAM acknowledgement, and an sram
       reset empties the caches and reissues fills.
     - ``sram_controller_tb``, sram reset and core reset in mid-traffic, access in
       the first cycle after a reset. ``queue_manager_tb``, link drop mid-frame.
       Top-level ``reset_core``, ``reset_sram``, ``reset_gtx``, ``reset_rx``,
       ``reset_link_rx``, ``reset_link_tx`` and ``reset_link_clock`` cases.
   * - 7
     - A rewrite of flow 9's template from 54 to 58 header bytes during segment 2 of
       a 4,096-byte send overwrote four payload bytes at slot close.
     - Medium
     - A send copies header, header length and MSS into its context when it
       starts, and the order of a write against a queued send is free.
     - ``header_generator_tb``, after rewrite. Top-level ``template_rewrite``
       case, a rewrite from 54 to 58 bytes under a 64 KB send.
   * - 8
     - Five 258-byte fragments at address 7 mod 8 in one segment load the link at
       4.47 Gb/s, above the 4.30 Gb/s of the plan's worst case.
     - Low
     - The budget carries this case, and it still fits.
     - Top-level ``long_258`` case, every fragment at address 7 mod 8
       (``runs/rate-02``): 99.93 % of line rate on every port.
   * - 9
     - The plan put the host receive clock on PCLKT6_0 (H2, H1), a C/D pair, while
       every receive pair must be an A/B pair.
     - Low
     - The clock is on PCLKT6_1 (H3, J3), and port 1's RXC takes PCLKT6_0.
     - Pin-plan check against the Trellis database, and its own test.
   * - 10
     - A link failure lost a send status on the wire, and nothing sent it again,
       so the host waited forever for that send.
     - High
     - The card keeps the last 16 statuses of each port and, after training, sends
       again those after the host's last received id.
     - ``queue_manager_tb``, statuses and resend. Message model. Top-level
       ``status_error`` case, a bit error in a status packet.
   * - 11
     - Credit updates had no error check, so one flipped bit could let a sender
       overrun the peer's buffer or stop it for good.
     - High
     - Every idle word has a CRC-8, the trailer's credit field is inside the packet
       CRC-32, an update applies only after its check, and counts are
       cumulative.
     - ``tb_host_link``, CRC-8 fault and CRC-32 fault, credit checks. Top-level
       ``credit_error`` case, a bit error in a credit-carrying idle word.
   * - 12
     - An sram reset during a template write lost the burst, its acknowledgement
       never came, and the register bus hung.
     - High
     - The update is held in the core domain until acknowledged and written again
       after an sram reset.
     - ``queue_manager_tb``, sram reset. ``header_generator_tb``, after sram reset.
       Message model. Top-level ``reset_sram`` case, an sram reset at word 10 of a
       template burst with fills in flight.
   * - 13
     - A send queued before a template write could take some words of the old
       template and some of the new.
     - High
     - An update is one posted packet written as one SRAM burst that no fill can
       enter, and the flow is dropped from every cache after the burst is queued
       and before the update retires.
     - ``queue_manager_tb``, template update. ``header_generator_tb``, after
       rewrite. Message model.
   * - 14
     - A send of one 64 KB buffer needs a fragment length of 65,536, which a
       16-bit field cannot hold.
     - Medium
     - A fragment length of 0 means 65,536, and fetch carries lengths in 17 bits.
     - ``fetch_tb``, one 65,536-byte fragment at an odd address. Top-level short
       case, 65,536-byte sends, and ``template_rewrite`` case, one 65,536-byte
       fragment at an odd address.
   * - 15
     - A later proposal to drop the floorplan regions rested on placement
       estimates compared with routed figures, and no second seed had closed
       without regions.
     - Medium
     - The proposal was withdrawn. Each port's block RAMs stay in its quadrant,
       and the seed sweep decides closure on the committed netlist.
     - Full place and route 1 in ``runs/``, region comparison, and the seed sweep
       of the release (``runs/release-1.0``).

   * - 16
     - Seed 4 of commit 4e2fd75 met clk_link_tx at 125.16 MHz, a margin of
       0.1 %, because the card-to-host FIFO's block RAM drove a fabric register
       straight from its read output (5.05 ns clock to output).
     - Medium
     - The FIFO instantiates DP16KD with its output register (0.84 ns). Two
       fabric registers and a fetch credit take the extra read cycle, and the
       transmitter asserts that a beat is in place at every packet slot.
     - ``tb_host_link`` and the top-level cases with the assertion. Out of
       context in ``runs/ooc-02``. Release sweep in ``runs/release-1.0``.
   * - 17
     - On seeds 1 and 3 of commit 4e2fd75 clk_gtx reached 118.7 and 120.7 MHz.
       The MAC transmitter's next byte passed the byte multiplexer, the CRC of
       the last data byte and the FCS byte select, nine LUT levels. After that
       was fixed the limit moved to the transmit FIFO's read enable, decoded from
       the transmit state and routed to a block RAM 30 rows away.
     - Medium
     - The byte stream is pipelined one stage, so the CRC over the last data
       byte is registered before the first FCS byte, and the output byte is a
       choice of two registers. The read enable is a register that drives the
       block RAM directly. The wire frame, the 13-byte gap and the rate are
       unchanged.
     - ``tb_mac`` with an exact gap check, the top-level cases and the 256-byte
       rate case (99.93 %). ``runs/ooc-02``, ``runs/pnr-04`` and
       ``runs/release-1.0``.
   * - 18
     - On seeds 1 and 3 of commit 4e2fd75 clk_link_rx reached 121.4 and
       123.9 MHz through 3.68 ns of routing from the link_rx reset synchronizer
       into the lane alignment's enables and run lengths.
     - Medium
     - The receiver and the lane alignment each keep a local reset copy, set
       with the reset and released one cycle later. The CRC checks moved one
       stage ahead of the framing.
     - ``reset_link_rx`` and ``reset_link_clock`` cases, ``tb_host_link``.
       ``runs/ooc-02``, ``runs/pnr-04`` and ``runs/release-1.0``.
   * - 19
     - Seed 2 of commit 4e2fd75 and seed 1 of commit cf8b2be were stopped after
       35 minutes with over 100,000 arcs unrouted, at 48 % logic use, so a
       production image seemed to depend on the seed that happened to route.
     - Medium
     - The router's heat map shows no single overused resource. Congestion is
       spread over the link transmitter, the link receiver and the queue
       manager's register file, at most 2.2 % of it in any 6 × 6-tile window,
       and router1 converges on every seed when it is not stopped (seed 2 of the
       same netlist in 1,664 s). Sharing the transmitter's CRC term matrices
       eased the worst tiles but cost clk_link_tx and was withdrawn. The sweep
       runs with no time limit and records each seed's routing time.
     - ``runs/pnr-04``, heat map, router comparison and routing times, and
       ``runs/release-1.0``, where every seed finished routing in 718 to
       1,294 s.
   * - 20
     - SRAM address, controls and write data left from fabric flops and read
       data was captured in a fabric flop, while the budget assumed that the
       outputs lag the forwarded clock by at most 1.5 ns. A route of a few
       nanoseconds takes the write setup at the SRAM below zero.
     - High
     - Every SRAM output leaves through an ODDRX1F, the cell of the forwarded
       clock, each DQ pin has its output-enable register in the I/O cell, and
       read data is captured by IDDRX1F on the falling clk_sram edge. The
       budget was redone from the cell figures, which stay marked as assumed.
     - ``sram_controller_tb`` with the faults ``round_trip_long`` and
       ``latency``, the top-level cases, and the pack check that all 64 SRAM
       pins have an I/O register. ``runs/pnr-03``.
   * - 21
     - The planted-fault table had five faults, in the clock monitor, the reset
       logic and one pin, so a wrong byte in a frame or a wrong check on the
       link could pass CI unseen.
     - Medium
     - Draws are aimed at the units that make frames and carry the link, with
       the line and the operator still drawn at random. Rows 19 and 22 are
       equivalent and stay listed, and row 21 needed a new queue manager test.
     - ``make mutants`` in CI, rows 6 to 23. ``queue_manager_tb``, resend when
       the host names no status or one no longer kept.
   * - 22
     - The four-state run used a mechanically rewritten copy of the RTL and
       covered idle only.
     - Medium
     - The four-state run simulates the unchanged design, synthesized with short
       timers, in Icarus with the installed ECP5 fabric models and the project's
       primitive models, with the C++ host and reference models loaded through
       VPI. It runs from power-up through link training and one send on each
       port, and watches every output pin from the release of the last domain
       reset, SRAM DQ and MDIO against their output enables.
     - ``make four-state``, 19 checks and 19 pin groups (``runs/verif-03``),
       seen to fail on a planted flip-flop without reset and on reset nets that
       were never released. The elaborated RTL without synthesis still fails,
       as listed in the README.
   * - 23
     - Flash access and update control had no top-level case, and rtl/sys line
       coverage was 61 %, while the field upgrade relies on identify, erase,
       program, the refusal below the update region and the PROGRAMN pulse.
     - Medium
     - A W25Q128JV model on the flash pins, clocked through the USRMCLK model.
       The specification names the part, how a refused command is reported,
       what FLASH_DATA returns while a byte shifts, and that register accesses
       complete while the flash erases.
     - Top-level ``flash`` case, and ``tb-flash-sector`` in ``make full``.
       ``runs/verif-02``.
   * - 24
     - Review rows 2, 3, 4 and 8 had no long run, so the worst cases of the
       budgets were never shown at the pins.
     - Medium
     - Long top-level cases with production timers, every frame checked against
       the reference model. The 4,096-flow case with 118-byte headers reached
       only 62.37 % against 70 %, because the early template lookup followed
       the queue head, up to sixteen sends ahead, and its template was evicted
       before use. The lookup now follows the next send that the segmenter
       takes.
     - ``make -f tb/tb.mk tb-long`` and ``tb-long-faults`` in ``make full``,
       ``runs/rate-02``, and rows 2, 3, 4 and 8 above.
   * - 25
     - The 1 ms retrain and the clean aborts had no measured figure.
     - Medium
     - Both times are measured at the pins with production timers.
     - Top-level ``retrain_corrupt``, ``retrain_slip`` and ``phy_stop_rate`` cases
       (``runs/rate-02``): link up 232.4 µs and new sends on the wire 280.8 µs
       after a host lane is inverted or slipped, against 1 ms. The first aborted
       status comes 11.3 to 14.4 µs and the last 32.7 to 33.1 µs after a PHY
       clock stops, while the other ports stay at 99.93 %.
   * - 26
     - A side that lost alignment after sending the inverse pattern and before
       any training word sent the normal pattern again, while its peer, having
       seen the inverse, sent training words and waited. The card also noticed
       a loss of alignment in training only at its 524 µs limit.
     - High
     - A side that has seen the peer's inverse pattern or training words
       restarts when the normal pattern returns, and the card restarts after
       four blocks that are neither a pattern nor five good training words. A
       single loss in training leaves the link up within 617 µs.
     - Message model, ``messages_training`` and ``fault_no_restart_on_pattern``.
       Top-level ``training_loss`` case.
   * - 27
     - The CI entry ran the driver script while the README named ``make ci`` as
       the test command.
     - Low
     - ``.ci/run`` installs the packages, checks the tools and calls
       ``make ci``, which runs the steps side by side.
     - CI.
   * - 28
     - Crossings were listed by hand and bounded only in the routed delays. The
       receiver's aligned flag, decoded from a one-hot state whose TRAIN to UP
       change flips two bits, and the transmitter's decoded up flag fed
       synchronizers directly, so a glitch could be taken as a change of state.
     - Medium
     - ``make crossings`` traces every register of the synthesized netlist to
       its clock source and its inputs to their source registers, and accepts a
       crossing only where the crossing table names the receiving register.
       Both training levels are registered in their own domain before they
       cross.
     - ``tests/unit/xcheck``, and ``runs/xcheck-01`` with the first flop of a
       synchronizer removed from a copy of the design. Run in CI by
       ``make pack``.
   * - 29
     - With flows reused, send N's template cached in the entry next to be
       replaced was evicted by the early fill for send N+1 as soon as the
       segmenter took send N, before N's own lookup, so N waited for two fills
       in series (17 % of sends with eight flows in rotation between new flows,
       50 % for a host that picks the flow of the next entry to be replaced).
     - Medium
     - None in release 1.0. A fix that holds the entry found or filled for the
       next send, and makes a fill skip it, raised the reused-flow case from
       95.07 % to 99.52 % of line rate, but its choice of the entry to replace
       was seventeen LUT levels and clk_core fell to 66.28 MHz, so it was
       withdrawn. Fixed in release 1.1 (row 32).
     - ``header_generator_tb``, early fill of the send after keeps the next
       send's entry. Long case ``long_flows_reused_large`` (``runs/rate-03``),
       and row 32.
   * - 30
     - The fill budget was taken against the SRAM's 100 M words a second, while
       the SRAM controller's arbiter takes one word a core cycle (75 M), and it
       stopped at 118-byte headers while templates reach 188 bytes.
     - Low
     - The budget is taken against 75 M words a second and carries the
       188-byte limit (81 %) and the upgrade's 238-byte header (87 %).
     - Rates, sizes and margins, section SRAM template fills. The 118-byte
       4,096-flow case at 99.52 % keeps the arbiter 99.8 % busy
       (``runs/rate-02``).
   * - 31
     - The MAC transmitter spent a cycle in IDLE after its twelve gap bytes, so
       back-to-back frames were 13 byte times apart. Every line-rate case read
       99.93 % (99.70 % with one 256-byte fragment a send) and passed a 99 %
       mark that could not tell a 12-byte gap from a 13-byte one.
     - High
     - The next frame's first word is read during the FCS and gap of the frame
       before, and PAUSE or the queued frame starts at the last gap byte. Each
       later word is read a byte time earlier, which leaves one cycle of read
       margin. The testbench judges line rate at the RGMII pins: every gap that
       follows a frame at whose end the transmit FIFO held a whole frame must be
       exactly 12 byte times, and the byte times from the first frame start of
       a window to the last must equal the wire bytes of the frames between.
     - ``mac_tb`` (exact gap, also around PAUSE, and the spare read cycle), the
       ``rate`` case, every long rate case and the retrain and PHY-stop windows,
       self-test ``phy_gap_long``. Release 1.0's transmitter fails them
       (99.9310 %, every gap 13, ``runs/checks.md``).
   * - 32
     - Row 29 again: with flows reused, a send's cached template could be
       evicted by the early fill for the send after it.
     - Medium
     - The entry that the early lookup finds or fills is held until the next
       send lookup ends, and the entry being copied is protected too. The entry
       a fill replaces is a register computed a cycle ahead from the fill-order,
       hold and copy registers, and a fill waits a cycle after any of them is
       written, so the choice is never stale and the tag clock enables stay at
       six LUT levels. A port flush, a link loss or a core reset releases the
       hold.
     - ``header_generator_tb``: early fill of the send after, hold released by a
       flush and by a link loss, a victim check on every fill, and
       ``make -C tests/unit/hdr hold_mutants``. Cases ``hold_drop`` (CI),
       ``long_flows_reused_256`` and ``long_flows_reused_large`` (99.52 % to
       100 %). The 256-byte long case reads line rate with and without the
       fix, because sixteen queued sends hide the second fill.
   * - 33
     - Seed 3 of the release 1.0 sweep missed clk_link_tx at 114.76 MHz: from
       the transmitter's cycle counter through the training slot decode and the
       CRC-8 of the training content, eight LUT levels with 6.59 ns of routing.
     - Medium
     - The training content is registered a cycle before its CRC-8, from a slot
       decode one cycle ahead, so the CRC-8 is computed from registers alone
       (three LUT levels). The training words keep their layout.
     - ``host_link_tb`` training status and credit limits, the ``short`` and
       ``training_loss`` cases, and the release sweep.
   * - 34
     - In a four-state run of the elaborated RTL, ``sram_a`` was unknown after
       reset because the SRAM request queue's output register had no reset,
       and the link receiver's epoch was unknown because ``link_sync_reset`` and
       the receiver's local reset copy had no power-up value. With those fixed,
       ``rgmii_tx_ctl`` went unknown through the MAC receiver's PAUSE toggle,
       which sampled an unknown state before the first reset edge.
     - Medium
     - The request queue's output clears with its reset. The link reset
       synchronizers and the link's local reset copies start asserted from
       configuration, and the MAC receiver starts idle.
     - ``make four-state-rtl`` in ``make full`` (19 checks, all 108 pins known),
       beside the netlist run.
   * - 35
     - The long fault cases ran with no received frames, faulted only
       host-to-card lanes and used one testbench seed, so a received frame lost
       or miscounted over a link loss or a PHY stop, or a fault seen first by the
       host, went untested.
     - Medium
     - Long cases with maximum frames received on every port during a retrain
       and during a PHY stop, a retrain from a card-to-host lane fault seen at
       the host, and seed 2 of the retrain case. Every frame offered is
       delivered and correct, lost with the link and counted in RX_FRAMES
       above the frames delivered, or dropped and counted in RX_DROPPED.
     - ``retrain_receive``, ``retrain_host_lane``, ``phy_stop_receive`` and
       ``retrain_corrupt`` with seed 2 (``runs/fault-01``).
   * - 36
     - A template write holds every later posted packet for 1.89 µs, because the
       posted decoder waits for each burst's SRAM acknowledgement, and an
       appliance opens flows while it streams.
     - Medium
     - None needed at the rate that the specification states: line rate holds
       with one new flow every 64 sends on each port (23,000 template writes a
       second). Higher rates were not measured.
     - Long case ``long_template_writes``, every port at line rate.
   * - 37
     - A rebuild of release 1.0 on another machine placed the committed seed 4
       differently (placement checksum 0xf79b52cb against 0xc5c41723), routed
       clk_gtx to 125.90 MHz, below the 5 % margin, and gave another bitstream
       (1,117,459 against 1,111,085 bytes).
     - Medium
     - No cause was found in the flow. On the build machine the netlist,
       placement, routing and bitstream repeat exactly with 1, 4, 8 and 15
       placer threads, 1, 4 and 15 cores, glibc's FMA paths off and Yosys under
       another path. The placer now runs on one thread, each seed's summary
       records the netlist and placement digests and nextpnr's checksums, so a
       rebuild shows the stage at which it diverges. In releases 1.1 and 2.0
       every one of the four seeds meets every clock, so the release figures do
       not rest on one placement.
     - ``runs/pnr-05``: eight placement runs of seed 4, and a routed run that
       reproduces bitstream f546a9ab…4c196cc3. Release 1.1's seed 4 routed twice
       in two folders to the same digests and bitstream
       (``runs/release-1.1``). The other machine's tools were not checked.
   * - 38
     - On a rebuild of seed 4, clk_gtx ran from a MAC transmitter register
       through the read-request decode into the clock enable of ``pause_due``,
       seven LUT levels with 6.03 ns of routing, with a 2.16 ns hop across
       port 3.
     - Medium
     - The read enable, the frame start and ``pause_due`` are built from flags
       registered a cycle ahead (FIFO data available, a fetch slot, a start
       window, the pause quanta and refresh comparisons). The read enable went
       from five LUT levels to two and ``pause_due`` from four to one.
     - Out of context, mac_transmit 199.56 and 207.43 MHz on seeds 1 and 2
       against 185.80 and 200.12 before (``runs/ooc-03``), and the release
       sweep.
   * - 39
     - The field upgrade copied the outer IPv4 identification from the
       template, so every segment of a flow carried the same outer ID, which is
       allowed only for atomic datagrams.
     - Medium
     - The outer ID is the descriptor's identification plus the segment index,
       modulo 65,536, for inner IPv4 and inner IPv6 flows alike, and the
       datagram is made atomic (row 43).
     - Model case ``vxlan_two_segments`` (IDs 0xFFFF then 0x0000), the model's
       random encapsulated sends, ``header_generator_tb`` case ``vxlan``, and
       the pin check of every encapsulated frame in ``tb-vxlan`` and
       ``tb-long-vxlan`` (``vxlan_short`` across the wrap, ``vxlan_outer_fields``
       with the template's ID dirty).
   * - 40
     - An encapsulated template whose MSS is 50 or less gives an inner MSS of
       zero or below.
     - Medium
     - The send is rejected when it starts, with zero segments and nothing on
       the wire. The template write itself is accepted.
     - Model case ``vxlan_rejected``, the model's image rules, case
       ``vxlan_mss50`` at the pins.
   * - 41
     - A board that falls back to the shipping image sent a flow with bit 10 set
       as plain frames to the overlay addresses, with done statuses.
     - High
     - Both images reject a send whose template sets a reserved control bit
       (the shipping image bits 10, 15:11 and 31:30, the upgrade bits 15:11 and
       31:30), so a fallen-back board fails closed. The host guide moves such
       flows to software encapsulation after a fallback.
     - ``header_generator_tb``, shipping image rejects reserved control bits 10,
       12 and 30. Case ``reserved_bits`` in CI, which fails with the shipping
       header generator's bit 10 rejection removed, and ``vxlan_reserved``.
       Model cases ``vxlan_reserved_bits`` and ``vxlan_rejected``.
   * - 42
     - An inner VLAN tag under encapsulation: a 58-byte header at an MSS of
       1,460 gives an outer IPv4 packet of 36 + 58 + 1,410 = 1,504 bytes, and
       the VXLAN framework document (section 6.1) says that an encapsulating
       endpoint should leave the inner tag out.
     - Medium
     - Bit 10 with bit 9 is an illegal template in the upgrade. For an
       encapsulated template the host keeps header length plus MSS at most
       1,514.
     - Model case ``vxlan_rejected``, ``header_generator_tb`` case ``vxlan``,
       case ``vxlan_inner_vlan`` at the pins.
   * - 43
     - With DF clear the outer datagrams are not atomic, and the per-segment ID
       still repeats across flows and sends to one endpoint, which the IPv4 ID
       update (section 4.2) forbids.
     - Medium
     - The card writes outer bytes 20 and 21 as 0x40 0x00 (DF set, offset 0),
       so every outer datagram is atomic and its ID is free.
     - Model cases (template bytes 0x3FFF, written 0x4000), the model's random
       encapsulated sends, ``header_generator_tb`` case ``vxlan``, case
       ``vxlan_outer_fields`` (template bytes 0x0000, 0x2000 and 0xFFFF) and the
       pin check of outer bytes 20 and 21 on every encapsulated frame.
   * - 44
     - "An encapsulated frame is exactly as long as the plain frame" holds only
       for full segments. A 65,536-byte send at an MSS of 1,460 is 45 plain
       frames and 47 encapsulated ones, 3.6 % more wire bytes.
     - Low
     - The documents say every full segment, and the rates chapter gives the
       per-send figures.
     - Rates, sizes and margins, section Encapsulated sends. Case
       ``vxlan_short`` (47 frames and 70,424 bytes against 45 plain frames of
       67,966) and ``long_vxlan_256``.
   * - 45
     - The worst fill load was taken at a 188-byte header, while 185 bytes is
       the longest legal one with the most sends a second: 82.1 % plain and
       88.1 % encapsulated, not 81 % and 87 %.
     - Low
     - The fill table carries the 185-byte row and the ceilings of encapsulated
       64-byte sends at full line rate.
     - Rates, sizes and margins, section SRAM template fills.
   * - 46
     - The growth limit said "below 56,300 LUTs" where the sum is exactly
       56,300, and said nothing of block RAMs.
     - Low
     - At most 56,300 LUTs (67.3 %). The tenth applies to block RAMs too, so
       neither unit may add one, and the 64-word cache entry already holds the
       outer words.
     - Specification, section Field upgrade, and the upgrade's growth run.
   * - 47
     - The order of a bit 10 change and a queued send is free, so the host could
       not know whether a queued send goes out plain or encapsulated.
     - Low
     - Each send is plain or encapsulated whole. The host waits for the status
       of every earlier send on the flow before it changes bit 10, and writes
       words 48 to 60 with the control word or before it.
     - Ordering and collisions table of the interface document, case
       ``vxlan_rewrite``.
   * - 48
     - With host receive credits withheld while every port receives maximum
       frames and sends at line rate, the PAUSE level was taken only when a
       whole frame was stored and was first seen with 262 words of 1,024 free,
       while up to 630 words can still arrive when the PAUSE frame waits behind
       a 1,518-byte send. Ports behind partners that honor PAUSE dropped 4, 3, 2
       and 4 frames. The specification's own level was a frame short as well.
     - High
     - The level is taken on every word written. PAUSE is requested below 640
       free words and released at 768, derived in Rates, sizes and margins,
       section Receive buffer and PAUSE.
     - ``tb_receive_check`` (buffer-full phase and the PAUSE level follower),
       long cases ``pause_hold`` (no frame dropped) and ``pause_hold_ignored``,
       and the planted long fault ``pause_hold_ignored``.
   * - 49
     - A received frame on its way to the host at a link loss was counted in
       RX_FRAMES but lost, while the interface document called RX_FRAMES the
       frames delivered, and the specification said nothing of received frames
       over a link loss.
     - Low
     - RX_FRAMES counts frames stored for the host, and the specification gives
       the rule for received frames over a link loss.
     - ``retrain_receive`` and ``retrain_host_lane``: RX_FRAMES less the frames
       delivered equals the frames lost with the link.
   * - 50
     - The flash map put the primary image at 0x400000 and expected the device
       to load it at configuration and fall back to the shipping image.
       ecpmulti puts its first image at address 0, which the device loads at
       power-up, and writes no jump table without a golden image, whose layout
       needs the primary at 0, a region that update control must never write.
     - High
     - The flash map follows ecpmulti: the shipping image at 0x000100 with a
       boot address of 0x400000, the primary at 0x400100 with a boot address of
       0. The reboot key loads the primary, and a primary that fails to load is
       left until the next power-up, which loads the shipping image.
     - ``make flash`` and its read-back check (``scripts/check_flash.py``), case
       ``flash_update`` in CI and ``tb-flash-update`` in ``make full``.
   * - 51
     - A send descriptor that has reached the card but is still in the posted
       FIFO when the link goes down is cleared with the FIFO, so the send is
       never accepted and gets no status. Link loss did not say so, and the
       link-domain reset cases met it only by their timing.
     - Low
     - Link loss states that such a send is lost and that you post again each
       send after the one named as the last of its port after training. The
       reset cases hold posts until the card has freed every posted word and
       check that name.
     - Cases ``reset_link_rx``, ``reset_link_tx``, ``reset_link_clock`` and
       ``vxlan_reset_link_rx`` in CI.
   * - 52
     - The long cases judged received-frame delivery against 99 % of line rate.
       A delivery deficit of half a percent over a 4 ms window is about 2.5 KB a
       port, which the card-to-host FIFO and the receive buffer hold below the
       PAUSE request level, so neither a drop, a PAUSE frame nor the mark shows
       it.
     - Medium
     - Delivery is judged exactly: every frame offered in the window is
       delivered within the latency bound of Rates, sizes and margins, and the
       offered span is checked against the wire arithmetic with both edges at
       frame ends.
     - The long cases with received traffic. The check was seen to fail with
       the host returning credits about 0.6 % too slowly (``runs/rate-04``).
   * - 53
     - A host that frees a jumbo frame's credits only when the whole frame is
       in, with a 1,024-word receive buffer, holds 1,024 credits after four
       packets, so the fifth (109 credits) and every later packet, send statuses
       included, wait for ever.
     - Medium
     - The interface requires a receive buffer of at least 257 words and the
       credits of each packet to be freed once it is taken.
     - Host model in the top-level testbench, which frees each packet's credits
       as it takes it. No case tries a host that breaks the rule.
   * - 54
     - With the slot count fixed per send from header length plus MSS, single
       256-byte sends on a flow with an MSS of 8,960 each take three slots, so
       fill and copy of small segments run in series and the 120-cycle stage
       budget no longer holds.
     - Low
     - The slot count is taken per segment from its own frame length.
     - ``segmenter_tb`` (each segment's span from its own frame) and
       ``jumbo_mixed`` (jumbo and 1,500-MTU flows interleaved on one port).
   * - 55
     - A limit of 9,018 bytes on header length plus MSS let an untagged IPv4
       template with an MSS of 8,961 send 9,019-byte frames with FCS (a 9,001-byte
       IP packet), and an encapsulated template a 9,004-byte outer IP packet.
     - High
     - A template is legal when header length plus MSS is at most 9,014, or
       9,018 with a VLAN tag, which keeps every IP packet within 9,000 bytes. The
       receive limit of 9,022 bytes with FCS for tagged and untagged frames is
       kept as a stated tolerance.
     - ``header_generator_tb`` and ``jumbo_limits`` (largest legal and first
       illegal template, tagged and untagged).
   * - 56
     - A gtx reset while a 9,014-byte segment is being copied into its transmit
       FIFO could let the rest of the segment be committed as a frame of its own
       with a good FCS.
     - Medium
     - The MAC drops the rest of a frame cut by a transmit FIFO reset, as it
       already did, and the specification says so and counts the segment as
       handed to the MAC.
     - ``jumbo_reset_gtx``, a gtx reset of one port's MAC during the copy of a
       jumbo segment.
   * - 57
     - The clock and reset plan still gave the MAC FIFOs of release 2.0, whose
       receive FIFO commits whole frames and so could never pass a frame longer
       than 4 KB, and whose rewind is impossible once a reader has seen the
       words.
     - Medium
     - The plan gives the 4,096-word transmit FIFO and the cut-through receive
       FIFO with its write-pointer synchronizer and status last word.
     - ``make crossings`` in CI against the synthesized netlist.
   * - 58
     - A frame that was both too long and short of room, or too long while
       receive was disabled, had no stated counter, a jabber had no stated
       stop, and a runt was covered nowhere.
     - Low
     - Each dropped frame is counted once by a stated precedence, the MAC stores
       nothing past byte 9,018, receive enable is taken at a frame's start, and
       runts count as FCS errors.
     - ``tb_mac`` and ``tb_receive_check``, and ``jumbo_receive`` with frames
       of 9,018, 9,019, 9,022 and 9,023 bytes.
   * - 59
     - A jumbo frame cut by a link loss after some of its packets had reached
       the host left the host without a rule, and the rest of the frame could
       follow after training with a packet index above 0.
     - Low
     - The host discards partial frames when training starts and packets with
       an index above 0 until the next index 0. The specification says that the
       whole card-to-host FIFO is lost with a link loss.
     - Host model in the top-level testbench, and ``jumbo_faults``, whose lane
       fault cuts a split delivery so that the host discards a partial frame
       and later packets.
   * - 60
     - With four ports receiving jumbo frames in step, a full 1,024-word
       card-to-host FIFO (13.1 µs) stood ahead of every read request, so
       sixteen 64-byte reads carried about 52 % of line rate against the 70 %
       required. Release 2.0 had the same fault with 192-word packets.
     - Medium
     - The arbiter adds a received-frame packet only while at most 129 beats
       wait in the FIFO, so a request waits behind at most two packets (6.6 µs).
     - ``long_jumbo_64x16_receive`` and ``long_jumbo_64x1_receive`` in
       ``tb-long-jumbo``, outside CI (77.59 to 77.61 % and 92.84 to 96.90 %,
       ``runs/rate-05``).
   * - 61
     - The host-to-card table missed the heaviest jumbo send, sixteen 258-byte
       fragments at 7 mod 8 in one 4,182-byte frame, 4.55 Gb/s.
     - Low
     - The row is added. The load still fits the link.
     - Rates, sizes and margins, section Host-to-card link load.
   * - 62
     - The send-path text claimed that the transmit FIFO holds a whole jumbo
       frame behind the one on the wire from its start and that fill and copy
       overlap, neither of which holds with three slots a segment.
     - Low
     - Rates, sizes and margins derives the send path: 60.4 µs a frame in the
       line buffer against 72.3 µs on the wire, and each frame whole in the FIFO
       13.2 µs into the one ahead of it.
     - ``long_jumbo_64k``, ``long_jumbo_256``, ``long_jumbo_mix`` and
       ``long_jumbo_vxlan``, every gap 12 bytes (``runs/rate-05``).
   * - 63
     - The floorplan still gave 18 block RAMs a port and about 52 sites a
       quadrant, where the right-hand quadrants offer 50.
     - Low
     - The floorplan counts each port's 40 block RAMs and each region's sites,
       and the pre-place script stops when a region is too small.
     - ``flow/floorplan.py`` in every place and route.
   * - 64
     - PORT_CONTROL's receive enable bit was written and read back but never
       reached the receive path, so frames were delivered with receive
       disabled.
     - Medium
     - The receive check takes the bit at each frame's start and drops and
       counts the frame when it is clear.
     - ``tb_receive_check`` (a frame started with the bit clear is dropped and
       counted, one already started is delivered whole). The top-level
       testbench does not clear the bit.
   * - 65
     - A frame that found the MAC receive FIFO full before its first word got
       no last word, so the receive check never counted it in RX_DROPPED.
     - Low
     - The MAC counts such frames that end good and writes a last word with
       reason no room for each once the FIFO has room, between later frames.
       The count saturates at 255, and a bad or oversize frame lost that way
       stays uncounted.
     - ``tb_mac`` (receive with no room in the FIFO while the core side waits).
       The count limit and the uncounted bad frame are not tested.
   * - 66
     - The simulation models of DELAYF and IDDRX2F ran differently in
       Verilator: the delay line missed edges at taps of 80 and above, and the
       capture window never checked an edge. Training in the top-level
       Verilator runs therefore never met a real eye edge.
     - Medium
     - Both models were corrected and give the same taps in Icarus and
       Verilator. The link unit testbench runs in Verilator with the same taps
       and results as in Icarus.
     - The link unit testbench, and every top-level case through ``make ci``
       with the corrected models.
   * - 67
     - PORT_CONTROL's transmit enable bit is written and read back but reaches
       nothing, so clearing it leaves the port sending.
     - Low
     - Not built in release 3.0, because the specification did not say what
       clearing the bit stops. Release 4.0 specifies and builds it (row 80).
     - The tests of row 80.
   * - 68
     - The received-frame latency bound counted one packet of each other port
       ahead of a frame, but a jumbo frame of five packets can wait behind a
       packet of each other port for each of its own. The long cases reached
       98.9 % of the bound.
     - Low
     - The bound is derived again with one packet of each other port ahead of
       each of the frame's own packets and the release 3.0 commit, 93.7 µs for
       a 9,018-byte frame, and the long cases use it. Rate run 5 judged by the
       earlier 74.08 µs, which its frames met. No long case has run with the
       new bound yet.
     - ``long_jumbo_64x1_receive`` and ``long_jumbo_64x16_receive`` judge every
       frame against the bound.
   * - 69
     - The release run of 82e960f missed clk_rx of port 1 or 3 on every seed
       (108.54 to 123.50 MHz against 125). The framing logic ran from the
       register of the sampled RX_CTL beside the balls through seven LUTs
       into clock enables, and the receive FIFOs of ports 1 and 3 sat in EBR
       row 70, 17 or more rows from their receive balls, so the placer spread
       those receivers between the two.
     - High
     - The receiver judges a frame in the cycle after its last byte, from a
       registered frame end and a registered CRC compare (2f828ed). A second
       register stage for the samples was tried first and did not help
       (``runs/pnr-08``). Holding the receive FIFOs beside the receive balls
       was tried with the fix and dropped (row 70).
     - The seed sweep of ``runs/pnr-09`` and the release run of release 3.0
       (``runs/release-3.0``).
   * - 70
     - A proposed change held each port's MAC receive FIFO in EBR row 46
       beside its receive balls, outside the quadrants of ports 1 and 3. Its
       review found that ``make check-fixed`` read the boxes as code and passed
       one on the wrong edge of the die, that the pre-place script counted the
       box sites twice, that the move lengthened core-clock paths from the
       unregistered FIFO read word and into its read enable, and that the
       transmit FIFOs of ports 0 and 2 would compete for the box sites.
     - Medium
     - Each finding was fixed on a branch, and then the change was dropped. The
       RTL fix of row 69 alone met every clock on all four seeds, and the
       boxes built from EBR sites slowed the placer's refinement several times
       over (``runs/pnr-09``). The floorplan stays that of release 2.0.
     - The seed sweep of ``runs/pnr-09``.
   * - 71
     - The MAC testbench always left a 12-byte gap between received frames, so
       the closing-cycle judgement of row 69 was never tried with the next
       frame close behind, after a frame cut in its preamble, or with a reset
       in the closing cycle.
     - Medium
     - The MAC testbench sends frames one and two idle cycles apart: good
       frames of every last-word length up to 9,018 bytes, a PAUSE frame
       between data frames, bad FCS, runts, oversize frames, bursts cut in
       their preamble or with a wrong first byte, and an rx reset in the
       closing cycle. Ten planted faults in the closing logic are each caught.
       No-room and owed last words, RX_ER and gaps of zero cycles are not
       tried with short gaps.
     - ``tb_mac`` receive phases with short gaps, and
       ``tests/unit/mac/closing_mutants.sh`` (``runs/checks.md``).
   * - 72
     - Transmit enable is set, and a port's transmit FIFO holds ten
       1,514-byte frames (3,790 words), one on the wire, while the copy of a
       9,014-byte segment (2,254 words) of the next send has written the 306
       free words and waits. A link loss or a flush aborts that send, and you
       then clear the bit. The frame on the wire ends, the copy still needs
       1,569 words that never come free, and the abort never ends, so the port
       is never released. The specification cut only a copy that was running
       when the abort came with the bit clear.
     - High
     - A copy that belongs to an aborted send and has begun but not ended is
       cut in any cycle in which the bit is clear, until the copy ends. The
       segmenter keeps a flag from the abort to the end of the copy and pulses
       ``tx_drop`` while the flag is set and the bit is clear. Other copies are
       never cut. Link loss is added to the collision row and to Stopping a
       port.
     - ``txen_clear_after_abort`` (a link loss under a received PAUSE, and a
       PHY clock stop with the bit cleared 1 µs later) and ``txen_flush``.
       ``segmenter_tb`` cut phases with the bit cleared before and after a
       flush and a link loss. Planted-fault row 34.
   * - 73
     - The specification made line rate at an MSS of 188 a requirement of UDP
       flows and said nothing of the requirements' 256-byte and 64-byte
       fragment cases for UDP. One 64-byte fragment behind a 42-byte IPv4 UDP
       header is a 106-byte frame of 130 wire bytes, which at 70 % of line rate
       leaves 111 core cycles a send, below the 120 within which each port
       stage finishes a send.
     - Medium
     - The rate requirements are stated as TCP requirements. Release 4.0
       targets line rate for UDP at a template MSS of 1,316 and above (IPv4 and
       IPv6, plain, tagged and encapsulated) and down to 188, and measures the
       smallest line-rate MSS. The 111-cycle bound is stated as derived, and UDP
       sends of 64-byte fragments are not a target and not measured. The
       smallest inner MSS of encapsulated UDP flows is derived, not measured.
     - ``long_udp_smallest_mss`` and the seven other cases of ``tb-long-udp``
       (``runs/rate-06``).
   * - 74
     - With transmit enable clear, a 65,536-byte send at an MSS of 1,460 makes
       45 frames (67,966 bytes), of which only the first 16 KB fit the
       transmit FIFO, so its status waits for the bit. A host that waits for
       that status before it changes bit 10 or 11 of the flow, as the rewrite
       rule asked, waits for ever.
     - Medium
     - The specification says that statuses of sends whose frames do not fit
       the FIFO wait for the bit, that you must not wait for a status while the
       bit is clear, and that you change bits 10 and 11 with transmit enabled.
       A port stopped with reads in flight does not trip the read timeout.
     - ``txen_stop``: no done status of a send whose frames behind the stop
       exceed the 4,096-word transmit FIFO reaches the host between the clear
       and the set.
   * - 75
     - An IPv6 UDP template with a header length of 42 was legal, because only
       the range 42 to 188 was checked. The UDP header belongs at bytes 54 to
       61, so the card wrote the UDP length and checksum over payload bytes and
       sent a datagram with no UDP header.
     - Low to medium
     - A UDP send is rejected (result 3) unless its header length is exactly
       the UDP header's offset plus 8: 42 for IPv4 without options (46
       tagged), 14 + IHL × 4 + 8 in general, and 62 for IPv6 (66 tagged). The
       42 to 188 range stays as the outer bound. TCP keeps the rule of release
       3.0, so an IPv6 TCP template of 54 to 73 bytes is still legal and sends
       broken frames, which stays a known issue.
     - ``udp_short_header`` and the UDP phases of ``header_generator_tb``.
   * - 76
     - The UDP section said that the host-to-card load rises by at most
       0.15 %, the share of the jumbo send. One 256-byte fragment behind a
       42-byte header is 322 wire bytes against 334, so its load rises from
       4.02 to 4.17 Gb/s, and sixteen 258-byte fragments at 7 mod 8 in one
       4,170-byte frame take 4.56 Gb/s (91.3 %).
     - Low
     - Rates, sizes and margins gives the UDP loads (4.17, 4.51 and
       4.56 Gb/s), all within the 5.0 Gb/s of the link.
     - ``long_udp_256`` and ``long_udp_258_8972`` (sixteen 258-byte fragments
       at 7 mod 8 in one 4,170-byte frame), both at line rate
       (``runs/rate-06``).
   * - 77
     - A 65,536-byte send at an MSS of 1 has 65,536 segments, which the 16-bit
       segment count of the status word reads as 0.
     - Low
     - The interface states that the count is modulo 65,536.
     - No test exists yet, and none is planned in CI, because such a send takes
       about 44 ms on the wire.
   * - 78
     - The field upgrade's text still said that encapsulated flows carry inner
       TCP segments and that the smallest encapsulated frame is 105 bytes, where
       an encapsulated UDP flow's is 50 + 42 + 1 = 93 bytes. The collision row
       for transmit enable did not name the cut frame and its aborted send, and
       Stopping a port left out link loss.
     - Low
     - The text says inner TCP or UDP segments and 93 bytes (never padded). The
       collision rows name the cut frame, its aborted send, a gtx reset and a
       core reset, and Stopping a port covers link loss.
     - ``udp_vxlan`` (93-byte encapsulated UDP frames) and the ``txen_*``
       cases.
   * - 79
     - The flush that you cause through PHY_RESET relies on a PHY in reset
       stopping RXC, which no board or PHY figure supports, and the transmit
       enable bounds were counted from PORT_CONTROL, which a testbench at the
       pins cannot see.
     - Low
     - The stopped RXC is marked as an assumption about the PHY, whose data
       sheet has not been checked. Both bounds (0.5 µs) are counted from the
       end of the register write packet's trailer at the card's link receive
       pins.
     - ``txen_stop`` and ``txen_flush``, which measure both bounds at the
       pins (``runs/txen-01``). No case keeps RXC running through a PHY reset.
   * - 80
     - Transmit enable in PORT_CONTROL, named in the interface since release
       1.0, resets to 1 and reads back but stops nothing, so a driver that
       clears it to stop a port keeps sending. On release 3.0's RTL
       ``txen_stop`` sees 13 frames start on the stopped port while the bit is
       clear.
     - High
     - The specification says what the bit does (section Transmit enable). The
       bit crosses into clk_gtx through two flops of each port and holds the
       start of send frames like a received PAUSE, PAUSE frames still go out,
       and the copy of an aborted send is cut while the bit is clear (row 72).
     - ``txen_stop``, ``txen_flush``, ``txen_clear_after_abort`` and
       ``tb-txen-faults`` (``runs/txen-01``). ``tb_mac`` and ``segmenter_tb``
       transmit-enable phases with 13 planted faults caught
       (``runs/checks.md``). Planted-fault rows 33 and 34.
   * - 81
     - The timing margin of release 3.0 was thin where its sweep did not look.
       Seed 4 met clk_link_rx by 4.2 % through the eight-LUT deskew search
       from ``spread`` to ``best_spread``. Trial seeds missed clk_link_tx at
       114.47 and 115.57 MHz from the card-to-host FIFO's block RAM, which no
       region holds. Out of context the whole MAC reached 146 to 155 MHz
       against 167 through the transmit FIFO's block RAM word and a select
       LUT, and the host link core 141 to 170 MHz.
     - Medium
     - The deskew search works on thermometer reaches with timed steps from
       flags registered a cycle ahead, four LUTs at most, with the same cycles
       and results. Each card-to-host beat is staged in a register beside the
       link transmitter. The MAC reads its transmit FIFO through the block
       RAMs' output registers and shifts the PAUSE bytes from a register. The
       host link core maps to four LUT levels at most.
     - ``runs/ooc-06`` (whole MAC 185.46 to 192.60 MHz), ``runs/ooc-07`` (host
       link core) and the seed sweep of the release run. ``tb_host_link`` checks
       every alignment against a search over all reference phases, and
       ``tb_mac`` follows every FIFO word into the transmitter.
   * - 82
     - The SRAM read window had 0.8 ns of setup margin and 4.0 ns of hold
       margin on assumed I/O figures, so a board 0.8 ns worse than assumed
       reads wrong data. Capturing on clk_sram_capture is not possible, because
       a DQ pin's input, output and tristate registers share one clock
       (nextpnr stops with conflicting IOLOGIC clocks).
     - Medium
     - The SRAM clock leaves from clk_sram_capture, 4 ns after clk_sram, and
       the capture stays on the falling edge of clk_sram, so no data crosses
       between the two clocks. Read setup and hold become 1.5 and 2.7 ns, write
       setup and hold 1.7 and 4.7 ns (Timing budgets of the external
       interfaces, section SRAM). The crossing table lists clk_sram_capture as a
       clock-only domain.
     - ``make crossings`` (clock-only row), ``make check-fixed`` (the change
       named and allowed whole), ``sram_controller_tb`` with the read edges of
       the budget and its planted faults ``valid_late``, ``hold_short``,
       ``capture_steps_1`` and ``capture_steps_3``, ``tb-sram-faults``, and
       planted-fault row 35.
   * - 83
     - ``jumbo_faults`` required that packets with an index above 0 of a
       received frame cut by a link loss reach the host after training, which
       the specification left open, so a correct card that dropped them would
       have failed.
     - Low
     - The specification gives the exact rule (section Jumbo frames), and the
       case judges exactly that rule: the packets of one frame that follow
       training, in order, ending at its last packet, with the frame's bytes.
     - ``jumbo_faults`` and its planted faults ``cut_tail`` repeat, drop and
       byte in ``tb-jumbo-faults``.
   * - 84
     - ``make check-fixed`` read ``SRAM_CAPTURE_STEPS`` and the SRAM clock
       cell's ports from the units' own source, so an override of the
       parameter at the top level (the SRAM edge at 6 ns, read setup −0.5 ns)
       or ``clk_sram_capture`` wired to clk_sram (read hold −1.3 ns) passed.
     - Medium
     - The check also compares the clock nets and parameters of the clock
       and SRAM unit instances at the top level with each release.
     - ``tests/fixed/run.py`` copies with each change, both caught.
   * - 85
     - The top-level SRAM model held read data until the next word replaced
       it, 17.7 ns after the driving edge on back-to-back reads, so a wrong
       SRAM clock phase of 2 or 6 ns passed every case.
     - Low
     - Both models drive each read word valid 7.7 ns after its edge and
       invalid 5.0 ns after the next edge, and the unit model checks the read
       and write windows of the budget. The top-level model has no clk_sram,
       so it does not judge a phase change.
     - ``sram_controller_tb`` faults ``capture_steps_1`` and
       ``capture_steps_3``; ``tb-sram-faults`` (``valid_late``, ``hold_short``).
