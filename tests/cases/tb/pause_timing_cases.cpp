// Received PAUSE timing
#include <algorithm>
#include <cstdint>
#include <map>
#include <memory>
#include <string>
#include <vector>

#include "long_common.h"

namespace {

using namespace long_run;

constexpr double kQuantum = 512.0;
constexpr double kDecided = 1024.0;
constexpr double kByteTime = 8.0;

// A frame that waits in the MAC must start within 500 ns of the pause end. The PAUSE frame's FCS check,
// its crossing into clk_gtx and the start decision take about 0.1 us, and a hold that runs one quantum
// too long fails.
constexpr double kResumeBound = 500.0;
constexpr unsigned kPauseSymbols = 8 + 60 + 4;
constexpr unsigned kRounds = 2 * (3 + 4);

// A PAUSE frame from a port's partner, without FCS
std::vector<uint8_t> pause_frame(unsigned port, uint16_t quanta) {
  std::vector<uint8_t> frame = {0x01, 0x80, 0xC2, 0x00, 0x00, 0x01, 0x02, 0x00, 0x5E, 0x40, 0x00, uint8_t(port),
                                0x88, 0x08, 0x00, 0x01, uint8_t(quanta >> 8), uint8_t(quanta)};
  frame.resize(60, 0);
  return frame;
}

// A PAUSE frame on its way through a partner, and the host cycle in which its last FCS byte was taken
struct PauseTiming {
  unsigned port = 0;
  uint16_t quanta = 0;
  uint64_t last_symbol = 0;
  double seen = -1.0;
};

// PAUSE frames of a few quanta into one port at a time, with send frames waiting behind them, each
// send frame start judged at the pins
class PauseTimingCase : public LongBase {
 public:
  explicit PauseTimingCase(Bench& bench) : LongBase(bench, 0.0), traffic_(97) {
    every_tick = [this](Bench& b, double now) { time_pauses(b, now); };
    auto statuses = bench.host().on_status;
    bench.host().on_status = [this, statuses, &bench](uint64_t word) {
      status_times_[word >> 62 & 3].emplace(uint16_t(word >> 44), bench.now());
      statuses(word);
    };

    bench.progress("PAUSE timing case: PAUSE frames of 1 to 40 quanta into port 1, then port 2, with send frames queued "
                   "behind them, every send frame start judged against pause_time x 512 ns from the PAUSE frame's end "
                   "at the receive pins");
    bring_up();

    // Shift each PAUSE frame's end by a number of idle byte times that the seed also moves
    seed_ = unsigned(bench.option("seed", 1.0));
    const uint16_t posted_quanta[2][3] = {{3, 40, 17}, {9, 33, 24}};
    const uint16_t held_quanta[2][4] = {{5, 1, 8, 3}, {6, 2, 7, 4}};
    for (unsigned p = 1; p <= 2; ++p) {
      wait_idle(p);
      for (unsigned r = 0; r < 3; ++r) posted_round(p, posted_quanta[p - 1][r], r == 0, (5 * r + 4 * p + 3 * seed_) % 13);
      held_rounds(p, held_quanta[p - 1]);
      wait_idle(p);
    }

    step("", [this](Bench& b, double) {
      report(b);
      return true;
    });
    drain(100 * kUs);
    step("checking counters", [this](Bench& b, double) {
      check_counters(b, true, 1, 0);
      for (unsigned p = 0; p < 4; ++p)
        b.check_register(port_register(p, 0x30), pauses_sent_[p], "PAUSE_RECEIVED " + std::to_string(p));
      return true;
    });
    settle();
  }

 private:
  struct Round {
    bool open = false;
    std::string where;
    unsigned port = 0;
    double held_from = 0.0;
    size_t release = 0;
    uint16_t first_send = 0;
    bool posted = false;
  };

  // Note the host cycle in which each PAUSE frame's last FCS symbol left the partner's queue.
  void time_pauses(Bench& bench, double now) {
    for (PauseTiming& pause : pauses_)
      if (pause.seen < 0.0 && bench.phy_symbols_taken[pause.port] >= pause.last_symbol) pause.seen = now;
  }

