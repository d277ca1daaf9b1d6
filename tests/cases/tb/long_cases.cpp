// Long rate, retrain and PHY stop cases
#include <algorithm>
#include <cstdio>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "long_common.h"

namespace {

using namespace long_run;

// Rate runs
struct RatePlan {
  std::string title;
  unsigned fragment_bytes;
  unsigned fragments;
  bool address_7;
  bool all_flows;
  bool transmit;
  bool receive;
  double warmup_us = 300.0;
  double window_us = 4000.0;
  bool large_headers = false;
  bool reused_flows = false;
  unsigned new_flow_every = 0;
  bool encapsulated = false;
  bool mixed = false;
  uint16_t mss = 1460;
  uint16_t alternate_mss = 0;
  bool jumbo_received = false;
  unsigned depth = 16;
  double drain_us = 1500.0;
};

class LongRateCase : public LongBase {
 public:
  LongRateCase(Bench& bench, const RatePlan& plan) : LongBase(bench, plan.warmup_us), plan_(plan) {
    window_ = bench.option("long_window_us", plan.window_us) * kUs;
    parts_ = std::max(1u, unsigned(bench.option("long_parts", 4.0)));
    target_ = bench.option("long_target", plan.fragment_bytes >= 256 ? 1.0 : 0.70);
    stream_.fragment_bytes = plan.fragment_bytes;
    stream_.fragments = plan.fragments;
    stream_.address_7 = plan.address_7;
    stream_.all_flows = plan.all_flows;
    stream_.large_headers = plan.large_headers;
    stream_.reused_flows = plan.reused_flows;
    stream_.new_flow_every = plan.new_flow_every;
    stream_.encapsulated = plan.encapsulated;
    stream_.mixed = plan.mixed;
    stream_.mss = plan.mss;
    stream_.alternate_mss = plan.alternate_mss;
    jumbo_received_ = plan.jumbo_received;
    stream_.depth = plan.depth;
    stream_.flow_count = std::min(kFlows, std::max(64u, unsigned(bench.option("long_flows", double(kFlows)))));
    bench.progress(plan.title + format(", warm-up %.0f us, window %.0f us in %.0f parts", warmup_ / kUs, window_ / kUs,
                                       parts_));

    // A planted bit error in a status packet must show as a host CRC error.
    if (bench.option("plant_status_error", 0.0) != 0.0) bench.host().corrupt_next_status(17);

    bring_up();
    step("traffic on", [this](Bench& b, double now) {
      posting_ = plan_.transmit;
      receiving_ = plan_.receive;
      start_ = now + warmup_;
      for (unsigned p = 0; p < 4; ++p) {
        open_span(p, start_, start_ + window_);
        for (unsigned k = 0; k < parts_; ++k)
          open_span(p, start_ + window_ * k / parts_, start_ + window_ * (k + 1) / parts_);
      }
      b.progress("warm-up");
      return true;
    });
    if (plan.new_flow_every) {
      step("", [this](Bench& b, double now) {
        if (now < start_) return false;
        written_at_start_ = stream_.templates_written();
        return true;
      });
    }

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
    if (plan.receive) {
      step("judging the received frames", [this](Bench& b, double) {
        for (unsigned p = 0; p < 4; ++p)
          judge_delivery(b, "port " + std::to_string(p) + " receive", p, start_, start_ + window_);
        return true;
      });
    }
    step("checking counters", [this](Bench& b, double) {
      check_counters(b, plan_.receive, 1, 0);
      check_host_link(b, 0);
      for (unsigned p = 0; p < 4; ++p) {
        if (b.pauses_seen(p) == 0) {
          b.checks().pass("pause");
        } else {
          b.checks().fail("pause", "port " + std::to_string(p) + " sent " + std::to_string(b.pauses_seen(p)) +
                                       " PAUSE frames with host credits to spare");
        }
      }
      return true;
    });
    settle();
  }

 private:
  void report(Bench& bench) {
    if (plan_.new_flow_every)
      bench.progress(format("figure template writes: %.0f in the window, %.0f a second, one new flow every %.0f sends on each port",
                            stream_.templates_written() - written_at_start_,
                            (stream_.templates_written() - written_at_start_) / (window_ * 1e-9), plan_.new_flow_every));
    for (unsigned p = 0; p < 4; ++p) {
      std::string where = "port " + std::to_string(p);
      if (plan_.transmit) {
        report_parts(bench, where + " send", spans_[p]);
        check_line_rate(bench, where + " send", p, spans_[p][0], target_);
      }
      if (plan_.receive) {
        std::vector<Span> parts;
        for (unsigned k = 0; k <= parts_; ++k)
          parts.push_back(delivery_span(p, spans_[p][k].from, spans_[p][k].to));
        report_parts(bench, where + " receive by delivery times", parts);
      }
    }
  }

