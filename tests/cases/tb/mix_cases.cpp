// Line rate with a send shape of its own on each port (Rates, sizes and margins, section Line rate and wire bytes)
#include <algorithm>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>
#include <vector>

#include "long_common.h"

namespace {

using namespace long_run;

// A shape is FRAGMENTSxBYTES[-LARGEST]PLACEMENT[DEPTH], for example 4x1024-1324a5: four fragments of 1,024 to
// 1,324 bytes at drawn addresses, five sends outstanding. The placement is o (odd), s (7 mod 8), a (any) or
// w (word aligned); the depth is 16 when it is left out. The mix names the four ports' shapes, comma separated.
bool parse_shape(const std::string& text, PortShape& shape) {
  const char* p = text.c_str();
  char* end = nullptr;
  shape.fragments = unsigned(std::strtoul(p, &end, 10));
  if (end == p || *end != 'x') return false;
  p = end + 1;
  shape.smallest = shape.largest = unsigned(std::strtoul(p, &end, 10));
  if (end == p) return false;
  if (*end == '-') {
    p = end + 1;
    shape.largest = unsigned(std::strtoul(p, &end, 10));
    if (end == p) return false;
  }
  if (*end != 'o' && *end != 's' && *end != 'a' && *end != 'w') return false;
  shape.placement = *end;
  p = end + 1;
  shape.depth = 16;
  if (*p != '\0') {
    shape.depth = unsigned(std::strtoul(p, &end, 10));
    if (end == p || *end != '\0') return false;
  }
  return shape.fragments >= 1 && shape.fragments <= 16 && shape.smallest >= 256 && shape.smallest <= shape.largest &&
         shape.largest <= 4096 && shape.depth >= 1 && shape.depth <= 16;
}

class LongMixCase : public LongBase {
 public:
  LongMixCase(Bench& bench, const std::string& title, const std::string& mix, double warmup_us)
      : LongBase(bench, warmup_us) {
    window_ = bench.option("long_window_us", 2000.0) * kUs;
    mix_ = bench.option("mix", mix);
    stream_.per_port = true;
    stream_.shape_seed = uint32_t(bench.option("seed", 1.0));
    stream_.one_flow = bench.option("mix_one_flow", 0.0) != 0.0;
    std::string rest = mix_ + ",";
    for (unsigned p = 0; p < 4; ++p) {
      size_t comma = rest.find(',');
      if (comma == std::string::npos || !parse_shape(rest.substr(0, comma), stream_.shapes[p])) {
        parsed_ = false;
        break;
      }
      rest = rest.substr(comma + 1);
    }
    parsed_ = parsed_ && rest.empty();
    bench.progress(title + ", shapes " + mix_ + format(", warm-up %.0f us, window %.0f us", warmup_ / kUs, window_ / kUs));
    if (!parsed_) {
      step("", [this](Bench& b, double) {
        b.checks().fail("mix", "the mix " + mix_ + " is not four shapes of the form FRAGMENTSxBYTES[-LARGEST]PLACEMENT[DEPTH]");
        return true;
      });
      return;
    }

    bring_up();
    step("traffic on", [this](Bench& b, double now) {
      posting_ = true;
      sends_start_ = now;
      start_ = now + warmup_;
      b.progress("sends started on every port");
      return true;
    });
    step("", [this](Bench& b, double now) {
      if (now < start_) return false;
      b.progress("window opens");
      return true;
    });
    step("", [this](Bench&, double now) { return now >= start_ + window_; });
    pause_for("window closed", 20 * kUs);
    step("", [this](Bench& b, double) {
      for (unsigned p = 0; p < 4; ++p) {
        report_gaps(b, p);
        b.judge_line_rate("port " + std::to_string(p) + " send", p, start_, start_ + window_, 1.0);
      }
      return true;
    });
    // Drain for the longest port's outstanding bytes on the wire, at 8.5 ns a byte with headers, and 500 us more
    double drain_us = 0.0;
    for (const PortShape& shape : stream_.shapes)
      drain_us = std::max(drain_us, shape.depth * shape.fragments * shape.largest * 0.0085);
    drain((drain_us + 500.0) * kUs);
    step("checking counters", [this](Bench& b, double) {
      check_counters(b, false, 1, 0);
      check_host_link(b, 0);
      return true;
    });
    settle();
  }

 private:
  // Every gap other than 12 byte times between send frames from the start of the sends to the window's close,
  // whatever the transmit FIFO held, with the time of the last one from the start of the sends
  void report_gaps(Bench& bench, unsigned port) {
    const std::vector<bench::WireFrame>& frames = bench.wire(port);
    const bench::WireFrame* before = nullptr;
    unsigned gaps = 0, long_gaps = 0;
    uint64_t largest = 0, last_gap = 0;
    double last_at = -1.0;
    for (const bench::WireFrame& frame : frames) {
      if (frame.time < sends_start_ || frame.time >= start_ + window_) continue;
      if (before) {
        uint64_t gap = frame.start - before->start - before->bytes;
        ++gaps;
        if (gap != 12) {
          ++long_gaps;
          largest = std::max(largest, gap);
          last_gap = gap;
          last_at = frame.time - sends_start_;
        }
      }
      before = &frame;
    }
    std::string shape = mix_ + ",";
    for (unsigned k = 0; k < port; ++k) shape = shape.substr(shape.find(',') + 1);
    shape = shape.substr(0, shape.find(','));
    std::string text = "port " + std::to_string(port) + " (" + shape + ")" +
           format(": %.0f gaps from the start of the sends to the window's close, %.0f of them other than 12 byte times",
                  gaps, long_gaps);
    if (long_gaps != 0)
      text += format(", the largest %.0f byte times, the last %.0f byte times before the frame %.1f us after the start",
                     double(largest), double(last_gap), last_at / kUs);
    bench.progress("figure " + text);
  }

  std::string mix_;
  bool parsed_ = true;
  double window_ = 0.0;
  double sends_start_ = 0.0;
  double start_ = 0.0;
};

bench::ScenarioFactory mix_case(const std::string& title, const std::string& mix, double warmup_us) {
  return [=](Bench& bench) { return std::unique_ptr<bench::Scenario>(new LongMixCase(bench, title, mix, warmup_us)); };
}

// The warm-up that Rates, sizes and margins gives for any mix, after which every gap must be 12 byte times.
constexpr double kMixWarmupUs = 1500.0;

// Ports of 256 to 1,324-byte fragments at several alignments and depths
bench::ScenarioRegistration long_port_mix(
    "long_port_mix", mix_case("long case: a send shape of its own on each port", "16x256o5,5x258s8,1x256o14,4x1024-1324a5",
                              kMixWarmupUs));

// One port of 258-byte reads beside three of 314-byte reads, the mix whose start was the longest found
// (Rates, sizes and margins, section Line rate and wire bytes)
bench::ScenarioRegistration long_port_mix_small_reads(
    "long_port_mix_small_reads",
    mix_case("long case: one port of 258-byte reads beside three of 314-byte reads", "4x258s16,4x314s16,4x314s16,4x314s16",
             kMixWarmupUs));

}  // namespace
