// Segmentation reference model
#pragma once

#include <array>
#include <cstddef>
#include <cstdint>
#include <functional>
#include <vector>

namespace tso {

struct Fragment {
  uint64_t address;
  uint32_t length;  // 1 to 65,536
};

struct Descriptor {
  uint16_t send_id = 0;
  uint16_t flow = 0;
  uint32_t total_length = 0;
  uint32_t sequence = 0, acknowledge = 0;
  uint16_t window = 0, ip_id = 0;
  uint8_t tcp_flags = 0;
  std::vector<Fragment> fragments;
};

struct Template {
  uint32_t words[64] = {};
};

enum class Result : uint8_t { Done = 1, Aborted = 2, Rejected = 3 };

// The value is VERSION bits 31:16 of the image. Bit 10 of the control word is reserved in Shipping.
// Jumbo keeps every rule of Upgrade and raises the frame limits both ways. Udp keeps every rule of
// Jumbo and defines bit 11, which the earlier images reserve.
enum class Image : uint8_t { Shipping = 1, Upgrade = 2, Jumbo = 3, Udp = 4 };

struct Status {
  Result result;
  uint16_t send_id;
  uint16_t segments;
};

using Memory = std::function<uint8_t(uint64_t)>;

// send and descriptor
Status segment_send(const Descriptor& descriptor, const Template& flow_template, const Memory& memory,
                    std::vector<std::vector<uint8_t>>& frames, Image image = Image::Shipping);
bool descriptor_legal(const Descriptor& descriptor);
std::vector<uint64_t> encode_descriptor(const Descriptor& descriptor);
Descriptor decode_descriptor(const std::vector<uint64_t>& words);

// flow template
constexpr unsigned kOuterLength = 50;

struct OuterHeader {
  std::array<uint8_t, 6> destination_mac{};
  std::array<uint8_t, 6> source_mac{};
  uint8_t traffic_class = 0;
  bool dont_fragment = true;
  uint8_t time_to_live = 64;
  std::array<uint8_t, 4> source{};
  std::array<uint8_t, 4> destination{};
  uint16_t source_port = 0;
  uint16_t destination_port = 4789;
  uint32_t vni = 0;
};

struct FlowHeader {
  bool ipv6 = false;
  bool vlan = false;
  uint16_t vlan_tci = 0;
  std::array<uint8_t, 6> destination_mac{};
  std::array<uint8_t, 6> source_mac{};
  std::array<uint8_t, 4> ipv4_source{};
  std::array<uint8_t, 4> ipv4_destination{};
  std::array<uint8_t, 16> ipv6_source{};
  std::array<uint8_t, 16> ipv6_destination{};
  uint8_t traffic_class = 0;
  uint32_t flow_label = 0;
  uint8_t hop_limit = 64;
  std::vector<uint8_t> ip_options;
  uint16_t source_port = 0;
  uint16_t destination_port = 0;
  std::vector<uint8_t> tcp_options;
  bool udp = false;
  uint16_t mss = 1460;
  bool encapsulated = false;
  OuterHeader outer;
};

std::vector<uint8_t> build_header(const FlowHeader& flow);
std::vector<uint8_t> build_outer_header(const OuterHeader& outer);
void set_outer_header(Template& flow_template, const std::vector<uint8_t>& outer);
Template make_template(const FlowHeader& flow);
Template make_template(const std::vector<uint8_t>& header, uint16_t mss, bool ipv6, bool vlan, bool udp = false);
unsigned template_header_length(const Template& flow_template);
unsigned template_mss(const Template& flow_template);
bool template_ipv6(const Template& flow_template);
bool template_vlan(const Template& flow_template);
bool template_encapsulated(const Template& flow_template, Image image);
bool template_udp(const Template& flow_template, Image image);
unsigned template_minimum_header(const Template& flow_template, Image image);
unsigned template_inner_mss(const Template& flow_template, Image image);
std::vector<uint8_t> template_header(const Template& flow_template);
std::vector<uint8_t> template_outer_header(const Template& flow_template);
bool template_legal(const Template& flow_template, Image image = Image::Shipping);
uint32_t template_reserved_bits(Image image);
unsigned template_limit(Image image, bool vlan = false);

// receive check
struct ReceiveCheck {
  bool ipv4, ipv6, tcp, udp, vlan, ip_checksum_ok, l4_checksum_ok;
  uint8_t result_bits;
};

ReceiveCheck check_frame(const std::vector<uint8_t>& frame_without_fcs);

// received-frame delivery
constexpr unsigned kPacketFrameBytes = 2040;

enum class Delivery : uint8_t { Delivered, FcsError, Oversize, TooLong };

struct ReceivePacket {
  uint64_t header;     // received-frame packet header with its CRC-8
  size_t first_byte;   // first frame byte that the packet carries
  size_t bytes;
};

struct Reception {
  Delivery delivery;
  ReceiveCheck check;
  std::vector<ReceivePacket> packets;
};

unsigned receive_limit(Image image);
std::vector<ReceivePacket> receive_packets(unsigned port, size_t length, uint8_t result);
Reception receive_frame(unsigned port, const std::vector<uint8_t>& frame_without_fcs, bool fcs_good,
                        Image image = Image::Shipping);
const char* delivery_name(Delivery delivery);

// CRCs
uint32_t ethernet_fcs(const uint8_t* bytes, size_t length);
uint8_t link_crc8(uint64_t word);
uint32_t link_crc32(const std::vector<uint64_t>& header_and_payload, uint32_t trailer_low);

}  // namespace tso
