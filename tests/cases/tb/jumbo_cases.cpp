// Jumbo frame cases
#include <algorithm>
#include <cstdio>
#include <deque>
#include <map>
#include <memory>
#include <random>
#include <stdexcept>
#include <string>
#include <vector>

#include "outer_check.h"
#include "traffic.h"

namespace {

using bench::Bench;
using cases::port_register;

constexpr double kUs = 1000.0;
constexpr uint8_t kAck = 0x10, kPush = 0x08, kFinish = 0x01;
constexpr unsigned kLimit = 9018;

// A received frame of `length` bytes without FCS, or of its headers alone or 60 bytes where that is more
std::vector<uint8_t> received_of_length(cases::ReceiveFrame spec, unsigned length) {
  unsigned overhead = 14 + (spec.vlan ? 4 : 0) + (spec.ipv6 ? 40 : 20 + spec.ip_options) + (spec.udp ? 8 : 20);
  spec.payload = length > overhead ? length - overhead : 0;
  std::vector<uint8_t> frame = cases::build_received(spec);
  if (frame.size() != std::max({60u, overhead, length})) throw std::logic_error("received frame of the wrong length");
  return frame;
}

// Bytes still to come of the frame on a PHY's receive pins, 0 between frames
unsigned received_bytes_left(const std::deque<int>& symbols) {
  unsigned left = 0;
  for (auto symbol = symbols.begin(); symbol != symbols.end() && *symbol >= 0x100; ++symbol) ++left;
  return left;
}

// A send frame longer than 1,522 bytes on the port's transmit pins
bool jumbo_on_wire(const Bench& bench, unsigned port) { return bench.wire_bytes_so_far(port) > 8 + 1522; }

// Frame bytes that the card handed to its MAC, which BYTES_SENT counts: a frame padded to 60
// bytes is measured by its IP header.
unsigned handed_bytes(const std::vector<uint8_t>& body) {
  unsigned size = body.size() >= 4 ? unsigned(body.size() - 4) : 0;
  if (size != 60) return size;
  unsigned ip = cases::get16(body, 12) == 0x8100 ? 18 : 14;
  unsigned type = cases::get16(body, ip - 2);
  if (type == 0x0800) return std::min(size, ip + cases::get16(body, ip + 2));
  if (type == 0x86DD) return std::min(size, ip + 40 + cases::get16(body, ip + 4));
  return size;
}

// Common frame of the cases: the jumbo image from VERSION, templates, planned sends, traffic both
// ways and the port counters
class JumboCase : public cases::StepCase {
 public:
  JumboCase(Bench& bench, uint32_t seed, const std::string& title) : traffic_(seed), random_(seed) {
    bench.progress(title);
    bench.on_frame_bytes = [this, &bench](unsigned port, const std::vector<uint8_t>& body, double) {
      bytes_seen_[port] += handed_bytes(body);
      sizes_[port].push_back(unsigned(body.size()));
      outer_.frame(bench, port, body);
    };
    every_tick = [this](Bench& b, double) {
      post_planned(b);
      if (posting_) keep_posting(b);
      if (receiving_) keep_receiving(b);
    };
  }

  bool done() const override { return stopped_ || StepCase::done(); }

 protected:
  // Read VERSION before any template, and stop unless it names the jumbo image.
  void bring_up() {
    wait("waiting for the link", 200 * kUs, [](Bench& b) { return b.host().up(); });
    step("reading VERSION", [](Bench& b, double) {
      b.read_image();
      return true;
    });
    wait("", 100 * kUs, [](Bench& b) { return b.register_reads_pending() == 0; });
    step("", [this](Bench& b, double) {
      if (stopped_) return false;
      if (!b.image_read() || b.scoreboard().image() < tso::Image::Jumbo) {
        b.checks().fail("image", "this case needs the jumbo or a later image (VERSION bits 31:16 reading 3 or more), so it cannot pass here");
        stopped_ = true;
        return false;
      }
      b.progress("judging every send and received frame against the jumbo image");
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

  // A send of given fragment lengths, each at its own alignment
  tso::Descriptor send_pieces(unsigned port, uint16_t flow, const std::vector<unsigned>& lengths, unsigned alignment) {
    tso::Descriptor d = traffic_.descriptor(port, flow);
    d.tcp_flags = kAck | kPush;
    for (size_t k = 0; k < lengths.size(); ++k) {
      d.fragments.push_back({traffic_.place(port, lengths[k], unsigned(alignment + 5 * k) % 8), lengths[k]});
      d.total_length += lengths[k];
    }
    return d;
  }

  // A random send whose last segment carries at least 6 bytes, so that no plain frame is padded
  tso::Descriptor random_send(unsigned port, uint16_t flow, unsigned largest) {
    std::uniform_int_distribution<unsigned> pick(0, 1u << 30);
    unsigned segment = std::max(1u, tso::template_inner_mss(traffic_.templates[flow], tso::Image::Jumbo));
    unsigned length = 1 + pick(random_) % largest;
    unsigned rest = length % segment;
    if (rest != 0 && rest < 6) length += 6;
    unsigned fragments = 1 + pick(random_) % std::min(6u, length);
    return send(port, flow, length, fragments, pick(random_) % 8, pick(random_) % 4 == 0 ? kAck | kPush : kAck);
  }

  void plan(unsigned port, const tso::Descriptor& d) { planned_[port].push_back(d); }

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
        post(bench, p, planned_[p].front());
        planned_[p].pop_front();
      }
    }
  }

  bool planned_empty() const {
    return std::all_of(planned_, planned_ + 4, [](const std::deque<tso::Descriptor>& q) { return q.empty(); });
  }

