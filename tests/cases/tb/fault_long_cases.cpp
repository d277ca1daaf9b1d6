// Long fault cases with received frames and card-to-host faults
#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <memory>
#include <string>
#include <vector>

#include "long_common.h"

namespace {

using namespace long_run;

// Maximum frames back to back into every port, each delivered frame traced back to its place
class FaultBase : public LongBase {
 public:
  explicit FaultBase(Bench& bench) : LongBase(bench) {
    auto traffic = every_tick;
    every_tick = [this, traffic](Bench& b, double now) {
      traffic(b, now);
      keep_partners(b);
    };
    bench.on_pause = [this, &bench](unsigned port, uint16_t quanta) {
      bool on = quanta != 0;
      if (on && !paused_[port]) pause_on_[port].push_back(bench.now());
      if (!on && paused_[port]) pause_off_[port].push_back(bench.now());
      paused_[port] = on;
    };
  }

 protected:
  // Queue the next frame when the one on the wire is nearly out. Frames then follow with the 12-byte
  // gap, and a partner that honors PAUSE starts at most the frame already queued, within 16 byte times.
  void keep_partners(Bench& bench) {
    for (unsigned p = 0; p < 4; ++p) {
      if (!partner_on_[p] || (paused_[p] && !ignores_pause_[p]) || bench.phy_receive[p].size() >= 16) continue;
      offer(bench, p, partner_frame(p), !bad_fcs_next_[p]);
      bad_fcs_next_[p] = false;
      if (loss_window_[p]) bench.scoreboard().allow_receive_drops(p, bench.phy_symbols_queued(p));
    }
  }

  // frames of a port whose first symbol went out before a symbol count
  uint64_t started_before(unsigned port, uint64_t symbol) const {
    return uint64_t(std::lower_bound(offers_[port].begin(), offers_[port].end(), symbol,
                                     [](const Offer& entry, uint64_t value) { return entry.start < value; }) -
                    offers_[port].begin());
  }

  uint64_t offered(unsigned port) const { return offers_[port].size(); }

  unsigned lost(unsigned port, uint64_t from, uint64_t to) const {
    unsigned count = 0;
    for (uint64_t n = from; n < to; ++n) count += n >= offers_[port].size() || offers_[port][n].delivered < 0.0;
    return count;
  }

  unsigned lost_runs(unsigned port, uint64_t from, uint64_t to) const {
    unsigned runs = 0;
    bool previous = false;
    for (uint64_t n = from; n < to; ++n) {
      bool missing = n >= offers_[port].size() || offers_[port][n].delivered < 0.0;
      runs += missing && !previous;
      previous = missing;
    }
    return runs;
  }

  void stop_partner(Bench& bench, unsigned port) {
    partner_on_[port] = false;
    bench.scoreboard().allow_receive_drops(port, bench.phy_symbols_queued(port));
    stop_offers(bench, port);
  }

  void stop_partners() {
    step("partners stop sending", [this](Bench&, double) {
      for (bool& on : partner_on_) on = false;
      return true;
    });
    wait("", 100 * kUs, [](Bench& b) {
      for (unsigned p = 0; p < 4; ++p)
        if (!b.phy_receive[p].empty()) return false;
      return true;
    });
  }

  struct ReceiveCounters {
    uint32_t frames = 0, dropped = 0, fcs_errors = 0, pauses_sent = 0;
  };

  void read_receive_counters() {
    step("reading the receive counters", [this](Bench& b, double) {
      for (unsigned p = 0; p < 4; ++p) {
        read(b, port_register(p, 0x24), &counters_[p].frames);
        read(b, port_register(p, 0x28), &counters_[p].dropped);
        read(b, port_register(p, 0x2C), &counters_[p].fcs_errors);
        read(b, port_register(p, 0x34), &counters_[p].pauses_sent);
      }
      return true;
    });
    wait("", 200 * kUs, [this](Bench&) { return reads_pending_ == 0; });
  }

  void expect_equal(Bench& bench, const std::string& what, uint64_t value, uint64_t expected) {
    if (value == expected) {
      bench.checks().pass("receive count");
    } else {
      bench.checks().fail("receive count", what + format(" is %.0f, expected %.0f", double(value), double(expected)));
    }
  }

