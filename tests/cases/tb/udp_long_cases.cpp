// Long UDP rate cases
#include <algorithm>
#include <cstdio>
#include <memory>
#include <string>
#include <vector>

#include "long_common.h"

namespace {

using namespace long_run;

// Fail unless VERSION named the release 4.0 image, on which every UDP send of these cases is legal.
void check_udp_image(Bench& bench) {
  if (bench.image_read() && bench.scoreboard().image() >= tso::Image::Udp) {
    bench.checks().pass("image");
  } else {
    bench.checks().fail("image", "a UDP long case needs VERSION bits 31:16 of 4 or more, so that UDP flows are legal");
  }
}

// Rate runs
struct UdpPlan {
  std::string title;
  unsigned fragment_bytes = 4096;
  unsigned fragments = 16;
  bool address_7 = false;
  uint16_t mss = 1316;
  uint16_t alternate_mss = 0;
  bool encapsulated = false;
  bool header_mix = false;
  bool jumbo_received = false;
  unsigned depth = 4;
  double drain_us = 3000.0;
};

// A 64 KB send holds the wire for over 500 us, so four are kept queued on each port.
UdpPlan sends_64k(const std::string& title, uint16_t mss) {
  UdpPlan plan;
  plan.title = "long UDP case: " + title;
  plan.mss = mss;
  return plan;
}

UdpPlan sends_small(const std::string& title, unsigned fragment_bytes, bool address_7, uint16_t mss) {
  UdpPlan plan;
  plan.title = "long UDP case: " + title;
  plan.fragment_bytes = fragment_bytes;
  plan.address_7 = address_7;
  plan.mss = mss;
  plan.depth = 16;
  plan.drain_us = 1500.0;
  return plan;
}

class UdpRateCase : public LongBase {
 public:
  UdpRateCase(Bench& bench, const UdpPlan& plan) : LongBase(bench), plan_(plan) {
    window_ = bench.option("long_window_us", 4000.0) * kUs;
    parts_ = std::max(1u, unsigned(bench.option("long_parts", 4.0)));
    target_ = bench.option("long_target", 1.0);
    stream_.udp = true;
    stream_.fragment_bytes = plan.fragment_bytes;
    stream_.fragments = plan.fragments;
    stream_.address_7 = plan.address_7;
    stream_.mss = plan.mss;
    stream_.alternate_mss = plan.alternate_mss;
    stream_.encapsulated = plan.encapsulated;
    stream_.header_mix = plan.header_mix;
    stream_.depth = plan.depth;
    jumbo_received_ = plan.jumbo_received;
    bench.progress(plan.title + format(", frames received at line rate on every port, warm-up %.0f us, window %.0f us in "
                                       "%.0f parts",
                                       warmup_ / kUs, window_ / kUs, parts_));

    bring_up();
    step("traffic on", [this](Bench& b, double now) {
      check_udp_image(b);
      posting_ = receiving_ = true;
      start_ = now + warmup_;
      for (unsigned p = 0; p < 4; ++p) {
        open_span(p, start_, start_ + window_);
        for (unsigned k = 0; k < parts_; ++k)
          open_span(p, start_ + window_ * k / parts_, start_ + window_ * (k + 1) / parts_);
      }
      b.progress("warm-up");
      return true;
    });
    step("", [this](Bench& b, double now) {
      if (now < start_) return false;
      b.progress("window opens");
      return true;
    });
    step("", [this](Bench&, double now) { return now >= start_ + window_; });
    pause_for("window closed", 20 * kUs);
    step("", [this](Bench& b, double) {
      report(b);
      return true;
    });
    drain(plan.drain_us * kUs);
    step("judging the received frames", [this](Bench& b, double) {
      for (unsigned p = 0; p < 4; ++p) judge_delivery(b, "port " + std::to_string(p) + " receive", p, start_, start_ + window_);
      return true;
    });
    step("checking counters", [this](Bench& b, double) {
      check_counters(b, true, 1, 0);
      check_host_link(b, 0);
      return true;
    });
    settle();
  }

 private:
  void report(Bench& bench) {
    for (unsigned p = 0; p < 4; ++p) {
      std::string where = "port " + std::to_string(p) + " send";
      std::string parts;
      for (unsigned k = 1; k <= parts_; ++k) parts += format(" %.2f", 100.0 * spans_[p][k].share());
      bench.progress(where + " parts (%):" + parts + format(", %.0f frames in the window", spans_[p][0].frames));
      check_line_rate(bench, where, p, spans_[p][0], target_);
    }
  }