  // Random sends on the flows of `mix`, kept three deep on every enabled port
  void keep_posting(Bench& bench) {
    std::uniform_int_distribution<unsigned> pick(0, 1u << 30);
    for (unsigned p = 0; p < 4; ++p) {
      while (enabled[p] && !mix.empty() && bench.scoreboard().outstanding(p) < 3)
        post(bench, p, random_send(p, mix[pick(random_) % mix.size()], largest_send));
    }
  }

  // Received frames on every receiving port, jumbo ones at `jumbo_share` percent, of every kind
  // the receive check parses, with a gap of 12 to 12 + receive_gap byte times
  void keep_receiving(Bench& bench) {
    std::uniform_int_distribution<unsigned> pick(0, 1u << 30);
    for (unsigned p = 0; p < 4; ++p) {
      if (!receive_on[p] || bench.phy_receive[p].size() > 40) continue;
      cases::ReceiveFrame spec;
      spec.ipv6 = pick(random_) % 2;
      spec.vlan = pick(random_) % 3 == 0;
      spec.udp = pick(random_) % 3 == 0;
      spec.seed = pick(random_) % 256;
      unsigned length = pick(random_) % 100 < jumbo_share ? 2041 + pick(random_) % (kLimit - 2040) : 60 + pick(random_) % 1459;
      offer(bench, p, received_of_length(spec, length), true, 12 + pick(random_) % (receive_gap + 1));
    }
  }

  void offer(Bench& bench, unsigned port, const std::vector<uint8_t>& frame, bool good_fcs = true, unsigned gap = 12) {
    bench.send_to_card(port, frame, good_fcs, true, gap);
    ++offered_[port];
    if (frame.size() > 2040) ++jumbo_offered_[port];
    if (frame.size() > kLimit) ++oversize_offered_[port];
  }

  void run_planned(double limit) {
    wait("waiting for every planned send", limit, [this](Bench& b) { return planned_empty() && sends_idle(b); });
  }

  static bool sends_idle(Bench& bench) {
    for (unsigned p = 0; p < 4; ++p)
      if (bench.scoreboard().outstanding(p) || bench.scoreboard().frames_waiting(p)) return false;
    return true;
  }

  void drain(double limit) {
    step("draining", [this](Bench&, double) {
      posting_ = receiving_ = false;
      return true;
    });
    wait("", limit, [this](Bench& b) {
      for (unsigned p = 0; p < 4; ++p)
        if (!b.phy_receive[p].empty()) return false;
      return planned_empty() && b.scoreboard().idle();
    });
    pause_for("", 20 * kUs);
    step("", [this](Bench& b, double) {
      const bench::LinkCounters& link = b.host().counters();
      for (unsigned p = 0; p < 4; ++p)
        b.progress("port " + std::to_string(p) + ": " + std::to_string(accepted_[p]) + " sends, " +
                   std::to_string(b.scoreboard().done_seen(p)) + " done, " + std::to_string(b.scoreboard().ended_seen(p)) +
                   " aborted or rejected, " + std::to_string(b.scoreboard().frames_seen(p)) + " frames, " +
                   std::to_string(jumbo_sent(p)) + " of them above 1,518 bytes with FCS; " + std::to_string(offered_[p]) +
                   " frames received, " + std::to_string(jumbo_offered_[p]) + " above 2,040 bytes");
      b.progress("host: " + std::to_string(link.frame_packets) + " received-frame packets, " +
                 std::to_string(link.split_frames) + " frames in more than one packet, " +
                 std::to_string(link.frames_cut_by_link_loss) + " cut by a link loss, " +
                 std::to_string(link.packets_discarded_after_training) + " packets of such frames discarded after training");
      if (outer_.checked())
        b.progress(std::to_string(outer_.checked()) + " encapsulated frames had their outer fields checked");
      return true;
    });
  }

  unsigned jumbo_sent(unsigned port) const {
    return unsigned(std::count_if(sizes_[port].begin(), sizes_[port].end(), [](unsigned size) { return size > 1518; }));
  }

  // Counters against the statuses, the frames at the pins and the frames offered to the card
  void check_counters(unsigned trainings, unsigned faults, bool exact_receive = true) {
    step("checking counters", [this, trainings, faults, exact_receive](Bench& b, double) {
      bench::Scoreboard& board = b.scoreboard();
      for (unsigned p = 0; p < 4; ++p) {
        std::string port = " " + std::to_string(p);
        b.check_register(port_register(p, 0x08), accepted_[p], "SENDS_ACCEPTED" + port);
        b.check_register(port_register(p, 0x0C), board.done_seen(p), "SENDS_DONE" + port);
        b.check_register(port_register(p, 0x10), board.ended_seen(p), "SENDS_ABORTED" + port);
        b.check_register(port_register(p, 0x14), 0, "POSTS_DROPPED" + port);
        // Frames lost in a transmit FIFO were handed to the MAC, and the planted fault leaves them out.
        uint32_t lost_frames = board.frames_lost(p), lost_bytes = 0;
        for (const std::vector<uint8_t>& body : board.lost_frames(p)) lost_bytes += handed_bytes(body);
        if (b.option("plant_lost_uncounted", 0.0) != 0) lost_frames = lost_bytes = 0;
        b.check_register(port_register(p, 0x18), unsigned(board.frames_seen(p)) + lost_frames, "FRAMES_SENT" + port);
        b.check_register(port_register(p, 0x1C), bytes_seen_[p] + lost_bytes, "BYTES_SENT" + port);
        if (accepted_[p]) b.check_register(port_register(p, 0x20), 0x10000u | last_id_[p], "LAST_SEND_ID" + port);
        if (exact_receive) b.check_register(port_register(p, 0x24), unsigned(board.received_seen(p)), "RX_FRAMES" + port);
        b.check_register(port_register(p, 0x28), 0, "RX_DROPPED" + port);
        b.check_register(port_register(p, 0x2C), board.fcs_errors_sent(p), "RX_FCS_ERRORS" + port);
        b.check_rx_oversize(p);
      }
      b.check_register(0x010, trainings, "LINK_TRAININGS");
      b.check_register(0x014, faults, "LINK_FAULTS");
      return true;
    });
    wait("", 100 * kUs, [](Bench& b) { return b.register_reads_pending() == 0; });
  }

