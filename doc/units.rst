Unit interfaces
===============

The design is one top level (``ouachita_top``) around nine kinds of unit. Every
unit named here is a SystemVerilog module of that name, and every port is listed
with its clock. Types come from ``tso_pkg``. Streams use ``valid`` and ``ready``:
a beat moves in a cycle where both are high, and a sender never drops ``valid``
or changes the beat while ``ready`` is low. A ``_pulse`` signal is high for one
cycle per event. Per-port signals are arrays indexed by port, ``[PORTS]`` below.
Resets are active high, asserted asynchronously and released synchronously to
their own clock by the clocks unit.

Core-domain resets and flushes
------------------------------

Every core-domain unit takes ``clk_core`` and ``rst_core``. In addition:

* ``link_down_pulse`` (core) marks the link leaving the up state for any reason.
  Fetch frees every tag and drops every read request not yet handed to the link,
  every started send ends with an aborted status, and the queue manager aborts
  every queued descriptor. The link stays down for at least 20 µs, so all of this
  is finished before ``link_up`` rises again.
* ``port_flush[p]`` (core) is high while port ``p`` is held for a stopped PHY
  clock. The port takes no new descriptor, issues no read, discards its slots and
  reports every started send as aborted once its outstanding completions have
  arrived. The queue manager aborts the queued descriptors. ``port_idle[p]`` from
  the port pipeline is high when it holds no send, and the clocks unit releases
  ``port_flush[p]`` only when RXC runs steadily again and the port is idle.

host_link
---------

Link receive and transmit with their I/O cells, training, gearbox, framing,
CRCs, credits, the posted FIFO and the card-to-host FIFO.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Meaning
   * - ``link_rx_clk_pin``, ``link_rx_data_pin[9:0]``
     - in
     - pins
     - LVDS receive clock and data (P side of each pair)
   * - ``link_tx_clk_pin``, ``link_tx_data_pin[9:0]``
     - out
     - pins
     - LVDS transmit clock and data
   * - ``clk_tx_fast``
     - in
     - 250 MHz
     - PLL B output for the transmit edge clock
   * - ``rst_link_request``
     - in
     - async
     - Hold both link domains in reset (from the clocks unit)
   * - ``clk_link_rx``, ``clk_link_tx``
     - out
     - 125 MHz
     - CLKDIVF outputs, for the clock monitor and the ring write port
   * - ``rst_link_rx``
     - out
     - link_rx
     - Reset of the link_rx domain, for the ring write logic in fetch
   * - ``posted_valid``, ``posted_ready``, ``posted_data[63:0]``, ``posted_first``, ``posted_last``
     - stream out
     - core
     - Posted writes and register reads in arrival order, header word first, whole packets only
   * - ``reg_read_slot_free_pulse``
     - in
     - core
     - A register read completion has been queued
   * - ``c2h_valid``, ``c2h_ready``, ``c2h_data[127:0]``, ``c2h_first``, ``c2h_last``, ``c2h_last_half``
     - stream in
     - core
     - Card-to-host packet, header in bits 63:0 of the first beat, the word in bits 63:0 goes first; ``c2h_last_half`` marks a last beat that holds only bits 63:0. No trailer, the link adds it. ``c2h_ready`` is low while the link is not up
   * - ``link_up``, ``link_down_pulse``, ``link_epoch``
     - out
     - core
     - Link state, synchronized
   * - ``rdreq_credit_limit[7:0]``, ``rxbuf_credit_limit[15:0]``
     - out
     - core
     - Host's initial size plus freed count, modulo the field; the user keeps its own used count, cleared at ``link_up`` rising
   * - ``host_status_valid[PORTS]``, ``host_status_id[PORTS][15:0]``
     - out
     - core
     - Last status received, from the host's training words, valid when ``link_up`` rises
   * - ``card_last_id_valid[PORTS]``, ``card_last_id[PORTS][15:0]``
     - in
     - core
     - Last send id accepted, for the card's training words
   * - ``ring_write_enable``, ``ring_write_port[1:0]``, ``ring_write_address[9:0]``, ``ring_write_data[63:0]``
     - out
     - link_rx
     - Completion payload into a port's ring
   * - ``tag_lookup_tag[5:0]``, ``tag_lookup_base[9:0]``, ``tag_lookup_words[6:0]``
     - out, in, in
     - link_rx
     - Tag table read, data valid one link_rx cycle after the tag
   * - ``tag_done_valid``, ``tag_done_tag[5:0]``, ``tag_done_error``
     - out
     - core
     - A completion passed its CRC and is in the ring, or came back with the error bit
   * - ``training_count[31:0]``, ``fault_count[31:0]``
     - out
     - core
     - Counters for the global registers

