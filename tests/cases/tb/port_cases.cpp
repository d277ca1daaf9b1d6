// Port, template and receive cases
#include <memory>
#include <random>
#include <string>

#include "traffic.h"

namespace {

using bench::Bench;
using cases::port_register;

constexpr double kUs = 1000.0;

class PortCase : public cases::StepCase {
 public:
  explicit PortCase(uint32_t seed) : traffic_(seed), random_(seed) {
    every_tick = [this](Bench& b, double) {
      if (posting_) traffic_.keep_posting(b, 4);
      if (receiving_) keep_receiving(b);
    };
  }

 protected:
  void bring_up() {
    wait("waiting for the link", 200 * kUs, [](Bench& b) { return b.host().up(); });
    step("writing templates and MAC addresses", [this](Bench& b, double) {
      traffic_.write_templates(b);
      for (unsigned p = 0; p < 4; ++p) {
        uint64_t address = 0x02005E700000ull | p;
        b.mac_address[p] = address;
        b.host().register_write(port_register(p, 0x38), uint32_t(address >> 24 & 0xFF) | uint32_t(address >> 16 & 0xFF) << 8 |
                                                            uint32_t(address >> 8 & 0xFF) << 16 | uint32_t(address & 0xFF) << 24);
        b.host().register_write(port_register(p, 0x3C), uint32_t(address >> 40 & 0xFF) | uint32_t(address >> 32 & 0xFF) << 8);
      }
      b.check_register(cases::kTemplateWindow + 0x100 * 21, traffic_.templates[21].words[0], "flow 21 control word");
      return true;
    });
    wait("", 100 * kUs, [](Bench& b) { return b.register_reads_pending() == 0; });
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
                   std::to_string(b.scoreboard().ended_seen(p)) + " aborted or rejected, " +
                   std::to_string(b.scoreboard().received_seen(p)) + " frames received");
      return true;
    });
  }

  void registers_settle() {
    wait("", 100 * kUs, [](Bench& b) { return b.register_reads_pending() == 0; });
  }

  void check_send_counters(Bench& bench) {
    bench::Scoreboard& board = bench.scoreboard();
    for (unsigned p = 0; p < 4; ++p) {
      std::string port = " " + std::to_string(p);
      bench.check_register(port_register(p, 0x08), board.done_seen(p) + board.ended_seen(p), "SENDS_ACCEPTED" + port);
      bench.check_register(port_register(p, 0x0C), board.done_seen(p), "SENDS_DONE" + port);
      bench.check_register(port_register(p, 0x10), board.ended_seen(p), "SENDS_ABORTED" + port);
      bench.check_register(port_register(p, 0x18), board.frames_passed(p), "FRAMES_SENT" + port);
      bench.check_rx_oversize(p);
    }
  }

  // A frame every 4 to 12 us on each port that receives, paused while its partner is paused.
  void keep_receiving(Bench& bench) {
    for (unsigned p = 0; p < 4; ++p) {
      if (!receive_on[p] || paused[p] || bench.phy_receive[p].size() > 40) continue;
      std::uniform_int_distribution<unsigned> pick(0, 1u << 30);
      cases::ReceiveFrame spec;
      spec.ipv6 = pick(random_) % 2;
      spec.vlan = pick(random_) % 3 == 0;
      spec.udp = pick(random_) % 3 == 0;
      spec.payload = receive_payload ? receive_payload : pick(random_) % 1400;
      spec.seed = pick(random_) % 256;
      bench.send_to_card(p, cases::build_received(spec), true, true, receive_gap + pick(random_) % (receive_gap + 1));
      ++offered[p];
    }
  }

  cases::Traffic traffic_;
  std::mt19937 random_;
  bool posting_ = false;
  bool receiving_ = false;
  bool receive_on[4] = {true, true, true, true};
  bool paused[4] = {};
  unsigned receive_payload = 0;
  unsigned receive_gap = 500;
  unsigned offered[4] = {};
};