  // A count that must reach a floor, passed or failed once
  static void at_least(Bench& bench, const std::string& kind, const std::string& what, uint64_t value, uint64_t floor) {
    std::string text = what + ": " + std::to_string(value) + ", at least " + std::to_string(floor) + " required";
    if (value >= floor) {
      bench.checks().pass(kind);
      bench.progress(text);
    } else {
      bench.checks().fail(kind, text);
    }
  }

  cases::Traffic traffic_;
  std::mt19937 random_;
  cases::OuterCheck outer_;
  std::vector<uint16_t> read_back_;
  std::vector<uint16_t> mix;
  bool enabled[4] = {true, true, true, true};
  bool receive_on[4] = {true, true, true, true};
  bool posting_ = false;
  bool receiving_ = false;
  unsigned queue_depth = 8;
  unsigned largest_send = 30000;
  unsigned jumbo_share = 50;
  unsigned receive_gap = 2000;
  std::deque<tso::Descriptor> planned_[4];
  unsigned accepted_[4] = {};
  uint16_t last_id_[4] = {};
  uint32_t bytes_seen_[4] = {};
  std::vector<unsigned> sizes_[4];
  unsigned offered_[4] = {}, jumbo_offered_[4] = {}, oversize_offered_[4] = {};

 private:
  bool stopped_ = false;
};

// Jumbo templates at the limit: IPv4 at MSS 8,960, IPv6 at 8,940 and IPv4 with options at 8,940
// (9,014 bytes), and IPv6 with a VLAN tag at 8,940 (9,018 bytes)
void add_jumbo_flows(std::map<uint16_t, tso::Template>& t) {
  t[201] = cases::flow_template(201, false, false, 0, 0, 8960);
  t[202] = cases::flow_template(202, true, false, 0, 0, 8940);
  t[203] = cases::flow_template(203, false, false, 8, 12, 8940);
  t[204] = cases::flow_template(204, true, true, 0, 0, 8940);
}

// 65,536-byte sends, IPv6 at MSS 8,940, every alignment and sixteen fragments on every port
class JumboSendCase : public JumboCase {
 public:
  explicit JumboSendCase(Bench& bench)
      : JumboCase(bench, 211, "jumbo send case: 65,536-byte sends at MSS 8,960, IPv6 at 8,940, alignments 0 to 7, sixteen fragments") {
    add_jumbo_flows(traffic_.templates);
    read_back_ = {201, 204};
    bring_up();

    step("planning sends on every port", [this](Bench& b, double) {
      for (unsigned p = 0; p < 4; ++p) {
        first_frame_[p] = b.scoreboard().frames_seen(p);

        // 65,536 bytes at MSS 8,960, in one fragment or in sixteen of 4,096
        plan(p, send(p, 201, 65536, p % 2 ? 16 : 1, p + 1, kAck | kPush | kFinish));

        // IPv6 at MSS 8,940, one byte either side of a segment and two segments
        for (unsigned length : {8939u, 8940u, 8947u, 17880u})
          plan(p, send(p, uint16_t(p % 2 ? 204 : 202), length, 1 + length % 3, length % 8));

        // every alignment, one fragment each, on the four jumbo flows
        for (unsigned a = 0; a < 8; ++a) plan(p, send(p, uint16_t(201 + (a + p) % 4), 9000 + 1013 * a, 1, a));

        // sixteen fragments over three segments, and sixteen inside one
        plan(p, send_pieces(p, 201, {4096, 1, 7, 2049, 512, 3001, 3, 1000, 4500, 2, 33, 700, 63, 4097, 5, 1234}, p));
        plan(p, send_pieces(p, uint16_t(202 + p % 3), {512, 9, 1024, 17, 1, 300, 2048, 64, 7, 511, 1500, 33, 777, 1000, 99, 18}, p + 3));
      }
      return true;
    });
    run_planned(3000 * kUs);
    step("checking the 65,536-byte sends at the pins", [this](Bench& b, double) {
      for (unsigned p = 0; p < 4; ++p) check_long_send(b, p);
      return true;
    });
    drain(200 * kUs);
    check_counters(1, 0);
  }

 private:
  // 7 frames of 54 + 8,960 bytes and one of 54 + 2,816, each with its FCS
  void check_long_send(Bench& bench, unsigned port) {
    std::vector<unsigned> wanted(7, 9018);
    wanted.push_back(54 + 2816 + 4);
    std::vector<unsigned> seen;
    for (size_t k = first_frame_[port]; k < sizes_[port].size() && seen.size() < 8; ++k) seen.push_back(sizes_[port][k]);
    std::string text = "port " + std::to_string(port) + " 65,536-byte send at MSS 8,960: frames of";
    for (unsigned size : seen) text += " " + std::to_string(size);
    text += " bytes with FCS";
    if (seen == wanted) {
      bench.checks().pass("figure");
      bench.progress(text);
    } else {
      bench.checks().fail("figure", text + ", expected 7 of 9,018 and one of 2,874");
    }
  }

