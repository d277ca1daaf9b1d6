// Transmit enable cases
#include <algorithm>
#include <cmath>
#include <cstdint>
#include <map>
#include <memory>
#include <string>
#include <vector>

#include "long_common.h"

namespace {

using namespace long_run;

constexpr double kBound = 500.0;
constexpr double kPauseFrame = 84 * 8.0;
constexpr uint32_t kEnabled = 0x3, kDisabled = 0x2;
constexpr uint16_t kSmallFlow = 30, kJumboFlow = 31;
constexpr uint64_t kFifoWords = 4096;

// A PAUSE frame from a port's partner, without FCS
std::vector<uint8_t> pause_frame(unsigned port, uint16_t quanta) {
  std::vector<uint8_t> frame = {0x01, 0x80, 0xC2, 0x00, 0x00, 0x01, 0x02, 0x00, 0x5E, 0x40, 0x00, uint8_t(port),
                                0x88, 0x08, 0x00, 0x01, uint8_t(quanta >> 8), uint8_t(quanta)};
  frame.resize(60, 0);
  return frame;
}

// Common parts: send frame starts and bytes at the pins, PAUSE from the card, partners that honor
// PAUSE, PORT_CONTROL writes timed at the card's link receive pins, and the statuses of each send
class TxenBase : public LongBase {
 public:
  TxenBase(Bench& bench, double warmup_us) : LongBase(bench, warmup_us), traffic_(71) {
    auto frames = bench.on_frame;
    bench.on_frame = [this, frames](unsigned port, size_t bytes, double start) {
      frames(port, bytes, start);
      starts_[port].push_back(start);
      lengths_[port].push_back(uint32_t(bytes));
    };
    bench.on_frame_bytes = [this](unsigned port, const std::vector<uint8_t>& body, double) {
      bytes_seen_[port] += uint32_t(body.size() - 4);
    };
    bench.on_pause = [this, &bench](unsigned port, uint16_t quanta) {
      paused_[port] = quanta != 0;
      if (quanta != 0) pause_times_[port].push_back(bench.now());
    };
    auto statuses = bench.host().on_status;
    bench.host().on_status = [this, statuses, &bench](uint64_t word) {
      unsigned port = unsigned(word >> 62);
      uint16_t id = uint16_t(word >> 44);
      Arrival arrival = {id, unsigned(word >> 60 & 3), unsigned(uint16_t(word >> 28)), bench.now()};
      if (results_[port].count(id) == 0) arrivals_[port].push_back(arrival);
      results_[port][id] = {arrival.result, arrival.segments};
      statuses(word);
    };
    every_tick = [this](Bench& b, double now) {
      if (posting_) stream_.keep_full(b);
      if (receiving_) keep_partners(b);
      time_offers(b, now);
    };
    bench.phy_reset_stops_clock = true;

    // Planted fault: the case writes PORT_CONTROL without clearing transmit enable
    keep_enabled_ = bench.option("plant_txen_unchanged", 0.0) != 0;
  }

 protected:
  // Maximum frames back to back into every receiving port, none while its card asks for PAUSE
  void keep_partners(Bench& bench) {
    for (unsigned p = 0; p < 4; ++p)
      while (receive_on_[p] && !paused_[p] && bench.phy_receive[p].size() < 200) offer(bench, p, partner_frame(p));
  }

  void write_templates() {
    step("writing the 1,500-MTU and jumbo flows", [](Bench& b, double) {
      b.write_template(kSmallFlow, cases::flow_template(kSmallFlow, false, false, 0, 0, 1460));
      b.write_template(kJumboFlow, cases::flow_template(kJumboFlow, false, false, 0, 0, 8960));
      b.check_register(cases::kTemplateWindow + 0x100 * kJumboFlow, cases::flow_template(kJumboFlow, false, false, 0, 0, 8960).words[0],
                       "jumbo flow control word");
      return true;
    });
    settle();
  }

  // Write PORT_CONTROL and keep the end of the write packet's trailer at the card's pins.
  void write_control(Bench& bench, unsigned port, uint32_t value, double* at) {
    if (keep_enabled_ && value == kDisabled) value = kEnabled;
    *at = -1.0;
    bench.host().register_write(port_register(port, 0x00), value, [at](double end) { *at = end; });
  }

  void wait_written(double* at) {
    wait("", 50 * kUs, [at](Bench& b) { return *at >= 0.0 && b.now() > *at + kBound; });
  }

