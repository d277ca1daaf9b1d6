// Long PAUSE cases with host receive credits withheld
#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <memory>
#include <string>
#include <vector>

#include "long_common.h"

namespace {

using namespace long_run;

// Every port sends at line rate and receives maximum frames back to back, while the host withholds its
// receive credits until every port has sent PAUSE, several times over. The receive buffers fill while
// the MAC transmitters are busy with send frames, so a PAUSE frame can wait behind a whole send frame.
class PauseHoldCase : public LongBase {
 public:
  PauseHoldCase(Bench& bench, bool ignored, bool jumbo = false) : LongBase(bench, 100.0) {
    cycles_ = std::max(1u, unsigned(bench.option("pause_cycles", 5.0)));

    // Jumbo frames both ways: 64 KB sends at MSS 8,960 and 9,018-byte frames received, so that a PAUSE
    // frame can wait behind a 9,014-byte send frame.
    if (jumbo) {
      stream_.mss = 8960;
      stream_.fragment_bytes = 4096;
      stream_.depth = 4;
      jumbo_received_ = true;
    }
    // Hold the credits 250 us after the last PAUSE when a partner ignores it, because its port still has 2,431
    // words of the receive buffer free at its request, which 9,018-byte frames fill within about 230 us.
    hold_ = bench.option("pause_hold_us", ignored ? 250.0 : 40.0) * kUs;
    unsigned ignoring = unsigned(bench.option("ignore_pause_port", 3.0)) % 4;
    if (ignored) ignores_pause_[ignoring] = announced_[ignoring] = true;

    // A partner that ignores PAUSE unannounced must show as frames dropped behind a partner that honors it.
    int planted = int(bench.option("plant_ignore_pause", -1.0));
    if (planted >= 0) ignores_pause_[planted % 4] = true;

    auto traffic = every_tick;
    every_tick = [this, traffic](Bench& b, double now) {
      traffic(b, now);
      keep_partners(b);
    };
    bench.on_pause = [this, &bench](unsigned port, uint16_t quanta) {
      bool on = quanta != 0;
      if (on && !paused_[port]) ++pause_on_[port];
      if (!on && paused_[port]) ++pause_off_[port];
      if (on && !paused_[port] && cycle_start_ > 0.0 && first_pause_[port] < 0.0) first_pause_[port] = bench.now();
      paused_[port] = on;
    };

    bench.progress(format("PAUSE hold case: host receive credits withheld %.0f times until every port has sent PAUSE, "
                          "while every port sends at line rate and receives maximum frames back to back",
                          cycles_) +
                   (jumbo ? ", jumbo frames both ways" : "") +
                   (ignored ? ", the partner of port 3 ignores PAUSE" : ", every partner honors PAUSE"));
    bring_up();
    step("sends and received frames on every port", [this](Bench&, double) {
      posting_ = true;
      for (bool& on : partner_on_) on = true;
      return true;
    });
    pause_for("", warmup_);

    // Shift each cycle by a few microseconds, so the level is crossed at other points of the send frames.
    for (unsigned c = 0; c < cycles_; ++c) {
      step(format("cycle %.0f: withholding host receive credits", c + 1), [this](Bench& b, double now) {
        b.host().withhold_receive_credits(true);
        cycle_start_ = now;
        for (double& t : first_pause_) t = -1.0;
        return true;
      });
      wait("waiting for PAUSE from every port", 400 * kUs, [this](Bench&) {
        for (unsigned p = 0; p < 4; ++p)
          if (!paused_[p]) return false;
        return true;
      });
      pause_for("", hold_);
      step("returning the credits", [this](Bench& b, double) {
        std::string times;
        for (unsigned p = 0; p < 4; ++p) times += format(" %.1f", (first_pause_[p] - cycle_start_) / kUs);
        b.progress("PAUSE from ports 0 to 3 at" + times + " us after the credits were withheld");
        b.host().withhold_receive_credits(false);
        cycle_start_ = 0.0;
        return true;
      });
      // Allow a full buffer behind a partner that ignores PAUSE 1,500 us to drain below the release level,
      // since it gains only its share of the link's spare quarter on the frames that still arrive.
      wait("waiting for every port to release PAUSE", (ignored ? 1500 : 400) * kUs, [this](Bench&) {
        for (unsigned p = 0; p < 4; ++p)
          if (paused_[p]) return false;
        return true;
      });
      pause_for("", (20.0 + 3.7 * c) * kUs);
    }

    step("", [this](Bench& b, double) {
      report(b);
      return true;
    });
    step("partners stop sending", [this](Bench&, double) {
      for (bool& on : partner_on_) on = false;
      return true;
    });
    wait("", 200 * kUs, [](Bench& b) {
      for (unsigned p = 0; p < 4; ++p)
        if (!b.phy_receive[p].empty()) return false;
      return true;
    });
    drain((jumbo ? 3000 : 1000) * kUs);
    step("checking counters", [this](Bench& b, double) {
      check_counters(b, false, 1, 0);
      check_host_link(b, 0);
      return true;
    });
    settle();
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
    step("accounting for every received frame", [this](Bench& b, double) {
      account(b);
      return true;
    });
  }

 private:
  struct ReceiveCounters {
    uint32_t frames = 0, dropped = 0, fcs_errors = 0, pauses_sent = 0;
  };

