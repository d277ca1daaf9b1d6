// Reference model unit tests
#include <algorithm>
#include <cstdio>
#include <filesystem>
#include <fstream>
#include <random>
#include <sstream>
#include <string>

#include "tso_case.h"
#include "tso_model.h"

namespace {

int passed = 0;
int failed = 0;

void report(bool ok, const std::string& name, const std::string& detail = "") {
  if (ok) {
    ++passed;
    std::printf("pass  %s\n", name.c_str());
  } else {
    ++failed;
    std::printf("FAIL  %s%s%s\n", name.c_str(), detail.empty() ? "" : ": ", detail.c_str());
  }
  std::fflush(stdout);
}

std::string hex(uint64_t value) {
  char text[24];
  std::snprintf(text, sizeof text, "0x%llx", static_cast<unsigned long long>(value));
  return text;
}

std::string first_difference(const std::vector<uint8_t>& got, const std::vector<uint8_t>& expected) {
  if (got.size() != expected.size())
    return "length " + std::to_string(got.size()) + ", expected " + std::to_string(expected.size());
  for (size_t i = 0; i < got.size(); ++i)
    if (got[i] != expected[i]) return "byte " + std::to_string(i) + " is " + hex(got[i]) + ", expected " + hex(expected[i]);
  return "";
}

// case file steps
bool same_descriptor(const tso::Descriptor& left, const tso::Descriptor& right) {
  bool same = left.send_id == right.send_id && left.flow == right.flow &&
              left.total_length == right.total_length && left.sequence == right.sequence &&
              left.acknowledge == right.acknowledge && left.window == right.window &&
              left.ip_id == right.ip_id && left.tcp_flags == right.tcp_flags &&
              left.fragments.size() == right.fragments.size();
  for (size_t f = 0; same && f < left.fragments.size(); ++f)
    same = left.fragments[f].address == right.fragments[f].address &&
           left.fragments[f].length == right.fragments[f].length;
  return same;
}

void run_send(const std::string& name, const tso::CaseStep& step, const tso::HostMemory& memory) {
  std::vector<std::vector<uint8_t>> frames;
  auto read = [&memory](uint64_t address) { return memory.read(address); };
  tso::Status status = tso::segment_send(step.descriptor, step.flow_template, read, frames, step.image);

  if (step.expect_status) {
    const tso::Expected& expected = *step.expect_status;
    bool ok = status.result == expected.result && status.segments == expected.value &&
              status.send_id == step.descriptor.send_id;
    report(ok, name + ":" + std::to_string(expected.line) + " status",
           std::string(tso::result_name(status.result)) + " " + std::to_string(status.segments));
  }

  if (step.expect_descriptor) {
    const tso::Expected& expected = *step.expect_descriptor;
    std::vector<uint64_t> words = tso::encode_descriptor(step.descriptor);
    std::string detail;
    if (words != expected.words) {
      for (size_t i = 0; i < std::max(words.size(), expected.words.size()); ++i) {
        if (i >= words.size() || i >= expected.words.size() || words[i] != expected.words[i]) {
          detail = "word " + std::to_string(i) + " differs";
          break;
        }
      }
    } else if (!same_descriptor(tso::decode_descriptor(words), step.descriptor)) {
      detail = "decode does not round-trip";
    }
    report(detail.empty(), name + ":" + std::to_string(expected.line) + " descriptor", detail);
  }

  // Frames beyond the expected ones are caught by the status test or by a missing expectation.
  for (size_t i = 0; i < step.expect_frames.size(); ++i) {
    const tso::Expected& expected = step.expect_frames[i];
    std::string test = name + ":" + std::to_string(expected.line) + " frame " + std::to_string(i);
    if (i >= frames.size()) {
      report(false, test, "model gave only " + std::to_string(frames.size()) + " frames");
      continue;
    }
    std::string detail = first_difference(frames[i], expected.bytes);
    report(detail.empty(), test, detail);
  }

  if (!step.expect_frames.empty() && frames.size() > step.expect_frames.size())
    report(false, name + ":" + std::to_string(step.line) + " frame count",
           std::to_string(frames.size()) + " frames, " + std::to_string(step.expect_frames.size()) + " expected");
}

void run_value(const std::string& name, const tso::CaseStep& step) {
  uint64_t value = 0;
  const char* what = "";
  switch (step.action) {
    case tso::Action::Receive:
      value = tso::check_frame(step.bytes).result_bits;
      what = "receive check";
      break;
    case tso::Action::Fcs:
      value = tso::ethernet_fcs(step.bytes.data(), step.bytes.size());
      what = "ethernet fcs";
      break;
    case tso::Action::Crc8:
      value = tso::link_crc8(step.value);
      what = "link crc8";
      break;
    case tso::Action::LinkCrc32:
      value = tso::link_crc32(step.words, uint32_t(step.value));
      what = "link crc32";
      break;
    case tso::Action::Send:
    case tso::Action::ReceiveFrame:
      return;
  }
  if (!step.expect_value) {
    report(false, name + ":" + std::to_string(step.line) + " " + what, "no expect_value");
    return;
  }
  const tso::Expected& expected = *step.expect_value;
  report(value == expected.value, name + ":" + std::to_string(expected.line) + " " + what,
         "got " + hex(value) + ", expected " + hex(expected.value));
}

// received frame: delivery, check result and every packet header
void run_receive_frame(const std::string& name, const tso::CaseStep& step) {
  tso::Reception reception = tso::receive_frame(step.port, step.bytes, step.value != 0, step.image);
  std::string where = name + ":" + std::to_string(step.line);
  if (!step.expect_receive) {
    report(false, where + " receive_frame", "no expect_receive");
    return;
  }

  const tso::Expected& expected = *step.expect_receive;
  bool delivered = reception.delivery == tso::Delivery::Delivered;
  bool ok = reception.delivery == expected.delivery && (!delivered || reception.check.result_bits == expected.value);
  report(ok, name + ":" + std::to_string(expected.line) + " delivery",
         std::string(tso::delivery_name(reception.delivery)) + " " + hex(reception.check.result_bits) + " for " +
             std::to_string(step.bytes.size()) + " bytes");

  for (size_t i = 0; i < step.expect_packets.size(); ++i) {
    const tso::Expected& packet = step.expect_packets[i];
    std::string test = name + ":" + std::to_string(packet.line) + " packet " + std::to_string(i);
    if (i >= reception.packets.size()) {
      report(false, test, "model gave only " + std::to_string(reception.packets.size()) + " packets");
      continue;
    }
    report(reception.packets[i].header == packet.value, test, "header " + hex(reception.packets[i].header));
  }
  if (reception.packets.size() != step.expect_packets.size())
    report(false, where + " packet count",
           std::to_string(reception.packets.size()) + " packets, " + std::to_string(step.expect_packets.size()) + " expected");
}

void run_case_file(const std::filesystem::path& path) {
  std::string name = path.filename().string();
  std::ifstream input(path);
  tso::CaseFile file;
  try {
    file = tso::read_case(input);
  } catch (const tso::CaseError& error) {
    report(false, name, error.what());
    return;
  }
  for (const tso::CaseStep& step : file.steps) {
    if (step.action == tso::Action::Send)
      run_send(name, step, file.memory);
    else if (step.action == tso::Action::ReceiveFrame)
      run_receive_frame(name, step);
    else
      run_value(name, step);
  }
}

// random sends
struct RandomSend {
  tso::FlowHeader flow;
  tso::Descriptor descriptor;
};

uint8_t memory_byte(uint64_t address) {
  return uint8_t((address * 0x9E3779B1ull) >> 13);
}

RandomSend random_send(std::mt19937_64& random, unsigned frame_limit = 2044) {
  auto pick = [&random](uint64_t low, uint64_t high) {
    return std::uniform_int_distribution<uint64_t>(low, high)(random);
  };

  RandomSend send;
  tso::FlowHeader& flow = send.flow;
  flow.ipv6 = pick(0, 1);
  flow.vlan = pick(0, 1);
  flow.vlan_tci = uint16_t(pick(0, 0xFFFF));
  for (auto& byte : flow.destination_mac) byte = uint8_t(pick(0, 255));
  for (auto& byte : flow.source_mac) byte = uint8_t(pick(0, 255));
  for (auto& byte : flow.ipv4_source) byte = uint8_t(pick(0, 255));
  for (auto& byte : flow.ipv4_destination) byte = uint8_t(pick(0, 255));
  for (auto& byte : flow.ipv6_source) byte = uint8_t(pick(0, 255));
  for (auto& byte : flow.ipv6_destination) byte = uint8_t(pick(0, 255));
  flow.traffic_class = uint8_t(pick(0, 255));
  flow.hop_limit = uint8_t(pick(1, 255));
  if (!flow.ipv6) flow.ip_options.assign(4 * pick(0, 2), 0x01);
  flow.tcp_options.resize(4 * pick(0, 10));
  for (auto& byte : flow.tcp_options) byte = uint8_t(pick(0, 255));
  flow.source_port = uint16_t(pick(0, 0xFFFF));
  flow.destination_port = uint16_t(pick(0, 0xFFFF));

  size_t header_length = tso::build_header(flow).size();
  unsigned mss_limit = unsigned(frame_limit - header_length);
  switch (pick(0, 3)) {
    case 0: flow.mss = uint16_t(pick(1, 64)); break;
    case 1: flow.mss = uint16_t(pick(1, mss_limit)); break;
    case 2: flow.mss = uint16_t(std::min(1460u, mss_limit)); break;
    default: flow.mss = uint16_t(mss_limit); break;
  }

  tso::Descriptor& descriptor = send.descriptor;
  descriptor.send_id = uint16_t(pick(0, 0xFFFF));
  descriptor.flow = uint16_t(pick(0, 4095));
  descriptor.sequence = uint32_t(pick(0, 0xFFFFFFFF));
  descriptor.acknowledge = uint32_t(pick(0, 0xFFFFFFFF));
  descriptor.window = uint16_t(pick(0, 0xFFFF));
  descriptor.ip_id = uint16_t(pick(0, 0xFFFF));
  descriptor.tcp_flags = uint8_t(pick(0, 255));
  size_t count = pick(1, 16);
  uint32_t room = 65536;
  for (size_t i = 0; i < count && room > 0; ++i) {
    uint32_t limit = std::min<uint32_t>(room, pick(0, 3) ? 300 : 65536);
    uint32_t length = uint32_t(pick(1, limit));
    descriptor.fragments.push_back({pick(0, 0xFFFFFFFFFFFFull - 70000), length});
    descriptor.total_length += length;
    room -= length;
  }
  return send;
}

std::string check_random_send(const RandomSend& send, tso::Image image = tso::Image::Shipping) {
  std::vector<std::vector<uint8_t>> frames;
  tso::Template flow_template = tso::make_template(send.flow);
  tso::Status status = tso::segment_send(send.descriptor, flow_template, memory_byte, frames, image);

  const tso::Descriptor& descriptor = send.descriptor;
  const std::vector<uint8_t> header = tso::build_header(send.flow);
  const unsigned mss = send.flow.mss;
  const uint32_t count = (descriptor.total_length + mss - 1) / mss;
  if (status.result != tso::Result::Done) return "not done";
  if (status.segments != uint16_t(count) || frames.size() != count) return "segment count";

  // expected payload
  std::vector<uint8_t> payload;
  for (const tso::Fragment& fragment : descriptor.fragments)
    for (uint32_t i = 0; i < fragment.length; ++i) payload.push_back(memory_byte(fragment.address + i));

  const unsigned ip_start = send.flow.vlan ? 18 : 14;
  const unsigned tcp_start = ip_start + (send.flow.ipv6 ? 40 : 20 + unsigned(send.flow.ip_options.size()));
  const uint8_t good = uint8_t((send.flow.ipv6 ? 0x1A : 0x17) | (send.flow.vlan ? 0x40 : 0));
  for (uint32_t k = 0; k < count; ++k) {
    const std::vector<uint8_t>& frame = frames[k];
    uint32_t offset = k * mss;
    uint32_t length = std::min<uint32_t>(mss, descriptor.total_length - offset);
    size_t body = header.size() + length;
    if (frame.size() != std::max<size_t>(body, 60) + 4) return "frame length";
    if (tso::ethernet_fcs(frame.data(), frame.size()) != 0x2144DF1C) return "FCS residue";
    if (!std::equal(payload.begin() + offset, payload.begin() + offset + length, frame.begin() + header.size()))
      return "payload bytes";
    if (std::any_of(frame.begin() + body, frame.end() - 4, [](uint8_t byte) { return byte != 0; }))
      return "padding";

    auto read32 = [&frame](size_t at) {
      return uint32_t(frame[at]) << 24 | uint32_t(frame[at + 1]) << 16 | uint32_t(frame[at + 2]) << 8 | frame[at + 3];
    };
    if (read32(tcp_start + 4) != descriptor.sequence + offset) return "sequence";
    if (read32(tcp_start + 8) != descriptor.acknowledge) return "acknowledge";
    uint8_t flags = k + 1 == count ? descriptor.tcp_flags : descriptor.tcp_flags & 0xF6;
    if (frame[tcp_start + 13] != flags) return "flags";
    if ((read32(tcp_start + 12) & 0xFFFF) != descriptor.window) return "window";
    if (!send.flow.ipv6 && (read32(ip_start + 4) >> 16) != uint16_t(descriptor.ip_id + k)) return "identification";

    // untouched template bytes
    for (size_t i = 0; i < header.size(); ++i) {
      size_t ip = i - ip_start, tcp = i - tcp_start;
      bool written = send.flow.ipv6 ? (i >= ip_start && ip >= 4 && ip < 6)
                                    : (i >= ip_start && ((ip >= 2 && ip < 6) || (ip >= 10 && ip < 12)));
      written = written || (i >= tcp_start && tcp >= 4 && tcp < 18 && tcp != 12);
      if (!written && frame[i] != header[i]) return "template byte " + std::to_string(i);
    }

    std::vector<uint8_t> received(frame.begin(), frame.end() - 4);
    tso::ReceiveCheck check = tso::check_frame(received);
    if (check.result_bits != good) return "receive check " + hex(check.result_bits);
  }
  return "";
}

void run_random_sends() {
  std::mt19937_64 random(20261220);
  std::string detail;
  int sends = 0;
  for (; sends < 300 && detail.empty(); ++sends) detail = check_random_send(random_send(random));
  report(detail.empty(), "random sends (" + std::to_string(sends) + ")", detail);
}

// random encapsulated sends
tso::OuterHeader random_outer(std::mt19937_64& random) {
  auto pick = [&random](uint64_t low, uint64_t high) {
    return std::uniform_int_distribution<uint64_t>(low, high)(random);
  };
  tso::OuterHeader outer;
  for (auto& byte : outer.destination_mac) byte = uint8_t(pick(0, 255));
  for (auto& byte : outer.source_mac) byte = uint8_t(pick(0, 255));
  for (auto& byte : outer.source) byte = uint8_t(pick(0, 255));
  for (auto& byte : outer.destination) byte = uint8_t(pick(0, 255));
  outer.traffic_class = uint8_t(pick(0, 255));
  outer.dont_fragment = pick(0, 1);
  outer.time_to_live = uint8_t(pick(1, 255));
  outer.source_port = uint16_t(pick(0, 0xFFFF));
  outer.vni = uint32_t(pick(0, 0xFFFFFF));
  return outer;
}

// The inner frame must be the plain frame of the same template at the inner MSS, so the plain
// model is the reference for the inner bytes and the outer fields are checked from their rule.
std::string check_random_encapsulated(RandomSend send, std::mt19937_64& random, tso::Image image = tso::Image::Upgrade) {
  send.flow.vlan = false;
  size_t header_length = tso::build_header(send.flow).size();
  size_t limit = tso::template_limit(image, false);
  if (send.flow.mss <= 50) send.flow.mss = uint16_t(std::min<size_t>(51 + send.flow.mss, limit - header_length));
  send.flow.encapsulated = true;
  send.flow.outer = random_outer(random);
  tso::Template flow_template = tso::make_template(send.flow);

  // garbage in the written outer fields and the unused bytes 50 and 51
  flow_template.words[52] |= 0xA5A5A5A5u;
  flow_template.words[53] = (flow_template.words[53] & 0xFFFF0000u) |
                            uint32_t(std::uniform_int_distribution<>(0, 0xFFFF)(random));
  flow_template.words[54] |= 0x00005A5Au;
  flow_template.words[57] |= 0xC3C30000u;
  flow_template.words[58] |= 0x00003C3Cu;
  flow_template.words[60] |= 0xFFFF0000u;

  tso::Template plain_template = tso::make_template(send.flow);
  plain_template.words[0] &= ~(1u << 10);
  plain_template.words[0] = (plain_template.words[0] & 0xC000FFFFu) | uint32_t(send.flow.mss - 50) << 16;

  std::vector<std::vector<uint8_t>> frames, plain_frames, shipping_frames;
  const tso::Descriptor& descriptor = send.descriptor;
  tso::Status status = tso::segment_send(descriptor, flow_template, memory_byte, frames, image);
  tso::Status plain = tso::segment_send(descriptor, plain_template, memory_byte, plain_frames, image);
  tso::Status shipping = tso::segment_send(descriptor, flow_template, memory_byte, shipping_frames);

  const uint32_t inner_mss = send.flow.mss - 50u;
  const uint32_t count = (descriptor.total_length + inner_mss - 1) / inner_mss;
  if (status.result != tso::Result::Done || status.segments != uint16_t(count) || frames.size() != count)
    return "segment count";
  if (plain.segments != status.segments) return "plain segment count";
  if (shipping.result != tso::Result::Rejected || shipping.segments != 0 || !shipping_frames.empty())
    return "shipping image did not reject bit 10";

  const std::vector<uint8_t> outer = tso::build_outer_header(send.flow.outer);
  for (uint32_t k = 0; k < count; ++k) {
    const std::vector<uint8_t>& frame = frames[k];
    uint32_t length = std::min<uint32_t>(inner_mss, descriptor.total_length - k * inner_mss);
    uint32_t inner = uint32_t(header_length) + length;
    if (frame.size() != 50 + inner + 4) return "frame length";
    if (k + 1 < count && frame.size() != header_length + send.flow.mss + 4)
      return "full segment not as long as a plain one at the template's MSS";
    if (tso::ethernet_fcs(frame.data(), frame.size()) != 0x2144DF1C) return "FCS residue";
    if (!std::equal(frame.begin() + 50, frame.end() - 4, plain_frames[k].begin())) return "inner frame";

    auto get16 = [&frame](size_t at) { return unsigned(frame[at]) << 8 | frame[at + 1]; };
    if (get16(16) != 36 + inner) return "outer total length";
    if (get16(18) != uint16_t(descriptor.ip_id + k)) return "outer identification";
    if (get16(20) != 0x4000) return "outer flags and fragment offset";
    if (get16(38) != 16 + inner) return "UDP length";
    if (get16(40) != 0) return "UDP checksum";
    uint32_t sum = 0;
    for (size_t i = 14; i < 34; i += 2) sum += get16(i);
    while (sum >> 16) sum = (sum & 0xFFFF) + (sum >> 16);
    if (sum != 0xFFFF) return "outer header checksum";
    for (size_t i = 0; i < 50; ++i) {
      bool written = (i >= 16 && i < 22) || i == 24 || i == 25 || (i >= 38 && i < 42);
      if (!written && frame[i] != outer[i]) return "outer byte " + std::to_string(i);
    }

    std::vector<uint8_t> received(frame.begin(), frame.end() - 4);
    if (tso::check_frame(received).result_bits != 0x27) return "receive check of the outer frame";
  }
  return "";
}

void run_random_encapsulated() {
  std::mt19937_64 random(20270101);
  std::string detail;
  int sends = 0;
  for (; sends < 300 && detail.empty(); ++sends) detail = check_random_encapsulated(random_send(random), random);
  report(detail.empty(), "random encapsulated sends (" + std::to_string(sends) + ")", detail);
}

// Bit 10 clear must give the same frames in both images. Each image rejects its own reserved
// bits, and the upgrade also rejects bit 10 with bit 9 or with an MSS of 50 or less.
std::string check_image_rules(const RandomSend& send, std::mt19937_64& random) {
  auto pick = [&random](int low, int high) { return std::uniform_int_distribution<>(low, high)(random); };
  auto rejected = [&send](const tso::Template& flow_template, tso::Image image) {
    std::vector<std::vector<uint8_t>> frames{{1}};
    tso::Status status = tso::segment_send(send.descriptor, flow_template, memory_byte, frames, image);
    return status.result == tso::Result::Rejected && status.segments == 0 && frames.empty();
  };

  tso::Template flow_template = tso::make_template(send.flow);
  std::vector<std::vector<uint8_t>> shipping, upgrade;
  tso::segment_send(send.descriptor, flow_template, memory_byte, shipping);
  tso::segment_send(send.descriptor, flow_template, memory_byte, upgrade, tso::Image::Upgrade);
  if (shipping != upgrade) return "plain send differs between images";

  // reserved in both images
  static const int reserved[] = {11, 12, 13, 14, 15, 30, 31};
  tso::Template marked = flow_template;
  marked.words[0] |= 1u << reserved[pick(0, 6)];
  if (pick(0, 1)) marked.words[0] |= 1u << 10;
  if (!rejected(marked, tso::Image::Shipping)) return "shipping image sent a reserved bit";
  if (!rejected(marked, tso::Image::Upgrade)) return "upgrade sent a reserved bit";

  // bit 10, legal in the upgrade only without bit 9
  tso::Template encapsulated = flow_template;
  encapsulated.words[0] = (encapsulated.words[0] & 0xC000FFFFu) | 1u << 10 | 1000u << 16;
  if (!rejected(encapsulated, tso::Image::Shipping)) return "shipping image sent bit 10";
  if (tso::template_encapsulated(encapsulated, tso::Image::Shipping) ||
      tso::template_inner_mss(encapsulated, tso::Image::Shipping) != 1000)
    return "shipping image reads bit 10 as encapsulation";
  if (rejected(encapsulated, tso::Image::Upgrade) != send.flow.vlan)
    return send.flow.vlan ? "upgrade sent bit 10 with bit 9" : "upgrade rejected bit 10 without bit 9";

  // MSS of 50 or less
  encapsulated.words[0] = (encapsulated.words[0] & 0xC000FFFFu) | uint32_t(pick(1, 50)) << 16;
  if (!send.flow.vlan && !rejected(encapsulated, tso::Image::Upgrade)) return "upgrade sent an MSS of 50 or less";
  return "";
}

void run_image_rules() {
  std::mt19937_64 random(5);
  std::string detail;
  int sends = 0;
  for (; sends < 200 && detail.empty(); ++sends) detail = check_image_rules(random_send(random), random);
  report(detail.empty(), "image rules (" + std::to_string(sends) + ")", detail);
}

// Jumbo image: sends up to the 9,018-byte limit keep every plain and encapsulated rule.
void run_random_jumbo() {
  std::mt19937_64 random(9018);
  std::string detail;
  int sends = 0;
  for (; sends < 200 && detail.empty(); ++sends) {
    RandomSend send = random_send(random, tso::template_limit(tso::Image::Jumbo, false));
    detail = sends % 2 ? check_random_send(send, tso::Image::Jumbo) : check_random_encapsulated(send, random, tso::Image::Jumbo);
  }
  report(detail.empty(), "random jumbo sends (" + std::to_string(sends) + ")", detail);
}

// A template within 2,044 bytes gives the same frames in the upgrade and the jumbo image, and the
// limit alone separates them above that.
std::string check_jumbo_rules(RandomSend send, std::mt19937_64& random) {
  auto pick = [&random](unsigned low, unsigned high) { return std::uniform_int_distribution<unsigned>(low, high)(random); };
  auto outcome = [&send](const tso::Template& flow_template, tso::Image image, std::vector<std::vector<uint8_t>>& frames) {
    return tso::segment_send(send.descriptor, flow_template, memory_byte, frames, image);
  };
  if (pick(0, 1)) {
    send.flow.vlan = false;
    send.flow.encapsulated = true;
    send.flow.outer = random_outer(random);
  }

  // Keep the segment count small, because each send is made four times.
  if (send.flow.mss < 500) send.flow.mss = uint16_t(send.flow.mss + 500);
  tso::Template flow_template = tso::make_template(send.flow);
  unsigned header_length = tso::template_header_length(flow_template);
  std::vector<std::vector<uint8_t>> upgrade, jumbo;
  tso::Status upgrade_status = outcome(flow_template, tso::Image::Upgrade, upgrade);
  tso::Status jumbo_status = outcome(flow_template, tso::Image::Jumbo, jumbo);
  if (upgrade_status.result != jumbo_status.result || upgrade_status.segments != jumbo_status.segments || upgrade != jumbo)
    return "a send within 2,044 bytes differs between the upgrade and the jumbo image";

  // header length plus MSS from 2,045 to the limit of 9,014, or 9,018 with a VLAN tag, then above
  unsigned limit = send.flow.vlan ? 9018 : 9014;
  unsigned mss = pick(2045, limit) - header_length;
  if (pick(0, 3) == 0) mss = limit - header_length;
  flow_template.words[0] = (flow_template.words[0] & 0xC000FFFFu) | mss << 16;
  if (outcome(flow_template, tso::Image::Upgrade, upgrade).result != tso::Result::Rejected || !upgrade.empty())
    return "upgrade sent a template of " + std::to_string(header_length + mss) + " bytes";
  tso::Status status = outcome(flow_template, tso::Image::Jumbo, jumbo);
  unsigned segment = tso::template_inner_mss(flow_template, tso::Image::Jumbo);
  if (status.result != tso::Result::Done || status.segments != uint16_t((send.descriptor.total_length + segment - 1) / segment))
    return "jumbo image did not send a template of " + std::to_string(header_length + mss) + " bytes";
  for (const auto& frame : jumbo)
    if (frame.size() > header_length + mss + 4) return "jumbo frame longer than header length plus MSS";
  flow_template.words[0] = (flow_template.words[0] & 0xC000FFFFu) | (limit + 1 - header_length + pick(0, 20)) << 16;
  if (outcome(flow_template, tso::Image::Jumbo, jumbo).result != tso::Result::Rejected || !jumbo.empty())
    return "jumbo image sent a template above " + std::to_string(limit) + " bytes";
  return "";
}

void run_jumbo_rules() {
  std::mt19937_64 random(9019);
  std::string detail;
  int sends = 0;
  for (; sends < 100 && detail.empty(); ++sends) detail = check_jumbo_rules(random_send(random), random);
  report(detail.empty(), "jumbo template rules (" + std::to_string(sends) + ")", detail);
}

// Every frame length and each image's limit: the packets cover the frame in 2,040-byte pieces, and
// every header repeats the port, length and result with its index and more bit.
std::string check_reception(std::mt19937_64& random, unsigned length) {
  auto pick = [&random](unsigned low, unsigned high) { return std::uniform_int_distribution<unsigned>(low, high)(random); };
  std::vector<uint8_t> frame(length);
  for (auto& byte : frame) byte = uint8_t(pick(0, 255));
  unsigned port = pick(0, 3);
  bool fcs_good = pick(0, 3) != 0;

  for (tso::Image image : {tso::Image::Shipping, tso::Image::Upgrade, tso::Image::Jumbo, tso::Image::Udp}) {
    tso::Reception reception = tso::receive_frame(port, frame, fcs_good, image);
    bool jumbo = image == tso::Image::Jumbo || image == tso::Image::Udp;
    unsigned limit = jumbo ? 9018 : 1522;
    tso::Delivery wanted = length > limit ? (jumbo ? tso::Delivery::Oversize : tso::Delivery::TooLong)
                                          : fcs_good && length >= 60 ? tso::Delivery::Delivered : tso::Delivery::FcsError;
    if (reception.delivery != wanted) return std::to_string(length) + " bytes: delivery " + tso::delivery_name(reception.delivery);
    if (wanted != tso::Delivery::Delivered) {
      if (!reception.packets.empty()) return std::to_string(length) + " bytes: packets for a dropped frame";
      continue;
    }

    uint8_t result = tso::check_frame(frame).result_bits;
    size_t count = (length + 2039) / 2040;
    if (reception.packets.size() != count) return std::to_string(length) + " bytes: packet count";
    size_t next = 0;
    for (size_t k = 0; k < count; ++k) {
      const tso::ReceivePacket& packet = reception.packets[k];
      uint64_t header = packet.header;
      bool more = k + 1 < count;
      if (packet.first_byte != next || packet.bytes == 0 || (more && packet.bytes != 2040)) return "packet bytes";
      next += packet.bytes;
      if ((header >> 56) != 0x92 || tso::link_crc8(header) != (header & 0xFF)) return "packet type or CRC-8";
      if (((header >> 48) & 0xFF) != (packet.bytes + 7) / 8) return "packet payload words";
      if (((header >> 46) & 3) != port || ((header >> 34) & 0xFFF) != (length & 0xFFF) || ((header >> 26) & 0xFF) != result)
        return "port, length or result";
      if (((header >> 24) & 3) != length >> 12 || ((header >> 21) & 7) != k || ((header >> 20) & 1) != more)
        return "length bits 13:12, index or more bit";
      if (((header >> 8) & 0xFFF) != 0) return "bits 19:8";
      if (length <= 2040 && ((header >> 8) & 0x3FFFF) != 0) return "a one-packet frame sets bits 25:8";
    }
    if (next != length) return "packets do not cover the frame";
  }
  return "";
}

void run_receptions() {
  std::mt19937_64 random(2040);
  std::string detail;
  int frames = 0;
  for (; frames < 600 && detail.empty(); ++frames) {
    unsigned length = frames < 40 ? 1500 + 2040 * (frames / 10) + frames % 5 - 2 : unsigned(std::uniform_int_distribution<>(14, 9100)(random));
    if (frames % 50 == 1) length = 58 + frames % 4;
    detail = check_reception(random, length);
  }
  for (unsigned length : {1522u, 1523u, 2039u, 2040u, 2041u, 8160u, 8161u, 9018u, 9019u})
    if (detail.empty()) detail = check_reception(random, length);
  report(detail.empty(), "received-frame deliveries (" + std::to_string(frames + 9) + ")", detail);
}

void run_random_rejects() {
  std::mt19937_64 random(7);
  std::string detail;
  for (int i = 0; i < 200 && detail.empty(); ++i) {
    RandomSend send = random_send(random);
    tso::Descriptor& descriptor = send.descriptor;
    switch (i % 3) {
      case 0: descriptor.total_length += 1; break;
      case 1: descriptor.total_length -= 1; break;
      default: descriptor.total_length = 0; break;
    }
    std::vector<std::vector<uint8_t>> frames{{1}};
    tso::Status status = tso::segment_send(descriptor, tso::make_template(send.flow), memory_byte, frames);
    if (status.result != tso::Result::Rejected || status.segments != 0 || !frames.empty())
      detail = "descriptor " + std::to_string(i) + " was not rejected";
  }
  report(detail.empty(), "rejected descriptors (200)", detail);
}

void run_illegal_templates() {
  static const int shipping_reserved[] = {10, 11, 12, 13, 14, 15, 30, 31};
  std::mt19937_64 random(11);
  std::string detail;
  for (int i = 0; i < 200 && detail.empty(); ++i) {
    RandomSend send = random_send(random);
    tso::Template flow_template = tso::make_template(send.flow);
    unsigned header_length = tso::template_header_length(flow_template);
    switch (i % 5) {
      case 0: flow_template.words[0] &= 0xFFFF; break;
      case 1: flow_template.words[0] = (flow_template.words[0] & 0xFFFF) | (2045 - header_length) << 16; break;
      case 2: flow_template.words[0] = (flow_template.words[0] & ~0xFFu) | unsigned(std::uniform_int_distribution<>(0, 53)(random)); break;
      case 3: flow_template.words[0] = (flow_template.words[0] & 0xC000FF00) | 189 | 1 << 16; break;
      default: flow_template.words[0] |= 1u << shipping_reserved[std::uniform_int_distribution<>(0, 7)(random)]; break;
    }
    std::vector<std::vector<uint8_t>> frames;
    tso::Status status = tso::segment_send(send.descriptor, flow_template, memory_byte, frames);
    if (status.result != tso::Result::Rejected || status.segments != 0 || !frames.empty())
      detail = "template " + std::to_string(i) + " was not rejected";
  }
  report(detail.empty(), "illegal templates (200)", detail);
}

void run_descriptor_round_trip() {
  std::mt19937_64 random(3);
  std::string detail;
  for (int i = 0; i < 500 && detail.empty(); ++i) {
    tso::Descriptor descriptor = random_send(random).descriptor;
    if (i % 5 == 0) descriptor.fragments.back().length = 65536;
    if (!same_descriptor(tso::decode_descriptor(tso::encode_descriptor(descriptor)), descriptor))
      detail = "descriptor " + std::to_string(i);
  }
  report(detail.empty(), "descriptor round trip (500)", detail);
}


// UDP flows in release 4.0, worked by hand. Each frame is written out without its FCS, which is
// judged by the CRC-32 residue, and its checksums are summed again here as a check on the typing.
std::vector<uint8_t> from_hex(const std::string& text) {
  std::vector<uint8_t> bytes;
  std::string digits;
  for (char c : text)
    if (c != ' ') digits += c;
  for (size_t i = 0; i + 1 < digits.size(); i += 2) bytes.push_back(uint8_t(std::stoul(digits.substr(i, 2), nullptr, 16)));
  return bytes;
}

unsigned word_at(const std::vector<uint8_t>& bytes, size_t at) { return unsigned(bytes[at]) << 8 | bytes[at + 1]; }

uint32_t word_sum(const std::vector<uint8_t>& bytes, size_t begin, size_t end, uint32_t sum = 0) {
  for (size_t i = begin; i < end; i += 2) sum += unsigned(bytes[i]) << 8 | (i + 1 < end ? bytes[i + 1] : 0);
  return sum;
}

unsigned folded(uint32_t sum) {
  while (sum >> 16) sum = (sum & 0xFFFF) + (sum >> 16);
  return sum;
}

// Both checksums of a frame without FCS sum to 0xFFFF, and the UDP checksum field is never zero.
std::string udp_sums(const std::vector<uint8_t>& frame, bool ipv6, bool vlan, size_t inner = 0) {
  size_t ip = inner + (vlan ? 18 : 14);
  size_t udp = ip + (ipv6 ? 40 : 4 * (frame[ip] & 0x0F));
  unsigned udp_length = word_at(frame, udp + 4);
  uint32_t pseudo = ipv6 ? word_sum(frame, ip + 8, ip + 40) : word_sum(frame, ip + 12, ip + 20);
  if (!ipv6 && folded(word_sum(frame, ip, udp)) != 0xFFFF) return "IPv4 header sum";
  if (folded(word_sum(frame, udp, udp + udp_length, pseudo + udp_length + 17)) != 0xFFFF) return "UDP sum";
  if (word_at(frame, udp + 6) == 0) return "UDP checksum field of zero";
  return "";
}

void check_hand_send(const std::string& name, const tso::Template& flow_template, const tso::Descriptor& descriptor,
                     const tso::Memory& memory, const std::vector<std::string>& expected, bool ipv6, bool vlan,
                     bool encapsulated = false) {
  std::vector<std::vector<uint8_t>> frames;
  tso::Status status = tso::segment_send(descriptor, flow_template, memory, frames, tso::Image::Udp);
  report(status.result == tso::Result::Done && status.segments == expected.size() && frames.size() == expected.size(),
         name + " status", std::string(tso::result_name(status.result)) + " " + std::to_string(status.segments));

  for (size_t k = 0; k < expected.size() && k < frames.size(); ++k) {
    std::string test = name + " frame " + std::to_string(k);
    std::vector<uint8_t> wanted = from_hex(expected[k]);
    std::string typing = udp_sums(wanted, ipv6, vlan, encapsulated ? 50 : 0);
    if (!typing.empty()) {
      report(false, test, "expected frame fails its own " + typing);
      continue;
    }
    std::vector<uint8_t> body(frames[k].begin(), frames[k].end() - std::min<size_t>(4, frames[k].size()));
    std::string detail = first_difference(body, wanted);
    if (detail.empty() && tso::ethernet_fcs(frames[k].data(), frames[k].size()) != 0x2144DF1C) detail = "FCS residue";
    report(detail.empty(), test, detail);
  }
}

// The low byte of the address, so that a fragment at 0x1001 reads 01, 02, 03 and so on.
uint8_t address_byte(uint64_t address) { return uint8_t(address); }

tso::Descriptor one_fragment(uint16_t send_id, uint16_t ip_id, uint64_t address, uint32_t length) {
  tso::Descriptor descriptor;
  descriptor.send_id = send_id;
  descriptor.flow = 40;
  descriptor.ip_id = ip_id;
  descriptor.total_length = length;
  descriptor.fragments.push_back({address, length});
  return descriptor;
}

// The card writes the IPv4 total length, identification and checksum and the UDP length and
// checksum, so the template carries other values there. Sequence, acknowledgement, window and
// flags are set to show that a UDP flow does not use them.
void run_udp_ipv4() {
  std::vector<uint8_t> header = from_hex("020000000002 020000000001 0800 4500ffff12344000 40115555 c0a80001 c0a80002 1388 1389 abcd ef01");
  tso::Template flow_template = tso::make_template(header, 24, false, false, true);
  tso::Descriptor descriptor = one_fragment(0x0101, 0xFFFF, 0x1001, 40);
  descriptor.sequence = 0x11223344;
  descriptor.acknowledge = 0x55667788;
  descriptor.window = 0x99AA;
  descriptor.tcp_flags = 0x19;

  // Segment 0, 24 bytes 01 to 18: total length 52 (0x34), identification 0xffff.
  //   IPv4 words 4500 0034 ffff 4000 4011 0000 c0a8 0001 c0a8 0002 = 0x34697, folded 0x469a, checksum 0xb965
  //   pseudo-header c0a8 0001 c0a8 0002 0011 0020 = 0x18184, UDP header and payload 0xb7cd
  //   total 0x23951, folded 0x3953, checksum 0xc6ac
  // Segment 1, 16 bytes 19 to 28: total length 44 (0x2c), identification 0x0000, padded to 60.
  //   IPv4 words sum 0x24690, folded 0x4692, checksum 0xb96d
  //   pseudo-header 0x1817c with UDP length 0x18, UDP header and payload 0x12831
  //   total 0x2a9ad, folded 0xa9af, checksum 0x5650
  std::vector<std::string> expected = {
      "020000000002 020000000001 0800 45000034ffff40004011b965c0a80001c0a80002 138813890020c6ac"
      " 0102030405060708090a0b0c0d0e0f101112131415161718",
      "020000000002 020000000001 0800 4500002c000040004011b96dc0a80001c0a80002 1388138900185650"
      " 191a1b1c1d1e1f202122232425262728 0000",
  };
  check_hand_send("udp ipv4", flow_template, descriptor, address_byte, expected, false, false);

  // other TCP fields, same frames
  tso::Descriptor other = descriptor;
  other.sequence = 0;
  other.acknowledge = 0xFFFFFFFF;
  other.window = 0;
  other.tcp_flags = 0xFF;
  std::vector<std::vector<uint8_t>> first, second;
  tso::segment_send(descriptor, flow_template, address_byte, first, tso::Image::Udp);
  tso::segment_send(other, flow_template, address_byte, second, tso::Image::Udp);
  report(!first.empty() && first == second, "udp ipv4 ignores sequence, acknowledgement, window and flags");
}

// IPv6 behind a VLAN tag, so the UDP header starts at byte 58 and the header is 66 bytes.
void run_udp_ipv6() {
  std::vector<uint8_t> header = from_hex(
      "020000000002 020000000001 8100 2005 86dd 60000000 beef 11 40 20010db8000000000000000000000001"
      " 20010db8000000000000000000000002 1389 2710 0102 0304");
  tso::Template flow_template = tso::make_template(header, 16, true, true, true);
  tso::Descriptor descriptor = one_fragment(0x0202, 7, 0x2000, 30);

  // Segment 0, 16 bytes 00 to 0f: payload length and UDP length 24 (0x18).
  //   pseudo-header: addresses 0x5b6e, length 0x0000 + 0x0018, next header 0x11, sum 0x5b9e
  //   UDP header and payload 0x72f1, total 0xce8f, checksum 0x3170
  // Segment 1, 14 bytes 10 to 1d: length 22 (0x16).
  //   pseudo-header 0x5b9c, UDP header and payload 0xd550, total 0x130ec, folded 0x30ed, checksum 0xcf12
  std::vector<std::string> expected = {
      "020000000002 020000000001 8100 2005 86dd 60000000 0018 11 40 20010db8000000000000000000000001"
      " 20010db8000000000000000000000002 1389 2710 0018 3170 000102030405060708090a0b0c0d0e0f",
      "020000000002 020000000001 8100 2005 86dd 60000000 0016 11 40 20010db8000000000000000000000001"
      " 20010db8000000000000000000000002 1389 2710 0016 cf12 101112131415161718191a1b1c1d",
  };
  check_hand_send("udp ipv6", flow_template, descriptor, address_byte, expected, true, true);
}

// Encapsulated UDP: MSS 80, so the inner datagrams carry 30 bytes each, and the outer fields are
// those of release 2.0.
void run_udp_encapsulated() {
  std::vector<uint8_t> inner = from_hex("020000000004 020000000003 0800 45000000 00000000 40110000 c0a80101 c0a80102 0fa0 0fa1 00000000");
  std::vector<uint8_t> outer = from_hex(
      "02005e00000a 02005e00000b 0800 4500 0000 0000 4000 4011 0000 0a000001 0a000002 c000 12b5 0000 0000"
      " 08000000 00006400");
  tso::Template flow_template = tso::make_template(inner, 80, false, false, true);
  tso::set_outer_header(flow_template, outer);
  tso::Descriptor descriptor = one_fragment(0x0303, 0x0010, 0x3000, 50);

  // Segment 0, 30 bytes 00 to 1d, inner frame 72 bytes.
  //   inner IPv4: total length 58 (0x3a), words 0x208ae, folded 0x08b0, checksum 0xf74f
  //   inner UDP: length 38 (0x26), pseudo-header 0x1838a, header and payload 0xf248,
  //   total 0x275d2, folded 0x75d4, checksum 0x8a2b
  //   outer IPv4: total length 36 + 72 = 108 (0x6c), identification 0x0010, words 0xd990, checksum 0x266f
  //   outer UDP: length 16 + 72 = 88 (0x58), checksum zero
  // Segment 1, 20 bytes 1e to 31, inner frame 62 bytes.
  //   inner IPv4: total length 48 (0x30), words 0x208a5, folded 0x08a7, checksum 0xf758
  //   inner UDP: length 28 (0x1c), pseudo-header 0x18380, header and payload 0x1a6ed,
  //   total 0x32a6d, folded 0x2a70, checksum 0xd58f
  //   outer IPv4: total length 98 (0x62), identification 0x0011, words 0xd987, checksum 0x2678
  //   outer UDP: length 78 (0x4e)
  std::vector<std::string> expected = {
      "02005e00000a 02005e00000b 0800 4500006c001040004011266f0a0000010a000002 c00012b500580000 0800000000006400"
      " 020000000004 020000000003 0800 4500003a001000004011f74fc0a80101c0a80102 0fa00fa100268a2b"
      " 000102030405060708090a0b0c0d0e0f101112131415161718191a1b1c1d",
      "02005e00000a 02005e00000b 0800 4500006200114000401126780a0000010a000002 c00012b5004e0000 0800000000006400"
      " 020000000004 020000000003 0800 45000030001100004011f758c0a80101c0a80102 0fa00fa1001cd58f"
      " 1e1f202122232425262728292a2b2c2d2e2f3031",
  };
  check_hand_send("udp encapsulated", flow_template, descriptor, address_byte, expected, false, false, true);

  // outer fields of release 2.0
  std::vector<uint8_t> frame = from_hex(expected[0]);
  uint32_t sum = word_sum(frame, 14, 34);
  report(folded(sum) == 0xFFFF && word_at(frame, 40) == 0 && word_at(frame, 18) == 0x0010,
         "udp encapsulated outer fields of the expected frame");
}

// The payload 41 42 162f makes the UDP sum fold to 0xffff, so the checksum computes to zero.
//   pseudo-header c0a8 0001 c0a8 0002 0011 000c = 0x18170
//   UDP 1388 1389 000c 0000 4142 162f = 0x7e8e, total 0x1fffe, folded 0xffff, checksum 0x0000
// The frame carries 0xffff in its place. IPv4 total length 32 (0x20), identification 0x0200,
// words 0x24884, folded 0x4886, checksum 0xb779.
const char* const kPlainUdpHeader = "020000000002 020000000001 0800 4500000000004000 40110000 c0a80001 c0a80002 1388 1389 00000000";

void run_udp_zero_checksum() {
  tso::Template flow_template = tso::make_template(from_hex(kPlainUdpHeader), 1460, false, false, true);
  tso::Descriptor descriptor = one_fragment(0x0404, 0x0200, 0x4000, 4);
  auto memory = [](uint64_t address) -> uint8_t {
    static const uint8_t payload[] = {0x41, 0x42, 0x16, 0x2f};
    return address >= 0x4000 && address < 0x4004 ? payload[address - 0x4000] : 0xEE;
  };
  std::vector<std::string> expected = {
      "020000000002 020000000001 0800 45000020020040004011b779c0a80001c0a80002 13881389000cffff 4142162f"
      " 0000000000000000000000000000",
  };
  check_hand_send("udp zero checksum", flow_template, descriptor, memory, expected, false, false);
}

// One payload byte 7f: 43 bytes padded with 17 zero bytes to 60, outside both checksums.
//   IPv4 total length 29 (0x1d), identification 0x0300, words 0x24981, folded 0x4983, checksum 0xb67c
//   pseudo-header 0x1816d with UDP length 9, UDP 1388 1389 0009 0000 7f00 = 0xa61a,
//   total 0x22787, folded 0x2789, checksum 0xd876
void run_udp_one_byte() {
  tso::Template flow_template = tso::make_template(from_hex(kPlainUdpHeader), 1460, false, false, true);
  tso::Descriptor descriptor = one_fragment(0x0505, 0x0300, 0x507F, 1);
  std::vector<std::string> expected = {
      "020000000002 020000000001 0800 4500001d030040004011b67cc0a80001c0a80002 138813890009d876 7f"
      " 0000000000000000000000000000000000",
  };
  check_hand_send("udp one byte", flow_template, descriptor, address_byte, expected, false, false);
}

tso::Status send_status(const tso::Template& flow_template, const tso::Descriptor& descriptor, tso::Image image,
                        std::vector<std::vector<uint8_t>>& frames) {
  frames.assign(1, std::vector<uint8_t>(1));
  return tso::segment_send(descriptor, flow_template, address_byte, frames, image);
}

bool sent(const tso::Template& flow_template, const tso::Descriptor& descriptor, tso::Image image, unsigned segments) {
  std::vector<std::vector<uint8_t>> frames;
  tso::Status status = send_status(flow_template, descriptor, image, frames);
  return status.result == tso::Result::Done && status.segments == segments && frames.size() == segments;
}

bool rejected(const tso::Template& flow_template, const tso::Descriptor& descriptor, tso::Image image) {
  std::vector<std::vector<uint8_t>> frames;
  tso::Status status = send_status(flow_template, descriptor, image, frames);
  return status.result == tso::Result::Rejected && status.segments == 0 && frames.empty();
}

// The smallest UDP header is 42 bytes (IPv4 without VLAN tag), 46 with a tag, 62 and 66 for
// IPv6. One byte less is rejected, and so is a TCP header below 54 bytes in release 4.0.
void run_udp_header_minimum() {
  tso::Descriptor descriptor = one_fragment(0x0606, 0, 0x6000, 100);
  std::vector<uint8_t> header = from_hex(kPlainUdpHeader);
  tso::Template flow_template = tso::make_template(header, 1460, false, false, true);
  report(sent(flow_template, descriptor, tso::Image::Udp, 1), "udp header of 42 bytes sent");

  flow_template.words[0] = (flow_template.words[0] & ~0xFFu) | 41;
  report(rejected(flow_template, descriptor, tso::Image::Udp), "udp header length of 41 rejected");
  header.pop_back();
  report(rejected(tso::make_template(header, 1460, false, false, true), descriptor, tso::Image::Udp),
         "udp header of 41 bytes rejected");

  struct Shape {
    bool ipv6, vlan;
    unsigned smallest;
  };
  for (Shape shape : {Shape{false, true, 46}, Shape{true, false, 62}, Shape{true, true, 66}}) {
    tso::FlowHeader flow;
    flow.udp = true;
    flow.ipv6 = shape.ipv6;
    flow.vlan = shape.vlan;
    tso::Template built = tso::make_template(flow);
    std::string name = std::string("udp ") + (shape.ipv6 ? "ipv6" : "ipv4") + (shape.vlan ? " vlan" : "") + " header of " +
                       std::to_string(shape.smallest);
    report(tso::template_header_length(built) == shape.smallest && sent(built, descriptor, tso::Image::Udp, 1),
           name + " bytes sent");
    built.words[0] -= 1;
    report(rejected(built, descriptor, tso::Image::Udp), name + " less one rejected");
  }

  std::vector<uint8_t> tcp = from_hex(kPlainUdpHeader);
  tcp[23] = 6;
  tcp.resize(53, 0);
  tcp[46] = 0x50;
  report(rejected(tso::make_template(tcp, 1460, false, false), descriptor, tso::Image::Udp),
         "tcp header of 53 bytes rejected in release 4.0");
}

// A UDP header length must be the UDP header's offset plus 8 exactly: 14 (18 tagged) + IHL x 4
// or + 40, + 8. The IPv4 header below has IHL 6 with the option 01010100, so the smallest and
// only legal length is 46 (50 tagged). One segment of the 8 bytes 01 to 08, identification 0x0600:
//   IPv4 total length 40 (0x28), words 0x24f8d, folded 0x4f8f, checksum 0xb070
//   pseudo-header c0a8 0001 c0a8 0002 0011 0010 = 0x18174, UDP 1388 1389 0010 0000 + payload 0x3735
//   total 0x1b8a9, folded 0xb8aa, checksum 0x4755
// The frame is 54 bytes (58 tagged), padded to 60.
// The IPv6 header below gives 62 (66 tagged). One segment of the 10 bytes 20 to 29:
//   payload length and UDP length 18 (0x12)
//   pseudo-header: addresses 0x5b75, length 0x12, next header 0x11, sum 0x5b98
//   UDP 1389 2710 0012 0000 + payload 0xef64, total 0x14afc, folded 0x4afd, checksum 0xb502
const char* const kOptionUdpHeader =
    "020000000002 020000000001 0800 46000000 00004000 40110000 c0a80001 c0a80002 01010100 1388 1389 00000000";
const char* const kIpv6UdpHeader =
    "020000000002 020000000001 86dd 60000000 0000 11 40 20010db8000000000000000000000001"
    " 20010db8000000000000000000000002 1389 2710 00000000";

std::vector<uint8_t> tagged(std::vector<uint8_t> header) {
  header.insert(header.begin() + 12, {0x81, 0x00, 0x00, 0x64});
  return header;
}

tso::Template with_length(tso::Template flow_template, unsigned header_length) {
  flow_template.words[0] = (flow_template.words[0] & ~0xFFu) | header_length;
  return flow_template;
}

void run_udp_header_exact() {
  // IPv4 with IHL 6, sent at 46 and 50 tagged
  tso::Descriptor descriptor = one_fragment(0x0909, 0x0600, 0x1001, 8);
  std::vector<uint8_t> option = from_hex(kOptionUdpHeader);
  check_hand_send("udp ipv4 ihl 6 header of 46", tso::make_template(option, 1460, false, false, true), descriptor,
                  address_byte, {"020000000002 020000000001 0800 46000028060040004011b070c0a80001c0a8000201010100"
                                 " 1388138900104755 0102030405060708 000000000000"},
                  false, false);
  check_hand_send("udp ipv4 ihl 6 tagged header of 50", tso::make_template(tagged(option), 1460, false, true, true),
                  descriptor, address_byte,
                  {"020000000002 020000000001 81000064 0800 46000028060040004011b070c0a80001c0a8000201010100"
                   " 1388138900104755 0102030405060708 0000"},
                  false, true);

  // IPv6, sent at 62 and 66 tagged
  tso::Descriptor ipv6_descriptor = one_fragment(0x0a0a, 0x1234, 0x2020, 10);
  std::vector<uint8_t> ipv6 = from_hex(kIpv6UdpHeader);
  check_hand_send("udp ipv6 header of 62", tso::make_template(ipv6, 1460, true, false, true), ipv6_descriptor,
                  address_byte,
                  {"020000000002 020000000001 86dd 60000000 0012 11 40 20010db8000000000000000000000001"
                   " 20010db8000000000000000000000002 138927100012b502 20212223242526272829"},
                  true, false);
  check_hand_send("udp ipv6 tagged header of 66", tso::make_template(tagged(ipv6), 1460, true, true, true),
                  ipv6_descriptor, address_byte,
                  {"020000000002 020000000001 81000064 86dd 60000000 0012 11 40 20010db8000000000000000000000001"
                   " 20010db8000000000000000000000002 138927100012b502 20212223242526272829"},
                  true, true);

  // any other length rejected, shorter by the length field and longer by eight template bytes
  struct Shape {
    const char* name;
    std::vector<uint8_t> header;
    bool ipv6, vlan;
    std::vector<unsigned> lengths;
  };
  std::vector<uint8_t> plain = from_hex(kPlainUdpHeader);
  const std::vector<Shape> shapes = {
      {"ipv4 ihl 5", plain, false, false, {43, 46, 50}},
      {"ipv4 ihl 5 tagged", tagged(plain), false, true, {42, 45, 47, 50}},
      {"ipv4 ihl 6", option, false, false, {42, 45, 47, 50, 54}},
      {"ipv4 ihl 6 tagged", tagged(option), false, true, {42, 46, 49, 51, 58}},
      {"ipv6", ipv6, true, false, {42, 46, 54, 61, 63, 70}},
      {"ipv6 tagged", tagged(ipv6), true, true, {42, 46, 62, 65, 67, 74}},
  };
  for (const Shape& shape : shapes) {
    std::vector<uint8_t> longer = shape.header;
    longer.resize(shape.header.size() + 8, 0x5A);
    tso::Template flow_template = tso::make_template(longer, 1460, shape.ipv6, shape.vlan, true);
    for (unsigned length : shape.lengths)
      report(rejected(with_length(flow_template, length), descriptor, tso::Image::Udp),
             std::string("udp ") + shape.name + " header length " + std::to_string(length) + " rejected");
    report(sent(with_length(flow_template, unsigned(shape.header.size())), descriptor, tso::Image::Udp, 1),
           std::string("udp ") + shape.name + " header length " + std::to_string(shape.header.size()) + " sent");
  }

  // encapsulated UDP holds the inner header to the same rule
  tso::Template encapsulated = tso::make_template(plain, 1460, false, false, true);
  tso::set_outer_header(encapsulated, std::vector<uint8_t>(50, 0));
  report(sent(encapsulated, descriptor, tso::Image::Udp, 1), "encapsulated udp inner header length 42 sent");
  tso::Template padded = tso::make_template(option, 1460, false, false, true);
  padded.words[0] = (padded.words[0] & ~0xFFu) | 50;
  tso::set_outer_header(padded, std::vector<uint8_t>(50, 0));
  report(rejected(padded, descriptor, tso::Image::Udp), "encapsulated udp inner ihl 6 header length 50 rejected");

  // A TCP flow keeps the release 3.0 rule, so a header longer than its TCP header is still sent.
  std::vector<uint8_t> tcp = from_hex(kPlainUdpHeader);
  tcp[23] = 6;
  tcp.resize(58, 0);
  tcp[46] = 0x50;
  report(sent(tso::make_template(tcp, 1460, false, false), descriptor, tso::Image::Udp, 1),
         "tcp header of 58 bytes with a 20-byte tcp header sent in release 4.0");
}

// Bit 11 is a reserved bit before release 4.0, with or without bit 10.
void run_udp_earlier_images() {
  tso::Descriptor descriptor = one_fragment(0x0707, 0, 0x7000, 100);
  tso::Template flow_template = tso::make_template(from_hex(kPlainUdpHeader), 1460, false, false, true);
  tso::Template encapsulated = flow_template;
  tso::set_outer_header(encapsulated, std::vector<uint8_t>(50, 0));
  struct Earlier {
    tso::Image image;
    const char* name;
  };
  for (Earlier earlier : {Earlier{tso::Image::Shipping, "shipping"}, Earlier{tso::Image::Upgrade, "upgrade"},
                          Earlier{tso::Image::Jumbo, "release 3.0"}}) {
    report(rejected(flow_template, descriptor, earlier.image), std::string("udp rejected by the ") + earlier.name + " image");
    report(rejected(encapsulated, descriptor, earlier.image),
           std::string("encapsulated udp rejected by the ") + earlier.name + " image");
  }
  report(tso::template_reserved_bits(tso::Image::Jumbo) == 0xC000F800u &&
             tso::template_reserved_bits(tso::Image::Udp) == 0xC000F000u,
         "reserved bits of release 3.0 and 4.0");
  report(sent(encapsulated, descriptor, tso::Image::Udp, 1), "encapsulated udp sent by release 4.0");
}

// Header length plus MSS of 9,014 bytes, or 9,018 with a VLAN tag, is the largest. With the fill
// byte 5a and 8,972 payload bytes, the IPv4 total length is 9,000 (0x2328) and the UDP length
// 8,980 (0x2314). Identification 0x0400.
//   IPv4 words 0x26d8c, folded 0x6d8e, checksum 0x9271
//   pseudo-header 0x1a478, UDP header and payload 1388 1389 2314 + 4,486 words of 5a5a = 0x62f8f41
//   total 0x63133b9, folded 0x39ea, checksum 0xc615
void run_udp_frame_limit() {
  auto fill = [](uint64_t) -> uint8_t { return 0x5A; };
  for (bool vlan : {false, true}) {
    std::vector<uint8_t> header = from_hex(kPlainUdpHeader);
    if (vlan) header.insert(header.begin() + 12, {0x81, 0x00, 0x00, 0x64});
    const unsigned ip = vlan ? 18 : 14, udp = ip + 20, limit = vlan ? 9018 : 9014;
    const std::string name = std::string("udp frame limit ") + std::to_string(limit);
    tso::Template flow_template = tso::make_template(header, uint16_t(limit - header.size()), false, vlan, true);
    tso::Descriptor descriptor = one_fragment(0x0808, 0x0400, 0x8000, 8972 + 100);

    std::vector<std::vector<uint8_t>> frames;
    tso::Status status = tso::segment_send(descriptor, flow_template, fill, frames, tso::Image::Udp);
    std::string detail;
    if (status.result != tso::Result::Done || status.segments != 2 || frames.size() != 2) {
      detail = "status";
    } else {
      const std::vector<uint8_t>& frame = frames[0];
      if (frame.size() != limit + 4) detail = "frame length " + std::to_string(frame.size());
      else if (word_at(frame, ip + 2) != 9000 || word_at(frame, ip + 4) != 0x0400 || word_at(frame, ip + 10) != 0x9271)
        detail = "IPv4 fields";
      else if (word_at(frame, udp + 4) != 8980 || word_at(frame, udp + 6) != 0xC615) detail = "UDP fields";
      else if (tso::ethernet_fcs(frame.data(), frame.size()) != 0x2144DF1C) detail = "FCS residue";
      else if (!udp_sums(std::vector<uint8_t>(frame.begin(), frame.end() - 4), false, vlan).empty()) detail = "sums";
    }
    report(detail.empty(), name + " sent", detail);

    flow_template.words[0] += 1u << 16;
    report(rejected(flow_template, descriptor, tso::Image::Udp), name + " plus one rejected");
  }
}

// The case statements udp and image udp give bit 11 and release 4.0, as in the one-byte send above.
void run_udp_case_statements() {
  std::istringstream text(
      "fill byte 0x7f\n"
      "image udp\n"
      "udp 1\n"
      "header 020000000002 020000000001 0800 4500000000004000 40110000 c0a80001 c0a80002 1388 1389 00000000\n"
      "send_id 0x0505\n"
      "ip_id 0x0300\n"
      "fragment 0x5000 1\n"
      "send\n"
      "expect_status done 1\n");
  std::string detail;
  try {
    tso::CaseFile file = tso::read_case(text);
    const tso::CaseStep& step = file.steps.at(0);
    if (step.image != tso::Image::Udp) detail = "image";
    else if ((step.flow_template.words[0] & 0xFFFFF800u) != (1460u << 16 | 1u << 11)) detail = "control word";
    std::vector<std::vector<uint8_t>> frames;
    auto read = [&file](uint64_t address) { return file.memory.read(address); };
    tso::segment_send(step.descriptor, step.flow_template, read, frames, step.image);
    if (detail.empty() && (frames.size() != 1 || frames[0].size() != 64 || word_at(frames[0], 40) != 0xD876))
      detail = "frame";
  } catch (const std::exception& error) {
    detail = error.what();
  }
  report(detail.empty(), "udp case statements", detail);
}

// random UDP sends
RandomSend random_udp_send(std::mt19937_64& random, unsigned frame_limit) {
  RandomSend send = random_send(random, frame_limit);
  send.flow.udp = true;
  send.flow.tcp_options.clear();
  unsigned largest = frame_limit - unsigned(tso::build_header(send.flow).size());
  if (send.flow.mss > largest || std::uniform_int_distribution<>(0, 3)(random) == 0) send.flow.mss = uint16_t(largest);
  return send;
}

// Fields are judged from the UDP rules alone, and the frames must not depend on the descriptor's
// TCP fields.
std::string check_random_udp(RandomSend send, std::mt19937_64& random) {
  std::vector<std::vector<uint8_t>> frames, others;
  tso::Template flow_template = tso::make_template(send.flow);

  // garbage in the written UDP fields
  const unsigned ip_start = send.flow.vlan ? 18 : 14;
  const unsigned udp_start = ip_start + (send.flow.ipv6 ? 40 : 20 + unsigned(send.flow.ip_options.size()));
  for (unsigned i = udp_start + 4; i < udp_start + 8; ++i)
    flow_template.words[1 + i / 4] |= uint32_t(std::uniform_int_distribution<>(0, 255)(random)) << (8 * (i % 4));
  const std::vector<uint8_t> header = tso::template_header(flow_template);

  tso::Status status = tso::segment_send(send.descriptor, flow_template, memory_byte, frames, tso::Image::Udp);
  tso::Descriptor other = send.descriptor;
  other.sequence = ~other.sequence;
  other.acknowledge = ~other.acknowledge;
  other.window = uint16_t(~other.window);
  other.tcp_flags = uint8_t(~other.tcp_flags);
  tso::segment_send(other, flow_template, memory_byte, others, tso::Image::Udp);
  if (frames != others) return "frames depend on the descriptor's TCP fields";

  const tso::Descriptor& descriptor = send.descriptor;
  const unsigned mss = send.flow.mss;
  const uint32_t count = (descriptor.total_length + mss - 1) / mss;
  if (status.result != tso::Result::Done) return "not done";
  if (status.segments != uint16_t(count) || frames.size() != count) return "segment count";

  std::vector<uint8_t> payload;
  for (const tso::Fragment& fragment : descriptor.fragments)
    for (uint32_t i = 0; i < fragment.length; ++i) payload.push_back(memory_byte(fragment.address + i));

  const uint8_t good = uint8_t((send.flow.ipv6 ? 0x2A : 0x27) | (send.flow.vlan ? 0x40 : 0));
  for (uint32_t k = 0; k < count; ++k) {
    const std::vector<uint8_t>& frame = frames[k];
    uint32_t offset = k * mss;
    uint32_t length = std::min<uint32_t>(mss, descriptor.total_length - offset);
    size_t body = header.size() + length;
    if (frame.size() != std::max<size_t>(body, 60) + 4) return "frame length";
    if (tso::ethernet_fcs(frame.data(), frame.size()) != 0x2144DF1C) return "FCS residue";
    if (!std::equal(payload.begin() + offset, payload.begin() + offset + length, frame.begin() + header.size()))
      return "payload bytes";
    if (std::any_of(frame.begin() + body, frame.end() - 4, [](uint8_t byte) { return byte != 0; })) return "padding";

    if (word_at(frame, udp_start + 4) != 8 + length) return "UDP length";
    if (send.flow.ipv6 && word_at(frame, ip_start + 4) != 8 + length) return "IPv6 payload length";
    if (!send.flow.ipv6 && word_at(frame, ip_start + 2) != udp_start - ip_start + 8 + length) return "IPv4 total length";
    if (!send.flow.ipv6 && word_at(frame, ip_start + 4) != uint16_t(descriptor.ip_id + k)) return "identification";
    std::string sums = udp_sums(std::vector<uint8_t>(frame.begin(), frame.begin() + body), send.flow.ipv6, send.flow.vlan);
    if (!sums.empty()) return sums;

    // untouched template bytes
    for (size_t i = 0; i < header.size(); ++i) {
      size_t ip = i - ip_start, udp = i - udp_start;
      bool written = send.flow.ipv6 ? (i >= ip_start && ip >= 4 && ip < 6)
                                    : (i >= ip_start && ((ip >= 2 && ip < 6) || (ip >= 10 && ip < 12)));
      written = written || (i >= udp_start && udp >= 4 && udp < 8);
      if (!written && frame[i] != header[i]) return "template byte " + std::to_string(i);
    }

    if (tso::check_frame(std::vector<uint8_t>(frame.begin(), frame.end() - 4)).result_bits != good)
      return "receive check of a sent datagram";
  }
  return "";
}

// Release 4.0 limits, half of the sends encapsulated
void run_random_udp() {
  std::mt19937_64 random(4011);
  std::string detail;
  int sends = 0;
  for (; sends < 300 && detail.empty(); ++sends) {
    RandomSend send = random_udp_send(random, sends % 3 ? 2044 : 9014);
    detail = sends % 2 ? check_random_udp(send, random) : check_random_encapsulated(send, random, tso::Image::Udp);
  }
  report(detail.empty(), "random udp sends (" + std::to_string(sends) + ")", detail);
}

// A TCP flow gives the same frames in release 3.0 and 4.0, and a UDP flow keeps the release 3.0
// template rules apart from its smallest header.
std::string check_udp_rules(const RandomSend& tcp_send, std::mt19937_64& random) {
  auto pick = [&random](unsigned low, unsigned high) { return std::uniform_int_distribution<unsigned>(low, high)(random); };
  const tso::Descriptor& descriptor = tcp_send.descriptor;
  auto outcome = [&descriptor](const tso::Template& flow_template, tso::Image image, std::vector<std::vector<uint8_t>>& frames) {
    return tso::segment_send(descriptor, flow_template, memory_byte, frames, image);
  };
  auto refused = [&outcome](const tso::Template& flow_template, tso::Image image) {
    std::vector<std::vector<uint8_t>> frames{{1}};
    tso::Status status = outcome(flow_template, image, frames);
    return status.result == tso::Result::Rejected && status.segments == 0 && frames.empty();
  };

  // TCP in both releases
  tso::Template tcp_template = tso::make_template(tcp_send.flow);
  if (pick(0, 1)) tcp_template.words[0] = (tcp_template.words[0] & 0xC000FFFFu) | uint32_t(pick(1, 8960)) << 16;
  std::vector<std::vector<uint8_t>> jumbo, udp_image;
  tso::Status jumbo_status = outcome(tcp_template, tso::Image::Jumbo, jumbo);
  tso::Status udp_status = outcome(tcp_template, tso::Image::Udp, udp_image);
  if (jumbo_status.result != udp_status.result || jumbo_status.segments != udp_status.segments || jumbo != udp_image)
    return "a TCP send differs between release 3.0 and 4.0";

  // bit 11 reserved before release 4.0
  RandomSend send = tcp_send;
  send.flow.udp = true;
  send.flow.tcp_options.clear();
  tso::Template flow_template = tso::make_template(send.flow);
  for (tso::Image image : {tso::Image::Shipping, tso::Image::Upgrade, tso::Image::Jumbo})
    if (!refused(flow_template, image)) return "an image before release 4.0 sent bit 11";
  if (refused(flow_template, tso::Image::Udp)) return "release 4.0 rejected a legal UDP template";

  // reserved bits of release 4.0
  static const int reserved[] = {12, 13, 14, 15, 30, 31};
  tso::Template marked = flow_template;
  marked.words[0] |= 1u << reserved[pick(0, 5)];
  if (!refused(marked, tso::Image::Udp)) return "release 4.0 sent a reserved bit";

  // header length other than the UDP header's end, and above 188
  unsigned header_length = tso::template_header_length(flow_template);
  tso::Template shortened = flow_template;
  shortened.words[0] = (shortened.words[0] & ~0xFFu) | (header_length - pick(1, 8));
  if (!refused(shortened, tso::Image::Udp)) return "release 4.0 sent a header that ends inside the UDP header";
  tso::Template lengthened = flow_template;
  lengthened.words[0] = (lengthened.words[0] & ~0xFFu) | (header_length + pick(1, 8));
  if (!refused(lengthened, tso::Image::Udp)) return "release 4.0 sent a header that ends after the UDP header";
  tso::Template longest = flow_template;
  longest.words[0] = (longest.words[0] & 0xC000FF00u) | 189 | 1u << 16;
  if (!refused(longest, tso::Image::Udp)) return "release 4.0 sent a header of 189 bytes";

  // MSS of zero and header length plus MSS one above the limit
  unsigned limit = send.flow.vlan ? 9018 : 9014;
  tso::Template sized = flow_template;
  sized.words[0] &= 0xC000FFFFu;
  if (!refused(sized, tso::Image::Udp)) return "release 4.0 sent an MSS of zero";
  sized.words[0] |= (limit + 1 - header_length) << 16;
  if (!refused(sized, tso::Image::Udp)) return "release 4.0 sent a UDP template above the frame limit";

  // bit 10: not with bit 9, and an MSS of at least 51
  tso::Template encapsulated = flow_template;
  encapsulated.words[0] = (encapsulated.words[0] & 0xC000FFFFu) | 1u << 10 | uint32_t(pick(51, 2000)) << 16;
  if (refused(encapsulated, tso::Image::Udp) != send.flow.vlan)
    return send.flow.vlan ? "release 4.0 sent bit 10 with bit 9" : "release 4.0 rejected encapsulated UDP";
  encapsulated.words[0] = (encapsulated.words[0] & 0xC000FFFFu) | pick(1, 50) << 16;
  if (!refused(encapsulated, tso::Image::Udp)) return "release 4.0 sent encapsulated UDP with an MSS of 50 or less";
  return "";
}

void run_udp_rules() {
  std::mt19937_64 random(4012);
  std::string detail;
  int sends = 0;
  for (; sends < 200 && detail.empty(); ++sends) detail = check_udp_rules(random_send(random), random);
  report(detail.empty(), "udp template rules (" + std::to_string(sends) + ")", detail);
}

}  // namespace

