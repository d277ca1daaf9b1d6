// Shared parts of the long cases
#pragma once

#include <algorithm>
#include <cstdio>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "traffic.h"

namespace long_run {

using bench::Bench;
using cases::port_register;

constexpr double kUs = 1000.0;
constexpr unsigned kFlows = 4096;

inline std::string format(const char* pattern, double a = 0, double b = 0, double c = 0, double d = 0, double e = 0) {
  char text[256];
  std::snprintf(text, sizeof text, pattern, a, b, c, d, e);
  return text;
}

// Share of line rate between the first and last frame that start in a span,
// counting preamble, SFD, FCS and a 12-byte gap, as the rate case does.
struct Span {
  double from = 0.0, to = 0.0;
  double first = 0.0, last = 0.0;
  uint64_t bytes = 0, last_bytes = 0;
  unsigned frames = 0;

  void add(size_t frame_bytes, double start) {
    if (start < from || start >= to) return;
    last_bytes = 8 + frame_bytes + 12;
    bytes += last_bytes;
    if (frames++ == 0) first = start;
    last = start;
  }
  double share() const { return frames < 2 ? 0.0 : double(bytes - last_bytes) * 8.0 / (last - first); }
};

// A frame offered by a partner: its first symbol in the partner's queue, its length without FCS, when
// its last FCS byte left the receive pins and when its last packet reached the host
struct Offer {
  uint64_t start = 0;
  uint32_t bytes = 0;
  double end = -1.0;
  double delivered = -1.0;
};

// Latency bound in ns from a frame's end at the receive pins to its last packet at the host, with every
// receive credit returned at once (Rates, sizes and margins, section Received-frame latency)
inline double delivery_bound(uint32_t bytes) {
  const double core_cycle = 1000.0 / 75.0, net_word = 1000.0 / (75.0 - 7.34);
  unsigned payload = (bytes + 7) / 8, packets = (payload + 254) / 255;
  double commit = (30 + packets) * core_cycle;
  return 500.0 + commit + (1024 + 257 + 3 * 257 * packets + payload + 2 * packets) * net_word;
}

// Template of a UDP flow with the addresses and ports of the plain flows, so its header ends right after the
// 8-byte UDP header (42 bytes for IPv4, 62 for IPv6, four more with a VLAN tag)
inline tso::Template udp_template(uint16_t flow, bool ipv6, bool vlan, bool encapsulated, uint16_t mss) {
  tso::FlowHeader header;
  header.udp = true;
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
  header.source_port = uint16_t(40000 + flow);
  header.destination_port = 5004;
  header.mss = mss;
  header.encapsulated = encapsulated;
  header.outer = cases::outer_header(flow);
  return tso::make_template(header);
}

// A send shape of one port: `fragments` fragments of `smallest` to `largest` bytes (drawn for each fragment),
// 8 KB apart, each at an odd address (1, 3, 5 and 7 in turn), at 7 mod 8, at a drawn address or word aligned,
// kept `depth` deep
struct PortShape {
  unsigned fragments = 16;
  unsigned smallest = 256, largest = 256;
  char placement = 'o';  // 'o' odd, 's' 7 mod 8, 'a' any, 'w' word aligned
  unsigned depth = 16;
};

// Send traffic kept sixteen deep on each enabled port, or `depth` deep, or with `per_port` set in each port's own shape
class SendStream {
 public:
  bool per_port = false;
  bool one_flow = false;  // with `per_port`, every port sends on flow 10
  PortShape shapes[4];
  uint32_t shape_seed = 1;

  unsigned fragment_bytes = 256;
  unsigned fragments = 16;
  bool address_7 = false;
  bool all_flows = false;
  unsigned flow_count = kFlows;
  bool large_headers = false;
  bool reused_flows = false;
  uint16_t mss = 1460;
  unsigned new_flow_every = 0;
  bool encapsulated = false;
  bool mixed = false;
  uint16_t alternate_mss = 0;
  unsigned depth = 16;
  bool enabled[4] = {true, true, true, true};
  bool udp = false;
  bool header_mix = false;
  std::vector<uint16_t> mss_steps;
  unsigned step = 0;