  // Give the parts and their spread.
  void report_parts(Bench& bench, const std::string& where, const std::vector<Span>& spans) {
    std::string parts;
    double lowest = 1.0, highest = 0.0;
    for (unsigned k = 1; k <= parts_; ++k) {
      double share = spans[k].share();
      lowest = std::min(lowest, share);
      highest = std::max(highest, share);
      parts += format(" %.2f", 100.0 * share);
    }
    bench.progress(where + " parts (%):" + parts + format(", spread %.2f points", 100.0 * (highest - lowest)));
  }

  RatePlan plan_;
  double window_ = 0.0;
  unsigned parts_ = 4;
  double target_ = 0.99;
  double start_ = 0.0;
  unsigned written_at_start_ = 0;
};

bench::ScenarioFactory rate(const RatePlan& plan) {
  return [plan](Bench& bench) { return std::unique_ptr<bench::Scenario>(new LongRateCase(bench, plan)); };
}

bench::ScenarioRegistration long_258(
    "long_258", rate({"long case: 5 fragments of 258 bytes at address 7 mod 8 on every port", 258, 5, true, false, true, false}));
bench::ScenarioRegistration long_64x16_receive(
    "long_64x16_receive", rate({"long case: 16 fragments of 64 bytes a send, maximum frames received at line rate on every port",
                                64, 16, false, false, true, true}));
bench::ScenarioRegistration long_64x1_receive(
    "long_64x1_receive", rate({"long case: single 64-byte sends, maximum frames received at line rate on every port", 64, 1,
                               false, false, true, true}));
bench::ScenarioRegistration long_flows_256(
    "long_flows_256", rate({"long case: single 256-byte sends over all 4,096 flows", 256, 1, false, true, true, false}));
bench::ScenarioRegistration long_flows_64(
    "long_flows_64", rate({"long case: single 64-byte sends over all 4,096 flows", 64, 1, false, true, true, false}));
bench::ScenarioRegistration long_flows_64_large(
    "long_flows_64_large", rate({"long case: single 64-byte sends over all 4,096 flows with 118-byte headers", 64, 1, false,
                                 true, true, false, 300.0, 4000.0, true}));
bench::ScenarioRegistration long_flows_reused_large(
    "long_flows_reused_large",
    rate({"long case: single 64-byte sends with 118-byte headers, eight reused flows a port between new ones", 64, 1, false,
          true, true, false, 300.0, 4000.0, true, true}));

bench::ScenarioRegistration long_flows_reused_256(
    "long_flows_reused_256",
    rate({"long case: single 256-byte sends with 118-byte headers, eight reused flows a port between new ones", 256, 1, false,
          true, true, false, 300.0, 4000.0, true, true}));

// A template write for a new flow every 64 sends on each port, the rate that the specification states
bench::ScenarioRegistration long_template_writes(
    "long_template_writes",
    rate({"long case: single 256-byte sends, a new flow with its own template write every 64 sends on each port", 256, 1,
          false, false, true, false, 300.0, 4000.0, false, false, 64}));

// reduced form of long_64x16_receive for CI
bench::ScenarioRegistration receive_load(
    "receive_load", rate({"receive load case: 16 fragments of 64 bytes a send, maximum frames received at line rate on every port",
                          64, 16, false, false, true, true, 100.0, 300.0}));
bench::ScenarioRegistration long_receive(
    "long_receive", rate({"long case: maximum frames received back to back on every port", 64, 1, false, false, false, true}));

// Field upgrade: encapsulated flows at MSS 1,460 (inner 1,410), which the upgrade image must carry at the same rates
bench::ScenarioRegistration long_vxlan_256(
    "long_vxlan_256", rate({"long case: encapsulated flows, 16 fragments of 256 bytes at odd alignment", 256, 16, false, false, true,
                            false, 300.0, 4000.0, false, false, 0, true}));
bench::ScenarioRegistration long_vxlan_258(
    "long_vxlan_258", rate({"long case: encapsulated flows, 5 fragments of 258 bytes at address 7 mod 8", 258, 5, true, false, true,
                            false, 300.0, 4000.0, false, false, 0, true}));
bench::ScenarioRegistration long_vxlan_64x16_receive(
    "long_vxlan_64x16_receive",
    rate({"long case: encapsulated flows, 16 fragments of 64 bytes a send, maximum frames received at line rate on every port", 64,
          16, false, false, true, true, 300.0, 4000.0, false, false, 0, true}));
bench::ScenarioRegistration long_vxlan_64x1_receive(
    "long_vxlan_64x1_receive",
    rate({"long case: encapsulated flows, single 64-byte sends, maximum frames received at line rate on every port", 64, 1, false,
          false, true, true, 300.0, 4000.0, false, false, 0, true}));
bench::ScenarioRegistration long_vxlan_flows_256(
    "long_vxlan_flows_256", rate({"long case: single 256-byte sends over all 4,096 flows, every one encapsulated", 256, 1, false, true,
                                  true, false, 300.0, 4000.0, false, false, 0, true}));
bench::ScenarioRegistration long_vxlan_flows_64(
    "long_vxlan_flows_64", rate({"long case: single 64-byte sends over all 4,096 flows, every one encapsulated", 64, 1, false, true,
                                 true, false, 300.0, 4000.0, false, false, 0, true}));
bench::ScenarioRegistration long_vxlan_flows_64_large(
    "long_vxlan_flows_64_large",
    rate({"long case: single 64-byte sends over all 4,096 flows, every one encapsulated with a 114-byte inner IPv6 header", 64, 1,
          false, true, true, false, 300.0, 4000.0, true, false, 0, true}));
bench::ScenarioRegistration long_vxlan_mix(
    "long_vxlan_mix", rate({"long case: plain and encapsulated flows in turn on every port, 16 fragments of 256 bytes at odd alignment",
                            256, 16, false, false, true, false, 300.0, 4000.0, false, false, 0, false, true}));

// Release 3.0: jumbo flows at MSS 8,960 (9,014-byte frames), 64 KB sends of sixteen 4,096-byte fragments at odd
// alignment unless stated. A 64 KB send holds the wire for 529 us, so four are kept queued on each port, which
// still takes 2.1 ms to drain.
RatePlan jumbo(const std::string& title, unsigned fragment_bytes = 4096) {
  RatePlan plan{"long case: " + title, fragment_bytes, 16, false, false, true, false};
  plan.mss = 8960;
  if (fragment_bytes == 4096) {
    plan.depth = 4;
    plan.drain_us = 3000.0;
  }
  return plan;
}

RatePlan jumbo_with(RatePlan plan, uint16_t alternate_mss, bool encapsulated, bool received) {
  plan.alternate_mss = alternate_mss;
  plan.encapsulated = encapsulated;
  plan.receive = received;
  plan.jumbo_received = received;
  return plan;
}

bench::ScenarioRegistration long_jumbo_64k(
    "long_jumbo_64k", rate(jumbo("jumbo flows, 64 KB sends of sixteen fragments at odd alignment, MSS 8,960")));
bench::ScenarioRegistration long_jumbo_256(
    "long_jumbo_256", rate(jumbo("jumbo flows, sixteen 256-byte fragments a send at odd alignment, one 4,150-byte frame a send",
                                 256)));
bench::ScenarioRegistration long_jumbo_mix(
    "long_jumbo_mix", rate(jumbo_with(jumbo("jumbo flows at MSS 8,960 and 1,500-MTU flows at MSS 1,460 in turn on every port, "
                                            "64 KB sends of sixteen fragments at odd alignment"),
                                      1460, false, false)));
bench::ScenarioRegistration long_jumbo_vxlan(
    "long_jumbo_vxlan", rate(jumbo_with(jumbo("encapsulated jumbo flows at MSS 8,960 (inner 8,910), 64 KB sends of sixteen "
                                              "fragments at odd alignment"),
                                        0, true, false)));
bench::ScenarioRegistration long_jumbo_receive(
    "long_jumbo_receive", rate(jumbo_with(jumbo("jumbo flows, 64 KB sends at MSS 8,960, and 9,022-byte frames received back "
                                                "to back on every port"),
                                          0, false, true)));

// Single and sixteen-fragment 64-byte sends on the jumbo flows while every port receives 9,022-byte frames back to
// back, so that read requests and statuses share the card-to-host path with five-packet frames
RatePlan jumbo_small_receive(const std::string& title, unsigned fragments) {
  RatePlan plan{"long case: " + title, 64, fragments, false, false, true, true};
  plan.mss = 8960;
  plan.jumbo_received = true;
  return plan;
}

bench::ScenarioRegistration long_jumbo_64x16_receive(
    "long_jumbo_64x16_receive", rate(jumbo_small_receive("jumbo flows, sixteen 64-byte fragments a send, and 9,022-byte "
                                                         "frames received back to back on every port", 16)));
bench::ScenarioRegistration long_jumbo_64x1_receive(
    "long_jumbo_64x1_receive", rate(jumbo_small_receive("jumbo flows, single 64-byte sends, and 9,022-byte frames received "
                                                        "back to back on every port", 1)));

// A host lane is corrupted or slipped while every port sends at line rate.
class RetrainCase : public LongBase {
 public:
  RetrainCase(Bench& bench, bool slip) : LongBase(bench), slip_(slip) {
    lane_ = unsigned(bench.option("fault_lane", 3.0));
    limit_ = bench.option("retrain_limit_us", 1000.0) * kUs;
    auto traffic = every_tick;
    every_tick = [this, traffic](Bench& b, double now) {
      traffic(b, now);
      if (up_ > 0.0) watch(b);
    };
    bench.progress(std::string("retrain case: host lane ") + std::to_string(lane_) +
                   (slip ? " slipped by one bit time" : " inverted for 2 us") + " while every port sends at line rate");
    bench.host().on_link_down = [this, &bench]() {
      if (down_ < 0) down_ = bench.now();
    };
    bring_up();
    step("sends on every port", [this](Bench&, double) {
      posting_ = true;
      return true;
    });
    pause_for("", warmup_);

    // A post cut on the wire is lost whole in this host model, so posts stop first.
    step("holding host posts", [this](Bench&, double) {
      posting_ = false;
      return true;
    });
    wait("", 50 * kUs, [](Bench& b) { return b.host().posted_backlog() == 0 && !b.host().posted_in_flight(); });
    wait("waiting for a completion on the wire", 50 * kUs, [](Bench& b) { return b.host().completion_in_flight(); });
    step("", [this](Bench& b, double now) {
      fault_ = now;
      b.scoreboard().allow_aborts(true);
      b.host().expect_link_faults(true);
      for (unsigned p = 0; p < 4; ++p) {
        ended_before_[p] = b.scoreboard().statuses_seen(p) + b.scoreboard().outstanding(p);
        b.progress(format("port %.0f: %.0f sends open at the fault", p, b.scoreboard().outstanding(p)));
      }
      if (slip_) {
        b.host().slip_lane(lane_);
        b.progress("lane " + std::to_string(lane_) + " slipped by one bit time");
      } else {
        b.host().corrupt_lane(lane_, now + 2 * kUs);
        b.progress("lane " + std::to_string(lane_) + " inverted for 2 us");
      }
      return true;
    });
    wait("waiting for the host to see the link down", 200 * kUs, [this](Bench&) { return down_ >= 0.0; });
    wait("waiting for the link to train again", 2000 * kUs, [](Bench& b) { return b.host().up(); });
    step("link up again, posting", [this](Bench& b, double now) {
      up_ = now;
      b.host().expect_link_faults(false);
      posting_ = true;
      return true;
    });
    wait("waiting for a new send done on every port", 1000 * kUs, [this](Bench&) {
      for (unsigned p = 0; p < 4; ++p)
        if (first_done_[p] < 0 || first_frame_[p] < 0) return false;
      return true;
    });
    step("measuring the rate after the retrain", [this](Bench& b, double now) {
      measured_from_ = now + 100 * kUs;
      for (unsigned p = 0; p < 4; ++p) open_span(p, measured_from_, measured_from_ + 500 * kUs);
      return true;
    });
    pause_for("", 600 * kUs);
    step("", [this](Bench& b, double) {
      report(b);
      return true;
    });
    drain(1000 * kUs);
    step("checking counters", [this](Bench& b, double) {
      check_counters(b, false, 2, 1);
      check_host_link(b, 1, true);
      return true;
    });
    settle();
  }

