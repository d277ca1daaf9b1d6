Rates, sizes and margins
========================

This chapter derives the card's sizes from the rates that the card must sustain.
Every figure follows from the formats in the interface document and from the
requirements. Figures that depend on the host or on the board are marked as
assumed.

Line rate and wire bytes
------------------------

A frame occupies its header, payload and FCS on the wire, plus 8 bytes of
preamble and SFD and 12 bytes of inter-frame gap, so a frame of ``F`` bytes
without FCS takes ``F + 24`` wire bytes. A frame shorter than 60 bytes is padded
to 60. With the 54-byte IPv4 header and an MSS of 1,460, a full segment takes
1,538 wire bytes. A port at line rate therefore carries ``10^9 / (8 * wire
bytes)`` frames a second.

A port is at line rate when every frame that is ready follows the one before it
after exactly 12 gap bytes (96 bit times). The simulation runs judge this at the
RGMII transmit pins, counting TXC byte times, over a window that opens after a
warm-up. The warm-up starts when the sends start on all four ports together,
from empty buffers, once the link is up and every port has been released. It is
200 µs in the rate case (``tb-rate`` and ``tb-rate-small``), whose sends are
sixteen 256-byte fragments at odd alignment and sixteen or one 64-byte
fragments, and 300 µs in the long rate cases (``tb-long`` and the other long
targets) for their own sends, except ``long_udp_smallest_mss``, which opens the
window of each step 10 µs after every port has sent its first full datagram of
the step, and the two mix cases below, which take 1,500 µs. In the window:

* Every gap after a frame at whose end the port's transmit FIFO already held a
  whole further frame must be exactly 12 byte times, from the fall of TX_EN
  after the last FCS byte to its next rise.
* The byte times from the first send frame that starts in the window to the last
  one must equal the wire bytes of the frames before the last (8 bytes of
  preamble and SFD, the frame with its FCS and a 12-byte gap each). Both ends
  of this span are frame starts, so the edges of the window are left out
  exactly, and the share of line rate is exactly 100 %. A single 13-byte gap
  leaves the span one byte time long, which fails.

Sends of 64-byte fragments must reach a share of 70 % by the same count, and the
gap rule applies to them as well. The gap rule judges a gap only while transmit
enable is set and no received PAUSE holds the port.

For any sends of fragments of 256 bytes or more at an MSS of 1,460, in any mix
across the ports, the warm-up is 1,500 µs, provided that the host keeps at least
four sends outstanding on each port and answers each read within the 4 µs round
trip of section Fetch window. With three outstanding, single 256-byte sends
miss line rate even when every port sends them (``runs/rate-07``).
``long_port_mix`` and ``long_port_mix_small_reads`` in ``tb-long`` judge their
windows after this warm-up.

A mix needs longer than the same sends on every port because fetch grants one
read a turn, round-robin, whatever the read's length. Until the other ports have
filled their fetch rings, line buffers and transmit FIFOs and ask only for what
they send, a port of short reads beside ports of longer ones gets less of the
link than its line rate needs. The longest start found is that of one port of
four 258-byte fragments at 7 mod 8 (36-word completions) beside three ports of
four 314-byte fragments at 7 mod 8 (43-word completions): the frame after the
first port's last gap longer than 12 byte times starts 946 µs after the sends
start (``runs/rate-07``).

In release 3.0 a full IPv4 segment at an MSS of 8,960 is a 9,014-byte frame
(9,038 wire bytes), and a 65,536-byte send is seven such frames and one of
2,870 bytes (2,816 of payload), 65,968 frame bytes and 66,160 wire bytes. The
same gap rule applies to them, and section Jumbo frames on the send path shows
that the card keeps it.

Host-to-card link load
----------------------

The link carries 10 lanes at 500 Mb/s, which is 78.125 M words of 64 bits a
second in each direction. Markers take one word in 5,120, which is ignored below.

A read of ``L`` bytes at host address ``a`` comes back as a completion of
``ceil((a mod 8 + L) / 8)`` payload words plus a header and a trailer. A
descriptor of ``n`` fragments is ``4 + n`` words plus a header and a trailer. The
load of a send is its words times 64 bits times the send rate of four ports.
Line rate is required for every send made of fragments of 256 bytes or more, and
70 % of line rate for every send of 64-byte fragments, so the worst send of each
kind sets the budget.

