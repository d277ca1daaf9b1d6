# Segmentation reference model

The model gives the exact frames that the card must send for a descriptor, a flow template and host memory, the status of the send, and the check result of a received frame. It follows the Interface of the segmentation offload card, sections Send descriptor, Flow template and Encapsulation, bit for bit.

The model covers four images, named by VERSION bits 31:16. `tso::Image::Shipping` (1) rejects a send whose control word sets bit 10, which it reserves, and `tso::Image::Upgrade` (2) encapsulates a flow that sets it. `tso::Image::Jumbo` (3, release 3.0) keeps every rule of the upgrade and raises the frame limits both ways: a template is legal up to header length plus MSS of 9,014 bytes, or 9,018 with a VLAN tag, so that the IP packet stays within 9,000 bytes, and a received frame of up to 9,018 bytes without FCS, tagged or not, is delivered while a longer one is dropped as oversize. `tso::Image::Udp` (4, release 4.0) keeps every rule of release 3.0 and sends a flow whose control word sets bit 11 as UDP datagrams, while the earlier images reject bit 11 as a reserved bit. Every call that depends on the image takes it as its last argument and defaults to the shipping image, so a testbench that passes none judges the shipping image's frames. With bits 10 and 11 clear and header length plus MSS at most 2,044 bytes, the four images give the same frames, and release 3.0 and 4.0 give the same frames for every template without bit 11. Received frames are judged alike in release 3.0 and 4.0. The library (`tso_model.h`, namespace `tso`) links into the top-level testbench through DPI, and the `tso_model` program writes expected-frame files for Icarus runs.

## Building and testing

You build and test the model from the repository root:

```
make -f model/model.mk model-build model-test
```

The library (`libtso_model.a`, compiled with `-fPIC` so that it links into a DPI object), the program and the test runner go to `build/model`, or to the folder that you give in `MODEL_BUILD`. `model-test` runs every case file in `tests/cases/model`, the UDP sends worked by hand in the test program and eleven seeded random checks, and ends with the usual pass and fail count. `model-test-fail-once` corrupts each expected value of the case files in turn, changes one value of each generated case file, plants forty-four faults in copies of the model, and passes only when every one of them is caught. It takes about half an hour, most of it in the random checks that run for each corrupted value. To plant the faults alone (about ten minutes), you run `bash tests/model/fail_once.sh faults`.

## Library

| Call | Result |
|---|---|
| `segment_send(descriptor, template, memory, frames, image)` | Status, and `frames` replaced by every frame from the destination address through the padding and the FCS. `image` defaults to `Image::Shipping` |
| `encode_descriptor(descriptor)` | Words 0 to `3 + count` as the host writes them |
| `decode_descriptor(words)` | The descriptor back, a length field of 0 read as 65,536 |
| `make_template(flow)`, `make_template(header, mss, ipv6, vlan, udp)` | The 64 SRAM words of a template, bit 11 set when `flow.udp` or `udp` is set (`udp` defaults to false) |
| `build_header(flow)` | The header bytes that `make_template(flow)` stores. With `flow.udp` set the protocol or next header is 17 and the 8-byte UDP header (ports, length and checksum zero) ends the header, and `tcp_options` must be empty |
| `build_outer_header(outer)` | The 50 outer bytes of an `OuterHeader` (EtherType 0x0800, IPv4 IHL 5, protocol 17, VXLAN flags 0x08), written fields zero |
| `set_outer_header(template, outer)` | Stores 50 outer bytes in words 48 to 60 and sets bit 10. `make_template(flow)` calls it when `flow.encapsulated` is set |
| `template_legal(template, image)`, `template_encapsulated(template, image)`, `template_inner_mss(template, image)`, `template_udp(template, image)` | Template rules of the image, `image` defaulting to `Image::Shipping` for `template_legal` |
| `template_minimum_header(template, image)` | Smallest header length, 54, or 42 for a UDP flow in release 4.0 |
| `template_reserved_bits(image)` | Control word bits that the image reserves (`0xC000FC00` shipping, `0xC000F800` upgrade and jumbo, `0xC000F000` release 4.0) |
| `template_limit(image, vlan)` | Largest header length plus MSS, 2,044 bytes, or in release 3.0 and 4.0 9,014, and 9,018 with a VLAN tag |
| `check_frame(frame)` | Receive check of a frame without its FCS, with the 8-bit check result |
| `receive_frame(port, frame, fcs_good, image)` | Delivery of a received frame without its FCS: `Delivered` with the check and its packets, `FcsError` (bad FCS, or a runt below 60 bytes), `Oversize` (release 3.0 and 4.0, above 9,018 bytes whatever the FCS) or `TooLong` (earlier images, above 1,522 bytes) |
| `receive_limit(image)` | Longest frame delivered, 1,522 bytes or 9,018 in release 3.0 and 4.0, without FCS |
| `receive_packets(port, length, result)` | Received-frame packets of a frame: header word with its CRC-8, first byte and byte count of each |
| `ethernet_fcs(bytes, length)` | IEEE 802.3 CRC-32, byte `i` of the FCS on the wire is bits `8i+7:8i` |
| `link_crc8(word)`, `link_crc32(words, trailer_low)` | Link CRCs of a control word or a packet |

