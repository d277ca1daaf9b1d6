Specification of the segmentation offload card
==============================================

The card takes large TCP sends from an embedded host and transmits them on four
gigabit Ethernet ports, cut at the flow's MSS, with IPv4 or IPv6 and TCP headers
and both checksums filled in. It is a single LFE5U-85F (speed grade 7, CABGA554)
between the host link, four RGMII PHYs and a 2 MB pipelined SRAM that holds the
flow templates. There is no processor on the card. You reach the registers,
templates and send queues through packets on the host link, and received frames
come back to you the same way. The bits of those packets, the descriptor, the
template and the register map are fixed in the Interface of the segmentation
offload card. This chapter says what the card does with them.

A send
------

A send goes through the card in these steps.

#. You write the flow's template into the template window once, and again
   whenever the flow changes. The card writes it to SRAM and drops the flow from
   the flow caches before the update retires.
#. You write a descriptor into the port's queue window. The write of its last
   fragment word rings the doorbell, and the card accepts the send. It counts it
   in SENDS_ACCEPTED, records its id in LAST_SEND_ID and queues it. Each port
   queue holds 16 descriptors, which is also the number of sends you may have
   outstanding on a port.
#. When the send is the next one that the port's segmenter will take, the
   port's header generator looks up the flow in its flow cache. On a miss it
   reads the control word and the header words of the template from SRAM.
#. Fetch walks the fragments and issues reads of at most 512 bytes, one tag and
   one reservation of ring space for each read. The completions are written into
   the port's 8 KB fetch ring as they arrive, in any order.
#. The segmenter takes the completed reads in send order, packs their bytes
   through the rotator into a line-buffer slot behind the header area, and
   closes the slot at the MSS or at the end of the send. The header generator
   then writes the header with the per-segment fields and both checksums, and the
   slot is copied to the MAC.
#. When the last segment has been handed to the MAC, the card sends you a status
   with the number of segments that left the port complete.

The per-segment fields (sequence number, identification, lengths, flags and
checksums) and the legal template are defined in the Interface of the
segmentation offload card, sections Send descriptor and Flow template.

Units
-----

A unit runs in the 75 MHz core domain unless the table says otherwise. The
ports of each unit are listed in Unit interfaces.

.. list-table::
   :header-rows: 1

   * - Unit
     - Count
     - Clocks
     - Role
   * - ``host_link``
     - 1
     - link_rx, link_tx, core
     - Gearing, per-lane delay training, gearbox, packet framing and CRCs, credits, posted and card-to-host FIFOs
   * - ``queue_manager``
     - 1
     - core
     - Packet decode, registers, descriptor queues, status keep and resend, card-to-host arbiter, template updates
   * - ``fetch``
     - 1 (four port engines)
     - core, link_rx
     - Descriptor walk, fetch-ahead pipeline, tag tables, fetch rings
   * - ``segmenter``
     - 4
     - core
     - Rotator, MSS cut, line-buffer slots, payload sum, copy to the MAC, send result
   * - ``header_generator``
     - 4
     - core
     - Flow cache, send context, header fill and checksums
   * - ``sram_controller``
     - 1
     - core, sram
     - One in-order queue for five requesters, byte parity, SRAM pins
   * - ``mac``
     - 4
     - core, gtx, rx0 to rx3
     - RGMII cells, framing, FCS, PAUSE, transmit and receive FIFOs
   * - Receive check
     - 4
     - core
     - Parse, checksum check, 32 KB store-and-forward buffer, delivery to the host
   * - ``clocks_resets``
     - 1
     - ref, core
     - PLLs, resets, clock monitors, MDIO, PHY resets, update control, reboot

The clocks and the crossings between them are given in Clock and reset plan.

Port pipeline
-------------

The four ports are identical and independent. They share only the fetch-ahead
pipeline, which grants one read a cycle round-robin across the ports, the host's
read-request credits, the SRAM and the card-to-host direction of the link. A
stall or abort on one port does not hold another, except through those shared
resources.

.. list-table:: Storage of one port
   :header-rows: 1

   * - Store
     - Size
     - Holds
   * - Descriptor queue
     - 16 descriptors of up to 160 bytes
     - Accepted sends not yet started
   * - Flow cache
     - 16 templates
     - Control word and header bytes of recently used flows
   * - Tags
     - 16
     - Reads outstanding on the host link
   * - Fetch ring
     - 1,024 words of 64 bits (8 KB)
     - Completion payload at its host byte lanes
   * - Line-buffer slots
     - 4 of 4 KB
     - One frame image in 1 to 3 consecutive slots, header area first
   * - MAC transmit FIFO
     - 4,096 words of 32 bits (16 KB)
     - Whole frames only, so transmit cannot underrun
   * - MAC receive FIFO
     - 1,024 words of 32 bits (4 KB)
     - Received frames crossing from the rx domain as they arrive
   * - Receive buffer
     - 4,096 words of 64 bits (32 KB)
     - Checked frames waiting for host credits

Every stage of a port must finish a send within 120 core cycles in steady state,
because the smallest send that must reach 70 % of line rate (one 64-byte fragment)
arrives every 121.7 cycles. The derivation and the other rate figures are in
Rates, sizes and margins.

A send ends in one of three results. It is rejected, with zero segments, when its
fragment lengths do not add up to its total length, when its total length is
zero, when its template is not legal, or when a template word read for it has a
parity error. It is aborted when a completion for it comes back with the error
bit, when its port is held for a stopped PHY clock, or when the link goes down.
Otherwise it is done.

Transmit enable
~~~~~~~~~~~~~~~

Bit 0 of PORT_CONTROL (transmit enable, reset value 1) holds the port's send
frames in its MAC from release 4.0 on. Releases 1.1 to 3.0 store the bit and
read it back, but it has no effect in them. The bit crosses from the core
domain into clk_gtx through a two-flop synchronizer of each port, and the
transmitter treats a clear bit as it treats a received PAUSE. While the bit is
clear, no send frame starts on the wire, a frame that has started ends whole,
and PAUSE frames go out as usual, so the port's receive side keeps its flow
control. A frame starts only while the bit is set and no received PAUSE holds
the port.