.. list-table:: Host-to-card load, four ports
   :header-rows: 1

   * - Send
     - Wire bytes a send
     - Sends a second a port
     - Words a send
     - Load
   * - 16 × 256 bytes, odd address, MSS 1,460
     - 1,538 + 1,538 + 1,254 = 4,330
     - 28,868
     - 16 × 35 + 22 = 582
     - 4.30 Gb/s (86 %)
   * - 5 × 258 bytes at address 7 mod 8, one frame
     - 1,344 + 24 = 1,368
     - 91,374
     - 5 × 36 + 11 = 191
     - 4.47 Gb/s (89 %)
   * - 1 × 256 bytes, odd address
     - 310 + 24 = 334
     - 374,251
     - 35 + 7 = 42
     - 4.02 Gb/s (80 %)
   * - 16 × 64 bytes at 70 %
     - 1,078 + 24 = 1,102
     - 79,401
     - 16 × 11 + 22 = 198
     - 4.02 Gb/s (80 %)
   * - 1 × 64 bytes at 70 %
     - 118 + 24 = 142
     - 616,197
     - 11 + 7 = 18
     - 2.84 Gb/s (57 %)

The jumbo sends of release 3.0 load the link no more heavily. A 65,536-byte
send of sixteen 4,096-byte fragments at odd addresses, at an MSS of 8,960,
takes 66,160 wire bytes, so a port makes 1,889 of them a second. Each fragment
is read as eight reads of 512 bytes of 65 payload words, so a send is
16 × 8 × 67 + 22 = 8,598 words and four ports take 4.16 Gb/s (83 %). Sixteen
256-byte fragments make one 4,150-byte frame (4,174 wire bytes, 29,947 sends a
second) of 582 words, 4.46 Gb/s (89 %) for four ports.

The heaviest jumbo send is sixteen 258-byte fragments at address 7 mod 8, which
make one 4,182-byte frame (4,206 wire bytes, 29,719 sends a second) of
16 × 36 + 22 = 598 words, 4.55 Gb/s (91 %) for four ports.

Every case fits the 5.0 Gb/s of the link. Sixteen 64-byte fragments at full line
rate would need 5.75 Gb/s, so the link alone limits that send to 87 % of line
rate, which is above the required 70 %.

Encapsulated sends
------------------

Every full segment of an encapsulated flow is as long as the plain full segment
of the same template, 1,514 bytes (1,538 on the wire) at an MSS of 1,460 with a
54-byte inner header. A send is cut at the inner MSS, 50 bytes less, so it has
more segments and more header bytes than the same send on a plain flow.

.. list-table:: One 65,536-byte send, MSS 1,460, 54-byte header
   :header-rows: 1

   * - Figure
     - Plain flow
     - Encapsulated flow
   * - Payload a full segment
     - 1,460 bytes
     - 1,410 bytes
   * - Frames
     - 45
     - 47
   * - Last frame
     - 1,350 bytes (1,296 of payload)
     - 780 bytes (676 of payload)
   * - Frame bytes
     - 65,536 + 45 × 54 = 67,966
     - 65,536 + 47 × 104 = 70,424
   * - Wire bytes
     - 69,046
     - 71,552 (3.6 % more)

At line rate an encapsulated flow therefore carries about 3.6 % less payload. The
host link carries the same descriptor and completions for the send, spread over more wire
time, so the host-to-card table above holds for encapsulated sends.

Jumbo frames on the send path
-----------------------------

A full IPv4 segment at an MSS of 8,960 is a 9,014-byte frame of 2,254 words of
32 bits, and it takes 9,038 byte times (72.3 µs) on the wire. The segmenter
fills 4 bytes a core cycle, so the payload takes 2,240 cycles (29.9 µs), and
the copy to the MAC takes one word a cycle, 30.1 µs. A full segment takes three
of the four line-buffer slots, so the next one is filled only after its copy
has ended, and the line buffer gives one frame every 60.0 µs plus the header
write and hand-overs, which take well under a microsecond.