  UdpPlan plan_;
  double window_ = 0.0;
  unsigned parts_ = 4;
  double target_ = 1.0;
  double start_ = 0.0;
};

bench::ScenarioFactory rate(const UdpPlan& plan) {
  return [plan](Bench& bench) { return std::unique_ptr<bench::Scenario>(new UdpRateCase(bench, plan)); };
}

UdpPlan with_headers(UdpPlan plan, bool encapsulated) {
  plan.header_mix = true;
  plan.encapsulated = encapsulated;
  return plan;
}

// 64 KB sends of sixteen 4,096-byte fragments at odd alignment over 42-byte IPv4 headers unless stated
bench::ScenarioRegistration long_udp_1316(
    "long_udp_1316", rate(sends_64k("64 KB sends of sixteen fragments at odd alignment, MSS 1,316 (seven transport-stream "
                                    "packets a datagram), 42-byte IPv4 headers", 1316)));
bench::ScenarioRegistration long_udp_1472(
    "long_udp_1472", rate(with_headers(sends_64k("64 KB sends of sixteen fragments at odd alignment, MSS 1,472, IPv4, tagged "
                                                 "IPv4, IPv6 and tagged IPv6 headers on ports 0 to 3", 1472), false)));
bench::ScenarioRegistration long_udp_256(
    "long_udp_256", rate(sends_small("sixteen 256-byte fragments a send at odd alignment, MSS 1,316, three full datagrams "
                                     "and one of 148 bytes a send", 256, false, 1316)));

// Jumbo UDP flows: 64 KB sends, and the largest host-to-card load of the UDP sends, sixteen 258-byte fragments at
// 7 mod 8 in one 4,170-byte frame
UdpPlan jumbo_received(UdpPlan plan) {
  plan.jumbo_received = true;
  return plan;
}
bench::ScenarioRegistration long_udp_8972(
    "long_udp_8972", rate(jumbo_received(sends_64k("64 KB sends of sixteen fragments at odd alignment, MSS 8,972 (9,014-byte "
                                                   "frames), with 9,022-byte frames received", 8972))));
bench::ScenarioRegistration long_udp_258_8972(
    "long_udp_258_8972", rate(sends_small("sixteen 258-byte fragments at address 7 mod 8, MSS 8,972, one 4,170-byte frame a "
                                          "send", 258, true, 8972)));

// UDP and TCP flows in turn, and encapsulated UDP flows
UdpPlan with_tcp(UdpPlan plan) {
  plan.alternate_mss = 1460;
  return plan;
}
bench::ScenarioRegistration long_udp_tcp(
    "long_udp_tcp", rate(with_tcp(sends_small("UDP flows at MSS 1,316 and TCP flows at MSS 1,460 in turn on every port, "
                                              "sixteen 256-byte fragments a send at odd alignment", 256, false, 1316))));
bench::ScenarioRegistration long_udp_vxlan(
    "long_udp_vxlan", rate(with_headers(sends_64k("encapsulated UDP flows at MSS 1,472 (inner 1,422), 64 KB sends of sixteen "
                                                  "fragments at odd alignment, inner IPv4 on ports 0 and 1 and IPv6 on 2 and 3",
                                                  1472),
                                        true)));

// The MSS is stepped down on every port over 42-byte IPv4 UDP headers with 64 KB sends of sixteen 4 KB fragments,
// and each step is judged at the pins over its own window. Each step has its own flows, so a step's window opens
// once every port has sent a full datagram of the step, and two sends are kept queued on each port to keep the
// sends of the step before short.
class UdpSmallestMssCase : public LongBase {
 public:
  explicit UdpSmallestMssCase(Bench& bench) : LongBase(bench) {
    const std::vector<uint16_t> all = {1316, 512, 256, 188, 128, 94, 64, 40};
    unsigned count = std::min<unsigned>(unsigned(all.size()), std::max(1u, unsigned(bench.option("udp_steps", double(all.size())))));
    steps_.assign(all.begin(), all.begin() + count);
    window_ = bench.option("long_window_us", 400.0) * kUs;
    target_ = bench.option("long_target", 1.0);
    required_ = unsigned(bench.option("udp_required_mss", 188.0));
    stream_.udp = true;
    stream_.mss_steps = steps_;
    stream_.fragment_bytes = 4096;
    stream_.fragments = 16;
    stream_.depth = 2;
    std::string list;
    for (uint16_t mss : steps_) list += (list.empty() ? "" : ", ") + std::to_string(mss);
    bench.progress(format("long UDP case: smallest MSS at line rate, 64 KB sends of sixteen fragments at odd alignment over "
                          "42-byte IPv4 headers, frames received at line rate on every port, a %.0f us window at each MSS "
                          "of ",
                          window_ / kUs) +
                   list + format(", line rate required down to MSS %.0f", required_));

    // Note each port's first frame of the step's full datagram size, 42 header and 4 FCS bytes around the MSS.
    // Statuses of the earlier sends can come before their last frames leave the transmit FIFO.
    auto frame = bench.on_frame;
    bench.on_frame = [this, frame](unsigned port, size_t bytes, double start) {
      frame(port, bytes, start);
      if (first_new_[port] < 0.0 && bytes == 42 + 4 + size_t(steps_[stream_.step])) first_new_[port] = start;
    };

    bring_up();
    step("traffic on", [this](Bench& b, double now) {
      check_udp_image(b);
      posting_ = receiving_ = true;
      earliest_ = now + warmup_;
      b.progress("warm-up");
      return true;
    });
    for (unsigned k = 0; k < steps_.size(); ++k) {
      step("", [this, k](Bench& b, double now) {
        if (stopped_) return true;
        switched_ = now;
        stream_.step = k;
        for (unsigned p = 0; p < 4; ++p) first_new_[p] = -1.0;
        b.progress(format("MSS %.0f: posting on its flows, waiting for its first full datagram on every port", steps_[k]));
        return true;
      });
      // Stop stepping if a port sends no full datagram of the step, as a card that rejects UDP flows does.
      step("", [this, k](Bench& b, double now) {
        if (stopped_) return true;
        if (std::all_of(first_new_, first_new_ + 4, [](double start) { return start >= 0.0; })) return true;
        if (now < switched_ + 5000 * kUs) return false;
        b.checks().fail("step", format("MSS %.0f: no full datagram on every port within 5,000 us", steps_[k]));
        stopped_ = true;
        tried_ = k + 1;
        return true;
      });
      step("", [this, k](Bench& b, double now) {
        if (stopped_) return true;
        from_ = std::max(earliest_, now + 10 * kUs);
        if (k == 0) receive_from_ = from_;
        return true;
      });
      step("", [this, k](Bench& b, double now) {
        if (stopped_) return true;
        if (now < from_ + window_) return false;
        judge_step(b, k);
        return true;
      });
    }
    step("", [this](Bench& b, double now) {
      receive_to_ = now;
      report(b);
      return true;
    });
    drain(8000 * kUs);
    step("judging the received frames", [this](Bench& b, double) {
      for (unsigned p = 0; p < 4; ++p)
        judge_delivery(b, "port " + std::to_string(p) + " receive", p, receive_from_, receive_to_);
      return true;
    });
    step("checking counters", [this](Bench& b, double) {
      check_counters(b, true, 1, 0);
      check_host_link(b, 0);
      return true;
    });
    settle();
  }