  tso::Descriptor single(Bench& bench, unsigned port, uint16_t flow, unsigned length) {
    tso::Descriptor d = traffic_.single(port, flow, length, 3);
    bench.post_send(port, d);
    return d;
  }

  unsigned starts_between(unsigned port, double from, double to) const {
    return unsigned(std::count_if(starts_[port].begin(), starts_[port].end(), [&](double t) { return t >= from && t < to; }));
  }

  // No send frame starts later than the bound after the write that cleared the bit, until `to`.
  void check_stopped(Bench& bench, const std::string& where, unsigned port, double cleared, double to) {
    unsigned late = starts_between(port, cleared + kBound, to);
    std::string text = where + format(": %.0f send frames started from 0.5 us after the write to %.1f us later", late,
                                      (to - cleared) / kUs);
    if (late == 0) {
      bench.checks().pass("transmit enable");
      bench.progress(text);
    } else {
      bench.checks().fail("transmit enable", text + ", none allowed while transmit enable is clear");
    }
  }

  // The first waiting frame starts within the bound after the write that set the bit, or after a PAUSE
  // frame of the port that was on the wire then.
  double check_resumed(Bench& bench, const std::string& where, unsigned port, double set) {
    auto first = std::lower_bound(starts_[port].begin(), starts_[port].end(), set);
    double limit = set + kBound;
    for (double t : pause_times_[port])
      if (t > set - kPauseFrame && t < set + kBound) limit = std::max(limit, t + kPauseFrame + 12 * 8.0);
    if (first == starts_[port].end()) {
      bench.checks().fail("transmit enable", where + ": no send frame started after the write that set transmit enable");
      return set;
    }
    std::string text = where + format(": first send frame %.3f us after the end of the write packet, bound %.3f us",
                                      (*first - set) / kUs, (limit - set) / kUs);
    if (*first <= limit) {
      bench.checks().pass("transmit enable");
      bench.progress("figure " + text);
    } else {
      bench.checks().fail("transmit enable", text);
    }
    return *first;
  }

  void check_status(Bench& bench, unsigned port, const tso::Descriptor& d, unsigned result, unsigned segments) {
    static const char* const names[] = {"none", "done", "aborted", "rejected"};
    auto entry = results_[port].find(d.send_id);
    char id[16];
    std::snprintf(id, sizeof id, "0x%04x", d.send_id);
    std::string text = "port " + std::to_string(port) + " send " + id;
    if (entry == results_[port].end()) {
      bench.checks().fail("transmit enable", text + ": no status, expected " + names[result]);
      return;
    }
    text += std::string(": ") + names[entry->second.first & 3] + " with " + std::to_string(entry->second.second) + " segments";
    if (entry->second.first == result && entry->second.second == segments) {
      bench.checks().pass("transmit enable");
      bench.progress(text);
    } else {
      bench.checks().fail("transmit enable", text + ", expected " + names[result] + " with " + std::to_string(segments));
    }
  }

  // Poll PORT_STATUS until the port runs again: clock running, not flushing.
  void wait_released(unsigned port) {
    auto state = std::make_shared<std::pair<bool, double>>(false, 0.0);
    auto reading = std::make_shared<bool>(false);
    wait("waiting for port " + std::to_string(port) + " to be released", 200 * kUs, [=](Bench& b) {
      if (state->first) return true;
      if (!*reading && b.now() >= state->second) {
        *reading = true;
        b.host().register_read(port_register(port, 0x04), [=, &b](uint32_t value) {
          *reading = false;
          state->second = b.now() + 2 * kUs;
          state->first = (value & 0x10001) == 0x00001;
        });
      }
      return false;
    });
  }