The fetch ring holds 8 KB, less than a jumbo payload, so part of each fill
waits for completions. Between two fills the ring takes in what the link
brings while the line buffer copies and waits, about 42 µs at the 124 MB/s that
a port needs (5.2 KB). The fill then drains the ring at 300 MB/s while the link
adds 124 MB/s, so it ends after about 30.3 µs, and the line buffer cycle is
about 60.4 µs against the 72.3 µs of a frame on the wire, a margin of about
12 µs a frame.

The transmit FIFO holds 4,096 words. When frame A starts on the wire, the FIFO
holds A and has 1,842 words free, so the next frame B is whole in the FIFO
once 412 words of A have left, 13.2 µs after A started. The copy of B is paced
by that room, and the segmenter then fills the frame after B, which is whole in
the FIFO 13.2 µs into B. Every frame is therefore whole in the FIFO about 59 µs
before the one ahead of it ends, and each gap is exactly 12 bytes.

UDP sends
---------

A UDP flow (release 4.0) carries an 8-byte UDP header in place of the 20-byte
TCP header, so its frames are 12 bytes shorter than those of a TCP flow at the
same MSS, and a frame of the largest legal MSS is again 9,014 bytes. At line
rate a port carries the figures below, and the core has
``75 MHz × 8 ns × wire bytes = 0.6 × wire bytes`` cycles for each frame.

.. list-table:: UDP frames at line rate, one port
   :header-rows: 1

   * - MSS
     - Header
     - Frame
     - Wire bytes
     - Frames a second
     - Payload
     - Core cycles a frame
   * - 1,316 (seven 188-byte transport-stream packets)
     - 42 bytes (IPv4)
     - 1,358
     - 1,382
     - 90,449
     - 119.0 MB/s
     - 829.2
   * - 1,472
     - 42 bytes (IPv4)
     - 1,514
     - 1,538
     - 81,274
     - 119.6 MB/s
     - 922.8
   * - 8,972
     - 42 bytes (IPv4)
     - 9,014
     - 9,038
     - 13,830
     - 124.1 MB/s
     - 5,422.8
   * - 1,452
     - 62 bytes (IPv6)
     - 1,514
     - 1,538
     - 81,274
     - 118.0 MB/s
     - 922.8
   * - 8,952
     - 62 bytes (IPv6)
     - 9,014
     - 9,038
     - 13,830
     - 123.8 MB/s
     - 5,422.8
   * - 188 (one transport-stream packet)
     - 42 bytes (IPv4)
     - 230
     - 254
     - 492,126
     - 92.5 MB/s
     - 152.4

A 65,536-byte send at an MSS of 1,316 is 50 datagrams, 49 of 1,316 bytes and
one of 1,052, which take 67,636 frame bytes and 68,836 wire bytes (95.2 % of
them payload). At an MSS of 8,972 it is seven datagrams of 8,972 bytes and one
of 2,732, 65,872 frame bytes and 66,064 wire bytes, 0.15 % fewer than the TCP
send at an MSS of 8,960, so the jumbo send of section Host-to-card link load
stays at 4.16 Gb/s. The host link carries the same descriptor and completions
for a send of either kind, but a short send loses a larger share of its wire
bytes with the 12 header bytes, so its load rises further.

.. list-table:: Host-to-card load of UDP sends, four ports, 42-byte header
   :header-rows: 1

   * - Send
     - Wire bytes a send
     - Sends a second a port
     - Words a send
     - Load
   * - 1 × 256 bytes, odd address
     - 298 + 24 = 322 (334 for TCP)
     - 388,199
     - 35 + 7 = 42
     - 4.17 Gb/s (83 %), against 4.02 for TCP
   * - 5 × 258 bytes at address 7 mod 8, one frame
     - 1,332 + 24 = 1,356
     - 92,183
     - 5 × 36 + 11 = 191
     - 4.51 Gb/s (90 %)
   * - 16 × 258 bytes at address 7 mod 8, one 4,170-byte frame
     - 4,170 + 24 = 4,194
     - 29,804
     - 16 × 36 + 22 = 598
     - 4.56 Gb/s (91.3 %)