 private:
  // Judge one step on every port. A step at or above the required MSS is judged by the gap rule and the share,
  // and one below it is measured alone, so stepping stops at the first such step that a port misses.
  void judge_step(Bench& bench, unsigned k) {
    uint16_t mss = steps_[k];
    bool required = mss >= required_;
    bool held = true;
    for (unsigned p = 0; p < 4; ++p) {
      std::string where = format("MSS %.0f port %.0f send", mss, p);
      bench::LineRate rate = required ? bench.judge_line_rate(where, p, from_, from_ + window_, target_)
                                      : bench.line_rate(p, from_, from_ + window_);
      bool port_held = rate.frames >= 2 && double(rate.wire_bytes) >= target_ * double(rate.byte_times) &&
                       rate.violations.empty() && rate.gaps_unknown == 0 && rate.gaps_judged != 0;
      if (!required) {
        bench.progress("figure " + where +
                       format(" (measured, not required): %.0f frames, %.4f %% of line rate, %.0f of %.0f judged gaps not "
                              "12 byte times, %.0f frames without a gap record",
                              rate.frames, 100.0 * rate.share(), double(rate.violations.size()), rate.gaps_judged,
                              rate.gaps_unknown));
      }
      held = held && port_held;
    }
    bench.progress(format("MSS %.0f: ", mss) + (held ? "line rate held on every port" : "line rate missed on a port"));
    if (held && (k == 0 || smallest_ == steps_[k - 1])) smallest_ = mss;
    if (!held && !required) stopped_ = true;
    tried_ = k + 1;
  }

  void report(Bench& bench) {
    std::string list;
    for (unsigned k = 0; k < tried_; ++k) list += (list.empty() ? "" : ", ") + std::to_string(steps_[k]);
    std::string figure = smallest_ ? format("MSS %.0f", smallest_) : std::string("none");
    bench.progress("figure smallest line-rate MSS over 42-byte IPv4 UDP headers: " + figure +
                   (smallest_ && smallest_ == steps_.back() ? " (the smallest step, so the figure is an upper bound)" : "") +
                   ", MSS tried " + list);
    if (smallest_ != 0 && smallest_ <= required_) {
      bench.checks().pass("smallest mss");
    } else {
      bench.checks().fail("smallest mss", (smallest_ ? "line rate held on every port down to " + figure + " only"
                                                     : std::string("line rate held at no step")) +
                                              ", required down to MSS " + std::to_string(required_));
    }
  }

  std::vector<uint16_t> steps_;
  double window_ = 0.0, target_ = 1.0;
  unsigned required_ = 188;
  double earliest_ = 0.0, switched_ = 0.0, from_ = 0.0, receive_from_ = 0.0, receive_to_ = 0.0;
  double first_new_[4] = {-1.0, -1.0, -1.0, -1.0};
  unsigned smallest_ = 0, tried_ = 0;
  bool stopped_ = false;
};

bench::ScenarioRegistration long_udp_smallest_mss("long_udp_smallest_mss", [](Bench& bench) {
  return std::unique_ptr<bench::Scenario>(new UdpSmallestMssCase(bench));
});

}  // namespace