  // A send's status is sent once its last segment is whole in the transmit FIFO, and no frame leaves
  // while the bit is clear. A send is therefore done before the set only if its frames that had not
  // started 0.5 us after the clear, with those of earlier sends behind the same stop, fit the FIFO's
  // 4,096 words. Frames are mapped to sends by the segment counts of the statuses in queue order, so
  // this runs once every frame and status of the port has been seen.
  void check_held_statuses(Bench& bench, const std::string& where, unsigned port, double cleared, double set) {
    const std::vector<uint32_t>& lengths = lengths_[port];
    size_t held_from = size_t(std::lower_bound(starts_[port].begin(), starts_[port].end(), cleared + kBound) - starts_[port].begin());
    uint64_t end = 0, segments = 0;
    for (const Arrival& arrival : arrivals_[port]) segments += arrival.segments;
    if (segments != lengths.size()) {
      bench.checks().fail("transmit enable", where + format(": %.0f send frames at the pins against %.0f segments in the "
                                                            "statuses, so the statuses held by the stop cannot be judged",
                                                            double(lengths.size()), double(segments)));
      return;
    }

    // Judge each done status against the frames still waiting behind the stop up to its send's last
    unsigned larger = 0, reported = 0;
    for (const Arrival& arrival : arrivals_[port]) {
      uint64_t first = std::max<uint64_t>(end, held_from);
      end += arrival.segments;
      uint64_t words = 0, frames = end > first ? end - first : 0;
      for (size_t k = held_from; k < end; ++k) words += (lengths[k] - 4 + 3) / 4;
      bool clear = arrival.time >= cleared && arrival.time < set;
      bool larger_than_fifo = words > kFifoWords;
      reported += clear;
      if (arrival.result != 1 || arrival.time < cleared || (!larger_than_fifo && !clear)) continue;

      char id[16];
      std::snprintf(id, sizeof id, "0x%04x", arrival.send_id);
      std::string text = where + " send " + id +
                         format(": %.0f of its frames not started 0.5 us after the clear, %.0f words with those ahead of it "
                                "against the %.0f-word transmit FIFO, done at the host %.1f us ",
                                double(frames), double(words), double(kFifoWords), std::abs(arrival.time - set) / kUs);
      text += arrival.time < set ? "before the write that set the bit" : "after the write that set the bit";
      larger += larger_than_fifo;
      if (larger_than_fifo && clear) {
        bench.checks().fail("transmit enable", text + ", which needs its last segment in the FIFO while no frame may leave");
      } else {
        bench.checks().pass("transmit enable");
        bench.progress("figure " + text);
      }
    }
    bench.progress(where + format(": %.0f statuses reached the host in the %.1f us from the clear to the set", double(reported),
                                  (set - cleared) / kUs));
    if (larger == 0)
      bench.checks().fail("transmit enable", where + ": no done send had more frames behind the stop than the transmit FIFO "
                                                     "holds, so the wait of its status was not judged");
  }

  void check_send_counters(Bench& bench, unsigned port) {
    bench.check_register(port_register(port, 0x1C), bytes_seen_[port], "BYTES_SENT " + std::to_string(port));
    bench.check_register(port_register(port, 0x28), 0, "RX_DROPPED " + std::to_string(port));
    bench.check_register(port_register(port, 0x00), kEnabled, "PORT_CONTROL " + std::to_string(port));
  }

  cases::Traffic traffic_;
  std::vector<double> starts_[4];
  std::vector<double> pause_times_[4];
  uint32_t bytes_seen_[4] = {};
  bool paused_[4] = {};
  bool keep_enabled_ = false;
  std::map<uint16_t, std::pair<unsigned, unsigned>> results_[4];

