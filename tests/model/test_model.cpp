// Reference model unit tests
#include <algorithm>
#include <cstdio>
#include <filesystem>
#include <fstream>
#include <random>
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

  for (tso::Image image : {tso::Image::Shipping, tso::Image::Upgrade, tso::Image::Jumbo}) {
    tso::Reception reception = tso::receive_frame(port, frame, fcs_good, image);
    unsigned limit = image == tso::Image::Jumbo ? 9018 : 1522;
    tso::Delivery wanted = length > limit ? (image == tso::Image::Jumbo ? tso::Delivery::Oversize : tso::Delivery::TooLong)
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

  std::printf("%d passed, %d failed\n", passed, failed);
  return failed == 0 ? 0 : 1;
}
