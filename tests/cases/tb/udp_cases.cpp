// UDP flow cases
#include <algorithm>
#include <cstdio>
#include <deque>
#include <map>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "outer_check.h"
#include "traffic.h"

namespace {

using bench::Bench;
using cases::get16;
using cases::port_register;

constexpr double kUs = 1000.0;
constexpr uint8_t kAck = 0x10, kPush = 0x08, kFinish = 0x01;

// Frame bytes that the card handed to its MAC, which BYTES_SENT counts: a frame padded to 60
// bytes is measured by its IP header.
unsigned handed_bytes(const std::vector<uint8_t>& body) {
  unsigned size = body.size() >= 4 ? unsigned(body.size() - 4) : 0;
  if (size != 60) return size;
  unsigned ip = get16(body, 12) == 0x8100 ? 18 : 14;
  unsigned type = get16(body, ip - 2);
  if (type == 0x0800) return std::min(size, ip + get16(body, ip + 2));
  if (type == 0x86DD) return std::min(size, ip + 40 + get16(body, ip + 4));
  return size;
}

// Offsets of the IP and UDP headers of a plain UDP frame, or false for any other frame
struct UdpLayout {
  size_t ip = 0, udp = 0;
  bool ipv6 = false;
};

bool udp_layout(const std::vector<uint8_t>& body, UdpLayout& layout) {
  if (body.size() < 64) return false;
  layout.ip = get16(body, 12) == 0x8100 ? 18 : 14;
  unsigned type = get16(body, layout.ip - 2);
  layout.ipv6 = type == 0x86DD;
  if (type == 0x0800) {
    layout.udp = layout.ip + 4 * (body[layout.ip] & 0x0F);
    if (body[layout.ip + 9] != 17) return false;
  } else if (layout.ipv6) {
    layout.udp = layout.ip + 40;
    if (body[layout.ip + 6] != 17) return false;
  } else {
    return false;
  }
  return layout.udp + 8 <= body.size() - 4 && get16(body, layout.udp + 2) != 4789;
}

// Ones' complement sum of the pseudo-header, without the UDP length
uint32_t pseudo_sum(const std::vector<uint8_t>& frame, const UdpLayout& layout) {
  uint32_t sum = 17;
  size_t from = layout.ipv6 ? layout.ip + 8 : layout.ip + 12, to = layout.ipv6 ? layout.ip + 40 : layout.ip + 20;
  for (size_t k = from; k < to; k += 2) sum += get16(frame, k);
  return sum;
}

uint32_t fold(uint32_t sum) {
  while (sum >> 16) sum = (sum & 0xFFFF) + (sum >> 16);
  return sum;
}

// Written fields of every plain UDP frame at the pins, judged from the frame alone: UDP length
// against the IP length and the frame, a checksum that adds up and is never zero, zero padding
class UdpFrameCheck {
 public:
  void frame(Bench& bench, unsigned port, std::vector<uint8_t> body) {
    UdpLayout layout;
    if (!udp_layout(body, layout)) return;

    // Planted faults change the frame that this check sees, never the scoreboard's.
    std::string planted = bench.scoreboard().planted_udp();
    if (planted == "seen_checksum") body[layout.udp + 7] ^= 0x01;
    if (planted == "seen_length") body[layout.udp + 5] ^= 0x02;
    if (planted == "seen_zero") body[layout.udp + 6] = body[layout.udp + 7] = 0;
    if (planted == "seen_padding" && body.size() == 64 && layout.udp + get16(body, layout.udp + 4) < 60) body[59] = 0x5A;

    size_t length = body.size() - 4;
    unsigned udp_length = get16(body, layout.udp + 4);
    unsigned ip_payload = layout.ipv6 ? get16(body, layout.ip + 4) : get16(body, layout.ip + 2) - 4u * (body[layout.ip] & 0x0F);
    char where[96];
    std::snprintf(where, sizeof where, "port %u UDP frame of %zu bytes", port, length);
    std::string faults;
    if (udp_length != ip_payload) faults += fault("UDP length against the IP length", udp_length, ip_payload);
    size_t end = layout.udp + udp_length;
    if (end > length || (end < length && length != 60)) {
      faults += fault("UDP length against the frame", udp_length, unsigned(length - layout.udp));
    } else {
      if (!std::all_of(body.begin() + end, body.begin() + length, [](uint8_t b) { return b == 0; }))
        faults += ", padding not zero";
      uint32_t sum = pseudo_sum(body, layout) + udp_length;
      for (size_t k = layout.udp; k < end; k += 2) sum += k + 1 < end ? get16(body, k) : unsigned(body[k]) << 8;
      if (fold(sum) != 0xFFFF) faults += fault("UDP sum", fold(sum), 0xFFFF);
    }
    if (get16(body, layout.udp + 6) == 0) faults += fault("UDP checksum", 0, 0xFFFF);
    if (get16(body, layout.udp + 6) == 0xFFFF) ++zero_sums_[port];
    if (length == 60 && end < 60) ++padded_[port];
    ++checked_[port];
    if (faults.empty()) {
      bench.checks().pass("udp");
    } else {
      bench.checks().fail("udp", std::string(where) + faults);
    }
  }