 private:
  void watch(Bench& bench) {
    for (unsigned p = 0; p < 4; ++p) {
      // Done statuses of sends that ended before the fault can follow the training, so count from the first new frame.
      if (first_frame_[p] < 0 && last_frame_[p] > up_) {
        first_frame_[p] = last_frame_[p];
        done_at_frame_[p] = bench.scoreboard().done_seen(p);
      }
      if (first_done_[p] < 0 && first_frame_[p] >= 0 && bench.scoreboard().done_seen(p) > done_at_frame_[p])
        first_done_[p] = bench.now();
      if (aborts_ended_[p] < 0 && bench.scoreboard().statuses_seen(p) >= ended_before_[p]) aborts_ended_[p] = bench.now();
    }
  }

  void report(Bench& bench) {
    double accept = 0.0, done = 0.0, aborts = 0.0;
    for (unsigned p = 0; p < 4; ++p) {
      accept = std::max(accept, first_frame_[p] - fault_);
      done = std::max(done, first_done_[p] - fault_);
      aborts = std::max(aborts, aborts_ended_[p] - fault_);
      bench.progress(format("port %.0f: first new frame %.1f us, first new done %.1f us, every open send ended %.1f us after the fault",
                            p, (first_frame_[p] - fault_) / kUs, (first_done_[p] - fault_) / kUs,
                            aborts_ended_[p] < 0 ? -1.0 : (aborts_ended_[p] - fault_) / kUs));
    }
    bench.progress(format("figure retrain: host saw the link down %.1f us, link up %.1f us, sends accepted again (first new "
                          "frame on every port) %.1f us, first done on every port %.1f us after the fault",
                          (down_ - fault_) / kUs, (up_ - fault_) / kUs, accept / kUs, done / kUs));
    if (down_ < 0 || up_ - fault_ > limit_ || accept > limit_) {
      bench.checks().fail("retrain", format("link up or sends accepted later than %.0f us after the fault, or no fault seen",
                                            limit_ / kUs));
    } else {
      bench.checks().pass("retrain");
    }
    for (unsigned p = 0; p < 4; ++p) check_line_rate(bench, "port " + std::to_string(p) + " send after the retrain", p, spans_[p][0]);
  }

