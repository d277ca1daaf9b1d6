// Host side of the card link
#include "host_link.h"

#include <algorithm>
#include <cstdio>

#include "tso_model.h"

namespace bench {

namespace {

constexpr uint8_t kIdle = 0x5A;
constexpr uint8_t kMarker = 0x69;
constexpr uint8_t kTraining = 0x3C;
constexpr uint8_t kPostedWrite = 0x81;
constexpr uint8_t kRegisterRead = 0x82;
constexpr uint8_t kReadCompletion = 0x83;
constexpr uint8_t kReadRequests = 0x91;
constexpr uint8_t kReceivedFrame = 0x92;
constexpr uint8_t kSendStatus = 0x93;
constexpr uint8_t kRegisterCompletion = 0x94;
constexpr uint8_t kUnknownType = 0x77;

uint64_t field(uint64_t word, unsigned high, unsigned low) {
  return (word >> low) & ((uint64_t(1) << (high - low + 1)) - 1);
}

uint64_t with_crc8(uint64_t word) { return (word & ~uint64_t(0xFF)) | tso::link_crc8(word); }

bool crc8_good(uint64_t word) { return tso::link_crc8(word) == (word & 0xFF); }

// Cut a 320-bit block of five link words into eight 40-bit cycle words.
void words_to_cycles(const uint64_t words[5], uint64_t cycles[8]) {
  for (unsigned c = 0; c < 8; ++c) {
    unsigned offset = 40 * c;
    unsigned index = offset / 64, shift = offset % 64;
    uint64_t value = words[index] >> shift;
    if (shift > 24 && index + 1 < 5) value |= words[index + 1] << (64 - shift);
    cycles[c] = value & 0xFFFFFFFFFFull;
  }
}

void cycles_to_words(const uint64_t cycles[8], uint64_t words[5]) {
  for (unsigned w = 0; w < 5; ++w) words[w] = 0;
  for (unsigned c = 0; c < 8; ++c) {
    unsigned offset = 40 * c;
    unsigned index = offset / 64, shift = offset % 64;
    words[index] |= cycles[c] << shift;
    if (shift > 24 && index + 1 < 5) words[index + 1] |= cycles[c] >> (64 - shift);
  }
}

std::string hex(uint64_t value) {
  char text[24];
  std::snprintf(text, sizeof text, "0x%016llx", static_cast<unsigned long long>(value));
  return text;
}

}  // namespace

HostLink::HostLink(const LinkSettings& settings) : settings_(settings), random_(settings.seed) {}

// Transmit

uint64_t HostLink::transmit_cycle(double now) {
  now_ = now;
  if (on_cycle) on_cycle(now);

  // return freed receive words
  while (!credits_withheld_ && !receive_frees_.empty() && receive_frees_.begin()->first <= now_) {
    receive_freed_ = uint16_t(receive_freed_ + receive_frees_.begin()->second);
    receive_frees_.erase(receive_frees_.begin());
  }

  if (cycle_index_ == 8) {
    build_block();
    cycle_index_ = 0;
  }
  uint64_t word = cycles_[cycle_index_++];

  // delay every lane by one bit time once slipped, the first bit time being nibble bit 0
  if (lanes_slipped_) {
    uint64_t slipped = 0;
    for (unsigned i = 0; i < kLanes; ++i) {
      uint64_t nibble = (word >> (4 * i)) & 0xF;
      slipped |= (((nibble << 1) | ((slip_carry_ >> (4 * i + 3)) & 1)) & 0xF) << (4 * i);
    }
    slip_carry_ = word;
    word = slipped;
  }

  // apply an injected bit error
  auto error_entry = bit_errors_.find(cycle_count_);
  if (error_entry != bit_errors_.end()) {
    word ^= uint64_t(1) << (error_entry->second % 40);
    bit_errors_.erase(error_entry);
  }

  // apply a lane fault
  if (now_ < corrupt_lane_until_) word ^= uint64_t(0xF) << (4 * corrupt_lane_);
  if (slip_lane_ >= 0) {
    unsigned shift = 4 * unsigned(slip_lane_);
    uint64_t bits = (word >> shift) & 0xF;
    uint64_t delayed = ((bits << 1) | (slip_previous_ >> 3)) & 0xF;
    slip_previous_ = bits;
    word = (word & ~(uint64_t(0xF) << shift)) | delayed << shift;
  }
  ++cycle_count_;
  return word;
}

void HostLink::build_block() {
  // drop the receive alignment once the peer sends training words, before sending any
  if (lose_alignment_before_words_ && transmit_phase_ == Phase::Align && aligned_ && peer_training_seen_) {
    lose_alignment_before_words_ = false;
    note("receive loses alignment after the inverse pattern, before sending training words");
    restart_training();
  }

  // leave the alignment phase
  if (transmit_phase_ == Phase::Align && aligned_ && (peer_inverse_seen_ || peer_training_seen_) &&
      inverse_blocks_sent_ >= 16 && !lose_alignment_before_words_) {
    transmit_phase_ = Phase::Words;
    note("transmit sends training words");
  }

  // end training
  if (transmit_phase_ == Phase::Words && ready_words_sent_ >= 8 && peer_ready_seen_) {
    transmit_phase_ = Phase::Up;
    transmit_block_ = 0;
    transmit_markers_ = 0;
    posted_used_ = 0;
    register_used_ = 0;
    ++counters_.trainings;
    note("transmit up");
  }

  uint64_t words[5] = {};
  switch (transmit_phase_) {
    case Phase::Align: {
      uint32_t pattern = aligned_ ? ~kAlignPattern : kAlignPattern;
      if (aligned_) ++inverse_blocks_sent_;
      for (unsigned c = 0; c < 8; ++c) cycles_[c] = ((pattern >> (4 * c)) & 0xF) * 0x1111111111ull;
      return;
    }
    case Phase::Words:
      for (unsigned w = 0; w < 5; ++w) {
        words[w] = training_word(w, own_ready_);
        if (own_ready_) ++ready_words_sent_;
      }
      break;
    case Phase::Up:
      for (unsigned w = 0; w < 5; ++w) {
        block_word_ = w;
        if (w == 0 && transmit_block_ != 0 && transmit_block_ % kMarkerInterval == 0) {
          unsigned count = transmit_markers_++ + kFirstMarkerCount + (corrupt_marker_ ? 1 : 0);
          corrupt_marker_ = false;
          words[w] = with_crc8(uint64_t(kMarker) << 56 | uint64_t(count & 0xFFFF) << 40);
        } else {
          words[w] = next_link_word();
        }
      }
      ++transmit_block_;
      break;
  }
  words_to_cycles(words, cycles_);
}

uint64_t HostLink::training_word(unsigned index, bool ready) const {
  uint64_t word = uint64_t(kTraining) << 56 | uint64_t(index) << 53 | uint64_t(ready) << 52;
  if (index == 0) {
    word |= uint64_t(settings_.receive_buffer_words) << 36 | uint64_t(settings_.read_request_slots) << 28;
  } else if (last_status_valid_[index - 1]) {
    word |= uint64_t(1) << 51 | uint64_t(last_status_id_[index - 1]) << 35;
  }
  return with_crc8(word);
}

uint32_t HostLink::host_credit_update() const {
  return uint32_t(receive_freed_) << 16 | uint32_t(request_slots_freed_) << 8;
}

uint64_t HostLink::idle_word() {
  uint32_t credit = host_credit_update();
  bool changed = uint16_t(credit >> 16) != receive_freed_advertised_ ||
                 uint8_t(credit >> 8) != request_slots_freed_advertised_;
  receive_freed_advertised_ = uint16_t(credit >> 16);
  request_slots_freed_advertised_ = uint8_t(credit >> 8);
  uint64_t word = with_crc8(uint64_t(kIdle) << 56 | uint64_t(credit) << 24);

  // flip a credit bit after the CRC-8 of an idle word that carries new credits
  if (corrupt_idle_bit_ >= 0 && changed) {
    word ^= uint64_t(1) << corrupt_idle_bit_;
    note("flipped bit " + std::to_string(corrupt_idle_bit_) + " of an idle word carrying credits " + hex(word));
    corrupt_idle_bit_ = -1;
  }
  return word;
}

uint64_t HostLink::next_link_word() {
  if (packet_position_ < packet_.size()) {
    uint64_t word = packet_[packet_position_++];
    if (packet_position_ == packet_.size()) {
      receive_freed_advertised_ = uint16_t(packet_trailer_credit_ >> 16);
      request_slots_freed_advertised_ = uint8_t(packet_trailer_credit_ >> 8);

      // The pins lay a cycle word out about 10 ns after it is taken, 8 ns a cycle of 40 bits.
      if (packet_sent_) {
        unsigned cycles = (64 * (block_word_ + 1) + 39) / 40;
        packet_sent_(now_ + 10.0 + 8.0 * cycles);
        packet_sent_ = nullptr;
      }

      // count down to the unknown control word, a word taking 12.8 ns at the pins
      if (!packet_is_completion_ && unknown_packets_ > 0 && --unknown_packets_ == 0) {
        unknown_idle_left_ = int(unknown_idle_words_);
        unknown_after_ = now_ + 10.0 + 12.8 * (block_word_ + 1);
      }
    }
    return word;
  }

  // send the unknown control word after its idle words
  if (unknown_idle_left_ > 0) {
    --unknown_idle_left_;
    return idle_word();
  }
  if (unknown_idle_left_ == 0) {
    unknown_idle_left_ = -1;
    unknown_packets_ = -1;
    uint64_t word = with_crc8(uint64_t(kUnknownType) << 56);
    char text[160];
    std::snprintf(text, sizeof text, "control word %s of an unknown type starts at the pins %.1f ns after the last posted packet, %zu posts dropped",
                  hex(word).c_str(), now_ + 10.0 + 12.8 * block_word_ - unknown_after_, posted_queue_.size());
    note(text);
    posted_queue_.clear();
    return word;
  }
  if (start_packet()) return next_link_word();
  return idle_word();
}

bool HostLink::start_packet() {
  if (now_ < stall_until_) return false;

  // Deliver the completion kept over the training once its tag is reused, or at the deadline.
  if (kept_ && transmit_phase_ == Phase::Up &&
      (pending_reads_.count(kept_read_.tag) || now_ >= kept_deadline_)) {
    kept_ = false;
    kept_delivered_ = true;
    auto reused = pending_reads_.find(kept_read_.tag);
    note("delivering the completion of tag " + std::to_string(kept_read_.tag) + " from epoch " +
         std::to_string(kept_read_.epoch) +
         (reused != pending_reads_.end() ? ", its tag now reused by a read of epoch " + std::to_string(reused->second.epoch)
                                         : ""));
    std::vector<uint64_t> words = completion_packet(kept_read_);
    uint32_t credit = host_credit_update();
    words.push_back(uint64_t(tso::link_crc32(words, credit)) << 32 | credit);
    packet_ = std::move(words);
    packet_position_ = 0;
    packet_trailer_credit_ = credit;
    packet_is_completion_ = true;
    ++counters_.packets_sent;
    return true;
  }

  bool completion_ready = !completions_.empty() && completions_.begin()->first <= now_ &&
                          now_ >= completion_hold_until_;
  bool posted_ready = false;
  if (!posted_queue_.empty()) {
    const PostedPacket& head = posted_queue_.front();
    uint16_t free_words = uint16_t(card_posted_size_ + card_posted_freed_ - posted_used_);
    uint8_t free_slots = uint8_t(card_register_slots_ + card_register_freed_ - register_used_);
    posted_ready = head.words.size() <= free_words && (!head.register_read || free_slots >= 1);
  }
  if (!completion_ready && !posted_ready) return false;

  // alternate completions and posted packets when both wait
  bool take_completion = completion_ready && (!posted_ready || prefer_completion_);
  prefer_completion_ = !take_completion;

  std::vector<uint64_t> words;
  if (take_completion) {
    PendingRead read = completions_.begin()->second;
    completions_.erase(completions_.begin());
    pending_reads_.erase(read.tag);
    words = completion_packet(read);
    request_slots_freed_ = uint8_t(request_slots_freed_ + 1);
    ++counters_.reads_served;
  } else {
    PostedPacket head = std::move(posted_queue_.front());
    posted_queue_.pop_front();
    posted_used_ = uint16_t(posted_used_ + head.words.size());
    if (head.register_read) register_used_ = uint8_t(register_used_ + 1);
    words = std::move(head.words);
    packet_sent_ = std::move(head.sent);
  }
  if (settings_.loopback) loopback_sent_.push_back(words);

  // append the trailer
  uint32_t credit = host_credit_update();
  uint32_t crc = tso::link_crc32(words, credit);
  words.push_back(uint64_t(crc) << 32 | credit);
  packet_ = std::move(words);
  packet_position_ = 0;
  packet_trailer_credit_ = credit;
  packet_is_completion_ = take_completion;
  if (take_completion) packet_sent_ = nullptr;
  ++counters_.packets_sent;
  return true;
}

std::vector<uint64_t> HostLink::completion_packet(const PendingRead& read) const {
  unsigned lane = unsigned(read.address & 7);
  unsigned count = (lane + read.length + 7) / 8;
  std::vector<uint64_t> words(1 + count, 0);
  words[0] = with_crc8(uint64_t(kReadCompletion) << 56 | uint64_t(count) << 48 | uint64_t(read.tag) << 42 |
                       uint64_t(read.epoch) << 41 | uint64_t(read.length - 1) << 31 | uint64_t(lane) << 28);
  for (unsigned k = 0; k < read.length; ++k) {
    unsigned position = lane + k;
    words[1 + position / 8] |= uint64_t(memory(read.address + k)) << (8 * (position % 8));
  }
  return words;
}

// Host requests

void HostLink::post_write(uint32_t address, const std::vector<uint64_t>& words, unsigned first_halves,
                          unsigned last_halves) {
  if (address % 8 != 0 || words.size() > 255) {
    error("illegal posted write at " + hex(address));
    return;
  }
  PostedPacket packet;
  packet.words.push_back(with_crc8(uint64_t(kPostedWrite) << 56 | uint64_t(words.size()) << 48 |
                                   uint64_t(address & 0xFFFFFF) << 24 | uint64_t(last_halves & 3) << 18 |
                                   uint64_t(first_halves & 3) << 16));
  packet.words.insert(packet.words.end(), words.begin(), words.end());
  posted_queue_.push_back(std::move(packet));
}

void HostLink::register_write(uint32_t address, uint32_t value, std::function<void(double)> sent) {
  bool upper = address & 4;
  unsigned halves = upper ? 2 : 1;
  post_write(address & ~7u, {upper ? uint64_t(value) << 32 : uint64_t(value)}, halves, halves);
  posted_queue_.back().sent = std::move(sent);
}

void HostLink::register_read(uint32_t address, std::function<void(uint32_t)> done) {
  unsigned tag = next_register_tag_++ & 0xFF;
  register_reads_[tag] = std::move(done);
  PostedPacket packet;
  packet.register_read = true;
  packet.words.push_back(with_crc8(uint64_t(kRegisterRead) << 56 | uint64_t(address & 0xFFFFFF) << 24 |
                                   uint64_t(tag) << 16));
  posted_queue_.push_back(std::move(packet));
}

void HostLink::inject_bit_error(unsigned cycles_ahead, unsigned bit) {
  bit_errors_[cycle_count_ + cycles_ahead] = bit;
}

// Receive

void HostLink::receive_group(double now, uint64_t raw) {
  now_ = now;

  // apply a lane fault, the group holding four bit times of ten lanes
  if (now_ < receive_corrupt_until_) raw ^= uint64_t(0x40100401) << receive_corrupt_lane_;
  for (unsigned j = 0; j < 4; ++j) receive_bit_time(uint16_t((raw >> (10 * j)) & 0x3FF));
}

void HostLink::receive_bit_time(uint16_t lanes) {
  uint64_t b = bit_index_++;
  for (unsigned i = 0; i < kLanes; ++i) {
    uint32_t bit = (lanes >> i) & 1;
    history_[i][b % 128] = uint8_t(bit);
    shift_[i] = (shift_[i] >> 1) | (bit << 31);
  }

  if (!aligned_) {
    for (unsigned i = 0; i < kLanes; ++i) {
      if (shift_[i] == kAlignPattern || shift_[i] == ~kAlignPattern) {
        match_stable_[i] = (b - match_at_[i] == 32) ? match_stable_[i] + 1 : 1;
        match_at_[i] = b;
      }
    }
    search_alignment();
    return;
  }

  // take a block once the latest lane has all its bits
  if (b < read_latest_ + 31) return;
  uint32_t lane_bits[kLanes];
  uint64_t cycles[8] = {};
  for (unsigned i = 0; i < kLanes; ++i) {
    uint32_t bits = 0;
    for (unsigned t = 0; t < 32; ++t) bits |= uint32_t(history_[i][(read_at_[i] + t) % 128]) << t;
    read_at_[i] += 32;
    lane_bits[i] = bits;
    for (unsigned c = 0; c < 8; ++c) cycles[c] |= uint64_t((bits >> (4 * c)) & 0xF) << (4 * i);
  }
  read_latest_ += 32;
  uint64_t words[5];
  cycles_to_words(cycles, words);
  receive_block(lane_bits, words);
}

void HostLink::search_alignment() {
  uint64_t b = bit_index_ - 1;
  for (unsigned i = 0; i < kLanes; ++i)
    if (match_stable_[i] < 3 || b - match_at_[i] >= 32) return;

  // delay every lane to the latest one
  read_latest_ = 0;
  std::string skews;
  for (unsigned i = 0; i < kLanes; ++i) {
    int64_t difference = int64_t(match_at_[i]) - int64_t(match_at_[0]);
    difference = ((difference % 32) + 32 + 16) % 32 - 16;
    read_at_[i] = match_at_[0] + difference + 1;
    read_latest_ = std::max(read_latest_, read_at_[i]);
    skews += " " + std::to_string(difference);
  }
  aligned_ = true;
  note("receive lanes aligned, bit skews" + skews);
}

bool HostLink::training_word_good(uint64_t word, unsigned index) const {
  return (word >> 56) == kTraining && field(word, 55, 53) == index && crc8_good(word);
}

void HostLink::take_training_word(uint64_t word, unsigned index) {
  if (!peer_training_seen_) note("receive sees training words");
  receive_phase_ = Phase::Words;
  peer_training_seen_ = true;
  if (++good_training_words_ >= 8 && !own_ready_) {
    own_ready_ = true;
    note("receive ready");
  }
  if (field(word, 52, 52)) peer_ready_seen_ = true;

  // take the peer's sizes and send ids
  if (index == 0) {
    card_posted_size_ = uint16_t(field(word, 51, 36));
    card_register_slots_ = uint8_t(field(word, 35, 28));
    if (field(word, 27, 8) != 0) error("training word 0 has nonzero unused bits: " + hex(word));
  } else {
    card_last_valid_[index - 1] = field(word, 51, 51);
    card_last_id_[index - 1] = uint16_t(field(word, 50, 35));
    if (field(word, 34, 8) != 0) error("training word has nonzero unused bits: " + hex(word));
  }
}

void HostLink::receive_block(const uint32_t lane_bits[kLanes], const uint64_t words[5]) {
  bool pattern = true, inverse = true;
  for (unsigned i = 0; i < kLanes; ++i) {
    pattern = pattern && lane_bits[i] == kAlignPattern;
    inverse = inverse && lane_bits[i] == ~kAlignPattern;
  }

  // link up
  if (receive_phase_ == Phase::Up) {
    if (pattern || inverse) {
      link_down("peer sends the alignment pattern");
      return;
    }
    for (unsigned w = 0; w < 5 && receive_phase_ == Phase::Up; ++w) {
      recent_words_.push_back(words[w]);
      if (recent_words_.size() > 12) recent_words_.pop_front();
      if (w == 0 && receive_block_ != 0 && receive_block_ % kMarkerInterval == 0) {
        uint64_t word = words[0];
        unsigned expected = receive_markers_ + kFirstMarkerCount;
        if ((word >> 56) != kMarker || !crc8_good(word) || field(word, 55, 40) != (expected & 0xFFFF) ||
            field(word, 39, 8) != 0) {
          link_down("bad or missing marker at block " + std::to_string(receive_block_) + ": " + hex(word));
          return;
        }
        ++receive_markers_;
        ++counters_.markers_received;
        continue;
      }
      receive_up_word(words[w]);
    }
    ++receive_block_;
    return;
  }

  // alignment phase, where the normal pattern after the inverse or training words means the peer restarted
  if (pattern || inverse) {
    if (peer_training_seen_ || (pattern && peer_inverse_seen_)) {
      note("peer restarted training");
      restart_training();
      return;
    }
    if (inverse && !peer_inverse_seen_) note("receive sees the inverse pattern");
    peer_inverse_seen_ = peer_inverse_seen_ || inverse;
    return;
  }

  // word phase
  for (unsigned w = 0; w < 5; ++w) {
    if (training_word_good(words[w], w)) {
      take_training_word(words[w], w);
      continue;
    }
    if (w == 0 && peer_ready_seen_ && (words[0] >> 56) == kIdle && crc8_good(words[0])) {
      receive_phase_ = Phase::Up;
      receive_block_ = 0;
      receive_markers_ = 0;
      receive_remaining_ = 0;
      card_posted_freed_ = 0;
      card_register_freed_ = 0;
      note("receive up");
      receive_block(lane_bits, words);
      return;
    }
    note("training word " + std::to_string(w) + " not accepted: " + hex(words[w]));
    restart_training();
    return;
  }
}

void HostLink::receive_up_word(uint64_t word) {
  if (receive_remaining_ > 0) {
    // flip a bit of the first status word, which the packet CRC-32 must catch
    if (corrupt_status_bit_ >= 0 && receive_packet_.size() == 1 && uint8_t(receive_packet_[0] >> 56) == kSendStatus) {
      note("flipped bit " + std::to_string(corrupt_status_bit_) + " of a status packet");
      status_packet_corrupted_ = true;
      last_status_bit_ = unsigned(corrupt_status_bit_);
      word ^= uint64_t(1) << corrupt_status_bit_;
      corrupt_status_bit_ = -1;
    }
    receive_packet_.push_back(word);
    if (--receive_remaining_ == 0) receive_packet();
    return;
  }

  uint8_t type = uint8_t(word >> 56);
  if (!crc8_good(word)) {
    ++counters_.crc_errors;
    link_down("control word CRC-8: " + hex(word));
    return;
  }
  bool card_type = type >= kReadRequests && type <= kRegisterCompletion;
  bool host_type = type >= kPostedWrite && type <= kReadCompletion;
  if (type == kIdle) {
    if (field(word, 23, 8) != 0) error("idle word has nonzero bits 23:8: " + hex(word));
    take_card_credits(uint32_t(field(word, 55, 24)));
  } else if (card_type || (settings_.loopback && host_type)) {
    receive_packet_.assign(1, word);
    receive_remaining_ = unsigned(field(word, 55, 48)) + 1;
  } else if (type == kMarker) {
    link_down("marker out of place: " + hex(word));
  } else if (type == kTraining) {
    link_down("training word after the link is up");
  } else {
    link_down("unknown type: " + hex(word));
  }
}

void HostLink::receive_packet() {
  std::vector<uint64_t> packet(receive_packet_.begin(), receive_packet_.end() - 1);
  uint64_t trailer = receive_packet_.back();
  uint32_t expected_crc = tso::link_crc32(packet, uint32_t(trailer));
  if (expected_crc != uint32_t(trailer >> 32)) {
    ++counters_.crc_errors;
    // record the statuses lost with a corrupted status packet
    if (status_packet_corrupted_) {
      status_packet_corrupted_ = false;
      for (size_t k = 1; k < packet.size(); ++k) {
        uint64_t status = k == 1 ? packet[k] ^ (uint64_t(1) << last_status_bit_) : packet[k];
        corrupted_statuses_.push_back(uint32_t(status >> 62) << 16 | uint16_t(status >> 44));
        note("status of port " + std::to_string(status >> 62) + " send " + hex(uint16_t(status >> 44)) +
             " lost with the packet");
      }
    }
    std::string words;
    for (uint64_t packet_word : receive_packet_)
      words += " " + hex(packet_word);
    link_down("packet CRC-32, header " + hex(packet[0]) + ", expected CRC " + hex(expected_crc) + ", words" + words);
    return;
  }
  take_card_credits(uint32_t(trailer));
  ++counters_.packets_received;

  uint8_t type = uint8_t(packet[0] >> 56);
  unsigned payload = unsigned(packet.size() - 1);
  if (settings_.loopback) {
    use_receive_words(unsigned(packet.size()));
    if (loopback_sent_.empty() || loopback_sent_.front() != packet) {
      error("loopback packet differs from the one sent, header " + hex(packet[0]));
    } else {
      loopback_sent_.pop_front();
    }
    if (on_loopback_packet) on_loopback_packet(packet);
    return;
  }

  switch (type) {
    case kReadRequests:
      receive_read_requests(packet);
      break;
    case kReceivedFrame:
      use_receive_words(unsigned(packet.size()));
      if (plant_packet(packet)) receive_frame_packet(packet);
      break;
    case kSendStatus:
      use_receive_words(unsigned(packet.size()));
      receive_statuses(packet);
      break;
    case kRegisterCompletion: {
      unsigned tag = unsigned(field(packet[0], 23, 16));
      auto entry = register_reads_.find(tag);
      if (payload != 1 || entry == register_reads_.end()) {
        error("unexpected register read completion " + hex(packet[0]));
        break;
      }
      auto done = std::move(entry->second);
      register_reads_.erase(entry);
      done(uint32_t(packet[1]));
      break;
    }
  }
}

// Apply a planted change to a packet that fits it, and say whether the packet is still taken.
bool HostLink::plant_packet(std::vector<uint64_t>& packet) {
  if (plant_kind_.empty() || plant_countdown_ == 0) return true;
  uint64_t& header = packet[0];
  unsigned index = unsigned(field(header, 23, 21));
  bool more = field(header, 20, 20) != 0;
  bool fits = (plant_kind_ == "index" && index >= 1) || (plant_kind_ == "more" && more) ||
              (plant_kind_ == "length" && field(header, 25, 24) != 0) || (plant_kind_ == "result" && index >= 1) ||
              (plant_kind_ == "last" && index >= 1 && !more) || (plant_kind_ == "byte" && index >= 1);
  if (!fits || --plant_countdown_ != 0) return true;

  std::string before = hex(header);
  if (plant_kind_ == "index") header += uint64_t(1) << 21;
  if (plant_kind_ == "more") header &= ~(uint64_t(1) << 20);
  if (plant_kind_ == "length") header &= ~(uint64_t(3) << 24);
  if (plant_kind_ == "result") header ^= uint64_t(1) << 26;
  if (plant_kind_ == "byte") packet[1] ^= 0x10;
  header = with_crc8(header);
  note("planted fault " + plant_kind_ + " in received-frame packet " + before + ", now " + hex(header));
  return plant_kind_ != "last";
}

// A frame comes in packets of up to 2,040 bytes that repeat its port, length and check result with
// an index and a more bit. Packets of one port come in order, and other packets may come between.
void HostLink::receive_frame_packet(const std::vector<uint64_t>& packet) {
  uint64_t header = packet[0];
  unsigned port = unsigned(field(header, 47, 46));
  unsigned length = unsigned(field(header, 45, 34) | field(header, 25, 24) << 12);
  unsigned index = unsigned(field(header, 23, 21));
  bool more = field(header, 20, 20) != 0;
  unsigned payload = unsigned(packet.size() - 1);
  FrameAssembly& frame = assembly_[port];
  ++counters_.frame_packets;
  std::string where = "port " + std::to_string(port) + " received-frame packet " + std::to_string(index) + " (header " +
                      hex(header) + ")";

  // After a training the rest of a frame cut by the link loss can follow, and is discarded up to the next index 0.
  if (resynchronizing_[port] && index != 0) {
    ++counters_.packets_discarded_after_training;
    note(where + " continues a frame cut by the link loss, discarded");
    if (!judge_cut_tails_) return;

    // Planted faults: the first packet of a run taken twice, or the second packet of a run lost, once
    unsigned nth = ++tail_packets_seen_;
    if (plant_cut_tail_ == "drop" && tail_[port].open && tail_[port].packets == 1) {
      plant_cut_tail_.clear();
      note("planted fault: packet " + std::to_string(index) + " of the run after training lost");
      return;
    }
    if (plant_cut_tail_ == "byte" && nth == 1) {
      std::vector<uint64_t> changed = packet;
      changed[1] ^= 0x10;
      note("planted fault: a payload byte of packet " + std::to_string(index) + " of the run after training flipped");
      judge_tail_packet(port, changed);
      return;
    }
    if (judge_tail_packet(port, packet) && plant_cut_tail_ == "repeat" && nth == 1) {
      note("planted fault: packet " + std::to_string(index) + " of the run after training taken twice");
      judge_tail_packet(port, packet);
    }
    return;
  }
  if (resynchronizing_[port] && judge_cut_tails_ && tail_[port].open)
    error(where + " starts a frame while the run of the frame cut by the link loss stopped before its last packet, at " +
          std::to_string(tail_[port].next_index));
  if (resynchronizing_[port]) cut_[port] = FrameAssembly();
  resynchronizing_[port] = false;
  tail_[port].open = false;

  // index sequence and the fields repeated from packet 0
  if (index == 0) {
    if (frame.open)
      error(where + " starts a frame before packet " + std::to_string(frame.next_index) + " of the frame of " +
            std::to_string(frame.length) + " bytes");
    frame = FrameAssembly();
    frame.open = true;
    frame.first_header = header;
    frame.length = length;
    for (const tso::ReceivePacket& expected : tso::receive_packets(port, length, uint8_t(field(header, 33, 26))))
      frame.expected_headers.push_back(expected.header);
  } else if (!frame.open) {
    error(where + " arrives with no frame of its port open");
    return;
  } else if (index != frame.next_index) {
    error(where + " arrives where packet " + std::to_string(frame.next_index) + " was due");
    frame.open = false;
    return;
  } else if ((header ^ frame.first_header) & 0x0000FFFFFF000000ull) {
    error(where + " does not repeat the port, length and check result of packet 0 (" + hex(frame.first_header) + ")");
  }

  // shape of the packet against the model's split of the frame
  if (field(header, 19, 8) != 0) error(where + " has nonzero bits 19:8");
  if (length == 0 || length > kFrameLimit) error(where + " gives a frame length of " + std::to_string(length) + " bytes");
  unsigned first_byte = 2040 * index;
  unsigned carried = length > first_byte ? std::min(2040u, length - first_byte) : 0;
  if (index >= frame.expected_headers.size()) {
    error(where + " is beyond the " + std::to_string(frame.expected_headers.size()) + " packets of a " +
          std::to_string(length) + "-byte frame");
    frame.open = false;
    return;
  }
  if (more != (index + 1 < frame.expected_headers.size()))
    error(where + " has the more bit " + (more ? "set on the frame's last packet" : "clear before the frame's last packet"));
  if (payload != (carried + 7) / 8)
    error(where + " carries " + std::to_string(payload) + " payload words for " + std::to_string(carried) + " frame bytes");
  if (header != frame.expected_headers[index])
    error(where + " differs from the model's header " + hex(frame.expected_headers[index]));

  for (unsigned k = 0; k < carried && 1 + k / 8 < packet.size(); ++k)
    frame.bytes.push_back(uint8_t(packet[1 + k / 8] >> (8 * (k % 8))));
  ++frame.next_index;
  if (more) return;

  frame.open = false;
  if (frame.next_index > 1) ++counters_.split_frames;
  if (on_received_frame) on_received_frame(port, frame.bytes, unsigned(field(frame.first_header, 33, 26)));
}

// Judge one packet of the run that may follow after training: indices m to n - 1 in order, m above
// every packet of the frame taken before the loss, the frame's length and check result repeated, the
// more bit on all but the last. Say whether it was taken.
bool HostLink::judge_tail_packet(unsigned port, const std::vector<uint64_t>& packet) {
  uint64_t header = packet[0];
  unsigned length = unsigned(field(header, 45, 34) | field(header, 25, 24) << 12);
  unsigned index = unsigned(field(header, 23, 21));
  bool more = field(header, 20, 20) != 0;
  unsigned result = unsigned(field(header, 33, 26));
  TailRun& run = tail_[port];
  const FrameAssembly& held = cut_[port];
  std::string where = "port " + std::to_string(port) + " packet " + std::to_string(index) + " of a " + std::to_string(length) +
                      "-byte frame after training (header " + hex(header) + ")";

  if (!run.open) {
    if (run.seen) {
      error(where + " follows a run that already ended, a repeat or a second run");
      return false;
    }
    run = TailRun();
    run.seen = run.open = true;
    run.header = header;
    run.next_index = index;
  }
  if (index != run.next_index) {
    error(where + " arrives where packet " + std::to_string(run.next_index) + " of the run was due");
    run.open = false;
    return false;
  }
  if ((header ^ run.header) & 0x0000FFFFFF000000ull)
    error(where + " does not repeat the port, length and check result of the run's first packet (" + hex(run.header) + ")");

  std::vector<tso::ReceivePacket> expected = tso::receive_packets(port, length, uint8_t(result));
  if (index >= expected.size()) {
    error(where + " is beyond the " + std::to_string(expected.size()) + " packets of its frame");
    run.open = false;
    return false;
  }
  unsigned first_byte = 2040 * index;
  unsigned carried = std::min(2040u, length - first_byte);
  if (header != expected[index].header) error(where + " differs from the model's header " + hex(expected[index].header));
  if (more != (index + 1 < expected.size()))
    error(where + " has the more bit " + (more ? "set on the frame's last packet" : "clear before the frame's last packet"));
  if (packet.size() - 1 != (carried + 7) / 8)
    error(where + " carries " + std::to_string(packet.size() - 1) + " payload words for " + std::to_string(carried) + " bytes");

  std::vector<uint8_t> bytes;
  for (unsigned k = 0; k < carried && 1 + k / 8 < packet.size(); ++k) bytes.push_back(uint8_t(packet[1 + k / 8] >> (8 * (k % 8))));
  ++run.next_index;
  ++run.packets;
  if (!more) run.open = false;
  if (on_cut_tail) on_cut_tail(port, length, index, result, bytes, held.open ? held.bytes : std::vector<uint8_t>());
  return true;
}

void HostLink::receive_read_requests(const std::vector<uint64_t>& packet) {
  unsigned count = unsigned(packet.size() - 1);
  if (count < 1 || count > 8 || field(packet[0], 47, 8) != 0)
    error("malformed read-request packet " + hex(packet[0]));

  for (unsigned k = 1; k < packet.size(); ++k) {
    uint64_t word = packet[k];
    PendingRead read;
    read.address = word >> 16;
    read.length = unsigned(field(word, 15, 7)) + 1;
    read.epoch = unsigned(field(word, 6, 6));
    read.tag = unsigned(field(word, 5, 0));

    // check slots, tag and range
    request_slots_used_ = uint8_t(request_slots_used_ + 1);
    if (uint8_t(request_slots_used_ - request_slots_freed_advertised_) > settings_.read_request_slots)
      error("card exceeded its read-request slots");
    if (pending_reads_.count(read.tag)) error("tag " + std::to_string(read.tag) + " reused while outstanding");
    if (read_allowed && !read_allowed(read.tag >> 4, read.address, read.length))
      error("read of " + std::to_string(read.length) + " bytes at " + hex(read.address) + " by port " +
            std::to_string(read.tag >> 4) + " lies outside every open fragment");

    std::uniform_real_distribution<double> spread(0.0, settings_.round_trip_spread_ns);
    read.requested = now_;
    read.due = now_ + settings_.round_trip_ns + spread(random_);
    pending_reads_[read.tag] = read;
    completions_.emplace(read.due, read);
  }
}

void HostLink::receive_statuses(const std::vector<uint64_t>& packet) {
  unsigned count = unsigned(packet.size() - 1);
  if (count < 1 || count > 8 || field(packet[0], 47, 8) != 0)
    error("malformed status packet " + hex(packet[0]));
  for (unsigned k = 1; k < packet.size(); ++k) {
    if (field(packet[k], 27, 0) != 0) error("status word has nonzero bits 27:0: " + hex(packet[k]));
    ++counters_.statuses;
    if (on_status) on_status(packet[k]);
  }
}

void HostLink::take_card_credits(uint32_t update) {
  if ((update & 0xFF) != 0) error("credit update has nonzero bits 7:0");
  card_posted_freed_ = uint16_t(update >> 16);
  card_register_freed_ = uint8_t(update >> 8);
  if (uint16_t(posted_used_ - card_posted_freed_) > card_posted_size_)
    error("card freed more posted words than were sent");
  if (uint8_t(register_used_ - card_register_freed_) > card_register_slots_)
    error("card freed more register-read slots than were used");
}

void HostLink::use_receive_words(unsigned words) {
  receive_used_ = uint16_t(receive_used_ + words);
  if (uint16_t(receive_used_ - receive_freed_advertised_) > settings_.receive_buffer_words)
    error("card exceeded its receive-buffer credits");
  receive_frees_.emplace(now_ + settings_.receive_free_delay_ns, words);
}

// Faults

void HostLink::link_down(const std::string& reason) {
  ++counters_.link_downs;

  // report the oldest read still pending, which a read timeout would explain
  double oldest = now_;
  unsigned oldest_tag = 0;
  for (const auto& entry : pending_reads_) {
    if (entry.second.requested < oldest) {
      oldest = entry.second.requested;
      oldest_tag = entry.first;
    }
  }
  if (!pending_reads_.empty()) {
    char text[128];
    std::snprintf(text, sizeof text, "oldest pending read is tag %u, requested %.3f us ago, due %.3f us ago, %zu completions queued", oldest_tag,
                  (now_ - oldest) / 1000.0, (now_ - pending_reads_[oldest_tag].due) / 1000.0, completions_.size());
    note(text);
  }
  std::string recent;
  for (uint64_t word : recent_words_)
    recent += " " + hex(word);
  recent_words_.clear();
  if (faults_expected_) {
    note("link down: " + reason);
  } else {
    error("link down: " + reason + ", last words received" + recent);
  }
  restart_training();
  if (on_link_down) on_link_down();
}

void HostLink::restart_training() {
  // keep one pending read of the chosen port over the training
  if (keep_port_ >= 0) {
    for (const auto& entry : pending_reads_) {
      if (int(entry.second.tag >> 4) != keep_port_) continue;
      kept_read_ = entry.second;
      kept_ = true;
      kept_deadline_ = now_ + keep_latest_delay_;
      keep_port_ = -1;
      note("keeping the completion of tag " + std::to_string(kept_read_.tag) + ", epoch " +
           std::to_string(kept_read_.epoch) + ", over the training");
      break;
    }
  }

  // transmit side
  transmit_phase_ = Phase::Align;
  inverse_blocks_sent_ = 0;
  ready_words_sent_ = 0;
  own_ready_ = false;
  packet_.clear();
  packet_position_ = 0;
  completions_.clear();
  pending_reads_.clear();
  loopback_sent_.clear();

  // credits restart from the training words
  receive_freed_ = 0;
  request_slots_freed_ = 0;
  receive_used_ = 0;
  request_slots_used_ = 0;
  receive_freed_advertised_ = 0;
  request_slots_freed_advertised_ = 0;
  receive_frees_.clear();

  // receive side
  aligned_ = false;
  for (unsigned i = 0; i < kLanes; ++i) match_stable_[i] = 0;
  receive_phase_ = Phase::Align;
  peer_inverse_seen_ = false;
  peer_training_seen_ = false;
  peer_ready_seen_ = false;
  good_training_words_ = 0;
  receive_remaining_ = 0;
  receive_packet_.clear();

  // A frame cut by the link loss is lost whole.
  for (unsigned p = 0; p < 4; ++p) {
    resynchronizing_[p] = plant_training_rule_ != "keep_later";
    tail_[p] = TailRun();
    if (assembly_[p].open) cut_[p] = assembly_[p];
    FrameAssembly& frame = assembly_[p];
    if (!frame.open || plant_training_rule_ == "keep_partial") continue;
    ++counters_.frames_cut_by_link_loss;
    note("port " + std::to_string(p) + " frame of " + std::to_string(frame.length) + " bytes cut by the link loss after " +
         std::to_string(frame.next_index) + " packets");
    frame.open = false;
  }
}

void HostLink::error(const std::string& message) {
  if (on_error) on_error("host link: " + message);
}

void HostLink::note(const std::string& message) {
  if (on_note) on_note("host link: " + message);
}

}  // namespace bench