  unsigned checked(unsigned port) const { return checked_[port]; }
  unsigned zero_sums(unsigned port) const { return zero_sums_[port]; }
  unsigned padded(unsigned port) const { return padded_[port]; }

 private:
  static std::string fault(const char* field, unsigned value, unsigned expected) {
    char text[96];
    std::snprintf(text, sizeof text, ", %s 0x%04x, expected 0x%04x", field, value, expected);
    return text;
  }

  unsigned checked_[4] = {}, zero_sums_[4] = {}, padded_[4] = {};
};

// Common frame of the cases: the release 4.0 image from VERSION, templates, planned sends and the
// port counters. A card with an earlier VERSION fails the image check and is still judged by the
// rules of release 4.0, so that every later check shows what such a card misses.
class UdpCase : public cases::StepCase {
 public:
  UdpCase(Bench& bench, uint32_t seed, const std::string& title) : traffic_(seed), random_(seed) {
    bench.progress(title);
    bench.on_frame_bytes = [this, &bench](unsigned port, const std::vector<uint8_t>& body, double) {
      bytes_seen_[port] += bench.scoreboard().planted_udp() == "padded_bytes" ? unsigned(body.size() - 4) : handed_bytes(body);
      sizes_[port].push_back(unsigned(body.size()));
      udp_.frame(bench, port, body);
      if (bench.scoreboard().planted_udp().compare(0, 5, "seen_") == 0 && body.size() > 100) {
        std::vector<uint8_t> changed = body;
        changed[body.size() - 5] ^= 0x01;
        if (bench.scoreboard().planted_udp() == "seen_length") changed[cases::kOuterLength + 14 + 20 + 5] ^= 0x02;
        if (bench.scoreboard().planted_udp() == "seen_zero") changed[cases::kOuterLength + 14 + 20 + 6] = changed[cases::kOuterLength + 14 + 20 + 7] = 0;
        outer_.frame(bench, port, changed);
      } else {
        outer_.frame(bench, port, body);
      }
    };
    every_tick = [this](Bench& b, double) {
      post_planned(b);
      if (posting_) keep_posting(b);
    };
  }

 protected:
  void bring_up() {
    wait("waiting for the link", 200 * kUs, [](Bench& b) { return b.host().up(); });
    step("reading VERSION", [](Bench& b, double) {
      b.read_image();
      return true;
    });
    wait("", 100 * kUs, [](Bench& b) { return b.register_reads_pending() == 0; });
    step("", [](Bench& b, double) {
      if (!b.image_read() || b.scoreboard().image() < tso::Image::Udp) {
        b.checks().fail("image", "this case needs release 4.0 (VERSION bits 31:16 reading 4), judging by its rules anyway");
        b.scoreboard().set_image(tso::Image::Udp);
      }
      b.progress("judging every send by the rules of release 4.0");
      return true;
    });
    step("writing templates and MAC addresses", [this](Bench& b, double) {
      traffic_.write_templates(b);
      for (unsigned p = 0; p < 4; ++p) {
        uint64_t address = 0x02005E700000ull | p;
        b.mac_address[p] = address;
        b.host().register_write(port_register(p, 0x38), uint32_t(address >> 24 & 0xFF) | uint32_t(address >> 16 & 0xFF) << 8 |
                                                            uint32_t(address >> 8 & 0xFF) << 16 | uint32_t(address & 0xFF) << 24);
        b.host().register_write(port_register(p, 0x3C), uint32_t(address >> 40 & 0xFF) | uint32_t(address >> 32 & 0xFF) << 8);
      }
      for (uint16_t flow : read_back_) read_template(b, flow);
      return true;
    });
    wait("", 200 * kUs, [](Bench& b) { return b.register_reads_pending() == 0; });
  }

  void read_template(Bench& bench, uint16_t flow) {
    const tso::Template& flow_template = traffic_.templates[flow];
    uint32_t base = cases::kTemplateWindow + 0x100u * flow;
    bench.check_register(base, flow_template.words[0], "flow " + std::to_string(flow) + " control word");
    bench.check_register(base + 4, flow_template.words[1], "flow " + std::to_string(flow) + " word 1");
  }

  // One send of `length` bytes in `fragments` nearly equal fragments, from `alignment` on
  tso::Descriptor send(unsigned port, uint16_t flow, unsigned length, unsigned fragments, unsigned alignment,
                       uint8_t flags = kAck) {
    tso::Descriptor d = traffic_.descriptor(port, flow);
    d.tcp_flags = flags;
    for (unsigned k = 0; k < fragments; ++k) {
      unsigned part = length / fragments + (k < length % fragments ? 1 : 0);
      d.fragments.push_back({traffic_.place(port, part, (alignment + 3 * k) % 8), part});
      d.total_length += part;
    }
    return d;
  }

