// Frame and status scoreboard
#pragma once

#include <cstdint>
#include <deque>
#include <map>
#include <string>
#include <vector>

#include "tso_model.h"

namespace bench {

class Checks;

class Scoreboard {
 public:
  explicit Scoreboard(Checks& checks) : checks_(checks) {}

  // Image whose rules judge the sends posted from now on (VERSION bits 31:16)
  void set_image(tso::Image image) { image_ = image; }
  tso::Image image() const { return image_; }

  // Planted change of the expected frames of every UDP send: the UDP checksum, a computed zero
  // sent as zero, the IPv4 identification, or TCP fields written over the UDP header. The cases
  // read the other planted changes, which alter what their own checks see.
  void plant_udp(const std::string& kind) { plant_udp_ = kind; }
  const std::string& planted_udp() const { return plant_udp_; }

  // expectations
  tso::Status expect_send(unsigned port, const tso::Descriptor& descriptor, const tso::Template& flow_template,
                          const tso::Memory& memory);
  void expect_frame(unsigned port, std::vector<uint8_t> frame, uint16_t send_id = 0, unsigned segment = 0);
  void expect_status(unsigned port, uint16_t send_id, tso::Result result, uint16_t segments);
  void allow_aborts(bool allowed) {
    for (bool& port : aborts_allowed_) port = allowed;
  }
  void allow_aborts(unsigned port, bool allowed) { aborts_allowed_[port] = allowed; }

  // A send queued before a template update may use either template, never a mixture.
  void expect_send_either(unsigned port, const tso::Descriptor& descriptor, const tso::Template& before,
                          const tso::Template& after, const tso::Memory& memory);

  // Frames handed to the MAC may be lost on the port, as in a gtx reset.
  void allow_frame_loss(unsigned port, bool allowed) { loss_allowed_[port] = allowed; }
  unsigned frames_lost(unsigned port) const { return lost_[port]; }
  const std::vector<std::vector<uint8_t>>& lost_frames(unsigned port) const { return lost_frames_[port]; }

  // A core reset ends every open send without a status, and the frame on the wire may still complete.
  unsigned abandon_open_sends(double until);

  // received frames
  void expect_received(unsigned port, std::vector<uint8_t> frame, uint64_t start_symbol);
  void allow_receive_drops(unsigned port, uint64_t started_before);
  void received(unsigned port, const std::vector<uint8_t>& bytes, unsigned result);
  unsigned received_waiting(unsigned port) const;
  uint64_t received_seen(unsigned port) const { return received_seen_[port]; }

  // Link loss with the rule for jumbo frames: frames not received whole may be lost, the rest of the
  // oldest frame still in the card's buffer may follow in one run (cut_tail, after the host's own
  // checks of the run), and then every later frame must come whole and in order.
  void link_lost();
  void cut_tail(unsigned port, unsigned length, unsigned index, unsigned result, const std::vector<uint8_t>& bytes,
                const std::vector<uint8_t>& held);
  unsigned lost_with_link(unsigned port) const { return lost_with_link_[port]; }
  unsigned tails_matched(unsigned port) const { return tails_matched_[port]; }

  // frames sent to a port that the card must drop and count, by the model's receive rules
  void count_oversize(unsigned port) { ++oversize_sent_[port]; }
  void count_fcs_error(unsigned port) { ++fcs_errors_sent_[port]; }
  unsigned oversize_sent(unsigned port) const { return oversize_sent_[port]; }
  unsigned fcs_errors_sent(unsigned port) const { return fcs_errors_sent_[port]; }

  // observations
  void frame(unsigned port, const std::vector<uint8_t>& bytes, double start);
  bool status(uint64_t word);

  // results seen, for the port counters
  unsigned done_seen(unsigned port) const { return done_seen_[port]; }
  unsigned ended_seen(unsigned port) const { return ended_seen_[port]; }
  unsigned frames_passed(unsigned port) const { return frames_passed_[port]; }

