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
after exactly 12 gap bytes (96 bit times). The long simulation runs judge this at
the RGMII transmit pins, counting TXC byte times, over a window that opens after
a warm-up:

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
gap rule applies to them as well.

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

Card-to-host link load
----------------------

A received 1,514-byte frame is one packet of 190 payload words, a header and a
trailer, 192 words. At line rate (81,274 frames a second a port) four ports take
3.99 Gb/s. The heaviest request traffic comes from sixteen 64-byte fragments at
70 %: sixteen request words in two packets of 10 words and one status word. With
every status sent alone (3 words) a send costs 23 words, which is 0.47 Gb/s for
four ports. The card-to-host total is at most 4.46 Gb/s (89 % of the link), and
the 128-bit core side (9.6 Gb/s) is never the limit. Read requests and statuses
go ahead of received frames, so transmit holds its rate when the host's receive
credits run short.

Received-frame latency
----------------------

A received frame reaches you as one packet once all of it has been checked. For
a frame of ``F`` bytes without FCS, the time from the end of its FCS at the RGMII
receive pins to the trailer of its packet at your receiver is at most

.. code-block:: text

   L(F) = 0.5 µs + (ceil(F / 4) + 20) / 75 MHz
                 + (1,024 + 4 × 193 + ceil(F / 8) + 2) / 67.7 M words/s

The first term is an allowance for the MAC's FCS check and commit in the rx
domain, the crossing into the link domain, the link's gearbox and your
deserializer, which take about 0.2 µs together. The second is the commit. The
MAC receive FIFO passes on whole frames only, the receive check reads the frame
at one 32-bit word a core cycle and commits it nine cycles after the last word,
and the synchronizers and the buffer read add about ten cycles.

The third term is the card-to-host path. When the frame is committed, the
card-to-host FIFO holds at most 1,024 words, and the arbiter may have just begun
a packet of up to 193 words (a 1,522-byte frame with header and trailer). It
serves the ports in turn, so at most one packet of each other port goes ahead
of the frame's own packet of ``ceil(F / 8) + 2`` words. Every one of these words
passes the arbiter, which writes one word a core cycle (75 M words a second) and
gives read requests and statuses priority over received frames. These take at
most 0.47 Gb/s (section Card-to-host link load), 7.3 M words a second, which
leaves received frames 67.7 M words a second. The link sends 78.125 M words a
second, faster than that, so the sum takes every word at 67.7 M words a second
and overlaps nothing.

.. list-table:: Latency bound
   :header-rows: 1

   * - Frame without FCS
     - Commit
     - Card-to-host path
     - ``L(F)``
   * - 64 bytes
     - 0.48 µs
     - 26.69 µs
     - 27.7 µs
   * - 1,514 bytes
     - 5.32 µs
     - 29.38 µs
     - 35.2 µs
   * - 1,522 bytes
     - 5.35 µs
     - 29.40 µs
     - 35.2 µs

The FIFO term is the largest and the most cautious. While the link is up the
FIFO holds little more than the packet on the link and the one being written,
because the link sends a received-frame packet faster than the arbiter writes
the next, so a frame that waits behind three other ports' packets with no read
request in between reaches you in about 18 µs.

The bound holds while you return receive credits as packets arrive. Credits held
back add their own wait, which the bound does not cover.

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
latency that the card has without it, which in the long runs is 10.5 to 19.8 µs
for 1,514 and 1,518-byte frames on four ports. The receive buffer's PAUSE
request level is crossed once about one frame waits in the buffer, so a
lasting deficit raises PAUSE first.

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

The host's read round trip is assumed to be 4 µs (assumed, a host figure). A read
completion can also wait behind a received frame of 192 words on the link, which
adds 2.46 µs. A port at line rate moves about 118 MB/s of payload, so it needs
6.5 µs × 118 MB/s = 770 bytes in flight. Sixteen tags of up to 512 bytes and an
8 KB ring cover more than ten times that. With 64-byte reads at 70 %, sixteen
tags hold 1,024 bytes, which covers 1,024 / 81.3 MB/s = 12.6 µs of round trip.

