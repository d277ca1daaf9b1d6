// Link loss cases
#include <algorithm>
#include <cstdio>
#include <iterator>
#include <memory>
#include <string>
#include <vector>

#include "traffic.h"

namespace {

using bench::Bench;
using cases::port_register;

constexpr double kUs = 1000.0;
constexpr uint32_t kQueueWindow = 0x010000;
constexpr uint32_t kScratch = 0x000008;
constexpr uint16_t kFlow = 21;

// Posted packets that leave ahead of the unknown control word, the idle words of 12.8 ns between the
// last of them and the word, and the descriptor that a SCRATCH read follows (0 for none)
struct Cut {
  unsigned packets;
  unsigned idle_words;
  unsigned read_after;
};

// A packet reaches the posted decoder about a descriptor's time later than the loss does, so a fault
// after descriptor 3 cuts descriptor 2 and one after descriptor 2 cuts descriptor 1, after 0 to 4
// of its payload words by the idle words and the lane skews. The read and descriptor 3 leave only
// once descriptor 2 has, which puts the read about where the loss reaches the decoder.
const Cut kCuts[] = {{3, 0, 0}, {3, 1, 0}, {3, 2, 0}, {3, 3, 0}, {2, 1, 0}, {2, 3, 2}};
constexpr unsigned kRounds = unsigned(std::size(kCuts));

uint32_t scratch_value(unsigned round) { return 0x5C000000u + 0x11u * round; }

std::string hex16(uint16_t value) {
  char text[8];
  std::snprintf(text, sizeof text, "0x%04x", value);
  return text;
}

// Three descriptors to port 0, cut on the link by a control word of an unknown type, so that the
// card's link domains are reset while its posted decoder is inside a packet or has just taken one.
class LinkLossPostedCase : public cases::StepCase {
 public:
  explicit LinkLossPostedCase(Bench& bench) : traffic_(29) {
    bench.progress("link loss case: posted packets cut by an unknown control word at " + std::to_string(kRounds) +
                   " points, the sends not accepted posted again after training");
    auto scoreboard_status = bench.host().on_status;
    bench.host().on_status = [this, &bench, scoreboard_status](uint64_t word) {
      judge_status(bench, word);
      scoreboard_status(word);
    };

    // Leave the posted decoder idle after a template update and a register read.
    wait("waiting for the link", 200 * kUs, [](Bench& b) { return b.host().up(); });
    step("writing flow 21 and reading it back", [this](Bench& b, double) {
      b.write_template(kFlow, traffic_.templates[kFlow]);
      b.check_register(cases::kTemplateWindow + 0x100 * kFlow, traffic_.templates[kFlow].words[0], "flow 21 control word");
      return true;
    });
    wait("", 100 * kUs, [](Bench& b) { return b.register_reads_pending() == 0; });

    for (unsigned r = 0; r < kRounds; ++r) round(r, kCuts[r]);
    check_counters();
  }

