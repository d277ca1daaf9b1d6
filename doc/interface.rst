Interface of the segmentation offload card
==========================================

The card is seen by the host through its link, by the network through four RGMII
ports, and by its SRAM through a 36-bit pipelined bus. This document fixes every
bit that crosses those boundaries and every register. A testbench that follows it
needs nothing else. Bytes are numbered little-endian within a word throughout
(byte lane ``k`` of a word is bits ``[8k+7:8k]``), and network fields are
big-endian within the frame as usual.

Host link
---------

Lanes and blocks
~~~~~~~~~~~~~~~~

Each direction has ten data lanes and a forwarded clock, 500 Mb/s a lane. The
gearing cells give four bits a lane each fabric cycle at 125 MHz. In a lane
nibble, bit 0 is the earliest on the wire. The 40-bit cycle word carries lane
``i`` in bits ``[4i+3:4i]``.

Eight consecutive cycle words form a 320-bit block, cycle ``c`` in bits
``[40c+39:40c]``. Block bits ``[64w+63:64w]`` are link word ``w`` (0 to 4), and
word 0 is sent first. Each lane therefore carries 32 bits of every block.

The transmitter sends its clock edge-aligned with the data. The receiver delays
each data lane with its own DELAYF and trains.

Training
~~~~~~~~

Training has two phases.

In the alignment phase every lane of the transmitter carries the same 32-bit
pattern in every block, bit 0 of the pattern in the first bit time of the block.
The pattern is ``ALIGN_PATTERN = 0x3A5C96E1`` while the sender's own receiver is
not yet aligned, and its inverse (``0xC5A3691E``) once it is. The 32 rotations of
the pattern and of its inverse are all distinct, so a receiver finds its bit slip
(0 to 3), its cycle within the block (0 to 7) and the skew between lanes from
the pattern alone. The lanes may arrive up to four cycles (16 bit times) apart,
earliest to latest. The receiver sweeps each lane's DELAYF taps, finds the
window of taps over which the lane samples the same nibbles block after block,
sets the centre of that window, then slips the lane and delays it to the latest
lane.

A side moves to the word phase when its own receiver is aligned and it has seen
either the inverse pattern or a valid training word from its peer, and it has
sent at least 16 blocks of the inverse pattern. From then on it sends training
words through the gearbox, five a block, word ``w`` of the block with index
``w``.