A send is rejected, with zero segments and no frames, when its descriptor or its template is illegal. These are the rules the model applies:

| Rejected when | Source |
|---|---|
| Fragment lengths do not add up to the total length, or the total is zero | Interface, Send descriptor |
| Total length above 65,536, no fragment or more than 16, a fragment of length 0 or above 65,536 | Field ranges of the descriptor |
| Header length below 54 (42 for a UDP flow in release 4.0) or above 188, MSS of zero, header length plus MSS above 2,044 (in release 3.0 and 4.0 9,014, or 9,018 with bit 9 set) | Interface, Flow template |
| Control word bits 15:12 or 31:30 set, bit 11 before release 4.0, and in the shipping image bit 10 | Interface, Flow template |
| Upgrade, release 3.0 and 4.0: bit 10 set with bit 9 (inner VLAN tag), or with an MSS of 50 or less | Interface, Flow template |
| Release 4.0, bit 11: header length other than the UDP header's offset plus 8, which is 14 (18 with bit 9) + IHL × 4 from header byte 14 (18), or + 40 for IPv6, + 8 | Interface, UDP flows |
| IPv4 IHL below 5, or fewer than 20 bytes from the TCP header start to the header length | Model decision, the per-segment fields would otherwise fall outside the header |

The UDP rule gives 42 bytes for UDP over IPv4 without a VLAN tag, 46 with one, and 62 and 66 for IPv6, so an IPv6 UDP template of 42 or 70 bytes is rejected. A TCP header below 54 bytes fails both of the last rules, and a TCP header longer than its IP and TCP headers is sent as before.

The segment count in the status is 16 bits wide, so a 65,536-segment send (MSS 1) reports 0.

## UDP flows

A UDP flow (release 4.0, bit 11) is cut at the MSS exactly as a TCP flow, and each segment is a complete datagram. The UDP header sits where the TCP header would, after the IPv4 header of IHL words or the 40-byte IPv6 header. The model writes these fields and copies every other header byte:

| Field | Value |
|---|---|
| IPv4 total length, identification, header checksum | As for TCP: IP header length + UDP length, descriptor identification + segment index |
| IPv6 payload length | UDP length |
| UDP length (UDP bytes 4 and 5) | 8 + segment payload |
| UDP checksum (UDP bytes 6 and 7) | Over the IPv4 pseudo-header (protocol 17) or the IPv6 one (next header 17), the UDP header with the checksum zero and the payload. A computed 0x0000 is sent as 0xFFFF |

