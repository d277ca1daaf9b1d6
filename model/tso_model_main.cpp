// Expected-frame writer
#include <cstdio>
#include <fstream>
#include <iostream>

#include "tso_case.h"
#include "tso_model.h"

namespace {

void write_memory(std::FILE* out, const tso::HostMemory& memory) {
  if (memory.fill_xor)
    std::fprintf(out, "fill xor\n");
  else
    std::fprintf(out, "fill byte %02x\n", memory.fill_byte);

  // group overrides into runs
  auto entry = memory.bytes.begin();
  while (entry != memory.bytes.end()) {
    uint64_t start = entry->first;
    std::vector<uint8_t> run;
    while (entry != memory.bytes.end() && entry->first == start + run.size()) run.push_back((entry++)->second);
    std::fprintf(out, "bytes %012llx %zu", static_cast<unsigned long long>(start), run.size());
    for (uint8_t byte : run) std::fprintf(out, " %02x", byte);
    std::fprintf(out, "\n");
  }
}

void write_send(std::FILE* out, const tso::CaseStep& step, const tso::HostMemory& memory) {
  std::fprintf(out, "template %u", step.descriptor.flow);
  for (uint32_t word : step.flow_template.words) std::fprintf(out, " %08x", word);
  std::fprintf(out, "\n");

  std::vector<uint64_t> words = tso::encode_descriptor(step.descriptor);
  std::fprintf(out, "descriptor %u %zu", step.port, words.size());
  for (uint64_t word : words) std::fprintf(out, " %016llx", static_cast<unsigned long long>(word));
  std::fprintf(out, "\n");

  std::vector<std::vector<uint8_t>> frames;
  auto read = [&memory](uint64_t address) { return memory.read(address); };
  tso::Status status = tso::segment_send(step.descriptor, step.flow_template, read, frames, step.image);
  for (size_t i = 0; i < frames.size(); ++i) {
    std::fprintf(out, "frame %u %zu %zu", status.send_id, i, frames[i].size());
    for (uint8_t byte : frames[i]) std::fprintf(out, " %02x", byte);
    std::fprintf(out, "\n");
  }
  std::fprintf(out, "status %u %u %u %u\n", step.port, status.send_id, unsigned(status.result), status.segments);
}

}  // namespace

int main(int argc, char** argv) {
  if (argc < 2 || argc > 3) {
    std::fprintf(stderr, "usage: tso_model CASE_FILE [OUTPUT_FILE]\n");
    return 2;
  }

  std::ifstream input(argv[1]);
  if (!input) {
    std::fprintf(stderr, "tso_model: cannot open %s\n", argv[1]);
    return 1;
  }

  tso::CaseFile file;
  try {
    file = tso::read_case(input);
  } catch (const tso::CaseError& error) {
    std::fprintf(stderr, "tso_model: %s: %s\n", argv[1], error.what());
    return 1;
  }

  std::FILE* out = argc == 3 ? std::fopen(argv[2], "w") : stdout;
  if (!out) {
    std::fprintf(stderr, "tso_model: cannot write %s\n", argv[2]);
    return 1;
  }

  // write one record group per step
  write_memory(out, file.memory);
  for (const tso::CaseStep& step : file.steps) {
    switch (step.action) {
      case tso::Action::Send:
        write_send(out, step, file.memory);
        break;
      case tso::Action::Receive:
        std::fprintf(out, "check %02x\n", tso::check_frame(step.bytes).result_bits);
        break;
      case tso::Action::ReceiveFrame: {
        tso::Reception reception = tso::receive_frame(step.port, step.bytes, step.value != 0, step.image);
        std::fprintf(out, "reception %u %s %02x %zu\n", step.port, tso::delivery_name(reception.delivery),
                     reception.check.result_bits, reception.packets.size());
        for (const tso::ReceivePacket& packet : reception.packets)
          std::fprintf(out, "packet %016llx %zu %zu\n", static_cast<unsigned long long>(packet.header), packet.first_byte,
                       packet.bytes);
        break;
      }
      case tso::Action::Fcs:
        std::fprintf(out, "value %08x\n", tso::ethernet_fcs(step.bytes.data(), step.bytes.size()));
        break;
      case tso::Action::Crc8:
        std::fprintf(out, "value %02x\n", tso::link_crc8(step.value));
        break;
      case tso::Action::LinkCrc32:
        std::fprintf(out, "value %08x\n", tso::link_crc32(step.words, uint32_t(step.value)));
        break;
    }
  }

  bool written = std::fflush(out) == 0;
  if (out != stdout) written = std::fclose(out) == 0 && written;
  if (!written) {
    std::fprintf(stderr, "tso_model: write failed\n");
    return 1;
  }
  return 0;
}
