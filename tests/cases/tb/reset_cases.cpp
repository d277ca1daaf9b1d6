// Domain reset cases
#include <cstdio>
#include <map>
#include <memory>
#include <random>
#include <set>
#include <string>

#include "outer_check.h"
#include "traffic.h"

namespace {

using bench::Bench;
using cases::port_register;

constexpr double kUs = 1000.0;
constexpr uint16_t kRewrittenFlow = 110;
constexpr unsigned kSendsAfterReset = 2;

// What the host sees of a reset of one domain, and how the bench causes it
struct ResetPlan {
  std::string name;
  int domain;               // forced domain, or -1 when the pins cause it
  bool stop_host_clock;     // stop the host's forwarded clock instead
  int stop_rxc;             // stop this port's RXC instead, or -1
  double duration;
  bool link_retrains;
  bool sends_abort;
  bool frames_lost;
  bool core;
  bool encapsulated;        // upgrade image, the untagged flows encapsulated
};

class ResetCase : public cases::StepCase {
 public:
  ResetCase(Bench& bench, const ResetPlan& plan) : plan_(plan), traffic_(11), random_(5) {
    for (unsigned k = 0; k < 12; ++k) {
      uint16_t flow = uint16_t(100 + k);
      if (plan.encapsulated && k % 3 != 0) {
        traffic_.templates[flow] = cases::encapsulated_template(flow, k % 2, 0, 4 * (k % 3), 600 + 70 * k);
        encapsulated_flows_.insert(flow);
      } else {
        traffic_.templates[flow] = cases::flow_template(flow, k % 2, k % 3 == 0, 0, 4 * (k % 3), 600 + 70 * k);
      }
    }
    bench.progress("reset case " + plan.name + ": traffic on four ports both ways, " +
                   std::to_string(traffic_.templates.size()) + " flows");
    if (plan.encapsulated) {
      bench.progress(std::to_string(encapsulated_flows_.size()) + " flows encapsulated, inner IPv4 and IPv6");
      bench.on_frame_bytes = [this, &bench](unsigned port, const std::vector<uint8_t>& body, double) {
        outer_.frame(bench, port, body);
      };
    }

    // The bench keeps sends and received frames flowing through the whole case.
    every_tick = [this](Bench& b, double) {
      if (posting_) keep_posting(b);
      if (receiving_) keep_receiving(b);
    };

    wait("waiting for the link", 200 * kUs, [](Bench& b) { return b.host().up(); });
    if (plan_.encapsulated) read_version();
    step("writing templates", [this](Bench& b, double) {
      traffic_.write_templates(b);
      b.check_register(cases::kTemplateWindow + 0x100 * 100, traffic_.templates[100].words[0], "flow 100 control word");
      return true;
    });
    wait("", 100 * kUs, [](Bench& b) { return b.register_reads_pending() == 0; });
    step("traffic both ways", [this](Bench&, double) {
      posting_ = receiving_ = true;
      return true;
    });
    pause_for("", 50 * kUs);

    // Quiesce host posts first where the link will drop, and wait until the card has freed every
    // posted word, because a post cut on the wire or still in the posted FIFO is lost whole.
    if (plan_.link_retrains) {
      if (plan_.encapsulated) {
        wait("waiting for two sends of each kind open and received frames waiting on every port", 100 * kUs,
             [this](Bench& b) { return traffic_open(b, 2); });
      }
      step("holding host posts", [this](Bench&, double) {
        posting_ = false;
        return true;
      });
      wait("", 50 * kUs, [](Bench& b) {
        return b.host().posted_backlog() == 0 && !b.host().posted_in_flight() && b.host().posted_words_freed();
      });
    }
    if (plan_.domain == Bench::Sram) rewrite_across_reset();
    wait("waiting for a transfer in mid-flight", 100 * kUs, [this](Bench& b) { return in_mid_transfer(b); });
    step("", [this](Bench& b, double now) {
      if (plan_.encapsulated) note_open_sends(b);
      return apply_reset(b, now);
    });
    step("", [this](Bench& b, double now) { return end_reset(b, now); });
    pause_for("", 40 * kUs);
    step("closing the window for cut and lost frames", [](Bench& b, double) {
      for (unsigned p = 0; p < 4; ++p) {
        b.scoreboard().allow_frame_loss(p, false);
        b.allow_truncated(p, false);
        b.allow_tx_error(p, false);
      }
      return true;
    });
    if (plan_.link_retrains) {
      wait("waiting for the link to train again", 400 * kUs, [](Bench& b) { return b.host().up(); });
      step("link up again, resuming posts", [this](Bench& b, double now) {
        b.host().expect_link_faults(false);
        if (plan_.core) {
          check_no_last_id(b);
        } else {
          check_last_id(b);
        }
        for (unsigned p = 0; p < 4; ++p) {
          statuses_due_[p] = b.scoreboard().statuses_seen(p) + b.scoreboard().outstanding(p);
          b.scoreboard().allow_receive_drops(p, b.phy_symbols_taken[p] + 1);
        }
        posting_ = true;
        b.progress("link back after " + std::to_string(int((now - reset_at_) / kUs)) + " us");
        return true;
      });
    }

    // Close the abort window once every send open at the reset has its status, so that later sends must be done.
    if (plan_.sends_abort) {
      wait("waiting for the status of every send open at the reset", 100 * kUs, [this](Bench& b) {
        for (unsigned p = 0; p < 4; ++p)
          if (b.scoreboard().statuses_seen(p) < statuses_due_[p]) return false;
        return true;
      });
      step("", [](Bench& b, double) {
        b.scoreboard().allow_aborts(false);
        return true;
      });
    }
    if (plan_.domain == Bench::Sram) check_rewrite();
    pause_for("traffic after the reset", 50 * kUs);
    if (plan_.encapsulated) {
      wait("waiting for encapsulated sends and received frames after the reset on every port", 500 * kUs,
           [this](Bench& b) { return traffic_after_reset(b); });
    }

    // stop and drain
    step("draining", [this](Bench& b, double) {
      posting_ = false;
      receiving_ = false;
      return true;
    });
    wait("", 300 * kUs, [](Bench& b) { return b.scoreboard().idle(); });
    step("checking counters", [this](Bench& b, double) {
      check_counters(b);
      if (plan_.encapsulated) check_after_reset(b);
      return true;
    });
    wait("", 100 * kUs, [](Bench& b) { return b.register_reads_pending() == 0; });
    step("", [this](Bench& b, double) {
      for (unsigned p = 0; p < 4; ++p) {
        if (b.frames_cut(p) || b.scoreboard().frames_lost(p))
          b.progress("port " + std::to_string(p) + ": " + std::to_string(b.frames_cut(p)) + " frames cut on the wire, " +
                     std::to_string(b.scoreboard().frames_lost(p)) + " expected frames lost");
      }
      return true;
    });
  }

