// Outer header check of encapsulated frames
#pragma once

#include <cstdint>
#include <cstdio>
#include <string>
#include <vector>

#include "bench.h"

namespace cases {

constexpr unsigned kOuterLength = 50;

inline unsigned get16(const std::vector<uint8_t>& bytes, size_t at) { return unsigned(bytes[at]) << 8 | bytes[at + 1]; }

inline uint32_t get32(const std::vector<uint8_t>& bytes, size_t at) { return uint32_t(get16(bytes, at)) << 16 | get16(bytes, at + 2); }

// Outer fields of every encapsulated frame at the pins, judged from the frame alone
class OuterCheck {
 public:
  void frame(bench::Bench& bench, unsigned port, const std::vector<uint8_t>& body) {
    if (!encapsulated(body)) {
      previous_[port].valid = false;
      return;
    }
    size_t length = body.size() - 4;
    char where[96];
    std::snprintf(where, sizeof where, "port %u encapsulated frame of %zu bytes, outer ID 0x%04x", port, length,
                  get16(body, 18));
    std::string faults;

    // written outer fields
    unsigned total = get16(body, 16);
    if (get16(body, 20) != 0x4000) faults += fault("outer bytes 20-21", get16(body, 20), 0x4000);
    if (total != length - 14) faults += fault("outer IPv4 total length", total, unsigned(length - 14));
    if (get16(body, 38) != length - 34) faults += fault("UDP length", get16(body, 38), unsigned(length - 34));
    if (get16(body, 40) != 0) faults += fault("UDP checksum", get16(body, 40), 0);
    uint32_t sum = 0;
    for (size_t k = 14; k < 34; k += 2) sum += get16(body, k);
    while (sum >> 16) sum = (sum & 0xFFFF) + (sum >> 16);
    if (sum != 0xFFFF) faults += fault("outer IPv4 header sum", sum, 0xFFFF);

    // inner headers, never tagged
    if (get16(body, kOuterLength + 12) == 0x8100) {
      ++checked_[port];
      bench.checks().fail("outer", std::string(where) + faults + ", inner VLAN tag");
      previous_[port].valid = false;
      return;
    }
    bool ipv6 = get16(body, kOuterLength + 12) == 0x86DD;
    size_t ip = kOuterLength + 14;
    size_t l4 = ipv6 ? ip + 40 : ip + 4 * (body[ip] & 0x0F);
    bool udp = (ipv6 ? body[ip + 6] : body[ip + 9]) == 17;
    unsigned outer_id = get16(body, 18);
    if (!ipv6 && outer_id != get16(body, ip + 4)) faults += fault("outer ID against the inner IPv4 ID", outer_id, get16(body, ip + 4));
    if (l4 + (udp ? 8 : 20) > length) {
      ++checked_[port];
      bench.checks().fail("outer", std::string(where) + faults + ", inner headers beyond the frame");
      previous_[port].valid = false;
      return;
    }

    // An inner UDP datagram ends the frame and carries its own checksum, never zero.
    if (udp) {
      unsigned ip_payload = ipv6 ? get16(body, ip + 4) : get16(body, ip + 2) - 4u * (body[ip] & 0x0F);
      unsigned udp_length = get16(body, l4 + 4);
      if (udp_length != ip_payload) faults += fault("inner UDP length against the inner IP length", udp_length, ip_payload);
      if (l4 + udp_length != length) faults += fault("inner UDP length against the frame", udp_length, unsigned(length - l4));
      uint32_t udp_sum = 17 + udp_length;
      for (size_t k = ipv6 ? ip + 8 : ip + 12; k < (ipv6 ? ip + 40 : ip + 20); k += 2) udp_sum += get16(body, k);
      for (size_t k = l4; k < length; k += 2) udp_sum += k + 1 < length ? get16(body, k) : unsigned(body[k]) << 8;
      while (udp_sum >> 16) udp_sum = (udp_sum & 0xFFFF) + (udp_sum >> 16);
      if (udp_sum != 0xFFFF) faults += fault("inner UDP sum", udp_sum, 0xFFFF);
      if (get16(body, l4 + 6) == 0) faults += fault("inner UDP checksum", 0, 0xFFFF);
      ++udp_checked_;
      previous_[port].valid = false;
    } else {
      // The next segment of one send continues its sequence and steps the outer ID by one.
      unsigned tcp_header = 4u * (body[l4 + 12] >> 4);
      unsigned payload = ipv6 ? get16(body, ip + 4) - tcp_header : get16(body, ip + 2) - 4u * (body[ip] & 0x0F) - tcp_header;
      Previous& previous = previous_[port];
      uint64_t key = uint64_t(get32(body, 30)) << 32 | get32(body, l4);
      uint32_t sequence = get32(body, l4 + 4);
      if (previous.valid && previous.key == key && previous.next_sequence == sequence) {
        ++stepped_;
        if (outer_id != ((previous.id + 1) & 0xFFFF)) faults += fault("outer ID after the previous segment", outer_id, (previous.id + 1) & 0xFFFF);
      }
      previous = {true, key, sequence + payload, outer_id};
    }

    ++checked_[port];
    if (faults.empty()) {
      bench.checks().pass("outer");
    } else {
      bench.checks().fail("outer", std::string(where) + faults);
    }
  }

  unsigned checked() const { return checked_[0] + checked_[1] + checked_[2] + checked_[3]; }
  unsigned checked(unsigned port) const { return checked_[port]; }
  unsigned stepped() const { return stepped_; }
  unsigned udp_checked() const { return udp_checked_; }

 private:
  struct Previous {
    bool valid = false;
    uint64_t key = 0;
    uint32_t next_sequence = 0;
    unsigned id = 0;
  };

  // EtherType IPv4, IHL 5, UDP to port 4789 and room for the smallest inner headers (a UDP flow's 42)
  static bool encapsulated(const std::vector<uint8_t>& body) {
    return body.size() >= kOuterLength + 42 + 4 && get16(body, 12) == 0x0800 && body[14] == 0x45 && body[23] == 17 &&
           get16(body, 36) == 4789;
  }

  static std::string fault(const char* field, unsigned value, unsigned expected) {
    char text[96];
    std::snprintf(text, sizeof text, ", %s 0x%04x, expected 0x%04x", field, value, expected);
    return text;
  }

  Previous previous_[4];
  unsigned checked_[4] = {};
  unsigned stepped_ = 0;
  unsigned udp_checked_ = 0;
};

}  // namespace cases