 private:
  void round(unsigned index, const Cut& cut) {
    unsigned last = cut.read_after ? cut.read_after + cut.packets - 1 : cut.packets;
    std::string title = "round " + std::to_string(index + 1) + ": three descriptors" +
                        (cut.read_after ? " with a SCRATCH read after descriptor " + std::to_string(cut.read_after) : "") +
                        ", an unknown control word " + std::to_string(cut.idle_words) + " idle words after " +
                        (cut.read_after && cut.packets == 1 ? std::string("the read") : "descriptor " + std::to_string(last));

    // Post three sends of six payload words each, and arm the fault.
    step(title, [this, index, cut](Bench& b, double) {
      sends_.clear();
      reposted_.assign(3, false);
      for (unsigned k = 0; k < 3; ++k) {
        tso::Descriptor d = traffic_.descriptor(0, kFlow);
        for (unsigned f = 0; f < 2; ++f) {
          unsigned length = 20 + 13 * index + 29 * k + 41 * f;
          d.fragments.push_back({traffic_.place(0, length, (index + k + 3 * f) % 8), length});
          d.total_length += length;
        }
        sends_.push_back(d);
      }
      for (unsigned k = 0; k < (cut.read_after ? cut.read_after : 3); ++k) b.post_send(0, sends_[k]);
      b.scoreboard().allow_aborts(0, true);
      b.host().expect_link_faults(true);
      link_downs_ = b.host().counters().link_downs;
      if (!cut.read_after) b.host().send_unknown_word(cut.packets, cut.idle_words);
      return true;
    });
    // Post the read and the descriptors behind it once the others have left.
    if (cut.read_after) {
      wait("", 10 * kUs, [](Bench& b) { return b.host().posted_backlog() == 0 && !b.host().posted_in_flight(); });
      step("", [this, index, cut](Bench& b, double) {
        read_before_loss(b, scratch_value(index - 1));
        for (unsigned k = cut.read_after; k < 3; ++k) b.post_send(0, sends_[k]);
        b.host().send_unknown_word(cut.packets, cut.idle_words);
        return true;
      });
    }
    wait("", 50 * kUs, [this](Bench& b) { return b.host().counters().link_downs > link_downs_; });
    wait("waiting for the link to train again", 300 * kUs, [](Bench& b) { return b.host().up(); });

    // Write and read SCRATCH first, so that a packet after training meets any rest of a cut one.
    step("link up, writing SCRATCH and reading it back", [this, index, cut](Bench& b, double) {
      b.host().expect_link_faults(false);
      judge_training(b);
      b.host().register_write(kScratch, scratch_value(index));
      if (cut.read_after) b.host().reuse_register_tag(read_tag_);
      b.check_register(kScratch, scratch_value(index), "SCRATCH after training");
      uint32_t named = uint32_t(b.host().card_last_send_valid(0)) << 16 | b.host().card_last_send_id(0);
      b.check_register(port_register(0, 0x20), named, "LAST_SEND_ID 0 against the training words");
      return true;
    });
    wait("waiting for SCRATCH and the statuses of the accepted sends", 50 * kUs, [this](Bench& b) {
      if (b.register_reads_pending() != 0) return false;
      for (unsigned k = 0; k < accepted_; ++k)
        if (!b.scoreboard().held(0, sends_[k].send_id)) return false;
      return true;
    });

    // Post again each send that the card did not accept.
    step("posting the sends not accepted again", [this](Bench& b, double) {
      b.scoreboard().allow_aborts(0, false);
      std::string ids;
      for (unsigned k = accepted_; k < sends_.size(); ++k) {
        reposted_[k] = true;
        b.host().post_write(kQueueWindow, tso::encode_descriptor(sends_[k]));
        ids += " " + hex16(sends_[k].send_id);
      }
      b.progress(std::to_string(sends_.size() - accepted_) + " sends posted again:" + (ids.empty() ? " none" : ids));
      return true;
    });
    wait("", 100 * kUs, [](Bench& b) { return b.scoreboard().idle(); });
    step("", [this](Bench& b, double) {
      for (const tso::Descriptor& d : sends_) {
        if (b.scoreboard().held(0, d.send_id)) {
          b.checks().pass("loss");
        } else {
          b.checks().fail("loss", "port 0 send " + hex16(d.send_id) + " ended the round without a status");
        }
      }
      accepted_total_ += accepted_;
      posted_again_total_ += unsigned(sends_.size()) - accepted_;
      last_before_ = sends_.back().send_id;
      last_before_valid_ = true;
      return true;
    });
  }

  // Read SCRATCH behind the descriptors. Its completion may come before the loss or never, so it
  // keeps its own callback out of the bench's count of pending reads.
  void read_before_loss(Bench& bench, uint32_t expected) {
    read_tag_ = bench.host().next_register_tag();
    uint64_t link_downs = bench.host().counters().link_downs;
    bench.host().register_read(kScratch, [this, &bench, expected, link_downs](uint32_t value) {
      char text[160];
      if (bench.host().counters().link_downs != link_downs) {
        std::snprintf(text, sizeof text, "SCRATCH read of tag %u taken before the link loss answered after training with 0x%08x",
                      read_tag_, value);
        bench.checks().fail("register", text);
      } else if (value != expected) {
        std::snprintf(text, sizeof text, "SCRATCH read before the link loss returned 0x%08x, expected 0x%08x", value, expected);
        bench.checks().fail("register", text);
      } else {
        bench.checks().pass("register");
        bench.progress("SCRATCH read of tag " + std::to_string(read_tag_) + " answered before the link loss");
      }
    });
  }

  // Sends of the round that the card's training words name as accepted, or -1 when they name
  // neither one of them nor the last send accepted before the round
  int accepted_sends(Bench& bench) const {
    bool valid = bench.host().card_last_send_valid(0);
    uint16_t id = bench.host().card_last_send_id(0);
    for (size_t k = 0; k < sends_.size(); ++k)
      if (valid && id == sends_[k].send_id) return int(k + 1);
    if (valid == last_before_valid_ && (!valid || id == last_before_)) return 0;
    return -1;
  }