  // Queue a PAUSE frame behind `idle` idle symbols, which move its end by whole byte times.
  size_t queue_pause(Bench& bench, unsigned port, uint16_t quanta, unsigned idle) {
    for (unsigned k = 0; k < idle; ++k) bench.phy_receive[port].push_back(-1);
    PauseTiming pause;
    pause.port = port;
    pause.quanta = quanta;
    pause.last_symbol = bench.phy_symbols_queued(port) + kPauseSymbols;
    pauses_.push_back(pause);
    bench.send_to_card(port, pause_frame(port, quanta), true, false);
    ++pauses_sent_[port];
    return pauses_.size() - 1;
  }

  void wait_idle(unsigned port) {
    wait("", 100 * kUs, [port](Bench& b) {
      return b.scoreboard().outstanding(port) == 0 && b.scoreboard().frames_waiting(port) == 0 && !b.frame_on_wire(port) &&
             b.phy_receive[port].empty();
    });
    pause_for("", 2 * kUs);
  }

  void wait_pause_end(std::shared_ptr<size_t> index) {
    wait("", 20 * kUs, [this, index](Bench&) { return pauses_[*index].seen >= 0.0; });
  }

  // Wait until the last frame of the round before is on the wire, so that the first frame after its
  // PAUSE is at the pins, and judge that round.
  void wait_last_frame(unsigned port) {
    wait("", 100 * kUs, [port](Bench& b) { return b.frame_on_wire(port) && b.scoreboard().frames_waiting(port) == 1; });
    step("", [this](Bench& b, double) {
      judge_open(b);
      return true;
    });
  }

  tso::Descriptor send(Bench& bench, unsigned port, unsigned length, unsigned alignment) {
    tso::Descriptor d = traffic_.single(port, uint16_t(10 + port), length, alignment);
    bench.post_send(port, d);
    return d;
  }

  // A PAUSE frame ends at the pins, on an idle port or during the last frame of the round before,
  // and two 1,460-byte sends are posted to the port in the same host cycle.
  void posted_round(unsigned port, uint16_t quanta, bool idle_port, unsigned idle) {
    auto index = std::make_shared<size_t>(0);
    if (!idle_port) wait_last_frame(port);
    step(format("port %.0f: PAUSE of %.0f quanta, two 1,460-byte sends posted as it ends", port, quanta), [=](Bench& b, double) {
      *index = queue_pause(b, port, quanta, idle);
      return true;
    });
    wait_pause_end(index);
    step("", [=](Bench& b, double) {
      Round round;
      round.open = true;
      round.where = format("port %.0f, %.0f quanta, sends posted at its end", port, quanta);
      round.port = port;
      round.held_from = pauses_[*index].seen;
      round.release = *index;
      round.first_send = send(b, port, 1460, 1 + idle % 7).send_id;
      round.posted = true;
      send(b, port, 1460, 6);
      open_ = round;
      return true;
    });
  }

  // Four sends whole in the MAC behind a PAUSE of 0xFFFF quanta. Each is released by a PAUSE of a few
  // quanta, and a further PAUSE of 0xFFFF quanta during its frame holds the next.
  void held_rounds(unsigned port, const uint16_t quanta[4]) {
    auto hold = std::make_shared<size_t>(0);
    wait_last_frame(port);
    step(format("port %.0f: PAUSE of 0xFFFF quanta, four sends handed to the MAC", port), [=](Bench& b, double) {
      *hold = queue_pause(b, port, 0xFFFF, 0);
      return true;
    });
    wait_pause_end(hold);
    step("", [=](Bench& b, double) {
      const unsigned lengths[4] = {900, 400, 1200, 650};
      for (unsigned k = 0; k < 4; ++k) send(b, port, lengths[k] + 37 * port, (k + port) % 8);
      return true;
    });

    // Take every status as the sign that its frame is whole in the MAC.
    wait("", 60 * kUs, [port](Bench& b) { return b.scoreboard().outstanding(port) == 0; });
    for (unsigned k = 0; k < 4; ++k) {
      auto release = std::make_shared<size_t>(0);
      unsigned idle = (7 * k + 3 * port + 5 * seed_) % 16;
      pause_for("", (0.3 + 0.37 * k + 0.11 * port) * kUs);
      step(format("port %.0f: PAUSE of %.0f quanta", port, quanta[k]), [=](Bench& b, double) {
        *release = queue_pause(b, port, quanta[k], idle);
        return true;
      });
      wait_pause_end(release);
      wait("", 40 * kUs, [port](Bench& b) { return b.frame_on_wire(port); });
      step("", [=](Bench& b, double) {
        Round round;
        round.open = true;
        round.where = format("port %.0f, %.0f quanta after 0xFFFF", port, quanta[k]);
        round.port = port;
        round.held_from = pauses_[*hold].seen;
        round.release = *release;
        open_ = round;
        if (k < 3) *hold = queue_pause(b, port, 0xFFFF, 0);
        return true;
      });
      wait("", 40 * kUs, [port](Bench& b) { return !b.frame_on_wire(port); });
      step("", [this](Bench& b, double) {
        judge_open(b);
        return true;
      });
    }
  }