A read of 512 bytes at address 7 mod 8 spans 65 ring words. The ring holds 1,024
words, so sixteen such reads (1,040 words) do not all fit, and the fetch-ahead
check then waits for ring space rather than for a tag. That happens only when
the host's round trip exceeds 8 KB / 118 MB/s = 69 µs.

SRAM template fills
-------------------

A fill reads the control word and ``ceil(header length / 4)`` header words. Every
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

Each port's receive buffer holds 1,024 words of 64 bits. A stored frame of ``F``
bytes takes a header word and ``ceil(F / 8)`` payload words, so a 1,514-byte or
1,518-byte frame takes 191 words and the largest frame that the receive check
accepts (1,522 bytes without FCS) takes 192. When you hold back receive
credits, the buffer fills, and the PAUSE request level must leave room for
every word that can still be written once the level has been crossed. The
figures below are at 1 Gb/s, where a byte time is 8 ns.

The level is taken on every word written. The worst word to cross it on is the
first payload word of a 1,522-byte frame, whose other 190 words are still to be
written. The receive check writes at 2.4 Gb/s, so crossing on a later word
leaves fewer words of the frame and adds fewer of the frames behind it. The
frame has already ended at the pins, because the MAC receive FIFO passes on
whole frames only, so every later word belongs to a frame that ends at the pins
after it. The partner sends such frames until the end of its last
frame, and the span from the end of the frame being stored to that point is
the sum below.

.. list-table:: Byte times from the end of the frame being stored to the end of the partner's last frame
   :header-rows: 1

   * - Step
     - Byte times
   * - From the end of the frame at the pins to its first stored word, estimated at about 21 (four rx cycles and ten core cycles)
     - 32
   * - From the crossing word to the PAUSE decision in the transmitter (two core registers, the three-flop synchronizer and the decision register)
     - 16
   * - The card's own send frame that the PAUSE frame waits behind, with preamble, FCS and gap (8 + 1,518 + 4 + 12)
     - 1,542
   * - The PAUSE frame with its preamble (8 + 64)
     - 72
   * - 100 m of cable both ways, 570 ns each, and 460 ns for the card's PHY in both directions (assumed, cable and PHY figures)
     - 200
   * - The partner's reaction, from the PAUSE frame at its MDI to the start of its last frame, taken as two pause quanta (assumed, IEEE 802.3 Annex 31B)
     - 128
   * - The partner's last frame with its preamble and FCS (8 + 1,522 + 4)
     - 1,534
   * - Total ``S``
     - 3,524

A frame of ``F`` bytes takes at most ``(F + 15) / 8`` words and ``F + 24`` byte
times on the wire, and the gap after the last frame can fall outside the span,
so frames that end within ``S`` byte times take at most ``(S + 3) / 8`` = 440
words. With the 190 words of the frame being stored, at most 630 words (5,040
bytes) can be written after the crossing.

The request level is therefore fewer than 640 free words (5,120 bytes). At
least 639 words are free when it is crossed, which leaves 9 words (72 bytes) to
spare, so a partner that honors PAUSE never loses a frame. The spare bytes
cover send frames of up to 1,590 bytes. A template whose header length plus MSS
is larger delays the PAUSE frame by the difference, and a partner that honors
PAUSE can then lose a frame. Had the level been taken only when a frame is
committed, it could be overshot by a whole frame of 191 words, and the buffer
cannot spare those as well.

The release level is 768 free words (6,144 bytes), 128 words of hysteresis.
Because the partner can send up to 630 more words after a request, the level
usually rises well past the request level, and a request and its release are
then several frames of delivery to you apart, so PAUSE frames (84 byte times
each) take a small share of the send direction. With credits to spare the
buffer drains into the 1,024-word card-to-host FIFO as frames are committed,
so it stays well below the request level, and the long rate cases with
received frames check that no port sends PAUSE. The long cases ``pause_hold``
and ``pause_hold_ignored`` withhold your credits until every port has sent
PAUSE, five times, while every port sends at line rate and receives maximum
frames back to back, and count every frame.

Link retraining
---------------

Alignment loss shows at the next marker, within 1,024 blocks × 8 cycles × 8 ns =
65.5 µs. Training sweeps the delay taps, aligns lanes and exchanges training
words in about 250 µs, so the link is back within 1 ms.
