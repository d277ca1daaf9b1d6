# Top-level testbench

The testbench drives only the pins of `ouachita_top`. A host model trains the link, posts templates and descriptors, reads registers and serves the card's reads from host memory. A synchronous SRAM model sits on the SRAM bus, four PHY models decode the RGMII transmit pins and drive the receive pins, and a serial flash model sits on the flash pins. Every frame and every send status is compared with the reference model in `model/`.

Pin timing lives in SystemVerilog (`host_link_pins.sv`, `rgmii_phy.sv`, `rgmii_driver.sv`, `sram_model.sv`, `spi_flash_model.sv`), and the link protocol, the scoreboard and the cases live in C++ behind DPI (`host_link.cpp`, `scoreboard.cpp`, `bench.cpp`, and `tests/cases/tb/`).

## Running

The targets are in `tb/tb.mk`. Run them from the repository root with `make -f tb/tb.mk <target>`, or include the file from another makefile.

| Target | What it does |
|---|---|
| `tb-selftest` | Runs each component self-test, which must pass, and each planted fault, which must be caught |
| `tb-short` | Builds with `SHORT_TIMERS=1` and runs the short case |
| `tb-all` | Builds with `SHORT_TIMERS=1` and runs every case in the table below, each in its own process, and fails if any fails |
| `tb-rate` | Builds with production timers and runs the rate case, which is not part of CI |
| `tb-rate-small` | Runs the rate case with sixteen 64-byte fragments a send, then one, against 70 % of line rate, outside CI |
| `tb-flash-sector` | Runs the flash case on all sixteen pages of its sector, outside CI (about 13 ms of simulated time) |
| `tb-vxlan` | Builds with `SHORT_TIMERS=1` and runs the field upgrade's cases with `+image=upgrade`. They fail on the shipping image and pass on the upgrade and on release 3.0 |
| `tb-jumbo` | Builds with `SHORT_TIMERS=1` and runs the jumbo frame cases of release 3.0 with `+image=jumbo`. They fail unless VERSION bits 31:16 read 3 |
| `tb-jumbo-faults` | Runs each planted fault of the jumbo cases (table below) in its case, which must fail, outside CI |
| `tb-txen` | Builds with `SHORT_TIMERS=1` and runs the transmit enable cases of release 4.0. They fail on earlier images, which store the bit without effect |
| `tb-txen-faults` | Runs each planted fault of the transmit enable cases, which must fail, outside CI |
| `tb-long` | Builds with production timers and the link packet word check, and runs the long rate, retrain, PHY stop and PAUSE hold cases, outside CI |
| `tb-long-faults` | Runs each planted fault of the long cases on a 300 µs window, each of which must fail, outside CI |
| `tb-long-vxlan` | Runs the field upgrade's long rate cases with production timers and `+image=upgrade`, outside CI |
| `tb-long-jumbo` | Runs the jumbo frame long cases of release 3.0 with production timers and `+image=jumbo`, outside CI |
| `tb-long-udp` | Runs the UDP long cases of release 4.0 with production timers and `+image=udp`, outside CI |

Each run prints its progress with the simulated time and ends with a line `N passed, N failed`. A frame check covers one whole frame, a status check one send, a register check one read. Any failure, and the watchdog on simulated time, makes the run exit non-zero. You can pass run options through `TB_ARGS` (for example `TB_ARGS=+seed=5`).