  tso::Descriptor send_pieces(unsigned port, uint16_t flow, const std::vector<unsigned>& lengths, unsigned alignment) {
    tso::Descriptor d = traffic_.descriptor(port, flow);
    d.tcp_flags = kAck | kPush;
    for (size_t k = 0; k < lengths.size(); ++k) {
      d.fragments.push_back({traffic_.place(port, lengths[k], unsigned(alignment + 5 * k) % 8), lengths[k]});
      d.total_length += lengths[k];
    }
    return d;
  }

  tso::Descriptor random_send(unsigned port, uint16_t flow, unsigned largest) {
    std::uniform_int_distribution<unsigned> pick(0, 1u << 30);
    unsigned length = 1 + pick(random_) % largest;
    unsigned fragments = 1 + pick(random_) % std::min(6u, length);
    return send(port, flow, length, fragments, pick(random_) % 8, pick(random_) % 4 == 0 ? kAck | kPush | kFinish : kAck);
  }

  // A single datagram of `length` bytes, even, placed where its UDP checksum computes to zero
  tso::Descriptor zero_sum_send(Bench& bench, unsigned port, uint16_t flow, unsigned length) {
    const tso::Template& flow_template = traffic_.templates[flow];
    tso::Descriptor d = traffic_.descriptor(port, flow);
    const unsigned region = 1u << 20;
    uint64_t base = traffic_.place(port, region, 0);
    d.total_length = length;
    d.fragments = {{base, length}};

    // sums of the pseudo-header and UDP header, which the payload's place does not change
    std::vector<std::vector<uint8_t>> frames;
    tso::segment_send(d, flow_template, bench::host_memory, frames, tso::Image::Udp);
    UdpLayout layout;
    if (frames.size() != 1 || !udp_layout(frames[0], layout)) {
      bench.checks().fail("figure", "flow " + std::to_string(flow) + " gives no single plain UDP datagram for the zero-sum search");
      return d;
    }
    const std::vector<uint8_t>& frame = frames[0];
    uint32_t header = pseudo_sum(frame, layout) + 2 * (8 + length) + get16(frame, layout.udp) + get16(frame, layout.udp + 2);

    for (uint64_t offset = 0; offset + length <= region; ++offset) {
      uint32_t sum = header;
      for (unsigned k = 0; k < length; k += 2)
        sum += unsigned(bench::host_memory(base + offset + k)) << 8 | bench::host_memory(base + offset + k + 1);
      if (fold(sum) != 0xFFFF) continue;
      d.fragments[0].address = base + offset;
      tso::segment_send(d, flow_template, bench::host_memory, frames, tso::Image::Udp);
      if (frames.size() != 1 || get16(frames[0], layout.udp + 6) != 0xFFFF) continue;
      char text[160];
      std::snprintf(text, sizeof text, "port %u flow %u: %u payload bytes at 0x%llx sum to a zero UDP checksum", port, flow, length,
                    (unsigned long long)(base + offset));
      bench.progress(text);
      return d;
    }
    bench.checks().fail("figure", "no place in 1 MB gives a zero UDP checksum");
    return d;
  }

  void plan(unsigned port, const tso::Descriptor& d) { planned_[port].push_back({d, d}); }

  // Post `d` and judge it as `judged`, the same send with other fields left out
  void plan_as(unsigned port, const tso::Descriptor& d, const tso::Descriptor& judged) { planned_[port].push_back({d, judged}); }

  void post(Bench& bench, unsigned port, const tso::Descriptor& d) {
    bench.post_send(port, d);
    ++accepted_[port];
    last_id_[port] = d.send_id;
  }

  void post_either(Bench& bench, unsigned port, const tso::Descriptor& d, const tso::Template& other) {
    bench.post_send_either(port, d, other);
    ++accepted_[port];
    last_id_[port] = d.send_id;
  }

  void post_planned(Bench& bench) {
    for (unsigned p = 0; p < 4; ++p) {
      while (!planned_[p].empty() && bench.scoreboard().outstanding(p) < queue_depth) {
        const Planned& next = planned_[p].front();
        bench.post_send_as(p, next.posted, next.judged);
        ++accepted_[p];
        last_id_[p] = next.posted.send_id;
        planned_[p].pop_front();
      }
    }
  }

  bool planned_empty() const {
    return std::all_of(planned_, planned_ + 4, [](const std::deque<Planned>& q) { return q.empty(); });
  }

  void keep_posting(Bench& bench) {
    std::uniform_int_distribution<unsigned> pick(0, 1u << 30);
    for (unsigned p = 0; p < 4; ++p) {
      while (enabled[p] && !mix.empty() && bench.scoreboard().outstanding(p) < 3)
        post(bench, p, random_send(p, mix[pick(random_) % mix.size()], largest_send));
    }
  }

  // Wait for the status of every planned send. A card that rejects them sends no frame, which
  // the drain below then reports.
  void run_planned(double limit) {
    wait("waiting for every planned send", limit, [this](Bench& b) {
      if (!planned_empty()) return false;
      for (unsigned p = 0; p < 4; ++p)
        if (b.scoreboard().outstanding(p)) return false;
      return true;
    });
  }