  bool done() const override { return stopped_ || StepCase::done(); }

 private:
  // Judge every send by the image that VERSION names, which must keep the upgrade's rules.
  void read_version() {
    step("reading VERSION", [](Bench& b, double) {
      b.read_image();
      return true;
    });
    wait("", 100 * kUs, [](Bench& b) { return b.register_reads_pending() == 0; });
    step("", [this](Bench& b, double) {
      if (stopped_) return false;
      if (b.image_read() && b.scoreboard().image() >= tso::Image::Upgrade) return true;
      b.checks().fail("image", "this case needs the upgrade or a later image (VERSION bits 31:16 reading 2 or more), so it cannot pass here");
      stopped_ = true;
      return false;
    });
  }

  // Count a port's open sends by kind
  void count_open(Bench& bench, unsigned port, unsigned& plain, unsigned& encapsulated) const {
    plain = encapsulated = 0;
    for (uint16_t id : bench.scoreboard().open_sends(port)) {
      auto entry = flow_of_.find(id);
      if (entry == flow_of_.end()) continue;
      if (encapsulated_flows_.count(entry->second)) {
        ++encapsulated;
      } else {
        ++plain;
      }
    }
  }

  // Sends of both kinds open on every port, and received frames delivered and still waiting
  bool traffic_open(Bench& bench, unsigned at_least) const {
    for (unsigned p = 0; p < 4; ++p) {
      unsigned plain, encapsulated;
      count_open(bench, p, plain, encapsulated);
      if (plain < at_least || encapsulated < at_least) return false;
      if (bench.scoreboard().received_seen(p) == 0 || bench.scoreboard().received_waiting(p) == 0) return false;
    }
    return true;
  }