  uint64_t first_frame_[4] = {};
};

// Jumbo and 1,500-MTU flows interleaved on one port, with received frames of both sizes
class JumboMixedCase : public JumboCase {
 public:
  explicit JumboMixedCase(Bench& bench)
      : JumboCase(bench, 223, "jumbo mixed case: jumbo and 1,500-MTU flows interleaved on every port, traffic both ways") {
    add_jumbo_flows(traffic_.templates);
    read_back_ = {201, 21};
    bring_up();

    step("port 0 alternates jumbo and 1,500-MTU sends, the other ports mix them at random", [this](Bench& b, double) {
      std::uniform_int_distribution<unsigned> pick(0, 1u << 30);
      static const uint16_t jumbo[] = {201, 202, 203, 204};
      static const uint16_t small[] = {21, 22, 23, 24};
      for (unsigned k = 0; k < 20; ++k) plan(0, random_send(0, k % 2 ? small[(k / 2) % 4] : jumbo[(k / 2) % 4], 20000));
      for (unsigned p = 1; p < 4; ++p)
        for (unsigned k = 0; k < 14; ++k)
          plan(p, random_send(p, pick(random_) % 2 ? jumbo[pick(random_) % 4] : small[pick(random_) % 4], 20000));
      receiving_ = true;
      return true;
    });
    run_planned(3000 * kUs);
    step("", [this](Bench& b, double) {
      for (unsigned p = 0; p < 4; ++p) {
        unsigned small_frames = unsigned(sizes_[p].size()) - jumbo_sent(p);
        at_least(b, "figure", "port " + std::to_string(p) + " jumbo frames sent", jumbo_sent(p), 6);
        at_least(b, "figure", "port " + std::to_string(p) + " frames of at most 1,518 bytes sent", small_frames, 6);
      }
      return true;
    });
    drain(300 * kUs);
    check_counters(1, 0);
  }
};

// Encapsulated jumbo flows among plain jumbo and encapsulated 1,500-MTU flows
class JumboVxlanCase : public JumboCase {
 public:
  explicit JumboVxlanCase(Bench& bench)
      : JumboCase(bench, 227, "jumbo VXLAN case: encapsulated jumbo flows, inner MSS = MSS - 50, among plain jumbo and 1,500-MTU flows") {
    auto& t = traffic_.templates;
    add_jumbo_flows(t);
    t[231] = cases::encapsulated_template(231, false, 0, 0, 8960);
    t[232] = cases::encapsulated_template(232, true, 0, 12, 8928);
    t[233] = cases::encapsulated_template(233, false, 8, 12, 8940);
    t[234] = cases::encapsulated_template(234, false, 8, 40, 1460);
    read_back_ = {231, 232, 233};
    bring_up();

    step("planning encapsulated sends on every port", [this](Bench& b, double) {
      for (unsigned p = 0; p < 4; ++p) {
        first_frame_[p] = b.scoreboard().frames_seen(p);
        plan(p, send(p, 231, 65536, p % 2 ? 16 : 1, p + 2, kAck | kPush));
        for (unsigned k = 0; k < 8; ++k) {
          static const uint16_t flows[] = {232, 201, 233, 234, 231, 202, 232, 233};
          static const unsigned lengths[] = {17780, 9000, 8891, 3000, 8911, 12000, 8878, 8890};
          plan(p, send(p, flows[(k + p) % 8], lengths[(k + 3 * p) % 8], 1 + (k + p) % 4, k));
        }
      }
      return true;
    });
    run_planned(3000 * kUs);
    step("checking the encapsulated 65,536-byte sends at the pins", [this](Bench& b, double) {
      for (unsigned p = 0; p < 4; ++p) {
        std::vector<unsigned> wanted(7, 9018);
        wanted.push_back(50 + 54 + 65536 - 7 * 8910 + 4);
        std::vector<unsigned> seen(sizes_[p].begin() + std::min(first_frame_[p], uint64_t(sizes_[p].size())),
                                   sizes_[p].begin() + std::min(first_frame_[p] + 8, uint64_t(sizes_[p].size())));
        std::string text = "port " + std::to_string(p) + " encapsulated 65,536-byte send at MSS 8,960 (inner 8,910): frames of";
        for (unsigned size : seen) text += " " + std::to_string(size);
        if (seen == wanted) {
          b.checks().pass("figure");
          b.progress(text);
        } else {
          b.checks().fail("figure", text + ", expected 7 of 9,018 and one of 3,274");
        }
      }
      return true;
    });
    drain(200 * kUs);
    step("", [this](Bench& b, double) {
      at_least(b, "outer", "encapsulated frames with their outer fields checked", outer_.checked(), 4 * 20);
      return true;
    });
    check_counters(1, 0);
  }