The link drops a completion whose epoch is stale, or whose length and address
bits do not match the tag table, before it writes the ring, and a mismatch takes
the link down.

queue_manager
-------------

Packet decode, register map, descriptor queues, status keep and resend, and the
card-to-host arbiter.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - posted stream, ``reg_read_slot_free_pulse``, c2h stream
     - in, out, out
     - To ``host_link``
   * - ``link_up``, ``link_down_pulse``, ``rxbuf_credit_limit``, ``host_status_valid``, ``host_status_id``
     - in
     - From ``host_link``
   * - ``card_last_id_valid``, ``card_last_id``
     - out
     - To ``host_link``
   * - ``rdreq_valid``, ``rdreq_ready``, ``rdreq_word[63:0]``
     - stream in
     - Read requests from fetch, packed up to eight a packet with priority over received frames
   * - ``desc_valid[PORTS]``, ``desc_ready[PORTS]``, ``desc_data[PORTS][63:0]``, ``desc_last[PORTS]``
     - stream out
     - Head descriptor of each port, words 0 to ``3 + count`` in order
   * - ``head_flow_valid[PORTS]``, ``head_flow[PORTS][11:0]``
     - out
     - Flow of the descriptor at the head of each queue, for an early template lookup
   * - ``result_valid[PORTS]``, ``result_ready[PORTS]``, ``result[PORTS]`` (``send_result_t``)
     - stream in
     - One per started send, from the port's segmenter
   * - ``rxf_valid[PORTS]``, ``rxf_ready[PORTS]``, ``rxf_data[PORTS][63:0]``, ``rxf_first[PORTS]``, ``rxf_last[PORTS]``
     - stream in
     - Received-frame packets from the receive check, header word first
   * - ``sram_request_valid``, ``sram_request_ready``, ``sram_request`` (``sram_request_t``)
     - stream out
     - Template writes and reads
   * - ``sram_response_valid``, ``sram_response_data[31:0]``, ``sram_response_error``, ``sram_write_ack_pulse``
     - in
     - Read data in order, and one acknowledgement per write burst
   * - ``sram_reset_pulse``
     - in
     - The sram domain was reset; reissue the unacknowledged template update
   * - ``invalidate_valid``, ``invalidate_flow[11:0]``
     - out
     - Drop a flow from every flow cache, applied in the next cycle
   * - ``port_flush[PORTS]``
     - in
     - Abort queued descriptors of a held port
   * - ``port_counters[PORTS]`` and ``global_status``
     - in
     - Counter and status inputs for the register map, below
   * - ``port_control[PORTS][31:0]``, ``mac_address[PORTS][47:0]``, ``phy_reset[3:0]``, ``mdio_*``, ``flash_*``, ``reboot_pulse``
     - out
     - Register outputs

Counter inputs per port, each a one-cycle increment pulse in the core domain:
``frame_sent_pulse`` with ``frame_bytes[13:0]`` from the segmenter, and
``rx_frame_pulse``, ``rx_drop_pulse``, ``rx_fcs_error_pulse``,
``rx_oversize_pulse``, ``pause_received_pulse``, ``pause_sent_pulse`` from the
MAC and receive check. The queue manager keeps the counters. RX_OVERSIZE is kept
in four flop counters and read directly, because every slot of the counter RAM
is taken.

fetch
-----