The rest of the port runs on. The segmenter copies frames into the MAC
transmit FIFO until the FIFO is full and then waits, so sends keep their order
and none is aborted. A send's status is sent when its last segment has been
handed complete to the MAC, as always, so a send can report done while its
frames still wait in the FIFO, and FRAMES_SENT and BYTES_SENT already count
them. Further sends queue behind it up to the 16 that you may have outstanding.
The statuses of sends whose frames do not fit the transmit FIFO (about 16 KB)
therefore wait for the bit, so you must not wait for a status while the bit is
clear. You change control word bit 10 or 11 of a flow, which needs the
statuses of its earlier sends, only with transmit enabled.

A port stopped for any time with reads in flight does not trip the 100 µs read
timeout, because the completions still arrive and free their tags, and fetch
issues no read for which its ring has no room.

Both bounds below are counted from the end of the trailer of the register
write packet at the card's link receive pins. After a write that clears the
bit, a send frame can still start for up to 0.5 µs. After a write that sets
it, the first waiting frame starts within 0.5 µs, after any PAUSE frame on the
wire and once no received PAUSE holds the port, and the frames behind it follow
at line rate, 12 gap bytes apart. Each bound allows about 0.3 µs for the link
receiver, the posted FIFO and the register write, and 0.1 µs for the crossing
into clk_gtx and the start decision of the transmitter. These allowances are
the specification's and were not counted from RTL.

Flow templates and the flow cache
---------------------------------

A template is 64 SRAM words at word address ``flow * 64``. Each port's flow cache
keeps 16 templates and fills a missing one with the control word and
``ceil(header length / 4)`` header words, or 14 header words for a header
shorter than 53 bytes, so a fill is 15 words for a UDP header of 42 bytes and a
TCP header of 54 bytes, and 48 words at the 188-byte limit. The lookup starts when the send
is the next one that the segmenter will take (the oldest send that fetch holds,
or the head of the queue when fetch holds none), so the fill overlaps the
previous send. The head of the queue alone can be sixteen sends ahead, and a
template fetched that early is evicted before use when every lookup misses.

A fill replaces entries in fill order and skips the entry being copied into a
send context and the entry held for the next send. The early lookup holds the
entry that it finds or fills, one entry at a time, until the next send lookup
ends, so the early fill for the send after the next cannot evict the next send's
template. The hold is released early when its entry is neither valid nor being
filled (after a template update, a failed fill or an sram reset) and when the
port's sends are aborted (port flush, stopped PHY clock, link down or core
reset). The entry to replace
is chosen one cycle ahead from registers, and a fill waits one cycle after the
hold, the copy or the fill order has changed.

When a send starts, its header bytes, header length and MSS are copied into the
port's send context. All segments of the send are built from that copy, whatever
happens to the template afterwards.

A template update is one posted write to the template window, within one flow's
256-byte block. The card handles it as follows.

#. The queue manager stages the words and writes them to SRAM as one burst. The
   SRAM controller keeps its grant for the whole burst, so no fill can read
   between its words.
#. When the last word of the burst has been queued, the queue manager drops the
   flow from every flow cache. A fill of that flow that was in flight is
   discarded when it returns, and the next lookup fills again.
#. The update retires when the SRAM controller acknowledges the burst. The queue
   manager takes no further posted packet until then, so a register read that
   follows the update returns only after the update is in SRAM.

While an update waits for its acknowledgement (about 1.89 µs), later
descriptors wait behind it, and the 16-send queues cover that wait. Every port
keeps line rate with single 256-byte sends while you open a new flow, with its
template update, every 64 sends on each port, which is 23,391 updates a second
for the card (the long case ``long_template_writes``).

A send that starts after the update has retired uses the new template. A send
queued before it uses the old or the new template, never a mixture. The outcome
of each such collision is listed in the Interface of the segmentation offload
card, section Ordering and collisions.

Receive path
------------

Each MAC receiver takes a frame at its SFD (``0xD5``), after any number of
preamble bytes (``0x55``) or none, and ignores RX_ER on those bytes. It checks
the FCS in its own rx domain and passes the frame without FCS into its receive
FIFO. The receive check parses Ethernet, one VLAN tag, IPv4 and IPv6, checks the
IPv4 header checksum and the TCP or UDP checksum, and stores the frame in the
port's 32 KB buffer. The frame then goes
to you as one received-frame packet, or as several for a frame longer than 2,040
bytes, with its port, length and check result (Interface of the segmentation
offload card, sections Packets and Received-frame check result). A frame is
passed on only after all of it has been checked.

A burst that ends before an SFD, or that has a byte other than ``0x55`` before
its SFD, is not a frame and is dropped without being counted. A dropped frame
is counted once, in the first counter of this list that applies to it.

#. RX_OVERSIZE, when the frame is longer than 9,022 bytes with its FCS. The MAC
   stores none of it past byte 9,018.
#. RX_FCS_ERRORS, when its FCS is bad, when it carries RX_ER, or when it is
   shorter than 64 bytes with its FCS.
#. RX_DROPPED, when receive enable in PORT_CONTROL was clear as the frame
   started, or when it finds no room in the MAC receive FIFO or in the receive
   buffer. The enable bit is taken at the start of each frame.

A good PAUSE frame is counted in PAUSE_RECEIVED and is not passed to you. The
transmitter then starts no new frame for pause_time × 512 bit times from the
end of the PAUSE frame (IEEE 802.3, Annex 31B), except one that it had decided
within 1,024 bit times of that end.

The receive check asks its MAC to send PAUSE (quanta 0xFFFF) while fewer than
19,456 bytes (2,432 of the 4,096 buffer words) are free, and to release it
(quanta 0) once at least 21,504 bytes (2,688 words) are free again. The level is
taken on every word written, counting the frame being stored and the word kept
for the next frame's header, so it is crossed inside the frame that reaches it. The
PAUSE frame goes out ahead of any queued send frame, after the frame already on
the wire, and while PAUSE is requested the MAC repeats it every half quanta
time. A partner that honors PAUSE therefore never has a frame dropped for lack
of room (Rates, sizes and margins, section Receive buffer and PAUSE).

Faults and aborts
-----------------

Every send that the card accepts ends with exactly one status (done, aborted or
rejected) unless the core domain is reset, which is described under Resets. A
descriptor posted to a port that is held is accepted and ends with an aborted
status. A frame on the wire is not cut silently. It is either completed or
ended with TX_ER. Slots that have already been handed to the
MAC are always completed, and the other slots of an aborted send are discarded.