| Option | Default | Meaning |
|---|---|---|
| `+case=` | `short` | Case to run |
| `+seed=` | 1 | Seed for skews, jitter and the host round trip |
| `+timeout_us=` | 2500 | Watchdog on simulated time |
| `+skew_ns=` | 16 | Largest static skew of a host lane, either way |
| `+jitter_ps=` | 40 | Largest random shift of a host lane edge, either way |
| `+host_ppm=`, `+phy_ppm=` | 100 | Amplitude of the host clock and RXC drift |
| `+drift_period_us=` | 300 | Period of the drift |
| `+round_trip_ns=`, `+round_trip_spread_ns=` | 4000, 0 | Host read round trip and its random extra |
| `+receive_free_delay_ns=` | 0 | Time from a packet's arrival at the host to the return of its receive credits. Four ports receiving 1,514 and 1,518-byte frames need 62.0 M credit words a second, and the host's 4,096 credit words go round in this delay plus about 6.6 µs in the card and on the link, so 59,650 holds delivery about 0.6 % below line rate |
| `+rate_fragment_bytes=`, `+rate_fragments=`, `+rate_mss=` | 256, 16, 1460 | Sends of the rate case |
| `+rate_warmup_us=`, `+rate_window_us=`, `+rate_target=` | 200, 1000, 1.0 or 0.70 | Rate measurement window and the share it must reach, 1.0 (line rate) for fragments of 256 bytes or more |
| `+flash_pages=` | 2 | Pages of the update sector that the flash case programs and reads back whole, 2 (the first and last) or 16 |
| `+flash_id=` | `ef4018` | JEDEC identification that the flash model returns |
| `+image=` | none | Image, `shipping`, `upgrade` or `jumbo`, whose rules judge the sends and received frames until a case reads VERSION. VERSION must then name the shipping image (1) or the jumbo image (3) exactly, or for `upgrade` an image of 2 or more, which keeps every rule of the upgrade. The case then judges by the image that VERSION names |
| `+flash_image=` | none | File whose first pages the `flash_update` case programs into the primary region, in place of a fixed pattern (`tb-flash-update` gives the upgrade's primary region) |

## Cases

The model judges every send and received frame by the shipping image's rules unless `+image` is given or the case reads VERSION first, as `reserved_bits`, the field upgrade cases and the jumbo cases do. With a plain template of at most 2,044 bytes (header length plus MSS) and received frames of at most 1,522 bytes, the three images give the same results. `short` and `flash` compare VERSION with `VERSION_VALUE` of the RTL package, which `tb_top.sv` passes to the bench, so they follow the image that the tree builds.

Every port counter check also reads port offset 0x40 after VERSION. From release 3.0 (VERSION bits 31:16 of 3 or more) it is RX_OVERSIZE and must equal the frames sent to the port that the model drops as oversize, and before it the address is reserved and must read `0xFFFFFFFF`. `Bench::send_to_card` asks the model's `receive_frame` what becomes of each frame under the judging image: a delivered frame is expected at the host, and an oversize frame or one with a bad FCS is counted for the port's counter checks.

Every case but `flash` checks each frame, status and received frame against the reference model, and ends with the port counters. The first eleven also run traffic both ways through the whole case.

| Case | What happens | What must hold |
|---|---|---|
| `short` | Every alignment, sends from 1 byte to 64 KB, sixteen fragments, wrapping sequence numbers, a rejected send, host round trip varied and stalled | Every frame bit-exact, every status, registers |
| `reset_core` | Core reset for 2 µs while frames are on the wire | The link trains again and names no last send id, the frame on the wire ends with TX_ER, PHY resets are asserted, later sends are done |
| `reset_sram` | Sram reset at word 10 of the burst of a template update, fills in flight | Nothing seen but a delay, the update is read back whole and used |
| `reset_gtx` | Gtx reset for 2 µs while frames are on the wire | The frame on the wire fails its FCS, frames in the transmit FIFOs may be lost, every status is done |
| `reset_rx` | Reset of rx1 alone in mid-frame | Only that frame is dropped, transmit and the other ports go on |
| `reset_link_rx`, `reset_link_tx` | Reset of one link domain alone while a completion or a card-to-host packet is on the wire | The link trains again, the card's training words name the last send posted on each port, open sends end aborted with the segments that left complete, later sends are done |
| `reset_link_clock` | The host's forwarded clock stops for 5 µs in mid-completion | As for a link domain reset |
| `status_error` | A bit flipped in a status packet at the host | The link trains again and every status of that packet arrives once |
| `credit_error` | A credit bit flipped in an idle word after its CRC-8 | The link trains again and the card never exceeds the host's credits |
| `late_completion` | Completions held past the read timeout, one kept over the training and delivered when its tag is reused | EPOCH toggles, the stale completion is dropped, no frame carries its bytes |
| `host_stall` | The host sends nothing and frees no credit for 30 µs | Every send done, no link fault |
| `phy_stop` | RXC of port 2 stops with reads outstanding and restarts before their completions arrive | Port 2 aborts in queue order, keeps its tags, is released, the other ports run on |
| `drift` | Host clock and RXC drift 150 and 100 ppm, swinging every 25 µs | Every frame both ways |
| `template_rewrite` | Flow 9 rewritten from 54 to 58 header bytes under a 64 KB send of one fragment at an odd address | The running send keeps the old template, queued sends use one whole, later sends the new |
| `queue_full` | Port 0 held by completions while posts fill its queue, then one more | The extra descriptor is dropped and counted, with no status and no change of LAST_SEND_ID |
| `receive` | IPv4 and IPv6, TCP and UDP, VLAN, options, fragments, bad checksums, bad FCS, 60 to 1,518 bytes, a PAUSE into port 3 | Check result equal to the model's, counters, no frame started during the pause |
| `pause` | Host receive credits withheld while every port receives at line rate, port 3's partner ignoring PAUSE | PAUSE sent and released on every port, port 3's drops counted |
| `reserved_bits` | VERSION read first, then on every port nine plain sends, each followed by a send on a template that sets control bit 10 (IPv4 and IPv6 inner flows with complete outer headers), one of bits 11 to 15, bit 30 or bit 31, and a 16-fragment send on a reserved-bit flow | In the shipping image every send on those flows rejected with zero segments and no frame on the wire, the plain sends bit-exact, the templates read back as written, the port counters including BYTES_SENT. In the upgrade the bit-10 flows are sent encapsulated |
| `pause_timing` | PAUSE frames from the partner into port 1, then port 2, timed from the last FCS byte at the receive pins. Three times a port a PAUSE of 3 to 40 quanta, on an idle port or during the last send frame, with two 1,460-byte sends posted as it ends. Then a PAUSE of 0xFFFF quanta holds four sends until their statuses show them in the MAC, and PAUSE frames of 1 to 8 quanta release them one at a time, the next one held again by 0xFFFF quanta during each frame, their ends moved by idle byte times | No send frame starts from 1,024 ns after a PAUSE until pause_time × 512 ns after its end. The first waiting frame starts within 500 ns of that, or of its send's status when it reached the MAC later. Every frame and status, PAUSE_RECEIVED and the port counters |
| `link_loss_posted` | Six rounds on port 0, each of three six-word descriptors posted back to back and a control word of an unknown type 0 to 38.4 ns after descriptor 3 (or 2), so that the loss cuts a descriptor in the posted decoder. One round puts a SCRATCH read between descriptors 2 and 3. After each training SCRATCH is written and read, and the sends that the training words do not name are posted again | The training words name a prefix of the round's sends and LAST_SEND_ID agrees, each send accepted before the loss ends aborted, no send that the card did not accept has a status before it is posted again, every send posted again is done and bit-exact, every SCRATCH read after training returns the new value (the tag of the read before the loss reused), that read is never answered after training, the counters, LINK_TRAININGS 7 and LINK_FAULTS 6 |
| `hold_drop` | Port 2 waits on the completions of a 6,000-byte send while the template of the send behind it (flow 300) is fetched early, then RXC 2 stops, so both sends are dropped by the port flush. Twenty sends on other flows follow, at most four open, then one on flow 300. The same again on port 1 with a host lane fault in place of the PHY stop | No 40 µs without a send done, flow 300's template filled again for its last send (SRAM reads of its control word), every frame and status, counters |
| `flash` | A read of every global register and of the port registers that traffic does not change, writes to the writable ones and to read-only and unmapped addresses, an MDIO read that no PHY answers, then through FLASH_CONTROL and FLASH_DATA: the flash identification with a byte written while one shifts, a 4 KB erase at 0x400000 with register accesses while it runs, the first and last page of that sector programmed and read back with the heads of two erased pages, program and erase commands below 0x400000 and commands outside the table, then a wrong reboot key and the key written twice | Each register as the interface specification gives it, the identification `EF 40 18`, the status with write in progress during the erase and the erase ended by the flash model, every byte read back, each refused transaction reported in FLASH_CONTROL with no erase or program below 0x400000 and the shipping image unchanged, one PROGRAMN pulse of 128 core cycles measured at the pin |

Before a reset that takes the link down, the reset cases hold host posts until the card has freed every posted word, because a descriptor still in the posted FIFO is lost with it and never accepted. Once every send open at such a reset has its status, an aborted status fails the run again.

No pin resets the core, sram or gtx domain alone, one rx domain without holding its port, or one link domain alone, and the PLL models never lose lock. For those cases `tb_top.sv` forces the domain's reset synchronizer, which asserts the reset at once and releases it on the domain's own clock, as a lock loss would, and checks that the domain's reset net followed. `reset_link_clock`, `phy_stop` and the link fault cases use the pins only.

## Field upgrade cases

The field upgrade's cases read VERSION before they write a template, judge every send against the image that it names, and fail at once when VERSION bits 31:16 read less than 2. Release 3.0 (3) keeps every rule of the upgrade, so they pass there too. `tb-vxlan` passes `+image=upgrade`, so the run also fails if VERSION names the shipping image. Besides the model's frames, every encapsulated frame at the pins is checked on its own: outer bytes 20 and 21 are `0x40 0x00`, the outer IPv4 total length and UDP length match the frame, the UDP checksum is zero, the outer IPv4 header sums to `0xFFFF`, the inner header has no VLAN tag, the outer identification equals the inner one for an inner IPv4 flow, and the next segment of a send steps the outer identification by one. Each case then reads every port counter, BYTES_SENT included, against the statuses and the frames seen at the pins.

| Case | What happens | What must hold |
|---|---|---|
| `vxlan_short` | On every port, encapsulated inner IPv4 and IPv6 flows (MSS 1,460, 1,000 and 600, IPv4 options and TCP options among them) at alignments 0 to 7, sends of 1 byte and around one and two inner MSS of 1,410, sixteen fragments, sequence and identification across their wrap, a 65,536-byte send in one fragment or sixteen | Every frame bit-exact. Port 0's 65,536-byte send is 47 frames of 70,424 bytes, every full frame 1,514 bytes and the last 780, against 45 plain frames of 67,966 |
| `vxlan_mixed` | Port 0 alternates plain and encapsulated sends, the other ports mix them at random, then sends at MSS 51 (one payload byte a segment, up to 200 segments) and at MSS 1,990 (2,044-byte frames) between plain and encapsulated sends | Every frame bit-exact |
| `vxlan_outer_fields` | Templates whose outer bytes 20 and 21 hold `0x0000`, `0x2000` or `0xFFFF`, and whose outer total length, identification, header checksum, UDP length and UDP checksum hold other values, with identifications across their wrap | Every written outer field as the interface specifies, bytes 20 and 21 `0x40 0x00` |
| `vxlan_mss50`, `vxlan_inner_vlan`, `vxlan_reserved` | Sends on encapsulated templates with MSS 50 or 1, with bit 9 set, or with one of bits 11 to 15, 30 and 31, each between a plain and an encapsulated send | Each such send rejected with zero segments and nothing on the wire, the template read back as written, the sends around it bit-exact |
| `vxlan_rewrite` | Flow 9 rewritten from plain to encapsulated (words 48 to 60 in the same write) under a 64 KB send on port 1, and back under one on port 2, with sends of flow 9 queued behind each | The running send keeps its form for every segment, each queued send is plain or encapsulated whole (either is accepted), sends posted after the rewrite use the new form |
| `vxlan_reset_sram` | Random sends over 32 encapsulated flows (inner IPv4 and IPv6, MSS 1,460 down to 1,150) and one plain flow, so that lookups miss, and three sram resets of 2 µs at 50, 150 and 250 ns after the SRAM read of an encapsulated template's control word, inside the header and outer words of its fill | Nothing seen but a delay: every send done, every frame bit-exact |
| `vxlan_faults` | Encapsulated and plain sends on every port, RXC 2 stopped with reads outstanding and two sends posted to the held port, then a host lane inverted for 2 µs with sends open on every port | Every accepted send ends with one status, no frame is cut or ended with TX_ER, LINK_TRAININGS 2 and LINK_FAULTS 1 |
| `vxlan_reset_core`, `vxlan_reset_gtx`, `vxlan_reset_link_rx` | `reset_core`, `reset_gtx` and `reset_link_rx` with eight of their twelve flows encapsulated (inner IPv4 and IPv6, MSS 670 to 1,370). The reset waits until every port has sends of both kinds open and received frames waiting, and for the two link-domain resets eight sends a port are kept open until host posts are held | What the plain case requires, and on every port at least two encapsulated sends posted after the reset, done and bit-exact, and received frames delivered after it |

`reserved_bits`, which is in `tb-all`, reads VERSION too. In the upgrade it expects the sends of its two bit-10 flows encapsulated and the others rejected.

The long cases of the upgrade are in `long_cases.cpp` and run in `tb-long-vxlan`. Their encapsulated flows have the 54-byte inner IPv4 header and MSS 1,460, an inner MSS of 1,410.

| Case | What happens | What must hold |
|---|---|---|
| `long_vxlan_256` | Sixteen 256-byte fragments a send at odd alignment, frames of 1,514, 1,514 and 1,380 bytes | Line rate on every port |
| `long_vxlan_258` | Five 258-byte fragments a send at address 7 mod 8, one 1,394-byte frame a send | Line rate on every port |
| `long_vxlan_64x16_receive`, `long_vxlan_64x1_receive` | Sixteen 64-byte fragments a send, or one, while every port receives maximum frames back to back | 70 % sending, line rate delivered, no drop, no PAUSE, no CRC error |
| `long_vxlan_flows_256`, `long_vxlan_flows_64` | Encapsulated templates for all 4,096 flows, single 256 or 64-byte sends walking every flow, so every lookup misses and fills 28 words | Line rate or 70 % |
| `long_vxlan_flows_64_large` | As `long_vxlan_flows_64` with a 114-byte inner IPv6 header (40 bytes of TCP options, no VLAN tag), a fill of 43 words | 70 % |
| `long_vxlan_mix` | Plain and encapsulated flows in turn on every port, sixteen 256-byte fragments a send at odd alignment | Line rate |

## Jumbo frame cases

The jumbo cases read VERSION before they write a template, fail at once unless bits 31:16 read 3, and judge every send and every received frame against the model's jumbo image. They run on all four ports at once. Their templates sit at the release 3.0 limit, header length plus MSS of 9,014 bytes, or 9,018 with a VLAN tag: IPv4 at MSS 8,960, IPv6 at 8,940, IPv4 with 8 bytes of IP options and 12 of TCP options at 8,940, and IPv6 with a VLAN tag at 8,940. Each case ends with the port counters, BYTES_SENT, RX_FRAMES, RX_DROPPED, RX_FCS_ERRORS and RX_OVERSIZE included, against the statuses, the frames at the pins and the frames offered to the card. BYTES_SENT does not count the padding of a frame shorter than 60 bytes, so such a frame is measured by its IP header. Every encapsulated frame also gets the outer check of the field upgrade's cases.

| Case | What happens | What must hold |
|---|---|---|
| `jumbo_send` | On every port a 65,536-byte send at MSS 8,960 in one fragment or sixteen, IPv6 sends of 8,939, 8,940, 8,947 and 17,880 bytes, one send at each alignment 0 to 7 of 9,000 to 16,091 bytes over the four jumbo flows, and two sixteen-fragment sends of 21,303 and 7,920 bytes with fragments of 1 to 4,097 bytes | Every frame bit-exact. Each 65,536-byte send leaves 7 frames of 9,018 bytes with FCS and one of 2,874 (7 x 8,960 and 2,816 payload bytes) |
| `jumbo_mixed` | Port 0 alternates jumbo and 1,500-MTU sends of up to 20,000 bytes, the other ports mix them at random, while every port receives jumbo and short frames | Every frame and received frame bit-exact, at least six frames of each size on every port |
| `jumbo_vxlan` | Encapsulated inner IPv4 at MSS 8,960 (inner MSS 8,910), inner IPv6 with TCP options and inner IPv4 with options at 9,014 bytes, and an encapsulated 1,500-MTU flow, among plain jumbo sends, with a 65,536-byte encapsulated send on every port | Every frame bit-exact and its outer fields right. Each encapsulated 65,536-byte send leaves 7 frames of 9,018 bytes with FCS and one of 3,274 |
| `jumbo_limits` | On every port a send on each of the templates at the limit (VLAN IPv4 and VLAN IPv6 at 9,018, IPv6 and encapsulated IPv4 at 9,014) and one byte over it (VLAN IPv4 at 9,019, untagged IPv4, IPv6 and encapsulated IPv4 at 9,015), and the largest MSS field value, each between two legal sends. The VLAN IPv4 send of 17,921 bytes ends in a one-byte segment padded to 60 bytes | Each send over the limit rejected with zero segments and nothing on the wire, the sends at the limit bit-exact, at least three 9,022-byte frames with FCS on every port and none longer, the templates read back as written |
| `jumbo_receive` | Jumbo sends on every port while each port receives frames of 9,014 and 9,018 bytes without FCS (tagged and untagged, IPv4 and IPv6, TCP and UDP), untagged frames of 9,015 and 9,019 bytes, 9,019 and 9,022 bytes and one of 9,100 to 12,100 bytes, an oversize frame and a 9,018-byte frame with a bad FCS, frames at the packet edges (2,040, 2,041, 4,080, 4,081, 4,095, 4,096, 6,120, 6,121, 8,160, 8,161, 8,191 and 8,192 bytes), a jumbo frame with a bad TCP checksum and an IPv4 fragment, then random jumbo and short frames, some back to back | Every delivered frame bit-exact with the model's check result and packet headers, the oversize frames counted in RX_OVERSIZE only, the bad-FCS frame in RX_FCS_ERRORS, RX_DROPPED 0, at least 48 frames delivered in more than one packet |
| `jumbo_faults` | Traffic both ways, most of it jumbo frames. RXC 2 stops while port 2 sends a jumbo frame with reads outstanding and receives one, two sends are posted to the held port, and RXC restarts before the completions arrive. Then, with host posts held, a lane of the card is inverted at the host for 2 µs while packet 1 or 2 of a received frame of more than 6,120 bytes is on the link and a port sends a jumbo frame | Every accepted send ends with one status, no frame at the pins is cut or ended with TX_ER, port 2 is released and runs again, the link trains once more (LINK_TRAININGS 2, LINK_FAULTS 1), frames after the faults bit-exact, RX_FRAMES between the frames delivered and those plus the frames allowed to be lost, RX_DROPPED 0. The host drops at least one frame cut by the link loss and discards at least one later packet of it after training, and takes every frame after it whole |
| `jumbo_rewrite` | Flow 9 rewritten from IPv4 at MSS 8,960 to a VLAN tag at MSS 1,460 under a 65,536-byte send on port 1, and back under one on port 2, with sends of flow 9 queued behind each, while ports 0 and 3 send and every port receives | The running send keeps its template for every segment, each queued send uses one template whole (either is accepted), sends posted after the rewrite use the new one |
| `jumbo_reset_gtx` | Traffic both ways on every port. The gtx reset input of port 1's MAC alone is held for 2 µs while port 1 sends a jumbo frame and has copied 512 words of the next jumbo frame into its transmit FIFO | Port 1 cuts the frame on its pins and loses the frames waiting in its FIFO (at most 16 KB) and the frame in copy whole, with no part of it on the wire. Its next frames and every status are as the model gives, and it sends three more jumbo frames. The other ports lose and cut nothing and keep sending. FRAMES_SENT and BYTES_SENT count the lost frames as handed to the MAC |

The card resets the gtx domain of all four ports together. No pin or clock resets one port's transmitter alone, so for `jumbo_reset_gtx` `tb_top.sv` forces the `rst_gtx` input of port 1's MAC and releases it 2 µs later. This shows how a FIFO clear treats a frame in copy and that the other ports share no state with the port in reset. `tb_top.sv` also counts the words that each segmenter writes into its MAC transmit FIFO and tells the bench when a frame passes its 512th word and when it ends.

`tb-jumbo-faults` plants one change at a time. In `jumbo_receive` it changes the packets of split received frames as the host takes them (`+plant_frame_packet=KIND:N`, the Nth packet that fits), or leaves the first oversize frame out of the expected RX_OVERSIZE (`+plant_oversize_uncounted=1`). In `jumbo_faults` it breaks the host's rule after training (`+plant_training_rule=keep_partial` or `keep_later`), or changes the run of a cut frame after training (`+plant_cut_tail=repeat`, `drop` or `byte`). In `jumbo_reset_gtx` it resets the whole gtx domain (`+plant_reset_gtx_all=1`), never releases port 1's reset (`+plant_reset_held=1`), forces port 1's MAC to keep the rest of a copy cut by the FIFO clear (`+plant_copy_kept=1`, the port number) or leaves the lost frames out of the expected FRAMES_SENT and BYTES_SENT (`+plant_lost_uncounted=1`). Each run must fail.

| Planted change | Check that must catch it |
|---|---|
| `index`, a later packet's index stepped by one | Index sequence |
| `more`, the more bit cleared on a packet that has it | More bit, then a packet with no frame open |
| `length`, length bits 13:12 cleared | Repeated length, payload words, model header |
| `result`, a check result bit flipped in a later packet | Repeated port, length and result |
| `last`, a frame's last packet dropped | A new frame before the last one ended |
| `byte`, a payload byte of a later packet flipped | The scoreboard's frame bytes |
| `+plant_oversize_uncounted=1` | RX_OVERSIZE against the oversize frames sent |
| `keep_partial`, the partial frame kept over the training | A new frame before the last one ended, frames cut by the link loss |
| `keep_later`, packets with an index above 0 taken after training | A packet with no frame open, later packets discarded after training |
| `repeat`, the first packet after training taken twice | A packet after the run ended |
| `drop`, the second packet of a run lost | Index sequence of the run |
| `byte`, a payload byte of the first packet after training flipped | The run's bytes against the frames stored at the link loss |
| `+plant_reset_gtx_all=1` | Frames cut on the other ports |
| `+plant_reset_held=1` | Port 1's first frame after the reset |
| `+plant_copy_kept=1` | No frame of port 1 cut after the reset, the scoreboard's frame bytes |
| `+plant_lost_uncounted=1` | FRAMES_SENT and BYTES_SENT of port 1 |

`jumbo_faults` judges the packets that follow a link loss by the rule for jumbo frames. Before a port's first packet 0 after training there is at most one run of one frame, packets m to n - 1 in order with the more bit on all but the last, the frame's length and check result, and the bytes from 2,040 x m on. The frame is the oldest one stored at the loss and not delivered, m lies above every packet of it that the host took before the loss, and the frames lost whole ahead of it fit the card-to-host FIFO and one packet. Every frame stored after it then comes whole and in order.

## Transmit enable cases

The transmit enable cases time each PORT_CONTROL write from the end of its packet's trailer at the card's link receive pins, which the host model gives within the lane skew, and judge the 0.5 µs bounds of the specification from there. A case that asserts a PHY reset through PHY_RESET also stops that PHY's RXC, as the specification assumes.

| Case | What happens | What must hold |
|---|---|---|
| `txen_stop` | 64 KB sends at MSS 1,460 on every port and maximum frames received back to back. Port 1's bit is cleared 14 frames before the end of a send, the host withholds its receive credits until port 1 sends PAUSE, and the bit is set again | No send frame of port 1 starts from 0.5 µs after the clear until the set, the frame on the wire ends whole, port 1 sends PAUSE meanwhile, its first frame starts within 0.5 µs of the set and the rest follow at line rate, the other ports keep line rate by the gap check. No done status reaches the host between the clear and the set for a send whose frames not started 0.5 µs after the clear, with those ahead of it, exceed the 4,096-word transmit FIFO, and at least one such send is judged. Every frame and status, counters |
| `txen_flush` | Port 2's bit cleared, then nine 1,514-byte frames, a 20,000-byte jumbo send whose copy waits for room, and a 3,000-byte send. PHY 2's reset is asserted, released, and the bit set | The first send done with 9 segments, the others aborted with 0, port 2 released with the bit clear, the nine frames leave whole at line rate within 0.5 µs of the set, the jumbo frame never on the wire, later sends done, FRAMES_SENT and BYTES_SENT without the cut frame |
| `txen_clear_after_abort` | A PAUSE of 0xFFFF quanta holds port 3 while its FIFO fills and a jumbo copy waits, a link loss aborts the sends, and the bit is cleared after training. Then the same on port 1 with RXC stopped and the bit cleared 1 µs after the flush is seen | Each port ends every send with one status and is released without the bit being set, the waiting frames leave whole after PAUSE 0 and the bit |

`tb-txen-faults` runs `txen_stop` and `txen_flush` with `+plant_txen_unchanged=1`, which writes PORT_CONTROL with the bit left set, and each run must fail.

## Host link model

The host transmitter serializes each 40-bit cycle word on ten lanes at 500 Mb/s with an edge-aligned 250 MHz clock. The clock drifts sinusoidally against the card's 25 MHz reference, each lane has its own static delay, and each lane edge moves by a small random amount so that the card's delay sweep finds real eye edges. The host receiver samples the card's lanes a quarter clock period after each edge of the card's clock, then finds bit slip, block boundary and lane skew from the alignment pattern alone.

Both directions follow the training, marker, credit and epoch rules of the interface specification. The first marker after training is at block 1,024 and carries count 0. Completions leave after the round trip plus a random extra, so they return out of order when the extra is non-zero. Received statuses that the host already holds are ignored, as the specification allows after a retrain.

A received frame reaches the host as one or more received-frame packets. Packet `k` of a frame of `F` bytes carries bytes `2,040k` on, 255 payload words for every packet but the last, and its header repeats the port, the frame length (bits 45:34 and, for bits 13:12, bits 25:24) and the check result, with the index in bits 23:21 and bit 20 set while more packets follow. The host puts each port's frame together from its packets, takes receive credits for every packet, and fails the run when a frame's first packet does not have index 0, an index is skipped or repeated, a port starts a new frame before its last one ended, a later packet does not repeat packet 0's port, length and result, the more bit is wrong, the payload words do not match the bytes the packet carries, bits 19:8 are not zero, the length is 0 or above 9,018 bytes, or a header differs in any bit from the model's header (`tso::receive_packets`). Packets of other ports, statuses and read requests may come between. When training starts, a frame of which the host holds only some packets is dropped and counted. After training, each port's packets with an index above 0 are discarded and counted up to its first packet with index 0, because the rest of a frame cut by the link loss can still follow, and from there the rules above hold again. Only a whole frame goes to the scoreboard, which compares its bytes and check result with the model's, in port order.

The host fails the run on a bad CRC-8 or CRC-32, a missing or wrong marker, an unknown type, a card that exceeds its receive-buffer or read-request credits or frees more posted credits than were used, a tag reused while outstanding, and a read outside every open fragment of its port. A link fault is a failure unless the case has announced it.

## Flash model

`spi_flash_model.sv` is a 16 MB serial NOR flash with the W25Q128JV's identification and commands in SPI mode 0: identification (`0x9F`), status (`0x05`, `0x35`), write enable and disable (`0x06`, `0x04`), read (`0x03`, `0x0B`), page program (`0x02`, wrapping in its 256-byte page) and 4, 32 and 64 KB erase (`0x20`, `0x52`, `0xD8`). A program or erase runs only after a write enable and when chip select rises on a byte boundary, and the write enable clears when it ends. While it runs, status bit 0 is set and the model ignores every command but the status reads, as the part does. It drives MISO 6 ns after each falling edge of the clock and only for the bytes it answers, and the testbench pulls MISO up. Its busy times are model figures, far shorter than the part's, so that a case can wait for them: 4 µs for a page program and 24, 32 and 40 µs for the three erases. Bytes that were never erased or programmed come from a fixed image in `bench.cpp`, and every erase and program is reported to the case as it starts and ends.

The flash clock is taken from the MCLK ball inside the `USRMCLK` model (`sim/prim/USRMCLK.sv`), because the card has no port for it. The netlist build does not keep that name and leaves the flash clock low, so the flash case runs on the RTL only. PROGRAMN is watched at the `reboot_n` pin and the width of each low pulse is reported to the case. The model does not reconfigure the card after the pulse.

The flash case was seen to fail on four bad inputs, each in a copy of the tree or through a run option:

| Bad input | Result |
|---|---|
| `+flash_id=ef4017` | "identification byte 3 read 0x17, expected 0x18", 110 passed, 2 failed |
| `flash_access.sv` with the primary base at 0x000000, so nothing is refused | Erases started at 0x3ff000 and 0x3f8000, FLASH_CONTROL read 0x1 where 0x5 was expected, the shipping image read back as 0xff |
| Flash model with a setup and hold window of 45 and 70 ns | "MOSI changed 40.0 ns before the rising clock edge" and "66.7 ns after", the card's margins of the SPI flash timing budget |
| Flash clock inverted at the model, and `flash_access.sv` returning 0x00 in FLASH_DATA while shifting | "chip select changed while the flash clock was not low" and "FLASH_DATA read 0x00 while shifting, expected the byte before", 101 passed, 119 failed |

## SRAM and PHY models

The SRAM model is a 512K x 36 pipelined part with no dead cycles between reads and writes. An address clocked at edge n returns its data 2.5 ns after edge n+1 for capture at edge n+2, write data is taken at edge n+2, and byte enables are taken with the address. Parity bits are stored as written. The model fails the run on a read of a word that was never written, and when the bus differs from what it drives in a read window.

Each PHY model samples TXD and TX_CTL on both TXC edges, so it expects the card's TXC shifted by 90 degrees. It checks the preamble and SFD, TX_ER inside and outside frames, and a gap of at least 12 cycles. A frame with EtherType 0x8808 is a MAC control frame. It is counted for the port, must be a well-formed 64-byte PAUSE frame from the port's MAC address, and does not go to the scoreboard. Its receive side drives a centred RXC at 125 MHz with its own drift, idle unless a case queues symbols, and a case can stop and restart it. The symbols carry no length limit, so a case sends frames of any length, 9,022 bytes and beyond included.

Each PHY model also counts TXC byte times and records every frame's first byte time and length. At each TX_EN fall it samples whether the port's transmit FIFO holds a whole further frame (`read_available` of `port_mac.transmit_fifo`, which counts committed words only, and a frame is committed whole). Apart from the forced resets, this and the copy count of `jumbo_reset_gtx` (the MAC's transmit handshake) are the only internal signals that the testbench reads. The netlist builds have no such name and record nothing, so a line-rate judgement there fails.

## Line-rate judgement

A rate window is judged at the transmit pins in TXC byte times, so the PHY clock's drift plays no part (TXC comes from the card's PLL in any case):

* Gaps. Every gap between two frames that start in the window, and after whose first frame the transmit FIFO already held a whole frame, must be exactly 12 byte times, from the TX_EN fall after the last FCS byte to the next TX_EN rise. Each violation is printed with the start of the frame after it and the gap, and the window fails. A line-rate window with no judged gap fails too.
* Share. The byte times from the first frame's start to the last one's are compared with the wire bytes of the frames before the last, each 8 bytes of preamble and SFD, its frame with FCS, and a 12-byte gap. Every frame that the card puts on the wire counts, its PAUSE frames (64 bytes, 84 byte times with preamble and gap) and frames ended early by a fault included, because each holds the wire as a send does. Both ends are frame starts, so the window's edges are left out exactly (and printed), and at line rate the two counts are equal: the share is exactly 100 %. A window of 64-byte sends must reach 70 %, and a window needs at least two send frames.

A PAUSE frame goes out after the frame on the wire and ahead of any queued send, so a gap on either side of it is judged like any other: exactly 12 byte times whenever the transmit FIFO held a whole frame as the frame before the gap ended. The figure line gives the send frames, PAUSE frames and frames ended early of the window.

`Bench::judge_line_rate(where, port, from, to, target)` does both and prints two `figure` lines for each window. The rate case, every long rate case, the windows of `retrain_corrupt`, `retrain_slip` and `phy_stop_rate` on the ports that keep running, and the `phy` self-test use it. The `phy` self-test puts a PAUSE frame between two of PHY 0's frames, and the self-tests `phy_gap_long` and `phy_gap_pause` plant one 13-byte gap in PHY 0's source, after a send frame or after the PAUSE frame, and must fail it.

## Received-frame judgement

Received frames are judged against the latency bound of the budget chapter (Rates, sizes and margins, section Received-frame latency), over a window at the receive pins. The case times each frame's end at the pins, when the partner's PHY model has taken the frame's last FCS symbol, and its arrival at the host, when the host model takes its packet, both to the host cycle of 8 ns. A frame belongs to the window when its FCS ends in it.

* Delivery. Every frame of the window must reach the host by the window's close plus its bound `L(F)`. Where host credits flow freely (every long rate case), every frame must also reach the host within `L(F)` of its own end.
* Share. With the partner sending back to back, the byte times from the first frame's end in the window to the last one's equal the wire bytes of the frames after the first, each 8 bytes of preamble and SFD, its frame with FCS, and a 12-byte gap. The frames that met their deadline are counted against that span, so the share is exactly 100 % when every frame arrives in time. It is judged only when the card sent no PAUSE frame in the window and the partner's queue was never found empty in the span, because either would slow the partner below line rate.

`LongBase::judge_delivery(where, port, from, to, line_rate, within_bound)` prints two `figure` lines for each window: the counts, the share, the span and the window's edges, then the smallest and largest latency against the bound and, for comparison, the share by delivery times between the first and last frame that reached the host in the window. The long rate cases with received frames and the ports of `phy_stop_receive` that keep running use it. On release 2.0, `long_receive +receive_free_delay_ns=59650` delivers 99.38 to 99.40 % of line rate by delivery times, which a 99 % mark passes, and the judgement fails it on every port: 324 of the 325 frames of the window reach the host by its close plus the bound, and the largest latencies are 36.2 to 45.7 µs against 35.2 µs. That run also fails for the PAUSE frames that the backlog raises, one request a port late in the window, because on release 2.0 the PAUSE level is crossed once about one frame waits in the receive buffer.

## Long runs

The long cases run with production timers and are not part of CI. `make -f tb/tb.mk tb-long` builds them in `build/tb/long`, together with `link_word_check.sv`, and runs them four at a time (`TB_LONG_JOBS`). `make rate` runs every long target six at a time, and `make full` runs `make rate`. The build adds one check to the card: a module bound into the link transmitter fails the run when a packet word slot finds no word waiting once its packet has started, and passes each packet that ends complete. The host model counts every CRC-8 and CRC-32 error it sees. Each rate case and the PHY stop cases require none, and the retrain cases report the count.

Each rate case keeps every port sixteen sends deep unless its row says otherwise, judges each port's gaps and share of line rate as the rate case does, and prints the share over the parts of the window so that you can see the figure is steady. After the window the case drains, checks every frame and status against the model, judges every received frame of the window as described above, and reads the port and link counters.

| Case | What happens | What must hold |
|---|---|---|
| `long_258` | Five 258-byte fragments a send, each at address 7 mod 8, one 1,344-byte frame a send | Line rate on every port |
| `long_64x16_receive`, `long_64x1_receive` | Sixteen 64-byte fragments a send, or one, while every port receives 1,514 and 1,518-byte frames back to back | 70 % sending, line rate delivered to the host, no frame dropped, no PAUSE, no CRC error |
| `long_flows_256`, `long_flows_64` | Templates for all 4,096 flows, then single sends of 256 or 64 bytes, each port walking every flow, so every lookup misses | Line rate or 70 % |
| `long_flows_64_large` | As `long_flows_64` with 118-byte headers (IPv6, VLAN, 40 bytes of TCP options), a fill of 31 words | 70 % |
| `long_flows_reused_large`, `long_flows_reused_256` | Single 64 or 256-byte sends with 118-byte headers, alternating between eight flows in rotation and flows not sent before, which keeps a reused flow in the entry next to be replaced | 70 % or line rate |
| `long_template_writes` | Single 256-byte sends, and every 64 sends on each port a template write for a new flow that the following sends use (23,391 template writes a second at line rate) | Line rate |
| `long_receive` | Maximum-size frames back to back into every port, nothing sent | Line rate delivered, none dropped, no PAUSE, no CRC error |
| `retrain_corrupt`, `retrain_slip` | At line rate, one host lane inverted for 2 µs, or delayed by one bit time for good | Link up and new sends on the wire within 1 ms, one status for every open send, line rate afterwards |
| `phy_stop_rate` | At line rate, RXC of port 2 stops, two sends are posted to the held port, then RXC restarts | Every open send of port 2 ends, the other ports keep line rate, port 2 sends again after its release |
| `retrain_receive` | As `retrain_corrupt`, while every port receives 1,514 and 1,518-byte frames back to back. The partners of ports 0 to 2 honor PAUSE, and port 3's ignores it | As `retrain_corrupt`, and every delivered frame is correct. Frames lost with the link all started before the fault and are the excess of RX_FRAMES over the frames delivered, frames dropped later are counted in RX_DROPPED, and no port behind a partner that honors PAUSE drops a frame |
| `retrain_host_lane` | As `retrain_receive`, but one of the card's lanes is inverted for 2 µs at the host receiver while a received-frame packet is on the wire, so that the host takes the link down | As `retrain_receive` |
| `phy_stop_receive` | As `phy_stop_rate`, while every port receives maximum frames back to back. Host receive credits are withheld from shortly before the stop until the port is held, so that frames wait in the card, and the stopped PHY sends nothing more until the port is released | As `phy_stop_rate`, and the other ports deliver every frame. Every frame that ended at their pins in the window reaches the host by its close plus the latency bound, and a port that sent no PAUSE in the window delivers exactly line rate. The bound is not held against each frame, because host credits are withheld for part of the window. The stopped port delivers the frames waiting in the card, loses at most the frame on the wire at the stop and counts no drop for it, as for a reset of its rx domain. RX_DROPPED stays 0, and PAUSE_SENT equals the PAUSE frames seen at the port's pins |
| `long_port_mix` | A send shape of its own on each port (`mix_cases.cpp`), each fragment 8 KB after the one before: port 0 sixteen 256-byte fragments at odd addresses, five sends outstanding; port 1 five 258-byte fragments at 7 mod 8, eight outstanding; port 2 one 256-byte fragment at an odd address, fourteen outstanding; port 3 four fragments of 1,024 to 1,324 bytes at drawn addresses, five outstanding. The window of 2,000 µs opens 1,500 µs after the sends start, the warm-up that Rates, sizes and margins gives for any mix. `+mix=` sets other shapes, `FRAGMENTSxBYTES[-LARGEST]PLACEMENT[DEPTH]` for each port, comma separated, with placement `o` (odd), `s` (7 mod 8), `a` (drawn) or `w` (word aligned); a mix that does not parse fails the case | Line rate on every port, and each port's gaps other than 12 byte times from the start of the sends are printed with the time of the last |
| `long_port_mix_small_reads` | As `long_port_mix`, port 0 four 258-byte fragments at 7 mod 8 beside three ports of four 314-byte fragments at 7 mod 8, sixteen outstanding on each, the mix with the longest start found | As `long_port_mix` |
| `pause_hold`, `pause_hold_ignored` | Every port sends at line rate and receives 1,514 and 1,518-byte frames back to back, while the host withholds its receive credits until every port has sent PAUSE and 40 µs longer, five times, each cycle shifted by a few microseconds. In `pause_hold_ignored` the partner of port 3 ignores PAUSE, and the credits stay withheld 250 µs after the last PAUSE, longer than that partner takes to fill the 2,431 words of its receive buffer that are still free at its request. Its port then has up to 1,500 µs to release PAUSE, because the full buffer drains only at the port's share of the link's spare capacity while its partner goes on sending | Every port requests and releases PAUSE in every cycle, no frame is lost behind a partner that honors PAUSE, at least one frame is lost behind the one that ignores it, the frames lost are RX_DROPPED, and RX_FRAMES plus RX_DROPPED equals the frames offered |

The jumbo frame long cases of release 3.0 are in `long_cases.cpp` and `pause_cases.cpp` and run in `tb-long-jumbo` with `+image=jumbo`, so they fail unless VERSION bits 31:16 read 3. Their jumbo flows are IPv4 at MSS 8,960, 9,014-byte frames. A 64 KB send holds the wire for 529 µs, so four are kept queued on each port in place of sixteen.

| Case | What happens | What must hold |
|---|---|---|
| `long_jumbo_64k` | 64 KB sends of sixteen 4,096-byte fragments at odd alignment, seven 9,014-byte frames and one of 2,870 a send | Line rate on every port |
| `long_jumbo_256` | Sixteen 256-byte fragments a send at odd alignment on the jumbo flows, one 4,150-byte frame a send, sixteen sends queued | Line rate on every port |
| `long_jumbo_mix` | 64 KB sends on jumbo flows and on 1,500-MTU flows (MSS 1,460) in turn on every port | Line rate on every port |
| `long_jumbo_vxlan` | 64 KB sends on encapsulated jumbo flows, MSS 8,960 (inner MSS 8,910), 9,014-byte frames | Line rate on every port |
| `long_jumbo_receive` | As `long_jumbo_64k`, while every port receives tagged 9,018-byte frames (9,022 with FCS) back to back | Line rate sending, and every received frame delivered within its bound at exactly line rate, no drop, no PAUSE, no CRC error |
| `long_jumbo_64x16_receive`, `long_jumbo_64x1_receive` | Sixteen 64-byte fragments a send, or one, on the jumbo flows, sixteen sends queued, while every port receives tagged 9,018-byte frames (9,022 with FCS) back to back. Read requests and statuses then go ahead of five-packet frames on the card-to-host path | 70 % sending, and every received frame delivered within its bound at exactly line rate, no drop, no PAUSE, no CRC error |
| `pause_hold_jumbo`, `pause_hold_jumbo_ignored` | As `pause_hold` and `pause_hold_ignored`, with 64 KB sends at MSS 8,960 and 9,018-byte frames received, so that a PAUSE frame can wait behind a 9,014-byte send frame | As `pause_hold` |

The UDP long cases of release 4.0 are in `udp_long_cases.cpp` and run in `tb-long-udp` with `+image=udp`, so they fail unless VERSION bits 31:16 read 4. Each case also fails on its own unless the image read defines UDP flows. In every case each port receives 1,514 and 1,518-byte frames back to back (9,018-byte frames in `long_udp_8972`), and every received frame must reach the host within its bound at exactly line rate, with no drop, no PAUSE and no CRC error. Every send frame is judged against the model, and each port's sends by the 12-byte gap rule and the exact share of line rate over a 4,000 µs window. UDP flows have 42-byte IPv4 headers unless stated, and 64 KB sends are sixteen 4,096-byte fragments at odd alignment, four queued on each port.

| Case | What happens | What must hold |
|---|---|---|
| `long_udp_1316` | 64 KB sends at MSS 1,316, seven transport-stream packets a datagram, 49 frames of 1,358 bytes and one of 1,094 a send | Line rate on every port |
| `long_udp_1472` | 64 KB sends at MSS 1,472, with IPv4, tagged IPv4, IPv6 and tagged IPv6 headers on ports 0 to 3 | Line rate on every port |
| `long_udp_256` | Sixteen 256-byte fragments a send at MSS 1,316, three frames of 1,358 bytes and one of 190 a send, sixteen sends queued | Line rate on every port |
| `long_udp_8972` | 64 KB sends at MSS 8,972, 9,014-byte frames, while every port receives tagged 9,018-byte frames | Line rate on every port |
| `long_udp_258_8972` | Sixteen 258-byte fragments at address 7 mod 8 at MSS 8,972, one 4,170-byte frame a send, the largest host-to-card load of UDP sends | Line rate on every port |
| `long_udp_tcp` | UDP flows at MSS 1,316 and TCP flows at MSS 1,460 in turn on every port, sixteen 256-byte fragments a send | Line rate on every port |
| `long_udp_vxlan` | 64 KB sends on encapsulated UDP flows at MSS 1,472 (inner MSS 1,422), inner IPv4 on ports 0 and 1 and inner IPv6 on ports 2 and 3 | Line rate on every port |
| `long_udp_smallest_mss` | 64 KB sends with the MSS stepped down on every port: 1,316, 512, 256, 188, 128, 94, 64 and 40. Each step has its own flows, two sends are queued on each port, and a step's 400 µs window opens 10 µs after every port has sent its first full datagram of the step. Stepping stops after a step below MSS 188 that a port misses, or when a port sends no full datagram of a step within 5,000 µs | Line rate on every port at every step down to MSS 188. The smallest MSS at which every port held line rate, with every step above it, is printed as a figure, and marked as an upper bound when it is the last step |

| Option | Default | Meaning |
|---|---|---|
| `+long_warmup_us=`, `+long_window_us=`, `+long_parts=` | 300, 4000, 4 | Rate window and its parts |
| `+long_target=` | 1.0 or 0.70 | Share that the sends must reach |
| `+udp_steps=`, `+udp_required_mss=` | 8, 188 | Steps of `long_udp_smallest_mss` taken from the start of its list, and the smallest MSS at which line rate is required (in that case `+long_window_us=` sets each step's window, 400 µs by default) |
| `+long_flows=` | 4096 | Flows of the flow cases, at least 64, which shortens their template writes |
| `+pause_cycles=`, `+pause_hold_us=` | 5, 40 or 250 | Credit hold cycles of the PAUSE hold cases, and how long the credits stay withheld after every port has sent PAUSE, 250 µs where a partner ignores PAUSE |
| `+fault_lane=`, `+retrain_limit_us=` | 3, 1000 | Lane of the retrain cases and their limit |
| `+stop_port=` | 2 | Port of `phy_stop_rate` and `phy_stop_receive` |
| `+ignore_pause_port=` | 3 | Port of `retrain_receive` whose partner ignores PAUSE |
| `+plant_ignore_pause=P`, `+plant_receive_while_held=1` | off | Let port P's partner in `retrain_receive` ignore PAUSE unannounced, or let the stopped port's partner in `phy_stop_receive` go on sending while the port is held |
| `+credit_hold_us=` | 0 | Time for which the host withholds its receive credits once the link of `retrain_receive` or `retrain_host_lane` is up again |
| `+plant_bad_fcs=P` | off | In `phy_stop_receive`, let port P's partner send one frame with a bad FCS at the stop, which the card drops, so the port's receive judgement must fail |
| `+plant_link_dry=N`, `+plant_status_error=1` | off | Withhold the transmitter's beat at packet word slot N, or flip a bit of a status packet at the host |

An entry `CASE@N` in `TB_LONG_CASES` runs a case with `+seed=N`, which sets the lane skews, and with `+verilator+seed+N`, which sets the lane jitter that the pin model draws with `$urandom`. `retrain_corrupt@2` is the second seed of the retrain case, and its log is `retrain_corrupt_seed2.log`.

`make -f tb/tb.mk tb-long-faults` runs each planted fault on a 300 µs window and fails unless every one is caught. An entry `NAME:CASE:OPTIONS` in `TB_LONG_FAULTS` separates its options with commas.

| Planted fault | Case and option | Check that caught it in rate run 5 |
|---|---|---|
| `link_dry` | `long_64x16_receive`, `+plant_link_dry=3000` | Packet word check in the link transmitter, "no beat at a packet slot" |
| `status_error` | `long_64x16_receive`, `+plant_status_error=1` | Host CRC-32 check, which takes the link down |
| `rate_mark` | `long_258`, `+long_target=1.01` | Send share |
| `mix_warmup_short` | `long_port_mix_small_reads`, `+long_warmup_us=800`, a window that opens before port 0 gets its share | Send share of port 0 (added after rate run 5 and caught in rate run 7) |
| `retrain_limit`, `host_lane_limit` | `retrain_corrupt`, `retrain_host_lane`, `+retrain_limit_us=100` | Retrain time |
| `pause_ignored` | `retrain_receive`, `+plant_ignore_pause=0` | None. Release 3.0's 32 KB receive buffer holds the frames of the 232 µs outage, so port 0 drops nothing and only its later PAUSE release differs, which no check bounds. `tb-long-faults` runs it and shows its exit, listed and not counted |
| `pause_ignored_held` | `retrain_receive`, `+plant_ignore_pause=0`, `+credit_hold_us=300` | Added after rate run 5, caught in a later run of `tb-long-faults` at the same RTL: the scoreboard and the count of frames dropped behind a partner that honors PAUSE (port 0 dropped 18). The same case with `+credit_hold_us=300` alone passed |
| `receive_while_held` | `phy_stop_receive`, `+plant_receive_while_held=1` | Scoreboard, a frame of the held port |
| `pause_hold_ignored` | `pause_hold`, `+plant_ignore_pause=0` | PAUSE release wait, then the scoreboard and the count of frames dropped behind a partner that honors PAUSE |
| `jumbo_receive_late` | `long_jumbo_64x16_receive`, `+receive_free_delay_ns=100000`, so that the host's credits carry about 60 % of the 9,022-byte frames | Scoreboard, once the partner, which ignores PAUSE in the rate cases, overfills the receive buffer, then receive delivery and latency |
| `jumbo_small_send_slow` | `long_jumbo_64x16_receive`, `+round_trip_ns=30000`, so that sixteen tags of 64 bytes carry about 25 % of line rate | Send share against 70 % |

A reduced form, `receive_load`, runs in `tb-all` with short timers: `long_64x16_receive` over a 300 µs window, without the packet word check, which only the long build carries. It checks the send rate, every frame and received frame, the delivery of the window's received frames as the long cases do, the counters and the host's CRC count.