  // Print the traffic open at the reset, and take the counts that the later checks start from.
  void note_open_sends(Bench& bench) {
    std::string text = "open sends, plain and encapsulated, and received frames delivered and waiting:";
    for (unsigned p = 0; p < 4; ++p) {
      unsigned plain, encapsulated;
      count_open(bench, p, plain, encapsulated);
      text += " port " + std::to_string(p) + " " + std::to_string(plain) + " and " + std::to_string(encapsulated) + ", " +
              std::to_string(bench.scoreboard().received_seen(p)) + " and " + std::to_string(bench.scoreboard().received_waiting(p)) +
              (p < 3 ? ";" : "");
      outer_at_reset_[p] = outer_.checked(p);
      received_at_reset_[p] = bench.scoreboard().received_seen(p);
    }
    bench.progress(text);
  }

  bool traffic_after_reset(Bench& bench) const {
    for (unsigned p = 0; p < 4; ++p)
      if (encapsulated_after_reset_[p] < kSendsAfterReset || bench.scoreboard().received_seen(p) <= received_at_reset_[p])
        return false;
    return true;
  }

  // Encapsulated sends and received frames must both have gone on after the reset on every port. The
  // scoreboard, drained by now, has judged each of those sends done with every frame.
  void check_after_reset(Bench& bench) {
    for (unsigned p = 0; p < 4; ++p) {
      unsigned frames = outer_.checked(p) - outer_at_reset_[p];
      uint64_t received = bench.scoreboard().received_seen(p) - received_at_reset_[p];
      std::string text = "port " + std::to_string(p) + ": " + std::to_string(encapsulated_after_reset_[p]) +
                         " encapsulated sends posted, " + std::to_string(frames) + " encapsulated frames and " +
                         std::to_string(received) + " received frames after the reset";
      if (encapsulated_after_reset_[p] >= kSendsAfterReset && frames > 0 && received > 0) {
        bench.checks().pass("outer");
        bench.progress(text);
      } else {
        bench.checks().fail("outer", text + ", expected at least " + std::to_string(kSendsAfterReset) + ", 1 and 1");
      }
    }
    bench.progress(std::to_string(outer_.checked()) + " encapsulated frames had their outer fields checked, " +
                   std::to_string(outer_.stepped()) + " of them a segment after the first");
  }

  // A frame every 8 to 20 us on each port, of every kind the receive check parses.
  void keep_receiving(Bench& bench) {
    for (unsigned p = 0; p < 4; ++p) {
      if (bench.phy_receive[p].size() > 40) continue;
      std::uniform_int_distribution<unsigned> pick(0, 1u << 30);
      cases::ReceiveFrame spec;
      spec.ipv6 = pick(random_) % 2;
      spec.vlan = pick(random_) % 3 == 0;
      spec.udp = pick(random_) % 3 == 0;
      spec.payload = pick(random_) % 1400;
      spec.seed = pick(random_) % 256;
      unsigned gap = 1000 + pick(random_) % 1500;
      bench.send_to_card(p, cases::build_received(spec), true, true, gap);
    }
  }

  // Keep sends open on every port, and remember each send's flow. With encapsulated flows eight
  // are kept open until a reset that follows a hold of host posts, so that both kinds are still open when it hits.
  void keep_posting(Bench& bench) {
    unsigned depth = plan_.encapsulated && plan_.link_retrains && !after_reset_ ? 8 : 4;
    for (unsigned p = 0; p < 4; ++p) {
      while (traffic_.enabled[p] && bench.scoreboard().outstanding(p) < depth) {
        tso::Descriptor d = traffic_.random_send(p);
        flow_of_[uint16_t(d.send_id)] = d.flow;
        last_posted_[p] = d.send_id;
        if (after_reset_ && encapsulated_flows_.count(d.flow)) ++encapsulated_after_reset_[p];
        traffic_.post(bench, p, d);
      }
    }
  }

  // Rewrite flow 110 with a VLAN tag and a new MSS, and reset the sram domain inside its burst.
  void rewrite_across_reset() {
    traffic_.excluded.insert(kRewrittenFlow);
    step("rewriting flow 110, sram reset at word 10 of its burst", [this](Bench& b, double) {
      b.on_sram_write = [this](uint32_t address) {
        if (address / 64 == kRewrittenFlow) ++sram_burst_words_;
      };
      traffic_.templates[kRewrittenFlow] = cases::flow_template(kRewrittenFlow, false, true, 8, 12, 1111);
      b.write_template(kRewrittenFlow, traffic_.templates[kRewrittenFlow]);
      return true;
    });
  }