The last is the largest UDP load, because 258 bytes at 7 mod 8 is the fragment
with the most words a byte, and sixteen in one frame share one header. Every
case fits the 5.0 Gb/s of the link. The SRAM fills do not grow, because a fill
reads at least 14 header words and a UDP header is shorter than a TCP one. A
frame of 9,014 bytes takes three line-buffer slots, and the
derivation of section Jumbo frames on the send path holds with 8,972 payload
bytes in place of 8,960 (2,243 fill cycles in place of 2,240).

The smallest MSS at which a port keeps line rate follows from the work that
each segment costs in the port stages. The figures below are counted from the
RTL of the release 3.0 header generator and segmenter, not measured, for a
UDP segment of ``M`` payload bytes behind a header of ``H`` bytes, ``h =
ceil(H / 4)`` header words and a frame of ``F = H + M`` bytes.

.. list-table:: Core cycles a segment, IPv4 UDP header of 42 bytes (h = 11)
   :header-rows: 1

   * - Stage
     - Cycles
     - M = 1
     - M = 188
     - M = 1,316
   * - Slot fill, four bytes a cycle, with about four cycles to open, cut and close the segment
     - ``ceil(M / 4) + 4``
     - 5
     - 51
     - 333
   * - Header pass (set-up, one cycle a header word, fold, the two checksum writes and the hand-over)
     - ``h + 7``
     - 18
     - 18
     - 18
   * - Line-buffer port shared by the header writes and the copy to the MAC (``h`` words and two checksum words, then one word a cycle and two cycles between copies)
     - ``h + 2 + ceil(F / 4) + 2``
     - 26
     - 73
     - 355
   * - Wire time at line rate, a frame of at least 60 bytes
     - ``0.6 × (max(F, 60) + 24)``
     - 50.4
     - 152.4
     - 829.2

Four slots let the fill, the header pass and the copy of different segments
overlap, so the busiest stage sets the rate, and that is the shared line-buffer
port. It needs about ``0.25 F + 15`` cycles against ``0.6 F + 14.4`` on the
wire, so every stage stays below the wire time at every MSS down to 1, where
the shortest padded frame leaves 24 of its 50.4 cycles. In sends of many
datagrams the port stages therefore hold line rate at every legal MSS in
principle. A send of one datagram also meets the per-send bound of section Core
cycle budget only when its frame takes at least 200 wire bytes (120 cycles),
which is an MSS of at least 134 over IPv4. For IPv6 (``h = 16``, no IPv4
checksum write) the header pass grows by five cycles and the port by four, and
the conclusion holds.

An encapsulated UDP flow adds the 13 outer words to the header pass and to the
shared line-buffer port, about ``0.25 F + 28`` cycles for a frame of
``F = 50 + H + M`` bytes, which is at least 93 bytes and never padded. This
stays below the wire time at every inner MSS, so in sends of many datagrams
every inner MSS holds line rate in principle. A send of one datagram meets the
per-send bound at a 176-byte frame, an inner MSS of at least 84 behind a 42-byte
inner header (a template MSS of 134). These encapsulated figures are counted
from the stage formulas above, not from the RTL, and not measured.

The rate requirements of the card are TCP requirements. For UDP flows release
4.0 targets line rate at a template MSS of 1,316 and above, over IPv4 and IPv6,
plain, tagged and encapsulated, and line rate down to an MSS of 188 (one
transport-stream packet a datagram) over IPv4. The long case
``long_udp_smallest_mss`` steps the MSS down on all four ports over 42-byte
IPv4 UDP headers, with 65,536-byte sends of sixteen 4 KB fragments, and judges
each MSS by the gap rule of section Line rate and wire bytes. The smallest MSS
at which every port keeps exactly 100 % is the measured figure. Every step
from 1,316 down to 40 held exactly line rate on every port, so the figure is 40
or less (``runs/rate-06``).

A send of one 64-byte fragment behind a 42-byte IPv4 UDP header is a 106-byte
frame of 130 wire bytes. At 70 % of line rate a port takes 673,077 of them a
second, which leaves ``75 MHz / 673,077 = 111`` core cycles a send, below the
120 cycles within which every port stage finishes a send (section Core cycle
budget). UDP sends of 64-byte fragments are therefore not a target of release
4.0, and they are not measured unless a run says so.

Card-to-host link load
----------------------