// RXC of port 2 stops in mid-send with reads outstanding, and restarts before their completions arrive.
class PhyStopCase : public PortCase {
 public:
  explicit PhyStopCase(Bench& bench) : PortCase(31) {
    bench.progress("PHY stop case: RXC of port 2 stops in mid-send, the other ports keep running");
    bring_up();
    step("sends and received frames on four ports, host round trip 6 us", [this](Bench& b, double) {
      b.host().settings().round_trip_ns = 6000.0;
      posting_ = receiving_ = true;
      return true;
    });
    pause_for("", 30 * kUs);
    wait("waiting for port 2 to have reads outstanding", 50 * kUs, [](Bench& b) { return b.host().pending_reads(2) >= 2; });
    step("stopping RXC 2 and holding every completion for 25 us", [this](Bench& b, double now) {
      b.scoreboard().allow_aborts(2, true);
      b.phy_clock_running[2] = false;
      receive_on[2] = false;
      b.scoreboard().allow_receive_drops(2, b.phy_symbols_taken[2] + 1);
      b.host().hold_completions(now + 25 * kUs);
      traffic_.enabled[2] = false;
      return true;
    });
    pause_for("", 8 * kUs);
    step("port 2 held: posting two sends to it", [this](Bench& b, double) {
      b.check_register(port_register(2, 0x04), 0x10000, "PORT_STATUS 2 flushing, clock stopped", 0x10001);
      b.check_register(0x00C, 0xB0, "STATUS PHY clocks", 0xF0);
      for (unsigned k = 0; k < 2; ++k) traffic_.post(b, 2, traffic_.random_send(2));
      return true;
    });
    pause_for("", 4 * kUs);
    step("restarting RXC 2 while its completions are still held", [](Bench& b, double) {
      b.phy_clock_running[2] = true;
      return true;
    });
    wait("", 200 * kUs, [](Bench& b) { return b.scoreboard().outstanding(2) == 0; });
    step("port 2 ended every send, waiting for its release", [](Bench& b, double) {
      b.scoreboard().allow_aborts(2, false);
      return true;
    });
    pause_for("", 10 * kUs);
    step("port 2 released: sending on it again", [this](Bench& b, double) {
      b.check_register(port_register(2, 0x04), 0x00001, "PORT_STATUS 2 running", 0x10001);
      traffic_.enabled[2] = true;
      receive_on[2] = true;
      return true;
    });
    pause_for("", 40 * kUs);
    drain(300 * kUs);
    step("checking counters", [this](Bench& b, double) {
      check_send_counters(b);
      return true;
    });
    registers_settle();
  }
};

// Host clock and every RXC drift fast, with traffic both ways.
class DriftCase : public PortCase {
 public:
  explicit DriftCase(Bench& bench) : PortCase(37) {
    bench.set_drift(150.0, 100.0, 25 * kUs);
    bench.progress("drift case: host clock 150 ppm and RXC 100 ppm, swinging every 25 us");
    bring_up();
    step("traffic both ways", [this](Bench&, double) {
      posting_ = receiving_ = true;
      receive_gap = 200;
      return true;
    });
    pause_for("", 200 * kUs);
    drain(300 * kUs);
    step("checking counters", [this](Bench& b, double) {
      check_send_counters(b);
      for (unsigned p = 0; p < 4; ++p) {
        b.check_register(port_register(p, 0x24), unsigned(b.scoreboard().received_seen(p)), "RX_FRAMES " + std::to_string(p));
        b.check_register(port_register(p, 0x2C), 0, "RX_FCS_ERRORS " + std::to_string(p));
      }
      return true;
    });
    registers_settle();
  }
};

