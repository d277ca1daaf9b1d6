// Frame and status scoreboard
#pragma once

#include <cstdint>
#include <deque>
#include <set>
#include <string>
#include <vector>

#include "tso_model.h"

namespace bench {

class Checks;

class Scoreboard {
 public:
  explicit Scoreboard(Checks& checks) : checks_(checks) {}

  // expectations
  tso::Status expect_send(unsigned port, const tso::Descriptor& descriptor, const tso::Template& flow_template,
                          const tso::Memory& memory);
  void expect_frame(unsigned port, std::vector<uint8_t> frame, uint16_t send_id = 0, unsigned segment = 0);
  void expect_status(unsigned port, uint16_t send_id, tso::Result result, uint16_t segments);
  void allow_aborts(bool allowed) { aborts_allowed_ = allowed; }

  // observations
  void frame(unsigned port, const std::vector<uint8_t>& bytes, double start);
  bool status(uint64_t word);

  // progress
  unsigned outstanding(unsigned port) const { return unsigned(statuses_[port].size()); }
  unsigned frames_waiting(unsigned port) const { return unsigned(frames_[port].size()); }
  uint64_t frames_seen(unsigned port) const { return frames_seen_[port]; }
  uint64_t statuses_seen(unsigned port) const { return statuses_seen_[port]; }
  uint64_t duplicates() const { return duplicates_; }
  bool idle() const;
  void final_check();

  // wire bytes for the rate run
  void set_window(double start, double end) {
    window_start_ = start;
    window_end_ = end;
  }
  uint64_t window_bytes(unsigned port) const { return window_bytes_[port]; }

 private:
  struct ExpectedFrame {
    std::vector<uint8_t> bytes;
    uint16_t send_id;
    unsigned segment;
  };
  struct ExpectedStatus {
    uint16_t send_id;
    tso::Result result;
    uint16_t segments;
  };

  Checks& checks_;
  std::deque<ExpectedFrame> frames_[4];
  std::deque<ExpectedStatus> statuses_[4];
  std::set<uint16_t> held_[4];
  uint64_t frames_seen_[4] = {};
  uint64_t statuses_seen_[4] = {};
  uint64_t duplicates_ = 0;
  bool aborts_allowed_ = false;
  double window_start_ = 0.0, window_end_ = 0.0;
  uint64_t window_bytes_[4] = {};
};

}  // namespace bench