A received 1,514-byte frame is one packet of 190 payload words, a header and a
trailer, 192 words. At line rate (81,274 frames a second a port) four ports take
3.99 Gb/s. The heaviest request traffic comes from sixteen 64-byte fragments at
70 %: sixteen request words in two packets of 10 words and one status word. With
every status sent alone (3 words) a send costs 23 words, which is 0.47 Gb/s for
four ports. The card-to-host total is at most 4.46 Gb/s (89 % of the link), and
the 128-bit core side (9.6 Gb/s) is never the limit. In release 3.0 a
9,018-byte frame is five packets of 1,128 payload words and ten header and
trailer words, so 9,018-byte frames at line rate (13,824 a second a port) take
4.03 Gb/s for four ports, and 4.50 Gb/s (90 %) with the request traffic of
64-byte sends. Read requests and statuses
go ahead of received frames, so transmit holds its rate when the host's receive
credits run short.

Received-frame latency
----------------------

A received frame reaches you as packets of up to 255 payload words once all of
it has been checked. For a frame of ``F`` bytes without FCS, with ``W =
ceil(F / 8)`` payload words in ``n = ceil(W / 255)`` packets, the time from the
end of its FCS at the RGMII receive pins to the trailer of its last packet at
your receiver is at most

.. code-block:: text

   L(F) = 0.5 µs + (30 + n) / 75 MHz
                 + (1,024 + 257 + 3 × 257 × n + W + 2n) / 67.66 M words/s

The first term is an allowance for the crossing of the MAC receive FIFO's
pointers into the core domain, the link's gearbox and your deserializer, which
take about 0.2 µs together. The second is the commit. The MAC receive FIFO
passes each word on as it arrives, so the receive check holds all but the last
words of the frame when its FCS ends. It then writes one packet header a cycle
and commits the frame, about 20 cycles plus one a packet, and the buffer read
adds about ten.

The third term is the card-to-host path. When the frame is committed, the
card-to-host FIFO holds at most 1,024 words, and the arbiter may have just begun
a packet of up to 257 words. It serves the ports in turn, one packet at a time,
so at most one packet of each other port goes ahead of each of the frame's own
packets, which carry ``W + 2n`` words with their headers and trailers. Every one
of these words passes the arbiter, which writes one word a core cycle (75 M
words a second) and gives read requests and statuses priority over received
frames. These take at most 0.47 Gb/s (section Card-to-host link load), 7.34 M
words a second, which leaves received frames 67.66 M words a second. The link
sends 78.125 M words a second, faster than that, so the sum takes every word at
67.66 M words a second and overlaps nothing.

.. list-table:: Latency bound
   :header-rows: 1

   * - Frame without FCS
     - Packets
     - Commit
     - Card-to-host path
     - ``L(F)``
   * - 64 bytes
     - 1
     - 0.41 µs
     - 30.48 µs
     - 31.4 µs
   * - 1,514 bytes
     - 1
     - 0.41 µs
     - 33.17 µs
     - 34.1 µs
   * - 1,522 bytes
     - 1
     - 0.41 µs
     - 33.18 µs
     - 34.1 µs
   * - 9,018 bytes
     - 5
     - 0.47 µs
     - 92.73 µs
     - 93.7 µs

The FIFO term and the other ports' packets are the most cautious parts. While
the link is up the FIFO holds little more than the packet on the link and the
one being written, because the arbiter adds a received-frame packet only while
at most 129 beats wait in it. Four ports that commit 9,018-byte frames together
send their packets in turn, so each frame's last packet reaches you after about
four frames' worth of packets, 4 × 1,138 words or 67 µs.

The bound assumes that the card never waits for receive credits. That holds when
you return the credits of each packet as it arrives and your training words give
a receive buffer of at least 985 words. The arbiter takes the credits of a
packet, one for each word that it writes, when it begins to write the packet
into the card-to-host FIFO at one word a core cycle (75 M words a second). A
full packet takes 256 credits. Once it is whole, its trailer leaves the card
within 3.3 µs (257 words at 78.125 M words/s and a few cycles for the FIFO's
pointer crossing). Its credits reach the arbiter again at most 3 µs after its
trailer has left the card (assumed, a host figure). That covers your
deserializer, the wait for your next idle word or trailer, which carries the
credit update, and the card's link receiver and its crossing into the core
domain. When the arbiter begins a packet, the oldest packet that still holds
credits therefore ended its write less than 3.3 + 3 = 6.3 µs earlier. That
packet holds at most 256 credits, and the packets written after it, statuses
included, at most 75 M words/s × 6.3 µs = 473. With the 256 credits of the
packet being begun, the buffer needs 256 + 473 + 256 = 985 words.

