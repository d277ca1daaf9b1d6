Design review
=============

The table keeps every fault found in the architecture by working concrete cases
through it, with the fix and the test or run that covers it. Rows 1 to 9 were
found before design work began, rows 10 to 14 in a second review of the same
plan, and row 15 in a review of a proposed change to the floorplan. Every fault is fixed in the design and no requirement was eased. A test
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
     - ``queue_manager_tb``, priority and integrity. Long run of the 64-byte case
       at 70 % with maximum received frames on every port: not yet written.
   * - 3
     - One 256-byte fragment a send with a 256-byte template fill on every miss
       needed 96 % of the SRAM, and single 64-byte sends at 70 % needed 158 %.
     - High
     - Fills read only the control word and the header words, the lookup starts at
       the head of the queue, and every port stage finishes a send within 120
       core cycles.
     - ``fetch_tb``, cycle budget with single 64-byte sends. ``segmenter_tb``,
       budget scenarios. Long rate run over all 4,096 flows: not yet written.
   * - 4
     - The core filled the link transmitter at 4.8 Gb/s while the link drained
       5.0 Gb/s, so a 66-word packet started early ran dry, the host saw a bad
       CRC, and every port's sends were aborted.
     - Medium
     - The transmitter starts a packet only when all of it is in its FIFO, and the
       core side is 128 bits wide.
     - Top-level short case, where the host fails the run on any CRC error.
       Back-to-back maximum received frames on every port: not yet written.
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
     - Top-level rate case with 5 fragments of 258 bytes (its alignments include
       7 mod 8).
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
       of the release.
