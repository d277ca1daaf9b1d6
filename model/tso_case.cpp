// Case file reader
#include "tso_case.h"

#include <sstream>

namespace tso {

uint8_t HostMemory::read(uint64_t address) const {
  auto found = bytes.find(address);
  if (found != bytes.end()) return found->second;
  if (!fill_xor) return fill_byte;

  uint8_t value = 0;
  for (int i = 0; i < 6; ++i) value ^= uint8_t(address >> (8 * i));
  return value;
}

const char* result_name(Result result) {
  switch (result) {
    case Result::Done: return "done";
    case Result::Aborted: return "aborted";
    case Result::Rejected: return "rejected";
  }
  return "unknown";
}

namespace {

struct Reader {
  int line = 0;
  std::vector<std::string> tokens;

  [[noreturn]] void fail(const std::string& message) const {
    throw CaseError("line " + std::to_string(line) + ": " + message);
  }

  void need(size_t count) const {
    if (tokens.size() != count + 1) fail(tokens[0] + " takes " + std::to_string(count) + " value(s)");
  }

  uint64_t number(size_t index, uint64_t limit) const {
    if (index >= tokens.size()) fail(tokens[0] + ": missing value");
    const std::string& text = tokens[index];
    size_t used = 0;
    uint64_t value = 0;
    try {
      value = std::stoull(text, &used, 0);
    } catch (const std::exception&) {
      fail("not a number: " + text);
    }
    if (used != text.size()) fail("not a number: " + text);
    if (value > limit) fail("value out of range: " + text);
    return value;
  }

  // A token COUNT*HEX stands for HEX written COUNT times, COUNT in decimal.
  std::vector<uint8_t> hex_bytes(size_t first) const {
    std::vector<uint8_t> bytes;
    std::string digits;
    for (size_t i = first; i < tokens.size(); ++i) {
      size_t star = tokens[i].find('*');
      if (star == std::string::npos) {
        digits += tokens[i];
        continue;
      }
      append_hex(bytes, digits);
      digits.clear();
      std::string count_text = tokens[i].substr(0, star);
      if (count_text.empty() || count_text.find_first_not_of("0123456789") != std::string::npos || count_text.size() > 6)
        fail("not a repeat count: " + tokens[i]);
      std::vector<uint8_t> pattern;
      append_hex(pattern, tokens[i].substr(star + 1));
      if (pattern.empty()) fail("empty repeat: " + tokens[i]);
      for (unsigned long k = std::stoul(count_text); k > 0; --k) bytes.insert(bytes.end(), pattern.begin(), pattern.end());
    }
    append_hex(bytes, digits);
    return bytes;
  }

  void append_hex(std::vector<uint8_t>& bytes, const std::string& digits) const {
    if (digits.size() % 2) fail("odd number of hex digits");
    for (size_t i = 0; i < digits.size(); i += 2) {
      std::string pair = digits.substr(i, 2);
      if (pair.find_first_not_of("0123456789abcdefABCDEF") != std::string::npos) fail("not hex: " + pair);
      bytes.push_back(uint8_t(std::stoul(pair, nullptr, 16)));
    }
  }

  std::vector<uint64_t> words(size_t first) const {
    std::vector<uint64_t> values;
    for (size_t i = first; i < tokens.size(); ++i) values.push_back(number(i, ~0ull));
    return values;
  }
};

struct TemplateState {
  std::vector<uint8_t> header;
  bool header_given = false;
  std::optional<unsigned> header_length;
  unsigned mss = 1460;
  bool ipv6 = false;
  bool vlan = false;
  bool encapsulate = false;
  bool udp = false;
  std::vector<uint8_t> outer;
  std::map<unsigned, uint32_t> overrides;

