// Flow cache cases
#include <memory>
#include <string>

#include "traffic.h"

namespace {

using bench::Bench;
using cases::port_register;

constexpr double kUs = 1000.0;
constexpr uint16_t kLongFlow = 299;
constexpr uint16_t kHeldFlow = 300;
constexpr uint16_t kOtherFlows = 301;
constexpr unsigned kOtherSends = 20;

// The next send's template is fetched early while the send before it waits for its completions.
// That send is then dropped, once by a port flush and once by a link loss, and twenty sends on other
// flows follow. They must finish without a stall, and the dropped send's entry must have been
// replaced by then, which a fill of its flow on the next send shows at the SRAM pins.
class HoldDropCase : public cases::StepCase {
 public:
  explicit HoldDropCase(Bench& bench) : traffic_(43) {
    bench.progress("hold drop case: the next send's early-fetched template is dropped with its send by a port flush, then by a link loss");
    bench.on_sram_control_read = [this](uint32_t address) { ++control_reads_[address >> 6 & 0xFFF]; };
    every_tick = [this](Bench& b, double) {
      if (background_) traffic_.keep_posting(b, 4);
    };

    wait("waiting for the link", 200 * kUs, [](Bench& b) { return b.host().up(); });
    step("writing templates", [this](Bench& b, double) {
      traffic_.write_templates(b);
      for (uint16_t flow = kLongFlow; flow < kOtherFlows + 2 * kOtherSends; ++flow)
        b.write_template(flow, cases::flow_template(flow, flow % 2, false, 0, 0, 1460));
      uint16_t last = uint16_t(kOtherFlows + 2 * kOtherSends - 1);
      b.check_register(cases::kTemplateWindow + 0x100 * last, cases::flow_template(last, last % 2, false, 0, 0, 1460).words[0],
                       "last template's control word");
      return true;
    });
    wait("", 200 * kUs, [](Bench& b) { return b.register_reads_pending() == 0; });
    wait_released(2);

    // Port flush, with traffic on the other ports
    drop_part(bench, 2, false);

    // Link loss, with nothing else open
    drop_part(bench, 1, true);

    step("checking counters", [](Bench& b, double) {
      bench::Scoreboard& board = b.scoreboard();
      for (unsigned p = 0; p < 4; ++p) {
        std::string port = " " + std::to_string(p);
        b.check_register(port_register(p, 0x08), board.done_seen(p) + board.ended_seen(p), "SENDS_ACCEPTED" + port);
        b.check_register(port_register(p, 0x0C), board.done_seen(p), "SENDS_DONE" + port);
        b.check_register(port_register(p, 0x10), board.ended_seen(p), "SENDS_ABORTED" + port);
        b.check_register(port_register(p, 0x18), board.frames_passed(p), "FRAMES_SENT" + port);
        b.check_rx_oversize(p);
      }
      return true;
    });
    wait("", 100 * kUs, [](Bench& b) { return b.register_reads_pending() == 0; });
  }

