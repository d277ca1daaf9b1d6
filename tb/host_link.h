// Host side of the card link
#pragma once

#include <cstdint>
#include <deque>
#include <functional>
#include <map>
#include <random>
#include <string>
#include <vector>

namespace bench {

constexpr uint32_t kAlignPattern = 0x3A5C96E1;
constexpr unsigned kLanes = 10;
constexpr unsigned kMarkerInterval = 1024;

// longest received frame without FCS that any image delivers
constexpr unsigned kFrameLimit = 9018;

// The first marker, at block 1,024, carries count 0.
constexpr unsigned kFirstMarkerCount = 0;

struct LinkSettings {
  uint16_t receive_buffer_words = 4096;
  uint8_t read_request_slots = 64;
  double round_trip_ns = 4000.0;
  double round_trip_spread_ns = 0.0;
  double receive_free_delay_ns = 0.0;
  bool loopback = false;
  uint32_t seed = 1;
};

struct LinkCounters {
  uint64_t packets_sent = 0;
  uint64_t packets_received = 0;
  uint64_t reads_served = 0;
  uint64_t statuses = 0;
  uint64_t markers_received = 0;
  uint64_t trainings = 0;
  uint64_t link_downs = 0;
  uint64_t crc_errors = 0;
  uint64_t frame_packets = 0;
  uint64_t split_frames = 0;
  uint64_t frames_cut_by_link_loss = 0;
  uint64_t packets_discarded_after_training = 0;
};

class HostLink {
 public:
  explicit HostLink(const LinkSettings& settings);

  // pin side
  uint64_t transmit_cycle(double now);
  void receive_group(double now, uint64_t raw);

  // link state
  bool transmit_up() const { return transmit_phase_ == Phase::Up; }
  bool receive_up() const { return receive_phase_ == Phase::Up; }
  bool up() const { return transmit_up() && receive_up(); }
  bool receive_aligned() const { return aligned_; }
  bool peer_inverse_seen() const { return peer_inverse_seen_; }
  bool peer_training_seen() const { return peer_training_seen_; }
  bool training_words_sent() const { return transmit_phase_ != Phase::Align; }
  const LinkCounters& counters() const { return counters_; }
  LinkSettings& settings() { return settings_; }
  unsigned pending_reads() const { return unsigned(pending_reads_.size()); }
  unsigned pending_reads(unsigned port) const {
    unsigned count = 0;
    for (const auto& entry : pending_reads_) count += (entry.first >> 4) == port;
    return count;
  }
  size_t posted_backlog() const { return posted_queue_.size(); }
  bool posted_words_freed() const { return posted_used_ == card_posted_freed_; }

  // host requests
  void post_write(uint32_t address, const std::vector<uint64_t>& words, unsigned first_halves = 3,
                  unsigned last_halves = 3);
  // `sent` is given the time at which the packet's trailer ends at the card's receive pins, within
  // the lane skew.
  void register_write(uint32_t address, uint32_t value, std::function<void(double)> sent = nullptr);
  void register_read(uint32_t address, std::function<void(uint32_t)> done);

  // tag of the next register read, which a case can set to reuse a tag
  unsigned next_register_tag() const { return next_register_tag_ & 0xFF; }
  void reuse_register_tag(unsigned tag) { next_register_tag_ = tag & 0xFF; }

  // card's training content
  bool card_last_send_valid(unsigned port) const { return card_last_valid_[port]; }
  uint16_t card_last_send_id(unsigned port) const { return card_last_id_[port]; }

  // last status held, for the host's training words
  void note_status(unsigned port, uint16_t send_id) {
    last_status_valid_[port] = true;
    last_status_id_[port] = send_id;
  }

  // fault hooks
  void inject_bit_error(unsigned cycles_ahead, unsigned bit);
  void corrupt_next_marker() { corrupt_marker_ = true; }
  void expect_link_faults(bool expected) { faults_expected_ = expected; }
  void stall_packets(double until) { stall_until_ = until; }
  void hold_completions(double until) { completion_hold_until_ = until; }
  void corrupt_next_status(unsigned bit) { corrupt_status_bit_ = int(bit % 64); }
  void corrupt_next_credit_idle(unsigned bit) { corrupt_idle_bit_ = int(bit % 64); }

