// Short top-level case
#include <algorithm>
#include <cstdio>
#include <deque>
#include <memory>
#include <string>

#include "bench.h"
#include "flows.h"

namespace {

using bench::Bench;

constexpr unsigned kOutstandingLimit = 16;
constexpr uint8_t kAck = 0x10, kPush = 0x08, kFinish = 0x01;

class ShortCase : public bench::Scenario {
 public:
  explicit ShortCase(Bench& bench) {
    plan_templates();
    for (unsigned p = 0; p < 4; ++p) plan_sends(p);
    unsigned total = 0;
    for (unsigned p = 0; p < 4; ++p) total += unsigned(planned_[p].size());
    bench.progress("short case: " + std::to_string(total) + " sends on four ports, " +
                   std::to_string(templates_.size()) + " flows");
  }

  void tick(Bench& bench, double now) override {
    switch (step_) {
      case Step::Link:
        if (!bench.host().up()) return;
        bench.progress("link up, checking registers");
        check_registers(bench);
        step_ = Step::Registers;
        return;

      case Step::Registers:
        if (bench.register_reads_pending()) return;
        bench.progress("writing " + std::to_string(templates_.size()) + " flow templates");
        for (const auto& entry : templates_) bench.write_template(entry.first, entry.second);
        bench.check_register(0x100000 + 0x100 * 2, templates_[2].words[0], "flow 2 control word");
        bench.check_register(0x100000 + 0x100 * 2 + 4 * 9, templates_[2].words[9], "flow 2 template word 9");
        step_ = Step::Templates;
        return;

      case Step::Templates:
        if (bench.register_reads_pending()) return;
        bench.progress("posting sends, host round trip 4 us with 3 us spread");
        sends_start_ = now;
        bench.host().settings().round_trip_ns = 4000.0;
        bench.host().settings().round_trip_spread_ns = 3000.0;
        step_ = Step::Sends;
        return;

      case Step::Sends:
        vary_host(bench, now);
        post_sends(bench);
        if (std::all_of(planned_, planned_ + 4, [](const auto& queue) { return queue.empty(); })) {
          bench.progress("every send posted, draining");
          step_ = Step::Drain;
        }
        return;

      case Step::Drain:
        vary_host(bench, now);
        if (!bench.scoreboard().idle()) return;
        bench.progress("every frame and status seen, checking counters");
        check_counters(bench);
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
  enum class Step { Link, Registers, Templates, Sends, Drain, Counters, Done };

  struct Tally {
    unsigned sends = 0, done = 0, rejected = 0, frames = 0;
    uint16_t last_id = 0;
  };

  void plan_templates() {
    templates_[1] = cases::flow_template(1, false, false, 0, 0, 1460);
    templates_[2] = cases::flow_template(2, true, false, 0, 0, 1440);
    templates_[3] = cases::flow_template(3, false, true, 0, 12, 536);
    templates_[4] = cases::flow_template(4, true, true, 0, 20, 700);
    templates_[5] = cases::flow_template(5, false, false, 8, 40, 1000);
    templates_[4095] = cases::flow_template(4095, false, false, 0, 0, 1460);
  }

  // Give each send its own stretch of host memory at the wanted byte alignment.
  uint64_t place(unsigned port, unsigned length, unsigned alignment) {
    uint64_t& cursor = cursor_[port];
    if (cursor == 0) cursor = 0x0000100000000000ull * (port + 1) + 0x1000;
    uint64_t address = ((cursor + 63) & ~uint64_t(63)) + alignment;
    cursor = address + length;
    return address;
  }

  tso::Descriptor descriptor(unsigned port, uint16_t flow) {
    tso::Descriptor d;
    d.send_id = uint16_t(port << 12 | next_id_[port]++);
    d.flow = flow;
    d.sequence = 0x10000000u * (port + 1) + 977u * next_id_[port];
    d.acknowledge = 0xA0000000u + port;
    d.window = uint16_t(0x4000 + port);
    d.ip_id = uint16_t(0x100 * port + next_id_[port]);
    d.tcp_flags = kAck;
    return d;
  }

  void single(unsigned port, uint16_t flow, unsigned length, unsigned alignment, uint8_t flags = kAck) {
    tso::Descriptor d = descriptor(port, flow);
    d.total_length = length;
    d.tcp_flags = flags;
    d.fragments.push_back({place(port, length, alignment), length});
    planned_[port].push_back(d);
  }

  void sixteen(unsigned port, uint16_t flow, const unsigned lengths[16], unsigned alignment_step) {
    tso::Descriptor d = descriptor(port, flow);
    d.tcp_flags = kAck | kPush;
    for (unsigned k = 0; k < 16; ++k) {
      unsigned alignment = (k * alignment_step + port) % 8;
      d.fragments.push_back({place(port, lengths[k], alignment), lengths[k]});
      d.total_length += lengths[k];
    }
    planned_[port].push_back(d);
  }

  void plan_sends(unsigned p) {
    uint16_t v4 = p % 2 ? 3 : 1;
    uint16_t v6 = p % 2 ? 4 : 2;

    // alignments 0 to 7, one fragment each
    for (unsigned a = 0; a < 8; ++a) single(p, a % 2 ? v6 : v4, 700 + 397 * a, a, a == 7 ? kAck | kPush | kFinish : kAck);

    // sends shorter than one MSS, down to one byte
    single(p, v4, 1, 5);
    single(p, v4, 6, 2);
    single(p, 5, 7, 3, kAck | kPush);
    single(p, v6, 100, 7);
    single(p, 4095, 1459, 1);

    // sixteen fragments, every 512-byte read alignment among them
    static const unsigned first[16] = {512, 1, 7, 512, 64, 300, 512, 8, 512, 2, 1000, 33, 9, 256, 63, 65};
    static const unsigned second[16] = {512, 512, 512, 512, 5, 6, 7, 8, 100, 200, 300, 400, 1, 1, 2, 3000};
    sixteen(p, v4, first, 3);
    sixteen(p, p == 2 ? 5 : v6, second, 1);

    // sequence and identification near their wrap
    tso::Descriptor wrap = descriptor(p, v4);
    wrap.sequence = 0xFFFFF000u;
    wrap.ip_id = 0xFFFE;
    wrap.total_length = 5000;
    wrap.fragments.push_back({place(p, 5000, 6), 5000});
    planned_[p].push_back(wrap);

    // a descriptor whose fragments do not add up to its total
    if (p == 1) {
      tso::Descriptor bad = descriptor(p, v4);
      bad.total_length = 1000;
      bad.fragments.push_back({place(p, 999, 0), 999});
      planned_[p].push_back(bad);
    }

    // 65,536-byte sends, as one fragment on port 0 and as sixteen on port 3
    if (p == 0) single(p, 1, 65536, 3, kAck | kPush);
    if (p == 3) {
      static const unsigned quarter[16] = {4096, 4096, 4096, 4096, 4096, 4096, 4096, 4096,
                                           4096, 4096, 4096, 4096, 4096, 4096, 4096, 4096};
      sixteen(p, 2, quarter, 1);
    }
  }

  void check_registers(Bench& bench) {
    bench.check_register(0x000, 0x4F545331, "ID");
    bench.check_register(0x004, bench.package_version(), "VERSION against the RTL package");
    bench.check_register(0x008, 0, "SCRATCH after reset");
    bench.host().register_write(0x008, 0x5A5AA5A5);
    bench.check_register(0x008, 0x5A5AA5A5, "SCRATCH");
    bench.check_register(0x00C, 0x7, "STATUS link and PLLs", 0x7);
    bench.check_register(0x000100, 0xFFFFFFFF, "unmapped");
    for (unsigned p = 0; p < 4; ++p) {
      uint32_t base = 0x001000 + 0x100 * p;
      bench.check_register(base + 0x00, 0x3, "PORT_CONTROL " + std::to_string(p), 0x3);
      bench.check_register(base + 0x20, 0, "LAST_SEND_ID valid " + std::to_string(p), 0x10000);
    }
  }

  void check_counters(Bench& bench) {
    for (unsigned p = 0; p < 4; ++p) {
      uint32_t base = 0x001000 + 0x100 * p;
      std::string port = " " + std::to_string(p);
      const Tally& t = tally_[p];
      bench.check_register(base + 0x08, t.sends, "SENDS_ACCEPTED" + port);
      bench.check_register(base + 0x0C, t.done, "SENDS_DONE" + port);
      bench.check_register(base + 0x10, t.rejected, "SENDS_ABORTED" + port);
      bench.check_register(base + 0x14, 0, "POSTS_DROPPED" + port);
      bench.check_register(base + 0x18, t.frames, "FRAMES_SENT" + port);
      bench.check_register(base + 0x20, 0x10000u | t.last_id, "LAST_SEND_ID" + port);
    }
  }

  void post_sends(Bench& bench) {
    for (unsigned p = 0; p < 4; ++p) {
      while (!planned_[p].empty() && bench.scoreboard().outstanding(p) < kOutstandingLimit) {
        tso::Descriptor d = planned_[p].front();
        planned_[p].pop_front();
        bench.post_send(p, d);

        // count what the port's registers must show
        std::vector<std::vector<uint8_t>> frames;
        tso::Status status = tso::segment_send(d, templates_[d.flow], bench::host_memory, frames);
        Tally& t = tally_[p];
        ++t.sends;
        t.last_id = d.send_id;
        t.frames += unsigned(frames.size());
        if (status.result == tso::Result::Done) ++t.done;
        else ++t.rejected;
      }
    }
  }

  // Vary the host's round trip and stall it outright, measured from the first send.
  void vary_host(Bench& bench, double now) {
    bench::LinkSettings& settings = bench.host().settings();
    double t = now - sends_start_;
    if (stage_ == 0 && t >= 100000.0) {
      bench.progress("host round trip 1 us, completions in order");
      settings.round_trip_ns = 1000.0;
      settings.round_trip_spread_ns = 0.0;
      ++stage_;
    } else if (stage_ == 1 && t >= 200000.0) {
      bench.progress("host stalls every packet for 10 us and completions for 20 us");
      bench.host().stall_packets(now + 10000.0);
      bench.host().hold_completions(now + 20000.0);
      ++stage_;
    } else if (stage_ == 2 && t >= 300000.0) {
      bench.progress("host round trip 8 us with 6 us spread");
      settings.round_trip_ns = 8000.0;
      settings.round_trip_spread_ns = 6000.0;
      ++stage_;
    } else if (stage_ == 3 && t >= 450000.0) {
      bench.progress("host round trip 4 us with 3 us spread");
      settings.round_trip_ns = 4000.0;
      settings.round_trip_spread_ns = 3000.0;
      ++stage_;
    }
  }

  Step step_ = Step::Link;
  std::map<uint16_t, tso::Template> templates_;
  std::deque<tso::Descriptor> planned_[4];
  uint64_t cursor_[4] = {};
  uint16_t next_id_[4] = {};
  Tally tally_[4];
  double sends_start_ = 0.0;
  unsigned stage_ = 0;
};

bench::ScenarioRegistration registration("short", [](Bench& bench) {
  return std::unique_ptr<bench::Scenario>(new ShortCase(bench));
});

}  // namespace