  void drain(double limit) {
    step("draining", [this](Bench&, double) {
      posting_ = false;
      return true;
    });
    wait("", limit, [this](Bench& b) { return planned_empty() && b.scoreboard().idle(); });
    pause_for("", 20 * kUs);
    step("", [this](Bench& b, double) {
      for (unsigned p = 0; p < 4; ++p)
        b.progress("port " + std::to_string(p) + ": " + std::to_string(accepted_[p]) + " sends, " +
                   std::to_string(b.scoreboard().done_seen(p)) + " done, " + std::to_string(b.scoreboard().ended_seen(p)) +
                   " aborted or rejected, " + std::to_string(b.scoreboard().frames_seen(p)) + " frames, " +
                   std::to_string(udp_.checked(p)) + " plain UDP frames checked alone, " + std::to_string(udp_.padded(p)) +
                   " of them padded, " + std::to_string(udp_.zero_sums(p)) + " with a checksum sent as 0xFFFF");
      if (outer_.checked())
        b.progress(std::to_string(outer_.checked()) + " encapsulated frames had their outer fields checked, " +
                   std::to_string(outer_.udp_checked()) + " of them with an inner UDP datagram");
      return true;
    });
  }

  // Counters against the statuses and the frames at the pins
  void check_counters() {
    step("checking counters", [this](Bench& b, double) {
      bench::Scoreboard& board = b.scoreboard();
      for (unsigned p = 0; p < 4; ++p) {
        std::string port = " " + std::to_string(p);
        b.check_register(port_register(p, 0x08), accepted_[p], "SENDS_ACCEPTED" + port);
        b.check_register(port_register(p, 0x0C), board.done_seen(p), "SENDS_DONE" + port);
        b.check_register(port_register(p, 0x10), board.ended_seen(p), "SENDS_ABORTED" + port);
        b.check_register(port_register(p, 0x14), 0, "POSTS_DROPPED" + port);
        b.check_register(port_register(p, 0x18), unsigned(board.frames_seen(p)), "FRAMES_SENT" + port);
        b.check_register(port_register(p, 0x1C), bytes_seen_[p], "BYTES_SENT" + port);
        if (accepted_[p]) b.check_register(port_register(p, 0x20), 0x10000u | last_id_[p], "LAST_SEND_ID" + port);
        b.check_register(port_register(p, 0x24), 0, "RX_FRAMES" + port);
        b.check_register(port_register(p, 0x28), 0, "RX_DROPPED" + port);
        b.check_register(port_register(p, 0x2C), 0, "RX_FCS_ERRORS" + port);
      }
      b.check_register(0x010, 1, "LINK_TRAININGS");
      b.check_register(0x014, 0, "LINK_FAULTS");
      return true;
    });
    wait("", 100 * kUs, [](Bench& b) { return b.register_reads_pending() == 0; });
  }

  static void at_least(Bench& bench, const std::string& kind, const std::string& what, uint64_t value, uint64_t floor) {
    std::string text = what + ": " + std::to_string(value) + ", at least " + std::to_string(floor) + " required";
    if (value >= floor) {
      bench.checks().pass(kind);
      bench.progress(text);
    } else {
      bench.checks().fail(kind, text);
    }
  }

  // Frame sizes with FCS of a send of `length` bytes on a flow, from its header length and MSS
  std::vector<unsigned> wanted_sizes(uint16_t flow, unsigned length) {
    const tso::Template& flow_template = traffic_.templates[flow];
    unsigned header = tso::template_header_length(flow_template);
    unsigned mss = tso::template_inner_mss(flow_template, tso::Image::Udp);
    if (tso::template_encapsulated(flow_template, tso::Image::Udp)) header += cases::kOuterLength;
    std::vector<unsigned> sizes;
    for (unsigned offset = 0; offset < length; offset += mss)
      sizes.push_back(std::max(60u, header + std::min(mss, length - offset)) + 4);
    return sizes;
  }

  // The frames of one send at a port's pins from frame `first` on, against their planned sizes
  void check_sizes(Bench& bench, unsigned port, uint64_t first, uint16_t flow, unsigned length, const std::string& what) {
    std::vector<unsigned> wanted = wanted_sizes(flow, length);
    std::vector<unsigned> seen(sizes_[port].begin() + std::min<size_t>(first, sizes_[port].size()),
                               sizes_[port].begin() + std::min<size_t>(first + wanted.size(), sizes_[port].size()));
    char text[200];
    std::snprintf(text, sizeof text, "port %u %s: %zu frames of %u to %u bytes with FCS, the last %u", port, what.c_str(),
                  wanted.size(), wanted.back(), wanted.front(), wanted.back());
    if (seen == wanted) {
      bench.checks().pass("figure");
      bench.progress(text);
    } else {
      size_t at = std::mismatch(seen.begin(), seen.end(), wanted.begin()).first - seen.begin();
      bench.checks().fail("figure", std::string(text) + " expected, " + std::to_string(seen.size()) + " seen, first difference at frame " +
                                        std::to_string(at));
    }
  }