  // Send a control word of an unknown type once `packets` more posted packets have ended and
  // `idle_words` idle words have followed them. Posts not yet begun are then dropped, so that none
  // of them reaches the card after training unless the case posts it again.
  void send_unknown_word(unsigned packets, unsigned idle_words) {
    unknown_packets_ = int(packets);
    unknown_idle_words_ = idle_words;
    unknown_idle_left_ = packets == 0 ? int(idle_words) : -1;
  }
  void keep_completion_over_training(unsigned port, double latest_delay) {
    keep_port_ = int(port);
    keep_latest_delay_ = latest_delay;
  }
  void withhold_receive_credits(bool withheld) { credits_withheld_ = withheld; }
  // hold back training words until the peer's arrive, then drop the receive alignment
  void lose_alignment_before_words() { lose_alignment_before_words_ = true; }
  bool alignment_loss_pending() const { return lose_alignment_before_words_; }
  // delay every transmit lane by a bit time from now on, which the card's alignment must find again
  void slip_transmit_lanes() { lanes_slipped_ = true; }

  // Invert one lane until a time, or delay it by one bit time from now on.
  void corrupt_lane(unsigned lane, double until) {
    corrupt_lane_ = lane % kLanes;
    corrupt_lane_until_ = until;
  }
  void slip_lane(unsigned lane) { slip_lane_ = int(lane % kLanes); }

  // Change the nth packet of a split received frame (n from 1) as it arrives, to show that the
  // reassembly checks catch it: "index" steps a later packet's index, "more" clears the more bit
  // of a packet that has it, "length" clears length bits 13:12 of a packet that has them,
  // "result" flips a check result bit of a later packet, "last" drops a frame's last packet and
  // "byte" flips a payload byte of a later packet.
  void plant_frame_packet(const std::string& kind, unsigned nth) {
    plant_kind_ = kind;
    plant_countdown_ = nth;
  }

  // Break the host's rule after training: "keep_partial" keeps a frame of which only some packets
  // arrived, "keep_later" takes packets with an index above 0 before the next index 0.
  void plant_training_rule(const std::string& kind) { plant_training_rule_ = kind; }

  // Judge the packets of a frame cut by a link loss that follow after training, by the rule for
  // jumbo frames: one run of packets m to n - 1 of one frame at most, before the port's next index
  // 0. The packets are still discarded, and on_cut_tail is given each of them to match its bytes.
  void judge_cut_tails(bool judged) { judge_cut_tails_ = judged; }

  // Change the packets of a run as they arrive: "repeat" takes the first packet after training
  // twice, "drop" loses the second packet of the first run that has one, "byte" flips a payload
  // byte of the first packet after training.
  void plant_cut_tail(const std::string& kind) { plant_cut_tail_ = kind; }

  // A run of a port that has not reached its last packet
  bool cut_tail_open(unsigned port) const { return tail_[port].open; }

  // Invert one of the card's lanes as the host receiver samples it, until a time.
  void corrupt_receive_lane(unsigned lane, double until) {
    receive_corrupt_lane_ = lane % kLanes;
    receive_corrupt_until_ = until;
  }
  bool posted_in_flight() const { return packet_position_ < packet_.size() && !packet_is_completion_; }
  bool completion_in_flight() const { return packet_position_ < packet_.size() && packet_is_completion_; }
  bool receiving_packet() const { return receive_phase_ == Phase::Up && receive_remaining_ > 0; }
  unsigned receive_words_left() const { return receive_phase_ == Phase::Up ? receive_remaining_ : 0; }

  // Packet index of the received-frame packet coming in, or -1 when none is
  int receiving_frame_packet() const {
    if (!receiving_packet() || receive_packet_.empty() || (receive_packet_[0] >> 56) != 0x92) return -1;
    return int((receive_packet_[0] >> 21) & 7);
  }