Stopped PHY clock
~~~~~~~~~~~~~~~~~

The clocks unit watches each RXC from the core domain. When it sees no edge for
300 core cycles (4 µs), it holds the port (``port_flush``) and holds the port's
receiver in reset. While the port is held:

* its queued descriptors, and any descriptor posted to it, end with an aborted
  status in queue order,
* fetch issues no read for it and keeps each tag until its completion arrives or
  the link is reset,
* the running send ends with an aborted status once its outstanding completions
  have arrived, and its slots that are not yet on their way to the MAC are
  discarded,
* the transmitter keeps running on the gtx clock, so frames already in the MAC
  leave complete, once transmit enable is set if it is clear.

The port is released when RXC has run steadily for 75,000 core cycles (1 ms) and
the port holds no send. The other three ports are not affected.

Faults while transmit is disabled
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A port flush and a link loss abort the port's queued and running sends by the
rules above whether transmit enable is set or clear. A flush follows a stopped
PHY clock, and so a PHY reset that you assert in PHY_RESET, which is assumed to
stop RXC (a property of the PHY, whose data sheet has not been checked, and not
a figure of the Board hand-off). Frames whose copy into the transmit FIFO has
ended count as handed to the MAC, stay in the FIFO, and leave when the bit is
set.

A copy into the transmit FIFO that belongs to an aborted send, and that has
begun but not ended, is cut in any cycle in which the bit is clear, from the
cycle after the abort until the copy ends, whether the bit was cleared before
or after the abort. A copy whose last word is taken in the cycle of the abort
has ended and is not cut. Without the cut the copy could wait for room in a full FIFO until the
bit is set again. The MAC discards the words of that frame already written, the
frame does not count as handed to the MAC, and its send ends with an aborted
status that counts only the segments before it. A copy that is not part of an
aborted send is never cut. The abort therefore ends, and the port is released,
without waiting for the bit.

Link loss
~~~~~~~~~

The link goes down on any fault listed in the Interface of the segmentation
offload card, section Link words, on a read that has been outstanding for 100 µs
(detected between 100 µs and 117 µs), and when the link_rx clock stops for 300
core cycles. Both link domains are then reset, and the card:

* frees all tags and drops the read requests that have not left the card,
* takes nothing more from the posted FIFO until the link is up again, drops the
  rest of a posted packet that it has begun to take, and drops the completion
  of every register read that has not left the card,
* ends all started and queued sends with an aborted status, keeping the
  frames already handed to the MACs,
* toggles its epoch at the start of the next training, so a completion for a read
  issued before the loss is dropped before it reaches a ring,
* trains again, and after training sends the statuses of the port that you have
  not received, the aborted ones included.

The card keeps the last 16 statuses of each port. After training it resends, in
their original order and ahead of any new status, each kept status of a port
that followed the send id named in your training words, or all of them when you
name none. A send whose descriptor was still in the posted FIFO when the link
went down is lost with the FIFO and gets no status. After training the card's
training words name the last send that it accepted on each port, so you post
again each later send of that port that has no status. Every packet that you
post after training is decoded from its own header. A register write or
template update posted after your last completed register read may have been
lost, and a register write of several words may have been applied only in part,
so you post each of them again. A register read still pending at the loss is
not answered, and you post it again. A lost marker is seen
within 65.5 µs and a stalled read within 117 µs, and training takes about 250
µs, so the link is back within 1 ms (Rates, sizes and margins, section Link
retraining).

Received frames are not aborted. While the link is down they wait in the
receive buffers, and each port sends PAUSE as its buffer fills, as it does when
you hold back receive credits. A frame that has left its receive buffer but has
not reached you whole when the link goes down is lost. It was counted in
RX_FRAMES when it was stored, so RX_FRAMES less the frames that you received
gives the frames lost with the link. A frame that finds no room in its buffer is
dropped and counted in RX_DROPPED. After training the waiting frames follow in
their order.

When either side loses alignment during training, both sides start training
again (Interface of the segmentation offload card, section Training). The card
sees its own loss within four blocks, and the host sees the card's normal
pattern within a block. A single loss therefore adds at most the part of the
training already done, so the link is back within 117 + 250 + 250 = 617 µs.

Resets
------

Each clock domain has its own reset, asserted asynchronously and released through
a synchronizer on its own clock. The sequence at power-on, the causes of each
reset and the crossings are in Clock and reset plan. No port of a unit accepts a
transfer while the logic behind it is in reset. A dual-clock FIFO holds both
its sides in reset while either side is, and each side reports ready only after
both have left reset, so a transfer offered in the first cycle after a reset ends
waits until the far side runs.

The table gives what a reset of each domain alone does. In the card the sram and
gtx domains are reset together (PLL A out of lock), and the link domains follow
the core, but each is tested alone.

.. list-table::
   :header-rows: 1

   * - Domain
     - Cleared
     - Seen by the rest of the card and by you
   * - core
     - Every register (to its reset value), counter, queue, flow cache, send
       context, slot and kept status. Both sides of the posted, tag-done,
       card-to-host, MAC transmit, MAC receive and SRAM request and response FIFOs.
       The PHY resets are asserted for the duration.
     - Both link domains are reset and the link trains again. Sends in the card
       end without a status, and the card's training words name no last send
       id, so you treat each send without a status as aborted. An update that
       had not retired may be partly written, so you write again each template
       written after your last completed register read. Frames waiting in the
       MAC transmit FIFOs are discarded and a frame on the wire is ended with
       TX_ER.
   * - sram
     - The SRAM controller and both sides of its request and response queues.
       Requests not yet answered are lost.
     - The controller accepts no request until the sram side runs. Then each
       flow cache empties and restarts its pending fill, and the queue manager
       writes an unretired template update again as a whole burst, ahead of any
       fill. A register read of the template window is issued again. Running
       sends keep their copied templates. You see only a delay.
   * - gtx
     - The four MAC transmitters, their PAUSE state and both sides of the four
       transmit FIFOs.
     - The frame on the wire stops, because its clock is the one that failed,
       and fails its FCS at the PHY's link partner. Frames waiting in a
       transmit FIFO (at most 16 KB a port) are lost after they were counted as
       handed to the MAC, and TCP recovers them. The segmenters
       wait (``tx_ready`` low) until the FIFOs run again. The transmit enable
       synchronizers clear to disabled, and take the bit from PORT_CONTROL,
       which keeps its value, within two gtx cycles after the reset, before a
       frame can be whole in the emptied FIFO. A port whose bit is clear thus
       stays stopped, loses the frames that waited in its FIFO, and sends
       PAUSE frames as before.
   * - rx0 to rx3
     - One MAC receiver and both sides of its receive FIFO.
     - A frame being received is dropped without being counted. Transmit and the
       other ports continue.
   * - link_rx
     - Link receiver, training state, both sides of the posted and tag-done FIFOs.
     - The link goes down and trains again, with the link-loss aborts and the
       rule for received frames above.
   * - link_tx
     - Link transmitter, both sides of the card-to-host FIFO.
     - The packet being sent is cut, you see a link fault, and both sides train
       again with the link-loss aborts and the rule for received frames above.