  // The large header is IPv6 with a VLAN tag and 40 bytes of TCP options, 118 bytes and a fill of 31 words.
  // An encapsulated flow has the 54-byte inner IPv4 header and 50 outer bytes, a fill of 28 words, or with large
  // headers the 114-byte inner IPv6 header with 40 bytes of TCP options and no VLAN tag, a fill of 43 words.
  // With `alternate_mss` set, flows 14 to 17 are plain flows at that MSS, sent in turn with flows 10 to 13.
  // With `udp` set, flows 10 to 13 are UDP flows, and with `header_mix` also the ports' flows are IPv4, tagged
  // IPv4, IPv6 and tagged IPv6 in turn (untagged when encapsulated). With `mss_steps` set, flows 10 + 4 k
  // to 13 + 4 k are IPv4 UDP flows at step k's MSS, and each port posts on its flow of step `step`.
  tso::Template flow_template(uint16_t flow) const {
    bool second = flow >= 14 && flow < 18;
    if (!mss_steps.empty()) return udp_template(flow, false, false, false, mss_steps[(flow - 10) / 4 % mss_steps.size()]);
    if (alternate_mss != 0 && second) return cases::flow_template(flow, false, false, 0, 0, alternate_mss);
    if (udp && !all_flows) {
      unsigned port = (flow - 10) % 4;
      return udp_template(flow, header_mix && port >= 2, header_mix && !encapsulated && port % 2, encapsulated, mss);
    }
    if (encapsulated || (mixed && second))
      return cases::encapsulated_template(flow, large_headers, 0, large_headers ? 40 : 0, mss);
    return large_headers ? cases::flow_template(flow, true, true, 0, 40, mss) : cases::flow_template(flow, false, false, 0, 0, mss);
  }

  void write_templates(Bench& bench) {
    if (all_flows) {
      for (unsigned f = 0; f < flow_count; ++f) bench.write_template(uint16_t(f), flow_template(uint16_t(f)));
      last_flow_ = uint16_t(flow_count - 1);
    } else {
      for (unsigned p = 0; p < 4; ++p) bench.write_template(uint16_t(10 + p), flow_template(uint16_t(10 + p)));
      for (unsigned p = 0; in_turn() && p < 4; ++p) bench.write_template(uint16_t(14 + p), flow_template(uint16_t(14 + p)));
      last_flow_ = in_turn() ? 17 : 13;
      for (unsigned f = 14; f < 10 + 4 * mss_steps.size(); ++f) bench.write_template(uint16_t(f), flow_template(uint16_t(f)));
      if (mss_steps.size() > 1) last_flow_ = uint16_t(9 + 4 * mss_steps.size());
    }
    bench.check_register(cases::kTemplateWindow + 0x100 * last_flow_, flow_template(last_flow_).words[0],
                         "last template's control word");
  }

  // Post one send a port in turn, so that no port's posts wait behind another's.
  void keep_full(Bench& bench) {
    for (bool posted = true; posted;) {
      posted = false;
      for (unsigned p = 0; p < 4; ++p) {
        if (!enabled[p] || bench.scoreboard().outstanding(p) >= (per_port ? shapes[p].depth : depth)) continue;
        post(bench, p);
        posted = true;
      }
    }
  }

  void post(Bench& bench, unsigned p) {
    tso::Descriptor d;
    uint32_t index = sends_[p]++;
    d.send_id = uint16_t(index);
    d.flow = all_flows ? uint16_t((p * flow_count / 4 + index) % flow_count) : uint16_t(10 + p + (in_turn() && index % 2 ? 4 : 0));
    if (!mss_steps.empty()) d.flow = uint16_t(10 + 4 * step + p);

    // Alternate eight flows in rotation with flows not sent before, which keeps a reused flow in the entry next to be replaced
    if (all_flows && reused_flows) {
      unsigned first = p * flow_count / 4;
      unsigned span = flow_count / 4 - 8;
      d.flow = uint16_t(index % 2 == 0 ? first + (index / 2) % 8 : first + 8 + (index / 2) % span);
    }
    // Open a new flow with its own template write every few sends, as an appliance does while it streams
    if (new_flow_every) {
      d.flow = uint16_t(p * kFlows / 4 + 16 + (index / new_flow_every) % (kFlows / 4 - 16));
      if (index % new_flow_every == 0) {
        bench.write_template(d.flow, flow_template(d.flow));
        ++templates_written_;
      }
    }
    d.sequence = index * fragments * fragment_bytes;
    d.acknowledge = 1;
    d.window = 0xFFFF;
    d.ip_id = uint16_t(index * 3);
    d.tcp_flags = 0x18;

    // Fragments never share a 64-bit word, at odd alignments or all at 7 mod 8.
    uint64_t base = 0x0000100000000000ull * (p + 1) + uint64_t(index % 256) * 0x20000;
    if (per_port) {
      if (one_flow) d.flow = 10;
      place_shape(p, index, base, d);
      bench.post_send(p, d);
      return;
    }
    for (unsigned k = 0; k < fragments; ++k) {
      uint64_t address = address_7 ? base + k * 512ull + 7 : base + k * (fragment_bytes + 64ull) + 1 + 2 * ((k + index) % 4);
      d.fragments.push_back({address, fragment_bytes});
      d.total_length += fragment_bytes;
    }
    bench.post_send(p, d);
  }