 private:
  uint64_t first_frame_[4] = {};
};

// The largest legal template on each kind of flow and the first illegal one, between legal sends
class JumboLimitsCase : public JumboCase {
 public:
  explicit JumboLimitsCase(Bench& bench)
      : JumboCase(bench, 229, "jumbo limits case: header length + MSS of 9,018 with a VLAN tag and 9,014 without sent, one byte more rejected, on every port") {
    auto& t = traffic_.templates;
    add_jumbo_flows(t);
    t[241] = cases::flow_template(241, false, true, 0, 0, 8960);
    t[242] = cases::flow_template(242, false, true, 0, 0, 8961);
    t[243] = cases::flow_template(243, true, false, 0, 0, 8940);
    t[244] = cases::flow_template(244, true, false, 0, 0, 8941);
    t[245] = cases::encapsulated_template(245, false, 0, 0, 8960);
    t[246] = cases::encapsulated_template(246, false, 0, 0, 8961);
    t[247] = cases::flow_template(247, false, false, 0, 0, 0x3FFF);
    t[248] = cases::flow_template(248, false, false, 0, 0, 8961);
    t[249] = cases::flow_template(249, true, true, 0, 0, 8940);
    read_back_ = {241, 242, 244, 246, 247, 248};
    bring_up();

    step("planning sends on the limit templates, each between two legal sends", [this](Bench&, double) {
      for (unsigned p = 0; p < 4; ++p) {
        static const uint16_t flows[] = {241, 242, 243, 244, 245, 246, 247, 248, 249};
        for (unsigned k = 0; k < 9; ++k) {
          uint16_t flow = flows[(k + p) % 9];
          plan(p, send(p, uint16_t(21 + p), 700 + 100 * k, 1, k));
          plan(p, send(p, flow, flow == 241 ? 17921 : 9100 + 977 * k, 1 + k % 3, k + p, kAck | kPush));
          plan(p, send(p, 201, 9000 + 31 * k, 2, p + k));
        }
      }
      return true;
    });
    run_planned(2500 * kUs);
    step("", [this](Bench& b, double) {
      for (unsigned p = 0; p < 4; ++p) {
        unsigned longest = unsigned(std::count(sizes_[p].begin(), sizes_[p].end(), kLimit + 4));
        at_least(b, "figure", "port " + std::to_string(p) + " frames of 9,022 bytes with FCS", longest, 3);
        unsigned beyond = unsigned(std::count_if(sizes_[p].begin(), sizes_[p].end(), [](unsigned s) { return s > kLimit + 4; }));
        if (beyond == 0) {
          b.checks().pass("figure");
        } else {
          b.checks().fail("figure", "port " + std::to_string(p) + ": " + std::to_string(beyond) + " frames above 9,022 bytes");
        }
      }
      return true;
    });
    drain(200 * kUs);
    check_counters(1, 0);
  }
};

// Received frames at the limit and one byte over, bad FCS, the packet edges, with sends both ways
class JumboReceiveCase : public JumboCase {
 public:
  explicit JumboReceiveCase(Bench& bench)
      : JumboCase(bench, 233, "jumbo receive case: received frames of 9,018 and 9,022 bytes and longer, with jumbo sends") {
    add_jumbo_flows(traffic_.templates);
    mix = {201, 202, 21, 203};
    largest_send = 20000;
    bring_up();

    step("sends on every port, and the limit frames into every port", [this](Bench& b, double) {
      posting_ = true;
      for (unsigned p = 0; p < 4; ++p) queue_limits(b, p);
      return true;
    });
    wait("", 2000 * kUs, [](Bench& b) {
      for (unsigned p = 0; p < 4; ++p)
        if (b.scoreboard().received_waiting(p) || !b.phy_receive[p].empty()) return false;
      return true;
    });
    step("random received frames, jumbo and short, back to back at times", [this](Bench&, double) {
      receive_gap = 200;
      jumbo_share = 60;
      receiving_ = true;
      return true;
    });
    pause_for("", 250 * kUs);
    drain(1200 * kUs);
    step("", [this](Bench& b, double) {
      at_least(b, "receive", "frames delivered in more than one packet", b.host().counters().split_frames, 4 * 12);
      for (unsigned p = 0; p < 4; ++p)
        at_least(b, "receive", "port " + std::to_string(p) + " oversize frames offered", oversize_offered_[p], 5);
      return true;
    });
    check_counters(1, 0);
  }

