// Case file reader
#pragma once

#include <istream>
#include <map>
#include <optional>
#include <stdexcept>
#include <string>
#include <vector>

#include "tso_model.h"

namespace tso {

struct CaseError : std::runtime_error {
  using std::runtime_error::runtime_error;
};

struct HostMemory {
  bool fill_xor = true;
  uint8_t fill_byte = 0;
  std::map<uint64_t, uint8_t> bytes;

  uint8_t read(uint64_t address) const;
};

struct Expected {
  int line = 0;
  std::vector<uint8_t> bytes;
  std::vector<uint64_t> words;
  uint64_t value = 0;
  Result result = Result::Done;
  Delivery delivery = Delivery::Delivered;
};

enum class Action { Send, Receive, ReceiveFrame, Fcs, Crc8, LinkCrc32 };

struct CaseStep {
  Action action;
  int line = 0;
  unsigned port = 0;
  Image image = Image::Shipping;
  Template flow_template;
  Descriptor descriptor;
  std::vector<uint8_t> bytes;
  std::vector<uint64_t> words;
  uint64_t value = 0;

  std::optional<Expected> expect_status;
  std::optional<Expected> expect_descriptor;
  std::vector<Expected> expect_frames;
  std::optional<Expected> expect_value;
  std::optional<Expected> expect_receive;
  std::vector<Expected> expect_packets;
};

struct CaseFile {
  HostMemory memory;
  std::vector<CaseStep> steps;
};

CaseFile read_case(std::istream& input);
const char* result_name(Result result);

}  // namespace tso