  // Fragments of a port's own shape, 8 KB apart in the send's 128 KB, with the sequence running on over the
  // port's sends. Sizes and drawn addresses come from a hash of the seed, port, send and fragment.
  void place_shape(unsigned p, uint32_t index, uint64_t base, tso::Descriptor& d) {
    const PortShape& shape = shapes[p];
    d.sequence = sequence_[p];
    for (unsigned k = 0; k < shape.fragments; ++k) {
      uint64_t draw = mix_hash((uint64_t(shape_seed) << 40) ^ (uint64_t(p) << 36) ^ (uint64_t(index) << 8) ^ k);
      unsigned bytes = shape.smallest + unsigned(draw % (shape.largest - shape.smallest + 1));
      unsigned offset = shape.placement == 'o' ? 1 + 2 * ((k + index) % 4)
                        : shape.placement == 's' ? 7
                        : shape.placement == 'a' ? unsigned(draw >> 32) % 8
                                                 : 0;
      d.fragments.push_back({base + k * 8192ull + offset, bytes});
      d.total_length += bytes;
    }
    sequence_[p] += d.total_length;
  }

  static uint64_t mix_hash(uint64_t x) {
    x += 0x9E3779B97F4A7C15ull;
    x = (x ^ (x >> 30)) * 0xBF58476D1CE4E5B9ull;
    x = (x ^ (x >> 27)) * 0x94D049BB133111EBull;
    return x ^ (x >> 31);
  }

  bool in_turn() const { return mixed || alternate_mss != 0; }
  uint32_t posted(unsigned p) const { return sends_[p]; }
  unsigned templates_written() const { return templates_written_; }

 private:
  uint32_t sends_[4] = {};
  uint32_t sequence_[4] = {};
  unsigned templates_written_ = 0;
  uint16_t last_flow_ = 13;
};

// Common bring-up: link, MAC addresses, templates and the release of every port
class LongBase : public cases::StepCase {
 public:
  explicit LongBase(Bench& bench, double warmup_us = 300.0) {
    warmup_ = bench.option("long_warmup_us", warmup_us) * kUs;
    bench.on_frame = [this](unsigned port, size_t bytes, double start) {
      for (Span& span : spans_[port]) span.add(bytes, start);
      last_frame_[port] = start;
    };
    every_tick = [this](Bench& b, double now) {
      if (posting_) stream_.keep_full(b);
      if (receiving_) keep_receiving(b);
      time_offers(b, now);
    };
    auto deliver = bench.host().on_received_frame;
    bench.host().on_received_frame = [this, deliver, &bench](unsigned port, const std::vector<uint8_t>& bytes,
                                                               unsigned result) {
      trace(port & 3, bytes, bench.now());
      deliver(port, bytes, result);
    };
  }

 protected:
  void bring_up() {
    wait("waiting for the link", 1000 * kUs, [](Bench& b) { return b.host().up(); });
    step("writing MAC addresses and templates", [this](Bench& b, double now) {
      link_up_ = now;
      for (unsigned p = 0; p < 4; ++p) {
        uint64_t address = 0x02005E700000ull | p;
        b.mac_address[p] = address;
        b.host().register_write(port_register(p, 0x38), uint32_t(address >> 24 & 0xFF) | uint32_t(address >> 16 & 0xFF) << 8 |
                                                            uint32_t(address >> 8 & 0xFF) << 16 | uint32_t(address & 0xFF) << 24);
        b.host().register_write(port_register(p, 0x3C), uint32_t(address >> 40 & 0xFF) | uint32_t(address >> 32 & 0xFF) << 8);
      }
      b.read_image();
      stream_.write_templates(b);
      return true;
    });
    wait("waiting for the templates and the release of every port", 12000 * kUs, [this](Bench& b) {
      return b.register_reads_pending() == 0 && ports_released(b);
    });
    step("", [this](Bench& b, double now) {
      b.progress(format("templates written and every port released %.1f us after the link came up",
                        (now - link_up_) / kUs));
      return true;
    });
  }