// Flow 9 is rewritten from 54 to 58 header bytes in the middle of a 64 KB send.
class TemplateRewriteCase : public PortCase {
 public:
  explicit TemplateRewriteCase(Bench& bench) : PortCase(41) {
    bench.progress("template rewrite case: flow 9 rewritten under a 64 KB send in one fragment at an odd address");
    before_ = cases::flow_template(9, false, false, 0, 0, 1460);
    after_ = cases::flow_template(9, false, true, 0, 0, 1000);
    traffic_.templates[9] = before_;
    bring_up();
    step("posting the 64 KB send on port 1, and sends on flow 9 behind it on ports 1 and 2", [this](Bench& b, double) {
      b.post_send(1, traffic_.single(1, 9, 65536, 5));
      b.post_send_either(1, traffic_.single(1, 9, 3000, 3), after_);
      b.post_send(2, traffic_.single(2, 9, 20000, 7));
      b.post_send_either(2, traffic_.single(2, 9, 2500, 1), after_);
      return true;
    });
    wait("waiting for segment 2 of the long send", 200 * kUs, [](Bench& b) { return b.scoreboard().frames_seen(1) >= 2; });
    step("rewriting flow 9 with a VLAN tag and MSS 1000", [this](Bench& b, double) {
      b.write_template(9, after_);
      b.check_register(cases::kTemplateWindow + 0x100 * 9, after_.words[0], "flow 9 control word after the rewrite");
      b.check_register(cases::kTemplateWindow + 0x100 * 9 + 16, after_.words[4], "flow 9 word 4 after the rewrite");
      return true;
    });
    registers_settle();
    step("posting sends on flow 9 after the rewrite on ports 0, 1 and 2", [this](Bench& b, double) {
      for (unsigned p = 0; p < 3; ++p) b.post_send(p, traffic_.single(p, 9, 4000, p + 1));
      return true;
    });
    drain(700 * kUs);
    step("checking counters", [this](Bench& b, double) {
      check_send_counters(b);
      return true;
    });
    registers_settle();
  }

 private:
  tso::Template before_, after_;
};

// Port 0 is kept busy by held completions while descriptors are posted until its queue is full.
class QueueFullCase : public PortCase {
 public:
  explicit QueueFullCase(Bench& bench) : PortCase(43) {
    bench.progress("queue full case: a descriptor posted into port 0's full queue");
    bring_up();
    step("holding completions for 80 us, posting 8 KB in sixteen reads", [this](Bench& b, double now) {
      b.host().hold_completions(now + 80 * kUs);
      tso::Descriptor d = traffic_.descriptor(0, 21);
      for (unsigned f = 0; f < 16; ++f) {
        d.fragments.push_back({traffic_.place(0, 512, f % 8), 512});
        d.total_length += 512;
      }
      traffic_.post(b, 0, d);
      last_accepted_ = d.send_id;
      return true;
    });
    step("posting one at a time until PORT_STATUS shows 16 queued", [this](Bench& b, double) {
      if (reading_) return false;
      if (queued_ >= 16) return true;
      if (traffic_.posted[0] > 24) {
        b.checks().fail("queue", "port 0 never shows 16 descriptors queued");
        return true;
      }
      tso::Descriptor d = traffic_.single(0, 22, 100 + traffic_.posted[0], 3);
      traffic_.post(b, 0, d);
      last_accepted_ = d.send_id;
      reading_ = true;
      b.host().register_read(port_register(0, 0x04), [this](uint32_t value) {
        queued_ = (value >> 8) & 0x1F;
        reading_ = false;
      });
      return false;
    });
    step("posting one more descriptor, which must be dropped", [this](Bench& b, double) {
      tso::Descriptor extra = traffic_.single(0, 22, 777, 1);
      b.progress("queue full after " + std::to_string(traffic_.posted[0]) + " posts, posting send " +
                 std::to_string(extra.send_id) + " with no expectation");
      b.host().post_write(0x010000, tso::encode_descriptor(extra));
      b.check_register(port_register(0, 0x14), 1, "POSTS_DROPPED 0");
      b.check_register(port_register(0, 0x20), 0x10000u | last_accepted_, "LAST_SEND_ID 0");
      b.check_register(port_register(0, 0x08), traffic_.posted[0], "SENDS_ACCEPTED 0");
      b.check_register(port_register(0, 0x04), 16 << 8, "PORT_STATUS 0 queued", 0x1F00);
      return true;
    });
    registers_settle();
    step("releasing completions", [](Bench& b, double now) {
      b.host().hold_completions(now);
      return true;
    });
    drain(400 * kUs);
    step("checking counters", [this](Bench& b, double) {
      check_send_counters(b);
      b.check_register(port_register(0, 0x14), 1, "POSTS_DROPPED 0 at the end");
      return true;
    });
    registers_settle();
  }

 private:
  unsigned queued_ = 0;
  bool reading_ = false;
  uint16_t last_accepted_ = 0;
};

