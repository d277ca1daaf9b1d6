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
  tso::Status status = tso::segment_send(descriptor, flow_template, memory, frames);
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

void Scoreboard::frame(unsigned port, const std::vector<uint8_t>& bytes, double start) {
  ++frames_seen_[port];
  if (start >= window_start_ && start < window_end_) window_bytes_[port] += 8 + bytes.size() + 12;

  if (frames_[port].empty()) {
    checks_.fail("frame", "port " + std::to_string(port) + ": unexpected frame of " +
                              std::to_string(bytes.size()) + " bytes");
    return;
  }
  ExpectedFrame expected = std::move(frames_[port].front());
  frames_[port].pop_front();
  std::string where = describe(port, expected.send_id, expected.segment);

  // compare bit for bit, FCS included
  size_t common = std::min(bytes.size(), expected.bytes.size());
  size_t first = std::mismatch(bytes.begin(), bytes.begin() + common, expected.bytes.begin()).first - bytes.begin();
  if (first == common && bytes.size() == expected.bytes.size()) {
    checks_.pass("frame");
    return;
  }
  std::string message = where + ": " + std::to_string(bytes.size()) + " bytes, expected " +
                        std::to_string(expected.bytes.size());
  if (first < common) {
    message += ", first difference at byte " + std::to_string(first) + ", got" + bytes_around(bytes, first) +
               " expected" + bytes_around(expected.bytes, first);
  }
  checks_.fail("frame", message);
}

bool Scoreboard::status(uint64_t word) {
  unsigned port = unsigned(word >> 62);
  unsigned result = unsigned((word >> 60) & 3);
  uint16_t send_id = uint16_t(word >> 44);
  uint16_t segments = uint16_t(word >> 28);

  // ignore a status sent again after training
  if (held_[port].count(send_id)) {
    ++duplicates_;
    return false;
  }
  held_[port].insert(send_id);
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
  ExpectedStatus expected = queue.front();
  queue.pop_front();

  // An aborted send keeps the segments that left complete and drops the rest.
  if (aborts_allowed_ && result == unsigned(tso::Result::Aborted) && segments <= expected.segments) {
    auto& frames = frames_[port];
    unsigned kept = 0;
    for (auto entry = frames.begin(); entry != frames.end();) {
      if (entry->send_id == send_id && kept++ >= segments) {
        entry = frames.erase(entry);
      } else {
        ++entry;
      }
    }
    checks_.pass("status");
    return true;
  }
  if (result != unsigned(expected.result) || segments != expected.segments) {
    char wanted[64];
    std::snprintf(wanted, sizeof wanted, ", expected %s with %u", result_name(unsigned(expected.result)),
                  expected.segments);
    checks_.fail("status", std::string(text) + wanted);
    return true;
  }
  checks_.pass("status");
  return true;
}

bool Scoreboard::idle() const {
  for (unsigned p = 0; p < 4; ++p)
    if (!frames_[p].empty() || !statuses_[p].empty()) return false;
  return true;
}

void Scoreboard::final_check() {
  for (unsigned p = 0; p < 4; ++p) {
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
  }
}

}  // namespace bench