  // Poll STATUS until every PHY clock has run long enough for its port to be released.
  bool ports_released(Bench& bench) {
    if (released_) return true;
    if (polling_ || bench.now() < next_poll_) return false;
    polling_ = true;
    bench.host().register_read(0x00C, [this, &bench](uint32_t value) {
      polling_ = false;
      next_poll_ = bench.now() + 20 * kUs;
      released_ = ((value >> 4) & 0xF) == 0xF;
    });
    return false;
  }

  // Maximum-size frames back to back on every receiving port
  void keep_receiving(Bench& bench) {
    for (unsigned p = 0; p < 4; ++p)
      while (receive_on_[p] && bench.phy_receive[p].size() < 4000) offer(bench, p, partner_frame(p));
  }

  // Build a partner's next frame: 1,514 and 1,518 bytes in turn, or with `jumbo_received_` a tagged
  // 9,000-byte IP packet, 9,018 bytes (9,022 with FCS) every time.
  std::vector<uint8_t> partner_frame(unsigned p) const {
    cases::ReceiveFrame spec;
    unsigned count = unsigned(offers_[p].size());
    spec.vlan = jumbo_received_ || count % 2;
    spec.payload = jumbo_received_ ? 8960 : 1460;
    spec.seed = uint8_t(count * 7 + p);
    return cases::build_received(spec);
  }

  // Queue a frame at a partner with a 12-byte gap after it, and keep its place for the delivery judgement.
  // Frame n of port p carries n * 7 + p in its last source address byte, which the trace below reads back.
  void offer(Bench& bench, unsigned port, const std::vector<uint8_t>& frame, bool good_fcs = true) {
    Offer entry;
    entry.start = bench.phy_symbols_queued(port);
    entry.bytes = uint32_t(frame.size());
    offers_[port].push_back(entry);
    bench.send_to_card(port, frame, good_fcs, good_fcs, 12);
  }

  // Time each frame's end at the receive pins, and note each host cycle at which a partner's queue was
  // empty, since its PHY may then leave RXC cycles idle between frames.
  void time_offers(Bench& bench, double now) {
    for (unsigned p = 0; p < 4; ++p) {
      std::vector<Offer>& offers = offers_[p];
      while (timed_[p] < offers.size() &&
             bench.phy_symbols_taken[p] >= offers[timed_[p]].start + 8 + offers[timed_[p]].bytes + 4)
        offers[timed_[p]++].end = now;
      bool empty = !offers.empty() && bench.phy_receive[p].empty();
      if (empty && !partner_idle_[p]) idle_[p].push_back({now, 1e30});
      if (!empty && partner_idle_[p]) idle_[p].back().second = now;
      partner_idle_[p] = empty;
    }
  }

  // Forget the frames that a stopped partner has not started, and leave the one that it cut untimed.
  void stop_offers(Bench& bench, unsigned port) {
    time_offers(bench, bench.now());
    uint64_t taken = bench.phy_symbols_taken[port];
    bench.phy_receive[port].clear();
    while (!offers_[port].empty() && offers_[port].back().start >= taken) offers_[port].pop_back();
    timed_[port] = offers_[port].size();
  }

  void trace(unsigned port, const std::vector<uint8_t>& bytes, double now) {
    if (bytes.size() < 12) return;
    uint64_t next = next_arrival_[port];
    uint8_t residue = uint8_t((bytes[11] - port) * 183);
    uint64_t index = next + uint8_t(residue - uint8_t(next));
    if (index < offers_[port].size()) offers_[port][index].delivered = now;
    next_arrival_[port] = index + 1;
  }