With a smaller buffer the arbiter can wait for credits, which ``L(F)`` does not
count. With the 257 words that the interface allows at least, every packet
waits up to 6.3 µs for the credits of the packet before it. Credits that you
hold back add their own wait, which the bound does not cover either.

The long simulation runs judge delivery by this bound over a window at the
receive pins:

* Every frame whose FCS ends in the window must reach you by the window's close
  plus ``L(F)``, and, where credits are returned at once, within ``L(F)`` of its
  own end.
* With the partner sending back to back and no PAUSE frame from the card, the
  wire bytes of the frames delivered (8 bytes of preamble and SFD, the frame
  with its FCS and a 12-byte gap each) must equal the byte times from the first
  frame's end in the window to the last one's. Both ends of this span are frame
  ends, so the edges of the window are left out exactly, and the share of line
  rate is exactly 100 %.

A card that delivers a little below line rate falls further behind with every
frame, so the latency of its frames grows by that share of the time since the
traffic began. The judgement sees it once the growth passes ``L(F)`` less the
latency that the card has without it, which was 10.5 to 19.8 µs for 1,514 and
1,518-byte frames on four ports in rate run 4 (release 2.0) and at most
16.38 µs in rate run 5. In release 2.0 the PAUSE request level was crossed once
about one frame waited in the buffer, so a lasting deficit raised PAUSE first.
Release 3.0's level is crossed only at 1,664 words in use.

Core cycle budget
-----------------

A single 64-byte send at 70 % of line rate arrives 616,197 times a second on each
port, which leaves 75 MHz / 616,197 = 121.7 core cycles a send. Every stage of a
port (descriptor read, fetch issue, template lookup, segmenter, header, copy and
status) must therefore finish a send within 120 cycles in steady state, with the
stages overlapped. The engines move 32 bits a cycle, 2.4 Gb/s a port, against
about 1 Gb/s of frame bytes.

Fetch window
------------

The host's read round trip is assumed to be 4 µs (assumed, a host figure). A
read request can wait in the card-to-host FIFO behind the received-frame packet
on the link and one more, because the arbiter adds a received-frame packet only
while at most 129 beats wait in the FIFO. Two packets of 257 words take 6.58 µs,
so the round trip is at most 10.6 µs. Without that rule a full FIFO of 1,024
words (13.1 µs) could stand ahead of every request while four ports receive
jumbo frames, and sixteen 64-byte reads (1,024 bytes in flight) would carry only
1,024 / 17.1 µs = 60 MB/s, about 52 % of line rate. A port at line rate moves
about 118 MB/s of payload, so it needs 10.6 µs × 118 MB/s = 1,251 bytes in
flight. Sixteen tags of up to 512 bytes and an 8 KB ring cover more than six
times that. With 64-byte reads at 70 %, sixteen tags hold 1,024 bytes, which
covers 1,024 / 81.3 MB/s = 12.6 µs of round trip, more than the 10.6 µs above.

A read of 512 bytes at address 7 mod 8 spans 65 ring words. The ring holds 1,024
words, so sixteen such reads (1,040 words) do not all fit, and the fetch-ahead
check then waits for ring space rather than for a tag. That happens only when
the host's round trip exceeds 8 KB / 118 MB/s = 69 µs.

SRAM template fills
-------------------

A fill reads the control word and ``ceil(header length / 4)`` header words, and at
least 14 of them, so the shortest UDP header fills as many words as a 54-byte
TCP header. Every
send misses in the worst case (sends spread over all 4,096 flows). The SRAM does
100 M words a second, but the SRAM controller's arbiter takes one request word a
core cycle, so fills and template writes together get at most 75 M words a
second, and the load below is taken against that figure.