All four port engines, the shared fetch-ahead pipeline, the rings and the tag
tables.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``desc_*``
     - stream in
     - From the queue manager
   * - ``rdreq_valid``, ``rdreq_ready``, ``rdreq_word[63:0]``
     - stream out
     - To the queue manager, epoch included
   * - ``link_up``, ``link_down_pulse``, ``link_epoch``, ``rdreq_credit_limit``
     - in
     - From ``host_link``
   * - ``clk_link_rx``, ``rst_link_rx``, ring write and tag lookup ports
     - in, out
     - From and to ``host_link``, link_rx domain
   * - ``tag_done_*``
     - in
     - From ``host_link``
   * - ``send_valid[PORTS]``, ``send_ready[PORTS]``, ``send_info[PORTS]`` (``send_info_t``)
     - stream out
     - One per send, before its chunks
   * - ``chunk_valid[PORTS]``, ``chunk_ready[PORTS]``, ``chunk[PORTS]`` (``chunk_t``)
     - stream out
     - Chunks in send order, offered only once complete
   * - ``ring_read_enable[PORTS]``, ``ring_read_address[PORTS][9:0]``, ``ring_read_data[PORTS][63:0]``
     - in, in, out
     - Ring read port, data one cycle after the address
   * - ``chunk_release_pulse[PORTS]``
     - in
     - The segmenter has read the oldest released chunk
   * - ``port_flush[PORTS]``, ``fetch_idle[PORTS]``
     - in, out
     - Hold and drain
   * - ``read_timeout_pulse``
     - out
     - A read has been outstanding for 100 µs, the link must be retrained

A descriptor that is rejected (fragment sum differs from the total, or total zero)
still produces one ``send_info`` and one chunk with ``error`` and ``last`` set.

segmenter
---------

One per port: rotator, MSS cut, line-buffer slots, payload checksum, frame copy
to the MAC and the send result.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``send_*``, ``chunk_*``, ring read, ``chunk_release_pulse``
     - in, out
     - From and to fetch
   * - ``context_request_valid``, ``context_request_ready``, ``context_request`` (``send_info_t``)
     - stream out
     - Ask the header generator to set up a send
   * - ``context_valid``, ``context_ready``, ``context`` (``context_t``)
     - stream in
     - Header length, MSS and encapsulation bit of the send
   * - ``segment_valid``, ``segment_ready``, ``segment`` (``segment_t``)
     - stream out
     - A slot holds a closed segment's payload
   * - ``header_write_enable``, ``header_write_slot[1:0]``, ``header_write_address[8:0]``, ``header_write_data[31:0]``, ``header_write_mask[3:0]``
     - in
     - Header area writes into a slot, 32-bit word address within the slot
   * - ``header_done_valid``, ``header_done_slot[1:0]``
     - in
     - The slot's header is complete and it can be copied
   * - ``tx_valid``, ``tx_ready``, ``tx_data[31:0]``, ``tx_last``, ``tx_last_bytes[1:0]``
     - stream out
     - Frame to the MAC, first byte in bits 7:0, ``tx_last_bytes`` is the number of valid bytes of the last word minus one
   * - ``result_*``
     - stream out
     - To the queue manager
   * - ``frame_sent_pulse``, ``frame_bytes[13:0]``
     - out
     - Counter pulse
   * - ``port_flush``, ``link_down_pulse``, ``segmenter_idle``
     - in, in, out
     - Abort and drain
   * - ``transmit_enable``, ``tx_drop``
     - in, out
     - PORT_CONTROL bit 0, and the cut of a copy of an aborted send to the MAC

When ``context.outer`` is set, the segmenter puts the payload at slot byte
header length + 50, behind the outer header, and cuts segments at MSS − 50. It
rejects such a send with zero segments when the MSS is 50 or less. A UDP flow
needs nothing else of the segmenter.