  // First status of each send at the host, in arrival order, and every send frame's length with FCS
  struct Arrival {
    uint16_t send_id;
    unsigned result, segments;
    double time;
  };
  std::vector<Arrival> arrivals_[4];
  std::vector<uint32_t> lengths_[4];
};

// Transmit enable cleared on one port in the middle of a 64 KB send, with line rate both ways on
// every port, and set again
class TxenStopCase : public TxenBase {
 public:
  explicit TxenStopCase(Bench& bench) : TxenBase(bench, 80.0) {
    stream_.fragment_bytes = 4096;
    stream_.fragments = 16;
    stream_.depth = 2;
    bench.progress("transmit enable stop case: port 1 stopped in the middle of a 64 KB send for the time its receive buffer "
                   "takes to ask for PAUSE, then started again, with line rate both ways on every port");
    bring_up();
    step("64 KB sends and received frames at line rate on every port", [this](Bench&, double) {
      posting_ = receiving_ = true;
      return true;
    });
    pause_for("", warmup_);

    // Stop about 14 frames before the end of the send. They overfill the transmit FIFO, so its status
    // must wait for the bit, and a status that does not wait reaches the host before the set.
    wait("waiting for the last third of a 64 KB send on port 1", 800 * kUs, [](Bench& b) {
      uint64_t seen = b.scoreboard().frames_seen(kPort);
      return seen % 45 >= 31 && seen % 45 <= 33;
    });
    step("clearing transmit enable of port 1 and withholding host receive credits", [this](Bench& b, double now) {
      asked_ = now;
      write_control(b, kPort, kDisabled, &cleared_);
      b.host().withhold_receive_credits(true);
      b.progress(format("port 1 has sent %.0f frames", double(b.scoreboard().frames_seen(kPort))));
      return true;
    });
    wait_written(&cleared_);
    wait("waiting for PAUSE from port 1", 400 * kUs, [this](Bench&) {
      return std::any_of(pause_times_[kPort].begin(), pause_times_[kPort].end(), [this](double t) { return t > cleared_; });
    });
    step("returning the credits", [this](Bench& b, double now) {
      b.host().withhold_receive_credits(false);
      b.progress(format("PAUSE from port 1 %.1f us after the write", (pause_times_[kPort].back() - cleared_) / kUs));
      return true;
    });
    pause_for("", 10 * kUs);
    step("setting transmit enable of port 1", [this](Bench& b, double) {
      write_control(b, kPort, kEnabled, &set_);
      return true;
    });
    wait_written(&set_);
    pause_for("", 80 * kUs);
    step("judging the stop and the line rate", [this](Bench& b, double now) {
      check_stopped(b, "port 1", kPort, cleared_, set_);
      unsigned pauses = b.pauses_seen(kPort, cleared_, set_);
      if (pauses >= 1) {
        b.checks().pass("transmit enable");
        b.progress(format("port 1 sent %.0f PAUSE frames while stopped", pauses));
      } else {
        b.checks().fail("transmit enable", "port 1 sent no PAUSE frame while stopped, with its receive buffer filling");
      }
      double first = check_resumed(b, "port 1", kPort, set_);
      b.judge_line_rate("port 1 after transmit enable set", kPort, first, now, 1.0);
      b.judge_line_rate("port 1 before transmit enable cleared", kPort, asked_ - 60 * kUs, asked_, 1.0);
      for (unsigned p = 0; p < 4; ++p)
        if (p != kPort) b.judge_line_rate("port " + std::to_string(p), p, asked_ - 60 * kUs, now, 1.0);
      return true;
    });
    step("partners stop sending", [this](Bench&, double) {
      for (bool& on : receive_on_) on = false;
      return true;
    });
    drain(2000 * kUs);
    step("judging the statuses held by the stop", [this](Bench& b, double) {
      check_held_statuses(b, "port 1", kPort, cleared_, set_);
      return true;
    });
    step("checking counters", [this](Bench& b, double) {
      check_counters(b, false, 1, 0);
      for (unsigned p = 0; p < 4; ++p) check_send_counters(b, p);
      return true;
    });
    settle();
  }

