#!/usr/bin/env python3
# Jumbo frame model cases
#
# Writes the jumbo_*.case files of this folder for the jumbo image (VERSION bits 31:16 reading 3).
# Its templates are legal up to header length + MSS of 9,014 bytes, or 9,018 with a VLAN tag, so
# that the IP packet stays within 9,000 bytes, and it delivers received frames of up to 9,018
# bytes without FCS, tagged or not. Every expected frame is calculated here
# from the Interface of the segmentation offload card (sections Send descriptor, Flow template,
# Encapsulation and Packets), with the frame and send helpers of vxlan_cases.py in this
# folder, zlib's CRC-32 and plain ones'-complement sums, never with the C++ model. Host memory is
# one fill byte with a marker byte at each segment edge, so that each checksum can be followed by
# hand from the sums written as comments. With --check it compares the committed case files
# against a fresh calculation and fails on any difference.
import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import vxlan_cases as v  # noqa: E402

SHIPPING_LIMIT = 2044
RECEIVE_LIMIT = {"shipping": 1522, "upgrade": 1522, "jumbo": 9018}
PACKET_BYTES = 2040


# bytes as case-file tokens, a run of 16 or more equal bytes written as COUNT*HH
def runs(data):
    tokens, plain, k = [], "", 0
    while k < len(data):
        end = k
        while end < len(data) and data[end] == data[k]:
            end += 1
        if end - k >= 16:
            if plain:
                tokens.append(plain)
                plain = ""
            tokens.append(f"{end - k}*{data[k]:02x}")
        else:
            plain += data[k:end].hex()
        k = end
    if plain:
        tokens.append(plain)
    return " ".join(tokens)


# 16-bit words of a run of bytes as a short sum, equal words grouped
def word_sum_text(data):
    words = v.words16(data)
    parts, k = [], 0
    while k < len(words):
        end = k
        while end < len(words) and words[end] == words[k]:
            end += 1
        parts.append(f"{end - k} x {words[k]:04x}" if end - k > 2 else " + ".join(f"{w:04x}" for w in words[k:end]))
        k = end
    return " + ".join(parts), sum(words)


class Memory(v.Memory):
    def mark(self, address, value):
        self.bytes[address] = value


def legal(template, image):
    header, mss = template["header"], template["mss"]
    limit = (9018 if template["vlan"] else 9014) if image == "jumbo" else SHIPPING_LIMIT
    reserved = 0xC000FC00 if image == "shipping" else 0xC000F800
    control = v.control_word(template)
    if not (54 <= len(header) <= 188 and 1 <= mss <= 0x3FFF):
        return False, "header length or MSS out of range"
    if len(header) + mss > limit:
        return False, f"header length + MSS = {len(header)} + {mss} = {len(header) + mss}, above {limit} in the {image} image"
    if control & reserved:
        return False, f"reserved bits {control & reserved:#010x} in the {image} image"
    if image != "shipping" and template["encapsulate"] and (template["vlan"] or mss <= 50):
        return False, "bit 10 with bit 9 or with an MSS of 50 or less"
    return True, ""


# the TCP checksum of one plain frame, worked from its sums
def tcp_working(frame, header_length, ipv6, vlan):
    ip = 18 if vlan else 14
    tcp = ip + (40 if ipv6 else 4 * (frame[ip] & 0x0F))
    length = len(frame) - tcp
    if ipv6:
        pseudo = v.words16(frame[ip + 8:ip + 40]) + [length >> 16, length & 0xFFFF, 6]
    else:
        pseudo = v.words16(frame[ip + 12:ip + 20]) + [6, length]
    header = bytearray(frame[tcp:header_length])
    header[16:18] = b"\x00\x00"
    header_words = v.words16(bytes(header))
    payload_text, payload_sum = word_sum_text(frame[header_length:])
    total = sum(pseudo) + sum(header_words) + payload_sum
    checksum = ~v.fold(total) & 0xFFFF
    lines = [f"#   TCP length {length}, pseudo-header " + " + ".join(f"{w:04x}" for w in pseudo) + f" = {sum(pseudo):#x}",
             "#   TCP header without its checksum " + " + ".join(f"{w:04x}" for w in header_words) + f" = {sum(header_words):#x}",
             f"#   payload {payload_text} = {payload_sum:#x}",
             f"#   total {total:#x}, folded {v.fold(total):#06x}, TCP checksum {checksum:#06x}"]
    assert frame[tcp + 16:tcp + 18] == checksum.to_bytes(2, "big"), "working disagrees with the frame"
    return lines