  bool slip_;
  unsigned lane_ = 3;
  double limit_ = 0.0;
  double fault_ = 0.0, down_ = -1.0, up_ = 0.0, measured_from_ = 0.0;
  double first_frame_[4] = {-1, -1, -1, -1};
  double first_done_[4] = {-1, -1, -1, -1};
  double aborts_ended_[4] = {-1, -1, -1, -1};
  uint64_t ended_before_[4] = {};
  unsigned done_at_frame_[4] = {};
};

bench::ScenarioRegistration retrain_corrupt("retrain_corrupt", [](Bench& bench) {
  return std::unique_ptr<bench::Scenario>(new RetrainCase(bench, false));
});
bench::ScenarioRegistration retrain_slip("retrain_slip", [](Bench& bench) {
  return std::unique_ptr<bench::Scenario>(new RetrainCase(bench, true));
});

// RXC of one port stops while every port sends at line rate.
class PhyStopRateCase : public LongBase {
 public:
  explicit PhyStopRateCase(Bench& bench) : LongBase(bench) {
    port_ = unsigned(bench.option("stop_port", 2.0)) % 4;
    auto traffic = every_tick;
    every_tick = [this, traffic](Bench& b, double now) {
      traffic(b, now);
      if (stop_ > 0.0) track_aborts(b);
    };
    bench.progress("PHY stop rate case: RXC of port " + std::to_string(port_) + " stops while every port sends at line rate");
    bring_up();
    step("sends on every port", [this](Bench& b, double now) {
      posting_ = true;
      window_ = now + warmup_;
      for (unsigned p = 0; p < 4; ++p) {
        open_span(p, window_, window_ + 1000 * kUs);
        open_span(p, window_, window_ + 200 * kUs);
        open_span(p, window_ + 200 * kUs, window_ + 1000 * kUs);
      }
      return true;
    });
    step("", [this](Bench& b, double now) { return now >= window_ + 200 * kUs; });
    step("stopping RXC", [this](Bench& b, double now) {
      stop_ = now;
      stream_.enabled[port_] = false;
      open_ = b.scoreboard().outstanding(port_);
      ended_before_ = last_ended_ = b.scoreboard().ended_seen(port_);
      b.scoreboard().allow_aborts(port_, true);
      b.phy_clock_running[port_] = false;
      b.progress(format("RXC of port %.0f stopped with %.0f sends open", port_, open_));
      return true;
    });
    pause_for("", 50 * kUs);
    step("posting two sends to the held port", [this](Bench& b, double now) {
      extra_posted_ = now;
      stream_.post(b, port_);
      stream_.post(b, port_);
      return true;
    });
    wait("waiting for every send of the held port to end", 500 * kUs,
         [this](Bench& b) { return b.scoreboard().outstanding(port_) == 0; });
    step("", [this](Bench&, double now) { return now >= window_ + 1000 * kUs; });
    step("window closed, restarting RXC", [this](Bench& b, double now) {
      report(b);
      restart_ = now;
      b.phy_clock_running[port_] = true;
      b.scoreboard().allow_aborts(port_, false);
      return true;
    });
    wait("waiting for the port's release", 2000 * kUs, [this](Bench& b) { return port_running(b); });
    step("port released, sending on it again", [this](Bench& b, double now) {
      released_at_ = now;
      done_before_ = b.scoreboard().done_seen(port_);
      stream_.enabled[port_] = true;
      return true;
    });
    wait("", 500 * kUs, [this](Bench& b) { return b.scoreboard().done_seen(port_) > done_before_; });
    step("", [this](Bench& b, double now) {
      b.progress(format("figure PHY restart: port released %.1f us and its first new send done %.1f us after RXC restarted "
                        "(released after 1,000 us of steady RXC)",
                        (released_at_ - restart_) / kUs, (now - restart_) / kUs));
      return true;
    });
    pause_for("", 100 * kUs);
    drain(1000 * kUs);
    step("checking counters", [this](Bench& b, double) {
      check_counters(b, false, 1, 0);
      check_host_link(b, 0);
      return true;
    });
    settle();
  }