  // Judge the send frame starts of the open round against its releasing PAUSE. The bench sees the
  // PAUSE frame's last FCS symbol taken in a host cycle of 8 ns, and the card samples that byte's last
  // nibble 8 ns after it is taken, so the pause end is counted from the host cycle plus 8 ns, the
  // latest that it can be. A frame whose send was posted at the PAUSE may come to the MAC after the
  // pause end, and its send's status, which follows the hand-off, then bounds its start.
  void judge_open(Bench& bench) {
    if (!open_.open) return;
    const Round round = open_;
    open_ = Round();
    const PauseTiming& pause = pauses_[round.release];
    double pause_end = pause.seen + kByteTime + pause.quanta * kQuantum;
    double hold_from = round.held_from + kDecided;
    std::vector<double> starts;
    for (const bench::WireFrame& frame : bench.wire(round.port))
      if (frame.send && frame.time >= round.held_from) starts.push_back(frame.time);
    if (starts.empty()) {
      bench.checks().fail("pause timing", round.where + ": no send frame started after the PAUSE");
      return;
    }

    double ready = 0.0;
    if (round.posted) {
      auto status = status_times_[round.port].find(round.first_send);
      if (status == status_times_[round.port].end()) {
        bench.checks().fail("pause timing", round.where + ": no status for the first send by the end of its frame");
        return;
      }
      ready = status->second;
    }

    unsigned early = unsigned(std::count_if(starts.begin(), starts.end(), [&](double t) { return t >= hold_from && t < pause_end; }));
    double first = starts.front(), margin = first - pause_end;
    std::string text = round.where + format(": PAUSE ended at %.3f us, first send frame %.0f ns after the pause end of "
                                            "%.0f ns",
                                            pause.seen / kUs, margin, pause.quanta * kQuantum + kByteTime);
    bool waiting = !round.posted || ready < pause_end;
    if (waiting) text += ", frames waiting at the pause end";
    margins_.push_back({margin, waiting});

    // Hold every start to the pause end
    bool held = early == 0;
    if (held) {
      bench.checks().pass("pause timing");
    } else {
      bench.checks().fail("pause timing", text + format(", %.0f send frames started while the pause held the port", early));
    }

    // Start the first waiting frame within the bound
    bool resumed = first <= std::max(pause_end, ready) + kResumeBound;
    if (resumed) {
      bench.checks().pass("pause timing");
    } else {
      bench.checks().fail("pause timing", text + format(", more than %.0f ns after the pause end or the send's status", kResumeBound));
    }
    if (held && resumed) bench.progress(text);
  }

  void report(Bench& bench) {
    double smallest = 1e30, largest = -1e30;
    unsigned sharp = 0;
    for (const auto& margin : margins_) {
      if (!margin.second) continue;
      ++sharp;
      smallest = std::min(smallest, margin.first);
      largest = std::max(largest, margin.first);
    }
    if (margins_.size() != kRounds || sharp == 0) {
      bench.checks().fail("pause timing", format("%.0f of %.0f PAUSE frames judged, %.0f of them with frames waiting in the MAC",
                                                 double(margins_.size()), kRounds, sharp));
      return;
    }
    bench.progress(format("figure PAUSE timing: %.0f of %.0f PAUSE frames ended with frames waiting in the MAC, the first of "
                          "which started %.0f to %.0f ns after the latest pause end, bound %.0f ns",
                          sharp, double(margins_.size()), smallest, largest, kResumeBound));
  }

  cases::Traffic traffic_;
  std::vector<PauseTiming> pauses_;
  std::map<uint16_t, double> status_times_[4];
  unsigned pauses_sent_[4] = {};
  unsigned seed_ = 1;
  Round open_;
  std::vector<std::pair<double, bool>> margins_;
};

bench::ScenarioRegistration pause_timing("pause_timing", [](Bench& bench) {
  return std::unique_ptr<bench::Scenario>(new PauseTimingCase(bench));
});

}  // namespace