  struct Planned {
    tso::Descriptor posted, judged;
  };

  cases::Traffic traffic_;
  std::mt19937 random_;
  cases::OuterCheck outer_;
  UdpFrameCheck udp_;
  std::vector<uint16_t> read_back_;
  std::vector<uint16_t> mix;
  bool enabled[4] = {true, true, true, true};
  bool posting_ = false;
  unsigned queue_depth = 8;
  unsigned largest_send = 12000;
  std::deque<Planned> planned_[4];
  unsigned accepted_[4] = {};
  uint16_t last_id_[4] = {};
  uint32_t bytes_seen_[4] = {};
  std::vector<unsigned> sizes_[4];
};

// UDP flows of the cases: IPv4 at MSS 1,316, 1,472 and 8,972, IPv6 at 1,452 and 8,952, tagged
// IPv4 at 1,472 and IPv6 at 8,952 (9,018 bytes), and IPv4 with 8 bytes of options
void add_udp_flows(std::map<uint16_t, tso::Template>& t) {
  t[301] = cases::udp_template(301, false, false, 0, 1316);
  t[302] = cases::udp_template(302, false, false, 0, 1472);
  t[303] = cases::udp_template(303, false, false, 0, 8972);
  t[304] = cases::udp_template(304, true, false, 0, 1452);
  t[305] = cases::udp_template(305, true, false, 0, 8952);
  t[306] = cases::udp_template(306, false, true, 0, 1472);
  t[307] = cases::udp_template(307, true, true, 0, 8952);
  t[308] = cases::udp_template(308, false, false, 8, 1000);
}

// 65,536-byte sends at every MSS of the UDP flows, every alignment and sixteen fragments
class UdpSendCase : public UdpCase {
 public:
  explicit UdpSendCase(Bench& bench)
      : UdpCase(bench, 401, "UDP send case: 65,536-byte sends at MSS 1,316, 1,472 and 8,972, IPv6 at 1,452 and 8,952, alignments 0 to 7, sixteen fragments") {
    add_udp_flows(traffic_.templates);
    read_back_ = {301, 304, 306};
    bring_up();

    step("planning sends on every port", [this](Bench&, double) {
      static const uint16_t longer[] = {302, 303, 304, 305};
      for (unsigned p = 0; p < 4; ++p) {
        // 65,536 bytes at MSS 1,316 on every port, in one fragment or sixteen
        plan(p, send(p, 301, 65536, p % 2 ? 16 : 1, p + 1, kAck | kPush | kFinish));

        // every alignment, one fragment each, on every flow
        for (unsigned a = 0; a < 8; ++a) plan(p, send(p, uint16_t(301 + (a + 2 * p) % 8), 1500 + 617 * a, 1, a));

        // 65,536 bytes at one more MSS, in sixteen fragments on even ports
        plan(p, send(p, longer[p], 65536, p % 2 ? 1 : 16, p + 5));

        // sixteen fragments over several datagrams of a tagged flow, and sixteen inside one
        plan(p, send_pieces(p, 306, {1, 1472, 7, 2049, 512, 301, 3, 1000, 450, 2, 33, 700, 63, 97, 5, 1234}, p));
        plan(p, send_pieces(p, uint16_t(p % 2 ? 307 : 305), {512, 9, 1024, 17, 1, 300, 2048, 64, 7, 511, 1500, 33, 777, 1000, 99, 18}, p + 3));
      }
      return true;
    });
    run_planned(3000 * kUs);
    drain(300 * kUs);
    step("checking the 65,536-byte sends at the pins", [this](Bench& b, double) {
      for (unsigned p = 0; p < 4; ++p) {
        check_sizes(b, p, 0, 301, 65536, "65,536-byte send at MSS 1,316");
        uint64_t first = wanted_sizes(301, 65536).size();
        for (unsigned a = 0; a < 8; ++a) first += wanted_sizes(uint16_t(301 + (a + 2 * p) % 8), 1500 + 617 * a).size();
        static const char* const names[] = {"MSS 1,472", "MSS 8,972", "IPv6 MSS 1,452", "IPv6 MSS 8,952"};
        check_sizes(b, p, first, uint16_t(302 + p), 65536, std::string("65,536-byte send at ") + names[p]);
      }
      return true;
    });
    step("", [this](Bench& b, double) {
      for (unsigned p = 0; p < 4; ++p) at_least(b, "udp", "port " + std::to_string(p) + " plain UDP frames checked alone", udp_.checked(p), 80);
      return true;
    });
    check_counters();
  }
};

// Smallest and largest headers and frames, one-byte datagrams, checksums that compute to zero,
// and TCP fields in the descriptors of UDP sends
class UdpLimitsCase : public UdpCase {
 public:
  explicit UdpLimitsCase(Bench& bench)
      : UdpCase(bench, 411, "UDP limits case: 42-byte header, 41 rejected, 9,014 and 9,018-byte frames, one byte more rejected, one-byte datagrams, zero sums, TCP fields") {
    auto& t = traffic_.templates;
    add_udp_flows(t);
    t[311] = cases::udp_template(311, false, false, 0, 8972);
    t[312] = cases::udp_template(312, false, false, 0, 8973);
    t[313] = cases::udp_template(313, false, true, 0, 8972);
    t[314] = cases::udp_template(314, false, true, 0, 8973);
    t[315] = cases::udp_template(315, true, false, 0, 8953);
    t[316] = cases::udp_template(316, true, true, 0, 8953);
    tso::FlowHeader header = cases::flow_header(317, false, false, 0, 0, 1000);
    header.udp = true;
    std::vector<uint8_t> bytes = tso::build_header(header);
    bytes.pop_back();
    t[317] = tso::make_template(bytes, 1000, false, false, true);
    t[318] = cases::udp_template(318, false, false, 0, 1);
    read_back_ = {311, 312, 317, 318};
    bring_up();

    step("planning sends on every port", [this](Bench& b, double) {
      for (unsigned p = 0; p < 4; ++p) {
        // limits, each between legal sends
        static const uint16_t flows[] = {311, 312, 313, 314, 315, 316, 317};
        for (unsigned k = 0; k < 7; ++k) {
          uint16_t flow = flows[(k + p) % 7];
          plan(p, send(p, uint16_t(301 + k % 4), 600 + 100 * k, 1, k));
          plan(p, send(p, flow, flow == 311 || flow == 313 ? 17944 + k : 9100 + 977 * k, 1 + k % 3, k + p, kAck | kPush));
        }

        // one-byte datagrams on IPv4, tagged, with options and IPv6, and MSS 1 at the 42-byte header
        for (uint16_t flow : {301, 306, 308, 304}) plan(p, send(p, flow, 1, 1, p));
        plan(p, send(p, 301, 1317, 2, p + 1));
        plan(p, send(p, 318, 40 + p, 3, p + 2));

        // checksums that compute to zero over IPv4, IPv6 and a tagged IPv4 flow
        plan(p, zero_sum_send(b, p, 301, 256));
        plan(p, zero_sum_send(b, p, 304, 1000));
        plan(p, zero_sum_send(b, p, 306, 64));

        // TCP fields on UDP sends, judged as sends without them
        for (uint16_t flow : {302, 305, 306}) {
          tso::Descriptor d = send(p, flow, 3000 + 1000 * p, 2, p + 3, kAck | kPush | kFinish);
          d.sequence = 0xFFFFF000u + p;
          d.acknowledge = 0x89ABCDEFu;
          d.window = 0xFFFF;
          tso::Descriptor judged = d;
          judged.sequence = judged.acknowledge = 0;
          judged.window = 0;
          judged.tcp_flags = 0;
          plan_as(p, d, judged);
        }
      }
      return true;
    });
    run_planned(2500 * kUs);
    drain(300 * kUs);
    step("", [this](Bench& b, double) {
      for (unsigned p = 0; p < 4; ++p) {
        std::string port = "port " + std::to_string(p);
        at_least(b, "figure", port + " frames of 9,022 bytes with FCS", unsigned(std::count(sizes_[p].begin(), sizes_[p].end(), 9022u)), 2);
        at_least(b, "figure", port + " frames of 9,018 bytes with FCS", unsigned(std::count(sizes_[p].begin(), sizes_[p].end(), 9018u)), 2);
        at_least(b, "figure", port + " padded UDP frames", udp_.padded(p), 40 + 4);
        at_least(b, "figure", port + " UDP checksums computed as zero and sent as 0xFFFF", udp_.zero_sums(p), 3);
      }
      return true;
    });
    check_counters();
  }
};

// Exact UDP header lengths: IPv6 and IPv4 with IHL 6 at 42 bytes rejected, and the exact lengths
// of IPv4 with IHL 5, 6 and 15 and IPv6, plain and tagged, sent
class UdpShortHeaderCase : public UdpCase {
 public:
  explicit UdpShortHeaderCase(Bench& bench)
      : UdpCase(bench, 421, "UDP short header case: IPv6 and IPv4 IHL 6 UDP headers of 42 bytes and tagged IPv6 of 62 rejected, exact lengths sent") {
    auto& t = traffic_.templates;
    add_udp_flows(t);
    t[321] = truncated(321, true, false, 0, 42);
    t[322] = truncated(322, false, false, 4, 42);
    t[323] = truncated(323, true, true, 0, 62);
    t[324] = cases::udp_template(324, false, false, 4, 1000);
    t[325] = cases::udp_template(325, false, false, 40, 1000);
    t[326] = cases::udp_template(326, true, true, 0, 1000);
    t[327] = cases::udp_template(327, false, true, 40, 1000);
    read_back_ = {321, 322, 323, 325};
    bring_up();

    step("planning sends on every port", [this](Bench&, double) {
      static const uint16_t flows[] = {321, 324, 322, 325, 323, 326, 327, 21};
      for (unsigned p = 0; p < 4; ++p) {
        for (unsigned k = 0; k < 8; ++k) {
          plan(p, send(p, flows[(k + p) % 8], 2500 + 211 * k, 1 + k % 2, k));
          plan(p, send(p, 301, 300 + 50 * k, 1, p));
        }
      }
      return true;
    });
    run_planned(1000 * kUs);
    drain(200 * kUs);
    step("", [this](Bench& b, double) {
      for (unsigned p = 0; p < 4; ++p)
        at_least(b, "figure", "port " + std::to_string(p) + " sends rejected", b.scoreboard().ended_seen(p), 3);
      return true;
    });
    check_counters();
  }