  // Read the rewritten template back, then let sends use it.
  void check_rewrite() {
    step("reading flow 110 back", [this](Bench& b, double) {
      const tso::Template& rewritten = traffic_.templates[kRewrittenFlow];
      for (unsigned k = 0; k < 48; ++k)
        b.check_register(cases::kTemplateWindow + 0x100 * kRewrittenFlow + 4 * k, rewritten.words[k],
                         "flow 110 word " + std::to_string(k));
      traffic_.excluded.clear();
      b.progress("flow 110 written " + std::to_string(sram_burst_words_) + " words to SRAM in all");
      return true;
    });
  }

  // Hit each domain while a transfer crosses it.
  bool in_mid_transfer(Bench& bench) const {
    if (plan_.encapsulated && !traffic_open(bench, 1)) return false;
    if (plan_.stop_host_clock || plan_.domain == Bench::LinkRx) return bench.host().completion_in_flight();
    if (plan_.domain == Bench::LinkTx) return bench.host().receiving_packet();
    if (plan_.domain >= Bench::Rx0 && plan_.domain < Bench::Rx0 + 4) {
      const auto& symbols = bench.phy_receive[plan_.domain - Bench::Rx0];
      return !symbols.empty() && symbols.front() >= 0x100 && symbols.size() > 200;
    }
    if (plan_.domain == Bench::Sram) return sram_burst_words_ >= 10;
    return bench.frame_on_wire(0) && bench.frame_on_wire(3);
  }

  bool apply_reset(Bench& bench, double now) {
    reset_at_ = now;
    after_reset_ = true;
    bench.scoreboard().allow_aborts(plan_.sends_abort);
    if (plan_.link_retrains) bench.host().expect_link_faults(true);
    for (unsigned p = 0; p < 4; ++p) {
      if (plan_.frames_lost) {
        bench.scoreboard().allow_frame_loss(p, true);
        bench.allow_truncated(p, true);
      }
      if (plan_.core) bench.allow_tx_error(p, true);
    }
    if (plan_.core) {
      unsigned open = bench.scoreboard().abandon_open_sends(now);
      bench.progress("core reset: " + std::to_string(open) + " open sends end without a status");
    }

    if (plan_.stop_host_clock) {
      bench.host_clock_running = false;
      bench.progress("host forwarded clock stopped");
    } else if (plan_.stop_rxc >= 0) {
      bench.phy_clock_running[plan_.stop_rxc] = false;
      bench.progress("RXC of port " + std::to_string(plan_.stop_rxc) + " stopped");
    } else {
      bench.hold_reset(unsigned(plan_.domain), plan_.duration);
      bench.progress(plan_.name + " reset asserted for " + std::to_string(int(plan_.duration)) + " ns");
    }
    return true;
  }

  bool end_reset(Bench& bench, double now) {
    if (now < reset_at_ + plan_.duration) return false;
    if (plan_.stop_host_clock) {
      bench.host_clock_running = true;
      bench.progress("host forwarded clock restarted");
    } else if (plan_.stop_rxc >= 0) {
      bench.phy_clock_running[plan_.stop_rxc] = true;
      bench.progress("RXC restarted");
    } else {
      bench.progress(plan_.name + " reset released, traffic waiting at its ports");
    }

    // Frames that had started before the domain runs again may be dropped on the ports it serves.
    for (unsigned p = 0; p < 4; ++p) {
      bool affected = plan_.core || plan_.link_retrains || plan_.domain == int(Bench::Rx0 + p) || plan_.stop_rxc == int(p);
      if (affected) bench.scoreboard().allow_receive_drops(p, bench.phy_symbols_taken[p] + 1);
    }
    return true;
  }

  void check_no_last_id(Bench& bench) {
    for (unsigned p = 0; p < 4; ++p) {
      if (bench.host().card_last_send_valid(p)) {
        bench.checks().fail("training", "after a core reset the card names send " +
                                            std::to_string(bench.host().card_last_send_id(p)) + " for port " +
                                            std::to_string(p));
      } else {
        bench.checks().pass("training");
      }
    }
  }

