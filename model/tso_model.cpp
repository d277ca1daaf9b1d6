// Segmentation reference model
#include "tso_model.h"

#include <algorithm>
#include <stdexcept>

namespace tso {

namespace {

constexpr unsigned kMinimumHeader = 54;
constexpr unsigned kMinimumUdpHeader = 42;
constexpr unsigned kMaximumHeader = 188;
constexpr unsigned kMaximumFrame = 2044;
constexpr unsigned kJumboFrame = 9018;
constexpr unsigned kJumboUntagged = 9014;
constexpr unsigned kMaximumReceive = 1522;
constexpr unsigned kRuntFrame = 60;
constexpr unsigned kMinimumFrame = 60;
constexpr unsigned kFirstOuterWord = 48;
constexpr unsigned kOuterIpStart = 14;
constexpr unsigned kOuterUdpStart = 34;
constexpr uint32_t kVlanBit = 1u << 9;
constexpr uint32_t kEncapsulateBit = 1u << 10;
constexpr uint32_t kUdpBit = 1u << 11;
constexpr uint32_t kReservedBits = 0xC000F000u;
constexpr unsigned kTcpHeader = 20;
constexpr unsigned kUdpHeader = 8;
constexpr uint32_t kMaximumSend = 65536;
constexpr unsigned kMaximumFragments = 16;
constexpr uint8_t kPush = 0x08;
constexpr uint8_t kFinish = 0x01;

// byte access
unsigned get16(const std::vector<uint8_t>& bytes, size_t at) {
  return (unsigned(bytes[at]) << 8) | bytes[at + 1];
}

void put16(std::vector<uint8_t>& bytes, size_t at, unsigned value) {
  bytes[at] = uint8_t(value >> 8);
  bytes[at + 1] = uint8_t(value);
}

void put32(std::vector<uint8_t>& bytes, size_t at, uint32_t value) {
  put16(bytes, at, value >> 16);
  put16(bytes, at + 2, value & 0xFFFF);
}

// ones' complement sum
uint32_t add_bytes(uint32_t sum, const std::vector<uint8_t>& bytes, size_t begin, size_t end) {
  for (size_t i = begin; i < end; i += 2) {
    unsigned high = bytes[i];
    unsigned low = i + 1 < end ? bytes[i + 1] : 0;
    sum += (high << 8) | low;
  }
  return sum;
}

uint16_t fold(uint32_t sum) {
  while (sum >> 16) sum = (sum & 0xFFFF) + (sum >> 16);
  return uint16_t(sum);
}

// header layout
struct Layout {
  unsigned ip_start;
  unsigned ip_length;
  unsigned l4_start;
};

Layout header_layout(const std::vector<uint8_t>& header, bool ipv6, bool vlan) {
  Layout layout;
  layout.ip_start = vlan ? 18 : 14;
  layout.ip_length = ipv6 ? 40 : 4 * (header[layout.ip_start] & 0x0F);
  layout.l4_start = layout.ip_start + layout.ip_length;
  return layout;
}

uint32_t pseudo_header_sum(const std::vector<uint8_t>& bytes, unsigned ip_start, bool ipv6,
                           uint32_t l4_length, unsigned protocol) {
  uint32_t sum = 0;
  if (ipv6) {
    sum = add_bytes(sum, bytes, ip_start + 8, ip_start + 40);
    sum += l4_length >> 16;
  } else {
    sum = add_bytes(sum, bytes, ip_start + 12, ip_start + 20);
  }
  return sum + (l4_length & 0xFFFF) + protocol;
}

}  // namespace

// descriptor checks
bool descriptor_legal(const Descriptor& descriptor) {
  if (descriptor.fragments.empty() || descriptor.fragments.size() > kMaximumFragments) return false;
  if (descriptor.total_length == 0 || descriptor.total_length > kMaximumSend) return false;

  uint64_t sum = 0;
  for (const Fragment& fragment : descriptor.fragments) {
    if (fragment.length == 0 || fragment.length > kMaximumSend) return false;
    sum += fragment.length;
  }
  return sum == descriptor.total_length;
}

std::vector<uint64_t> encode_descriptor(const Descriptor& descriptor) {
  if (descriptor.fragments.empty() || descriptor.fragments.size() > kMaximumFragments)
    throw std::invalid_argument("a descriptor holds 1 to 16 fragments");

  std::vector<uint64_t> words(4 + descriptor.fragments.size(), 0);
  words[0] = uint64_t(descriptor.send_id) | uint64_t(descriptor.flow & 0xFFF) << 16 |
             uint64_t(descriptor.fragments.size() - 1) << 28 |
             uint64_t(descriptor.total_length & 0x1FFFF) << 32;
  words[1] = uint64_t(descriptor.sequence) | uint64_t(descriptor.acknowledge) << 32;
  words[2] = uint64_t(descriptor.window) | uint64_t(descriptor.ip_id) << 16 |
             uint64_t(descriptor.tcp_flags) << 32;
  for (size_t i = 0; i < descriptor.fragments.size(); ++i) {
    const Fragment& fragment = descriptor.fragments[i];
    words[4 + i] = (fragment.address & 0xFFFFFFFFFFFFull) | uint64_t(fragment.length & 0xFFFF) << 48;
  }
  return words;
}

Descriptor decode_descriptor(const std::vector<uint64_t>& words) {
  if (words.size() < 5) throw std::invalid_argument("a descriptor has at least five words");
  size_t count = ((words[0] >> 28) & 0xF) + 1;
  if (words.size() < 4 + count) throw std::invalid_argument("descriptor shorter than its fragment count");

  Descriptor descriptor;
  descriptor.send_id = uint16_t(words[0]);
  descriptor.flow = uint16_t((words[0] >> 16) & 0xFFF);
  descriptor.total_length = uint32_t((words[0] >> 32) & 0x1FFFF);
  descriptor.sequence = uint32_t(words[1]);
  descriptor.acknowledge = uint32_t(words[1] >> 32);
  descriptor.window = uint16_t(words[2]);
  descriptor.ip_id = uint16_t(words[2] >> 16);
  descriptor.tcp_flags = uint8_t(words[2] >> 32);
  for (size_t i = 0; i < count; ++i) {
    uint32_t length = uint32_t(words[4 + i] >> 48);
    descriptor.fragments.push_back({words[4 + i] & 0xFFFFFFFFFFFFull, length == 0 ? kMaximumSend : length});
  }
  return descriptor;
}

// template fields
unsigned template_header_length(const Template& flow_template) { return flow_template.words[0] & 0xFF; }
unsigned template_mss(const Template& flow_template) { return (flow_template.words[0] >> 16) & 0x3FFF; }
bool template_ipv6(const Template& flow_template) { return (flow_template.words[0] >> 8) & 1; }
bool template_vlan(const Template& flow_template) { return (flow_template.words[0] >> 9) & 1; }

bool template_encapsulated(const Template& flow_template, Image image) {
  return image != Image::Shipping && (flow_template.words[0] & kEncapsulateBit);
}

bool template_udp(const Template& flow_template, Image image) {
  return image >= Image::Udp && (flow_template.words[0] & kUdpBit);
}

unsigned template_minimum_header(const Template& flow_template, Image image) {
  return template_udp(flow_template, image) ? kMinimumUdpHeader : kMinimumHeader;
}

// Bit 10 is reserved in the shipping image and bit 11 before release 4.0, so that a fallen-back
// board rejects a flow written for a later image.
uint32_t template_reserved_bits(Image image) {
  uint32_t reserved = kReservedBits;
  if (image == Image::Shipping) reserved |= kEncapsulateBit;
  if (image < Image::Udp) reserved |= kUdpBit;
  return reserved;
}

// Largest header length plus MSS, the frame without FCS. The jumbo limit keeps the IP packet
// within 9,000 bytes, so it is 4 bytes higher with a VLAN tag.
unsigned template_limit(Image image, bool vlan) {
  if (image < Image::Jumbo) return kMaximumFrame;
  return vlan ? kJumboFrame : kJumboUntagged;
}

// An encapsulated flow's MSS of 50 or less gives no inner MSS, and its template is illegal.
unsigned template_inner_mss(const Template& flow_template, Image image) {
  unsigned mss = template_mss(flow_template);
  if (!template_encapsulated(flow_template, image)) return mss;
  return mss > kOuterLength ? mss - kOuterLength : 0;
}

std::vector<uint8_t> template_outer_header(const Template& flow_template) {
  std::vector<uint8_t> outer(kOuterLength);
  for (size_t k = 0; k < outer.size(); ++k)
    outer[k] = uint8_t(flow_template.words[kFirstOuterWord + k / 4] >> (8 * (k % 4)));
  return outer;
}

void set_outer_header(Template& flow_template, const std::vector<uint8_t>& outer) {
  if (outer.size() != kOuterLength) throw std::invalid_argument("the outer header is 50 bytes");
  for (unsigned word = kFirstOuterWord; word <= 60; ++word) flow_template.words[word] = 0;
  for (size_t k = 0; k < outer.size(); ++k)
    flow_template.words[kFirstOuterWord + k / 4] |= uint32_t(outer[k]) << (8 * (k % 4));
  flow_template.words[0] |= kEncapsulateBit;
}

std::vector<uint8_t> template_header(const Template& flow_template) {
  std::vector<uint8_t> header(std::min(template_header_length(flow_template), kMaximumHeader));
  for (size_t k = 0; k < header.size(); ++k)
    header[k] = uint8_t(flow_template.words[1 + k / 4] >> (8 * (k % 4)));
  return header;
}

// A header too short for its own IP and TCP headers is refused as well, because the per-segment
// fields would otherwise land in the payload. A UDP header length must end exactly after the
// 8-byte UDP header, so that no template byte sits between the UDP header and the payload.
bool template_legal(const Template& flow_template, Image image) {
  unsigned header_length = template_header_length(flow_template);
  unsigned mss = template_mss(flow_template);
  if (header_length < template_minimum_header(flow_template, image) || header_length > kMaximumHeader) return false;
  if (mss == 0 || header_length + mss > template_limit(image, template_vlan(flow_template))) return false;
  if (flow_template.words[0] & template_reserved_bits(image)) return false;
  if (template_encapsulated(flow_template, image) && (flow_template.words[0] & kVlanBit)) return false;
  if (template_inner_mss(flow_template, image) == 0) return false;

  std::vector<uint8_t> header = template_header(flow_template);
  Layout layout = header_layout(header, template_ipv6(flow_template), template_vlan(flow_template));
  if (layout.ip_length < 20) return false;
  if (template_udp(flow_template, image)) return layout.l4_start + kUdpHeader == header_length;
  return layout.l4_start + kTcpHeader <= header_length;
}

Template make_template(const std::vector<uint8_t>& header, uint16_t mss, bool ipv6, bool vlan, bool udp) {
  if (header.size() > 255) throw std::invalid_argument("header length field is 8 bits");

  Template flow_template;
  flow_template.words[0] = uint32_t(header.size()) | uint32_t(ipv6) << 8 | uint32_t(vlan) << 9 |
                           uint32_t(udp) << 11 | uint32_t(mss & 0x3FFF) << 16;
  for (size_t k = 0; k < std::min<size_t>(header.size(), kMaximumHeader); ++k)
    flow_template.words[1 + k / 4] |= uint32_t(header[k]) << (8 * (k % 4));
  return flow_template;
}

std::vector<uint8_t> build_header(const FlowHeader& flow) {
  if (flow.udp && !flow.tcp_options.empty()) throw std::invalid_argument("a UDP flow has no TCP options");
  const uint8_t protocol = flow.udp ? 17 : 6;
  std::vector<uint8_t> header(flow.destination_mac.begin(), flow.destination_mac.end());
  header.insert(header.end(), flow.source_mac.begin(), flow.source_mac.end());

  // VLAN tag
  if (flow.vlan) {
    header.insert(header.end(), {0x81, 0x00, uint8_t(flow.vlan_tci >> 8), uint8_t(flow.vlan_tci)});
  }

  // IP header
  if (flow.ipv6) {
    header.insert(header.end(), {0x86, 0xDD});
    uint32_t first = 6u << 28 | uint32_t(flow.traffic_class) << 20 | (flow.flow_label & 0xFFFFF);
    header.insert(header.end(), {uint8_t(first >> 24), uint8_t(first >> 16), uint8_t(first >> 8),
                                 uint8_t(first), 0, 0, protocol, flow.hop_limit});
    header.insert(header.end(), flow.ipv6_source.begin(), flow.ipv6_source.end());
    header.insert(header.end(), flow.ipv6_destination.begin(), flow.ipv6_destination.end());
  } else {
    std::vector<uint8_t> options = flow.ip_options;
    options.resize((options.size() + 3) / 4 * 4, 0);
    header.insert(header.end(), {0x08, 0x00});
    header.insert(header.end(), {uint8_t(0x40 | (5 + options.size() / 4)), flow.traffic_class, 0, 0, 0, 0,
                                 0x40, 0x00, flow.hop_limit, protocol, 0, 0});
    header.insert(header.end(), flow.ipv4_source.begin(), flow.ipv4_source.end());
    header.insert(header.end(), flow.ipv4_destination.begin(), flow.ipv4_destination.end());
    header.insert(header.end(), options.begin(), options.end());
  }

  // UDP header
  if (flow.udp) {
    header.insert(header.end(), {uint8_t(flow.source_port >> 8), uint8_t(flow.source_port),
                                 uint8_t(flow.destination_port >> 8), uint8_t(flow.destination_port), 0, 0, 0, 0});
    return header;
  }

  // TCP header
  std::vector<uint8_t> options = flow.tcp_options;
  options.resize((options.size() + 3) / 4 * 4, 0);
  header.insert(header.end(), {uint8_t(flow.source_port >> 8), uint8_t(flow.source_port),
                               uint8_t(flow.destination_port >> 8), uint8_t(flow.destination_port),
                               0, 0, 0, 0, 0, 0, 0, 0, uint8_t((5 + options.size() / 4) << 4), 0,
                               0, 0, 0, 0, 0, 0});
  header.insert(header.end(), options.begin(), options.end());
  return header;
}

std::vector<uint8_t> build_outer_header(const OuterHeader& outer) {
  std::vector<uint8_t> header(outer.destination_mac.begin(), outer.destination_mac.end());
  header.insert(header.end(), outer.source_mac.begin(), outer.source_mac.end());
  header.insert(header.end(), {0x08, 0x00, 0x45, outer.traffic_class, 0, 0, 0, 0,
                               uint8_t(outer.dont_fragment ? 0x40 : 0x00), 0x00, outer.time_to_live, 17, 0, 0});
  header.insert(header.end(), outer.source.begin(), outer.source.end());
  header.insert(header.end(), outer.destination.begin(), outer.destination.end());
  header.insert(header.end(), {uint8_t(outer.source_port >> 8), uint8_t(outer.source_port),
                               uint8_t(outer.destination_port >> 8), uint8_t(outer.destination_port), 0, 0, 0, 0});
  header.insert(header.end(), {0x08, 0, 0, 0, uint8_t(outer.vni >> 16), uint8_t(outer.vni >> 8), uint8_t(outer.vni), 0});
  return header;
}

Template make_template(const FlowHeader& flow) {
  Template flow_template = make_template(build_header(flow), flow.mss, flow.ipv6, flow.vlan, flow.udp);
  if (flow.encapsulated) set_outer_header(flow_template, build_outer_header(flow.outer));
  return flow_template;
}

// send
Status segment_send(const Descriptor& descriptor, const Template& flow_template, const Memory& memory,
                    std::vector<std::vector<uint8_t>>& frames, Image image) {
  frames.clear();
  Status status{Result::Rejected, descriptor.send_id, 0};
  if (!descriptor_legal(descriptor) || !template_legal(flow_template, image)) return status;

  // gather payload
  std::vector<uint8_t> payload;
  payload.reserve(descriptor.total_length);
  for (const Fragment& fragment : descriptor.fragments)
    for (uint64_t i = 0; i < fragment.length; ++i)
      payload.push_back(memory((fragment.address + i) & 0xFFFFFFFFFFFFull));

  const std::vector<uint8_t> header = template_header(flow_template);
  const unsigned header_length = unsigned(header.size());
  const unsigned mss = template_inner_mss(flow_template, image);
  const bool encapsulated = template_encapsulated(flow_template, image);
  const std::vector<uint8_t> outer = template_outer_header(flow_template);
  const bool ipv6 = template_ipv6(flow_template);
  const bool udp = template_udp(flow_template, image);
  const Layout layout = header_layout(header, ipv6, template_vlan(flow_template));
  const unsigned l4_header_length = header_length - layout.l4_start;
  const uint32_t count = (descriptor.total_length + mss - 1) / mss;

  for (uint32_t k = 0; k < count; ++k) {
    uint32_t offset = k * mss;
    uint32_t length = std::min<uint32_t>(mss, descriptor.total_length - offset);
    bool last = k + 1 == count;

    std::vector<uint8_t> frame = header;
    frame.insert(frame.end(), payload.begin() + offset, payload.begin() + offset + length);

    // IP fields
    const uint32_t l4_length = l4_header_length + length;
    if (ipv6) {
      put16(frame, layout.ip_start + 4, l4_length);
    } else {
      put16(frame, layout.ip_start + 2, layout.ip_length + l4_length);
      put16(frame, layout.ip_start + 4, (descriptor.ip_id + k) & 0xFFFF);
      put16(frame, layout.ip_start + 10, 0);
      uint32_t sum = add_bytes(0, frame, layout.ip_start, layout.l4_start);
      put16(frame, layout.ip_start + 10, uint16_t(~fold(sum)));
    }

    // UDP fields
    if (udp) {
      put16(frame, layout.l4_start + 4, l4_length);
      put16(frame, layout.l4_start + 6, 0);
      uint32_t sum = pseudo_header_sum(frame, layout.ip_start, ipv6, l4_length, 17);
      uint16_t checksum = uint16_t(~fold(add_bytes(sum, frame, layout.l4_start, frame.size())));

      // A computed zero goes out as 0xFFFF, because zero means no checksum over IPv4.
      put16(frame, layout.l4_start + 6, checksum == 0 ? 0xFFFF : checksum);

    // TCP fields
    } else {
      uint8_t flags = descriptor.tcp_flags;
      if (!last) flags &= uint8_t(~(kPush | kFinish));
      put32(frame, layout.l4_start + 4, descriptor.sequence + offset);
      put32(frame, layout.l4_start + 8, descriptor.acknowledge);
      frame[layout.l4_start + 13] = flags;
      put16(frame, layout.l4_start + 14, descriptor.window);
      put16(frame, layout.l4_start + 16, 0);
      uint32_t sum = pseudo_header_sum(frame, layout.ip_start, ipv6, l4_length, 6);
      sum = add_bytes(sum, frame, layout.l4_start, frame.size());
      put16(frame, layout.l4_start + 16, uint16_t(~fold(sum)));
    }

    // outer headers
    if (encapsulated) {
      const unsigned inner_length = unsigned(frame.size());
      frame.insert(frame.begin(), outer.begin(), outer.end());
      put16(frame, kOuterIpStart + 2, 36 + inner_length);
      put16(frame, kOuterIpStart + 4, (descriptor.ip_id + k) & 0xFFFF);
      put16(frame, kOuterIpStart + 6, 0x4000);
      put16(frame, kOuterIpStart + 10, 0);
      put16(frame, kOuterIpStart + 10, uint16_t(~fold(add_bytes(0, frame, kOuterIpStart, kOuterIpStart + 20))));
      put16(frame, kOuterUdpStart + 4, 16 + inner_length);
      put16(frame, kOuterUdpStart + 6, 0);
    }

    // pad and FCS
    if (frame.size() < kMinimumFrame) frame.resize(kMinimumFrame, 0);
    uint32_t fcs = ethernet_fcs(frame.data(), frame.size());
    for (int i = 0; i < 4; ++i) frame.push_back(uint8_t(fcs >> (8 * i)));
    frames.push_back(std::move(frame));
  }

  // The status field is 16 bits, so a 65,536-segment send (MSS 1) reports 0.
  status.result = Result::Done;
  status.segments = uint16_t(count);
  return status;
}

// receive check
ReceiveCheck check_frame(const std::vector<uint8_t>& frame) {
  ReceiveCheck check{};

  // Ethernet and VLAN
  unsigned ip_start = 14;
  unsigned ether_type = frame.size() >= 14 ? get16(frame, 12) : 0;
  if (ether_type == 0x8100) {
    check.vlan = true;
    ether_type = frame.size() >= 18 ? get16(frame, 16) : 0;
    ip_start = 18;
  }
  const size_t available = frame.size() > ip_start ? frame.size() - ip_start : 0;

  // IP version
  // Bits 2 and 3 take only the EtherType and the version, so a frame that ends before its IP length
  // keeps them while bits 0, 1, 4 and 5 stay clear.
  const unsigned version = available > 0 ? frame[ip_start] >> 4 : 0;
  check.ipv4 = ether_type == 0x0800 && version == 4;
  check.ipv6 = ether_type == 0x86DD && version == 6;

  // IP header
  // An IPv4 header with IHL below 5, or a total length below the header, counts as a packet that is
  // not whole, as in the card.
  bool whole = false;
  unsigned protocol = 0;
  size_t l4_start = 0;
  uint32_t l4_length = 0;
  bool fragment = false;
  if (check.ipv4 && available >= 20) {
    unsigned header_length = 4 * (frame[ip_start] & 0x0F);
    unsigned total_length = get16(frame, ip_start + 2);
    if (header_length >= 20 && total_length >= header_length && total_length <= available) {
      whole = true;
      check.ip_checksum_ok = fold(add_bytes(0, frame, ip_start, ip_start + header_length)) == 0xFFFF;
      protocol = frame[ip_start + 9];
      fragment = (get16(frame, ip_start + 6) & 0x3FFF) != 0;
      l4_start = ip_start + header_length;
      l4_length = total_length - header_length;
    }
  } else if (check.ipv6 && available >= 40) {
    unsigned payload_length = get16(frame, ip_start + 4);
    if (40 + payload_length <= available) {
      whole = true;
      protocol = frame[ip_start + 6];
      l4_start = ip_start + 40;
      l4_length = payload_length;
    }
  }

  // TCP or UDP
  check.tcp = whole && !fragment && protocol == 6 && l4_length >= 20;
  check.udp = whole && !fragment && protocol == 17 && l4_length >= 8;
  if (check.tcp || check.udp) {
    uint32_t sum = pseudo_header_sum(frame, ip_start, check.ipv6, l4_length, protocol);
    sum = add_bytes(sum, frame, l4_start, l4_start + l4_length);
    // A zero UDP checksum field means no checksum over IPv4 and is never valid over IPv6 (RFC 8200).
    bool zero_udp_checksum = check.udp && get16(frame, l4_start + 6) == 0;
    check.l4_checksum_ok = zero_udp_checksum ? check.ipv4 : fold(sum) == 0xFFFF;
  }

  check.result_bits = uint8_t(check.ip_checksum_ok | check.l4_checksum_ok << 1 | check.ipv4 << 2 |
                              check.ipv6 << 3 | check.tcp << 4 | check.udp << 5 | check.vlan << 6);
  return check;
}

// received-frame delivery
unsigned receive_limit(Image image) { return image >= Image::Jumbo ? kJumboFrame : kMaximumReceive; }

// A frame goes to the host in packets of up to 2,040 bytes (255 payload words), each header
// repeating the port, length and check result with the packet index and a more bit.
std::vector<ReceivePacket> receive_packets(unsigned port, size_t length, uint8_t result) {
  std::vector<ReceivePacket> packets;
  size_t count = length == 0 ? 1 : (length + kPacketFrameBytes - 1) / kPacketFrameBytes;
  for (size_t k = 0; k < count; ++k) {
    ReceivePacket packet;
    packet.first_byte = k * kPacketFrameBytes;
    packet.bytes = std::min<size_t>(kPacketFrameBytes, length - packet.first_byte);
    bool more = k + 1 < count;
    uint64_t header = uint64_t(0x92) << 56 | uint64_t((packet.bytes + 7) / 8) << 48 |
                      uint64_t(port & 3) << 46 | uint64_t(length & 0xFFF) << 34 | uint64_t(result) << 26 |
                      uint64_t((length >> 12) & 3) << 24 | uint64_t(k & 7) << 21 | uint64_t(more) << 20;
    packet.header = header | link_crc8(header);
    packets.push_back(packet);
  }
  return packets;
}

// Oversize goes first, so a frame above the limit is counted there whatever its FCS, and a runt
// (below 64 bytes with its FCS) counts as an FCS error. The earlier images drop a frame above
// 1,522 bytes in a counter that depends on its length, which this model does not give.
Reception receive_frame(unsigned port, const std::vector<uint8_t>& frame, bool fcs_good, Image image) {
  Reception reception{Delivery::Delivered, {}, {}};
  if (frame.size() > receive_limit(image)) {
    reception.delivery = image >= Image::Jumbo ? Delivery::Oversize : Delivery::TooLong;
    return reception;
  }
  if (!fcs_good || frame.size() < kRuntFrame) {
    reception.delivery = Delivery::FcsError;
    return reception;
  }
  reception.check = check_frame(frame);
  reception.packets = receive_packets(port, frame.size(), reception.check.result_bits);
  return reception;
}

const char* delivery_name(Delivery delivery) {
  switch (delivery) {
    case Delivery::Delivered: return "delivered";
    case Delivery::FcsError: return "fcs_error";
    case Delivery::Oversize: return "oversize";
    case Delivery::TooLong: return "too_long";
  }
  return "unknown";
}

// CRCs
uint32_t ethernet_fcs(const uint8_t* bytes, size_t length) {
  uint32_t crc = 0xFFFFFFFF;
  for (size_t i = 0; i < length; ++i) {
    crc ^= bytes[i];
    for (int bit = 0; bit < 8; ++bit) crc = (crc >> 1) ^ (0xEDB88320u & (0u - (crc & 1)));
  }
  return ~crc;
}

uint8_t link_crc8(uint64_t word) {
  uint8_t crc = 0;
  for (int i = 63; i >= 8; --i) {
    bool feedback = ((crc >> 7) ^ (word >> i)) & 1;
    crc = uint8_t(crc << 1);
    if (feedback) crc ^= 0x07;
  }
  return crc;
}

namespace {

uint32_t crc32_bits(uint32_t crc, uint64_t value, int width) {
  for (int i = width - 1; i >= 0; --i) {
    bool feedback = ((crc >> 31) ^ (value >> i)) & 1;
    crc <<= 1;
    if (feedback) crc ^= 0x04C11DB7u;
  }
  return crc;
}

}  // namespace

uint32_t link_crc32(const std::vector<uint64_t>& header_and_payload, uint32_t trailer_low) {
  uint32_t crc = 0xFFFFFFFF;
  for (uint64_t word : header_and_payload) crc = crc32_bits(crc, word, 64);
  return crc32_bits(crc, trailer_low, 32);
}

}  // namespace tso