 private:
  tso::Template truncated(uint16_t flow, bool ipv6, bool vlan, unsigned ip_options, unsigned length) {
    tso::FlowHeader header = cases::flow_header(flow, ipv6, vlan, ip_options, 0, 1000);
    header.udp = true;
    std::vector<uint8_t> bytes = tso::build_header(header);
    bytes.resize(length);
    return tso::make_template(bytes, 1000, ipv6, vlan, true);
  }
};

// UDP and TCP flows interleaved on every port, port 0 alternating them
class UdpMixedCase : public UdpCase {
 public:
  explicit UdpMixedCase(Bench& bench)
      : UdpCase(bench, 431, "UDP mixed case: UDP and TCP flows, plain, tagged, jumbo and IPv6, interleaved on every port") {
    auto& t = traffic_.templates;
    add_udp_flows(t);
    t[201] = cases::flow_template(201, false, false, 0, 0, 8960);
    read_back_ = {301, 21};
    bring_up();

    step("port 0 alternates UDP and TCP sends, the other ports mix them at random", [this](Bench&, double) {
      std::uniform_int_distribution<unsigned> pick(0, 1u << 30);
      static const uint16_t udp[] = {301, 302, 303, 304, 305, 306, 307, 308};
      static const uint16_t tcp[] = {21, 22, 23, 24, 201};
      for (unsigned k = 0; k < 20; ++k) plan(0, random_send(0, k % 2 ? tcp[(k / 2) % 5] : udp[(k / 2) % 8], 12000));
      for (unsigned p = 1; p < 4; ++p)
        for (unsigned k = 0; k < 16; ++k)
          plan(p, random_send(p, pick(random_) % 2 ? udp[pick(random_) % 8] : tcp[pick(random_) % 5], 12000));
      return true;
    });
    run_planned(2500 * kUs);
    drain(300 * kUs);
    step("", [this](Bench& b, double) {
      for (unsigned p = 0; p < 4; ++p) {
        unsigned udp_frames = udp_.checked(p);
        at_least(b, "figure", "port " + std::to_string(p) + " UDP frames", udp_frames, 8);
        at_least(b, "figure", "port " + std::to_string(p) + " TCP frames", b.scoreboard().frames_seen(p) - udp_frames, 8);
      }
      return true;
    });
    check_counters();
  }
};

// Encapsulated UDP flows, inner MSS down to 1, among plain UDP and encapsulated TCP flows
class UdpVxlanCase : public UdpCase {
 public:
  explicit UdpVxlanCase(Bench& bench)
      : UdpCase(bench, 441, "UDP VXLAN case: encapsulated UDP flows, inner MSS = MSS - 50 down to 1 (93-byte frames), among plain UDP and encapsulated TCP") {
    auto& t = traffic_.templates;
    add_udp_flows(t);
    t[331] = cases::encapsulated_udp_template(331, false, 0, 1472);
    t[332] = cases::encapsulated_udp_template(332, true, 0, 1452);
    t[333] = cases::encapsulated_udp_template(333, false, 0, 51);
    t[334] = cases::encapsulated_udp_template(334, true, 0, 51);
    t[335] = cases::encapsulated_udp_template(335, false, 0, 8972);
    t[336] = cases::encapsulated_udp_template(336, false, 8, 1000);
    t[231] = cases::encapsulated_template(231, false, 0, 0, 1460);
    t[232] = cases::encapsulated_template(232, true, 0, 12, 8928);
    read_back_ = {331, 333, 335};
    bring_up();

    step("planning encapsulated sends on every port", [this](Bench&, double) {
      for (unsigned p = 0; p < 4; ++p) {
        plan(p, send(p, uint16_t(p % 2 ? 335 : 331), 65536, p % 2 ? 16 : 1, p + 2));
        plan(p, send(p, 333, 60 + p, 1 + p, p));
        static const uint16_t flows[] = {332, 301, 336, 231, 334, 335, 232, 331, 304, 333};
        static const unsigned lengths[] = {9000, 3000, 2501, 5000, 150, 8923, 9100, 1423, 2000, 37};
        for (unsigned k = 0; k < 10; ++k) plan(p, send(p, flows[(k + p) % 10], lengths[(k + p) % 10], 1 + (k + p) % 4, k));
      }
      return true;
    });
    run_planned(3000 * kUs);
    drain(300 * kUs);
    step("checking the encapsulated 65,536-byte sends and the 93-byte frames at the pins", [this](Bench& b, double) {
      for (unsigned p = 0; p < 4; ++p) {
        check_sizes(b, p, 0, uint16_t(p % 2 ? 335 : 331), 65536,
                    p % 2 ? "encapsulated 65,536-byte send at MSS 8,972 (inner 8,922)" : "encapsulated 65,536-byte send at MSS 1,472 (inner 1,422)");
        check_sizes(b, p, wanted_sizes(uint16_t(p % 2 ? 335 : 331), 65536).size(), 333, 60 + p, "send at inner MSS 1");
      }
      return true;
    });
    step("", [this](Bench& b, double) {
      at_least(b, "outer", "encapsulated frames with their outer fields checked", outer_.checked(), 4 * 100);
      at_least(b, "outer", "encapsulated frames with an inner UDP datagram checked", outer_.udp_checked(), 4 * 100);
      for (unsigned p = 0; p < 4; ++p)
        at_least(b, "figure", "port " + std::to_string(p) + " frames of 93 bytes (97 with FCS)",
                 unsigned(std::count(sizes_[p].begin(), sizes_[p].end(), 97u)), 60 + p);
      return true;
    });
    check_counters();
  }
};

// Flow 9 rewritten from TCP to UDP under a long send on port 1, and back under one on port 2
class UdpRewriteCase : public UdpCase {
 public:
  explicit UdpRewriteCase(Bench& bench)
      : UdpCase(bench, 451, "UDP rewrite case: flow 9 rewritten between TCP at MSS 1,460 and UDP at MSS 1,472 under 48 KB sends") {
    add_udp_flows(traffic_.templates);
    tcp_ = cases::flow_template(9, false, false, 0, 0, 1460);
    udp_flow_ = cases::udp_template(9, false, false, 0, 1472);
    traffic_.templates[9] = tcp_;
    mix = {301, 21, 304, 22};
    largest_send = 8000;
    enabled[1] = enabled[2] = false;
    read_back_ = {9};
    bring_up();
    step("background UDP and TCP sends on ports 0 and 3", [this](Bench&, double) {
      posting_ = true;
      return true;
    });
    rewrite(1, 2, udp_flow_, "TCP to UDP");
    rewrite(2, 1, tcp_, "UDP to TCP");
    drain(800 * kUs);
    check_counters();
  }