The segmenter also takes ``transmit_enable`` (PORT_CONTROL bit 0, core
domain). When the port's sends are aborted (``port_flush`` or
``link_down_pulse``) while a copy to the MAC has begun but not ended, the
segmenter sets a flag (copy of an aborted send) that stays set until that copy
ends. In every cycle in which the flag is set and the bit is clear, it cuts the
copy and pulses ``tx_drop`` to the MAC, whether the bit was cleared before or
after the abort. The frame then counts neither in the status's segments nor in
FRAMES_SENT and BYTES_SENT, and its send ends with an aborted status. A copy
made while the flag is clear is never cut.

header_generator
----------------

One per port: flow cache, send context and header fill.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``head_flow_valid``, ``head_flow[11:0]``
     - in
     - Early lookup of the next send that the segmenter takes, registered in the top level from fetch's oldest send or, when fetch holds none, the queue head
   * - context request, context, segment, header write, header done
     - in, out
     - To and from the segmenter
   * - ``fill_valid``, ``fill_ready``, ``fill_request`` (``sram_request_t``, reads only)
     - stream out
     - To the SRAM controller, one word a request, a fill's words back to back with ``last`` on its final word
   * - ``fill_response_valid``, ``fill_response_data[31:0]``, ``fill_response_error``
     - in
     - Read data in order
   * - ``invalidate_valid``, ``invalidate_flow[11:0]``, ``sram_reset_pulse``
     - in
     - Drop a flow, or empty the cache and reissue a pending fill
   * - ``port_flush``, ``link_down_pulse``
     - in
     - Abort, and release the flow cache's hold on the next send's entry

A fill reads the control word and the header words. When control word bit 10
is set, it goes on with template words 48 to 60, and the send context keeps
them with the header. An encapsulated segment's header pass first writes slot
words 0 to 12 from the outer header, with the outer IPv4 total length,
identification, flags (``0x40 0x00``) and header checksum, the UDP length and a
zero UDP checksum, and then writes the header from slot byte 50. The pass takes 13 more cycles
than a plain one (14 when the header length is 0 or 3 modulo 4), and the copy
at send start takes 13 more.

When control word bit 11 is set, the send context marks a UDP flow, and the
header is located as for TCP, with the UDP header at the TCP header's word and
lane. The pass writes UDP bytes 4 and 5 (length, 8 plus the payload) and bytes
6 and 7 (checksum) and none of the TCP fields. The checksum starts from 17
plus the UDP length in place of 6 plus the TCP length, covers the 8 UDP bytes in
place of the data offset, and a folded result of ``0x0000`` is written as
``0xFFFF``. The IP lengths use 8 in place of the TCP header length. The pass
writes exactly ``ceil(header length / 4)`` slot words, the last one masked, so
that a header shorter than 56 bytes never writes over payload. The floor of 14
words applies only to the copy into the send context. When bit 11 is set, a
template is legal only when its header length is 42 to 188 and equals the UDP
header's offset plus 8 (14 or 18, plus IHL × 4 from header byte 14 or 18 for
IPv4 or 40 for IPv6, plus 8), and bits 15:12 and 31:30 stay reserved.

sram_controller
---------------

One in-order queue, five requesters (flow caches 0 to 3 and the queue manager as
requester 4), the core to sram crossing and the pins.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``request_valid[5]``, ``request_ready[5]``, ``request[5]`` (``sram_request_t``)
     - stream in
     - A requester keeps the grant from its first word until ``last``
   * - ``response_valid[5]``, ``response_data[31:0]``, ``response_error``
     - out
     - Read data in request order, to its requester
   * - ``write_ack_pulse``
     - out
     - A write burst of requester 4 has reached the SRAM
   * - ``sram_reset_pulse``
     - out
     - The sram domain was reset, every request not yet answered is lost
   * - ``clk_sram``, ``rst_sram``, ``clk_sram_capture``
     - in
     - 100 MHz clocks and reset
   * - ``sram_clk``, ``sram_a[18:0]``, ``sram_dq[35:0]``, ``sram_ce_n``, ``sram_we_n``, ``sram_adv_ld_n``, ``sram_oe_n``, ``sram_bw_n[3:0]``
     - pins
     - SRAM bus

mac
---