  Template build() const {
    Template flow_template = make_template(header, uint16_t(mss), ipv6, vlan, udp);
    for (size_t k = 0; k < outer.size(); ++k) flow_template.words[48 + k / 4] |= uint32_t(outer[k]) << (8 * (k % 4));
    if (encapsulate) flow_template.words[0] |= 1u << 10;
    if (header_length) flow_template.words[0] = (flow_template.words[0] & ~0xFFu) | *header_length;
    for (const auto& [index, value] : overrides) flow_template.words[index] = value;
    return flow_template;
  }
};

Result parse_result(const Reader& reader, const std::string& text) {
  if (text == "done" || text == "1") return Result::Done;
  if (text == "aborted" || text == "2") return Result::Aborted;
  if (text == "rejected" || text == "3") return Result::Rejected;
  reader.fail("unknown result: " + text);
}

Delivery parse_delivery(const Reader& reader, const std::string& text) {
  for (Delivery delivery : {Delivery::Delivered, Delivery::FcsError, Delivery::Oversize, Delivery::TooLong})
    if (text == delivery_name(delivery)) return delivery;
  reader.fail("unknown delivery: " + text);
}

}  // namespace

CaseFile read_case(std::istream& input) {
  CaseFile file;
  TemplateState state;
  CaseStep pending;
  bool total_given = false;
  Image image = Image::Shipping;
  Reader reader;
  std::string text;

  auto last_step = [&](const std::string& statement) -> CaseStep& {
    if (file.steps.empty()) reader.fail(statement + " follows no send or check");
    return file.steps.back();
  };

  while (std::getline(input, text)) {
    ++reader.line;
    size_t comment = text.find('#');
    if (comment != std::string::npos) text.erase(comment);
    std::istringstream split(text);
    reader.tokens.clear();
    for (std::string token; split >> token;) reader.tokens.push_back(token);
    if (reader.tokens.empty()) continue;
    const std::string& keyword = reader.tokens[0];

    // host memory
    if (keyword == "fill") {
      if (reader.tokens.size() == 2 && reader.tokens[1] == "xor") {
        file.memory.fill_xor = true;
      } else if (reader.tokens.size() == 3 && reader.tokens[1] == "byte") {
        file.memory.fill_xor = false;
        file.memory.fill_byte = uint8_t(reader.number(2, 0xFF));
      } else {
        reader.fail("fill takes xor or byte VALUE");
      }
    } else if (keyword == "bytes") {
      uint64_t address = reader.number(1, 0xFFFFFFFFFFFFull);
      std::vector<uint8_t> bytes = reader.hex_bytes(2);
      for (size_t i = 0; i < bytes.size(); ++i) file.memory.bytes[address + i] = bytes[i];

    // flow template
    } else if (keyword == "header") {
      state.header = reader.hex_bytes(1);
      if (state.header.size() > 255) reader.fail("header longer than 255 bytes");
      state.header_given = true;
      state.header_length.reset();
      state.overrides.clear();
    } else if (keyword == "header_length") {
      reader.need(1);
      state.header_length = unsigned(reader.number(1, 0xFF));
    } else if (keyword == "mss") {
      reader.need(1);
      state.mss = unsigned(reader.number(1, 0x3FFF));
    } else if (keyword == "ipv6") {
      reader.need(1);
      state.ipv6 = reader.number(1, 1);
    } else if (keyword == "vlan") {
      reader.need(1);
      state.vlan = reader.number(1, 1);
    } else if (keyword == "encapsulate") {
      reader.need(1);
      state.encapsulate = reader.number(1, 1);
    } else if (keyword == "udp") {
      reader.need(1);
      state.udp = reader.number(1, 1);
    } else if (keyword == "outer") {
      state.outer = reader.hex_bytes(1);
      if (state.outer.size() > 52) reader.fail("outer header longer than 52 bytes");
    } else if (keyword == "image") {
      reader.need(1);
      if (reader.tokens[1] == "shipping") {
        image = Image::Shipping;
      } else if (reader.tokens[1] == "upgrade") {
        image = Image::Upgrade;
      } else if (reader.tokens[1] == "jumbo") {
        image = Image::Jumbo;
      } else if (reader.tokens[1] == "udp") {
        image = Image::Udp;
      } else {
        reader.fail("image takes shipping, upgrade, jumbo or udp");
      }
    } else if (keyword == "template_word") {
      reader.need(2);
      state.overrides[unsigned(reader.number(1, 63))] = uint32_t(reader.number(2, 0xFFFFFFFF));

    // descriptor fields
    } else if (keyword == "port") {
      reader.need(1);
      pending.port = unsigned(reader.number(1, 3));
    } else if (keyword == "send_id") {
      reader.need(1);
      pending.descriptor.send_id = uint16_t(reader.number(1, 0xFFFF));
    } else if (keyword == "flow") {
      reader.need(1);
      pending.descriptor.flow = uint16_t(reader.number(1, 4095));
    } else if (keyword == "total") {
      reader.need(1);
      pending.descriptor.total_length = uint32_t(reader.number(1, 0x1FFFF));
      total_given = true;
    } else if (keyword == "sequence") {
      reader.need(1);
      pending.descriptor.sequence = uint32_t(reader.number(1, 0xFFFFFFFF));
    } else if (keyword == "acknowledge") {
      reader.need(1);
      pending.descriptor.acknowledge = uint32_t(reader.number(1, 0xFFFFFFFF));
    } else if (keyword == "window") {
      reader.need(1);
      pending.descriptor.window = uint16_t(reader.number(1, 0xFFFF));
    } else if (keyword == "ip_id") {
      reader.need(1);
      pending.descriptor.ip_id = uint16_t(reader.number(1, 0xFFFF));
    } else if (keyword == "flags") {
      reader.need(1);
      pending.descriptor.tcp_flags = uint8_t(reader.number(1, 0xFF));
    } else if (keyword == "fragment") {
      reader.need(2);
      if (pending.descriptor.fragments.size() == 16) reader.fail("more than 16 fragments");
      pending.descriptor.fragments.push_back(
          {reader.number(1, 0xFFFFFFFFFFFFull), uint32_t(reader.number(2, 65536))});

    // actions
    } else if (keyword == "send") {
      reader.need(0);
      if (!state.header_given) reader.fail("send before any header");
      if (pending.descriptor.fragments.empty()) reader.fail("send without fragments");
      if (!total_given) {
        uint32_t sum = 0;
        for (const Fragment& fragment : pending.descriptor.fragments) sum += fragment.length;
        pending.descriptor.total_length = sum;
      }
      pending.action = Action::Send;
      pending.line = reader.line;
      pending.flow_template = state.build();
      pending.image = image;
      file.steps.push_back(pending);
      pending = CaseStep();
      total_given = false;
    } else if (keyword == "receive" || keyword == "receive_frame" || keyword == "fcs" || keyword == "crc8" || keyword == "link_crc32") {
      CaseStep step;
      step.line = reader.line;
      if (keyword == "receive") {
        step.action = Action::Receive;
        step.bytes = reader.hex_bytes(1);
      } else if (keyword == "receive_frame") {
        if (reader.tokens.size() < 4) reader.fail("receive_frame takes a port, good or bad, and the frame");
        step.action = Action::ReceiveFrame;
        step.port = unsigned(reader.number(1, 3));
        if (reader.tokens[2] != "good" && reader.tokens[2] != "bad") reader.fail("the FCS is good or bad");
        step.value = reader.tokens[2] == "good";
        step.image = image;
        step.bytes = reader.hex_bytes(3);
      } else if (keyword == "fcs") {
        step.action = Action::Fcs;
        step.bytes = reader.hex_bytes(1);
      } else if (keyword == "crc8") {
        reader.need(1);
        step.action = Action::Crc8;
        step.value = reader.number(1, ~0ull);
      } else {
        step.action = Action::LinkCrc32;
        step.value = reader.number(1, 0xFFFFFFFF);
        step.words = reader.words(2);
      }
      file.steps.push_back(step);

    // expectations
    } else if (keyword == "expect_status") {
      reader.need(2);
      CaseStep& step = last_step(keyword);
      if (step.action != Action::Send) reader.fail("expect_status follows a send");
      Expected expected;
      expected.line = reader.line;
      expected.result = parse_result(reader, reader.tokens[1]);
      expected.value = reader.number(2, 0xFFFF);
      step.expect_status = expected;
    } else if (keyword == "expect_descriptor") {
      CaseStep& step = last_step(keyword);
      if (step.action != Action::Send) reader.fail("expect_descriptor follows a send");
      Expected expected;
      expected.line = reader.line;
      expected.words = reader.words(1);
      step.expect_descriptor = expected;
    } else if (keyword == "expect_frame") {
      CaseStep& step = last_step(keyword);
      if (step.action != Action::Send) reader.fail("expect_frame follows a send");
      Expected expected;
      expected.line = reader.line;
      expected.bytes = reader.hex_bytes(1);
      step.expect_frames.push_back(expected);
    } else if (keyword == "expect_value") {
      reader.need(1);
      CaseStep& step = last_step(keyword);
      if (step.action == Action::Send || step.action == Action::ReceiveFrame)
        reader.fail("expect_value follows a check, not a send or receive_frame");
      Expected expected;
      expected.line = reader.line;
      expected.value = reader.number(1, ~0ull);
      step.expect_value = expected;
    } else if (keyword == "expect_receive") {
      if (reader.tokens.size() != 2 && reader.tokens.size() != 3) reader.fail("expect_receive takes a delivery and a check result");
      CaseStep& step = last_step(keyword);
      if (step.action != Action::ReceiveFrame) reader.fail("expect_receive follows a receive_frame");
      Expected expected;
      expected.line = reader.line;
      expected.delivery = parse_delivery(reader, reader.tokens[1]);
      if (expected.delivery == Delivery::Delivered && reader.tokens.size() != 3) reader.fail("a delivered frame needs its check result");
      if (expected.delivery != Delivery::Delivered && reader.tokens.size() != 2) reader.fail("only a delivered frame has a check result");
      if (reader.tokens.size() == 3) expected.value = reader.number(2, 0xFF);
      step.expect_receive = expected;
    } else if (keyword == "expect_packet") {
      reader.need(1);
      CaseStep& step = last_step(keyword);
      if (step.action != Action::ReceiveFrame) reader.fail("expect_packet follows a receive_frame");
      Expected expected;
      expected.line = reader.line;
      expected.value = reader.number(1, ~0ull);
      step.expect_packets.push_back(expected);
    } else {
      reader.fail("unknown statement: " + keyword);
    }
  }

  if (!pending.descriptor.fragments.empty()) reader.fail("descriptor fields after the last send");
  return file;
}

}  // namespace tso