 private:
  void queue_limits(Bench& bench, unsigned port) {
    auto spec = [port](bool vlan, bool ipv6, bool udp, unsigned seed) {
      cases::ReceiveFrame f;
      f.vlan = vlan;
      f.ipv6 = ipv6;
      f.udp = udp;
      f.seed = uint8_t(seed * 16 + port);
      return f;
    };

    // The largest frames, 9,018 and 9,022 bytes with FCS, one byte and four bytes more, and
    // untagged frames of 9,019 bytes with FCS, which are delivered, and 9,023, which are not
    offer(bench, port, received_of_length(spec(false, false, false, 1), 9014));
    offer(bench, port, received_of_length(spec(true, false, false, 2), 9018));
    offer(bench, port, received_of_length(spec(true, true, true, 3), 9018));
    offer(bench, port, received_of_length(spec(true, false, false, 4), 9019));
    offer(bench, port, received_of_length(spec(false, true, false, 5), 9022));
    offer(bench, port, received_of_length(spec(false, false, true, 6), 9014));
    offer(bench, port, received_of_length(spec(false, false, false, 34), 9015));
    offer(bench, port, received_of_length(spec(false, true, true, 35), 9019));

    // an oversize frame with a bad FCS counts as oversize, the largest with a bad FCS as an FCS error
    offer(bench, port, received_of_length(spec(true, false, true, 7), 9019), false);
    offer(bench, port, received_of_length(spec(true, false, false, 8), 9018), false);
    offer(bench, port, received_of_length(spec(false, false, false, 9), 9100 + 1000 * port));

    // packet edges and the length bits 13:12
    unsigned seed = 10;
    for (unsigned length : {2040u, 2041u, 4080u, 4081u, 4095u, 4096u, 6120u, 6121u, 8160u, 8161u, 8191u, 8192u}) {
      offer(bench, port, received_of_length(spec(seed % 3 == 0, seed % 2 == 1, seed % 5 == 0, seed), length), true, 12 + 100 * (seed % 2));
      ++seed;
    }

    // a bad TCP checksum and an IPv4 fragment in a jumbo frame, then the short ones
    cases::ReceiveFrame bad = spec(false, false, false, 30);
    bad.bad_l4_checksum = true;
    offer(bench, port, received_of_length(bad, 8500));
    cases::ReceiveFrame fragment = spec(false, false, false, 31);
    fragment.fragment = true;
    offer(bench, port, received_of_length(fragment, 7000));
    offer(bench, port, received_of_length(spec(false, false, true, 32), 60));
    offer(bench, port, received_of_length(spec(true, false, false, 33), 1518));
  }
};

// A PHY stop and a link loss, each with jumbo frames on the wire both ways
class JumboFaultsCase : public JumboCase {
 public:
  explicit JumboFaultsCase(Bench& bench)
      : JumboCase(bench, 239, "jumbo faults case: RXC 2 stops, then a lane of the card fails at the host, with jumbo frames in flight both ways") {
    add_jumbo_flows(traffic_.templates);
    traffic_.templates[231] = cases::encapsulated_template(231, false, 0, 0, 8960);
    mix = {201, 202, 231, 21, 203};
    largest_send = 24000;
    jumbo_share = 80;
    receive_gap = 300;
    bring_up();
    step("sends and received frames on four ports, host round trip 6 us", [this](Bench& b, double) {
      b.host().settings().round_trip_ns = 6000.0;
      posting_ = receiving_ = true;
      return true;
    });
    pause_for("", 40 * kUs);

    // PHY stop with a jumbo frame leaving port 2 and one arriving at it
    wait("waiting for port 2 to send a jumbo frame with reads outstanding while it receives one", 400 * kUs, [](Bench& b) {
      return jumbo_on_wire(b, 2) && b.host().pending_reads(2) >= 1 && received_bytes_left(b.phy_receive[2]) > 2048;
    });
    step("stopping RXC 2 and holding every completion for 25 us", [this](Bench& b, double now) {
      b.scoreboard().allow_aborts(2, true);
      b.phy_clock_running[2] = false;
      receive_on[2] = false;

      // Drop the rest of the frame on the receive pins, because a PHY whose clock stops sends no more of it.
      std::deque<int>& symbols = b.phy_receive[2];
      unsigned cut = 0;
      while (!symbols.empty() && symbols.front() >= 0x100) {
        symbols.pop_front();
        ++b.phy_symbols_taken[2];
        ++cut;
      }
      b.progress("received frame on port 2 cut " + std::to_string(cut) + " bytes before its end");
      b.scoreboard().allow_receive_drops(2, b.phy_symbols_taken[2] + 1);
      b.host().hold_completions(now + 25 * kUs);
      enabled[2] = false;
      b.progress(std::to_string(b.scoreboard().outstanding(2)) + " sends open on port 2");
      return true;
    });
    pause_for("", 8 * kUs);
    step("port 2 held: posting two jumbo sends to it", [this](Bench& b, double) {
      b.check_register(port_register(2, 0x04), 0x10000, "PORT_STATUS 2 flushing, clock stopped", 0x10001);
      post(b, 2, send(2, 201, 20000, 2, 3));
      post(b, 2, send(2, 231, 9000, 1, 5));
      return true;
    });
    pause_for("", 4 * kUs);
    step("restarting RXC 2 while its completions are still held", [](Bench& b, double) {
      b.phy_clock_running[2] = true;
      return true;
    });
    wait("", 1000 * kUs, [](Bench& b) { return b.scoreboard().outstanding(2) == 0; });
    step("port 2 ended every send, waiting for its release", [](Bench& b, double) {
      b.scoreboard().allow_aborts(2, false);
      b.progress("port 2: " + std::to_string(b.scoreboard().ended_seen(2)) + " sends aborted");
      return true;
    });
    wait_released(2);
    step("port 2 released: traffic on it again", [this](Bench&, double) {
      enabled[2] = true;
      receive_on[2] = true;
      return true;
    });
    pause_for("", 60 * kUs);

    // Link loss: posts stop first, because a post cut on the wire is lost whole in the host model.
    step("holding host posts", [this](Bench&, double) {
      posting_ = false;
      return true;
    });
    wait("", 50 * kUs, [](Bench& b) { return b.host().posted_backlog() == 0 && !b.host().posted_in_flight(); });
    // Fail packet 1 or 2 of a frame of five packets or more, so that later packets of the frame wait in the card.
    wait("waiting for packet 1 or 2 of a received frame of 6,121 bytes or more on the link, with a jumbo frame on the wire",
         300 * kUs, [](Bench& b) {
           bool sending = false;
           for (unsigned p = 0; p < 4; ++p) sending = sending || jumbo_on_wire(b, p);
           int index = b.host().receiving_frame_packet();
           return (index == 1 || index == 2) && b.host().receiving_frame_length() > 3 * 2040 && sending;
         });
    step("inverting lane 3 of the card at the host receiver for 2 us", [this](Bench& b, double now) {
      b.scoreboard().allow_aborts(true);
      b.host().expect_link_faults(true);
      for (unsigned p = 0; p < 4; ++p) receive_on[p] = false;
      b.progress("packet " + std::to_string(b.host().receiving_frame_packet()) + " of a received frame of " +
                 std::to_string(b.host().receiving_frame_length()) + " bytes on the link, sends open: " +
                 std::to_string(b.scoreboard().outstanding(0)) + ", " + std::to_string(b.scoreboard().outstanding(1)) + ", " +
                 std::to_string(b.scoreboard().outstanding(2)) + ", " + std::to_string(b.scoreboard().outstanding(3)));
      b.host().corrupt_receive_lane(3, now + 2 * kUs);
      return true;
    });
    wait("waiting for the link to go down and train again", 1000 * kUs, [this](Bench& b) {
      if (!b.host().up()) went_down_ = true;
      return went_down_ && b.host().up();
    });
    step("link up again", [](Bench& b, double) {
      for (unsigned p = 0; p < 4; ++p) b.scoreboard().allow_receive_drops(p, b.phy_symbols_taken[p] + 1);
      return true;
    });
    wait("waiting for a status of every open send", 300 * kUs, [](Bench& b) {
      for (unsigned p = 0; p < 4; ++p)
        if (b.scoreboard().outstanding(p) != 0) return false;
      return true;
    });
    step("every open send ended, traffic both ways again", [this](Bench& b, double) {
      b.scoreboard().allow_aborts(false);
      b.host().expect_link_faults(false);
      posting_ = true;
      for (unsigned p = 0; p < 4; ++p) receive_on[p] = true;
      return true;
    });
    pause_for("", 80 * kUs);
    drain(1200 * kUs);
    step("", [this](Bench& b, double) {
      const bench::LinkCounters& link = b.host().counters();
      at_least(b, "receive", "frames cut by the link loss or delivered in more than one packet",
               link.split_frames + link.frames_cut_by_link_loss, 8);
      at_least(b, "receive", "frames cut by the link loss", link.frames_cut_by_link_loss, 1);
      at_least(b, "receive", "later packets of a cut frame discarded after training", link.packets_discarded_after_training, 1);
      for (unsigned p = 0; p < 4; ++p) check_frames_stored(b, p);
      return true;
    });
    check_counters(2, 1, false);
  }