.. list-table:: Training word
   :header-rows: 1

   * - Bits
     - Field
   * - 63:56
     - Type, ``0x3C``
   * - 55:53
     - Index (0 to 4, the word's position in its block)
   * - 52
     - Ready
   * - 51:8
     - Content by index, below
   * - 7:0
     - CRC-8 of bits 63:8

.. list-table:: Training word content
   :header-rows: 1

   * - Index
     - Sent by the card
     - Sent by the host
   * - 0
     - Bits 51:36 posted FIFO size in words, bits 35:28 register-read slots
     - Bits 51:36 receive buffer size in words, bits 35:28 read-request slots
   * - 1 to 4
     - Port ``index-1``: bit 51 valid, bits 50:35 last send id accepted
     - Port ``index-1``: bit 51 valid, bits 50:35 send id of the last status received

Unused content bits are zero. A side sets Ready once it has received eight
consecutive training words with good CRC-8 and the five indices in order. It
ends training after it has both sent eight training words with Ready and received
one with Ready. The first word after its last training word is an idle word at
word 0 of a block, and that block is block 0 for the marker count. The link is
then up in that direction, and each side's credit counters and the card's status
resend start from the values that the training words gave.

A side restarts its training from the start when its own receiver loses
alignment at any point of training. Its transmitter then goes back to the normal
pattern and its receiver sweeps again. A side that has seen the inverse pattern
or a training word from its peer and then sees the normal pattern restarts in the
same way, because the normal pattern shows that the peer has restarted. A side
therefore never waits for training words from a peer that sends the normal
pattern, which the peer's receiver could not align to. The card takes four
blocks in a row that are neither a pattern nor five good training words as a
loss of its alignment. It also restarts when training has not ended 65,536
link_rx cycles (524 µs) after its receiver aligned.

Link words
~~~~~~~~~~

After training every link word is either a control word, read between packets,
or a payload or trailer word of a packet. The receiver tells them apart by
position alone: a packet header gives the payload length, and the trailer
follows the last payload word.

.. list-table:: Control word types
   :header-rows: 1

   * - Type
     - Name
     - Content
   * - ``0x5A``
     - Idle
     - Bits 55:24 credit update, bits 23:8 zero, bits 7:0 CRC-8
   * - ``0x69``
     - Marker
     - Bits 55:40 marker count, bits 39:8 zero, bits 7:0 CRC-8
   * - ``0x3C``
     - Training
     - As above, never after the link is up
   * - ``0x81`` to ``0x94``
     - Packet header
     - Below

The CRC-8 uses the polynomial x^8+x^2+x+1 (``0x07``), starts at zero, has no
reflection and no final inversion, and is taken over bits 63 down to 8, most
significant bit first.

A marker replaces word 0 of every 1,024th block, counting from block 0. It is
inserted below the packet layer and may fall inside a packet, so the receiver
removes it before framing. Its count starts at 0 after each training and is
incremented by one for every marker. The first marker replaces word 0 of block
1,024 and carries count 0. A marker word in any other position, a
missing marker, a wrong count, a bad CRC-8 on any control word, a bad packet
CRC-32, an unknown type or a training word after the link is up takes the link
down, and both sides start training again.

Packets
~~~~~~~

A packet is a header word, up to 255 payload words and a trailer word.

.. list-table:: Packet header
   :header-rows: 1

   * - Bits
     - Field
   * - 63:56
     - Type
   * - 55:48
     - Payload length in words, 0 to 255
   * - 47:8
     - Fields by type
   * - 7:0
     - CRC-8 of bits 63:8

.. list-table:: Trailer
   :header-rows: 1

   * - Bits
     - Field
   * - 63:32
     - CRC-32 of the packet
   * - 31:0
     - Credit update

The packet CRC-32 uses the polynomial ``0x04C11DB7``, starts at ``0xFFFFFFFF``,
has no reflection and no final inversion, and is taken most significant bit first
over the header word, every payload word and bits 31:0 of the trailer, in that
order. It therefore covers the trailer's credit update.

.. list-table:: Packet types
   :header-rows: 1

   * - Type
     - Direction
     - Name
     - Header bits 47:8
     - Payload
   * - ``0x81``
     - Host to card
     - Posted write
     - 47:24 byte address, multiple of 8; 17:16 first word halves; 19:18 last word halves
     - Data, one 64-bit word for each 8 bytes of address
   * - ``0x82``
     - Host to card
     - Register read
     - 47:24 byte address, multiple of 4; 23:16 read tag
     - None
   * - ``0x83``
     - Host to card
     - Read completion
     - 47:42 tag; 41 epoch; 40 error; 39:31 length minus one; 30:28 host address bits 2:0
     - Read data, placed at its host byte lanes
   * - ``0x91``
     - Card to host
     - Read requests
     - Zero
     - One to eight read-request words
   * - ``0x92``
     - Card to host
     - Received frame
     - 47:46 port; 45:34 frame length bits 11:0; 33:26 check result; 25:24 frame length bits 13:12; 23:21 packet index; 20 more packets follow
     - Frame bytes from the destination address up to and excluding the FCS, at most 255 words
   * - ``0x93``
     - Card to host
     - Send status
     - Zero
     - One to eight status words
   * - ``0x94``
     - Card to host
     - Register read completion
     - 23:16 read tag
     - One word, data in bits 31:0

A received frame of ``F`` bytes is carried in ``ceil(F / 2,040)`` packets.
Packet ``k`` (index ``k``, 0 to 4) carries frame bytes ``2,040 × k`` up to
``min(2,040 × k + 2,039, F − 1)``, byte ``j`` of the packet in byte lane
``j mod 8`` of payload word ``j / 8``, and unused lanes of its last word are
zero. Bit 20 is set in every packet but the last. Every packet of the frame
carries the same port, frame length and check result. A frame of at most 2,040
bytes is one packet with bits 25:20 clear, as in earlier images, whose frames
are at most 1,522 bytes. Bits 19:8 are zero.

When training starts, you discard every frame of which you hold only some
packets, because the card does not send the rest again. The packets of such a
frame that had not begun to leave the card's receive buffer follow after
training, in index order and ahead of the port's next frame, so a port's first
packets after training can carry a packet index above 0 (Specification of the
segmentation offload card, section Jumbo frames). You discard each such packet
up to the next one with index 0.

In a posted write, the two half-enable bits of the first and the last payload word
say which 32-bit halves are written (bit 16 or 18 for bits 31:0, bit 17 or 19 for
bits 63:32). When the packet has one payload word, both pairs apply, and a half
is written only when both pairs enable it. Every other word writes both halves.
A posted write with no payload is legal and does nothing.

A read completion carries the bytes of one read. Its first byte is at byte lane
``address[2:0]`` of payload word 0, and it has
``ceil((address[2:0] + length) / 8)`` payload words. Unused lanes are zero. A
completion with the error bit set carries no payload and ends its send with an
aborted status.

Read-request, status and credit words
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Read-request word
   :header-rows: 1

   * - Bits
     - Field
   * - 63:16
     - Host byte address
   * - 15:7
     - Length in bytes minus one (1 to 512 bytes)
   * - 6
     - Epoch
   * - 5:0
     - Tag (bits 5:4 are the port)

.. list-table:: Status word
   :header-rows: 1

   * - Bits
     - Field
   * - 63:62
     - Port
   * - 61:60
     - Result: 1 done, 2 aborted, 3 rejected
   * - 59:44
     - Send id
   * - 43:28
     - Segments handed complete to the port's MAC, modulo 65,536
   * - 27:0
     - Zero

.. list-table:: Credit update
   :header-rows: 1

   * - Bits
     - Sent by the card
     - Sent by the host
   * - 31:16
     - Posted FIFO words freed since training, modulo 65,536
     - Receive buffer words freed since training, modulo 65,536
   * - 15:8
     - Register-read slots freed since training, modulo 256
     - Read-request slots freed since training, modulo 256
   * - 7:0
     - Zero
     - Zero

Credit updates are cumulative counts, so a receiver simply takes the latest
value, and a lost update costs nothing. A sender may send a packet only while the
credits it would use are free, where free credits are the initial size plus the
freed count minus the count used since training.

.. list-table:: Credit use
   :header-rows: 1

   * - Packet
     - Uses
   * - Posted write
     - One posted FIFO word for the header and one for each payload word
   * - Register read
     - One posted FIFO word and one register-read slot
   * - Read completion
     - Nothing, the card reserved its ring space
   * - Read requests
     - One read-request slot for each request word
   * - Received frame, send status
     - One receive buffer word for the header and one for each payload word
   * - Register read completion
     - Nothing, the host reserved its slot

The card sends a packet only while all of its credits are free, so your receive
buffer size in the training words must be at least 257 words, the largest
packet, and you free the credits of each received-frame packet once you have
taken it, without waiting for the rest of its frame. Credits held back for a
whole jumbo frame (1,138 words) would otherwise stop every later packet of the
card, send statuses included.

Epochs and retraining
~~~~~~~~~~~~~~~~~~~~~

The card's epoch bit starts at 0 after configuration and toggles once at the
start of the first training and of the training that follows every link-down,
whatever took the link down (a fault, a read timeout, a stopped clock or a
reset). It is therefore 1 when the link first comes up. A training attempt that
fails before the link comes up does not toggle it again. Every read request
carries it, and the host copies it into the completion. The card drops a
completion whose epoch differs from its current epoch before it writes its ring.
The host drops every pending completion when training starts.

The card keeps the last sixteen statuses of each port. The host's training words
give, for each port, the send id of the last status that it received. After
training the card sends again, in their original order and ahead of any new
status, every kept status of that port that followed the one named. When the host
names none (valid bit clear), the card sends all kept statuses of the port again.
The host therefore ignores a status for a send whose status it already holds.

Send descriptor
---------------

A descriptor is four header words and one word for each fragment, 40 to 160
bytes.

.. list-table:: Descriptor
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 15:0
     - Send id
   * - 0
     - 27:16
     - Flow (0 to 4,095)
   * - 0
     - 31:28
     - Fragment count minus one (1 to 16 fragments)
   * - 0
     - 48:32
     - Total length in bytes, 1 to 65,536
   * - 0
     - 63:49
     - Zero
   * - 1
     - 31:0
     - TCP sequence number of the first payload byte
   * - 1
     - 63:32
     - TCP acknowledgement number
   * - 2
     - 15:0
     - TCP window
   * - 2
     - 31:16
     - IPv4 identification of the first segment (inner and outer)
   * - 2
     - 39:32
     - TCP flags (CWR, ECE, URG, ACK, PSH, RST, SYN, FIN from bit 39 down)
   * - 2
     - 63:40
     - Zero
   * - 3
     - 63:0
     - Zero
   * - 4 + i
     - 47:0
     - Host byte address of fragment ``i``
   * - 4 + i
     - 63:48
     - Length of fragment ``i`` in bytes, where 0 means 65,536

The host writes a descriptor into its port's queue window from offset 0, in one
posted write or several in order. The write of the last fragment word
(word ``3 + count``) rings the doorbell, and the card then owns the descriptor.
A descriptor whose fragment lengths do not add up to its total length, or whose
total length is zero, is not sent and gets a rejected status with zero segments.

Every segment carries ``MSS`` payload bytes except the last, which carries the
rest, where ``MSS`` is the template's MSS, or the template's MSS less 50 for an
encapsulated flow (section Encapsulation). Segment ``k`` has the sequence number
``seq + k * MSS`` and the IPv4 identification ``id + k``, both modulo their
field width. PSH and FIN are set
only on the last segment, and only when the descriptor sets them. Every other flag
is copied into every segment. For a UDP flow (section UDP flows) the card uses
only the identification of words 1 and 2, and the sequence number,
acknowledgement number, window and flags are not used, so you may write any
value in them.

Flow template
-------------

Each of the 4,096 flows has a 256-byte template in SRAM, 64 words of 32 data bits
at SRAM word address ``flow * 64``. The host reads and writes it through the
template window.

.. list-table:: Template words
   :header-rows: 1

   * - Word
     - Content
   * - 0
     - Control word, below
   * - 1 to 47
     - Header bytes 0 to 187, byte ``k`` at word ``1 + k/4``, lane ``k mod 4``
   * - 48 to 60
     - Outer header bytes 0 to 51, byte ``k`` at word ``48 + k/4``, lane ``k mod 4``. Bytes 0 to 49 are used by an encapsulated flow in the upgrade, and the shipping image never uses them
   * - 61 to 63
     - Reserved, zero

.. list-table:: Control word
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - Header length in bytes (Ethernet, optional VLAN tag, IP header, and TCP or UDP header)
   * - 8
     - IPv6 (0 for IPv4)
   * - 9
     - VLAN tag present
   * - 10
     - Encapsulation in the upgrade (section Encapsulation). Reserved in the shipping image
   * - 11
     - UDP flow in release 4.0 (section UDP flows). Reserved in earlier images
   * - 15:12
     - Reserved
   * - 29:16
     - MSS in bytes
   * - 31:30
     - Reserved

The header is a complete frame header as it will be sent. The IP header starts
at byte 14, or 18 with a VLAN tag. The TCP header, or the UDP header of a UDP
flow, follows a 40-byte IPv6 header or an IPv4 header of IHL words. The card
writes these fields of a TCP flow for each segment and copies every other byte.

.. list-table:: Per-segment fields
   :header-rows: 1

   * - Header
     - Field
     - Value
   * - IPv4
     - Total length
     - IP header length + TCP header length + segment payload
   * - IPv4
     - Identification
     - Descriptor identification + segment index
   * - IPv4
     - Header checksum
     - Over the IPv4 header with the fields above
   * - IPv6
     - Payload length
     - TCP header length + segment payload
   * - TCP
     - Sequence number
     - Descriptor sequence + segment offset
   * - TCP
     - Acknowledgement number
     - Descriptor value
   * - TCP
     - Flags byte (byte 13)
     - Descriptor flags, PSH and FIN on the last segment only
   * - TCP
     - Window
     - Descriptor value
   * - TCP
     - Checksum
     - Over the pseudo-header, the TCP header and the payload

The TCP header length is four times the data offset in the template's TCP
header (the upper four bits of its byte 12). You keep the header length of the
control word equal to the TCP header's offset plus that length. The card does
not check this, and a template that breaks it sends malformed frames, because
the IP length and the TCP checksum follow the data offset.

For an encapsulated flow these are the fields of the inner headers, and the
outer fields are given in section Encapsulation.

The TCP checksum uses the IPv4 pseudo-header (source, destination, zero, protocol
6, TCP length) or the IPv6 one (source, destination, 32-bit upper-layer length,
three zero bytes, next header 6). A frame shorter than 60 bytes is padded with
zero bytes to 60 before the FCS, and the padding is outside both checksums, for
TCP and UDP flows alike.

A template is legal when it keeps every rule of the table for the image that
runs. The card checks the template when a send starts, and a send whose template
is not legal is rejected at that point (result 3, zero segments, nothing on the
wire). The template write itself is always accepted. A reserved bit is one that
the image does not define, so a template written for a later image fails
visibly in an earlier one instead of being sent in a form that you did not ask
for.

.. list-table:: Legal template
   :header-rows: 1

   * - Rule
     - Shipping image
     - Upgrade, release 2.0
     - Release 3.0
     - Release 4.0
   * - Header length
     - 54 to 188 bytes
     - 54 to 188 bytes
     - 54 to 188 bytes
     - 54 to 188 bytes, or with bit 11 set 42 to 188 and exactly the UDP header's offset plus 8 (section UDP flows)
   * - MSS
     - At least 1
     - At least 1, and at least 51 when bit 10 is set
     - At least 1, and at least 51 when bit 10 is set
     - At least 1, and at least 51 when bit 10 is set
   * - Header length plus MSS
     - At most 2,044 bytes
     - At most 2,044 bytes
     - At most 9,014 bytes, or 9,018 with bit 9 set (an IP packet of at most 9,000 bytes)
     - At most 9,014 bytes, or 9,018 with bit 9 set
   * - Control word bits 15:11 and 31:30
     - Clear
     - Clear
     - Clear
     - Bits 15:12 and 31:30 clear, bit 11 free
   * - Control word bit 10
     - Clear
     - Clear when bit 9 is set, so an encapsulated flow has no inner VLAN tag
     - Clear when bit 9 is set
     - Clear when bit 9 is set, and free with bit 11 (an encapsulated UDP flow)

The card checks no other template byte, so the outer bytes of an encapsulated
flow are sent as you wrote them, apart from the outer fields that it writes.

Encapsulation
~~~~~~~~~~~~~

In the upgrade image and in releases 3.0 and 4.0 (VERSION bits 31:16 read 2 or more), a
template with control word bit 10 set is encapsulated. Each segment is the plain
TCP segment, or in release 4.0 the UDP datagram, of the same template, built with the inner MSS (the template's MSS less
50) and with both inner checksums, preceded by 50 outer bytes. The frame is the
outer header, the inner header and the payload, in that order. The outer header
is Ethernet without a VLAN tag, IPv4 without options, UDP and VXLAN.

.. list-table:: Outer header
   :header-rows: 1

   * - Outer bytes
     - Field
     - Value
   * - 0 to 13
     - Ethernet destination, source and EtherType
     - Copied (EtherType ``0x0800``)
   * - 14
     - IPv4 version and IHL
     - Copied (``0x45``)
   * - 15
     - IPv4 DSCP and ECN
     - Copied
   * - 16, 17
     - IPv4 total length
     - ``36 + L``
   * - 18, 19
     - IPv4 identification
     - Descriptor identification + segment index, modulo 65,536, for inner IPv4 and IPv6 alike
   * - 20, 21
     - IPv4 flags and fragment offset
     - ``0x40 0x00`` (DF set, MF clear, offset 0)
   * - 22, 23
     - IPv4 TTL and protocol
     - Copied (protocol 17)
   * - 24, 25
     - IPv4 header checksum
     - Over outer bytes 14 to 33 with the written fields, taking bytes 24 and 25 as zero
   * - 26 to 33
     - IPv4 source and destination
     - Copied
   * - 34, 35
     - UDP source port
     - Copied
   * - 36, 37
     - UDP destination port
     - Copied (4789)
   * - 38, 39
     - UDP length
     - ``16 + L``
   * - 40, 41
     - UDP checksum
     - Zero
   * - 42 to 49
     - VXLAN header
     - Copied

``L`` is the length of the inner frame, which is the header length plus the
segment's payload, without FCS or padding. The values in parentheses are the
ones that a VXLAN peer expects. The card does not check them. Outer bytes 50 and
51 (word 60, lanes 2 and 3) are not sent.

Every outer datagram is atomic (DF set, MF clear, offset 0), because the card
writes outer bytes 20 and 21 whatever the template holds. Its identification
then need not be unique (Updated Specification of the IPv4 ID Field, section
4.1), and the per-segment value only keeps the segments of one send apart. For
an inner IPv6 flow the descriptor's identification is used for the outer header
alone, and you may write any value in it.

The inner header, the inner MSS rule above and the per-segment fields of the
inner headers are those of a plain flow. Because the outer header adds 50 bytes
and the inner MSS is 50 bytes less, every full segment of an encapsulated flow
is exactly as long as the plain full segment of the same template. A send can
have more segments than on a plain flow, and then its last frame is shorter
(Rates, sizes and margins, section Encapsulated sends). An
encapsulated frame is at least 105 bytes, or 93 bytes for an encapsulated UDP
flow (section UDP flows), so it is never padded. BYTES_SENT counts the outer
bytes.

The outer IPv4 packet of a full segment is header length + MSS − 14 bytes. For
an encapsulated template you therefore keep the header length plus the MSS at
most 1,514 bytes for an underlay MTU of 1,500 (54 + 1,460 with a 54-byte inner
header). In release 3.0 the template limit (section Flow template) keeps the
outer IPv4 packet within 9,000 bytes.

The shipping image does not define bit 10, so it rejects every send on a flow
that sets it, and it never reads template words 48 to 60 for a send.

UDP flows
~~~~~~~~~

In release 4.0 (VERSION bits 31:16 read 4), a template with control word bit 11
set is a UDP flow. The header is Ethernet with an optional VLAN tag, IPv4 or
IPv6, and an 8-byte UDP header at the place of the TCP header, so the UDP
header starts at byte 14 + IHL × 4 (18 + IHL × 4 with a VLAN tag) for IPv4 and
at byte 54 (58) for IPv6, with IHL taken from header byte 14 (18). The header
length must equal that offset plus 8, so that the header ends with the UDP
header, and a send whose template breaks this is rejected (result 3, zero
segments, nothing on the wire).

.. list-table:: Header length of a UDP flow
   :header-rows: 1

   * - Header
     - Header length
     - With a VLAN tag
   * - IPv4, IHL 5 (no options)
     - 42
     - 46
   * - IPv4, IHL 5 to 15
     - 14 + IHL × 4 + 8, 42 to 82
     - 18 + IHL × 4 + 8, 46 to 86
   * - IPv6
     - 62
     - 66

The range of 42 to 188 bytes in the Legal template table stays as the outer
bound. You write 17 in the IPv4 protocol or the IPv6 next header, which the
card does not check. A TCP flow keeps the rule of release 3.0, in which the
header length is checked only against 54 to 188 bytes.

Each segment is a complete datagram of ``P`` payload bytes, where ``P`` is the
MSS, or the rest of the send for the last segment, and no datagram is an IP
fragment. The card writes the fields below and copies every other byte, the
ports and the IPv4 flags and fragment offset included, so you keep MF clear and
the offset zero in the template.

.. list-table:: Per-segment fields of a UDP flow
   :header-rows: 1

   * - Header
     - Field
     - Value
   * - IPv4
     - Total length
     - IP header length + 8 + ``P``
   * - IPv4
     - Identification
     - Descriptor identification + segment index, modulo 65,536
   * - IPv4
     - Header checksum
     - Over the IPv4 header with the fields above
   * - IPv6
     - Payload length
     - 8 + ``P``
   * - UDP, bytes 0 to 3
     - Source and destination ports
     - Copied
   * - UDP, bytes 4 and 5
     - Length
     - 8 + ``P``
   * - UDP, bytes 6 and 7
     - Checksum
     - Over the pseudo-header, the UDP header with bytes 6 and 7 taken as zero, and the payload, and ``0xFFFF`` when the result is ``0x0000``

The UDP checksum uses the IPv4 pseudo-header (source, destination, zero,
protocol 17, UDP length) or the IPv6 one (source, destination, 32-bit UDP
length, three zero bytes, next header 17), with 17 whatever the template holds.
It is always computed, over IPv4 as over IPv6. A result of ``0x0000`` is sent
as ``0xFFFF``, its equal in ones' complement, because a zero field means no
checksum (User Datagram Protocol, section Fields). None of the TCP fields of
the Per-segment fields table is written. A frame of a UDP flow is at least
42 + 1 = 43 bytes and is padded to 60 by the rule above. BYTES_SENT counts a
padded frame by its length before padding (43 bytes for a one-byte IPv4
datagram), as for TCP.

With bits 10 and 11 both set the flow is an encapsulated UDP flow. Each inner
datagram is built as above with the inner MSS (the MSS less 50), and it is
wrapped in the outer header of section Encapsulation with the same outer
fields, so the outer identification is again the descriptor identification
plus the segment index. Its smallest frame is 50 + 42 + 1 = 93 bytes.

Releases 1.1 to 3.0 do not define bit 11, so they reject every send on a flow
that sets it (result 3, zero segments, nothing on the wire).

SRAM bus
--------

Each SRAM word holds 32 data bits on ``DQ[31:0]`` and an even-parity bit for each
byte on ``DQ[35:32]`` (bit ``32+k`` for byte lane ``k``). A word read with a parity
error fails the fill that read it, and the send that needed it is rejected. Word
addresses are ``A[18:0]``. Templates take addresses 0 to 262,143 and the rest is
unused.

Registers
---------

The register space has a 24-bit byte address. Registers are 32 bits wide at
addresses that are multiples of 4. A read of an unmapped address returns
``0xFFFFFFFF``, and a write to it is ignored. The queue window is write only,
and a read of it returns ``0xFFFFFFFF`` as well. Ranges marked reserved behave
as unmapped. The upgrade image adds no register. Release 3.0 adds RX_OVERSIZE at
port offset ``0x40``, in a range that earlier images reserve, and every other
register has the same address and meaning in every image. Bits that a
register does not name read as zero, and a write to a read-only register is
ignored.

.. list-table:: Address map
   :header-rows: 1

   * - Range
     - Content
   * - ``0x000000`` to ``0x0000FF``
     - Global registers
   * - ``0x000100`` to ``0x000FFF``
     - Reserved
   * - ``0x001000`` + port × ``0x100``
     - Port registers, ``0x00`` to ``0x43`` used, ``0x44`` to ``0xFF`` reserved (``0x40`` to ``0xFF`` before release 3.0)
   * - ``0x010000`` + port × ``0x1000``
     - Queue window, write only, 160 bytes used
   * - ``0x100000`` + flow × ``0x100``
     - Template window, one flow a 256-byte block
   * - ``0x200000`` to ``0x2FFFFF``
     - Reserved

.. list-table:: Global registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Content
   * - ``0x000``
     - ID
     - RO
     - ``0x4F545331``
   * - ``0x004``
     - VERSION
     - RO
     - Bits 31:16 image (1 shipping, 2 upgrade, 3 release 3.0, 4 release 4.0), bits 15:0 revision, so ``0x00040001`` in release 4.0
   * - ``0x008``
     - SCRATCH
     - RW
     - No effect, reset value 0
   * - ``0x00C``
     - STATUS
     - RO
     - Bit 0 link up, bit 1 PLL A locked, bit 2 PLL B locked, bits 7:4 PHY clock running on ports 3 to 0
   * - ``0x010``
     - LINK_TRAININGS
     - RO
     - Trainings completed since configuration
   * - ``0x014``
     - LINK_FAULTS
     - RO
     - Link-down events since configuration
   * - ``0x018``
     - EPOCH
     - RO
     - Bit 0 current epoch, 1 once the link has first trained
   * - ``0x020``
     - MDIO_COMMAND
     - RW
     - Bit 31 start (reads as busy), bit 30 read, bits 25:21 PHY address, bits 20:16 register, bits 15:0 write data
   * - ``0x024``
     - MDIO_DATA
     - RO
     - Bits 15:0 last read data
   * - ``0x028``
     - PHY_RESET
     - RW
     - Bits 3:0 drive each port's PHY reset (1 asserts), reset value 0
   * - ``0x030``
     - FLASH_CONTROL
     - RW
     - Update control, described in the specification
   * - ``0x034``
     - FLASH_DATA
     - RW
     - Update control, described in the specification
   * - ``0x038``
     - REBOOT
     - WO
     - Writing ``0x5245424F`` pulses PROGRAMN, and the device loads the image at the running image's boot address (the primary from the shipping image, the shipping image from the primary); any other value is ignored, reads as zero

.. list-table:: Port registers (offset from ``0x001000 + port * 0x100``)
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Content
   * - ``0x00``
     - PORT_CONTROL
     - RW
     - Bit 0 transmit enable (reset 1), bit 1 receive enable (reset 1). Transmit enable acts from release 4.0 on (section Stopping a port), and earlier images only store it
   * - ``0x04``
     - PORT_STATUS
     - RO
     - Bit 0 PHY clock running, bits 12:8 descriptors queued, bit 16 port flushing
   * - ``0x08``
     - SENDS_ACCEPTED
     - RO
     - Descriptors accepted
   * - ``0x0C``
     - SENDS_DONE
     - RO
     - Done statuses
   * - ``0x10``
     - SENDS_ABORTED
     - RO
     - Aborted and rejected statuses
   * - ``0x14``
     - POSTS_DROPPED
     - RO
     - Descriptors dropped because the queue was full
   * - ``0x18``
     - FRAMES_SENT
     - RO
     - Frames handed to the MAC
   * - ``0x1C``
     - BYTES_SENT
     - RO
     - Frame bytes handed to the MAC, without FCS, modulo 2^32
   * - ``0x20``
     - LAST_SEND_ID
     - RO
     - Bits 15:0 last send id accepted, bit 16 valid
   * - ``0x24``
     - RX_FRAMES
     - RO
     - Frames stored for the host
   * - ``0x28``
     - RX_DROPPED
     - RO
     - Frames dropped for lack of buffer
   * - ``0x2C``
     - RX_FCS_ERRORS
     - RO
     - Frames dropped with a bad FCS
   * - ``0x30``
     - PAUSE_RECEIVED
     - RO
     - PAUSE frames received
   * - ``0x34``
     - PAUSE_SENT
     - RO
     - PAUSE frames sent
   * - ``0x38``
     - MAC_ADDRESS_LOW
     - RW
     - Source address bytes 2 to 5 for PAUSE frames, byte 2 in bits 7:0
   * - ``0x3C``
     - MAC_ADDRESS_HIGH
     - RW
     - Bits 15:0 source address bytes 0 and 1, byte 0 in bits 7:0
   * - ``0x40``
     - RX_OVERSIZE
     - RO
     - Frames dropped for exceeding 9,022 bytes with FCS (release 3.0, unmapped before)

Counters are 32 bits, wrap, and are cleared only by a reset of the core domain.

A posted write to the template window is one template update. It must lie within
one flow's block. The card writes its words to SRAM as one burst that no fill can
enter, drops the flow from every flow cache, and retires the update only when the
SRAM controller has acknowledged the burst. A register read of the template window
returns the SRAM word.

Stopping a port
~~~~~~~~~~~~~~~

To stop a port's send frames without losing any, you clear transmit enable in
PORT_CONTROL. From release 4.0 on, no send frame starts on the port while the
bit is clear. The frame on the wire ends whole, and PAUSE frames still go out,
so the port's receive side keeps its flow control. The port goes on taking
descriptors, and its segmenter hands frames to the MAC transmit FIFO until the
FIFO is full (16 KB) and then waits, so the sends keep their order and none is
aborted. A status is sent when the last segment of its send has been handed to
the MAC, so a send can report done while its frames still wait in the FIFO, and
FRAMES_SENT and BYTES_SENT count those frames. A send frame can still start
up to 0.5 µs after the end of the write packet's trailer at the card's link
receive pins. When you set the bit again, the first waiting frame
starts within 0.5 µs of the same point, and the waiting frames leave at line
rate, each 12 byte times after the one before (Specification of the
segmentation offload card, section Transmit enable).

While the bit is clear, the statuses of sends whose frames do not fit the
16 KB FIFO wait for the bit. You must therefore not wait for a status while the
bit is clear, and you change control word bit 10 or 11 of a flow (section
Ordering and collisions) only with transmit enabled. A port stopped for any
time with reads in flight does not trip the read timeout, because the
completions still arrive and free their tags.

A port flush or a link loss still aborts the port's sends while transmit is
disabled. You can cause a flush by asserting the PHY's reset in PHY_RESET,
which is assumed to stop RXC (a property of the PHY that has not been checked
against its data sheet). The frames already whole in the FIFO stay there and
leave when you set the bit again. A copy into the FIFO that belongs to an
aborted send and has begun but not ended is cut in any cycle in which the bit
is clear until the copy ends, also when you clear the bit after the abort. The
frame is then dropped, is not counted as handed to the MAC, and its send ends
as aborted. A copy that is not part of an aborted send is never cut.
Releases 1.1 to 3.0 store the bit and read it back but send as if it were set,
so you check VERSION before you rely on it.

Ordering and collisions
-----------------------

Posted writes and register reads are decoded from one in-order queue, and the
decoder takes no further packet until a template update has retired. The table
gives the outcome wherever two requests can meet on one address or resource. Where
it says that the order is free, a testbench must accept either outcome.

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - Template update and a send queued before it
     - The send uses the old or the new template, never a mixture, also when an
       sram reset falls inside the update. Which one is free.
   * - Template update and a send already running
     - The running send keeps the template that it copied when it started, for
       every segment, its encapsulation and UDP bits and outer bytes included.
   * - Update that changes control word bit 10 or bit 11, and sends of the
       flow queued before it
     - Each send is plain or encapsulated, and TCP or UDP, whole, and which one
       is free, so a queued send can leave in the other form. You wait for the
       statuses of every earlier send on the flow before you change bit 10 or
       bit 11, with transmit enable set, because statuses can wait for the bit.
   * - Update of words 48 to 60 after the update that sets bit 10
     - A send that starts between the two updates is encapsulated with the old
       outer bytes. You write words 48 to 60 in the same update as the control
       word, or before it.
   * - Template update and a descriptor posted after it
     - The send uses the new template.
   * - Two updates of one flow
     - They are applied in posting order, and a send uses one of them whole.
   * - Register write, then a read of the same address
     - The read returns the written value. A read of the template window after an
       update returns the updated word.
   * - Register read and a counter event in the same cycle
     - The read returns the count before or after the event. Which one is free.
   * - Two ports sending on one flow
     - Each port fills its own cache entry, and both sends use the template
       independently. An update drops the flow from both caches.
   * - Descriptor posted into a full queue
     - The descriptor is dropped whole and counted in POSTS_DROPPED. It gets no
       status and does not change LAST_SEND_ID, even if a slot frees before its
       doorbell.
   * - Descriptor posted to a held port
     - The send is accepted and ends with an aborted status.
   * - Posted packet or register read in the card at a link loss
     - A packet still in the posted FIFO is lost, and the rest of a packet that
       the card has begun to take is dropped, so a descriptor cut by the loss is
       never completed by the words of a later packet. A register read taken
       before the loss gets no completion. Every packet after training is
       decoded from its own header.
   * - Completion for a send that was aborted while its port was held
     - The tag is still outstanding. The completion is written to the ring and
       its data discarded, and the tag is then free.
   * - Completion whose epoch is stale after a retrain
     - It is dropped before it reaches a ring, and nothing else changes.
   * - Completions of different reads
     - They may arrive in any order. Each port uses its data in send order.
   * - PAUSE received during a send
     - Frames not yet started wait for the pause to expire, and the frame on the
       wire completes. The status is sent when the last segment has been handed
       to the MAC, which can be before the pause ends.
   * - Transmit enable cleared during a send
     - As for a received PAUSE, until you set the bit again. A frame starts only
       while the bit is set and no received PAUSE holds the port. A PAUSE frame
       that is due starts either way.
   * - Transmit enable clear, before or after a port flush or a link loss
     - The flush or the link loss aborts the sends as usual, and the frames
       whole in the transmit FIFO stay there and leave when the bit is set. A
       copy of the aborted send that has begun but not ended is cut in any
       cycle in which the bit is clear, until the copy ends. Its frame is
       dropped and not counted as handed to the MAC, and its send ends with an
       aborted status that counts only the segments before it. The bit keeps
       its value.
   * - Transmit enable clear and a gtx reset
     - The reset empties the transmit FIFO (the specification, Resets), and the
       port stays stopped. The bit keeps its value.
   * - Transmit enable clear and a core reset
     - PORT_CONTROL returns to its reset value, so transmit is enabled again,
       and the transmit FIFO is emptied.
   * - Send status lost by a retrain
     - It is sent again after training, by the status keep rule in Epochs and
       retraining. You may receive a status twice and ignore the repeat.
   * - Statuses of one port
     - They follow queue order. The order between ports is free.
   * - Read requests, statuses and received frames to the host
     - Read requests and statuses go before received frames, and no packet is
       interrupted. The order between ports is free.
   * - MDIO_COMMAND, FLASH_CONTROL or FLASH_DATA written while busy
     - The write is ignored, so you poll the busy bit first.
   * - Register access while the flash erases or programs
     - The access completes as usual, because the card does not wait for the
       flash. FLASH_CONTROL and FLASH_DATA report the card's own shifter, so
       busy is clear between bytes. A status read (``0x05``) returns bit 0 (write
       in progress) set until the erase or program has ended, and the flash
       ignores every other command until then. The erase or program completes
       whatever is accessed meanwhile.
   * - Program or erase command below ``0x400000``, or a command that update
       control does not pass (specification, Update control)
     - The transaction is refused. Chip select stays high, so the flash sees no
       byte of it, and FLASH_CONTROL bit 2 is set until the next transaction
       starts.

Received-frame check result
---------------------------

Bits 33:26 of a received-frame header carry the result of the receive check. Bits
2 to 6 say what the check found in the frame, and bits 0 and 1 say whether the
checksums that it could check are correct. A checksum bit is clear when its check
was not made.

.. list-table::
   :header-rows: 1

   * - Result bit
     - Header bit
     - Set when
   * - 0
     - 26
     - The IPv4 header checksum is correct, the IHL is at least 5, the total
       length covers the header, and the whole IP packet lies in the frame
   * - 1
     - 27
     - The TCP or UDP checksum is correct, or the frame is UDP over IPv4 with a
       checksum field of zero. A UDP checksum field of zero over IPv6 is never
       correct (RFC 8200)
   * - 2
     - 28
     - The EtherType, behind the VLAN tag if there is one, is ``0x0800`` and
       the IP version is 4
   * - 3
     - 29
     - The EtherType, behind the VLAN tag if there is one, is ``0x86DD`` and
       the IP version is 6
   * - 4
     - 30
     - The IP packet carries TCP with at least 20 bytes of IP payload and lies
       whole in the frame (not for a fragment)
   * - 5
     - 31
     - The IP packet carries UDP with at least 8 bytes of IP payload and lies
       whole in the frame (not for a fragment)
   * - 6
     - 32
     - The frame has a VLAN tag
   * - 7
     - 33
     - Never, it is zero

The IPv4 header may carry options. An IPv6 packet whose next header is not TCP or
UDP has bits 4 and 5 clear. A fragment (IPv4 more-fragments bit set or a non-zero
offset) has bits 1, 4 and 5 clear. The TCP and UDP checksums cover the IP
payload as the IP header gives its length, never the Ethernet padding. A frame
that ends before that length has bits 0, 1, 4 and 5 clear (``0x04`` for IPv4
TCP and ``0x08`` for IPv6 UDP without a VLAN tag), and it is still delivered
whole.
