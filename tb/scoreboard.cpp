// Frame and status scoreboard
#include "scoreboard.h"

#include <algorithm>
#include <cstdio>

#include "bench.h"

namespace bench {

namespace {

std::string describe(unsigned port, uint16_t send_id, unsigned segment) {
  char text[64];
  std::snprintf(text, sizeof text, "port %u send 0x%04x segment %u", port, send_id, segment);
  return text;
}

std::string bytes_around(const std::vector<uint8_t>& bytes, size_t at) {
  std::string text;
  size_t begin = at >= 4 ? at - 4 : 0;
  for (size_t k = begin; k < std::min(bytes.size(), at + 5); ++k) {
    char item[8];
    std::snprintf(item, sizeof item, k == at ? "[%02x]" : " %02x ", bytes[k]);
    text += item;
  }
  return text;
}

const char* result_name(unsigned result) {
  switch (result) {
    case 1: return "done";
    case 2: return "aborted";
    case 3: return "rejected";
    default: return "invalid";
  }
}

}  // namespace

tso::Status Scoreboard::expect_send(unsigned port, const tso::Descriptor& descriptor,
                                    const tso::Template& flow_template, const tso::Memory& memory) {
  std::vector<std::vector<uint8_t>> frames;
  tso::Status status = tso::segment_send(descriptor, flow_template, memory, frames, image_);
  plant(frames, descriptor, flow_template);
  for (size_t k = 0; k < frames.size(); ++k)
    expect_frame(port, std::move(frames[k]), descriptor.send_id, unsigned(k));
  expect_status(port, descriptor.send_id, status.result, status.segments);
  return status;
}

void Scoreboard::expect_frame(unsigned port, std::vector<uint8_t> frame, uint16_t send_id, unsigned segment) {
  frames_[port].push_back({std::move(frame), send_id, segment});
}

void Scoreboard::expect_status(unsigned port, uint16_t send_id, tso::Result result, uint16_t segments) {
  statuses_[port].push_back({send_id, result, segments});
}

void Scoreboard::expect_send_either(unsigned port, const tso::Descriptor& descriptor, const tso::Template& before,
                                    const tso::Template& after, const tso::Memory& memory) {
  expect_send(port, descriptor, before, memory);
  Alternative alternative;
  alternative.status = tso::segment_send(descriptor, after, memory, alternative.frames, image_);
  plant(alternative.frames, descriptor, after);
  alternatives_[port][descriptor.send_id] = std::move(alternative);
}

void Scoreboard::plant(std::vector<std::vector<uint8_t>>& frames, const tso::Descriptor& descriptor,
                       const tso::Template& flow_template) const {
  bool expected = plant_udp_ == "checksum" || plant_udp_ == "zero" || plant_udp_ == "identification" || plant_udp_ == "tcp_fields";
  if (!expected || !tso::template_udp(flow_template, image_)) return;
  auto get16 = [](const std::vector<uint8_t>& f, size_t at) { return unsigned(f[at]) << 8 | f[at + 1]; };
  auto put16 = [](std::vector<uint8_t>& f, size_t at, unsigned value) {
    f[at] = uint8_t(value >> 8);
    f[at + 1] = uint8_t(value);
  };
  for (std::vector<uint8_t>& frame : frames) {
    // find the UDP header behind the outer header, a VLAN tag and the IP header
    size_t ip = tso::template_encapsulated(flow_template, image_) ? tso::kOuterLength : 0;
    ip += get16(frame, ip + 12) == 0x8100 ? 18 : 14;
    bool ipv6 = (frame[ip] >> 4) == 6;
    size_t udp = ipv6 ? ip + 40 : ip + 4 * (frame[ip] & 0x0F);
    size_t body = frame.size() - 4;

    if (plant_udp_ == "checksum") {
      put16(frame, udp + 6, get16(frame, udp + 6) ^ 0x0100);
    } else if (plant_udp_ == "zero") {
      if (get16(frame, udp + 6) == 0xFFFF) put16(frame, udp + 6, 0);
    } else if (plant_udp_ == "identification") {
      if (ipv6) continue;
      put16(frame, ip + 4, (get16(frame, ip + 4) + 1) & 0xFFFF);
      put16(frame, ip + 10, 0);
      uint32_t sum = 0;
      for (size_t k = ip; k < udp; k += 2) sum += get16(frame, k);
      while (sum >> 16) sum = (sum & 0xFFFF) + (sum >> 16);
      put16(frame, ip + 10, ~sum & 0xFFFF);
    } else if (plant_udp_ == "tcp_fields") {
      put16(frame, udp + 4, descriptor.sequence >> 16);
      put16(frame, udp + 6, descriptor.sequence & 0xFFFF);
    }

    uint32_t fcs = tso::ethernet_fcs(frame.data(), body);
    for (unsigned k = 0; k < 4; ++k) frame[body + k] = uint8_t(fcs >> (8 * k));
  }
}

bool Scoreboard::frame_matches(const std::vector<uint8_t>& bytes, const ExpectedFrame& expected) const {
  return bytes == expected.bytes;
}

// A send may end early while its status is unknown, or once it reported as many segments as left.
bool Scoreboard::may_cut(unsigned port, uint16_t send_id) const {
  if (!aborts_allowed_[port]) return false;
  auto entry = tracks_[port].find(send_id);
  if (entry == tracks_[port].end()) return true;
  const SendTrack& track = entry->second;
  if (track.done) return false;
  return !track.aborted || track.seen == track.segments;
}

// Switch a send to its other template when its first frame matches that one.
bool Scoreboard::take_alternative(unsigned port, uint16_t send_id, const std::vector<uint8_t>& bytes) {
  auto entry = alternatives_[port].find(send_id);
  if (entry == alternatives_[port].end()) return false;
  Alternative& alternative = entry->second;
  if (alternative.frames.empty() || alternative.frames[0] != bytes) return false;

  auto& frames = frames_[port];
  auto first = std::find_if(frames.begin(), frames.end(), [&](const ExpectedFrame& f) { return f.send_id == send_id; });
  auto last = std::find_if(first, frames.end(), [&](const ExpectedFrame& f) { return f.send_id != send_id; });
  size_t at = size_t(first - frames.begin());
  frames.erase(first, last);
  for (size_t k = 0; k < alternative.frames.size(); ++k)
    frames.insert(frames.begin() + at + k, {alternative.frames[k], send_id, unsigned(k)});
  for (ExpectedStatus& status : statuses_[port]) {
    if (status.send_id != send_id) continue;
    status.result = alternative.status.result;
    status.segments = alternative.status.segments;
  }
  alternatives_[port].erase(entry);
  return true;
}

void Scoreboard::cut(unsigned port, size_t from, size_t to) {
  auto& frames = frames_[port];
  for (size_t k = from; k < to; ++k) {
    SendTrack& track = tracks_[port][frames[k].send_id];
    if (loss_allowed_[port]) {
      track.lost = true;
      ++lost_[port];
      lost_frames_[port].push_back(frames[k].bytes);
    } else {
      track.cut = true;
    }
  }
  frames.erase(frames.begin() + from, frames.begin() + to);
}

void Scoreboard::frame(unsigned port, const std::vector<uint8_t>& bytes, double start) {
  ++frames_seen_[port];
  if (start >= window_start_ && start < window_end_) {
    last_window_bytes_[port] = 8 + bytes.size() + 12;
    window_bytes_[port] += last_window_bytes_[port];
    if (window_frames_[port]++ == 0) first_window_start_[port] = start;
    last_window_start_[port] = start;
  }

  // a frame that was on the wire at a core reset may still complete
  if (!abandoned_[port].empty()) {
    const std::vector<uint8_t>& head = abandoned_[port].front().bytes;
    bool prefix = bytes.size() < head.size() && std::equal(bytes.begin(), bytes.end(), head.begin());
    if (start < abandoned_until_ && frame_matches(bytes, abandoned_[port].front())) {
      abandoned_[port].clear();
      checks_.pass("frame");
      return;
    }
    if (start < abandoned_until_) {
      checks_.fail("frame", "port " + std::to_string(port) + ": frame on the wire at the core reset ended after " +
                                std::to_string(bytes.size()) + " of " + std::to_string(head.size()) + " bytes without TX_ER" +
                                (prefix ? ", cut silently" : ", and its bytes differ"));
      abandoned_[port].clear();
      return;
    }
    abandoned_[port].clear();
  }

  auto& frames = frames_[port];
  if (frames.empty()) {
    checks_.fail("frame", "port " + std::to_string(port) + ": unexpected frame of " +
                              std::to_string(bytes.size()) + " bytes");
    return;
  }

  // Look past the frames of sends that may have ended early or been lost.
  size_t found = frames.size();
  for (size_t at = 0; at < frames.size();) {
    const ExpectedFrame& candidate = frames[at];
    if (frame_matches(bytes, candidate) ||
        (candidate.segment == 0 && take_alternative(port, candidate.send_id, bytes))) {
      found = at;
      break;
    }
    if (loss_allowed_[port] && at < 8) {
      ++at;
      continue;
    }
    if (!may_cut(port, candidate.send_id)) break;
    uint16_t send_id = candidate.send_id;
    while (at < frames.size() && frames[at].send_id == send_id) ++at;
  }

  if (found == frames.size()) {
    ExpectedFrame expected = std::move(frames.front());
    frames.pop_front();
    std::string message = describe(port, expected.send_id, expected.segment) + ": " + std::to_string(bytes.size()) +
                          " bytes, expected " + std::to_string(expected.bytes.size());
    size_t common = std::min(bytes.size(), expected.bytes.size());
    size_t first = std::mismatch(bytes.begin(), bytes.begin() + common, expected.bytes.begin()).first - bytes.begin();
    if (first < common) {
      message += ", first difference at byte " + std::to_string(first) + ", got" + bytes_around(bytes, first) +
                 " expected" + bytes_around(expected.bytes, first);
    }
    checks_.fail("frame", message);
    return;
  }

  cut(port, 0, found);
  uint16_t send_id = frames.front().send_id;
  if (frames.front().segment == 0) alternatives_[port].erase(send_id);
  frames.pop_front();
  ++tracks_[port][send_id].seen;
  ++frames_passed_[port];
  checks_.pass("frame");
}

bool Scoreboard::status(uint64_t word) {
  unsigned port = unsigned(word >> 62);
  unsigned result = unsigned((word >> 60) & 3);
  uint16_t send_id = uint16_t(word >> 44);
  uint16_t segments = uint16_t(word >> 28);

  // Ignore a status sent again after training, which must repeat the first one's result and count.
  auto first = held_[port].find(send_id);
  if (first != held_[port].end()) {
    ++duplicates_;
    constexpr uint64_t kResultAndCount = 3ull << 60 | 0xFFFFull << 28;
    if ((first->second ^ word) & kResultAndCount) {
      char text[160];
      std::snprintf(text, sizeof text, "port %u send 0x%04x: status repeated as %s with %u segments, first %s with %u",
                    port, send_id, result_name(result), segments, result_name(unsigned(first->second >> 60 & 3)),
                    unsigned(uint16_t(first->second >> 28)));
      checks_.fail("status", text);
    }
    return false;
  }
  held_[port][send_id] = word;
  ++statuses_seen_[port];

  char text[160];
  std::snprintf(text, sizeof text, "port %u send 0x%04x: %s with %u segments", port, send_id,
                result_name(result), segments);
  auto& queue = statuses_[port];
  if (queue.empty() || queue.front().send_id != send_id) {
    bool later = std::any_of(queue.begin(), queue.end(), [&](const ExpectedStatus& s) { return s.send_id == send_id; });
    checks_.fail("status", std::string(text) + (later ? ", out of order" : ", unexpected"));
    return true;
  }

  // a done count that fits only the other template settles the choice before any frame
  auto alternative = alternatives_[port].find(send_id);
  if (alternative != alternatives_[port].end() && result == unsigned(tso::Result::Done) &&
      segments != queue.front().segments && segments == alternative->second.status.segments &&
      !alternative->second.frames.empty())
    take_alternative(port, send_id, alternative->second.frames[0]);
  ExpectedStatus expected = queue.front();
  queue.pop_front();
  SendTrack& track = tracks_[port][send_id];
  char wanted[64];
  std::snprintf(wanted, sizeof wanted, ", expected %s with %u", result_name(unsigned(expected.result)),
                expected.segments);

  if (result == unsigned(tso::Result::Aborted) && aborts_allowed_[port] && segments <= expected.segments) {
    track.aborted = true;
    track.segments = segments;
    ++ended_seen_[port];

    // drop the segments that will never leave
    auto& frames = frames_[port];
    for (auto entry = frames.begin(); entry != frames.end();) {
      if (entry->send_id == send_id && entry->segment >= segments) {
        entry = frames.erase(entry);
      } else {
        ++entry;
      }
    }
    alternatives_[port].erase(send_id);
    if (track.seen > segments) {
      checks_.fail("status", std::string(text) + ", but " + std::to_string(track.seen) + " frames of it left");
    } else if (track.cut && track.seen != segments) {
      checks_.fail("status", std::string(text) + ", but only " + std::to_string(track.seen) + " frames of it left");
    } else {
      checks_.pass("status");
    }
    return true;
  }

  if (result != unsigned(expected.result) || segments != expected.segments) {
    checks_.fail("status", std::string(text) + wanted);
    return true;
  }
  if (result == unsigned(tso::Result::Done)) {
    track.done = true;
    ++done_seen_[port];
    if (track.cut) {
      checks_.fail("status", std::string(text) + ", but only " + std::to_string(track.seen) + " frames of it left");
      return true;
    }
  } else {
    ++ended_seen_[port];
  }
  checks_.pass("status");
  return true;
}

unsigned Scoreboard::abandon_open_sends(double until) {
  unsigned open = 0;
  for (unsigned p = 0; p < 4; ++p) {
    open += unsigned(statuses_[p].size());
    statuses_[p].clear();
    abandoned_[p].clear();
    if (!frames_[p].empty()) abandoned_[p].push_back(frames_[p].front());
    frames_[p].clear();
    alternatives_[p].clear();
    done_seen_[p] = ended_seen_[p] = frames_passed_[p] = 0;
  }
  abandoned_until_ = until;
  return open;
}

// Received frames

void Scoreboard::expect_received(unsigned port, std::vector<uint8_t> frame, uint64_t start_symbol) {
  receive_[port].push_back({std::move(frame), start_symbol, false});
}

void Scoreboard::allow_receive_drops(unsigned port, uint64_t started_before) {
  for (ExpectedReceive& entry : receive_[port])
    if (entry.start_symbol < started_before) entry.droppable = true;
}

unsigned Scoreboard::received_waiting(unsigned port) const {
  return unsigned(std::count_if(receive_[port].begin(), receive_[port].end(),
                                [](const ExpectedReceive& entry) { return !entry.droppable; }));
}

void Scoreboard::link_lost() {
  for (unsigned p = 0; p < 4; ++p) {
    after_loss_[p] = true;
    loss_limit_[p] = receive_[p].size();
    tail_at_[p] = -1;
  }
}

// Frames ahead of position `at` may have been lost with the link only if they were stored before
// it went down, and apart from the oldest, which the host may hold in part, only as many as fit
// the card-to-host FIFO and the packet on the link (1,024 + 256 words).
bool Scoreboard::lost_ahead(unsigned port, size_t at, const std::vector<uint8_t>& held, const std::string& where) {
  auto& queue = receive_[port];
  if (!held.empty() && (queue.empty() || queue[0].bytes.size() < held.size() ||
                        !std::equal(held.begin(), held.end(), queue[0].bytes.begin()))) {
    checks_.fail("receive", where + ": the frame held in part at the link loss is not the port's oldest frame not delivered");
    return false;
  }
  if (at > loss_limit_[port]) {
    checks_.fail("receive", where + ": " + std::to_string(at) + " frames ahead of it passed over, " +
                                std::to_string(loss_limit_[port]) + " were stored at the link loss");
    return false;
  }
  unsigned words = 0;
  for (size_t k = 1; k < at; ++k) {
    size_t size = queue[k].bytes.size();
    words += unsigned((size + 2039) / 2040 + (size + 7) / 8);
  }
  if (words > 1024 + 256) {
    checks_.fail("receive", where + ": frames of " + std::to_string(words) +
                                " link words lost whole ahead of it, more than the card-to-host FIFO and one packet hold");
    return false;
  }
  return true;
}

// Drop the frames lost with the link, and let no frame stored before it be passed over from now on.
void Scoreboard::resume_in_order(unsigned port, size_t lost) {
  auto& queue = receive_[port];
  queue.erase(queue.begin(), queue.begin() + lost);
  lost_with_link_[port] += unsigned(lost);
  for (size_t k = 0; k < queue.size() && k + lost < loss_limit_[port]; ++k) queue[k].droppable = false;
  after_loss_[port] = false;
  tail_at_[port] = -1;
}

void Scoreboard::cut_tail(unsigned port, unsigned length, unsigned index, unsigned result, const std::vector<uint8_t>& bytes,
                          const std::vector<uint8_t>& held) {
  auto& queue = receive_[port];
  std::string where = "port " + std::to_string(port) + " packet " + std::to_string(index) + " of a " + std::to_string(length) +
                      "-byte frame after training";
  if (!after_loss_[port]) {
    checks_.fail("receive", where + " belongs to no frame cut by a link loss");
    return;
  }
  size_t offset = 2040u * index;
  auto fits = [&](const ExpectedReceive& entry) {
    return entry.bytes.size() == length && offset + bytes.size() <= length &&
           std::equal(bytes.begin(), bytes.end(), entry.bytes.begin() + offset);
  };

  // The first packet of the run names the frame: the oldest one still in the card's buffer.
  if (tail_at_[port] < 0) {
    size_t at = 0;
    while (at < std::min(queue.size(), loss_limit_[port]) && !fits(queue[at])) ++at;
    if (at == std::min(queue.size(), loss_limit_[port])) {
      checks_.fail("receive", where + " matches no frame stored at the link loss and not delivered");
      return;
    }
    if (!lost_ahead(port, at, held, where)) return;
    if (at == 0 && !held.empty() && offset < held.size()) {
      checks_.fail("receive", where + " repeats bytes that the host took before the link loss, up to byte " +
                                  std::to_string(held.size()));
      return;
    }
    tail_at_[port] = int(at);
  }

  const ExpectedReceive& entry = queue[size_t(tail_at_[port])];
  if (!fits(entry)) {
    checks_.fail("receive", where + ": its bytes differ from the frame named by the run's first packet");
    return;
  }
  if (tso::check_frame(entry.bytes).result_bits != result) {
    checks_.fail("receive", where + ": check result differs from the model's");
    return;
  }
  checks_.pass("receive");
  if (offset + bytes.size() < length) return;
  ++tails_matched_[port];
  resume_in_order(port, size_t(tail_at_[port]) + 1);
}

void Scoreboard::received(unsigned port, const std::vector<uint8_t>& bytes, unsigned result) {
  ++received_seen_[port];
  auto& queue = receive_[port];

  // the first whole frame after a link loss with no run before it
  if (after_loss_[port]) {
    std::string where = "port " + std::to_string(port) + " first frame of " + std::to_string(bytes.size()) + " bytes after training";
    if (tail_at_[port] >= 0) {
      checks_.fail("receive", where + " arrives before the run of the cut frame ended");
    }
    size_t first = 0;
    while (first < queue.size() && queue[first].bytes != bytes) ++first;
    if (first < queue.size() && lost_ahead(port, first, {}, where)) {
      resume_in_order(port, first);
    } else {
      after_loss_[port] = false;
    }
  }

  size_t at = 0;
  while (at < queue.size() && queue[at].bytes != bytes && queue[at].droppable) ++at;
  std::string where = "port " + std::to_string(port) + " received frame of " + std::to_string(bytes.size()) + " bytes";
  if (at == queue.size()) {
    checks_.fail("receive", where + ", unexpected");
    return;
  }
  if (queue[at].bytes != bytes) {
    const std::vector<uint8_t>& expected = queue[at].bytes;
    size_t common = std::min(bytes.size(), expected.size());
    size_t first = std::mismatch(bytes.begin(), bytes.begin() + common, expected.begin()).first - bytes.begin();
    checks_.fail("receive", where + ", expected " + std::to_string(expected.size()) + " bytes, first difference at byte " +
                                std::to_string(first));
    queue.erase(queue.begin(), queue.begin() + at + 1);
    return;
  }
  queue.erase(queue.begin(), queue.begin() + at + 1);

  // compare the check result with the model's
  tso::ReceiveCheck check = tso::check_frame(bytes);
  if (check.result_bits != result) {
    char text[96];
    std::snprintf(text, sizeof text, ", check result 0x%02x, expected 0x%02x", result, check.result_bits);
    checks_.fail("receive", where + text);
    return;
  }
  checks_.pass("receive");
}

bool Scoreboard::idle() const {
  for (unsigned p = 0; p < 4; ++p)
    if (!frames_[p].empty() || !statuses_[p].empty() || received_waiting(p) != 0) return false;
  return true;
}

void Scoreboard::final_check() {
  for (unsigned p = 0; p < 4; ++p) {
    if (!frames_[p].empty() && loss_allowed_[p]) {
      lost_[p] += unsigned(frames_[p].size());
      for (const ExpectedFrame& frame : frames_[p]) lost_frames_[p].push_back(frame.bytes);
      frames_[p].clear();
    }
    if (!frames_[p].empty()) {
      const ExpectedFrame& next = frames_[p].front();
      checks_.fail("completion", std::to_string(frames_[p].size()) + " expected frames never sent, first " +
                                     describe(p, next.send_id, next.segment));
    }
    if (!statuses_[p].empty()) {
      char text[96];
      std::snprintf(text, sizeof text, "port %u: %zu sends without a status, first 0x%04x", p,
                    statuses_[p].size(), statuses_[p].front().send_id);
      checks_.fail("completion", text);
    }
    if (received_waiting(p) != 0)
      checks_.fail("completion", "port " + std::to_string(p) + ": " + std::to_string(received_waiting(p)) +
                                     " received frames never delivered to the host");
  }
}

}  // namespace bench