Update control
--------------

The SPI flash holds two images, the shipping image as the fallback and the field
upgrade as the primary. The flash is a Winbond W25Q128JV (16 MB, JEDEC
identification ``EF 40 18``, 256-byte pages, 4 KB sectors). Both images are
built with ecppack from committed sources, and ``make flash`` assembles the
flash file with ecpmulti, reads it back and checks it (Board hand-off, section
SPI flash).

ecpmulti places the first bitstream it is given at address 0 and each further
one at the address named for it, so the shipping image comes first and the
primary second. It writes 256 bytes of 0xFF ahead of each image, as the vendor's
tools do, and the device skips them while it looks for the bitstream preamble
(Project Trellis documentation, section Bitstream format). It writes each image
uncompressed, whatever the input, with the multiboot bit (bit 20) of control
register 0 set and with a BOOTADDR word that holds bits 23:16 of the next image's
address. The shipping image's BOOTADDR points at the primary, and the primary's
points back at address 0. Nothing else in an image changes, and the flash file
ends with the primary image.

.. list-table:: Flash map
   :header-rows: 1

   * - Range
     - Content
     - Written by update control
   * - ``0x000000`` to ``0x0000FF``
     - 0xFF
     - Never
   * - ``0x000100`` to ``0x3FFFFF``
     - Shipping image (fallback), BOOTADDR ``0x400000``, then 0xFF
     - Never
   * - ``0x400000`` to ``0x4000FF``
     - 0xFF
     - Yes
   * - ``0x400100`` to ``0x7FFFFF``
     - Primary image, BOOTADDR ``0x000000``, then 0xFF
     - Yes
   * - ``0x800000`` to ``0xFFFFFF``
     - Unused, erased
     - Yes

An uncompressed image of the LFE5U-85F carries all 13,294 configuration frames,
so its size hardly depends on the design: 2,136,345 bytes for release 1.0
(``make flash`` with that bitstream as both images), which with its padding
fills 51 % of a 4 MB region. The check refuses an image that does not fit its
region and a file larger than the flash.

At power-up the device configures from address 0 and so loads the shipping
image. Because that image has multiboot set, a pulse on PROGRAMN makes the
device load the image at its BOOTADDR, which is the primary. From the primary,
the same pulse loads the shipping image again. For the dual boot feature of the
device, in which it loads a golden pattern when the first pattern is corrupted
(LatticeECP3, LatticeECP2/M, ECP5 and ECP5-5G Dual Boot and Multiple Boot
Feature, section Introduction), ecpmulti writes a jump to the golden image into
the last 256 bytes of the flash, but only when it is given a golden image. It
then places the first input at address 0 as the image loaded at power-up and the
golden image second. That layout does not fit this card, because the shipping
image must lie below 0x400000, where update control never writes, and because
the jump table at 0xFFFF00 would lie where it does write. The flash file
therefore has no jump table, and the flash map follows ecpmulti's plain
multiboot layout. Note that a primary that fails to load does not bring the
shipping image back by itself. The device loads the shipping image again at the
next power-up, because power-up always starts at address 0. This has not been
tried on a device.

You reach the flash through FLASH_CONTROL and FLASH_DATA. A transaction is the
bytes written between selecting and deselecting the flash, and its first byte is
the command. The card refuses any program or erase command whose address is
below 0x400000, and each command that is not in the table, so update control
cannot write the fallback region or change the flash's protection. The card holds
a program or erase command and its three address bytes until the last of them
has been written, and pulls chip select low only when the address is allowed.
The flash therefore sees no byte of a refused transaction. The refused bit is
set by the byte that is refused, which is the command byte of a command that is
not passed and the last address byte of a program or erase below 0x400000. It
stays set, also after you deselect, until you select the flash again.

.. list-table:: FLASH_CONTROL (``0x030``)
   :header-rows: 1

   * - Bits
     - Write
     - Read
   * - 0
     - 1 selects the flash and starts a transaction, 0 ends it (chip select high)
     - Selected
   * - 1
     - Ignored
     - Busy, a byte is being shifted
   * - 2
     - Ignored
     - Refused, the transaction was refused and no further byte reaches the flash
   * - 31:3
     - Ignored
     - Zero

.. list-table:: FLASH_DATA (``0x034``)
   :header-rows: 1

   * - Bits
     - Write
     - Read
   * - 7:0
     - Next byte of the transaction, shifted out while the byte received is shifted in
     - Last byte received
   * - 8
     - Ignored
     - Busy
   * - 31:9
     - Ignored
     - Zero

.. list-table:: Commands passed to the flash
   :header-rows: 1

   * - Commands
     - Passed
   * - ``0x03``, ``0x0B`` (read), ``0x05``, ``0x35`` (status), ``0x9F`` (identification), ``0xAB`` (wake), ``0x06``, ``0x04`` (write enable and disable), ``0x66``, ``0x99`` (reset)
     - Always
   * - ``0x02`` (page program), ``0x20``, ``0x52``, ``0xD8`` (4 KB, 32 KB and 64 KB erase)
     - Only when the 24-bit address is 0x400000 or above