 private:
  // Frames lost with the link were stored, and frames cut at the stopped PHY were not, so
  // RX_FRAMES lies between the frames delivered and those plus the frames allowed to be lost.
  void check_frames_stored(Bench& bench, unsigned port) {
    uint64_t delivered = bench.scoreboard().received_seen(port);
    uint64_t lost = offered_[port] - delivered - bench.scoreboard().oversize_sent(port) - bench.scoreboard().fcs_errors_sent(port);
    bench.host().register_read(port_register(port, 0x24), [&bench, port, delivered, lost](uint32_t value) {
      std::string text = "RX_FRAMES " + std::to_string(port) + " read " + std::to_string(value) + ", " + std::to_string(delivered) +
                         " delivered and " + std::to_string(lost) + " lost";
      if (value >= delivered && value <= delivered + lost) {
        bench.checks().pass("register");
        bench.progress(text);
      } else {
        bench.checks().fail("register", text);
      }
    });
  }

  void wait_released(unsigned port) {
    wait("waiting for port " + std::to_string(port) + " to run", 500 * kUs, [this, port](Bench& b) {
      if (released_) return true;
      if (!reading_ && b.now() >= next_read_) {
        reading_ = true;
        b.host().register_read(port_register(port, 0x04), [this, &b](uint32_t value) {
          reading_ = false;
          next_read_ = b.now() + 5 * kUs;
          released_ = (value & 0x10001) == 0x00001;
        });
      }
      return false;
    });
  }

  bool went_down_ = false;
  bool released_ = false, reading_ = false;
  double next_read_ = 0.0;
};

// A gtx reset of port 1's MAC alone while a jumbo frame is copied into its transmit FIFO
class JumboResetGtxCase : public JumboCase {
 public:
  explicit JumboResetGtxCase(Bench& bench)
      : JumboCase(bench, 251, "jumbo gtx reset case: port 1's MAC reset for 2 us while a jumbo frame goes into its transmit FIFO") {
    add_jumbo_flows(traffic_.templates);
    mix = {201, 202, 203, 21};
    largest_send = 24000;
    receive_gap = 300;
    bring_up();
    step("sends and received frames on four ports", [this](Bench&, double) {
      posting_ = receiving_ = true;
      return true;
    });
    pause_for("", 40 * kUs);
    wait("waiting for port 1 to copy a jumbo frame into its transmit FIFO with a jumbo frame on the wire", 400 * kUs,
         [](Bench& b) { return b.copying_jumbo(kPort) && jumbo_on_wire(b, kPort); });
    step("resetting the transmitter and transmit FIFO of port 1 alone", [this](Bench& b, double now) {
      // Allow cut and lost frames on every port, so that the counts below judge the other ports.
      reset_at_ = now;
      for (unsigned p = 0; p < 4; ++p) {
        b.scoreboard().allow_frame_loss(p, true);
        b.allow_truncated(p, true);
      }

      // Planted faults: the whole gtx domain reset, or port 1's reset never released
      bool whole = b.option("plant_reset_gtx_all", 0.0) != 0;
      double duration = b.option("plant_reset_held", 0.0) != 0 ? 1e9 : 2 * kUs;
      b.hold_reset(whole ? unsigned(Bench::Gtx) : unsigned(Bench::GtxPort0) + kPort, duration);
      for (unsigned p = 0; p < 4; ++p) {
        frames_at_reset_[p] = b.scoreboard().frames_seen(p);
        cut_at_reset_[p] = b.frames_cut(p);
      }
      copies_at_reset_ = b.jumbo_copies(kPort);
      b.progress(std::string(whole ? "gtx domain" : "gtx reset of port 1's MAC") + " asserted for 2 us, " +
                 std::to_string(b.wire_bytes_so_far(kPort)) + " bytes of a frame on port 1's pins");
      return true;
    });
    pause_for("", 3 * kUs);
    step("reset released: no later frame may be cut", [](Bench& b, double) {
      for (unsigned p = 0; p < 4; ++p) b.allow_truncated(p, false);
      return true;
    });
    wait("waiting for port 1's first frame after the reset", 300 * kUs,
         [this](Bench& b) { return b.scoreboard().frames_seen(kPort) > frames_at_reset_[kPort]; });
    step("closing the window for lost frames", [this](Bench& b, double) {
      for (unsigned p = 0; p < 4; ++p) b.scoreboard().allow_frame_loss(p, false);
      check_lost(b);
      return true;
    });
    wait("waiting for two more jumbo frames from port 1", 400 * kUs, [this](Bench& b) {
      return b.jumbo_copies(kPort) >= copies_at_reset_ + 3 && b.scoreboard().frames_seen(kPort) >= frames_at_reset_[kPort] + 3;
    });
    step("", [this](Bench& b, double now) {
      b.progress("port 1 sends again, " + std::to_string(b.scoreboard().frames_seen(kPort) - frames_at_reset_[kPort]) +
                 " frames in the " + std::to_string(int((now - reset_at_) / kUs)) + " us after the reset");
      for (unsigned p = 0; p < 4; ++p) {
        if (p == kPort) continue;
        std::string port = "port " + std::to_string(p);
        at_least(b, "figure", port + " frames sent since port 1's reset", b.scoreboard().frames_seen(p) - frames_at_reset_[p], 2);
        if (b.frames_cut(p) == cut_at_reset_[p] && b.scoreboard().frames_lost(p) == 0) {
          b.checks().pass("figure");
        } else {
          b.checks().fail("figure", port + ": " + std::to_string(b.frames_cut(p) - cut_at_reset_[p]) + " frames cut and " +
                                        std::to_string(b.scoreboard().frames_lost(p)) + " lost by port 1's reset");
        }
      }
      return true;
    });
    drain(1200 * kUs);
    check_counters(1, 0);
  }