// Frames of every kind into the card, checked against the model's receive check.
class ReceiveCase : public PortCase {
 public:
  explicit ReceiveCase(Bench& bench) : PortCase(47) {
    bench.progress("receive case: frames of every kind on four ports, and a PAUSE into port 3");
    bring_up();
    step("queueing frames", [this](Bench& b, double) {
      for (unsigned p = 0; p < 4; ++p) queue_kinds(b, p);
      return true;
    });
    wait("", 300 * kUs, [](Bench& b) {
      for (unsigned p = 0; p < 4; ++p)
        if (b.scoreboard().received_waiting(p) || !b.phy_receive[p].empty()) return false;
      return true;
    });
    step("checking receive counters", [this](Bench& b, double) {
      for (unsigned p = 0; p < 4; ++p) {
        std::string port = " " + std::to_string(p);
        b.check_register(port_register(p, 0x24), delivered_[p], "RX_FRAMES" + port);
        b.check_register(port_register(p, 0x28), 0, "RX_DROPPED" + port);
        b.check_register(port_register(p, 0x2C), bad_fcs_[p], "RX_FCS_ERRORS" + port);
        b.check_register(port_register(p, 0x30), 0, "PAUSE_RECEIVED" + port);
        b.check_rx_oversize(p);
      }
      return true;
    });
    registers_settle();

    // PAUSE of 100 quanta (51.2 us) into port 3 ahead of a send
    step("PAUSE of 100 quanta into port 3, then a send on port 3", [this](Bench& b, double) {
      std::vector<uint8_t> pause = {0x01, 0x80, 0xC2, 0x00, 0x00, 0x01, 0x02, 0x00, 0x5E, 0x40, 0x00, 0x03,
                                    0x88, 0x08, 0x00, 0x01, 0x00, 100};
      pause.resize(60, 0);
      b.send_to_card(3, pause, true, false);
      b.post_send(3, traffic_.single(3, 21, 3000, 2));
      frames_before_ = b.scoreboard().frames_seen(3);
      return true;
    });
    pause_for("", 40 * kUs);
    step("", [this](Bench& b, double) {
      if (b.scoreboard().frames_seen(3) == frames_before_) {
        b.checks().pass("pause");
      } else {
        b.checks().fail("pause", "port 3 sent a frame within 40 us of a PAUSE of 51.2 us");
      }
      return true;
    });
    drain(200 * kUs);
    step("checking PAUSE_RECEIVED", [this](Bench& b, double) {
      b.check_register(port_register(3, 0x30), 1, "PAUSE_RECEIVED 3");
      b.check_register(port_register(3, 0x24), delivered_[3], "RX_FRAMES 3 after PAUSE");
      return true;
    });
    registers_settle();
  }

 private:
  void queue_kinds(Bench& bench, unsigned port) {
    std::vector<cases::ReceiveFrame> kinds;
    auto add = [&](cases::ReceiveFrame spec) {
      spec.seed = uint8_t(kinds.size() * 13 + port);
      kinds.push_back(spec);
    };
    cases::ReceiveFrame f;
    add(f);                                                  // IPv4 TCP
    f.udp = true; add(f);                                    // IPv4 UDP
    f.zero_udp_checksum = true; add(f);                      // IPv4 UDP, no checksum
    f = {}; f.ipv6 = true; add(f);                           // IPv6 TCP
    f.udp = true; add(f);                                    // IPv6 UDP
    f = {}; f.vlan = true; add(f);                           // VLAN IPv4 TCP
    f.ipv6 = true; f.udp = true; add(f);                     // VLAN IPv6 UDP
    f = {}; f.ip_options = 12; add(f);                       // IPv4 options
    f = {}; f.bad_ip_checksum = true; add(f);                // bad IPv4 header checksum
    f = {}; f.bad_l4_checksum = true; add(f);                // bad TCP checksum
    f = {}; f.udp = true; f.bad_l4_checksum = true; add(f);  // bad UDP checksum
    f = {}; f.ipv6 = true; f.bad_l4_checksum = true; add(f);
    f = {}; f.fragment = true; add(f);                       // IPv4 fragment
    f = {}; f.ipv6 = true; f.next_header = 58; add(f);       // ICMPv6
    f = {}; f.payload = 0; add(f);                           // padded to 60 bytes
    f = {}; f.udp = true; f.payload = 1; add(f);
    f = {}; f.payload = 1460; add(f);                        // 1,514 bytes
    f = {}; f.vlan = true; f.payload = 1460; add(f);         // 1,518 bytes
    f = {}; f.ipv6 = true; f.payload = 1440; add(f);

    for (size_t k = 0; k < kinds.size(); ++k) {
      std::vector<uint8_t> frame = cases::build_received(kinds[k]);
      bench.send_to_card(port, frame);
      ++delivered_[port];

      // a bad FCS after every fourth frame
      if (k % 4 == 3) {
        bench.send_to_card(port, frame, false);
        ++bad_fcs_[port];
      }
    }

    // ARP, not IP
    std::vector<uint8_t> arp = {0xFF, 0xFF, 0xFF, 0xFF, 0xFF, 0xFF, 0x02, 0x00, 0x5E, 0x30, 0x00, uint8_t(port), 0x08, 0x06};
    arp.resize(60, 0x11);
    bench.send_to_card(port, arp);
    ++delivered_[port];
  }