  bool partner_on_[4] = {};
  bool ignores_pause_[4] = {};
  bool paused_[4] = {};
  bool loss_window_[4] = {};
  std::vector<double> pause_on_[4], pause_off_[4];
  bool bad_fcs_next_[4] = {};
  ReceiveCounters counters_[4];

 private:
  void read(Bench& bench, uint32_t address, uint32_t* value) {
    ++reads_pending_;
    bench.host().register_read(address, [this, value](uint32_t read_value) {
      *value = read_value;
      --reads_pending_;
    });
  }

  unsigned reads_pending_ = 0;
};

// A retrain while every port sends at line rate, from a host-to-card or a card-to-host lane fault,
// optionally with maximum frames received on every port
class RetrainFaultCase : public FaultBase {
 public:
  RetrainFaultCase(Bench& bench, bool card_to_host, bool receive)
      : FaultBase(bench), card_to_host_(card_to_host), receive_(receive) {
    lane_ = unsigned(bench.option("fault_lane", 3.0)) % 10;
    limit_ = bench.option("retrain_limit_us", 1000.0) * kUs;
    if (receive_) {
      unsigned port = unsigned(bench.option("ignore_pause_port", 3.0)) % 4;
      ignores_pause_[port] = drops_expected_[port] = true;

      // A partner that ignores PAUSE unannounced must show as frames dropped behind a partner that honors it.
      int planted = int(bench.option("plant_ignore_pause", -1.0));
      if (planted >= 0) ignores_pause_[planted % 4] = true;
    }
    auto traffic = every_tick;
    every_tick = [this, traffic](Bench& b, double now) {
      traffic(b, now);
      if (up_ > 0.0) watch(b);
    };
    bench.progress(std::string("retrain case: ") + (card_to_host ? "card-to-host" : "host-to-card") + " lane " +
                   std::to_string(lane_) + " inverted for 2 us while every port sends at line rate" +
                   (receive ? " and receives maximum frames back to back" : ""));
    bench.host().on_link_down = [this, &bench]() {
      if (down_ < 0) down_ = bench.now();
    };
    bring_up();
    step(receive ? "sends and received frames on every port" : "sends on every port", [this](Bench&, double) {
      posting_ = true;
      for (bool& on : partner_on_) on = receive_;
      return true;
    });
    pause_for("", warmup_);

    // A post cut on the wire is lost whole in this host model, so posts stop first.
    step("holding host posts", [this](Bench&, double) {
      posting_ = false;
      return true;
    });
    wait("", 50 * kUs, [](Bench& b) { return b.host().posted_backlog() == 0 && !b.host().posted_in_flight(); });
    if (card_to_host) {
      // The host decodes a block after its last bit time, so the fault starts eight words before the trailer.
      wait("waiting for a card-to-host packet with eight words still to come", 50 * kUs,
           [](Bench& b) { return b.host().receive_words_left() >= 8; });
    } else {
      wait("waiting for a completion on the wire", 50 * kUs, [](Bench& b) { return b.host().completion_in_flight(); });
    }
    step("", [this](Bench& b, double now) { return fault(b, now); });
    wait("waiting for the host to see the link down", 200 * kUs, [this](Bench&) { return down_ >= 0.0; });
    wait("waiting for the link to train again", 2000 * kUs, [](Bench& b) { return b.host().up(); });
    step("link up again, posting", [this](Bench& b, double now) {
      up_ = now;
      b.host().expect_link_faults(false);
      posting_ = true;
      return true;
    });

    // Withhold host receive credits after the training, so that a receive buffer behind a partner that
    // ignores PAUSE overflows even where it holds the whole outage.
    double credit_hold = bench.option("credit_hold_us", 0.0) * kUs;
    if (receive && credit_hold > 0.0) {
      step("withholding host receive credits", [](Bench& b, double) {
        b.host().withhold_receive_credits(true);
        return true;
      });
      pause_for("", credit_hold);
      step("returning the credits", [](Bench& b, double) {
        b.host().withhold_receive_credits(false);
        return true;
      });
    }
    wait("waiting for a new send done on every port", 1000 * kUs, [this](Bench&) {
      for (unsigned p = 0; p < 4; ++p)
        if (first_done_[p] < 0 || first_frame_[p] < 0) return false;
      return true;
    });

    // A PAUSE frame in the window would take wire time from the sends, so measure after every release.
    if (receive) {
      wait("waiting for every port to release PAUSE", 2000 * kUs, [this](Bench&) {
        for (unsigned p = 0; p < 4; ++p)
          if (paused_[p] || loss_window_[p]) return false;
        return true;
      });
    }
    step("measuring the rate after the retrain", [this](Bench&, double now) {
      measured_from_ = now + 100 * kUs;
      for (unsigned p = 0; p < 4; ++p) open_span(p, measured_from_, measured_from_ + 500 * kUs);
      return true;
    });
    pause_for("", 600 * kUs);
    step("", [this](Bench& b, double) {
      report(b);
      return true;
    });
    stop_partners();
    drain(1000 * kUs);
    step("checking counters", [this](Bench& b, double) {
      check_counters(b, false, 2, 1);
      check_host_link(b, 1, true);
      return true;
    });
    settle();
    if (receive) {
      read_receive_counters();
      step("accounting for every received frame", [this](Bench& b, double) {
        account(b);
        return true;
      });
    }
  }