 private:
  static constexpr unsigned kPort = 1;
  double asked_ = 0.0, cleared_ = -1.0, set_ = -1.0;
};

// A port flush while transmit enable is clear, frames waiting in the transmit FIFO and the copy of
// a jumbo frame waiting for room
class TxenFlushCase : public TxenBase {
 public:
  explicit TxenFlushCase(Bench& bench) : TxenBase(bench, 0.0) {
    bench.progress("transmit enable flush case: port 2 stopped with nine frames in its transmit FIFO and a jumbo copy "
                   "waiting, then flushed through its PHY reset");
    bring_up();
    write_templates();
    step("clearing transmit enable of port 2", [this](Bench& b, double) {
      write_control(b, kPort, kDisabled, &cleared_);
      return true;
    });
    wait_written(&cleared_);
    step("posting nine 1,500-byte frames, a 20,000-byte jumbo send and a 3,000-byte send to port 2", [this](Bench& b, double) {
      b.scoreboard().allow_aborts(kPort, true);
      waiting_ = single(b, kPort, kSmallFlow, 9 * 1460);
      cut_ = single(b, kPort, kJumboFlow, 20000);
      queued_ = single(b, kPort, kSmallFlow, 3000);
      return true;
    });
    wait("waiting for the jumbo copy to pass its 512th word", 100 * kUs, [](Bench& b) { return b.copying_jumbo(kPort); });
    pause_for("", 5 * kUs);
    step("asserting the reset of PHY 2", [this](Bench& b, double now) {
      check_stopped(b, "port 2 before the flush", kPort, cleared_, now);
      check_status(b, kPort, waiting_, 1, 9);
      b.host().register_write(0x028, 1u << kPort);
      return true;
    });
    wait("waiting for the aborted statuses", 60 * kUs, [](Bench& b) { return b.scoreboard().outstanding(kPort) == 0; });
    step("releasing the reset of PHY 2", [this](Bench& b, double) {
      check_status(b, kPort, cut_, 2, 0);
      check_status(b, kPort, queued_, 2, 0);
      b.scoreboard().allow_aborts(kPort, false);
      b.host().register_write(0x028, 0);
      return true;
    });
    wait_released(kPort);
    step("port 2 released with transmit enable clear", [this](Bench& b, double now) {
      check_stopped(b, "port 2 after the flush", kPort, cleared_, now);
      b.check_register(port_register(kPort, 0x00), kDisabled, "PORT_CONTROL 2 kept");
      write_control(b, kPort, kEnabled, &set_);
      return true;
    });
    wait_written(&set_);
    wait("waiting for the nine frames", 200 * kUs, [](Bench& b) { return b.scoreboard().frames_seen(kPort) >= 9; });
    step("judging the nine frames, then more sends on port 2", [this](Bench& b, double now) {
      double first = check_resumed(b, "port 2", kPort, set_);
      b.judge_line_rate("port 2 frames left in its FIFO", kPort, first, now + 1 * kUs, 1.0);
      single(b, kPort, kJumboFlow, 9000);
      single(b, kPort, kSmallFlow, 5000);
      return true;
    });
    drain(300 * kUs);
    step("checking counters", [this](Bench& b, double) {
      check_counters(b, false, 1, 0);
      check_send_counters(b, kPort);
      return true;
    });
    settle();
  }

 private:
  static constexpr unsigned kPort = 2;
  double cleared_ = -1.0, set_ = -1.0;
  tso::Descriptor waiting_, cut_, queued_;
};

// Transmit enable cleared after the abort: a link loss while a received PAUSE holds port 3, and a
// stopped RXC on port 1 with the bit cleared 1 us after the flush
class TxenClearAfterAbortCase : public TxenBase {
 public:
  explicit TxenClearAfterAbortCase(Bench& bench) : TxenBase(bench, 0.0) {
    bench.progress("transmit enable clear after abort case: a copy waiting behind a received PAUSE is aborted by a link loss "
                   "on port 3 and by a stopped RXC on port 1, and transmit enable is cleared after each abort");
    bring_up();
    write_templates();

    // Link loss with port 3 held by its partner's PAUSE
    hold_and_fill(3);
    step("holding host posts", [](Bench&, double) { return true; });
    wait("", 50 * kUs, [](Bench& b) { return b.host().posted_backlog() == 0 && !b.host().posted_in_flight(); });
    step("inverting lane 3 of the card at the host receiver for 2 us", [](Bench& b, double now) {
      b.scoreboard().allow_aborts(true);
      b.host().expect_link_faults(true);
      b.host().corrupt_receive_lane(3, now + 2 * kUs);
      return true;
    });
    wait("waiting for the link to go down and train again", 1000 * kUs, [this](Bench& b) {
      if (!b.host().up()) went_down_ = true;
      return went_down_ && b.host().up();
    });
    step("link up: clearing transmit enable of port 3", [this](Bench& b, double) {
      write_control(b, 3, kDisabled, &cleared_[3]);
      return true;
    });
    wait_written(&cleared_[3]);
    ended(3, 30 * kUs);
    resume(3);

    // PHY clock stop on port 1 with the bit cleared 1 us after the flush begins
    hold_and_fill(1);
    step("stopping RXC 1", [](Bench& b, double) {
      b.scoreboard().allow_aborts(1, true);
      b.phy_clock_running[1] = false;
      return true;
    });
    auto flushing = std::make_shared<bool>(false), reading = std::make_shared<bool>(false);
    wait("waiting for port 1 to flush", 50 * kUs, [=](Bench& b) {
      if (!*reading && !*flushing) {
        *reading = true;
        b.host().register_read(port_register(1, 0x04), [=](uint32_t value) {
          *reading = false;
          *flushing = (value & 0x10000) != 0;
        });
      }
      return *flushing;
    });
    pause_for("", 1 * kUs);
    step("clearing transmit enable of port 1", [this](Bench& b, double) {
      write_control(b, 1, kDisabled, &cleared_[1]);
      return true;
    });
    wait_written(&cleared_[1]);
    ended(1, 30 * kUs);
    step("restarting RXC 1", [](Bench& b, double) {
      b.phy_clock_running[1] = true;
      return true;
    });
    wait_released(1);
    resume(1);

    drain(400 * kUs);
    step("checking counters", [this](Bench& b, double) {
      check_counters(b, false, 2, 1);
      for (unsigned p : {1u, 3u}) check_send_counters(b, p);
      return true;
    });
    settle();
  }