 private:
  void track_aborts(Bench& bench) {
    unsigned ended = bench.scoreboard().ended_seen(port_);
    if (ended == last_ended_) return;
    last_ended_ = ended;
    if (first_abort_ < 0) first_abort_ = bench.now();
    if (extra_posted_ == 0.0) last_open_abort_ = bench.now();
    last_abort_ = bench.now();
  }

  bool port_running(Bench& bench) {
    if (running_) return true;
    if (reading_ || bench.now() < next_read_) return false;
    reading_ = true;
    bench.host().register_read(port_register(port_, 0x04), [this, &bench](uint32_t value) {
      reading_ = false;
      next_read_ = bench.now() + 10 * kUs;
      running_ = (value & 0x10001) == 0x00001;
    });
    return false;
  }

  void report(Bench& bench) {
    unsigned aborted = bench.scoreboard().ended_seen(port_) - ended_before_;
    bench.progress(format("figure PHY stop: %.0f of %.0f open sends aborted and the rest done, first aborted status %.1f us, "
                          "last %.1f us after RXC stopped",
                          aborted >= 2 ? aborted - 2 : 0, open_, (first_abort_ - stop_) / kUs, (last_open_abort_ - stop_) / kUs));
    bench.progress(format("figure PHY stop: the two sends posted to the held port ended within %.1f us of their post",
                          (last_abort_ - extra_posted_) / kUs));
    if (first_abort_ < 0 || bench.scoreboard().outstanding(port_) != 0) {
      bench.checks().fail("abort", "the held port did not end every send");
    } else {
      bench.checks().pass("abort");
    }
    for (unsigned p = 0; p < 4; ++p) {
      if (p == port_) continue;
      std::string where = "port " + std::to_string(p);
      bench.progress(where + format(" send before the stop %.2f %%, after %.2f %%", 100.0 * spans_[p][1].share(),
                                    100.0 * spans_[p][2].share()));
      check_line_rate(bench, where + " send over 1,000 us around the stop", p, spans_[p][0]);
    }
  }

  unsigned port_ = 2;
  double window_ = 0.0, stop_ = 0.0, restart_ = 0.0, released_at_ = 0.0;
  double extra_posted_ = 0.0;
  double first_abort_ = -1.0, last_abort_ = -1.0, last_open_abort_ = -1.0;
  unsigned open_ = 0, ended_before_ = 0, last_ended_ = 0, done_before_ = 0;
  bool running_ = false, reading_ = false;
  double next_read_ = 0.0;
};

bench::ScenarioRegistration phy_stop_rate("phy_stop_rate", [](Bench& bench) {
  return std::unique_ptr<bench::Scenario>(new PhyStopRateCase(bench));
});

}  // namespace
