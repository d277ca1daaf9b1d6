// Steps and send traffic for the top-level cases
#pragma once

#include <algorithm>
#include <cstdio>
#include <functional>
#include <map>
#include <memory>
#include <random>
#include <set>
#include <string>
#include <vector>

#include "bench.h"
#include "flows.h"

namespace cases {

using bench::Bench;

constexpr uint32_t kPortRegisters = 0x001000;
constexpr uint32_t kTemplateWindow = 0x100000;

inline uint32_t port_register(unsigned port, uint32_t offset) { return kPortRegisters + 0x100 * port + offset; }

// A case is a list of steps, each run until it returns true.
class StepCase : public bench::Scenario {
 public:
  using Action = std::function<bool(Bench&, double)>;

  void step(const std::string& name, Action action) { steps_.push_back({name, std::move(action)}); }

  // wait for a condition, with a limit on simulated time
  void wait(const std::string& name, double limit, std::function<bool(Bench&)> condition) {
    auto since = std::make_shared<double>(-1.0);
    step(name, [=](Bench& bench, double now) {
      if (*since < 0) *since = now;
      if (condition(bench)) return true;
      if (now - *since > limit) {
        bench.checks().fail("step", "timed out waiting: " + name);
        return true;
      }
      return false;
    });
  }

  void pause_for(const std::string& name, double duration) {
    auto until = std::make_shared<double>(-1.0);
    step(name, [=](Bench&, double now) {
      if (*until < 0) *until = now + duration;
      return now >= *until;
    });
  }

  void tick(Bench& bench, double now) override { run(bench, now); }
  void poll(Bench& bench, double now) override { run(bench, now); }
  bool done() const override { return next_ >= steps_.size(); }

  std::function<void(Bench&, double)> every_tick;

 private:
  void run(Bench& bench, double now) {
    if (every_tick) every_tick(bench, now);
    while (next_ < steps_.size()) {
      if (!started_) {
        started_ = true;
        if (!steps_[next_].first.empty()) bench.progress(steps_[next_].first);
      }
      if (!steps_[next_].second(bench, now)) return;
      ++next_;
      started_ = false;
    }
  }

  std::vector<std::pair<std::string, Action>> steps_;
  size_t next_ = 0;
  bool started_ = false;
};

// Sends of random size, fragments and alignment on a few flows of each kind
class Traffic {
 public:
  explicit Traffic(uint32_t seed) : random_(seed) {
    templates[21] = flow_template(21, false, false, 0, 0, 1460);
    templates[22] = flow_template(22, true, false, 0, 12, 1200);
    templates[23] = flow_template(23, false, true, 4, 20, 800);
    templates[24] = flow_template(24, true, true, 0, 0, 536);
  }

  void write_templates(Bench& bench) {
    for (const auto& entry : templates) bench.write_template(entry.first, entry.second);
  }

  // Give each send its own stretch of host memory at the wanted byte alignment.
  uint64_t place(unsigned port, unsigned length, unsigned alignment) {
    uint64_t& cursor = cursor_[port];
    if (cursor == 0) cursor = 0x0000200000000000ull * (port + 1) + 0x1000;
    uint64_t address = ((cursor + 63) & ~uint64_t(63)) + alignment;
    cursor = address + length;
    return address;
  }

  tso::Descriptor descriptor(unsigned port, uint16_t flow) {
    tso::Descriptor d;
    uint16_t count = next_id_[port]++;
    d.send_id = uint16_t(port << 12 | (count & 0xFFF));
    d.flow = flow;
    d.sequence = 0x01000000u * (port + 1) + 1013u * count;
    d.acknowledge = 0xB0000000u + count;
    d.window = uint16_t(0x2000 + count);
    d.ip_id = uint16_t(0x400 * port + count);
    d.tcp_flags = count % 5 == 0 ? 0x18 : 0x10;
    return d;
  }

  // one send of up to `largest` bytes in one to six fragments
  tso::Descriptor random_send(unsigned port, unsigned largest = 6000) {
    std::uniform_int_distribution<unsigned> pick(0, 1u << 30);
    std::vector<uint16_t> flows;
    for (const auto& entry : templates)
      if (!excluded.count(entry.first)) flows.push_back(entry.first);
    tso::Descriptor d = descriptor(port, flows[pick(random_) % flows.size()]);
    unsigned fragments = 1 + pick(random_) % 6;
    for (unsigned k = 0; k < fragments; ++k) {
      unsigned length = 1 + pick(random_) % std::max(1u, largest / fragments);
      d.fragments.push_back({place(port, length, pick(random_) % 8), length});
      d.total_length += length;
    }
    return d;
  }

  tso::Descriptor single(unsigned port, uint16_t flow, unsigned length, unsigned alignment) {
    tso::Descriptor d = descriptor(port, flow);
    d.total_length = length;
    d.fragments.push_back({place(port, length, alignment), length});
    return d;
  }

  // Keep `outstanding` sends open on every enabled port.
  void keep_posting(Bench& bench, unsigned outstanding) {
    for (unsigned p = 0; p < 4; ++p) {
      while (enabled[p] && bench.scoreboard().outstanding(p) < outstanding) post(bench, p, random_send(p));
    }
  }

  void post(Bench& bench, unsigned port, const tso::Descriptor& d) {
    bench.post_send(port, d);
    ++posted[port];
  }