  unsigned delivered_[4] = {};
  unsigned bad_fcs_[4] = {};
  uint64_t frames_before_ = 0;
};

// Receive credits are withheld until every port sends PAUSE. Port 3's partner ignores PAUSE.
class PauseCase : public PortCase {
 public:
  explicit PauseCase(Bench& bench) : PortCase(53) {
    bench.progress("PAUSE case: host receive credits withheld until each port sends PAUSE");
    bench.host().settings().receive_buffer_words = 1024;
    bench.on_pause = [this](unsigned port, uint16_t quanta) {
      if (port < 3) paused[port] = quanta != 0;
      if (quanta != 0) pause_on_[port] = true;
      if (quanta == 0 && pause_on_[port]) released_[port] = true;
    };
    bring_up();
    step("withholding receive credits, line-rate frames into every port", [this](Bench& b, double) {
      b.host().withhold_receive_credits(true);
      receive_payload = 1400;
      receive_gap = 12;
      receiving_ = true;
      return true;
    });
    wait("waiting for PAUSE on every port", 300 * kUs, [this](Bench&) {
      return pause_on_[0] && pause_on_[1] && pause_on_[2] && pause_on_[3];
    });
    pause_for("", 20 * kUs);
    step("releasing receive credits", [this](Bench& b, double) {
      b.host().withhold_receive_credits(false);
      receiving_ = false;

      // Port 3 ignored PAUSE, so some of its frames found no room.
      b.scoreboard().allow_receive_drops(3, b.phy_symbols_queued(3));
      return true;
    });
    wait("waiting for PAUSE release on every port", 200 * kUs, [this](Bench&) {
      return released_[0] && released_[1] && released_[2] && released_[3];
    });
    wait("", 300 * kUs, [](Bench& b) { return b.scoreboard().idle(); });

    // let the frames that port 3 may still deliver arrive before the counters are read
    pause_for("", 30 * kUs);
    step("checking counters", [this](Bench& b, double) {
      for (unsigned p = 0; p < 4; ++p) {
        std::string port = " " + std::to_string(p);
        b.check_register(port_register(p, 0x24), unsigned(b.scoreboard().received_seen(p)), "RX_FRAMES" + port);
        b.check_register(port_register(p, 0x34), b.pauses_seen(p), "PAUSE_SENT" + port);
        if (p < 3) b.check_register(port_register(p, 0x28), 0, "RX_DROPPED" + port);
        b.check_rx_oversize(p);
      }
      unsigned dropped = offered[3] - unsigned(b.scoreboard().received_seen(3));
      b.progress("port 3 dropped " + std::to_string(dropped) + " of " + std::to_string(offered[3]) + " frames");
      b.check_register(port_register(3, 0x28), dropped, "RX_DROPPED 3");
      return true;
    });
    registers_settle();
  }

 private:
  bool pause_on_[4] = {};
  bool released_[4] = {};
};

template <typename Case>
bench::ScenarioFactory make() {
  return [](Bench& bench) { return std::unique_ptr<bench::Scenario>(new Case(bench)); };
}

bench::ScenarioRegistration phy_stop("phy_stop", make<PhyStopCase>());
bench::ScenarioRegistration drift("drift", make<DriftCase>());
bench::ScenarioRegistration template_rewrite("template_rewrite", make<TemplateRewriteCase>());
bench::ScenarioRegistration queue_full("queue_full", make<QueueFullCase>());
bench::ScenarioRegistration receive("receive", make<ReceiveCase>());
bench::ScenarioRegistration pause("pause", make<PauseCase>());

}  // namespace