 private:
  bool fault(Bench& bench, double now) {
    fault_ = now;
    bench.scoreboard().allow_aborts(true);
    bench.host().expect_link_faults(true);
    for (unsigned p = 0; p < 4; ++p) {
      ended_before_[p] = bench.scoreboard().statuses_seen(p) + bench.scoreboard().outstanding(p);
      bench.progress(format("port %.0f: %.0f sends open at the fault", p, bench.scoreboard().outstanding(p)));

      // Frames already in the card may be lost with the link, and a partner that ignores PAUSE may
      // have frames dropped until the port releases PAUSE after the link is back.
      if (!receive_) continue;
      started_at_fault_[p] = started_before(p, bench.phy_symbols_taken[p] + 1);
      bench.scoreboard().allow_receive_drops(p, bench.phy_symbols_taken[p] + 1);
      if (drops_expected_[p]) {
        loss_window_[p] = true;
        bench.scoreboard().allow_receive_drops(p, bench.phy_symbols_queued(p));
      }
      bench.progress(format("port %.0f: %.0f frames started, %.0f delivered at the fault", p, double(started_at_fault_[p]),
                            double(bench.scoreboard().received_seen(p))));
    }
    if (card_to_host_) {
      bench.host().corrupt_receive_lane(lane_, now + 2 * kUs);
    } else {
      bench.host().corrupt_lane(lane_, now + 2 * kUs);
    }
    bench.progress("lane " + std::to_string(lane_) + " inverted for 2 us");
    return true;
  }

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