  // Judge a port's received frames over a window at the receive pins. Every frame whose last FCS byte
  // left the pins in the window must reach the host by the window's close plus its latency bound, and
  // with `line_rate` set the partner must have sent back to back with no PAUSE frame from the card, so
  // that the wire bytes delivered equal the byte times from the first frame's end to the last exactly.
  // With `within_bound` set every frame must also reach the host within its bound of its own end.
  void judge_delivery(Bench& bench, const std::string& where, unsigned port, double from, double to, bool line_rate = true,
                      bool within_bound = true) {
    const std::vector<Offer>& offers = offers_[port];
    unsigned count = 0, on_time = 0, over_bound = 0, missing = 0;
    uint64_t span = 0, delivered_bytes = 0;
    double first_end = 0.0, last_end = 0.0;
    double smallest = 0.0, largest = 0.0, largest_bound = 0.0, worst = 0.0;
    uint32_t largest_bytes = 0;
    for (const Offer& entry : offers) {
      if (entry.end < from || entry.end >= to) continue;
      double bound = delivery_bound(entry.bytes);
      bool arrived = entry.delivered >= 0.0;
      bool in_time = arrived && entry.delivered <= to + bound;
      on_time += in_time;
      if (count++ == 0) {
        first_end = entry.end;
      } else {
        span += entry.bytes + 24;
        if (in_time) delivered_bytes += entry.bytes + 24;
      }
      last_end = entry.end;
      if (!arrived) {
        ++over_bound;
        ++missing;
        continue;
      }
      double latency = entry.delivered - entry.end;
      over_bound += latency > bound;
      if (count == missing + 1 || latency < smallest) smallest = latency;
      if (count == missing + 1 || latency > largest) {
        largest = latency;
        largest_bound = bound;
        largest_bytes = entry.bytes;
      }
      worst = std::max(worst, latency / bound);
    }
    unsigned pauses = bench.pauses_seen(port, from, to);
    unsigned idle = unsigned(std::count_if(idle_[port].begin(), idle_[port].end(), [&](const std::pair<double, double>& gap) {
      return gap.first < last_end && gap.second > first_end;
    }));
    double share = span == 0 ? 0.0 : double(delivered_bytes) / double(span);

    std::string text = where + format(": %.0f frames ended at the receive pins in the window, %.0f of them at the host by its "
                                      "close plus their latency bound, ",
                                      count, on_time);
    text += line_rate ? format("%.4f %% of line rate delivered (required exactly 100 %%)", 100.0 * share)
                      : format("%.4f %% of the wire bytes offered delivered (the partner's rate not judged)", 100.0 * share);
    text += format(", %.0f byte times from the first frame's end at the pins to the last for %.0f wire bytes delivered "
                   "(frames after the first, each with its gap, preamble, SFD and FCS), window edges of %.0f and %.0f byte "
                   "times left out",
                   double(span), double(delivered_bytes), (first_end - from) / 8.0, (to - last_end) / 8.0);
    text += format(", %.0f PAUSE frames sent, the partner's queue found empty %.0f times in the span", pauses, idle);
    bench.progress("figure " + text);
    std::string latency_text =
        where + format(" latency from the end at the pins to the host: %.2f to %.2f us, the largest for a %.0f-byte frame "
                       "against its bound of %.2f us, at most %.1f %% of the bound",
                       smallest / kUs, largest / kUs, largest_bytes, largest_bound / kUs, 100.0 * worst);
    if (missing != 0) latency_text += format(", %.0f frames never delivered", missing);
    Span timed = delivery_span(port, from, to);
    latency_text += format("; by delivery times %.4f %% of line rate", 100.0 * timed.share());
    bench.progress("figure " + latency_text);

    if (count == 0 || on_time != count) {
      bench.checks().fail("receive rate", where + format(": %.0f of %.0f frames that ended at the pins in the window reached "
                                                         "the host by its close plus their bound", on_time, count));
    } else if (line_rate && (count < 2 || pauses != 0 || idle != 0 || delivered_bytes != span)) {
      bench.checks().fail("receive rate", where + format(": %.4f %% of line rate delivered, %.0f PAUSE frames sent, the "
                                                         "partner's queue found empty %.0f times, exactly 100 %% required "
                                                         "from a partner sending back to back",
                                                         100.0 * share, pauses, idle));
    } else {
      bench.checks().pass("receive rate");
    }
    if (!within_bound) return;
    if (over_bound == 0 && count != 0) {
      bench.checks().pass("latency");
    } else {
      bench.checks().fail("latency", where + format(": %.0f of %.0f frames reached the host later than their bound after "
                                                    "their end at the pins or never, the largest latency %.2f us against %.2f us",
                                                    over_bound, count, largest / kUs, largest_bound / kUs));
    }
  }

  // Share of line rate by delivery times, between the first and last frame that reached the host in a window
  Span delivery_span(unsigned port, double from, double to) const {
    Span span;
    span.from = from;
    span.to = to;
    std::vector<std::pair<double, uint32_t>> deliveries;
    for (const Offer& entry : offers_[port])
      if (entry.delivered >= from && entry.delivered < to) deliveries.push_back({entry.delivered, entry.bytes});
    std::sort(deliveries.begin(), deliveries.end());
    for (const auto& delivery : deliveries) span.add(delivery.second + 4, delivery.first);
    return span;
  }