def ip_working(frame, vlan):
    ip = 18 if vlan else 14
    words = v.words16(frame[ip:ip + 10]) + v.words16(frame[ip + 12:ip + 20])
    total = sum(words)
    checksum = ~v.fold(total) & 0xFFFF
    assert frame[ip + 10:ip + 12] == checksum.to_bytes(2, "big")
    return [f"#   IPv4 total length {int.from_bytes(frame[ip + 2:ip + 4], 'big')}, identification "
            f"{int.from_bytes(frame[ip + 4:ip + 6], 'big'):#06x}",
            "#   IPv4 header sum " + " + ".join(f"{w:04x}" for w in words) + f" = {total:#x}, folded {v.fold(total):#06x},"
            f" checksum {checksum:#06x}"]


# one send, with the working written as comments
def send(lines, memory, template, descriptor, image):
    header, mss = template["header"], template["mss"]
    encapsulated = image != "shipping" and template["encapsulate"]
    fragments = descriptor["fragments"]
    total = sum(length for _, length in fragments)

    for key in ("send_id", "sequence", "acknowledge", "window", "ip_id", "flags"):
        if key in descriptor:
            lines.append(f"{key} {descriptor[key]:#x}")
    for address, length in fragments:
        lines.append(f"fragment {address:#x} {length}")
    lines.append("send")

    accepted, reason = legal(template, image)
    if not accepted:
        lines.append(f"# rejected at send start, no frame: {reason}")
        lines.append("expect_status rejected 0")
        return

    segment_size = mss - 50 if encapsulated else mss
    payload = bytes(memory.read(address + i) for address, length in fragments for i in range(length))
    count = -(-total // segment_size)
    sizes = [min(segment_size, total - k * segment_size) for k in range(count)]
    lines.append(f"# {total} bytes at a segment size of {segment_size}: {count} segment(s) of "
                 + ", ".join(f"{size}" for size in sizes) + " payload bytes")
    lines.append(f"expect_status done {count}")

    for index in range(count):
        offset = index * segment_size
        piece = payload[offset:offset + segment_size]
        fields = dict(descriptor, offset=offset)
        inner = v.inner_frame(header, template["ipv6"], template["vlan"], fields, piece, index, index + 1 == count)
        wire = bytes(inner) if not encapsulated else None
        lines.append(f"# segment {index}: payload bytes {offset} to {offset + len(piece) - 1}, sequence "
                     f"{(descriptor['sequence'] + offset) & 0xFFFFFFFF:#010x}, frame {len(header)} + {len(piece)} = "
                     f"{len(inner)} bytes{' inside 50 outer bytes' if encapsulated else ''}")
        if not template["ipv6"]:
            lines += ip_working(inner, template["vlan"])
        lines += tcp_working(inner, len(header), template["ipv6"], template["vlan"])
        if encapsulated:
            identification = (descriptor["ip_id"] + index) & 0xFFFF
            outer, sum_words = v.outer_fields(template["outer"], len(inner), identification)
            total_sum = sum(sum_words)
            lines.append(f"#   outer total length 36 + {len(inner)} = {36 + len(inner)}, UDP length 16 + {len(inner)} = "
                         f"{16 + len(inner)}, outer checksum {total_sum:#x} folded {v.fold(total_sum):#06x} complement "
                         f"{~v.fold(total_sum) & 0xFFFF:#06x}")
            wire = bytes(outer) + bytes(inner)
        frame = v.with_fcs(wire)
        start = 50 + len(header) if encapsulated else len(header)
        lines.append(f"#   {len(frame)} bytes with the FCS, FCS from zlib's CRC-32")
        pieces = ([v.hexs(frame[0:50])] if encapsulated else []) + [v.hexs(frame[start - len(header):start]),
                                                                     runs(frame[start:-4]), v.hexs(frame[-4:])]
        lines.append("expect_frame " + " ".join(piece for piece in pieces if piece))


def template_lines(template):
    return v.template_lines(template)


# received frames and their packets
def crc8(word):
    crc = 0
    for bit in range(63, 7, -1):
        feedback = ((crc >> 7) ^ (word >> bit)) & 1
        crc = (crc << 1) & 0xFF
        if feedback:
            crc ^= 0x07
    return crc


def packet_headers(port, length, result):
    count = max(1, -(-length // PACKET_BYTES))
    headers = []
    for k in range(count):
        carried = min(PACKET_BYTES, length - k * PACKET_BYTES)
        more = 1 if k + 1 < count else 0
        word = (0x92 << 56 | (-(-carried // 8)) << 48 | port << 46 | (length & 0xFFF) << 34 | result << 26
                | (length >> 12) << 24 | k << 21 | more << 20)
        headers.append((word | crc8(word), carried, more))
    return headers


MAC = bytes.fromhex("020000000012020000000011")


def received_tcp(payload_length, vlan=False, ipv6=False, fill=0x00, marks=()):
    frame = bytearray(MAC + (bytes.fromhex("81000064") if vlan else b"") + (b"\x86\xdd" if ipv6 else b"\x08\x00"))
    ip = len(frame)
    payload = bytearray([fill] * payload_length)
    for at, value in marks:
        payload[at] = value
    tcp_length = 20 + payload_length
    if ipv6:
        frame += bytes.fromhex("60000000") + tcp_length.to_bytes(2, "big") + bytes([6, 64])
        frame += bytes.fromhex("20010db8000000000000000000000011 20010db8000000000000000000000012".replace(" ", ""))
    else:
        frame += bytes([0x45, 0]) + (20 + tcp_length).to_bytes(2, "big") + bytes.fromhex("1234 4000 4006 0000".replace(" ", ""))
        frame += bytes.fromhex("0a0000110a000012")
        v.put16(frame, ip + 10, v.checksum(frame[ip:ip + 20]))
    tcp = len(frame)
    frame += bytes.fromhex("c35004d2 01020304 0a0b0c0d 5010ffff 0000 0000".replace(" ", "")) + payload
    if ipv6:
        pseudo = frame[ip + 8:ip + 40] + tcp_length.to_bytes(4, "big") + bytes([0, 0, 0, 6])
    else:
        pseudo = frame[ip + 12:ip + 20] + bytes([0, 6]) + tcp_length.to_bytes(2, "big")
    v.put16(frame, tcp + 16, v.checksum(bytes(pseudo) + bytes(frame[tcp:])))
    return bytes(frame), tcp


def receive(lines, port, frame, fcs, image, result=None, note=""):
    length = len(frame)
    lines.append(f"# {note}{length} bytes without FCS, {length + 4} with it, FCS {fcs}, {image} image")
    lines.append(f"receive_frame {port} {fcs} {runs(frame)}")
    if length > RECEIVE_LIMIT[image]:
        lines.append(f"# above the {RECEIVE_LIMIT[image]}-byte limit: dropped whatever its FCS")
        lines.append("expect_receive " + ("oversize" if image == "jumbo" else "too_long"))
        return
    if fcs == "bad" or length < 60:
        if length < 60:
            lines.append(f"# a runt, {length + 4} bytes with FCS, below 64")
        lines.append("expect_receive fcs_error")
        return
    lines.append(f"expect_receive delivered {result:#04x}")
    headers = packet_headers(port, length, result)
    lines.append(f"#   {len(headers)} packet(s) of up to {PACKET_BYTES} bytes, length {length:#06x}: bits 45:34 "
                 f"{length & 0xFFF:#05x}, bits 25:24 {length >> 12}")
    for k, (word, carried, more) in enumerate(headers):
        lines.append(f"#   packet {k}: {carried} bytes in {-(-carried // 8)} words, index {k}, more {more}, "
                     f"CRC-8 {word & 0xFF:#04x}")
        lines.append(f"expect_packet {word:#018x}")


# the flows
IPV4 = dict(header=v.IPV4_HEADER, ipv6=False, vlan=False, encapsulate=False, outer=v.OUTER)
IPV6 = dict(header=v.IPV6_HEADER, ipv6=True, vlan=False, encapsulate=False, outer=v.OUTER)
VLAN = dict(header=v.VLAN_HEADER, ipv6=False, vlan=True, encapsulate=False, outer=v.OUTER)
VLAN_IPV6 = dict(header=v.IPV6_HEADER[:12] + bytes.fromhex("81000064") + v.IPV6_HEADER[12:], ipv6=True, vlan=True,
                 encapsulate=False, outer=v.OUTER)


def marked_memory(lines, fragments, segment_size, fill=0x5A):
    memory = Memory(fill)
    lines.append(f"fill byte {fill:#04x}")
    offsets = []
    for address, length in fragments:
        offsets += [address + i for i in range(length)]
    total = len(offsets)
    marks = []
    for k, first in enumerate(range(0, total, segment_size)):
        last = min(first + segment_size, total) - 1
        marks.append((offsets[first], 0xA0 + k))
        if last != first:
            marks.append((offsets[last], 0xB0 + k))
    for address, value in sorted(marks):
        memory.mark(address, value)
        lines.append(f"bytes {address:#x} {value:02x}")
    return memory


def case_ipv4():
    lines = ["# A 65,536-byte send at an MSS of 8,960 (54 + 8,960 = 9,014 bytes, 9,018 with FCS) from an",
             "# odd address gives 8 frames: 7 of 8,960 payload bytes and one of 2,816. Sequence and",
             "# identification wrap, PSH and FIN are on the last frame only. Each segment's first and",
             "# last payload bytes are markers (a0+k and b0+k) in a fill of 5a. The same template is",
             "# rejected in the upgrade image, whose limit is 2,044 bytes."]
    fragments = [(0x10003, 65536)]
    memory = marked_memory(lines, fragments, 8960)
    template = dict(IPV4, mss=8960)
    lines += [""] + template_lines(template)
    descriptor = dict(send_id=0x3001, sequence=0xFFFFC000, acknowledge=0x12345678, window=0x7FFF, ip_id=0xFFFD,
                      flags=0x19, fragments=fragments)
    lines += ["", "image jumbo"]
    send(lines, memory, template, descriptor, "jumbo")
    lines += ["", "image upgrade"]
    send(lines, memory, template, dict(descriptor, send_id=0x3002), "upgrade")
    return lines


def case_ipv6():
    lines = ["# IPv6 at an MSS of 8,940 (74 + 8,940 = 9,014 bytes) over two fragments at alignments 5 and",
             "# 2, 17,980 bytes in 3 segments of 8,940, 8,940 and 100 payload bytes."]
    fragments = [(0x20005, 9000), (0x30002, 8980)]
    memory = marked_memory(lines, fragments, 8940)
    template = dict(IPV6, mss=8940)
    lines += [""] + template_lines(template)
    descriptor = dict(send_id=0x3101, sequence=0x01000000, acknowledge=0x80000000, window=0x1000, ip_id=0x0001,
                      flags=0x18, fragments=fragments)
    lines += ["", "image jumbo"]
    send(lines, memory, template, descriptor, "jumbo")
    return lines


def case_vxlan():
    lines = ["# Encapsulated jumbo flows. An inner IPv4 flow at an MSS of 8,960 has an inner MSS of 8,910,",
             "# so a full frame is 50 + 54 + 8,910 = 9,014 bytes, as long as a plain one, and the largest",
             "# that an encapsulated template allows, because it has no VLAN tag. MSS 8,961 is rejected.",
             "# An inner IPv6 flow at an MSS of 8,940 has an inner MSS of 8,890. The upgrade image rejects",
             "# the first."]
    fragments = [(0x40001, 20000)]
    memory = marked_memory(lines, fragments, 8910)
    template = dict(IPV4, mss=8960, encapsulate=True)
    lines += [""] + template_lines(template)
    descriptor = dict(send_id=0x3201, sequence=0x00001000, acknowledge=0x00002000, window=0x2000, ip_id=0xFFFF,
                      flags=0x18, fragments=fragments)
    lines += ["", "image jumbo"]
    send(lines, memory, template, descriptor, "jumbo")
    lines += ["", "image upgrade"]
    send(lines, memory, template, dict(descriptor, send_id=0x3202), "upgrade")

    lines += ["", "# one byte above the limit, 54 + 8,961 = 9,015"]
    template = dict(IPV4, mss=8961, encapsulate=True)
    lines += template_lines(template) + ["image jumbo"]
    send(lines, memory, template, dict(descriptor, send_id=0x3203, ip_id=0x0100, fragments=[(0x40001, 8915)]), "jumbo")

    lines += ["", "# inner IPv6, 9,000 bytes give 8,890 and 110"]
    template = dict(IPV6, mss=8940, encapsulate=True)
    lines += template_lines(template)
    send(lines, memory, template, dict(descriptor, send_id=0x3204, ip_id=0x0200, fragments=[(0x40001, 9000)]), "jumbo")
    return lines


def case_limits():
    lines = ["# Header length + MSS at the limit of each image. A VLAN IPv4 header (58) with MSS 8,960",
             "# is the largest legal template (9,018 bytes, 9,022 on the wire with FCS) and MSS 8,961 the",
             "# first illegal one. Its 8,961-byte send ends in a one-byte segment padded to 60 bytes.",
             "# Untagged, the limit is 9,014: IPv4 (54) up to MSS 8,960, IPv6 (74) up to 8,940, and a",
             "# VLAN IPv6 header (78) reaches 9,018 at 8,940. The 14-bit MSS field's largest value is",
             "# refused. Up to 2,044 bytes the upgrade image agrees."]
    fragments = [(0x50007, 8961)]
    memory = marked_memory(lines, fragments, 8960)
    descriptor = dict(send_id=0x3300, sequence=0x0000FFFF, acknowledge=0x00000001, window=0x0400, ip_id=0x7000,
                      flags=0x11, fragments=fragments)
    short = [(0x50007, 100)]
    steps = [(VLAN, 8960, False, "jumbo", fragments), (VLAN, 8961, False, "jumbo", fragments),
             (VLAN, 8960, False, "upgrade", fragments), (IPV4, 8960, False, "jumbo", short),
             (IPV4, 8961, False, "jumbo", short), (IPV6, 8940, False, "jumbo", short),
             (IPV6, 8941, False, "jumbo", short), (VLAN_IPV6, 8940, False, "jumbo", short),
             (VLAN_IPV6, 8941, False, "jumbo", short), (IPV4, 0x3FFF, False, "jumbo", short),
             (IPV4, 1990, False, "upgrade", short), (IPV4, 1991, False, "upgrade", short),
             (IPV4, 1991, False, "jumbo", short), (IPV4, 8960, False, "shipping", short)]
    for k, (flow, mss, encapsulate, image, parts) in enumerate(steps, 1):
        template = dict(flow, mss=mss, encapsulate=encapsulate)
        lines += [""] + template_lines(template) + [f"image {image}"]
        send(lines, memory, template, dict(descriptor, send_id=0x3300 + k, fragments=parts), image)
    return lines


def case_receive():
    lines = ["# Received frames at the limits. The jumbo image delivers up to 9,018 bytes without FCS,",
             "# tagged or not, in packets of up to 2,040 bytes (255 payload words) and drops a longer",
             "# frame as oversize whatever its FCS. A runt (below 60 bytes without FCS) counts as an FCS",
             "# error. The upgrade image's limit is 1,522 bytes. Each packet header is 0x92, payload",
             "# words, port, length bits 11:0, check result, length bits 13:12, packet index, more bit",
             "# and CRC-8."]
    cases = []
    # 9,014 and 9,018 bytes, the largest untagged and tagged jumbo frames
    cases.append((0, received_tcp(8960, marks=((0, 0x11), (8959, 0x22))), "good", "jumbo", "MTU 9,000 untagged: "))
    cases.append((1, received_tcp(8960, vlan=True, marks=((0, 0x33),)), "good", "jumbo", "MTU 9,000 with a VLAN tag: "))
    cases.append((2, received_tcp(8936, ipv6=True, marks=((4095, 0x44),)), "good", "jumbo", "IPv6: "))
    cases.append((3, received_tcp(8964), "good", "jumbo", "untagged at the limit, above an MTU of 9,000: "))
    cases.append((3, received_tcp(8961, vlan=True), "good", "jumbo", "one byte more: "))
    cases.append((3, received_tcp(8964, vlan=True), "good", "jumbo", "9,022 bytes without FCS: "))
    cases.append((0, received_tcp(8961, vlan=True), "bad", "jumbo", "one byte more with a bad FCS: "))
    cases.append((1, received_tcp(8960, vlan=True), "bad", "jumbo", "the largest frame with a bad FCS: "))
    # packet edges and length bits
    for port, payload in ((2, 1986), (3, 1987), (0, 4042), (1, 8106), (2, 8107)):
        cases.append((port, received_tcp(payload), "good", "jumbo", "packet edge: "))
    # runts
    cases.append((0, received_tcp(5), "good", "jumbo", "a runt: "))
    cases.append((1, received_tcp(6), "good", "jumbo", "the shortest frame: "))
    # the upgrade image's limit
    cases.append((0, received_tcp(1464, vlan=True), "good", "upgrade", "largest frame of the upgrade: "))
    cases.append((0, received_tcp(1465, vlan=True), "good", "upgrade", "one byte more in the upgrade: "))
    cases.append((0, received_tcp(8960), "good", "upgrade", "a jumbo frame in the upgrade: "))

    results = {False: 0x17, True: 0x57}
    for port, (frame, tcp), fcs, image, note in cases:
        vlan = frame[12:14] == b"\x81\x00"
        ipv6 = frame[12 + 4 * vlan:14 + 4 * vlan] == b"\x86\xdd"
        result = 0x1A if ipv6 else results[vlan]
        lines.append("")
        lines.append(f"image {image}")
        receive(lines, port, frame, fcs, image, result, note)
    return lines


CASES = {
    "jumbo_ipv4.case": case_ipv4,
    "jumbo_ipv6.case": case_ipv6,
    "jumbo_vxlan.case": case_vxlan,
    "jumbo_limits.case": case_limits,
    "jumbo_receive.case": case_receive,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--check", action="store_true")
    arguments = parser.parse_args()

    failures = 0
    for name, build in CASES.items():
        text = "# Generated by jumbo_cases.py in this folder, do not edit\n" + "\n".join(build()) + "\n"
        path = arguments.folder / name
        if not arguments.check:
            path.write_text(text)
            print(f"jumbo cases: wrote {path}")
        elif not path.exists() or path.read_text() != text:
            print(f"FAIL  {name}: differs from a fresh calculation")
            failures += 1
        else:
            print(f"pass  {name} matches a fresh calculation")
    if arguments.check:
        print(f"{len(CASES) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