      // close the loss window once the port releases PAUSE with the link back
      if (loss_window_[p] && !paused_[p] && !pause_off_[p].empty() && pause_off_[p].back() > up_) {
        loss_window_[p] = false;
        bench.progress(format("port %.0f released PAUSE %.1f us after the link came up", p, (bench.now() - up_) / kUs));
      }
    }
  }

  void report(Bench& bench) {
    double accept = 0.0, done = 0.0;
    for (unsigned p = 0; p < 4; ++p) {
      accept = std::max(accept, first_frame_[p] - fault_);
      done = std::max(done, first_done_[p] - fault_);
      bench.progress(format("port %.0f: first new frame %.1f us, first new done %.1f us, every open send ended %.1f us after the fault",
                            p, (first_frame_[p] - fault_) / kUs, (first_done_[p] - fault_) / kUs,
                            aborts_ended_[p] < 0 ? -1.0 : (aborts_ended_[p] - fault_) / kUs));
    }
    bench.progress(format("figure retrain: host saw the link down %.2f us, link up %.1f us, sends accepted again (first new "
                          "frame on every port) %.1f us, first done on every port %.1f us after the fault",
                          (down_ - fault_) / kUs, (up_ - fault_) / kUs, accept / kUs, done / kUs));
    if (down_ < 0 || up_ - fault_ > limit_ || accept > limit_) {
      bench.checks().fail("retrain", format("link up or sends accepted later than %.0f us after the fault, or no fault seen",
                                            limit_ / kUs));
    } else {
      bench.checks().pass("retrain");
    }
    if (receive_)
      bench.progress(format("rate measured from %.1f us after the link came up, once every port had released PAUSE",
                            (measured_from_ - up_) / kUs));
    for (unsigned p = 0; p < 4; ++p) {
      std::string where = "port " + std::to_string(p);
      check_line_rate(bench, where + " send after the retrain", p, spans_[p][0]);
      if (receive_)
        bench.progress(where + format(" receive after the retrain: %.2f %% of line rate by delivery times, not checked, "
                                      "because the backlog of the link loss may still drain",
                                      100.0 * delivery_span(p, measured_from_, measured_from_ + 500 * kUs).share()));
    }
  }

  // Frames counted by the card but never delivered were lost with the link, and frames dropped for
  // lack of room are counted in RX_DROPPED, so the two together give every frame offered.
  void account(Bench& bench) {
    for (unsigned p = 0; p < 4; ++p) {
      const ReceiveCounters& c = counters_[p];
      std::string where = "port " + std::to_string(p);
      uint64_t arrived = bench.scoreboard().received_seen(p);
      unsigned at_link = lost(p, 0, started_at_fault_[p]);
      unsigned later = lost(p, started_at_fault_[p], offered(p));
      double pause_from = pause_on_[p].empty() ? -1.0 : (pause_on_[p].front() - fault_) / kUs;
      double pause_to = pause_off_[p].empty() ? -1.0 : (pause_off_[p].back() - up_) / kUs;
      bench.progress("figure retrain receive " + where + format(": %.0f frames offered, %.0f delivered, %.0f lost with the "
                                                                 "link, %.0f dropped for room",
                                                                 double(offered(p)), double(arrived), at_link, later) +
                     format(", RX_FRAMES %.0f, RX_DROPPED %.0f, PAUSE_SENT %.0f", c.frames, c.dropped, c.pauses_sent) +
                     (ignores_pause_[p] ? ", partner ignores PAUSE" : "") +
                     format(", PAUSE from %.1f us after the fault to %.1f us after link up", pause_from, pause_to));
      expect_equal(bench, where + " RX_FCS_ERRORS", c.fcs_errors, 0);
      expect_equal(bench, where + " RX_FRAMES + RX_DROPPED", uint64_t(c.frames) + c.dropped, offered(p));
      expect_equal(bench, where + " RX_FRAMES less frames delivered", c.frames >= arrived ? c.frames - arrived : 0, at_link);
      expect_equal(bench, where + " RX_DROPPED", c.dropped, later);
      expect_equal(bench, where + " PAUSE_SENT", c.pauses_sent, bench.pauses_seen(p));
      if (!drops_expected_[p]) expect_equal(bench, where + " frames dropped behind a partner that honors PAUSE", later, 0);
      if (lost_runs(p, 0, started_at_fault_[p]) > 1)
        bench.checks().fail("receive count", where + ": the frames lost with the link are not consecutive");
    }
  }

  bool card_to_host_;
  bool receive_;
  bool drops_expected_[4] = {};
  unsigned lane_ = 3;
  double limit_ = 0.0;
  double fault_ = 0.0, down_ = -1.0, up_ = 0.0, measured_from_ = 0.0;
  double first_frame_[4] = {-1, -1, -1, -1};
  double first_done_[4] = {-1, -1, -1, -1};
  double aborts_ended_[4] = {-1, -1, -1, -1};
  uint64_t ended_before_[4] = {};
  unsigned done_at_frame_[4] = {};
  uint64_t started_at_fault_[4] = {};
};

bench::ScenarioRegistration retrain_receive("retrain_receive", [](Bench& bench) {
  return std::unique_ptr<bench::Scenario>(new RetrainFaultCase(bench, false, true));
});
bench::ScenarioRegistration retrain_host_lane("retrain_host_lane", [](Bench& bench) {
  return std::unique_ptr<bench::Scenario>(new RetrainFaultCase(bench, true, true));
});