  // Frame length that the received-frame packet coming in gives, or 0 when none is coming in
  unsigned receiving_frame_length() const {
    if (receiving_frame_packet() < 0) return 0;
    return unsigned((receive_packet_[0] >> 34 & 0xFFF) | (receive_packet_[0] >> 24 & 3) << 12);
  }
  unsigned receive_credit_left() const {
    return settings_.receive_buffer_words - uint16_t(receive_used_ - receive_freed_advertised_);
  }
  bool kept_completion_delivered() const { return kept_delivered_; }
  // port in bits 17:16 and send id in bits 15:0 of each status lost with a corrupted packet
  const std::vector<uint32_t>& corrupted_statuses() const { return corrupted_statuses_; }

  // bench callbacks
  std::function<void(double)> on_cycle;
  std::function<void(const std::string&)> on_error;
  std::function<void(const std::string&)> on_note;
  std::function<void(uint64_t)> on_status;
  std::function<void(unsigned, const std::vector<uint8_t>&, unsigned)> on_received_frame;
  std::function<void(const std::vector<uint64_t>&)> on_loopback_packet;
  std::function<bool(unsigned, uint64_t, unsigned)> read_allowed;
  std::function<uint8_t(uint64_t)> memory;
  std::function<void()> on_link_down;

  // A packet of the run after training: port, frame length, packet index, check result, the packet's
  // frame bytes, and the bytes of the frame that the host held open at the link loss (empty if none)
  std::function<void(unsigned, unsigned, unsigned, unsigned, const std::vector<uint8_t>&, const std::vector<uint8_t>&)>
      on_cut_tail;

 private:
  enum class Phase { Align, Words, Up };

  struct PostedPacket {
    std::vector<uint64_t> words;
    bool register_read = false;
    std::function<void(double)> sent;
  };

  struct PendingRead {
    uint64_t address;
    unsigned length;
    unsigned tag;
    unsigned epoch;
    double due;
    double requested;
  };

  // transmit
  void build_block();
  uint64_t next_link_word();
  uint64_t idle_word();
  uint64_t training_word(unsigned index, bool ready) const;
  bool start_packet();
  std::vector<uint64_t> completion_packet(const PendingRead& read) const;
  uint32_t host_credit_update() const;

  // receive
  void receive_bit_time(uint16_t lanes);
  void search_alignment();
  void receive_block(const uint32_t lane_bits[kLanes], const uint64_t words[5]);
  bool training_word_good(uint64_t word, unsigned index) const;
  void take_training_word(uint64_t word, unsigned index);
  void receive_up_word(uint64_t word);
  void receive_packet();
  void receive_read_requests(const std::vector<uint64_t>& packet);
  void receive_statuses(const std::vector<uint64_t>& packet);
  void receive_frame_packet(const std::vector<uint64_t>& packet);
  void take_card_credits(uint32_t update);
  void use_receive_words(unsigned words);

  // faults
  void link_down(const std::string& reason);
  void restart_training();
  void error(const std::string& message);
  void note(const std::string& message);

  LinkSettings settings_;
  LinkCounters counters_;
  std::mt19937 random_;
  double now_ = 0.0;

  // transmit state
  Phase transmit_phase_ = Phase::Align;
  unsigned inverse_blocks_sent_ = 0;
  unsigned ready_words_sent_ = 0;
  uint64_t transmit_block_ = 0;
  unsigned transmit_markers_ = 0;
  uint64_t cycles_[8] = {};
  unsigned cycle_index_ = 8;
  std::vector<uint64_t> packet_;
  size_t packet_position_ = 0;
  uint32_t packet_trailer_credit_ = 0;
  bool packet_is_completion_ = false;
  std::function<void(double)> packet_sent_;
  unsigned block_word_ = 0;
  bool prefer_completion_ = true;
  std::deque<PostedPacket> posted_queue_;
  std::multimap<double, PendingRead> completions_;
  std::map<unsigned, PendingRead> pending_reads_;
  std::map<unsigned, std::function<void(uint32_t)>> register_reads_;
  unsigned next_register_tag_ = 0;
  std::map<uint64_t, unsigned> bit_errors_;
  uint64_t cycle_count_ = 0;
  bool corrupt_marker_ = false;
  bool faults_expected_ = false;
  double stall_until_ = 0.0;
  double completion_hold_until_ = 0.0;
  int corrupt_status_bit_ = -1;
  int corrupt_idle_bit_ = -1;
  int unknown_packets_ = -1;
  unsigned unknown_idle_words_ = 0;
  int unknown_idle_left_ = -1;
  double unknown_after_ = 0.0;
  std::vector<uint32_t> corrupted_statuses_;
  bool status_packet_corrupted_ = false;
  unsigned last_status_bit_ = 0;
  bool credits_withheld_ = false;
  bool lose_alignment_before_words_ = false;
  bool lanes_slipped_ = false;
  uint64_t slip_carry_ = 0;
  unsigned corrupt_lane_ = 0;
  double corrupt_lane_until_ = 0.0;
  int slip_lane_ = -1;
  uint64_t slip_previous_ = 0;
  unsigned receive_corrupt_lane_ = 0;
  double receive_corrupt_until_ = 0.0;