The card shifts in SPI mode 0 at the core clock divided by 8 (9.4 MHz), through
USRMCLK and the configuration pins of bank 8. A write to FLASH_CONTROL or
FLASH_DATA while the busy bit is set is ignored, so you poll busy before each
byte. A read of FLASH_DATA while a byte is shifting returns the byte received
before it. Bits 7:0 are undefined after a byte that the flash does not answer
(a command or address byte), because nothing drives MISO then.

An erase or a page program runs inside the flash after chip select has risen,
and the card takes no part in it. Every register access completes as usual in
that time. You read the flash's status (``0x05``) until bit 0 (write in
progress) is clear before the next command, because the flash ignores any other
command until then. The host needs none of the flash's erase or program times.

To update, erase the primary region, program it page by page with the flash
file's bytes from 0x400000 on, padding included, read it back, and then write
the reboot key to REBOOT. The card drives PROGRAMN low for 128 core cycles
(1.71 µs), and the device loads the image at the running image's BOOTADDR, so the
shipping image loads the primary and the primary loads the shipping image. A
write of any other value, and the key written while PROGRAMN is low, is ignored.
VERSION tells you which image runs. If the host link does not train again after
the reboot key, the primary has not loaded, and the card comes up in the
shipping image at the next power-up.

Field upgrade
-------------

The field upgrade is a second image, release 2.0, that adds VXLAN encapsulation.
It is loaded as the primary image, and the shipping image stays in the flash as
its fallback. Everything that the shipping image does, the upgrade does in the
same way, and every register keeps its address and meaning. VERSION bits 31:16
read 1 in the shipping image and 2 in the upgrade, which is how you tell them
apart.

Encapsulated flows
~~~~~~~~~~~~~~~~~~

In the upgrade, a flow whose template sets bit 10 of the control word is
encapsulated. Each inner segment (TCP, or from release 4.0 also UDP) is then built exactly as a plain segment of
the same template would be, with both inner checksums, and is wrapped in outer
Ethernet, IPv4, UDP and VXLAN headers of 50 bytes (14 + 20 + 8 + 8). The outer
header carries no VLAN tag, and its IPv4 header has no options. The outer bytes
come from template words 48 to 60. For each segment the card writes the outer
IPv4 total length, identification, flags and fragment offset (``0x40 0x00``,
DF set) and header checksum, the UDP length and a zero UDP checksum. It copies
every other outer byte, the UDP source port included. The outer fields are given
in the Interface of the segmentation offload card, section Encapsulation.

The inner MSS is the template's MSS less 50, so segment ``k`` carries the
payload from offset ``k × (MSS − 50)``, and its sequence number is the
descriptor's plus that offset. The inner IPv4 identification is the descriptor's
plus ``k``, as for a plain flow. The outer identification is the
descriptor's identification plus the segment index, for inner IPv4 and inner
IPv6 flows alike, so that no two segments of a send share an outer
identification. Every outer datagram is atomic, so its identification need not
be unique across sends or flows, and for an inner IPv6 flow you may write any
value in the descriptor's identification.

Because the outer header adds 50 bytes and the inner MSS loses 50, every full
segment of an encapsulated flow is exactly as long as the plain full segment of
the same template, and no frame is longer than header length + MSS (2,044 bytes
at most). A long send can be cut into more segments than on a plain flow, and
then it takes more frames and more wire bytes (a 65,536-byte send at an MSS of
1,460 takes 47 frames instead of 45 and 3.6 % more wire bytes, Rates, sizes and
margins, section Encapsulated sends). The smallest encapsulated frame is
50 + 54 + 1 = 105 bytes for a TCP flow and 50 + 42 + 1 = 93 bytes for a UDP flow
of release 4.0, so an encapsulated frame is never padded.

The outer IPv4 packet of a full segment is header length + MSS − 14 bytes. With a
54-byte inner header and an MSS of 1,460 it is 36 + 54 + 1,410 = 1,500 bytes. For
an encapsulated template you keep the header length plus the MSS at most 1,514
bytes, so that the outer IPv4 packet stays within 1,500 bytes. An inner VLAN tag
is not allowed with encapsulation, because an encapsulating endpoint should
leave it out (Virtual eXtensible Local Area Network (VXLAN): A Framework for
Overlaying Virtualized Layer 2 Networks over Layer 3 Networks, section 6.1), and
because it would take a full segment at an MSS of 1,460 to a 1,504-byte outer
packet.

A send on an encapsulated flow is rejected when it starts, with zero segments
and nothing on the wire, when its MSS is 50 or less or when its template also
sets bit 9 (VLAN tag present). The template write itself is accepted, as is
every template write. The rules of a legal template in each image are listed in
the Interface of the segmentation offload card, section Flow template.

Plain and encapsulated flows run side by side on every port. When a send starts,
the encapsulation bit and the outer bytes are copied into the send context with
the rest of the template, so a template rewritten from plain to encapsulated, or
back, changes only the sends that start after the write has retired. A send
queued before the write can leave in either form, and an update of the outer
words alone after the one that sets bit 10 leaves a window in which the old
outer bytes are sent. Before you change bit 10, you therefore wait for the
statuses of every earlier send on the flow, and you write words 48 to 60 in the
same template write as the control word, or before it.

The slot and the fill
~~~~~~~~~~~~~~~~~~~~~

An encapsulated frame is built in its line-buffer slot in wire order, from slot
byte 0.

.. list-table:: Slot of an encapsulated segment
   :header-rows: 1

   * - Slot bytes
     - Content
   * - 0 to 49
     - Outer Ethernet, IPv4, UDP and VXLAN headers
   * - 50 to header length + 49
     - Inner header
   * - From header length + 50
     - Payload, inner MSS bytes or fewer

The rotator therefore places the payload 50 bytes later than for a plain flow,
and the slot is copied to the MAC from byte 0 as before. The 2 KB slot and the
template limit (header length plus MSS at most 2,044 bytes) stay as they are.

A fill for an encapsulated flow reads template words 48 to 60 after the control
word and the header words, 13 more words than for a plain flow. This takes the
worst fill load from 82.1 % to 88.1 % of the SRAM arbiter (Rates, sizes and
margins, section SRAM template fills). Each flow cache entry already holds 64
words (the cache is 16 entries of 64 words of 32 bits in two EBRs), so the outer
words need no more cache memory.

Reserved bits and fallback
~~~~~~~~~~~~~~~~~~~~~~~~~~