  // progress
  unsigned outstanding(unsigned port) const { return unsigned(statuses_[port].size()); }
  std::vector<uint16_t> open_sends(unsigned port) const {
    std::vector<uint16_t> ids;
    for (const ExpectedStatus& status : statuses_[port]) ids.push_back(status.send_id);
    return ids;
  }
  unsigned frames_waiting(unsigned port) const { return unsigned(frames_[port].size()); }
  uint64_t frames_seen(unsigned port) const { return frames_seen_[port]; }
  uint64_t statuses_seen(unsigned port) const { return statuses_seen_[port]; }
  uint64_t duplicates() const { return duplicates_; }
  bool held(unsigned port, uint16_t send_id) const { return held_[port].count(send_id) != 0; }
  bool idle() const;
  void final_check();

  // wire bytes for the rate run
  void set_window(double start, double end) {
    window_start_ = start;
    window_end_ = end;
  }
  uint64_t window_bytes(unsigned port) const { return window_bytes_[port]; }

  // Share of line rate from the first to the last frame start in the window, so
  // that no partly counted frame at either edge skews the figure.
  double window_share(unsigned port) const {
    if (window_frames_[port] < 2) return 0.0;
    return double(window_bytes_[port] - last_window_bytes_[port]) * 8.0 /
           (last_window_start_[port] - first_window_start_[port]);
  }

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
  struct SendTrack {
    unsigned seen = 0;
    bool cut = false;
    bool lost = false;
    bool aborted = false;
    bool done = false;
    unsigned segments = 0;
  };
  struct Alternative {
    std::vector<std::vector<uint8_t>> frames;
    tso::Status status;
  };
  struct ExpectedReceive {
    std::vector<uint8_t> bytes;
    uint64_t start_symbol;
    bool droppable;
  };

  void plant(std::vector<std::vector<uint8_t>>& frames, const tso::Descriptor& descriptor,
             const tso::Template& flow_template) const;
  bool frame_matches(const std::vector<uint8_t>& bytes, const ExpectedFrame& expected) const;
  bool lost_ahead(unsigned port, size_t at, const std::vector<uint8_t>& held, const std::string& where);
  void resume_in_order(unsigned port, size_t lost);
  bool may_cut(unsigned port, uint16_t send_id) const;
  bool take_alternative(unsigned port, uint16_t send_id, const std::vector<uint8_t>& bytes);
  void cut(unsigned port, size_t from, size_t to);

  Checks& checks_;
  tso::Image image_ = tso::Image::Shipping;
  std::string plant_udp_;
  std::deque<ExpectedFrame> frames_[4];
  std::deque<ExpectedStatus> statuses_[4];
  std::map<uint16_t, uint64_t> held_[4];
  uint64_t frames_seen_[4] = {};
  uint64_t statuses_seen_[4] = {};
  uint64_t duplicates_ = 0;
  bool aborts_allowed_[4] = {};
  bool loss_allowed_[4] = {};
  unsigned lost_[4] = {};
  std::vector<std::vector<uint8_t>> lost_frames_[4];
  std::map<uint16_t, SendTrack> tracks_[4];
  std::map<uint16_t, Alternative> alternatives_[4];
  std::deque<ExpectedFrame> abandoned_[4];
  double abandoned_until_ = 0.0;
  std::deque<ExpectedReceive> receive_[4];
  uint64_t received_seen_[4] = {};
  bool after_loss_[4] = {};
  size_t loss_limit_[4] = {};
  int tail_at_[4] = {-1, -1, -1, -1};
  unsigned lost_with_link_[4] = {}, tails_matched_[4] = {};
  unsigned oversize_sent_[4] = {}, fcs_errors_sent_[4] = {};
  unsigned done_seen_[4] = {}, ended_seen_[4] = {}, frames_passed_[4] = {};
  double window_start_ = 0.0, window_end_ = 0.0;
  uint64_t window_bytes_[4] = {};
  uint64_t last_window_bytes_[4] = {};
  uint64_t window_frames_[4] = {};
  double first_window_start_[4] = {};
  double last_window_start_[4] = {};
};

}  // namespace bench