 private:
  // A long send runs while the template is rewritten, and sends queued behind it may use either form, whole.
  void rewrite(unsigned port, unsigned other, const tso::Template& after, const std::string& name) {
    step(name + ": a 48 KB send on port " + std::to_string(port) + ", then sends of flow 9 queued behind it",
         [this, port, other, after](Bench& b, double) {
           frames_before_[0] = b.scoreboard().frames_seen(port);
           frames_before_[1] = b.scoreboard().frames_seen(other);
           post(b, port, send(port, 9, 49152, 1, 5, kAck | kPush));
           post(b, other, send(other, 9, 15000, 2, 7));
           post_either(b, port, send(port, 9, 3000, 1, 3, kAck | kPush | kFinish), after);
           post_either(b, port, send(port, 9, 1500, 2, 6), after);
           post_either(b, other, send(other, 9, 2945, 1, 1), after);
           return true;
         });
    wait("waiting for segment 2 of the long send", 300 * kUs, [this, port, other](Bench& b) {
      return b.scoreboard().frames_seen(port) >= frames_before_[0] + 2 && b.scoreboard().frames_seen(other) >= frames_before_[1] + 1;
    });
    step("rewriting flow 9, " + name, [this, after](Bench& b, double) {
      traffic_.templates[9] = after;
      b.write_template(9, after);
      read_template(b, 9);
      return true;
    });
    wait("", 100 * kUs, [](Bench& b) { return b.register_reads_pending() == 0; });
    step("sends on flow 9 after the rewrite on every port", [this](Bench& b, double) {
      for (unsigned p = 0; p < 4; ++p) post(b, p, send(p, 9, 4000 + 500 * p, 1 + p, p + 1));
      return true;
    });
    wait("", 1500 * kUs, [port, other](Bench& b) {
      return b.scoreboard().outstanding(port) == 0 && b.scoreboard().outstanding(other) == 0;
    });
  }

  tso::Template tcp_, udp_flow_;
  uint64_t frames_before_[2] = {};
};

template <typename Case>
bench::ScenarioFactory make() {
  return [](Bench& bench) { return std::unique_ptr<bench::Scenario>(new Case(bench)); };
}

bench::ScenarioRegistration udp_send("udp_send", make<UdpSendCase>());
bench::ScenarioRegistration udp_limits("udp_limits", make<UdpLimitsCase>());
bench::ScenarioRegistration udp_short_header("udp_short_header", make<UdpShortHeaderCase>());
bench::ScenarioRegistration udp_mixed("udp_mixed", make<UdpMixedCase>());
bench::ScenarioRegistration udp_vxlan("udp_vxlan", make<UdpVxlanCase>());
bench::ScenarioRegistration udp_rewrite("udp_rewrite", make<UdpRewriteCase>());

}  // namespace
