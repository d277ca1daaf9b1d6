// Netlist smoke case
#include <algorithm>
#include <deque>
#include <memory>
#include <string>

#include "bench.h"
#include "flows.h"

namespace {

using bench::Bench;

constexpr uint8_t kAck = 0x10, kPush = 0x08;

class SmokeCase : public bench::Scenario {
 public:
  explicit SmokeCase(Bench& bench) {
    templates_[1] = cases::flow_template(1, false, false, 0, 0, 1460);
    templates_[2] = cases::flow_template(2, true, true, 0, 12, 536);
    for (unsigned p = 0; p < 4; ++p) plan_sends(p);
    bench.progress("smoke case: three sends on each of four ports, two flows");
  }

  void tick(Bench& bench, double) override {
    switch (step_) {
      case Step::Link:
        if (!bench.host().up()) return;
        bench.progress("link up, checking registers");
        bench.check_register(0x000, 0x4F545331, "ID");
        bench.host().register_write(0x008, 0x5A5AA5A5);
        bench.check_register(0x008, 0x5A5AA5A5, "SCRATCH");
        step_ = Step::Registers;
        return;

      case Step::Registers:
        if (bench.register_reads_pending()) return;
        bench.progress("writing the flow templates");
        for (const auto& entry : templates_) bench.write_template(entry.first, entry.second);
        bench.check_register(0x100000 + 0x100 * 2, templates_[2].words[0], "flow 2 control word");
        step_ = Step::Templates;
        return;

      case Step::Templates:
        if (bench.register_reads_pending()) return;
        bench.progress("waiting for the four PHY clocks to be seen running");
        step_ = Step::Ports;
        return;

      // Poll STATUS, because a port aborts its sends until its RXC has run steadily for 1 ms.
      case Step::Ports:
        if (status_pending_) return;
        if ((status_ & 0xF0) != 0xF0) {
          status_pending_ = true;
          bench.host().register_read(0x00C, [this](uint32_t value) {
            status_ = value;
            status_pending_ = false;
          });
          return;
        }
        bench.progress("posting sends");
        for (unsigned p = 0; p < 4; ++p)
          for (const tso::Descriptor& d : planned_[p]) post(bench, p, d);
        step_ = Step::Drain;
        return;

      case Step::Drain:
        if (!bench.scoreboard().idle()) return;
        bench.progress("every frame and status seen, checking counters");
        for (unsigned p = 0; p < 4; ++p) {
          uint32_t base = 0x001000 + 0x100 * p;
          std::string port = " " + std::to_string(p);
          bench.check_register(base + 0x08, sends_[p], "SENDS_ACCEPTED" + port);
          bench.check_register(base + 0x18, frames_[p], "FRAMES_SENT" + port);
        }
        step_ = Step::Counters;
        return;

      case Step::Counters:
        if (bench.register_reads_pending()) return;
        step_ = Step::Done;
        return;

      case Step::Done:
        return;
    }
  }

  bool done() const override { return step_ == Step::Done; }

 private:
  enum class Step { Link, Registers, Templates, Ports, Drain, Counters, Done };

  uint64_t place(unsigned port, unsigned length, unsigned alignment) {
    uint64_t& cursor = cursor_[port];
    if (cursor == 0) cursor = 0x0000100000000000ull * (port + 1) + 0x1000;
    uint64_t address = ((cursor + 63) & ~uint64_t(63)) + alignment;
    cursor = address + length;
    return address;
  }

  tso::Descriptor descriptor(unsigned port, uint16_t flow, uint8_t flags) {
    tso::Descriptor d;
    d.send_id = uint16_t(port << 12 | next_id_[port]++);
    d.flow = flow;
    d.sequence = 0x10000000u * (port + 1) + 977u * next_id_[port];
    d.acknowledge = 0xA0000000u + port;
    d.window = uint16_t(0x4000 + port);
    d.ip_id = uint16_t(0x100 * port + next_id_[port]);
    d.tcp_flags = flags;
    return d;
  }

  // Give each port a one-segment IPv4 send, a three-segment IPv4 send and
  // a four-fragment IPv6 send, so that per-segment fields change.
  void plan_sends(unsigned p) {
    tso::Descriptor small = descriptor(p, 1, kAck);
    small.total_length = 300;
    small.fragments.push_back({place(p, 300, p + 1), 300});
    planned_[p].push_back(small);

    tso::Descriptor large = descriptor(p, 1, kAck | kPush);
    large.total_length = 4000;
    large.fragments.push_back({place(p, 4000, 3), 4000});
    planned_[p].push_back(large);

    tso::Descriptor gathered = descriptor(p, 2, kAck | kPush);
    static const unsigned lengths[4] = {700, 33, 512, 255};
    for (unsigned k = 0; k < 4; ++k) {
      gathered.fragments.push_back({place(p, lengths[k], (k * 3 + p) % 8), lengths[k]});
      gathered.total_length += lengths[k];
    }
    planned_[p].push_back(gathered);
  }

  void post(Bench& bench, unsigned port, const tso::Descriptor& d) {
    bench.post_send(port, d);
    std::vector<std::vector<uint8_t>> frames;
    tso::segment_send(d, templates_[d.flow], bench::host_memory, frames);
    ++sends_[port];
    frames_[port] += unsigned(frames.size());
  }

  Step step_ = Step::Link;
  uint32_t status_ = 0;
  bool status_pending_ = false;
  std::map<uint16_t, tso::Template> templates_;
  std::deque<tso::Descriptor> planned_[4];
  uint64_t cursor_[4] = {};
  uint16_t next_id_[4] = {};
  unsigned sends_[4] = {}, frames_[4] = {};
};

bench::ScenarioRegistration registration("netlist_smoke", [](Bench& bench) {
  return std::unique_ptr<bench::Scenario>(new SmokeCase(bench));
});

}  // namespace