  // Queue the next frame when the one on the wire is nearly out. A
  // partner that honors PAUSE queues nothing once a PAUSE frame has ended, so it starts at most the
  // frame that it queued within 16 byte times before.
  void keep_partners(Bench& bench) {
    for (unsigned p = 0; p < 4; ++p) {
      if (!partner_on_[p] || (paused_[p] && !ignores_pause_[p]) || bench.phy_receive[p].size() >= 16) continue;
      offer(bench, p, partner_frame(p));
      if (announced_[p]) bench.scoreboard().allow_receive_drops(p, bench.phy_symbols_queued(p));
    }
  }

  // Count the send frames, and the PAUSE frames that started right after a send frame and its 12-byte gap.
  unsigned behind_send(Bench& bench, unsigned port) const {
    const std::vector<bench::WireFrame>& wire = bench.wire(port);
    unsigned count = 0;
    for (size_t k = 1; k < wire.size(); ++k)
      if (wire[k].control && wire[k - 1].send && wire[k].start == wire[k - 1].start + wire[k - 1].bytes + 12) ++count;
    return count;
  }

  unsigned send_frames(Bench& bench, unsigned port) const {
    const std::vector<bench::WireFrame>& wire = bench.wire(port);
    return unsigned(std::count_if(wire.begin(), wire.end(), [](const bench::WireFrame& frame) { return frame.send; }));
  }

  void report(Bench& bench) {
    for (unsigned p = 0; p < 4; ++p)
      bench.progress(format("figure PAUSE hold port %.0f: %.0f PAUSE requests and %.0f releases, %.0f PAUSE frames, ", p,
                            pause_on_[p], pause_off_[p], bench.pauses_seen(p)) +
                     format("%.0f of them right behind a send frame, %.0f send frames, %.0f frames offered",
                            behind_send(bench, p), send_frames(bench, p), double(offers_[p].size())));
  }

  void account(Bench& bench) {
    for (unsigned p = 0; p < 4; ++p) {
      const ReceiveCounters& c = counters_[p];
      std::string where = "port " + std::to_string(p);
      uint64_t offered = offers_[p].size();
      uint64_t delivered = bench.scoreboard().received_seen(p);
      uint64_t lost = offered >= delivered ? offered - delivered : 0;
      bench.progress("figure PAUSE hold receive " + where +
                     format(": %.0f frames offered, %.0f delivered, %.0f lost, RX_FRAMES %.0f, RX_DROPPED %.0f", double(offered),
                            double(delivered), double(lost), c.frames, c.dropped) +
                     format(", PAUSE_SENT %.0f", c.pauses_sent) + (ignores_pause_[p] ? ", partner ignores PAUSE" : ""));
      expect_equal(bench, where + " RX_FCS_ERRORS", c.fcs_errors, 0);
      expect_equal(bench, where + " RX_FRAMES", c.frames, delivered);
      expect_equal(bench, where + " RX_DROPPED", c.dropped, lost);
      expect_equal(bench, where + " RX_FRAMES + RX_DROPPED", uint64_t(c.frames) + c.dropped, offered);
      expect_equal(bench, where + " PAUSE_SENT", c.pauses_sent, bench.pauses_seen(p));
      if (pause_on_[p] < cycles_ || pause_off_[p] < cycles_)
        bench.checks().fail("pause", where + format(" requested PAUSE %.0f times and released it %.0f times in %.0f cycles",
                                                    pause_on_[p], pause_off_[p], cycles_));
      if (!announced_[p]) {
        expect_equal(bench, where + " frames dropped behind a partner that honors PAUSE", lost, 0);
      } else if (lost == 0) {
        bench.checks().fail("receive count", where + ": no frame dropped behind a partner that ignores PAUSE");
      }
    }
  }

  void expect_equal(Bench& bench, const std::string& what, uint64_t value, uint64_t expected) {
    if (value == expected) {
      bench.checks().pass("receive count");
    } else {
      bench.checks().fail("receive count", what + format(" is %.0f, expected %.0f", double(value), double(expected)));
    }
  }

  void read(Bench& bench, uint32_t address, uint32_t* value) {
    ++reads_pending_;
    bench.host().register_read(address, [this, value](uint32_t read_value) {
      *value = read_value;
      --reads_pending_;
    });
  }

  unsigned cycles_ = 5;
  double hold_ = 0.0;
  double cycle_start_ = 0.0;
  double first_pause_[4] = {-1, -1, -1, -1};
  bool partner_on_[4] = {};
  bool ignores_pause_[4] = {};
  bool announced_[4] = {};
  bool paused_[4] = {};
  unsigned pause_on_[4] = {}, pause_off_[4] = {};
  ReceiveCounters counters_[4];
  unsigned reads_pending_ = 0;
};

bench::ScenarioRegistration pause_hold("pause_hold", [](Bench& bench) {
  return std::unique_ptr<bench::Scenario>(new PauseHoldCase(bench, false));
});
bench::ScenarioRegistration pause_hold_ignored("pause_hold_ignored", [](Bench& bench) {
  return std::unique_ptr<bench::Scenario>(new PauseHoldCase(bench, true));
});
bench::ScenarioRegistration pause_hold_jumbo("pause_hold_jumbo", [](Bench& bench) {
  return std::unique_ptr<bench::Scenario>(new PauseHoldCase(bench, false, true));
});
bench::ScenarioRegistration pause_hold_jumbo_ignored("pause_hold_jumbo_ignored", [](Bench& bench) {
  return std::unique_ptr<bench::Scenario>(new PauseHoldCase(bench, true, true));
});

}  // namespace