  // completion kept over a training
  int keep_port_ = -1;
  double keep_latest_delay_ = 0.0;
  bool kept_ = false;
  bool kept_delivered_ = false;
  PendingRead kept_read_{};
  double kept_deadline_ = 0.0;

  // credits toward the card
  uint16_t card_posted_size_ = 0;
  uint8_t card_register_slots_ = 0;
  uint16_t card_posted_freed_ = 0;
  uint8_t card_register_freed_ = 0;
  uint16_t posted_used_ = 0;
  uint8_t register_used_ = 0;

  // credits toward the host
  uint16_t receive_freed_ = 0;
  uint8_t request_slots_freed_ = 0;
  uint16_t receive_used_ = 0;
  uint8_t request_slots_used_ = 0;
  uint16_t receive_freed_advertised_ = 0;
  uint8_t request_slots_freed_advertised_ = 0;
  std::multimap<double, unsigned> receive_frees_;

  // training content
  bool card_last_valid_[4] = {};
  uint16_t card_last_id_[4] = {};
  bool last_status_valid_[4] = {};
  uint16_t last_status_id_[4] = {};

  // receive bit alignment
  uint64_t bit_index_ = 0;
  uint32_t shift_[kLanes] = {};
  uint64_t match_at_[kLanes] = {};
  unsigned match_stable_[kLanes] = {};
  uint8_t history_[kLanes][128] = {};
  bool aligned_ = false;
  uint64_t read_at_[kLanes] = {};
  uint64_t read_latest_ = 0;

  // receive words
  Phase receive_phase_ = Phase::Align;
  bool peer_inverse_seen_ = false;
  bool peer_training_seen_ = false;
  bool peer_ready_seen_ = false;
  bool own_ready_ = false;
  unsigned good_training_words_ = 0;
  uint64_t receive_block_ = 0;
  unsigned receive_markers_ = 0;
  std::deque<uint64_t> recent_words_;
  std::vector<uint64_t> receive_packet_;
  unsigned receive_remaining_ = 0;

  // received frame of each port being put together from its packets
  struct FrameAssembly {
    bool open = false;
    uint64_t first_header = 0;
    unsigned length = 0;
    unsigned next_index = 0;
    std::vector<uint64_t> expected_headers;
    std::vector<uint8_t> bytes;
  };
  FrameAssembly assembly_[4];
  bool resynchronizing_[4] = {};
  std::string plant_training_rule_;

  // run of a cut frame after training, and the frame open at the link loss
  struct TailRun {
    bool seen = false;
    bool open = false;
    uint64_t header = 0;
    unsigned next_index = 0;
    unsigned packets = 0;
  };
  TailRun tail_[4];
  FrameAssembly cut_[4];
  bool judge_cut_tails_ = false;
  std::string plant_cut_tail_;
  unsigned tail_packets_seen_ = 0;
  bool judge_tail_packet(unsigned port, const std::vector<uint64_t>& packet);
  std::string plant_kind_;
  unsigned plant_countdown_ = 0;
  bool plant_packet(std::vector<uint64_t>& packet);
  std::deque<std::vector<uint64_t>> loopback_sent_;
};

}  // namespace bench
