// Host link fault cases
#include <memory>
#include <string>

#include "traffic.h"

namespace {

using bench::Bench;
using cases::port_register;

constexpr double kUs = 1000.0;

// Common frame: the link comes up, templates are written, and sends run on every port.
class LinkCase : public cases::StepCase {
 public:
  LinkCase(Bench& bench, const std::string& title) : traffic_(23) {
    bench.progress(title);
    every_tick = [this](Bench& b, double) {
      if (posting_) traffic_.keep_posting(b, 4);
    };
    wait("waiting for the link", 200 * kUs, [](Bench& b) { return b.host().up(); });
    step("writing templates", [this](Bench& b, double) {
      traffic_.write_templates(b);
      b.check_register(cases::kTemplateWindow + 0x100 * 21, traffic_.templates[21].words[0], "flow 21 control word");
      return true;
    });
    wait("", 100 * kUs, [](Bench& b) { return b.register_reads_pending() == 0; });
    step("sends on four ports", [this](Bench&, double) {
      posting_ = true;
      return true;
    });
    pause_for("", 30 * kUs);
  }

 protected:
  // Stop posting until nothing posted is on the wire, because a post cut by a link loss is lost.
  void quiesce() {
    step("holding host posts", [this](Bench&, double) {
      posting_ = false;
      return true;
    });
    wait("", 50 * kUs, [](Bench& b) { return b.host().posted_backlog() == 0 && !b.host().posted_in_flight(); });
  }

  void retrain(double limit) {
    wait("waiting for the link to train again", limit, [](Bench& b) { return b.host().up(); });
    step("link up again, resuming posts", [this](Bench& b, double) {
      posting_ = true;
      return true;
    });
  }

  void finish(unsigned trainings, unsigned faults) {
    pause_for("", 30 * kUs);
    step("draining", [this](Bench& b, double) {
      posting_ = false;
      b.host().expect_link_faults(false);
      return true;
    });
    wait("", 400 * kUs, [](Bench& b) { return b.scoreboard().idle(); });
    step("checking counters", [this, trainings, faults](Bench& b, double) {
      bench::Scoreboard& board = b.scoreboard();
      for (unsigned p = 0; p < 4; ++p) {
        std::string port = " " + std::to_string(p);
        b.check_register(port_register(p, 0x08), traffic_.posted[p], "SENDS_ACCEPTED" + port);
        b.check_register(port_register(p, 0x0C), board.done_seen(p), "SENDS_DONE" + port);
        b.check_register(port_register(p, 0x10), board.ended_seen(p), "SENDS_ABORTED" + port);
        b.check_register(port_register(p, 0x18), board.frames_passed(p), "FRAMES_SENT" + port);
        b.check_rx_oversize(p);
      }
      b.check_register(0x010, trainings, "LINK_TRAININGS");
      b.check_register(0x014, faults, "LINK_FAULTS");
      return true;
    });
    wait("", 100 * kUs, [](Bench& b) { return b.register_reads_pending() == 0; });
    step("", [](Bench& b, double) {
      for (unsigned p = 0; p < 4; ++p)
        b.progress("port " + std::to_string(p) + ": " + std::to_string(b.scoreboard().done_seen(p)) + " done, " +
                   std::to_string(b.scoreboard().ended_seen(p)) + " aborted");
      return true;
    });
  }