Both images reject a send whose template sets a control word bit that the image
does not define: bits 10, 15:11 and 31:30 in the shipping image, and bits 15:11
and 31:30 in the upgrade. A board that has fallen back to the shipping image
therefore rejects every send of an encapsulated flow (result 3, zero segments,
nothing on the wire) and never sends one unwrapped to the inner addresses.
Template words 48 to 63 are stored and read back through the template window
like every other template word, but the shipping image never uses them.

You read VERSION after each configuration and set bit 10 only when bits 31:16
read 2 or more. After a fallback (bits 31:16 read 1), you move encapsulated flows to
encapsulation in software. You never move them to plain flows, which would put
frames addressed to the overlay onto the underlay network.

The upgrade adds no register. Registers ``0x000100`` to ``0x000FFF``, port
offsets ``0x40`` to ``0xFF`` and ``0x200000`` to ``0x2FFFFF`` stay reserved in
both images, template words 61 to 63 stay unused, and control word bits 15:11
and 31:30 stay reserved.

Size and closure
~~~~~~~~~~~~~~~~

The upgrade may grow each header generator and each segmenter by a tenth at
most, in LUTs and in EBRs alike, over the synthesized figures of the same unit
in the shipping image. Both figures are recorded with the upgrade's run. Against
the estimates the limit works out as follows.

.. list-table:: Growth limit of the upgrade, four ports
   :header-rows: 1

   * - Unit
     - LUT estimate
     - Estimate plus a tenth
     - EBRs in the shipping image
     - EBRs the upgrade may add
   * - Header generators
     - 6,000
     - 6,600
     - 8 (two a port, the flow cache)
     - None, because a tenth is 0.8
   * - Segmenters
     - 16,000
     - 17,600
     - 16 (four a port, the line-buffer slots, ``runs/ooc-01``), against an estimate of 48
     - None, because a tenth is 1.6 and an EBR added to one port is added to all four

The whole design then stays at most 54,100 + 600 + 1,600 = 56,300 LUTs (67.3 %
of 83,640). The upgrade must close again on the same pins, clocks and floorplan,
and it is packed as the primary image beside the shipping image.

Jumbo frames
------------

Release 3.0 adds jumbo frames on all four ports, in both directions, for
storage networks that run an MTU of 9,000 bytes. It is loaded as the primary
image in place of release 2.0, and the shipping image stays the fallback.
Everything that release 2.0 does, release 3.0 does in the same way, VXLAN
included, and every register of release 2.0 keeps its address and meaning.
VERSION bits 31:16 read 3.

Frame limit
~~~~~~~~~~~

The card sends and receives frames of up to 9,018 bytes without FCS (9,022
bytes with it), with or without a VLAN tag. An MTU of 9,000 gives 9,018-byte
frames with FCS, or 9,022 bytes with a VLAN tag, so both fit.

.. list-table:: Frame limits
   :header-rows: 1

   * - Rule
     - Releases 1.1 and 2.0
     - Release 3.0
   * - Legal template, header length plus MSS
     - At most 2,044 bytes
     - At most 9,014 bytes, or 9,018 with a VLAN tag
   * - Largest received frame that is checked and delivered, without FCS
     - 1,522 bytes
     - 9,018 bytes
   * - Longer received frame
     - Dropped, and counted in RX_DROPPED, or in RX_FCS_ERRORS once the MAC
       has cut it at 1,536 bytes
     - Dropped and counted in RX_OVERSIZE only, whatever its FCS

The template limit keeps the IP packet of every send frame within 9,000 bytes.
With 20-byte TCP headers an IPv4 flow can use an MSS of up to 8,960 (a 54-byte
header, or 58 bytes with a VLAN tag) and an IPv6 flow up to 8,940 (a 74-byte
header), and one byte more is rejected. A send whose template breaks the limit
is rejected when it starts, with zero segments and nothing on the wire, as in
every image. An encapsulated flow keeps the rules of the field upgrade, so its
frames also stay within header length plus MSS, and its inner MSS is the MSS
less 50. Its template has no VLAN tag, so its outer IPv4 packet also stays
within 9,000 bytes.

On receive the card accepts 9,022 bytes with FCS whether the frame is tagged or
not, as earlier images accept 1,522 bytes without FCS either way. An untagged
frame of 9,019 to 9,022 bytes with FCS is above an MTU of 9,000 and is still
delivered, so that the limit is one figure that the MAC can apply before it
parses the frame.

The limits are fixed rather than set per port, because the buffer sizes and the
PAUSE levels below are derived from them and a smaller limit would free nothing
in the card. You bound your own send frames with each template's MSS, and the
link partner bounds its frames with its MTU. A frame longer than the limit is
not passed on in part.

You read VERSION after each configuration and write a template whose header
length plus MSS exceeds 2,044 bytes only when bits 31:16 read 3 or more. After
a fallback to the shipping image such a template is rejected on every send
(result 3), so no frame leaves the card in a form that you did not ask for, and
you return the flow to an MSS that fits 2,044 bytes. Received frames longer
than 2,040 bytes reach you split into several packets (next section), which a
driver for an earlier image does not expect, so you also check VERSION before
you enable jumbo frames at the link partner.

Delivery of a received frame
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A link packet carries at most 255 payload words, so a received frame of ``F``
bytes reaches you as ``ceil(F / 2,040)`` received-frame packets. Packet ``k``
carries frame bytes ``2,040 × k`` onwards, 255 words in every packet but the
last. Every packet of the frame carries the port, the frame length and the check
result, with its own packet index and a bit that says whether more packets of
the frame follow (Interface of the segmentation offload card, section Packets).
A frame of at most 2,040 bytes is one packet, exactly as in release 2.0.

All packets of a frame are stored before the first of them is sent, so a frame
still reaches you only after all of it has been checked. The card-to-host
arbiter puts a received-frame packet into the 1,024-word card-to-host FIFO only
while at most 258 words (129 beats) wait in it, so a read request or a status
never waits behind more than two received-frame packets (Rates, sizes and
margins, section Fetch window). The packets of one port
arrive in order, with no packet of another frame of that port between them.
Packets of other ports, read requests and statuses can come between them. Each
packet takes its own receive credits (one word for the header and one for each
payload word), so you can free the credits of a packet before the rest of its
frame has arrived.