One per port: transmit with RGMII, and receive into a dual-clock FIFO.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``tx_*``
     - stream in, core
     - Frame from the segmenter, stored whole before it is sent
   * - ``clk_gtx``, ``clk_gtx90``, ``rst_gtx``
     - in
     - Transmit clocks
   * - ``rgmii_txc``, ``rgmii_tx_ctl``, ``rgmii_txd[3:0]``
     - pins
     - Transmit
   * - ``rgmii_rxc``, ``rgmii_rx_ctl``, ``rgmii_rxd[3:0]``
     - pins
     - Receive
   * - ``clk_rx``, ``rst_rx``
     - out, in
     - Receive clock from the RXC pin, its reset from the clocks unit
   * - ``rx_valid``, ``rx_ready``, ``rx_data[31:0]``, ``rx_last``, ``rx_last_bytes[1:0]``, ``rx_fcs_ok``
     - stream out, core
     - Received frame without FCS, passed on as it arrives, result on the last beat
   * - ``pause_request``, ``pause_quanta[15:0]``, ``mac_address[47:0]``
     - in, core
     - Send PAUSE while the receive buffer is short
   * - ``transmit_enable``
     - in, core
     - PORT_CONTROL bit 0, level, through two gtx flops (``transmit_enable_sync``) that clear to disabled in a gtx reset
   * - ``tx_drop``
     - in, core
     - Discard the words of the frame being written into the transmit FIFO, which is then not committed
   * - ``pause_received_pulse``, ``pause_sent_pulse``, ``rx_fcs_error_pulse``, ``rx_oversize_pulse``
     - out, core
     - Counter pulses

The transmitter starts a frame only when all of it is in the transmit FIFO. It
reads the first word of the next frame during the FCS and the gap of the frame
before, and starts the preamble right after the twelfth gap byte, so frames that
are queued back to back leave exactly 12 byte times apart. When a frame reaches
an idle transmitter, its first preamble byte leaves the transmitter's output
register six gtx cycles after the FIFO shows the frame.

PAUSE takes the next start when it is due, the queued frame follows it after its
own 12-byte gap, and a received PAUSE holds every frame until its quanta have
run out. A clear ``transmit_enable`` holds every send frame in the same way,
at the same decision register, and never a PAUSE frame. The PAUSE decision, the start and the read enable are built from flags
registered a cycle before. The FIFO's pointer comparison ends in a register of
its own, so it reaches neither the read enable nor a clock enable in the same
cycle.

The FIFO puts a word on its read data three gtx cycles after the read enable:
the block RAM read, the block RAM's own output register, and the select between
the two block RAMs in depth into a fabric register. The transmitter takes the
word into its next-word register a cycle later. It raises the read enable for
word n + 2 in the third byte time of word n, so word n + 2 is in place one
cycle before word n + 1 has been sent. Whether word n + 2 belongs to the frame
is decided from the last flag of word n + 1, which is then still on the FIFO's
read data. The MAC testbench checks every word read against the word written
four cycles after its read, the cycle to spare, and the exact gap at the pins.

The first 18 bytes of a PAUSE frame are loaded into a shift register during the
preamble and shifted out one a byte time, followed by zeros up to the 60-byte
minimum, so no byte lookup sits in front of the transmitter's byte register.

The receive FIFO runs cut-through: its core side sees every word once the
write pointer has crossed, so a frame streams into the receive check while it
arrives, and the receiver never takes a word back. The receiver counts the
frame with its FCS up to 9,022 bytes and stops storing a longer frame at the
first byte past that limit. Every frame that has a word in the FIFO ends with
a last word. The FIFO's space flag keeps three words in hand and the data words
of a frame are four rx cycles apart, so a data word written always leaves room
for that last word. A good frame that ends with no word in the FIFO while the
flag shows no room is owed a last word of reason 2, which the receiver writes
as soon as the flag shows room again. No later frame writes a word before the
owed last words, so each such frame is still counted in RX_DROPPED, up to 255
owed at once. A bad or oversize frame lost in the same way is not counted, and
a lost PAUSE frame still reaches the transmitter through the rx-domain toggle.
That needs the core side stalled for about 1,000 words, which the receive check
never does.