  // After a link loss alone the card names the last send that the host posted on each port.
  void check_last_id(Bench& bench) {
    for (unsigned p = 0; p < 4; ++p) {
      bool valid = bench.host().card_last_send_valid(p);
      uint16_t id = bench.host().card_last_send_id(p);
      if (valid && id == last_posted_[p]) {
        bench.checks().pass("training");
        continue;
      }
      char text[128];
      if (valid) {
        std::snprintf(text, sizeof text, "after the link loss the card names send 0x%04x as the last of port %u, the host posted 0x%04x last",
                      id, p, last_posted_[p]);
      } else {
        std::snprintf(text, sizeof text, "after the link loss the card names no last send for port %u, the host posted 0x%04x last", p,
                      last_posted_[p]);
      }
      bench.checks().fail("training", text);
    }
  }

  void check_counters(Bench& bench) {
    bench::Scoreboard& board = bench.scoreboard();
    for (unsigned p = 0; p < 4; ++p) {
      std::string port = " " + std::to_string(p);
      unsigned accepted = board.done_seen(p) + board.ended_seen(p);
      bench.check_register(port_register(p, 0x08), accepted, "SENDS_ACCEPTED" + port);
      bench.check_register(port_register(p, 0x0C), board.done_seen(p), "SENDS_DONE" + port);
      bench.check_register(port_register(p, 0x10), board.ended_seen(p), "SENDS_ABORTED" + port);
      bench.check_register(port_register(p, 0x14), 0, "POSTS_DROPPED" + port);
      bench.check_register(port_register(p, 0x18), board.frames_passed(p) + board.frames_lost(p), "FRAMES_SENT" + port);
      bench.check_rx_oversize(p);
    }
    if (plan_.link_retrains) {
      bench.check_register(0x010, plan_.core ? 1 : 2, "LINK_TRAININGS");
      bench.check_register(0x014, plan_.core ? 0 : 1, "LINK_FAULTS");
    }
    bench.check_register(0x00C, 0xF7, "STATUS link, PLLs and PHY clocks", 0xF7);
  }

  ResetPlan plan_;
  cases::Traffic traffic_;
  std::mt19937 random_;
  bool posting_ = false;
  bool receiving_ = false;
  double reset_at_ = 0.0;
  unsigned sram_burst_words_ = 0;
  bool stopped_ = false;
  std::set<uint16_t> encapsulated_flows_;
  std::map<uint16_t, uint16_t> flow_of_;
  cases::OuterCheck outer_;
  unsigned outer_at_reset_[4] = {};
  uint64_t received_at_reset_[4] = {};
  uint16_t last_posted_[4] = {};
  uint64_t statuses_due_[4] = {};
  bool after_reset_ = false;
  unsigned encapsulated_after_reset_[4] = {};
};

bench::ScenarioFactory plan(const ResetPlan& reset) {
  return [reset](Bench& bench) { return std::unique_ptr<bench::Scenario>(new ResetCase(bench, reset)); };
}

//                                name         domain            host   rxc  ns       link   abort  lost   core   encapsulated
bench::ScenarioRegistration core("reset_core", plan({"core", Bench::Core, false, -1, 2000, true, false, false, true, false}));
bench::ScenarioRegistration sram("reset_sram", plan({"sram", Bench::Sram, false, -1, 2000, false, false, false, false, false}));
bench::ScenarioRegistration gtx("reset_gtx", plan({"gtx", Bench::Gtx, false, -1, 2000, false, false, true, false, false}));
bench::ScenarioRegistration rx("reset_rx", plan({"rx1", Bench::Rx0 + 1, false, -1, 2000, false, false, false, false, false}));
bench::ScenarioRegistration link_rx("reset_link_rx", plan({"link_rx", Bench::LinkRx, false, -1, 2000, true, true, false, false, false}));
bench::ScenarioRegistration link_tx("reset_link_tx", plan({"link_tx", Bench::LinkTx, false, -1, 2000, true, true, false, false, false}));
bench::ScenarioRegistration link_clock("reset_link_clock", plan({"host clock", -1, true, -1, 5000, true, true, false, false, false}));

// the same resets with encapsulated flows open, in the upgrade image
bench::ScenarioRegistration vxlan_core("vxlan_reset_core", plan({"core", Bench::Core, false, -1, 2000, true, false, false, true, true}));
bench::ScenarioRegistration vxlan_gtx("vxlan_reset_gtx", plan({"gtx", Bench::Gtx, false, -1, 2000, false, false, true, false, true}));
bench::ScenarioRegistration vxlan_link_rx("vxlan_reset_link_rx",
                                          plan({"link_rx", Bench::LinkRx, false, -1, 2000, true, true, false, false, true}));

}  // namespace