Buffering
~~~~~~~~~

A 9,018-byte frame does not fit the 2 KB slots, the 4 KB MAC FIFOs or the
8 KB receive buffers of release 2.0, so the stores of each port change as the
table gives. The block RAMs of the device are counted in Rates, sizes and
margins, section Block RAMs.

.. list-table:: Stores of one port that release 3.0 changes
   :header-rows: 1

   * - Store
     - Release 2.0
     - Release 3.0
   * - Line buffer
     - 4 slots of 2 KB
     - 4 slots of 4 KB (16 KB). A segment takes 1, 2 or 3 consecutive slots
   * - MAC transmit FIFO
     - 4 KB, whole frames
     - 16 KB, whole frames
   * - MAC receive FIFO
     - 4 KB, whole frames
     - 4 KB, cut-through
   * - Receive buffer
     - 8 KB
     - 32 KB

A segment takes as many consecutive slots as its own frame needs, one for a
frame of up to 4,092 bytes, two up to 8,188 bytes and three up to 9,018 bytes,
and the slots wrap from the last to the first. The segmenter takes the frame
length from the header length and the smaller of the MSS and the bytes of the
send still to come, so a short send on a jumbo flow takes one slot, and frames
of up to 4,092 bytes keep four segments in the line buffer as in release 2.0. A
full jumbo segment leaves one slot free, so the next one is filled only after
its copy to the MAC has ended. The derivation in Rates, sizes and margins,
section Jumbo frames on the send path, shows that each frame still follows the
one before it after exactly 12 gap bytes.

The MAC receive FIFO passes each frame on as it arrives, so a whole jumbo frame
need not wait in it, and the receive check stores the frame in the receive
buffer at line rate. The MAC ends every frame with a last word that says
whether the frame is good and, when it is not, why (bad FCS, too long, no room
in the FIFO, or a PAUSE frame). A good frame that finds the FIFO full before
its first word gets its last word once the FIFO has room again, between later
frames, while a bad or oversize frame lost that way is not counted. The receive check drops a frame that is not
good and rewinds its buffer to the frame's start, so none of it reaches you.
The counters are kept as before, with RX_OVERSIZE for frames that are too
long.

The PAUSE levels of the receive buffer (section Receive path) are derived for
jumbo frames both ways. The card's own PAUSE frame can wait behind a 9,018-byte
send frame, and the partner can finish a 9,018-byte frame after it, so the
request level leaves room for both (Rates, sizes and margins, section Receive
buffer and PAUSE), and a partner that honors PAUSE never loses a frame for lack
of room.

Resets and faults
~~~~~~~~~~~~~~~~~

Every rule of Faults and aborts and of Resets holds with jumbo frames. A reset
of the gtx domain can now lose up to 16 KB of frames waiting in a transmit
FIFO. A frame that is being copied into the FIFO when the FIFO is cleared is
dropped whole, because the MAC discards the rest of its words, and its segment
still counts as handed to the MAC, as the frames in the FIFO do. A reset of an
rx domain, or a PHY clock that stops, cuts the frame being received, and the
receive check drops the part already stored without counting it.

A link loss clears the card-to-host FIFO, so every packet in it is lost with the
packet on the wire. The card-to-host arbiter takes each received frame out of
its receive buffer one packet at a time. At the link loss it reads the rest of
the packet that it is taking out of the buffer and discards it, and it takes no
packet until the link is up again. A packet that it had not begun stays in the
buffer. For a frame of ``n`` packets of which packet ``k`` is the last that the
arbiter began before the loss:

* packets 0 to ``k`` reach you only if they passed the link before it went down,
* packets ``k + 1`` to ``n − 1`` follow after training, each once, in index order,
  before any later packet of the port, with the frame's port, length and check
  result,
* the port's later frames follow whole from index 0, in order.

When ``k`` is ``n − 1`` nothing of the frame follows, and a frame of which the
arbiter had begun no packet is delivered whole. A frame of which you hold only
some packets is lost whole, because you discard the packets that follow
(Interface of the segmentation offload card, section Packets).

Size and closure
~~~~~~~~~~~~~~~~

Release 3.0 uses 178 of the 208 DP16KD (Rates, sizes and margins, section Block
RAMs). It keeps the pins, I/O settings, banks and clocks of the shipping image.
The floorplan changes only where the new block RAMs need room (Floorplan,
section Block RAM use), and it is packed as the primary image beside the
shipping image.

Release 4.0
-----------

Release 4.0 adds UDP segmentation on every port and puts the transmit enable
bit into effect (section Transmit enable). It is loaded as the primary image in
place of release 3.0, and the shipping image stays the fallback. Everything
that release 3.0 does, release 4.0 does in the same way, VXLAN and jumbo frames
included, with the same pins, I/O settings, banks, clocks and registers.
VERSION reads ``0x0004_0001``, so bits 31:16 read 4.

UDP flows
~~~~~~~~~

A flow whose template sets control word bit 11 is a UDP flow. A send on it is
cut at the MSS exactly as a TCP send, and each segment leaves as a complete UDP
datagram of MSS payload bytes, or the rest of the send for the last one, behind
an Ethernet header with an optional VLAN tag, an IPv4 or IPv6 header and an
8-byte UDP header. The card writes the IP lengths, the IPv4 identification and
header checksum, the UDP length and the UDP checksum of each datagram, and it
copies the ports and every other byte from the template. A UDP checksum that
comes out as zero is sent as ``0xFFFF``. The card never fragments a datagram,
and the descriptor's sequence number, acknowledgement number, window and flags
are not used for a UDP flow. The fields, the header layout and the legal
template are given in the Interface of the segmentation offload card, sections
Flow template and UDP flows.

The header of a UDP flow must end exactly after the UDP header. Its length
must equal 14 + IHL × 4 + 8 for IPv4, with IHL taken from header byte 14, or
14 + 40 + 8 = 62 for IPv6, each 4 bytes more with a VLAN tag (IHL from byte
18), and a send whose template breaks this is rejected (result 3). An IPv4
header without options therefore needs 42 bytes (46 tagged) and an IPv6 header
62 (66 tagged). The smallest legal header of a UDP flow is thus 42 bytes,
against 54 for TCP, and the frame limit of release 3.0 applies unchanged, so an
IPv4 flow can use an MSS of up to 8,972 and an IPv6 flow up to 8,952. A datagram
of fewer than 18 payload bytes over IPv4 without a VLAN tag makes a frame
shorter than 60 bytes, which is padded with zeros outside both checksums (a
one-byte payload gives a 43-byte frame, sent as 60 bytes).