int main(int argc, char** argv) {
  if (argc != 2) {
    std::fprintf(stderr, "usage: test_model CASE_DIRECTORY\n");
    return 2;
  }

  // collect case files
  std::vector<std::filesystem::path> paths;
  std::error_code error;
  for (const auto& entry : std::filesystem::directory_iterator(argv[1], error))
    if (entry.path().extension() == ".case") paths.push_back(entry.path());
  std::sort(paths.begin(), paths.end());
  if (error || paths.empty()) report(false, std::string("case files in ") + argv[1], "none found");

  for (const auto& path : paths) run_case_file(path);

  run_random_sends();
  run_random_encapsulated();
  run_image_rules();
  run_random_jumbo();
  run_jumbo_rules();
  run_receptions();
  run_random_rejects();
  run_illegal_templates();
  run_descriptor_round_trip();

  run_udp_ipv4();
  run_udp_ipv6();
  run_udp_encapsulated();
  run_udp_zero_checksum();
  run_udp_one_byte();
  run_udp_header_minimum();
  run_udp_header_exact();
  run_udp_earlier_images();
  run_udp_frame_limit();
  run_udp_case_statements();
  run_random_udp();
  run_udp_rules();

  std::printf("%d passed, %d failed\n", passed, failed);
  return failed == 0 ? 0 : 1;
}