The descriptor's sequence, acknowledgement, window and flags are not used, so they change no byte of a UDP frame. A frame below 60 bytes is padded as for TCP. An encapsulated UDP flow (bits 10 and 11) gets the 50 outer bytes of an encapsulated TCP flow around each datagram, at an inner MSS of MSS − 50. A testbench makes a UDP template with `FlowHeader::udp` set and `make_template(flow)`, or with `make_template(header, mss, ipv6, vlan, true)`, and judges it with `Image::Udp`. The descriptor is built as for TCP.

A delivered frame of `F` bytes goes to the host as `ceil(F / 2,040)` received-frame packets (type `0x92`). Packet `k` carries frame bytes `2,040k` up to the frame's end or 2,040 bytes, so every packet but the last has 255 payload words. Each header carries the port in bits 47:46, frame length bits 11:0 in bits 45:34, the check result in bits 33:26, frame length bits 13:12 in bits 25:24, `k` in bits 23:21, and in bit 20 a 1 when more packets of the frame follow. A frame of at most 2,040 bytes is therefore one packet with bits 25:8 zero, as in the earlier images. The model does not say which counter takes a frame that an earlier image drops above 1,522 bytes (specification, Jumbo frames, which depends on where the MAC cuts it), and it does not model receive enable in PORT_CONTROL.

## Case files

A case file is plain text, one statement a line. Blank lines are ignored, and `#` starts a comment. Numbers are decimal or `0x` hexadecimal. Byte strings are hexadecimal digits without a prefix, and spaces may split them anywhere between bytes. A token `COUNT*HEX` in a byte string stands for the bytes `HEX` written `COUNT` times (`8958*5a`), which keeps jumbo frames to a line. Memory statements apply to the whole file. Template statements stay in force until changed, and descriptor statements apply to the next `send` only.

| Statement | Meaning |
|---|---|
| `fill xor` | A host byte not given by `bytes` is the XOR of the six bytes of its address (the default) |
| `fill byte V` | A host byte not given by `bytes` is `V` |
| `bytes A HEX` | Host bytes from address `A` |
| `header HEX` | Template header bytes, and the header length is their count. Clears `header_length` and `template_word` |
| `header_length N` | Header length field, when it must differ from the byte count |
| `mss N`, `ipv6 0/1`, `vlan 0/1`, `encapsulate 0/1`, `udp 0/1` | Control word fields (MSS 1,460, IPv4, no VLAN, no encapsulation and TCP unless given) |
| `outer HEX` | Outer header bytes from outer byte 0, at most 52, stored in words 48 to 60. They stay in force until changed, also across `header` |
| `image shipping`, `image upgrade`, `image jumbo` or `image udp` | Image that the following sends and received frames are modelled for (shipping unless given), `udp` being release 4.0 |
| `template_word I V` | Raw value of template word `I`, applied last |
| `port P` | Port of the send, copied to the output (0 unless given) |
| `send_id`, `flow`, `sequence`, `acknowledge`, `window`, `ip_id`, `flags` | Descriptor fields, zero unless given |
| `total N` | Total length, the sum of the fragments unless given |
| `fragment A N` | One fragment, in order, `N` from 1 to 65,536 |
| `send` | Runs the send |
| `receive HEX` | Runs the receive check on a frame without FCS |
| `receive_frame P good HEX`, `receive_frame P bad HEX` | Delivers a frame without FCS, received on port `P` with a good or bad FCS |
| `fcs HEX`, `crc8 W`, `link_crc32 T W...` | Runs a CRC, `T` being the trailer's bits 31:0 |

Expectations follow the step they judge, and each is one test of `model-test`:

| Statement | Judges |
|---|---|
| `expect_status RESULT SEGMENTS` | Status of the last send, `RESULT` being `done`, `aborted` or `rejected` |
| `expect_frame HEX` | The next frame of the last send, FCS included |
| `expect_descriptor W...` | Encoded descriptor words, and that they decode to the same descriptor |
| `expect_value V` | Check result or CRC of the last `receive`, `fcs`, `crc8` or `link_crc32` |
| `expect_receive delivered RESULT`, `expect_receive fcs_error`, `expect_receive oversize`, `expect_receive too_long` | Delivery of the last `receive_frame`, with its check result when delivered |
| `expect_packet W` | The next received-frame packet header of the last `receive_frame`, CRC-8 included. A delivered frame needs one for each packet |