  void open_span(unsigned p, double from, double to) {
    Span span;
    span.from = from;
    span.to = to;
    spans_[p].push_back(span);
  }

  // Judge a send span at the pins: its gaps after a queued frame and its share against the wire arithmetic.
  void check_line_rate(Bench& bench, const std::string& where, unsigned port, const Span& span, double target = 1.0) {
    bench.judge_line_rate(where, port, span.from, span.to, target);
  }

  // A lane fault may also cut a card-to-host packet, so a retrain case only reports CRC errors.
  void check_host_link(Bench& bench, unsigned link_downs, bool crc_errors_allowed = false) {
    const bench::LinkCounters& counters = bench.host().counters();
    bench.progress(format("host link: %.0f CRC errors, %.0f link faults, %.0f trainings", double(counters.crc_errors),
                          double(counters.link_downs), double(counters.trainings)));
    if ((counters.crc_errors == 0 || crc_errors_allowed) && counters.link_downs == link_downs) {
      bench.checks().pass("link");
    } else {
      bench.checks().fail("link", format("%.0f CRC errors and %.0f link faults counted at the host, expected 0 and %.0f",
                                         double(counters.crc_errors), double(counters.link_downs), link_downs));
    }
  }

  void check_counters(Bench& bench, bool receive, unsigned trainings, unsigned faults) {
    bench::Scoreboard& board = bench.scoreboard();
    for (unsigned p = 0; p < 4; ++p) {
      std::string port = " " + std::to_string(p);
      bench.check_register(port_register(p, 0x08), board.done_seen(p) + board.ended_seen(p), "SENDS_ACCEPTED" + port);
      bench.check_register(port_register(p, 0x0C), board.done_seen(p), "SENDS_DONE" + port);
      bench.check_register(port_register(p, 0x10), board.ended_seen(p), "SENDS_ABORTED" + port);
      bench.check_register(port_register(p, 0x14), 0, "POSTS_DROPPED" + port);
      bench.check_register(port_register(p, 0x18), board.frames_passed(p), "FRAMES_SENT" + port);
      if (receive) {
        bench.check_register(port_register(p, 0x24), unsigned(board.received_seen(p)), "RX_FRAMES" + port);
        bench.check_register(port_register(p, 0x28), 0, "RX_DROPPED" + port);
        bench.check_register(port_register(p, 0x2C), 0, "RX_FCS_ERRORS" + port);
        bench.check_register(port_register(p, 0x34), 0, "PAUSE_SENT" + port);
        bench.check_rx_oversize(p);
      }
    }
    bench.check_register(0x010, trainings, "LINK_TRAININGS");
    bench.check_register(0x014, faults, "LINK_FAULTS");
  }

  void drain(double limit) {
    step("draining", [this](Bench&, double) {
      posting_ = receiving_ = false;
      return true;
    });
    wait("", limit, [](Bench& b) { return b.scoreboard().idle(); });
    step("", [](Bench& b, double) {
      for (unsigned p = 0; p < 4; ++p)
        b.progress("port " + std::to_string(p) + ": " + std::to_string(b.scoreboard().done_seen(p)) + " done, " +
                   std::to_string(b.scoreboard().ended_seen(p)) + " aborted, " +
                   std::to_string(b.scoreboard().frames_seen(p)) + " frames sent, " +
                   std::to_string(b.scoreboard().received_seen(p)) + " frames received");
      return true;
    });
  }

  void settle() {
    wait("", 200 * kUs, [](Bench& b) { return b.register_reads_pending() == 0; });
  }

  SendStream stream_;
  bool posting_ = false;
  bool receiving_ = false;
  bool receive_on_[4] = {true, true, true, true};
  bool jumbo_received_ = false;
  std::vector<Offer> offers_[4];
  std::vector<Span> spans_[4];
  double last_frame_[4] = {};
  double warmup_ = 0.0;
  double link_up_ = 0.0;
  bool released_ = false;
  bool polling_ = false;
  double next_poll_ = 0.0;

 private:
  size_t timed_[4] = {};
  uint64_t next_arrival_[4] = {};
  bool partner_idle_[4] = {};
  std::vector<std::pair<double, double>> idle_[4];
};

}  // namespace long_run