  cases::Traffic traffic_;
  bool posting_ = false;
};

// A bit error in a status packet: the host drops it, and the card sends the statuses again after training.
class StatusErrorCase : public LinkCase {
 public:
  explicit StatusErrorCase(Bench& bench) : LinkCase(bench, "status error case: one bit flipped in a status packet") {
    quiesce();
    step("flipping a bit of the next status packet", [](Bench& b, double) {
      b.scoreboard().allow_aborts(true);
      b.host().expect_link_faults(true);
      b.host().corrupt_next_status(47);
      return true;
    });
    wait("", 100 * kUs, [](Bench& b) { return !b.host().corrupted_statuses().empty(); });
    retrain(300 * kUs);

    // every status lost with the packet must come back once the link is up
    wait("waiting for the lost statuses", 100 * kUs, [](Bench& b) {
      for (uint32_t lost : b.host().corrupted_statuses())
        if (!b.scoreboard().held(lost >> 16, uint16_t(lost))) return false;
      return true;
    });
    finish(2, 1);
  }
};

// A bit error in an idle word carrying credits: the card retrains and applies no credit from it.
class CreditErrorCase : public LinkCase {
 public:
  explicit CreditErrorCase(Bench& bench) : LinkCase(bench, "credit error case: one bit flipped in an idle word") {
    quiesce();
    step("flipping the top receive-credit bit of the next idle word with new credits", [](Bench& b, double) {
      b.scoreboard().allow_aborts(true);
      b.host().expect_link_faults(true);
      b.host().corrupt_next_credit_idle(55);
      return true;
    });
    wait("", 100 * kUs, [](Bench& b) { return b.host().counters().link_downs > 0 || !b.host().up(); });
    retrain(300 * kUs);
    finish(2, 1);
  }
};

// A completion held past the read timeout and delivered after training, when its tag is reused.
class LateCompletionCase : public LinkCase {
 public:
  explicit LateCompletionCase(Bench& bench)
      : LinkCase(bench, "late completion case: a completion kept over a retrain, delivered into a reused tag") {
    quiesce();
    step("reading EPOCH", [](Bench& b, double) {
      b.host().register_read(0x018, [&b](uint32_t value) { b.note("EPOCH reads " + std::to_string(value & 1)); });
      return true;
    });
    pause_for("", 2 * kUs);
    step("holding every completion for 125 us", [](Bench& b, double now) {
      b.scoreboard().allow_aborts(true);
      b.host().expect_link_faults(true);
      b.host().keep_completion_over_training(0, 200 * kUs);
      b.host().hold_completions(now + 125 * kUs);
      return true;
    });
    wait("waiting for the card's read timeout", 150 * kUs, [](Bench& b) { return !b.host().up(); });
    retrain(300 * kUs);
    step("", [](Bench& b, double) {
      b.host().expect_link_faults(false);
      b.check_register(0x018, 0, "EPOCH after the second training");
      return true;
    });
    wait("waiting for the late completion", 200 * kUs, [](Bench& b) { return b.host().kept_completion_delivered(); });
    finish(2, 1);
  }
};

// The host sends nothing for 30 us and frees no receive credit. Four ports reading at full speed
// already queue about 50 us of completions on the link, so a longer stall would pass the read timeout.
class HostStallCase : public LinkCase {
 public:
  explicit HostStallCase(Bench& bench) : LinkCase(bench, "host stall case: the host stalls for 30 us") {
    step("host stalls", [](Bench& b, double now) {
      b.host().stall_packets(now + 30 * kUs);
      b.host().withhold_receive_credits(true);
      return true;
    });
    pause_for("", 30 * kUs);
    step("host resumes", [](Bench& b, double) {
      b.host().withhold_receive_credits(false);
      return true;
    });
    finish(1, 0);
  }
};

// Each side loses its alignment once after sending the inverse pattern and before sending any training word.
// The card's receiver is reset during the first training, and the host drops its alignment during a retrain
// while the card already sends training words. Each time the peer must see the normal pattern and restart.
// In a third training every host lane slips by a bit time once the card sends its inverse pattern, so the
// card's receiver loses alignment without a reset and must restart at once, not at its training limit.
class TrainingLossCase : public LinkCase {
 public:
  explicit TrainingLossCase(Bench& bench)
      : LinkCase(bench, "training loss case: each side loses alignment between its inverse pattern and its training words") {
    auto posting = every_tick;
    every_tick = [this, posting](Bench& b, double now) {
      posting(b, now);

      // reset the card's receiver once its inverse pattern has been seen, before any training word
      if (!card_lost_ && b.host().peer_inverse_seen() && !b.host().peer_training_seen()) {
        card_lost_ = true;
        b.progress("card's inverse pattern seen, resetting the card's link receiver before its training words");
        b.hold_reset(Bench::LinkRx, 1 * kUs);
      }

      // slip the lanes once the card's inverse pattern is seen in the third training
      if (slip_armed_ && b.host().peer_inverse_seen() && !b.host().peer_training_seen()) {
        slip_armed_ = false;
        slipped_at_ = now;
        b.progress("card's inverse pattern seen, slipping every host lane by one bit time");
        b.host().slip_transmit_lanes();
      }
    };
    step("", [this](Bench& b, double) {
      if (!card_lost_) b.checks().fail("training", "the card's receiver was never reset in training");
      return true;
    });

    quiesce();
    step("taking the link down, the host to lose alignment before its training words", [](Bench& b, double) {
      b.scoreboard().allow_aborts(true);
      b.host().expect_link_faults(true);
      b.host().lose_alignment_before_words();
      b.host().corrupt_next_credit_idle(55);
      return true;
    });
    wait("", 100 * kUs, [](Bench& b) { return b.host().counters().link_downs > 0 || !b.host().up(); });
    retrain(300 * kUs);
    step("", [](Bench& b, double) {
      if (b.host().alignment_loss_pending()) b.checks().fail("training", "the host never lost its alignment in training");
      return true;
    });

    // A restart and one training take about 60 us with short timers, and the
    // training limit alone would take 65 us more.
    quiesce();
    step("taking the link down, the host lanes to slip in the next training", [this](Bench& b, double) {
      b.host().expect_link_faults(true);
      b.host().corrupt_next_credit_idle(55);
      slip_armed_ = true;
      return true;
    });
    wait("", 100 * kUs, [](Bench& b) { return b.host().counters().link_downs > 1 || !b.host().up(); });
    wait("waiting for the lane slip", 100 * kUs, [this](Bench&) { return slipped_at_ > 0; });
    wait("waiting for the link to train again within 100 us of the slip", 100 * kUs, [](Bench& b) {
      return b.host().up();
    });
    step("link up again, resuming posts", [this](Bench& b, double now) {
      b.progress("link up " + std::to_string(int((now - slipped_at_) / kUs)) + " us after the slip");
      posting_ = true;
      return true;
    });
    finish(3, 2);
  }

 private:
  bool card_lost_ = false;
  bool slip_armed_ = false;
  double slipped_at_ = -1.0;
};

template <typename Case>
bench::ScenarioFactory make() {
  return [](Bench& bench) { return std::unique_ptr<bench::Scenario>(new Case(bench)); };
}

bench::ScenarioRegistration status_error("status_error", make<StatusErrorCase>());
bench::ScenarioRegistration credit_error("credit_error", make<CreditErrorCase>());
bench::ScenarioRegistration late_completion("late_completion", make<LateCompletionCase>());
bench::ScenarioRegistration host_stall("host_stall", make<HostStallCase>());
bench::ScenarioRegistration training_loss("training_loss", make<TrainingLossCase>());

}  // namespace
