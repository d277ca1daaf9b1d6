// Field upgrade cases
#include <algorithm>
#include <cstdio>
#include <deque>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "outer_check.h"
#include "traffic.h"

namespace {

using bench::Bench;
using cases::port_register;

constexpr double kUs = 1000.0;
constexpr uint8_t kAck = 0x10, kPush = 0x08, kFinish = 0x01;

// Common frame of the cases: the image from VERSION, templates, planned sends and the port counters
class VxlanCase : public cases::StepCase {
 public:
  VxlanCase(Bench& bench, uint32_t seed, const std::string& title, bool upgrade_only)
      : traffic_(seed), random_(seed), upgrade_only_(upgrade_only) {
    bench.progress(title);
    bench.on_frame_bytes = [this, &bench](unsigned port, const std::vector<uint8_t>& body, double) {
      bytes_seen_[port] += body.size() >= 4 ? uint32_t(body.size() - 4) : 0;
      outer_.frame(bench, port, body);
    };
    every_tick = [this](Bench& b, double) {
      post_planned(b);
      if (posting_) keep_posting(b);
    };
  }

  bool done() const override { return stopped_ || StepCase::done(); }

 protected:
  // Read VERSION before any template, so that every send is judged by the image that runs.
  void bring_up() {
    wait("waiting for the link", 200 * kUs, [](Bench& b) { return b.host().up(); });
    step("reading VERSION", [](Bench& b, double) {
      b.read_image();
      return true;
    });
    wait("", 100 * kUs, [](Bench& b) { return b.register_reads_pending() == 0; });
    step("", [this](Bench& b, double) {
      if (stopped_) return false;
      image_ = b.image_read() ? b.scoreboard().image() : tso::Image::Shipping;
      upgrade_ = image_ >= tso::Image::Upgrade;
      if (upgrade_only_ && !upgrade_) {
        b.checks().fail("image", "this case needs the upgrade or a later image (VERSION bits 31:16 reading 2 or more), so it cannot pass here");
        stopped_ = true;
        return false;
      }
      static const char* const names[] = {"", "shipping", "upgrade", "jumbo", "udp"};
      b.progress(std::string("judging every send against the ") + names[unsigned(image_)] + " image");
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

  // Read back the control word and the outer words 48 and 60, which both images store.
  void read_template(Bench& bench, uint16_t flow) {
    const tso::Template& flow_template = traffic_.templates[flow];
    std::string name = "flow " + std::to_string(flow);
    uint32_t base = cases::kTemplateWindow + 0x100u * flow;
    bench.check_register(base, flow_template.words[0], name + " control word");
    bench.check_register(base + 4 * 48, flow_template.words[48], name + " word 48");
    bench.check_register(base + 4 * 60, flow_template.words[60], name + " word 60");
  }

  unsigned inner_mss(uint16_t flow) { return std::max(1u, tso::template_inner_mss(traffic_.templates[flow], image_)); }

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

  // A random send whose last segment carries at least 6 bytes, so no plain frame is padded
  tso::Descriptor random_send(unsigned port, uint16_t flow, unsigned largest) {
    std::uniform_int_distribution<unsigned> pick(0, 1u << 30);
    unsigned length = 1 + pick(random_) % largest;
    unsigned rest = length % inner_mss(flow);
    if (rest != 0 && rest < 6) length += 6;
    unsigned fragments = 1 + pick(random_) % std::min(6u, length);
    return send(port, flow, length, fragments, pick(random_) % 8, pick(random_) % 4 == 0 ? kAck | kPush : kAck);
  }

  void plan(unsigned port, const tso::Descriptor& d) { planned_[port].push_back(d); }

  // the encapsulated flows that most cases send on, inner IPv4 and IPv6 with and without options
  void add_encapsulated_flows() {
    auto& t = traffic_.templates;
    t[31] = cases::encapsulated_template(31, false, 0, 0, 1460);
    t[32] = cases::encapsulated_template(32, true, 0, 12, 1460);
    t[33] = cases::encapsulated_template(33, false, 8, 40, 1000);
    t[34] = cases::encapsulated_template(34, true, 0, 0, 600);
  }

  // a send between a plain and an encapsulated one on the same port
  void between(unsigned port, const tso::Descriptor& d) {
    plan(port, send(port, uint16_t(21 + port), 900 + 100 * port, 1, port));
    plan(port, d);
    plan(port, send(port, uint16_t(31 + port), 2000 + 100 * port, 2, port + 1));
  }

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

  // Random sends on the flows of `mix`, kept four deep on every enabled port
  void keep_posting(Bench& bench) {
    std::uniform_int_distribution<unsigned> pick(0, 1u << 30);
    for (unsigned p = 0; p < 4; ++p) {
      while (enabled[p] && !mix.empty() && bench.scoreboard().outstanding(p) < 4)
        post(bench, p, random_send(p, mix[pick(random_) % mix.size()], 6000));
    }
  }

  void run_planned(double limit) {
    wait("waiting for every planned send", limit, [this](Bench& b) { return planned_empty() && b.scoreboard().idle(); });
  }

  void drain(double limit) {
    step("draining", [this](Bench&, double) {
      posting_ = false;
      return true;
    });
    wait("", limit, [this](Bench& b) { return planned_empty() && b.scoreboard().idle(); });
    step("", [this](Bench& b, double) {
      for (unsigned p = 0; p < 4; ++p)
        b.progress("port " + std::to_string(p) + ": " + std::to_string(accepted_[p]) + " sends, " +
                   std::to_string(b.scoreboard().done_seen(p)) + " done, " + std::to_string(b.scoreboard().ended_seen(p)) +
                   " aborted or rejected, " + std::to_string(b.scoreboard().frames_seen(p)) + " frames");
      b.progress(std::to_string(outer_.checked()) + " encapsulated frames had their outer fields checked, " +
                 std::to_string(outer_.stepped()) + " of them a segment after the first");
      return true;
    });
  }

  // Counters against the statuses and the frames seen at the pins
  void check_counters(unsigned trainings, unsigned faults) {
    step("checking counters", [this, trainings, faults](Bench& b, double) {
      bench::Scoreboard& board = b.scoreboard();
      for (unsigned p = 0; p < 4; ++p) {
        std::string port = " " + std::to_string(p);
        b.check_register(port_register(p, 0x08), accepted_[p], "SENDS_ACCEPTED" + port);
        b.check_register(port_register(p, 0x0C), board.done_seen(p), "SENDS_DONE" + port);
        b.check_register(port_register(p, 0x10), board.ended_seen(p), "SENDS_ABORTED" + port);
        b.check_register(port_register(p, 0x14), 0, "POSTS_DROPPED" + port);
        b.check_register(port_register(p, 0x18), unsigned(board.frames_seen(p)), "FRAMES_SENT" + port);
        b.check_register(port_register(p, 0x1C), bytes_seen_[p], "BYTES_SENT" + port);
        b.check_rx_oversize(p);
        if (accepted_[p]) b.check_register(port_register(p, 0x20), 0x10000u | last_id_[p], "LAST_SEND_ID" + port);
      }
      b.check_register(0x010, trainings, "LINK_TRAININGS");
      b.check_register(0x014, faults, "LINK_FAULTS");
      return true;
    });
    wait("", 100 * kUs, [](Bench& b) { return b.register_reads_pending() == 0; });
  }

  // Every encapsulated frame the case expects must have been judged by the outer check.
  void check_outer_seen(unsigned at_least) {
    step("", [this, at_least](Bench& b, double) {
      if (outer_.checked() >= at_least) {
        b.checks().pass("outer");
      } else {
        b.checks().fail("outer", std::to_string(outer_.checked()) + " encapsulated frames seen at the pins, expected at least " +
                                     std::to_string(at_least));
      }
      return true;
    });
  }

  cases::Traffic traffic_;
  std::mt19937 random_;
  cases::OuterCheck outer_;
  std::vector<uint16_t> read_back_;
  std::vector<uint16_t> mix;
  bool enabled[4] = {true, true, true, true};
  bool posting_ = false;
  bool upgrade_ = false;
  tso::Image image_ = tso::Image::Shipping;
  unsigned queue_depth = 12;
  std::deque<tso::Descriptor> planned_[4];
  unsigned accepted_[4] = {};
  uint16_t last_id_[4] = {};
  uint32_t bytes_seen_[4] = {};

 private:
  bool upgrade_only_;
  bool stopped_ = false;
};

// Sends on templates that set a reserved control bit are rejected, and plain sends around them go out.
class ReservedBitsCase : public VxlanCase {
 public:
  explicit ReservedBitsCase(Bench& bench)
      : VxlanCase(bench, 61, "reserved bits case: sends on templates with control bit 10, 11 to 15, 30 or 31 set, between plain sends", false) {
    // bit 10 on complete encapsulated templates, the others on plain ones
    traffic_.templates[110] = cases::encapsulated_template(110, false, 0, 0, 1460);
    traffic_.templates[111] = cases::encapsulated_template(111, true, 0, 12, 1200);
    static const unsigned bits[] = {11, 12, 13, 14, 15, 30, 31};
    for (unsigned k = 0; k < 7; ++k) {
      uint16_t flow = uint16_t(112 + k);
      traffic_.templates[flow] = cases::flow_template(flow, k % 2, false, 0, 0, 1460);
      traffic_.templates[flow].words[0] |= 1u << bits[k];
    }
    read_back_ = {110, 111, 113, 117, 118};
    bring_up();

    step("planning sends", [this](Bench& b, double) {
      for (unsigned p = 0; p < 4; ++p) {
        for (unsigned k = 0; k < 9; ++k) {
          uint16_t plain = uint16_t(21 + (k + p) % 4);
          uint16_t reserved = uint16_t(110 + (k + 2 * p) % 9);
          plan(p, send(p, plain, 600 + 331 * k, 1 + k % 3, k % 8));
          plan(p, send(p, reserved, 1500 + 500 * k, 1 + (k + p) % 4, (k + 5) % 8));
        }
        plan(p, send(p, uint16_t(112 + p), 4096, 16, p, kAck | kPush | kFinish));
        plan(p, send(p, uint16_t(21 + p), 4000, 2, 7));
      }
      b.progress(upgrade_ ? "upgrade image: flows 110 and 111 are encapsulated, the other seven are rejected"
                          : "shipping image: every send on flows 110 to 118 is rejected");
      watch_rejected_reads(b);
      return true;
    });
    run_planned(600 * kUs);
    drain(100 * kUs);
    step("", [this](Bench& b, double) {
      char text[200];
      std::snprintf(text, sizeof text, "figure host reads: %llu served, %u of them (%u bytes) inside the fragments of rejected sends",
                    (unsigned long long)b.host().counters().reads_served, rejected_reads_, rejected_bytes_);
      b.progress(text);
      return true;
    });
    check_counters(1, 0);
  }

 private:
  // Count the reads that fall in a rejected send's fragments, which the card is free to make.
  void watch_rejected_reads(Bench& bench) {
    tso::Image image = image_;
    for (unsigned p = 0; p < 4; ++p)
      for (const tso::Descriptor& d : planned_[p])
        if (!tso::template_legal(traffic_.templates[d.flow], image))
          for (const tso::Fragment& fragment : d.fragments) rejected_[p].push_back(fragment);
    auto allowed = bench.host().read_allowed;
    bench.host().read_allowed = [this, allowed](unsigned port, uint64_t address, unsigned length) {
      for (const tso::Fragment& fragment : rejected_[port & 3]) {
        if (address >= fragment.address && address < fragment.address + fragment.length) {
          ++rejected_reads_;
          rejected_bytes_ += length;
          break;
        }
      }
      return allowed(port, address, length);
    };
  }

  std::vector<tso::Fragment> rejected_[4];
  unsigned rejected_reads_ = 0, rejected_bytes_ = 0;
};

// Encapsulated inner IPv4 and IPv6 flows at every alignment, one to sixteen fragments, up to 65,536 bytes
class VxlanShortCase : public VxlanCase {
 public:
  explicit VxlanShortCase(Bench& bench)
      : VxlanCase(bench, 67, "VXLAN short case: encapsulated IPv4 and IPv6 flows, every alignment, 1 to 16 fragments, 65,536-byte sends", true) {
    add_encapsulated_flows();
    read_back_ = {31, 34};
    bring_up();

    step("planning sends", [this](Bench& b, double) {
      for (unsigned p = 0; p < 4; ++p) plan_port(p);
      check_long_send(b);
      return true;
    });
    run_planned(2500 * kUs);
    drain(100 * kUs);
    check_outer_seen(4 * 40);
    check_counters(1, 0);
  }

 private:
  void plan_port(unsigned p) {
    uint16_t v4 = p % 2 ? 33 : 31;
    uint16_t v6 = p % 2 ? 34 : 32;

    // alignments 0 to 7, one fragment each
    for (unsigned a = 0; a < 8; ++a) plan(p, send(p, a % 2 ? v6 : v4, 700 + 397 * a, 1, a, a == 7 ? kAck | kPush | kFinish : kAck));

    // around the inner MSS of 1,410 and down to one byte
    for (unsigned length : {1u, 7u, 100u, 1409u, 1410u, 1411u, 2820u, 2821u}) plan(p, send(p, p % 2 ? 32 : 31, length, 1, length % 8));

    // sixteen fragments, every 512-byte read alignment among them
    static const unsigned lengths[16] = {512, 1, 7, 512, 64, 300, 512, 8, 512, 2, 1000, 33, 9, 256, 63, 65};
    for (uint16_t flow : {v4, v6}) {
      tso::Descriptor d = traffic_.descriptor(p, flow);
      d.tcp_flags = kAck | kPush;
      for (unsigned k = 0; k < 16; ++k) {
        d.fragments.push_back({traffic_.place(p, lengths[k], (3 * k + p + flow) % 8), lengths[k]});
        d.total_length += lengths[k];
      }
      plan(p, d);
    }

    // sequence and identification across their wrap
    tso::Descriptor wrap = send(p, p % 2 ? 32 : 31, 6000, 2, 6);
    wrap.sequence = 0xFFFFF000u;
    wrap.ip_id = 0xFFFE;
    plan(p, wrap);

    // 65,536 bytes in one fragment, or in sixteen of 4,096
    unsigned pieces = p == 0 || p == 2 ? 1 : 16;
    plan(p, send(p, uint16_t(31 + p), 65536, pieces, 3 + p, kAck | kPush));
  }

  // Port 0's 65,536-byte send is the rates chapter's example, which the frames at the pins must match.
  void check_long_send(Bench& bench) {
    const tso::Descriptor& d = planned_[0].back();
    std::vector<std::vector<uint8_t>> encapsulated, plain;
    tso::segment_send(d, traffic_.templates[31], bench::host_memory, encapsulated, tso::Image::Upgrade);
    tso::segment_send(d, cases::flow_template(31, false, false, 0, 0, 1460), bench::host_memory, plain, tso::Image::Upgrade);
    auto bytes = [](const std::vector<std::vector<uint8_t>>& frames) {
      size_t total = 0;
      for (const auto& frame : frames) total += frame.size() - 4;
      return total;
    };
    bool full = std::all_of(encapsulated.begin(), encapsulated.end() - 1, [](const std::vector<uint8_t>& f) { return f.size() == 1518; });
    char text[224];
    std::snprintf(text, sizeof text, "65,536-byte send at MSS 1,460: %zu encapsulated frames of %zu bytes, the last %zu bytes, against %zu plain "
                  "frames of %zu bytes", encapsulated.size(), bytes(encapsulated), encapsulated.back().size() - 4, plain.size(), bytes(plain));
    bench.progress(text);
    if (encapsulated.size() == 47 && bytes(encapsulated) == 70424 && encapsulated.back().size() == 784 && full &&
        plain.size() == 45 && bytes(plain) == 67966) {
      bench.checks().pass("figure");
    } else {
      bench.checks().fail("figure", std::string(text) + ", expected 47 frames of 70,424 bytes, every full one 1,514, the last 780, "
                                                        "against 45 of 67,966");
    }
  }
};

// Plain and encapsulated flows interleaved on every port, MSS 51 and the longest frame
class VxlanMixedCase : public VxlanCase {
 public:
  explicit VxlanMixedCase(Bench& bench)
      : VxlanCase(bench, 71, "VXLAN mixed case: plain and encapsulated flows interleaved, MSS 51, a 2,044-byte frame", true) {
    auto& t = traffic_.templates;
    add_encapsulated_flows();

    // MSS 51 sends one payload byte a segment, and MSS 1,990 the longest frame
    t[41] = cases::encapsulated_template(41, false, 0, 0, 51);
    t[42] = cases::encapsulated_template(42, true, 0, 0, 51);
    t[55] = cases::encapsulated_template(55, false, 0, 0, 1990);
    mix = {21, 31, 22, 32, 23, 33, 24, 34};
    read_back_ = {41, 55};
    bring_up();

    step("port 0 alternates plain and encapsulated sends, the other ports mix them at random", [this](Bench& b, double) {
      std::uniform_int_distribution<unsigned> pick(0, 1u << 30);
      for (unsigned k = 0; k < 24; ++k) {
        uint16_t flow = uint16_t(k % 2 ? 31 + (k / 2) % 4 : 21 + (k / 2) % 4);
        plan(0, random_send(0, flow, 5000));
      }
      for (unsigned p = 1; p < 4; ++p)
        for (unsigned k = 0; k < 16; ++k) plan(p, random_send(p, mix[pick(random_) % mix.size()], 5000));
      return true;
    });
    run_planned(800 * kUs);

    step("MSS 51 and MSS 1,990 on every port, between plain and encapsulated sends", [this](Bench& b, double) {
      for (unsigned p = 0; p < 4; ++p) {
        between(p, send(p, p % 2 ? 42 : 41, 40, 1, 3, kAck | kPush));
        between(p, send(p, p % 2 ? 41 : 42, 200, 3, 4));
        between(p, send(p, 55, 6000, 2, 7, kAck | kPush | kFinish));
      }
      return true;
    });
    run_planned(1200 * kUs);
    drain(100 * kUs);
    check_outer_seen(4 * 250);
    check_counters(1, 0);
  }
};

// Templates that the upgrade's review settled, each sent between plain and encapsulated sends on every port
class VxlanReviewCase : public VxlanCase {
 public:
  enum class Item { OuterFields, Mss50, InnerVlan, Reserved };

  VxlanReviewCase(Bench& bench, uint32_t seed, const std::string& title, Item item) : VxlanCase(bench, seed, title, true) {
    auto& t = traffic_.templates;
    add_encapsulated_flows();
    std::vector<uint16_t> flows;
    switch (item) {
      case Item::OuterFields: {
        // DF clear, MF set and all ones in outer bytes 20-21, with every other written field dirty
        static const uint8_t flags[3][2] = {{0x00, 0x00}, {0x20, 0x00}, {0xFF, 0xFF}};
        for (unsigned k = 0; k < 3; ++k) {
          uint16_t flow = uint16_t(52 + k);
          t[flow] = cases::encapsulated_template(flow, k == 2, 0, 0, 1460);
          cases::set_outer_bytes(t[flow], 16, {0x12, 0x34, 0x56, 0x78, flags[k][0], flags[k][1]});
          cases::set_outer_bytes(t[flow], 24, {0xDE, 0xAD});
          cases::set_outer_bytes(t[flow], 38, {0xBE, 0xEF, 0xCA, 0xFE});
          flows.push_back(flow);
        }
        break;
      }
      case Item::Mss50:
        t[40] = cases::encapsulated_template(40, false, 0, 0, 50);
        t[41] = cases::encapsulated_template(41, true, 0, 0, 1);
        flows = {40, 41};
        break;
      case Item::InnerVlan:
        for (uint16_t flow : {43, 44}) {
          t[flow] = cases::flow_template(flow, flow == 44, true, 0, flow == 44 ? 12 : 0, 1460);
          tso::set_outer_header(t[flow], tso::build_outer_header(cases::outer_header(flow)));
          flows.push_back(flow);
        }
        break;
      case Item::Reserved: {
        static const unsigned bits[] = {11, 12, 13, 14, 15, 30, 31};
        for (unsigned k = 0; k < 7; ++k) {
          uint16_t flow = uint16_t(45 + k);
          t[flow] = cases::encapsulated_template(flow, k % 2, 0, 0, 1460);
          t[flow].words[0] |= 1u << bits[k];
          flows.push_back(flow);
        }
        break;
      }
    }
    read_back_ = flows;
    bring_up();

    step("sends on the review templates, each between a plain and an encapsulated send", [this, flows, item](Bench& b, double) {
      for (unsigned p = 0; p < 4; ++p) {
        for (unsigned k = 0; k < 8; ++k) {
          tso::Descriptor d = send(p, flows[(k + p) % flows.size()], 1 + 1500 * k + 37 * p, 1 + k % 4, k + p);

          // the identification across its wrap
          if (item == Item::OuterFields) d.ip_id = uint16_t(0xFFFC + k % 3);
          between(p, d);
        }
      }
      return true;
    });
    run_planned(1200 * kUs);
    drain(100 * kUs);
    check_outer_seen(4 * 16);
    check_counters(1, 0);
  }
};

// Flow 9 goes from plain to encapsulated under a 64 KB send on port 1, and back under one on port 2.
class VxlanRewriteCase : public VxlanCase {
 public:
  explicit VxlanRewriteCase(Bench& bench)
      : VxlanCase(bench, 73, "VXLAN rewrite case: flow 9 rewritten from plain to encapsulated and back under 64 KB sends", true) {
    plain_ = cases::flow_template(9, false, false, 0, 0, 1460);
    encapsulated_ = cases::encapsulated_template(9, false, 0, 0, 1460);
    traffic_.templates[9] = plain_;
    traffic_.templates[31] = cases::encapsulated_template(31, true, 0, 0, 1460);
    mix = {21, 22, 31};
    enabled[1] = enabled[2] = false;
    read_back_ = {9};
    bring_up();
    step("background sends on ports 0 and 3", [this](Bench&, double) {
      posting_ = true;
      return true;
    });

    rewrite(1, 2, encapsulated_, "plain to encapsulated");
    rewrite(2, 1, plain_, "encapsulated to plain");

    drain(800 * kUs);
    check_outer_seen(60);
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
           post(b, other, send(other, 9, 20000, 2, 7));
           post_either(b, port, send(port, 9, 3000, 1, 3), after);
           post_either(b, port, send(port, 9, 1500, 2, 6), after);
           post_either(b, other, send(other, 9, 2500, 1, 1), after);
           return true;
         });
    wait("waiting for segment 2 of the long send", 200 * kUs, [this, port, other](Bench& b) {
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
    wait("", 1200 * kUs, [port, other](Bench& b) {
      return b.scoreboard().outstanding(port) == 0 && b.scoreboard().outstanding(other) == 0;
    });
  }

  tso::Template plain_, encapsulated_;
  uint64_t frames_before_[2] = {};
};

// A PHY stop on port 2 and a host lane fault, each with encapsulated sends open
class VxlanFaultsCase : public VxlanCase {
 public:
  explicit VxlanFaultsCase(Bench& bench)
      : VxlanCase(bench, 79, "VXLAN faults case: RXC 2 stops, then a host lane fails, with encapsulated sends open", true) {
    traffic_.templates[31] = cases::encapsulated_template(31, false, 0, 0, 1460);
    traffic_.templates[32] = cases::encapsulated_template(32, true, 0, 12, 1460);
    traffic_.templates[33] = cases::encapsulated_template(33, false, 8, 40, 1000);
    mix = {31, 32, 33, 21, 31, 32};
    read_back_ = {31};
    bring_up();
    step("sends on four ports, host round trip 6 us", [this](Bench& b, double) {
      b.host().settings().round_trip_ns = 6000.0;
      posting_ = true;
      return true;
    });
    pause_for("", 30 * kUs);

    // PHY stop
    wait("waiting for port 2 to have reads outstanding", 50 * kUs, [](Bench& b) { return b.host().pending_reads(2) >= 2; });
    step("stopping RXC 2 and holding every completion for 25 us", [this](Bench& b, double now) {
      b.scoreboard().allow_aborts(2, true);
      b.phy_clock_running[2] = false;
      b.host().hold_completions(now + 25 * kUs);
      enabled[2] = false;
      open_[2] = b.scoreboard().outstanding(2);
      b.progress(std::to_string(open_[2]) + " sends open on port 2");
      return true;
    });
    pause_for("", 8 * kUs);
    step("port 2 held: posting two encapsulated sends to it", [this](Bench& b, double) {
      b.check_register(port_register(2, 0x04), 0x10000, "PORT_STATUS 2 flushing, clock stopped", 0x10001);
      post(b, 2, send(2, 31, 5000, 2, 3));
      post(b, 2, send(2, 32, 3000, 1, 5));
      return true;
    });
    pause_for("", 4 * kUs);
    step("restarting RXC 2 while its completions are still held", [](Bench& b, double) {
      b.phy_clock_running[2] = true;
      return true;
    });
    wait("", 200 * kUs, [](Bench& b) { return b.scoreboard().outstanding(2) == 0; });
    step("port 2 ended every send, waiting for its release", [this](Bench& b, double) {
      b.scoreboard().allow_aborts(2, false);
      b.progress("port 2: " + std::to_string(b.scoreboard().ended_seen(2)) + " sends aborted");
      return true;
    });
    wait_released(2);
    step("port 2 released: sending on it again", [this](Bench&, double) {
      enabled[2] = true;
      return true;
    });
    pause_for("", 40 * kUs);

    // Link loss: posts stop first, because a post cut on the wire is lost whole in the host model.
    step("holding host posts", [this](Bench&, double) {
      posting_ = false;
      return true;
    });
    wait("", 50 * kUs, [](Bench& b) { return b.host().posted_backlog() == 0 && !b.host().posted_in_flight(); });
    wait("waiting for a completion on the wire", 50 * kUs, [](Bench& b) { return b.host().completion_in_flight(); });
    step("inverting host lane 3 for 2 us", [this](Bench& b, double now) {
      b.scoreboard().allow_aborts(true);
      b.host().expect_link_faults(true);
      for (unsigned p = 0; p < 4; ++p) open_[p] = b.scoreboard().outstanding(p);
      b.progress("sends open: " + std::to_string(open_[0]) + ", " + std::to_string(open_[1]) + ", " + std::to_string(open_[2]) +
                 ", " + std::to_string(open_[3]));
      b.host().corrupt_lane(3, now + 2 * kUs);
      return true;
    });
    wait("waiting for the link to go down and train again", 1000 * kUs, [this](Bench& b) {
      if (!b.host().up()) went_down_ = true;
      return went_down_ && b.host().up();
    });
    wait("waiting for a status of every open send", 200 * kUs, [](Bench& b) {
      for (unsigned p = 0; p < 4; ++p)
        if (b.scoreboard().outstanding(p) != 0) return false;
      return true;
    });
    step("link up again, sending", [this](Bench& b, double) {
      b.scoreboard().allow_aborts(false);
      b.host().expect_link_faults(false);
      posting_ = true;
      return true;
    });
    pause_for("", 60 * kUs);
    drain(400 * kUs);
    check_outer_seen(100);
    check_counters(2, 1);
  }

 private:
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

  unsigned open_[4] = {};
  bool went_down_ = false;
  bool released_ = false, reading_ = false;
  double next_read_ = 0.0;
};

// Sram resets while fills of encapsulated templates, with their 13 outer words, are in flight
class VxlanResetSramCase : public VxlanCase {
 public:
  explicit VxlanResetSramCase(Bench& bench)
      : VxlanCase(bench, 103, "VXLAN sram reset case: sram reset three times inside fills of encapsulated templates", true) {
    for (unsigned k = 0; k < 32; ++k) {
      uint16_t flow = uint16_t(60 + k);
      traffic_.templates[flow] = cases::encapsulated_template(flow, k % 2, 0, k % 3 == 0 ? 12 : 0, uint16_t(1460 - 10 * k));
      mix.push_back(flow);
    }
    mix.push_back(21);
    read_back_ = {60, 91};
    bench.on_sram_control_read = [this, &bench](uint32_t address) {
      unsigned flow = address >> 6 & 0xFFF;
      if (armed_ && flow >= 60 && flow < 92) {
        armed_ = false;
        reset_at_ = bench.now() + offset_;
      }
    };
    bring_up();
    step("random sends over 32 encapsulated flows and one plain flow", [this](Bench&, double) {
      posting_ = true;
      return true;
    });
    pause_for("", 30 * kUs);
    for (double offset : {50.0, 150.0, 250.0}) {
      step("waiting for the fill of an encapsulated template", [this, offset](Bench&, double) {
        offset_ = offset;
        armed_ = true;
        reset_at_ = -1.0;
        return true;
      });
      wait("", 50 * kUs, [this](Bench& b) { return reset_at_ >= 0.0 && b.now() >= reset_at_; });
      step("sram reset for 2 us, " + std::to_string(int(offset)) + " ns after the control word read", [](Bench& b, double) {
        b.hold_reset(Bench::Sram, 2000.0);
        return true;
      });
      pause_for("", 30 * kUs);
    }
    pause_for("", 30 * kUs);
    drain(300 * kUs);
    check_outer_seen(80);
    check_counters(1, 0);
  }

 private:
  bool armed_ = false;
  double offset_ = 0.0, reset_at_ = -1.0;
};

template <typename Case>
bench::ScenarioFactory make() {
  return [](Bench& bench) { return std::unique_ptr<bench::Scenario>(new Case(bench)); };
}

bench::ScenarioRegistration reserved_bits("reserved_bits", make<ReservedBitsCase>());
bench::ScenarioRegistration vxlan_short("vxlan_short", make<VxlanShortCase>());
bench::ScenarioRegistration vxlan_mixed("vxlan_mixed", make<VxlanMixedCase>());

bench::ScenarioFactory review(uint32_t seed, const std::string& title, VxlanReviewCase::Item item) {
  return [=](Bench& bench) { return std::unique_ptr<bench::Scenario>(new VxlanReviewCase(bench, seed, title, item)); };
}

bench::ScenarioRegistration vxlan_outer_fields(
    "vxlan_outer_fields", review(83, "VXLAN outer fields case: templates with DF clear, MF set or all ones in outer bytes 20-21 and every written "
                                     "outer field dirty, identifications across the wrap", VxlanReviewCase::Item::OuterFields));
bench::ScenarioRegistration vxlan_mss50(
    "vxlan_mss50", review(89, "VXLAN MSS 50 case: encapsulated templates with MSS 50 and MSS 1, whose sends are rejected",
                          VxlanReviewCase::Item::Mss50));
bench::ScenarioRegistration vxlan_inner_vlan(
    "vxlan_inner_vlan", review(97, "VXLAN inner VLAN case: encapsulated templates with bit 9 set, whose sends are rejected",
                               VxlanReviewCase::Item::InnerVlan));
bench::ScenarioRegistration vxlan_reserved(
    "vxlan_reserved", review(101, "VXLAN reserved bits case: encapsulated templates with bit 11 to 15, 30 or 31 set, whose sends are rejected",
                             VxlanReviewCase::Item::Reserved));
bench::ScenarioRegistration vxlan_rewrite("vxlan_rewrite", make<VxlanRewriteCase>());
bench::ScenarioRegistration vxlan_faults("vxlan_faults", make<VxlanFaultsCase>());
bench::ScenarioRegistration vxlan_reset_sram("vxlan_reset_sram", make<VxlanResetSramCase>());

}  // namespace
