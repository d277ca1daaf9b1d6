// Flow templates for the top-level cases
#pragma once

#include <cstdint>
#include <initializer_list>

#include "tso_model.h"

namespace cases {

inline tso::FlowHeader flow_header(uint16_t flow, bool ipv6, bool vlan, unsigned ip_options, unsigned tcp_options,
                                   uint16_t mss) {
  tso::FlowHeader header;
  header.ipv6 = ipv6;
  header.vlan = vlan;
  header.vlan_tci = uint16_t(0x2000 | flow);
  header.destination_mac = {0x02, 0x00, 0x5E, 0x10, uint8_t(flow >> 8), uint8_t(flow)};
  header.source_mac = {0x02, 0x00, 0x5E, 0x20, 0x00, 0x01};
  header.ipv4_source = {192, 168, 1, 10};
  header.ipv4_destination = {192, 168, uint8_t(flow >> 8), uint8_t(flow)};
  for (unsigned k = 0; k < 16; ++k) {
    header.ipv6_source[k] = uint8_t(0x20 + k);
    header.ipv6_destination[k] = uint8_t(0x90 + k + flow);
  }
  header.traffic_class = 0x28;
  header.flow_label = 0x12345u + flow;
  header.hop_limit = 61;

  // IPv4 options are NOPs ending in an end-of-list, TCP options a timestamp padded with NOPs
  header.ip_options.assign(ip_options, 0x01);
  if (ip_options) header.ip_options.back() = 0x00;
  header.tcp_options.assign(tcp_options, 0x01);
  if (tcp_options >= 10) {
    header.tcp_options[tcp_options - 10] = 8;
    header.tcp_options[tcp_options - 9] = 10;
    for (unsigned k = 0; k < 8; ++k) header.tcp_options[tcp_options - 8 + k] = uint8_t(0x11 * (k + 1));
  }
  header.source_port = uint16_t(40000 + flow);
  header.destination_port = 443;
  header.mss = mss;
  return header;
}

inline tso::Template flow_template(uint16_t flow, bool ipv6, bool vlan, unsigned ip_options, unsigned tcp_options,
                                   uint16_t mss) {
  return tso::make_template(flow_header(flow, ipv6, vlan, ip_options, tcp_options, mss));
}

// UDP flow of release 4.0 (control word bit 11), to a port other than VXLAN's 4789
inline tso::Template udp_template(uint16_t flow, bool ipv6, bool vlan, unsigned ip_options, uint16_t mss) {
  tso::FlowHeader header = flow_header(flow, ipv6, vlan, ip_options, 0, mss);
  header.udp = true;
  header.destination_port = 5004;
  return tso::make_template(header);
}

// Outer Ethernet, IPv4, UDP and VXLAN headers of an encapsulated flow, DF set and the written fields zero
inline tso::OuterHeader outer_header(uint16_t flow) {
  tso::OuterHeader outer;
  outer.destination_mac = {0x02, 0x00, 0x5E, 0x50, uint8_t(flow >> 8), uint8_t(flow)};
  outer.source_mac = {0x02, 0x00, 0x5E, 0x60, 0x00, 0x01};
  outer.traffic_class = 0x10;
  outer.time_to_live = 63;
  outer.source = {10, 20, 0, 1};
  outer.destination = {10, 21, uint8_t(flow >> 8), uint8_t(flow)};
  outer.source_port = uint16_t(49152 + flow);
  outer.vni = 0x10000u + flow;
  return outer;
}

// Template of an encapsulated flow: the plain template with outer bytes in words 48 to 60 and bit 10 set
inline tso::Template encapsulated_template(uint16_t flow, bool ipv6, unsigned ip_options, unsigned tcp_options,
                                           uint16_t mss) {
  tso::Template result = flow_template(flow, ipv6, false, ip_options, tcp_options, mss);
  tso::set_outer_header(result, tso::build_outer_header(outer_header(flow)));
  return result;
}

// Encapsulated UDP flow: bits 10 and 11 set, inner MSS = MSS - 50
inline tso::Template encapsulated_udp_template(uint16_t flow, bool ipv6, unsigned ip_options, uint16_t mss) {
  tso::Template result = udp_template(flow, ipv6, false, ip_options, mss);
  tso::set_outer_header(result, tso::build_outer_header(outer_header(flow)));
  return result;
}

// Outer bytes of a template, which the card writes or copies, at outer byte `at`
inline void set_outer_bytes(tso::Template& flow_template, unsigned at, std::initializer_list<uint8_t> bytes) {
  for (uint8_t byte : bytes) {
    uint32_t& word = flow_template.words[48 + at / 4];
    word = (word & ~(0xFFu << (8 * (at % 4)))) | uint32_t(byte) << (8 * (at % 4));
    ++at;
  }
}

}  // namespace cases