``rx_fcs_ok`` on the last beat is set for a good frame. Otherwise data bits
31:30 of the last beat give the reason, and the frame's other bits are of no
use:

.. list-table::
   :header-rows: 1

   * - Bits 31:30
     - Frame
     - Counted in
   * - 0
     - Bad FCS, shorter than 64 bytes with FCS, or RX_ER seen
     - RX_FCS_ERRORS, by ``rx_fcs_error_pulse``
   * - 1
     - Longer than 9,022 bytes with FCS, whatever its FCS
     - RX_OVERSIZE, by ``rx_oversize_pulse``
   * - 2
     - A word found no room in the receive FIFO
     - RX_DROPPED, by the receive check's ``rx_drop_pulse``
   * - 3
     - A good PAUSE frame
     - PAUSE_RECEIVED only, from the rx-domain toggle

The reasons are taken in the order 1, 0, 3, 2. When an rx reset cuts a frame
that the core side has started, the MAC ends it with a last word of reason 0
that no counter sees.

receive_check
-------------

One per port, in the core domain: parse, checksum check, the 32 KB receive
buffer (4,096 words of 64 bits) and delivery as received-frame packets.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``rx_valid``, ``rx_ready``, ``rx_data[31:0]``, ``rx_last``, ``rx_last_bytes[1:0]``, ``rx_fcs_ok``
     - stream in
     - From the MAC. ``rx_ready`` is low only in the finish steps of a frame
   * - ``rxf_valid``, ``rxf_ready``, ``rxf_data[63:0]``, ``rxf_first``, ``rxf_last``
     - stream out
     - Received-frame packets, header word first, to the queue manager
   * - ``pause_request``, ``pause_quanta[15:0]``
     - out
     - To the MAC
   * - ``rx_frame_pulse``, ``rx_drop_pulse``
     - out
     - Counter pulses for RX_FRAMES and RX_DROPPED

A frame of F bytes is stored as ceil(F / 2,040) packets of 255 payload words,
the last one shorter, and header k is kept at the frame's first word plus 256k.
The frame is checked as it is stored. In its finish steps the headers are
written one a cycle and then all packets are committed together. A frame of at
most 2,040 bytes is one packet with bits 25:8 of its header zero.

.. list-table:: Received-frame header, bits 47:8
   :header-rows: 1

   * - Bits
     - Field
   * - 47:46
     - Port
   * - 45:34
     - Frame length bits 11:0
   * - 33:26
     - Check result
   * - 25:24
     - Frame length bits 13:12
   * - 23:21
     - Packet index k, 0 to 4
   * - 20
     - Set when further packets of this frame follow
   * - 19:8
     - Zero

A frame is kept when its FCS is good, it is 60 to 9,018 bytes long and every
word found room. Room is a registered flag that needs at least five free words,
because the flag is a cycle old, the last word of a frame can follow the word
before it in the next cycle, a word can take a header slot with it, and the
commit reserves the next frame's header slot. ``rx_drop_pulse`` is raised once
for a frame with a good FCS that is not kept, and for a frame that the MAC
closed with reason 2.

PAUSE is requested while more than 1,664 words are used (fewer than 2,432
free) and released once at most 1,408 are used (at least 2,688 free). The level
is taken on every word written, and counts the frame being stored and the
header slots that it reserves.

The finish steps take 8 + n cycles for a frame of n packets, so a minimum frame
(15 beats) keeps the unit busy for 24 of the 50.4 core cycles that it takes on
the wire, and a 9,018-byte frame for 2,268 of 5,425.

clocks_resets
-------------

PLLs, reset sequencing, clock monitors, MDIO, PHY resets, flash access and
reboot. It gives ``clk_core``, ``clk_sram``, ``clk_sram_capture``, ``clk_gtx``,
``clk_gtx90``, ``clk_tx_fast`` and every reset, watches ``clk_link_rx`` and each
``clk_rx[p]``, and drives ``port_flush[p]`` and ``rst_link_request``.