  bool quiet(Bench& bench) const { return bench.scoreboard().idle(); }

  std::map<uint16_t, tso::Template> templates;
  std::set<uint16_t> excluded;
  bool enabled[4] = {true, true, true, true};
  unsigned posted[4] = {};

 private:
  std::mt19937 random_;
  uint64_t cursor_[4] = {};
  uint16_t next_id_[4] = {};
};

// Received frames of each kind for the receive path
inline void put16(std::vector<uint8_t>& bytes, size_t at, unsigned value) {
  bytes[at] = uint8_t(value >> 8);
  bytes[at + 1] = uint8_t(value);
}

inline unsigned ones_sum(const std::vector<uint8_t>& bytes, size_t from, size_t to, uint32_t sum = 0) {
  for (size_t k = from; k < to; k += 2) sum += uint32_t(bytes[k]) << 8 | (k + 1 < to ? bytes[k + 1] : 0);
  while (sum >> 16) sum = (sum & 0xFFFF) + (sum >> 16);
  return sum;
}

struct ReceiveFrame {
  bool ipv6 = false;
  bool vlan = false;
  bool udp = false;
  unsigned payload = 100;
  unsigned ip_options = 0;
  bool bad_ip_checksum = false;
  bool bad_l4_checksum = false;
  bool zero_udp_checksum = false;
  bool fragment = false;
  uint8_t next_header = 0;
  unsigned seed = 0;
};

// Build a frame without FCS, checksums filled in as a correct sender would unless told otherwise.
inline std::vector<uint8_t> build_received(const ReceiveFrame& spec) {
  std::vector<uint8_t> f = {0x02, 0x00, 0x5E, 0x20, 0x00, 0x01, 0x02, 0x00, 0x5E, 0x30, 0x00, uint8_t(spec.seed)};
  if (spec.vlan) f.insert(f.end(), {0x81, 0x00, 0x20, uint8_t(spec.seed)});
  f.insert(f.end(), {0x00, 0x00});
  put16(f, f.size() - 2, spec.ipv6 ? 0x86DD : 0x0800);
  size_t ip = f.size();
  uint8_t protocol = spec.next_header ? spec.next_header : (spec.udp ? 17 : 6);
  unsigned l4_header = spec.udp ? 8 : 20;
  unsigned l4_length = l4_header + spec.payload;
  size_t l4;
  if (spec.ipv6) {
    f.resize(ip + 40, 0);
    f[ip] = 0x60;
    put16(f, ip + 4, l4_length);
    f[ip + 6] = protocol;
    f[ip + 7] = 64;
    for (unsigned k = 0; k < 16; ++k) {
      f[ip + 8 + k] = uint8_t(0x20 + k);
      f[ip + 24 + k] = uint8_t(0x90 + k + spec.seed);
    }
    l4 = ip + 40;
  } else {
    unsigned header = 20 + spec.ip_options;
    f.resize(ip + header, 0);
    f[ip] = uint8_t(0x40 | header / 4);
    put16(f, ip + 2, header + l4_length);
    put16(f, ip + 4, 0x1000 + spec.seed);
    if (spec.fragment) put16(f, ip + 6, 0x2000);
    f[ip + 8] = 64;
    f[ip + 9] = protocol;
    const uint8_t addresses[8] = {10, 1, 2, 3, 10, 4, 5, uint8_t(spec.seed)};
    std::copy(addresses, addresses + 8, f.begin() + ip + 12);
    for (unsigned k = 0; k < spec.ip_options; ++k) f[ip + 20 + k] = k + 1 == spec.ip_options ? 0 : 1;
    unsigned sum = ones_sum(f, ip, ip + header);
    put16(f, ip + 10, (~sum & 0xFFFF) ^ (spec.bad_ip_checksum ? 0x0100 : 0));
    l4 = ip + header;
  }

  // transport header and payload
  f.resize(l4 + l4_length, 0);
  put16(f, l4, 5000 + spec.seed);
  put16(f, l4 + 2, spec.udp ? 53 : 80);
  if (spec.udp) {
    put16(f, l4 + 4, l4_length);
  } else {
    put16(f, l4 + 4, 0x1234);
    put16(f, l4 + 8, 0x5678);
    f[l4 + 12] = 0x50;
    f[l4 + 13] = 0x18;
    put16(f, l4 + 14, 0xFFFF);
  }
  for (unsigned k = 0; k < spec.payload; ++k) f[l4 + l4_header + k] = uint8_t(k * 7 + spec.seed);

  // pseudo-header and checksum
  uint32_t pseudo = 0;
  if (spec.ipv6) {
    pseudo = ones_sum(f, ip + 8, ip + 40) + l4_length + protocol;
  } else {
    pseudo = ones_sum(f, ip + 12, ip + 20) + l4_length + protocol;
  }
  size_t field = l4 + (spec.udp ? 6 : 16);
  unsigned sum = ones_sum(f, l4, l4 + l4_length, pseudo);
  unsigned checksum = ~sum & 0xFFFF;
  if (spec.udp && checksum == 0) checksum = 0xFFFF;
  if (spec.zero_udp_checksum) checksum = 0;
  if (spec.bad_l4_checksum) checksum ^= 0x0400;
  put16(f, field, checksum);

  // pad to the 60-byte minimum
  if (f.size() < 60) f.resize(60, 0);
  return f;
}

}  // namespace cases