.. list-table:: Fill load, four ports, every send missing
   :header-rows: 1

   * - Send
     - Header
     - Words a fill
     - Sends a second a port
     - Load
   * - 1 × 256 bytes at line rate
     - 54 bytes
     - 15
     - 374,251
     - 30 %
   * - 1 × 64 bytes at 70 %
     - 54 bytes
     - 15
     - 616,197
     - 49 %
   * - 1 × 64 bytes at 70 %
     - 118 bytes (IPv6, VLAN, 40 bytes of options)
     - 31
     - 424,757
     - 70 %
   * - 1 × 64 bytes at 70 %
     - 185 bytes, the shortest of 47 words
     - 48
     - 320,513
     - 82.1 %
   * - 1 × 64 bytes at 70 %, encapsulated (field upgrade)
     - 185 bytes and 50 outer bytes
     - 61
     - 270,898
     - 88.1 %

Headers of 185 to 188 bytes all need 47 header words, and the shortest of them
gives the shortest frame and so the most sends a second, which makes 185 bytes the
worst legal header. In the worst case the required 70 % therefore leaves 11.9 %
of the arbiter free.

Single 64-byte sends of an encapsulated flow are not required above 70 %, and at
full line rate the fills of long headers would need more than the arbiter has.
The table gives the rate that the fills allow, four ports sending, every send
missing.

.. list-table:: Fill load of encapsulated 64-byte sends at full line rate
   :header-rows: 1

   * - Inner header
     - Frame
     - Words a fill
     - Load at line rate
     - Rate that the fills allow
   * - 54 bytes (IPv4)
     - 168 bytes
     - 28
     - 97.2 %
     - Line rate
   * - 114 bytes (IPv6, 40 option bytes)
     - 228 bytes
     - 43
     - 113.8 %
     - 87.9 % of line rate
   * - 185 bytes
     - 299 bytes
     - 61
     - 125.9 %
     - 79.4 % of line rate

A port that sends faster than the requirement takes a larger share. The 4,096-flow
case with 118-byte headers runs at 99.52 % of line rate (``runs/rate-02``), where
fills keep the arbiter 99.8 % busy, so that rate has no margin above it while the
required 70 % has 30 %.

FIFO and credit depths
----------------------

The posted FIFO holds 512 words, so the host may have 512 words of posted writes
in flight. The largest posted packet is a 20-word descriptor with its header. The
heaviest descriptor rate comes from single 64-byte sends at 70 % (616,197 sends a
second a port, 6 words each), so the card drains 14.8 M words a second, and the
FIFO covers a credit return time of 34.6 µs.

The card-to-host FIFO holds 512 beats of two words (1,024 words), so several
192-word received-frame packets and full request packets fit together, and the
transmitter can wait for a whole packet before it starts. The core writes one
128-bit beat a cycle, 9.6 Gb/s against the 4.46 Gb/s worst case.

Each port queue holds 16 descriptors, the host's limit of outstanding sends on a
port. The card keeps the last 16 statuses of each port, which covers every
status that can still be outstanding at the host.

Receive buffer and PAUSE
------------------------

Each port's receive buffer holds 4,096 words of 64 bits. A stored frame of ``F``
bytes takes ``ceil(F / 8)`` payload words and one header word for each of its
``ceil(F / 2,040)`` packets, so a 1,518-byte frame takes 191 words and a
9,018-byte frame 1,133. When you hold back receive credits, the buffer fills,
and the PAUSE request level must leave room for every word that can still be
written once the level has been crossed. The figures below are at 1 Gb/s, where
a byte time is 8 ns.

The level is taken on every word written. The MAC receive FIFO passes each
frame on as it arrives, so a word is stored a short, bounded time after its
bytes have passed the pins, and every later word belongs to bytes that reach the
pins after the crossing, or shortly before it. The partner sends such bytes
until the end of its last frame, and the span from the crossing to that point
is the sum below.