 private:
  static constexpr unsigned kPort = 1;

  // Port 1 loses the frame cut on its pins, the frames waiting in its FIFO and the frame being
  // copied, whole. The frames between the first and the last fit the 16 KB FIFO.
  void check_lost(Bench& bench) {
    const auto& lost = bench.scoreboard().lost_frames(kPort);
    unsigned waiting = 0;
    for (size_t k = 1; k + 1 < lost.size(); ++k) waiting += unsigned(lost[k].size());
    std::string text = "port 1 lost " + std::to_string(lost.size()) + " frames at its reset (" +
                       std::to_string(bench.frames_cut(kPort) - cut_at_reset_[kPort]) + " cut on the wire), the last of " +
                       std::to_string(lost.empty() ? 0 : lost.back().size()) + " bytes, with " + std::to_string(waiting) +
                       " bytes between";
    unsigned cut = bench.frames_cut(kPort) - cut_at_reset_[kPort];
    if (cut == 1 && lost.size() >= 2 && lost.back().size() > 2048 && waiting <= 16384) {
      bench.checks().pass("figure");
      bench.progress(text);
    } else {
      bench.checks().fail("figure", text + ", expected the cut frame, at most 16 KB of waiting frames and the jumbo frame in copy");
    }
  }

  double reset_at_ = 0.0;
  uint64_t frames_at_reset_[4] = {};
  unsigned cut_at_reset_[4] = {};
  unsigned copies_at_reset_ = 0;
};

// Flow 9 rewritten from jumbo to 1,500-MTU under a jumbo send on port 1, and back under one on port 2
class JumboRewriteCase : public JumboCase {
 public:
  explicit JumboRewriteCase(Bench& bench)
      : JumboCase(bench, 241, "jumbo rewrite case: flow 9 rewritten between MSS 8,960 and a VLAN tag with MSS 1,460 under 64 KB sends") {
    add_jumbo_flows(traffic_.templates);
    jumbo_ = cases::flow_template(9, false, false, 0, 0, 8960);
    small_ = cases::flow_template(9, false, true, 0, 0, 1460);
    traffic_.templates[9] = jumbo_;
    mix = {201, 21, 202};
    enabled[1] = enabled[2] = false;
    read_back_ = {9};
    bring_up();
    step("background sends on ports 0 and 3, received frames on every port", [this](Bench&, double) {
      posting_ = receiving_ = true;
      return true;
    });
    rewrite(1, 2, small_, "jumbo to 1,500-MTU");
    rewrite(2, 1, jumbo_, "1,500-MTU to jumbo");
    drain(1200 * kUs);
    check_counters(1, 0);
  }

 private:
  // A 64 KB send on `port` runs while the template is rewritten, and sends queued behind it may use either form.
  void rewrite(unsigned port, unsigned other, const tso::Template& after, const std::string& name) {
    step(name + ": a 64 KB send on port " + std::to_string(port) + ", then sends of flow 9 queued behind it",
         [this, port, other, after](Bench& b, double) {
           frames_before_[0] = b.scoreboard().frames_seen(port);
           frames_before_[1] = b.scoreboard().frames_seen(other);
           post(b, port, send(port, 9, 65536, 1, 5));
           post(b, other, send(other, 9, 30000, 2, 7));
           post_either(b, port, send(port, 9, 12000, 1, 3), after);
           post_either(b, port, send(port, 9, 1500, 2, 6), after);
           post_either(b, other, send(other, 9, 9500, 1, 1), after);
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
      for (unsigned p = 0; p < 4; ++p) post(b, p, send(p, 9, 10000 + 500 * p, 1 + p, p + 1));
      return true;
    });
    wait("", 1500 * kUs, [port, other](Bench& b) {
      return b.scoreboard().outstanding(port) == 0 && b.scoreboard().outstanding(other) == 0;
    });
  }

  tso::Template jumbo_, small_;
  uint64_t frames_before_[2] = {};
};

template <typename Case>
bench::ScenarioFactory make() {
  return [](Bench& bench) { return std::unique_ptr<bench::Scenario>(new Case(bench)); };
}

bench::ScenarioRegistration jumbo_send("jumbo_send", make<JumboSendCase>());
bench::ScenarioRegistration jumbo_mixed("jumbo_mixed", make<JumboMixedCase>());
bench::ScenarioRegistration jumbo_vxlan("jumbo_vxlan", make<JumboVxlanCase>());
bench::ScenarioRegistration jumbo_limits("jumbo_limits", make<JumboLimitsCase>());
bench::ScenarioRegistration jumbo_receive("jumbo_receive", make<JumboReceiveCase>());
bench::ScenarioRegistration jumbo_faults("jumbo_faults", make<JumboFaultsCase>());
bench::ScenarioRegistration jumbo_rewrite("jumbo_rewrite", make<JumboRewriteCase>());
bench::ScenarioRegistration jumbo_reset_gtx("jumbo_reset_gtx", make<JumboResetGtxCase>());

}  // namespace