 private:
  // A PAUSE of 0xFFFF quanta into the port, then nine 1,500-byte frames and a jumbo send, whose copy
  // waits for room in the full transmit FIFO
  void hold_and_fill(unsigned port) {
    std::string name = std::to_string(port);
    step("PAUSE into port " + name + ", then sends that fill its transmit FIFO", [this, port](Bench& b, double) {
      b.send_to_card(port, pause_frame(port, 0xFFFF), true, false);
      frames_at_[port] = b.scoreboard().frames_seen(port);
      return true;
    });
    pause_for("", 2 * kUs);
    step("", [this, port](Bench& b, double) {
      waiting_[port] = single(b, port, kSmallFlow, 9 * 1460);
      cut_[port] = single(b, port, kJumboFlow, 20000);
      return true;
    });
    wait("waiting for the jumbo copy of port " + name + " to pass its 512th word", 100 * kUs,
         [port](Bench& b) { return b.copying_jumbo(port); });
    pause_for("", 5 * kUs);
    step("", [this, port](Bench& b, double) {
      if (b.scoreboard().frames_seen(port) == frames_at_[port]) {
        b.checks().pass("pause");
      } else {
        b.checks().fail("pause", "port " + std::to_string(port) + " sent a frame while its partner's PAUSE held it");
      }
      return true;
    });
  }

  // Every send ends with one status while the bit stays clear: the copy waiting for room is cut.
  void ended(unsigned port, double limit) {
    wait("waiting for every status of port " + std::to_string(port) + " with transmit enable clear", limit,
         [port](Bench& b) { return b.scoreboard().outstanding(port) == 0; });
    step("", [this, port](Bench& b, double now) {
      check_status(b, port, waiting_[port], 1, 9);
      check_status(b, port, cut_[port], 2, 0);
      check_stopped(b, "port " + std::to_string(port), port, cleared_[port], now);
      b.scoreboard().allow_aborts(port, false);
      b.host().expect_link_faults(false);
      return true;
    });
  }

  // A send behind the stop, then the partner's PAUSE released and the bit set: the waiting frames leave whole.
  void resume(unsigned port) {
    step("port " + std::to_string(port) + " released: a send behind the stop, PAUSE released, transmit enable set",
         [this, port](Bench& b, double) {
           b.check_register(port_register(port, 0x00), kDisabled, "PORT_CONTROL " + std::to_string(port) + " kept");
           single(b, port, kSmallFlow, 4000);
           b.send_to_card(port, pause_frame(port, 0), true, false);
           return true;
         });
    pause_for("", 3 * kUs);
    step("", [this, port](Bench& b, double) {
      write_control(b, port, kEnabled, &set_[port]);
      return true;
    });
    wait_written(&set_[port]);
    wait("", 200 * kUs, [this, port](Bench& b) { return b.scoreboard().frames_seen(port) >= frames_at_[port] + 12; });
    step("", [this, port](Bench& b, double) {
      check_resumed(b, "port " + std::to_string(port), port, set_[port]);
      return true;
    });
  }

  bool went_down_ = false;
  double cleared_[4] = {-1, -1, -1, -1}, set_[4] = {-1, -1, -1, -1};
  uint64_t frames_at_[4] = {};
  tso::Descriptor waiting_[4], cut_[4];
};

template <typename Case>
bench::ScenarioFactory make() {
  return [](Bench& bench) { return std::unique_ptr<bench::Scenario>(new Case(bench)); };
}

bench::ScenarioRegistration txen_stop("txen_stop", make<TxenStopCase>());
bench::ScenarioRegistration txen_flush("txen_flush", make<TxenFlushCase>());
bench::ScenarioRegistration txen_clear_after_abort("txen_clear_after_abort", make<TxenClearAfterAbortCase>());

}  // namespace