// RXC of one port stops while every port sends at line rate and receives maximum frames back to back.
class PhyStopReceiveCase : public FaultBase {
 public:
  explicit PhyStopReceiveCase(Bench& bench) : FaultBase(bench) {
    port_ = unsigned(bench.option("stop_port", 2.0)) % 4;
    planted_bad_fcs_ = int(bench.option("plant_bad_fcs", -1.0));
    auto traffic = every_tick;
    every_tick = [this, traffic](Bench& b, double now) {
      traffic(b, now);
      if (stop_ > 0.0) track_aborts(b);
    };
    bench.progress("PHY stop receive case: RXC of port " + std::to_string(port_) +
                   " stops while every port sends at line rate and receives maximum frames back to back");
    bring_up();
    step("sends and received frames on every port", [this](Bench&, double now) {
      posting_ = true;
      for (bool& on : partner_on_) on = true;
      window_ = now + warmup_;
      for (unsigned p = 0; p < 4; ++p) {
        open_span(p, window_, window_ + 1000 * kUs);
        open_span(p, window_, window_ + 200 * kUs);
        open_span(p, window_ + 200 * kUs, window_ + 1000 * kUs);
      }
      return true;
    });
    step("", [this](Bench&, double now) { return now >= window_ + 100 * kUs; });

    // Received frames must wait in the card when the port is held, or losing them would go unseen.
    step("withholding host receive credits", [](Bench& b, double) {
      b.host().withhold_receive_credits(true);
      return true;
    });
    wait("waiting for the card to run out of receive credits", 200 * kUs,
         [](Bench& b) { return b.host().receive_credit_left() < 191; });
    pause_for("", 13 * kUs);
    step("stopping RXC", [this](Bench& b, double now) {
      stop_ = now;
      stream_.enabled[port_] = false;
      open_ = b.scoreboard().outstanding(port_);
      ended_before_ = last_ended_ = b.scoreboard().ended_seen(port_);
      b.scoreboard().allow_aborts(port_, true);
      b.phy_clock_running[port_] = false;

      // The frame on the wire is cut, and the partner sends no frame after it.
      uint64_t taken = b.phy_symbols_taken[port_];
      started_ = started_before(port_, taken);
      in_flight_symbols_ = started_ == 0 ? 0 : taken - offers_[port_][started_ - 1].start;

      // A partner that goes on sending while the port is held loses its frames, which the case must see.
      if (b.option("plant_receive_while_held", 0.0) != 0.0) {
        b.scoreboard().allow_receive_drops(port_, taken);
      } else {
        stop_partner(b, port_);
      }
      delivered_at_stop_ = b.scoreboard().received_seen(port_);

      // A frame that a running port never delivers must fail its receive judgement.
      if (planted_bad_fcs_ >= 0 && unsigned(planted_bad_fcs_ % 4) != port_) bad_fcs_next_[planted_bad_fcs_ % 4] = true;
      b.progress(format("RXC of port %.0f stopped with %.0f sends open, %.0f frames started and %.0f delivered", port_,
                        open_, double(started_), double(delivered_at_stop_)));
      return true;
    });
    pause_for("", 10 * kUs);
    step("returning host receive credits after the port is held", [](Bench& b, double) {
      b.host().withhold_receive_credits(false);
      return true;
    });
    pause_for("", 40 * kUs);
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
    step("port released, sending and receiving on it again", [this](Bench& b, double now) {
      released_at_ = now;
      done_before_ = b.scoreboard().done_seen(port_);
      received_before_ = b.scoreboard().received_seen(port_);
      stream_.enabled[port_] = true;
      partner_on_[port_] = true;
      return true;
    });
    wait("", 500 * kUs, [this](Bench& b) {
      return b.scoreboard().done_seen(port_) > done_before_ && b.scoreboard().received_seen(port_) > received_before_;
    });
    step("", [this](Bench& b, double now) {
      b.progress(format("figure PHY restart: port released %.1f us, its first new send done and first new frame "
                        "delivered %.1f us after RXC restarted (released after 1,000 us of steady RXC)",
                        (released_at_ - restart_) / kUs, (now - restart_) / kUs));
      return true;
    });
    pause_for("", 100 * kUs);
    stop_partners();
    drain(1000 * kUs);
    step("checking counters", [this](Bench& b, double) {
      check_counters(b, false, 1, 0);
      check_host_link(b, 0);
      return true;
    });
    settle();
    read_receive_counters();
    step("accounting for every received frame", [this](Bench& b, double) {
      account(b);
      return true;
    });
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
    if (first_abort_ < 0 || bench.scoreboard().outstanding(port_) != 0) {
      bench.checks().fail("abort", "the held port did not end every send");
    } else {
      bench.checks().pass("abort");
    }
    for (unsigned p = 0; p < 4; ++p) {
      if (p == port_) continue;
      std::string where = "port " + std::to_string(p);
      bench.progress(where + format(" send before the stop %.2f %%, after %.2f %%; receive by delivery times before %.2f %%, "
                                    "after %.2f %%",
                                    100.0 * spans_[p][1].share(), 100.0 * spans_[p][2].share(),
                                    100.0 * delivery_span(p, window_, window_ + 200 * kUs).share(),
                                    100.0 * delivery_span(p, window_ + 200 * kUs, window_ + 1000 * kUs).share()));
      check_line_rate(bench, where + " send over 1,000 us around the stop", p, spans_[p][0]);
    }
  }