  void judge_training(Bench& bench) {
    int accepted = accepted_sends(bench);
    bool valid = bench.host().card_last_send_valid(0);
    std::string named = valid ? "send " + hex16(bench.host().card_last_send_id(0)) : "no send";
    if (accepted < 0) {
      bench.checks().fail("training", "the card's training words name " + named + " on port 0, neither a send of the round nor " +
                                          (last_before_valid_ ? "the last send before it, " + hex16(last_before_) : "none"));
      accepted = 0;
    } else {
      bench.checks().pass("training");
      bench.progress("the card names " + named + " on port 0, so " + std::to_string(accepted) + " of the 3 sends were accepted");
    }
    accepted_ = unsigned(accepted);

    // Ports 1 to 3 never had a send.
    for (unsigned p = 1; p < 4; ++p) {
      if (bench.host().card_last_send_valid(p)) {
        bench.checks().fail("training", "the card names send " + hex16(bench.host().card_last_send_id(p)) + " on port " +
                                            std::to_string(p) + ", which had no send");
      } else {
        bench.checks().pass("training");
      }
    }
  }

  // A send that the card did not accept has no status until it is posted again, and an accepted send
  // ends aborted.
  void judge_status(Bench& bench, uint64_t word) {
    unsigned port = unsigned(word >> 62);
    unsigned result = unsigned(word >> 60 & 3);
    uint16_t id = uint16_t(word >> 44);
    if (port != 0 || bench.scoreboard().held(0, id)) return;
    for (size_t k = 0; k < sends_.size(); ++k) {
      if (sends_[k].send_id != id || reposted_[k]) continue;
      int accepted = accepted_sends(bench);
      if (int(k) >= accepted) {
        bench.checks().fail("loss", "status for port 0 send " + hex16(id) + ", which the card did not accept before the link loss" +
                                        " and the host has not posted again");
      } else if (result == unsigned(tso::Result::Aborted)) {
        bench.checks().pass("loss");
      } else if (result == unsigned(tso::Result::Done)) {
        ++accepted_done_;
        bench.checks().fail("loss", "port 0 send " + hex16(id) + ", accepted before the link loss, ended done, not aborted");
      } else {
        bench.checks().fail("loss", "port 0 send " + hex16(id) + " accepted before the link loss ended with result " +
                                        std::to_string(result));
      }
    }
  }

  void check_counters() {
    step("checking counters", [this](Bench& b, double) {
      bench::Scoreboard& board = b.scoreboard();
      b.progress(std::to_string(accepted_total_) + " sends accepted before a link loss, " + std::to_string(accepted_done_) +
                 " of them done after training, " + std::to_string(posted_again_total_) + " posted again and done");
      b.check_register(port_register(0, 0x08), accepted_total_ + posted_again_total_, "SENDS_ACCEPTED 0");
      b.check_register(port_register(0, 0x0C), board.done_seen(0), "SENDS_DONE 0");
      b.check_register(port_register(0, 0x10), board.ended_seen(0), "SENDS_ABORTED 0");
      b.check_register(port_register(0, 0x14), 0, "POSTS_DROPPED 0");
      b.check_register(port_register(0, 0x18), board.frames_passed(0), "FRAMES_SENT 0");
      b.check_register(0x010, kRounds + 1, "LINK_TRAININGS");
      b.check_register(0x014, kRounds, "LINK_FAULTS");
      return true;
    });
    wait("", 100 * kUs, [](Bench& b) { return b.register_reads_pending() == 0; });
  }

  cases::Traffic traffic_;
  std::vector<tso::Descriptor> sends_;
  std::vector<bool> reposted_;
  unsigned accepted_ = 0;
  unsigned accepted_total_ = 0, accepted_done_ = 0, posted_again_total_ = 0;
  uint16_t last_before_ = 0;
  bool last_before_valid_ = false;
  uint64_t link_downs_ = 0;
  unsigned read_tag_ = 0;
};

bench::ScenarioRegistration link_loss_posted("link_loss_posted", [](Bench& bench) {
  return std::unique_ptr<bench::Scenario>(new LinkLossPostedCase(bench));
});

}  // namespace