The UDP sends in `tests/model/test_model.cpp` (IPv4, IPv6 behind a VLAN tag, encapsulated, a checksum that computes to zero, a one-byte payload, the smallest headers, IPv4 with IHL 6 and IPv6 at the only legal UDP header lengths, and the frame limits) carry their frames as literal bytes without FCS, worked by hand with the word sums in the comments. The test sums each literal frame's checksums again before it compares, and judges the FCS by its CRC-32 residue.

The expected values in `tests/cases/model` were worked by hand or with an independent calculation (zlib's CRC-32 and plain ones'-complement sums), never with this model. The `vxlan_*.case` files are generated by `vxlan_cases.py` in the same folder, a separate Python calculation from the interface rules that also writes the outer lengths, identification and checksum sums as comments. The `jumbo_*.case` files are generated in the same way by `jumbo_cases.py`, which takes its frame helpers from `vxlan_cases.py`. Their host memory is one fill byte with a marker at each segment edge, so each IPv4 and TCP checksum can be followed from the word sums in the comments, and only the FCS needs the CRC. `model-test` runs both generators with `--check` first, so a case file that no longer matches its calculation fails.

| Case file | Content |
|---|---|
| `jumbo_ipv4.case` | A 65,536-byte send at MSS 8,960 from an odd address: 8 frames, 7 of 8,960 payload bytes and one of 2,816, sequence and identification across their wrap; the same template rejected by the upgrade |
| `jumbo_ipv6.case` | IPv6 at MSS 8,940 over two fragments, 3 frames |
| `jumbo_vxlan.case` | Encapsulated inner IPv4 at MSS 8,960 (inner MSS 8,910, 9,014-byte frames) and 8,961 (rejected), inner IPv6 at 8,940; the upgrade rejects the first |
| `jumbo_limits.case` | Header length plus MSS of 9,018 with a VLAN tag (IPv4 and IPv6, 9,022 bytes on the wire) and 9,014 without sent, one byte more rejected, the largest MSS field value, 2,044 and 2,045 in the upgrade and jumbo images, 9,014 in the shipping image |
| `jumbo_receive.case` | Received frames of 9,014 and 9,018 bytes without FCS (untagged and tagged), 9,019 and 9,022 bytes (oversize), oversize and largest frames with a bad FCS, IPv6, a runt, the packet edges at 2,040, 2,041, 4,096, 8,160 and 8,161 bytes, and the upgrade's 1,522-byte limit |

## Output of tso_model

`tso_model CASE [OUT]` writes one record a line, to standard output unless you name a file. Each send is modelled for the image that the case file names, and the output does not record it. Fields are separated by single spaces, so a testbench reads them with `$fscanf` and `%d` or `%h`. Expectations in the case file are ignored.

| Record | Fields |
|---|---|
| `fill xor` or `fill byte HH` | Memory rule |
| `bytes AAAAAAAAAAAA N HH...` | `N` host bytes from a hexadecimal address |
| `template FLOW W0 ... W63` | Flow in decimal, then 64 words of 8 hexadecimal digits |
| `descriptor PORT COUNT W...` | Port and word count in decimal, then the words in 16 hexadecimal digits |
| `frame SEND_ID SEGMENT LENGTH HH...` | Send id, segment index and length in decimal, then the frame bytes with the FCS last |
| `status PORT SEND_ID RESULT SEGMENTS` | Decimal, `RESULT` coded as in the status word |
| `check HH` | Check result of a `receive` |
| `reception PORT DELIVERY HH N` | Delivery of a `receive_frame`, its check result and its packet count, each followed by a line `packet HEADER FIRST BYTES` |
| `value H...` | Result of a CRC step |

Each send gives its `template`, `descriptor`, `frame` and `status` records in that order.