  // The stopped port loses at most the frame on the wire at the stop, and counts no drop for it, because
  // its receiver is held in reset. Every other port delivers every frame.
  void account(Bench& bench) {
    for (unsigned p = 0; p < 4; ++p) {
      const ReceiveCounters& c = counters_[p];
      std::string where = "port " + std::to_string(p);
      uint64_t arrived = bench.scoreboard().received_seen(p);
      expect_equal(bench, where + " RX_FCS_ERRORS", c.fcs_errors, 0);
      expect_equal(bench, where + " RX_DROPPED", c.dropped, 0);
      expect_equal(bench, where + " PAUSE_SENT", c.pauses_sent, bench.pauses_seen(p));
      expect_equal(bench, where + " RX_FRAMES", c.frames, arrived);
      if (p != port_) {
        expect_equal(bench, where + " frames lost", lost(p, 0, offered(p)), 0);
        judge_window(bench, p);
        continue;
      }
      unsigned before = lost(p, 0, started_ == 0 ? 0 : started_ - 1);
      unsigned last = lost(p, started_ == 0 ? 0 : started_ - 1, started_);
      unsigned after = lost(p, started_, offered(p));
      bench.progress("figure PHY stop receive" +
                     format(": port %.0f lost %.0f of %.0f frames started before the stop, with %.0f delivered at the stop, "
                            "the last started %.0f symbols before the stop, ",
                            p, before + last, double(started_), double(delivered_at_stop_), double(in_flight_symbols_)) +
                     format("RX_DROPPED %.0f, RX_FRAMES %.0f, %.0f frames delivered after the release", c.dropped, c.frames,
                            double(offered(p) - started_ - after)));
      expect_equal(bench, where + " frames lost before the one on the wire at the stop", before, 0);
      expect_equal(bench, where + " frames started after the stop and lost", after, 0);
    }
  }

  // A port that keeps running delivers every frame that ended at its pins in the window. Host credits are
  // withheld for part of it, so the latency bound is not held against each frame, and a port that sent PAUSE
  // slowed its partner, so its share of line rate is not judged.
  void judge_window(Bench& bench, unsigned port) {
    unsigned pauses = bench.pauses_seen(port, window_, window_ + 1000 * kUs);
    judge_delivery(bench, "port " + std::to_string(port) + " receive over 1,000 us around the stop", port, window_,
                   window_ + 1000 * kUs, pauses == 0, false);
  }

  unsigned port_ = 2;
  int planted_bad_fcs_ = -1;
  double window_ = 0.0, stop_ = 0.0, restart_ = 0.0, released_at_ = 0.0;
  double extra_posted_ = 0.0;
  double first_abort_ = -1.0, last_abort_ = -1.0, last_open_abort_ = -1.0;
  unsigned open_ = 0, ended_before_ = 0, last_ended_ = 0, done_before_ = 0;
  uint64_t received_before_ = 0, started_ = 0, in_flight_symbols_ = 0, delivered_at_stop_ = 0;
  bool running_ = false, reading_ = false;
  double next_read_ = 0.0;
};

bench::ScenarioRegistration phy_stop_receive("phy_stop_receive", [](Bench& bench) {
  return std::unique_ptr<bench::Scenario>(new PhyStopReceiveCase(bench));
});

}  // namespace