 private:
  void drop_part(Bench& bench, unsigned port, bool link_loss) {
    std::string name = link_loss ? "link loss" : "port flush";
    uint16_t base = uint16_t(kOtherFlows + (link_loss ? kOtherSends : 0));

    step(name + ": a long send on port " + std::to_string(port) + " with its completions held, then a send on flow 300",
         [this, port, link_loss](Bench& b, double now) {
           background_ = !link_loss;
           traffic_.enabled[port] = false;
           b.host().hold_completions(now + (link_loss ? 40 : 30) * kUs);
           b.post_send(port, traffic_.single(port, kLongFlow, 6000, 3));
           held_reads_before_ = control_reads_[kHeldFlow];
           b.post_send(port, traffic_.single(port, kHeldFlow, 700, 5));
           return true;
         });
    wait("waiting for the early fill of flow 300", 50 * kUs,
         [this](Bench&) { return control_reads_[kHeldFlow] > held_reads_before_; });

    if (!link_loss) {
      step("stopping RXC " + std::to_string(port), [port](Bench& b, double) {
        b.scoreboard().allow_aborts(port, true);
        b.phy_clock_running[port] = false;
        return true;
      });
      pause_for("", 10 * kUs);
      step("restarting RXC", [port](Bench& b, double) {
        b.phy_clock_running[port] = true;
        return true;
      });
      wait("", 200 * kUs, [port](Bench& b) { return b.scoreboard().outstanding(port) == 0; });
      step("", [this, port](Bench& b, double) {
        b.scoreboard().allow_aborts(port, false);
        released_ = false;
        return true;
      });
      wait_released(port);
    } else {
      step("stopping posts", [this](Bench&, double) {
        background_ = false;
        return true;
      });
      wait("", 50 * kUs, [](Bench& b) { return b.host().posted_backlog() == 0 && !b.host().posted_in_flight(); });
      step("inverting host lane 3 for 2 us", [](Bench& b, double now) {
        b.scoreboard().allow_aborts(true);
        b.host().expect_link_faults(true);
        b.host().corrupt_lane(3, now + 2 * kUs);
        return true;
      });
      wait("waiting for the link to go down and train again", 1000 * kUs, [this](Bench& b) {
        if (!b.host().up()) went_down_ = true;
        return went_down_ && b.host().up();
      });
      wait("", 200 * kUs, [](Bench& b) {
        for (unsigned p = 0; p < 4; ++p)
          if (b.scoreboard().outstanding(p) != 0) return false;
        return true;
      });
      step("", [](Bench& b, double) {
        b.scoreboard().allow_aborts(false);
        b.host().expect_link_faults(false);
        return true;
      });
    }

    // Twenty sends on other flows, at most four open, each of which must finish promptly
    step(name + ": twenty sends on other flows", [this, port, base](Bench& b, double now) {
      next_other_ = 0;
      last_done_ = 0;
      last_progress_ = now;
      done_before_ = b.scoreboard().done_seen(port);
      return true;
    });
    step("", [this, port, base, name](Bench& b, double now) {
      while (next_other_ < kOtherSends && b.scoreboard().outstanding(port) < 4)
        b.post_send(port, traffic_.single(port, uint16_t(base + next_other_++), 300 + 40 * next_other_, next_other_ % 8));
      unsigned done = b.scoreboard().done_seen(port) - done_before_;
      if (done != last_done_) {
        last_done_ = done;
        last_progress_ = now;
      }
      if (done == kOtherSends) return true;
      if (now - last_progress_ > 40 * kUs) {
        b.checks().fail("stall", name + ": port " + std::to_string(port) + " finished no send for 40 us after " +
                                     std::to_string(done) + " of the twenty on other flows");
        return true;
      }
      return false;
    });
    step(name + ": a send on flow 300 again", [this, port](Bench& b, double) {
      b.checks().pass("stall");
      last_done_ = 0;
      held_reads_before_ = control_reads_[kHeldFlow];
      done_before_ = b.scoreboard().done_seen(port);
      b.post_send(port, traffic_.single(port, kHeldFlow, 500, 1));
      return true;
    });
    wait("", 100 * kUs, [this, port](Bench& b) { return b.scoreboard().done_seen(port) > done_before_; });
    step("", [this, name](Bench& b, double) {
      unsigned fills = control_reads_[kHeldFlow] - held_reads_before_;
      b.progress(name + ": flow 300 filled " + std::to_string(fills) + " times for its send after twenty other flows");
      if (fills >= 1) {
        b.checks().pass("evict");
      } else {
        b.checks().fail("evict", name + ": flow 300's entry was never replaced after its send was dropped, so its hold outlived the send");
      }
      traffic_.enabled[0] = traffic_.enabled[1] = traffic_.enabled[2] = traffic_.enabled[3] = true;
      background_ = false;
      return true;
    });
    wait("draining", 300 * kUs, [](Bench& b) { return b.scoreboard().idle(); });
  }

  // Poll PORT_STATUS until the port runs.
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

  cases::Traffic traffic_;
  std::map<unsigned, unsigned> control_reads_;
  unsigned held_reads_before_ = 0;
  unsigned next_other_ = 0, last_done_ = 0, done_before_ = 0;
  double last_progress_ = 0.0;
  bool background_ = false;
  bool went_down_ = false;
  bool released_ = false, reading_ = false;
  double next_read_ = 0.0;
};

bench::ScenarioRegistration hold_drop("hold_drop", [](Bench& bench) {
  return std::unique_ptr<bench::Scenario>(new HoldDropCase(bench));
});

}  // namespace