A flow that sets bits 10 and 11 is an encapsulated UDP flow. Its inner
datagrams are cut at the MSS less 50 and wrapped in the outer Ethernet, IPv4,
UDP and VXLAN headers of the field upgrade, with the same outer fields and
rules (section Encapsulated flows). Its smallest frame is 50 + 42 + 1 = 93
bytes, which is never padded.

TCP, UDP and encapsulated flows of both kinds run side by side on every port.
Bit 11 is copied into the send context with the rest of the template when a
send starts, so a rewrite between TCP and UDP follows the rule for bit 10: it
changes only the sends that start after the write has retired, and you wait
for the statuses of every earlier send on the flow, with transmit enabled,
before you change the bit.

The receive path is that of release 3.0, which already checks UDP checksums.

The rate requirements of the card (line rate at an MSS of 1,460 with fragments
of 256 bytes or more, and 70 % with 64-byte fragments) are TCP requirements.
For UDP flows release 4.0 targets line rate at a template MSS of 1,316 and
above, over IPv4 and IPv6, plain, tagged and encapsulated, and it targets line
rate down to an MSS of 188 (one transport-stream packet a datagram) over IPv4.
The smallest MSS at which every port keeps line rate is measured by the long
case ``long_udp_smallest_mss``. It steps the MSS from 1,316 down to 40 over
42-byte IPv4 headers, and every port held exactly line rate at every step, so
the smallest line-rate MSS is 40 or less (82-byte frames), well below the
target of 188 (``runs/rate-06``). Smaller values were not tried. UDP sends of
64-byte fragments are not a target of this release and are not measured unless
a run says so. The figures are derived in Rates, sizes and margins, section UDP
sends.

Fallback
~~~~~~~~

Releases 1.1 to 3.0 do not define bit 11, so they reject every send of a UDP
flow as a send with a reserved bit set (result 3, zero segments, nothing on the
wire), and a template written for release 4.0 fails visibly in an earlier
image. You read VERSION after each configuration and set bit 11 only when bits
31:16 read 4 or more, and likewise rely on transmit enable only then. After a
fallback you segment UDP flows in software.

Protocol models
---------------

The message and fetch-ahead protocols were model-checked before their RTL was
written, with two Murphi models that ``make model`` runs. Each model is at the
smallest size at which requests collide, and each design rule it relies on is a
constant that is 1 in the card, so that a rule can be switched off to see its
counterexample.

.. list-table::
   :header-rows: 1

   * - Model
     - Size
     - Rules the card must keep
     - Checked
   * - Messages
     - 2 ports, 2 tags a port, 1 flow, 4 send ids, 2 outstanding sends, 2 kept statuses, one link loss, one port hold, one sram reset, one template write
     - Completions of a stale epoch are dropped. A held port keeps its tags until
       completion or link reset. Aborts follow queue order. The flow is dropped
       with the burst. A reissued template burst goes ahead of every fill. A
       dropped fill is discarded on return. Kept statuses are resent.
     - A completion lands only in its own read's reservation, no frame carries
       another read's data or a torn template, statuses stay in order, every
       posted send gets its status, every template write retires
   * - Fetch-ahead pipeline
     - 2 ports, 2 tags a port, 3 ring words, 2 credits, reads of up to 2 words
     - Stage 2 checks tags, ring space and credits again. A port granted in one
       cycle is not eligible in the next. Stage 1 counts the credit that stage 2
       is taking.
     - No tag, ring word or credit is committed twice, every waiting read is
       eventually issued, and no port is overtaken more than twice

The models leave out data widths, byte lanes, timing and the card-to-host
arbiter. Each counterexample found while writing them is a test of the unit
that it concerns.

Figures reconciled with the requirements
----------------------------------------

Where the requirements give a figure twice, the external one is kept and the
arithmetic is recorded here.

.. list-table::
   :header-rows: 1

   * - Figure
     - Arithmetic
     - Kept
   * - About 54,000 LUTs
     - The unit estimates add to 3,500 + 3,000 + 12,000 + 16,000 + 6,000 + 1,200
       + 8,000 + 3,600 + 800 = 54,100 LUTs, 65 % of the device's 83,640. The two
       agree within 0.2 %.
     - 54,100, the unit table
   * - 122 block RAMs
     - 4 + 8 + 20 + 48 + 8 + 2 + 16 + 16 = 122 of 208 EBRs (59 %)
     - 122
   * - RGMII, 12 pins a port
     - TXC, TX_CTL, TXD[3:0], RXC, RX_CTL and RXD[3:0] are 6 + 6 = 12, so four
       ports take 48 pins, and MDC, MDIO and four PHY resets add 6
     - 12
   * - SRAM, about 64 pins
     - DQ[35:0] 36, A[18:0] 19, CLK, CE#, WE#, ADV/LD# and OE# 5, BW#[3:0] 4,
       which is exactly 64. A[18:0] addresses 512K words of 32 data bits, 2 MB,
       of which the 4,096 templates of 256 bytes take 1 MB.
     - 64
   * - Sends of up to 64 KB from up to 16 buffers
     - 64 KB is 65,536 bytes, one more than a 16-bit field holds. The total length
       is 17 bits, and a fragment length of 0 means 65,536.
     - 65,536
   * - 64-byte fragments limit a send to 1 KB
     - 16 × 64 = 1,024 bytes
     - 1,024
   * - Host link
     - 10 lanes × 500 Mb/s = 5.0 Gb/s, which is 40 bits a 125 MHz cycle from
       250 MHz edge clocks with DDR gearing
     - 5.0 Gb/s
   * - Core engines
     - 32 bits × 75 MHz = 2.4 Gb/s a port against about 1 Gb/s of frame bytes
     - 2.4 Gb/s
   * - Retraining within 1 ms
     - 117 µs to detect a stalled read, plus about 250 µs of training, is 367 µs
     - 1 ms, met