.. list-table:: Byte times from the crossing word to the end of the partner's last frame
   :header-rows: 1

   * - Step
     - Byte times
   * - Bytes past the pins but not yet stored, estimated at about 40 (the MAC's four-byte delay line and word packing, the FIFO and its pointer synchronizer, the pairing of two beats into a word, and the finish steps of the frame before)
     - 64
   * - From the crossing word to the PAUSE decision in the transmitter (two core registers, the three-flop synchronizer and the decision register)
     - 16
   * - The card's own send frame that the PAUSE frame waits behind, with preamble, FCS and gap (8 + 9,018 + 4 + 12)
     - 9,042
   * - The PAUSE frame with its preamble (8 + 64)
     - 72
   * - 100 m of cable both ways, 570 ns each, and 460 ns for the card's PHY in both directions (assumed, cable and PHY figures)
     - 200
   * - The partner's reaction, from the PAUSE frame at its MDI to the start of its last frame, taken as two pause quanta (assumed, IEEE 802.3 Annex 31B)
     - 128
   * - The partner's last frame with its preamble and FCS (8 + 9,018 + 4)
     - 9,030
   * - Total ``S``
     - 18,552

A frame of ``F`` bytes takes ``F + 24`` byte times on the wire, and its words
are written as its bytes arrive, a header word as each packet starts. Counting
the words of back-to-back frames of every length from 60 to 9,018 bytes whose
bytes fall in a window of ``S`` byte times, at every phase, gives at most 2,328
words (8,169-byte frames; 2,326 for 9,018-byte frames and 2,305 for 1,514-byte
ones). The window therefore admits at most 2,328 words after the crossing.

The request level is therefore fewer than 2,432 free words (19,456 bytes). At
least 2,431 words are free after the crossing word, which leaves 103 words (824
bytes) to spare, so a partner that honors PAUSE never loses a frame. The
template limit keeps every send frame within 9,018 bytes, so no template can
delay the PAUSE frame past the spare. The release level is 2,688 free words
(21,504 bytes), 256 words of hysteresis.

With credits to spare the buffer stays well below the request level. A port
commits a whole frame, at most 1,133 words, and the card-to-host arbiter then
takes one packet of each port in turn, so each port's frame drains at a quarter
of the link (about 1.25 Gb/s) while its next frame arrives at 1 Gb/s. A full
card-to-host FIFO ahead of it (1,024 words, 13.1 µs) adds at most 205 words of
the next frame, so the buffer holds at most about 1,345 words, below the 1,664
words in use at which the request is made. The long rate cases with received
frames check that no port sends PAUSE, and ``pause_hold`` and
``pause_hold_ignored`` withhold your credits until every port has sent PAUSE,
while every port sends at line rate and receives maximum frames back to back,
and count every frame.

Release 2.0 had an 8 KB buffer of 1,024 words, whose request level of 640 free
words left 72 bytes to spare for send frames of up to 1,518 bytes.

Block RAMs
----------

The device has 208 DP16KD block RAMs of 18 Kb. Each store is sized from the
figures above and from the specification's frame limit.

.. list-table:: Block RAMs
   :header-rows: 1

   * - Store
     - Size
     - Release 2.0
     - Release 3.0
   * - Fetch ring, a port
     - 1,024 × 64 bits
     - 4
     - 4
   * - Flow cache, a port
     - 1,024 × 32 bits
     - 2
     - 2
   * - Line buffer, a port
     - 2,048, then 4,096 × 32 bits
     - 4
     - 8
   * - MAC transmit FIFO, a port
     - 1,024, then 4,096 × 36 bits
     - 2
     - 8
   * - MAC receive FIFO, a port
     - 1,024 × 36 bits
     - 2
     - 2
   * - Receive buffer, a port
     - 1,024, then 4,096 × 64 bits
     - 4
     - 16
   * - Four ports
     -
     - 72
     - 160
   * - Posted and card-to-host FIFOs
     - 512 × 66 and 512 × 130 bits
     - 6
     - 6
   * - Descriptor queues
     - 4 × 512 × 64 bits
     - 8
     - 8
   * - Posted staging, counters, status keep, SRAM responses
     -
     - 4
     - 4
   * - Device
     -
     - 90 (43 %)
     - 178 (86 %)

The 122 block RAMs of the requirements' estimate gave 48 to the segmenters and
16 each to the MACs and the receive checks. Release 3.0 gives the line buffers
32 and the MACs 40, and the receive checks 64, because the receive buffer must
hold a jumbo frame and the 2,328 words that can follow a PAUSE request.

Link retraining
---------------

Alignment loss shows at the next marker, within 1,024 blocks × 8 cycles × 8 ns =
65.5 µs. Training sweeps the delay taps, aligns lanes and exchanges training
words in about 250 µs, so the link is back within 1 ms.
