// Top-level testbench core
#include "bench.h"

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <random>

#include "verilated.h"

namespace bench {

namespace {

std::map<std::string, ScenarioFactory>& scenario_table() {
  static std::map<std::string, ScenarioFactory> table;
  return table;
}

constexpr uint32_t kPortRegisters = 0x001000;
constexpr uint32_t kQueueWindow = 0x010000;
constexpr uint32_t kTemplateWindow = 0x100000;
constexpr double kPi = 3.14159265358979323846;

}  // namespace

ScenarioRegistration::ScenarioRegistration(const std::string& name, ScenarioFactory factory) {
  scenario_table()[name] = std::move(factory);
}

uint8_t host_memory(uint64_t address) {
  uint64_t x = (address + 0x9E3779B97F4A7C15ull) * 0xBF58476D1CE4E5B9ull;
  x ^= x >> 31;
  return uint8_t(x >> 24);
}

uint8_t flash_image(uint32_t address) {
  uint64_t x = (address + 0x632BE59BD9B4E019ull) * 0x94D049BB133111EBull;
  x ^= x >> 29;
  return uint8_t(x >> 32);
}

// Checks

void Checks::fail(const std::string& kind, const std::string& message) {
  ++failed_[kind];
  if (printed_++ < 100) {
    std::printf("[%10.3f us] FAIL %s: %s\n", current_time / 1000.0, kind.c_str(), message.c_str());
    std::fflush(stdout);
  }
}

unsigned Checks::passed() const {
  unsigned total = 0;
  for (const auto& entry : passed_) total += entry.second;
  return total;
}

unsigned Checks::failed() const {
  unsigned total = 0;
  for (const auto& entry : failed_) total += entry.second;
  return total;
}

void Checks::summary() const {
  std::map<std::string, std::pair<unsigned, unsigned>> kinds;
  for (const auto& entry : passed_) kinds[entry.first].first = entry.second;
  for (const auto& entry : failed_) kinds[entry.first].second = entry.second;
  std::printf("checks by kind (a frame check covers one whole frame, a status check one send):\n");
  for (const auto& entry : kinds)
    std::printf("  %-12s %6u passed %6u failed\n", entry.first.c_str(), entry.second.first, entry.second.second);
  std::printf("%u passed, %u failed\n", passed(), failed());
  std::fflush(stdout);
}

// Bench

double current_time = 0.0;

// Start on first use, because the simulator's processes call in from time zero in no fixed order.
Bench& Bench::instance() {
  static Bench bench;
  static bool started = false;
  if (!started) {
    started = true;
    bench.start();
  }
  return bench;
}

Bench::Bench() {}

std::string Bench::option(const std::string& name, const std::string& fallback) const {
  std::string match = Verilated::commandArgsPlusMatch((name + "=").c_str());
  std::string prefix = "+" + name + "=";
  if (match.compare(0, prefix.size(), prefix) != 0) return fallback;
  return match.substr(prefix.size());
}

double Bench::option(const std::string& name, double fallback) const {
  std::string text = option(name, std::string());
  return text.empty() ? fallback : std::atof(text.c_str());
}

void Bench::note(const std::string& message) const {
  std::printf("[%10.3f us] %s\n", current_time / 1000.0, message.c_str());
  std::fflush(stdout);
}

void Bench::progress(const std::string& message) const { note(message); }

void Bench::start() {
  case_name_ = option("case", std::string("short"));
  uint32_t seed = uint32_t(option("seed", 1.0));
  bool loopback = case_name_.rfind("loopback", 0) == 0;

  LinkSettings settings;
  settings.seed = seed;
  settings.loopback = loopback;
  settings.round_trip_ns = option("round_trip_ns", 4000.0);
  settings.round_trip_spread_ns = option("round_trip_spread_ns", 0.0);
  settings.receive_free_delay_ns = option("receive_free_delay_ns", 0.0);
  host_ = std::make_unique<HostLink>(settings);

  // lane skews, jitter and drift
  std::mt19937 random(seed * 7919u + 17u);
  double skew = option("skew_ns", loopback ? 6.0 : 16.0);
  jitter_ = option("jitter_ps", 40.0) / 1000.0;
  std::uniform_real_distribution<double> uniform(-1.0, 1.0);
  std::string skews;
  for (unsigned i = 0; i < kLanes; ++i) {
    double offset = skew * uniform(random);

    // The host receiver samples at a fixed phase, so loopback skews stay near whole bit times.
    if (loopback) offset = 2.0 * std::round(offset / 2.0) + 0.3 * uniform(random);
    lane_delay_[i] = 16.0 + offset;
    char text[16];
    std::snprintf(text, sizeof text, " %.3f", offset);
    skews += text;
  }
  host_ppm_ = option("host_ppm", 100.0);
  phy_ppm_ = option("phy_ppm", 100.0);
  drift_period_ = option("drift_period_us", 300.0) * 1000.0;

  // host callbacks
  host_->memory = host_memory;
  host_->on_cycle = [this](double now) {
    current_time = now;
    ++cycles_;
    if (scenario_) scenario_->tick(*this, now);
  };
  host_->on_error = [this](const std::string& message) { checks_.fail("link", message); };
  host_->on_note = [this](const std::string& message) { note(message); };
  host_->on_status = [this](uint64_t word) { status_word(word); };
  host_->read_allowed = [this](unsigned port, uint64_t address, unsigned length) {
    return open_fragment(port, address, length);
  };
  host_->on_received_frame = [this](unsigned port, const std::vector<uint8_t>& bytes, unsigned result) {
    scoreboard_.received(port, bytes, result);
  };
  for (unsigned p = 0; p < 4; ++p) mac_address[p] = 0;

  // planted change of a split received frame's packets, KIND:N
  std::string planted = option("plant_frame_packet", std::string());
  if (!planted.empty()) {
    size_t colon = planted.find(':');
    host_->plant_frame_packet(planted.substr(0, colon), colon == std::string::npos ? 1 : unsigned(std::atoi(planted.c_str() + colon + 1)));
  }

  // planted break of the host's rule for received frames after training
  std::string rule = option("plant_training_rule", std::string());
  if (rule == "keep_partial" || rule == "keep_later") {
    host_->plant_training_rule(rule);
  } else if (!rule.empty()) {
    checks_.fail("setup", "+plant_training_rule=" + rule + " names no planted change, use keep_partial or keep_later");
  }

  // leave the nth oversize frame out of the expected RX_OVERSIZE
  oversize_uncounted_ = unsigned(option("plant_oversize_uncounted", 0.0));

  // Judge by the named image until a case reads VERSION.
  std::string image = option("image", std::string());
  if (image == "upgrade") {
    scoreboard_.set_image(tso::Image::Upgrade);
  } else if (image == "jumbo") {
    scoreboard_.set_image(tso::Image::Jumbo);
  } else if (!image.empty() && image != "shipping") {
    checks_.fail("setup", "+image=" + image + " names no image, use shipping, upgrade or jumbo");
  }

  std::printf("case %s, seed %u, lane skews (ns)%s, jitter %.0f ps, host drift %.0f ppm, PHY drift %.0f ppm\n",
              case_name_.c_str(), seed, skews.c_str(), jitter_ * 1000.0, host_ppm_, phy_ppm_);
  auto factory = scenario_table().find(case_name_);
  if (factory == scenario_table().end()) {
    checks_.fail("setup", "no case named " + case_name_);
    finish();
    return;
  }
  scenario_ = factory->second(*this);
}

double Bench::host_half_period(double now) const {
  double ppm = host_ppm_ * std::sin(2.0 * kPi * now / drift_period_);
  return 2.0 * (1.0 + ppm * 1e-6);
}

double Bench::phy_half_period(unsigned port, double now) const {
  double ppm = phy_ppm_ * std::sin(2.0 * kPi * now / drift_period_ + 1.7 * (port + 1));
  return 4.0 * (1.0 + ppm * 1e-6);
}

// Host actions

void Bench::write_template(uint16_t flow, const tso::Template& flow_template) {
  templates_[flow] = flow_template;
  std::vector<uint64_t> words(32);
  for (unsigned k = 0; k < 32; ++k)
    words[k] = uint64_t(flow_template.words[2 * k]) | uint64_t(flow_template.words[2 * k + 1]) << 32;
  host_->post_write(kTemplateWindow + flow * 0x100u, words);
}

void Bench::post_send(unsigned port, const tso::Descriptor& descriptor) {
  scoreboard_.expect_send(port, descriptor, templates_[descriptor.flow], host_memory);
  open_sends_[port][descriptor.send_id] = descriptor;
  host_->post_write(kQueueWindow + port * 0x1000u, tso::encode_descriptor(descriptor));
}

void Bench::post_send_either(unsigned port, const tso::Descriptor& descriptor, const tso::Template& other) {
  scoreboard_.expect_send_either(port, descriptor, templates_[descriptor.flow], other, host_memory);
  open_sends_[port][descriptor.send_id] = descriptor;
  host_->post_write(kQueueWindow + port * 0x1000u, tso::encode_descriptor(descriptor));
}

bool Bench::open_fragment(unsigned port, uint64_t address, unsigned length) const {
  for (const auto& send : open_sends_[port & 3])
    for (const tso::Fragment& fragment : send.second.fragments)
      if (address >= fragment.address && address + length <= fragment.address + fragment.length) return true;
  return false;
}

void Bench::check_register(uint32_t address, uint32_t expected, const std::string& name, uint32_t mask) {
  ++register_reads_pending_;
  host_->register_read(address, [this, expected, name, mask](uint32_t value) {
    --register_reads_pending_;
    if ((value & mask) == (expected & mask)) {
      checks_.pass("register");
      return;
    }
    char text[128];
    std::snprintf(text, sizeof text, "%s read 0x%08x, expected 0x%08x under mask 0x%08x", name.c_str(), value,
                  expected, mask);
    checks_.fail("register", text);
  });
}

void Bench::read_image() {
  std::string wanted = option("image", std::string());
  ++register_reads_pending_;
  host_->register_read(0x004, [this, wanted](uint32_t value) {
    --register_reads_pending_;
    image_read_ = true;
    unsigned image = value >> 16;
    static const char* const names[] = {"no image", "shipping", "upgrade", "jumbo", "udp"};
    char text[160];
    std::snprintf(text, sizeof text, "VERSION 0x%08x: image %u (%s)", value, image, names[image <= 4 ? image : 0]);
    note(text);
    if (image < 1 || image > 4) {
      checks_.fail("image", std::string(text) + ", so no model image fits");
      return;
    }
    scoreboard_.set_image(tso::Image(image));
    bool fits = wanted.empty() || wanted == names[image] || (wanted == "upgrade" && image >= 2) ||
                (wanted == "jumbo" && image >= 3);
    if (!fits) {
      checks_.fail("image", std::string(text) + ", the run asks for the " + wanted + " image");
      return;
    }
    checks_.pass("image");
  });
}

void Bench::check_rx_oversize(unsigned port) {
  ++register_reads_pending_;
  host_->register_read(0x004, [this, port](uint32_t version) {
    unsigned image = version >> 16;
    bool counted = image >= 3;
    std::string name = counted ? "RX_OVERSIZE " + std::to_string(port)
                               : "port " + std::to_string(port) + " reserved 0x40 in image " + std::to_string(image);
    check_register(kPortRegisters + 0x100 * port + 0x40, counted ? scoreboard_.oversize_sent(port) : 0xFFFFFFFF, name);
    --register_reads_pending_;
  });
}

void Bench::status_word(uint64_t word) {
  unsigned port = unsigned(word >> 62);
  uint16_t send_id = uint16_t(word >> 44);
  if (!scoreboard_.status(word)) return;
  open_sends_[port].erase(send_id);
  host_->note_status(port, send_id);
}

int Bench::reset_hold(double now) const {
  int mask = 0;
  for (unsigned d = 0; d < Domains; ++d)
    if (now < reset_until_[d]) mask |= 1 << d;
  return mask;
}

void Bench::send_to_card(unsigned port, const std::vector<uint8_t>& frame, bool good_fcs, bool expected,
                         unsigned gap_cycles) {
  switch (tso::receive_frame(port, frame, good_fcs, scoreboard_.image()).delivery) {
    case tso::Delivery::Delivered:
      if (expected) scoreboard_.expect_received(port, frame, phy_symbols_queued(port));
      break;
    case tso::Delivery::Oversize:
      if (oversize_uncounted_ == 0 || --oversize_uncounted_ != 0) scoreboard_.count_oversize(port);
      break;
    case tso::Delivery::FcsError:
      scoreboard_.count_fcs_error(port);
      break;
    case tso::Delivery::TooLong:
      break;
  }
  std::deque<int>& queue = phy_receive[port];
  for (unsigned k = 0; k < 7; ++k) queue.push_back(0x155);
  queue.push_back(0x1D5);
  for (uint8_t byte : frame) queue.push_back(0x100 | byte);
  uint32_t fcs = tso::ethernet_fcs(frame.data(), frame.size());
  if (!good_fcs) fcs ^= 0x00010000;
  for (unsigned k = 0; k < 4; ++k) queue.push_back(0x100 | ((fcs >> (8 * k)) & 0xFF));
  for (unsigned k = 0; k < gap_cycles; ++k) queue.push_back(-1);
}

// PHY frames

void Bench::frame_begin(unsigned port, double now, unsigned idle_cycles) {
  capture_[port] = FrameCapture();
  on_wire_[port] = true;
  capture_[port].start = now;
  capture_[port].idle_cycles = idle_cycles;
}

void Bench::frame_wire(unsigned port, uint64_t byte_time, int queued) {
  capture_[port].byte_time = byte_time;
  capture_[port].queued = queued;
}

void Bench::frame_byte(unsigned port, uint8_t data, bool error) {
  capture_[port].bytes.push_back(data);
  capture_[port].error = capture_[port].error || error;
}

void Bench::frame_end(unsigned port, double now) {
  FrameCapture& capture = capture_[port];
  current_time = now;
  on_wire_[port] = false;
  std::string where = "port " + std::to_string(port);

  WireFrame record;
  record.start = capture.byte_time;
  record.bytes = uint32_t(capture.bytes.size());
  record.queued = capture.queued;
  record.time = capture.start;
  wire_[port].push_back(record);

  std::vector<uint8_t> body;
  if (capture.bytes.size() > 8) body.assign(capture.bytes.begin() + 8, capture.bytes.end());
  bool fcs_good = body.size() >= 4 && tso::ethernet_fcs(body.data(), body.size() - 4) ==
                                          (uint32_t(body[body.size() - 4]) | uint32_t(body[body.size() - 3]) << 8 |
                                           uint32_t(body[body.size() - 2]) << 16 | uint32_t(body[body.size() - 1]) << 24);

  // accept a frame that a fault ended with TX_ER, or cut short with a bad FCS, where the case allows it
  if ((capture.error && tx_error_allowed_[port]) || (!capture.error && !fcs_good && truncated_allowed_[port])) {
    ++frames_cut_[port];
    note(where + ": frame of " + std::to_string(body.size()) + " bytes ended " +
         (capture.error ? "with TX_ER" : "early with a bad FCS"));
    return;
  }

  // check preamble, SFD, TX_ER and gap
  bool preamble = capture.bytes.size() >= 8 && capture.bytes[7] == 0xD5;
  for (unsigned k = 0; preamble && k < 7; ++k) preamble = capture.bytes[k] == 0x55;
  if (!preamble) checks_.fail("phy", where + ": bad preamble or SFD");
  if (capture.error) checks_.fail("phy", where + ": TX_ER signalled in a frame");
  if (capture.idle_cycles < 12)
    checks_.fail("phy", where + ": gap of " + std::to_string(capture.idle_cycles) + " cycles before a frame");

  // Take MAC control frames apart from the sends. The card sends no control frame but PAUSE.
  static const uint8_t pause_address[6] = {0x01, 0x80, 0xC2, 0x00, 0x00, 0x01};
  if (body.size() >= 14 && body[12] == 0x88 && body[13] == 0x08) {
    ++pauses_seen_[port];
    wire_[port].back().control = true;
    bool pause_shape = body.size() >= 22 && std::equal(pause_address, pause_address + 6, body.begin());
    uint16_t quanta = pause_shape ? uint16_t(body[16] << 8 | body[17]) : 0;
    uint64_t source = 0;
    for (unsigned k = 0; k < 6; ++k) source = source << 8 | body[6 + k];
    bool padding_zero = pause_shape && std::all_of(body.begin() + 18, body.end() - 4, [](uint8_t b) { return b == 0; });
    char text[160];
    std::snprintf(text, sizeof text, "%s: PAUSE with quanta 0x%04x from %012llx, %zu bytes", where.c_str(), quanta,
                  (unsigned long long)source, body.size());
    if (pause_shape && body.size() == 64 && fcs_good && body[14] == 0 && body[15] == 1 && padding_zero &&
        source == mac_address[port]) {
      checks_.pass("pause");
      note(text);
    } else {
      checks_.fail("pause", std::string(text) + ", malformed");
    }
    if (on_pause) on_pause(port, quanta);
    return;
  }
  wire_[port].back().send = true;
  if (on_frame) on_frame(port, body.size(), capture.start);
  if (on_frame_bytes) on_frame_bytes(port, body, capture.start);
  scoreboard_.frame(port, body, capture.start);
}

// Line rate

LineRate Bench::line_rate(unsigned port, double from, double to) const {
  LineRate rate;
  const std::vector<WireFrame>& frames = wire_[port];
  auto first = std::lower_bound(frames.begin(), frames.end(), from,
                                [](const WireFrame& frame, double time) { return frame.time < time; });
  const WireFrame* last = nullptr;
  for (auto frame = first; frame != frames.end() && frame->time < to; ++frame) {
    // judge the gap before every frame but the window's first
    if (frame != first) {
      const WireFrame& before = *(frame - 1);
      uint64_t gap = frame->start - before.start - before.bytes;
      ++rate.gaps;
      if (frame->queued == 1) {
        ++rate.gaps_judged;
        if (gap != 12) rate.violations.push_back({frame->time, gap});
      } else if (frame->queued == 0) {
        ++rate.gaps_unqueued;
      } else {
        ++rate.gaps_unknown;
      }
    }
    if (frame == first && frame->queued < -1) ++rate.gaps_unknown;

    // Count every frame's wire bytes up to the last frame's start, because a PAUSE frame takes
    // its turn on the wire like a send.
    if (last) rate.wire_bytes += last->bytes + 12;
    last = &*frame;
    if (frame->send) {
      ++rate.frames;
    } else if (frame->control) {
      ++rate.control_frames;
    } else {
      ++rate.cut_frames;
    }
  }
  if (rate.frames >= 2) {
    rate.byte_times = last->start - first->start;
    rate.edge_before = first->time - from;
    rate.edge_after = to - last->time;
  }
  return rate;
}

unsigned Bench::pauses_seen(unsigned port, double from, double to) const {
  return unsigned(std::count_if(wire_[port].begin(), wire_[port].end(), [from, to](const WireFrame& frame) {
    return frame.control && frame.time >= from && frame.time < to;
  }));
}

LineRate Bench::judge_line_rate(const std::string& where, unsigned port, double from, double to, double target) {
  LineRate rate = line_rate(port, from, to);
  char text[512];

  // share against the wire arithmetic
  std::snprintf(text, sizeof text,
                "%s, %u send frames, %u PAUSE frames, %u frames ended early: %.4f %% of line rate (required %s), %llu byte times from the first frame start to the last "
                "for %llu wire bytes (frames before the last, each with 8 bytes of preamble and SFD and a 12-byte gap), "
                "window edges of %.0f and %.0f byte times left out",
                where.c_str(), rate.frames, rate.control_frames, rate.cut_frames, 100.0 * rate.share(),
                target >= 1.0 ? "exactly 100 %, every byte time a frame or gap byte" : (std::to_string(int(100.0 * target + 0.5)) + " %").c_str(),
                (unsigned long long)rate.byte_times, (unsigned long long)rate.wire_bytes, rate.edge_before / 8.0,
                rate.edge_after / 8.0);
  progress(std::string("figure ") + text);
  if (rate.frames >= 2 && double(rate.wire_bytes) >= target * double(rate.byte_times)) {
    checks_.pass("rate");
  } else if (rate.frames < 2) {
    checks_.fail("rate", where + ": fewer than two send frames in the window");
  } else {
    std::snprintf(text, sizeof text, "%s: %.4f %% of line rate, %lld byte times short of the wire arithmetic", where.c_str(),
                  100.0 * rate.share(), (long long)(rate.byte_times - rate.wire_bytes));
    checks_.fail("rate", text);
  }

  // every gap after a whole frame was queued is the 12-byte minimum
  uint64_t shortest = ~0ull, longest = 0;
  for (const auto& violation : rate.violations) {
    shortest = std::min(shortest, violation.second);
    longest = std::max(longest, violation.second);
    std::snprintf(text, sizeof text, "[%10.3f us] gap violation: %s, %llu byte times before the frame at %.3f us, with a whole frame queued",
                  current_time / 1000.0, where.c_str(), (unsigned long long)violation.second, violation.first / 1000.0);
    std::printf("%s\n", text);
  }
  std::snprintf(text, sizeof text, "%s gaps: %u, %u after a whole frame was queued, %u after an empty transmit FIFO, %zu of the judged not 12 byte times",
                where.c_str(), rate.gaps, rate.gaps_judged, rate.gaps_unqueued, rate.violations.size());
  progress(std::string("figure ") + text);
  if (rate.gaps_unknown != 0) {
    checks_.fail("gap", where + ": " + std::to_string(rate.gaps_unknown) + " frames without a byte-time record or transmit FIFO probe");
  } else if (!rate.violations.empty()) {
    std::snprintf(text, sizeof text, "%s: %zu of %u gaps after a whole frame was queued were %llu to %llu byte times, not 12, first at %.3f us",
                  where.c_str(), rate.violations.size(), rate.gaps_judged, (unsigned long long)shortest, (unsigned long long)longest,
                  rate.violations.front().first / 1000.0);
    checks_.fail("gap", text);
  } else if (rate.gaps_judged == 0 && target >= 1.0) {
    checks_.fail("gap", where + ": no gap followed a queued frame, so none was judged");
  } else {
    checks_.pass("gap");
  }
  return rate;
}

// Run control

int Bench::poll(double now) {
  current_time = now;
  if (finished_) return result_;

  if (now >= next_progress_) {
    next_progress_ = now + option("progress_us", 50.0) * 1000.0;
    char text[256];
    std::snprintf(text, sizeof text,
                  "link %s, statuses %llu/%llu/%llu/%llu, frames %llu/%llu/%llu/%llu, reads served %llu",
                  host_->up() ? "up" : "training", (unsigned long long)scoreboard_.statuses_seen(0),
                  (unsigned long long)scoreboard_.statuses_seen(1), (unsigned long long)scoreboard_.statuses_seen(2),
                  (unsigned long long)scoreboard_.statuses_seen(3), (unsigned long long)scoreboard_.frames_seen(0),
                  (unsigned long long)scoreboard_.frames_seen(1), (unsigned long long)scoreboard_.frames_seen(2),
                  (unsigned long long)scoreboard_.frames_seen(3),
                  (unsigned long long)host_->counters().reads_served);
    note(text);
  }
  if (scenario_) scenario_->poll(*this, now);
  if (scenario_ && scenario_->done()) finish();
  return finished_ ? result_ : 0;
}

void Bench::timeout(double now) {
  current_time = now;
  checks_.fail("timeout", "simulated time limit reached");
  finish();
}

void Bench::finish() {
  if (finished_) return;
  finished_ = true;
  if (scenario_ && scenario_->check_completion()) scoreboard_.final_check();
  const LinkCounters& counters = host_->counters();
  note("finished: " + std::to_string(counters.packets_sent) + " packets sent, " +
       std::to_string(counters.packets_received) + " received, " + std::to_string(counters.markers_received) +
       " markers, " + std::to_string(counters.trainings) + " trainings, " + std::to_string(counters.link_downs) +
       " link faults, " + std::to_string(counters.crc_errors) + " CRC errors, " +
       std::to_string(scoreboard_.duplicates()) + " repeated statuses ignored");
  checks_.summary();
  result_ = checks_.failed() == 0 && checks_.passed() > 0 ? 1 : 2;
}

}  // namespace bench

// DPI entry points

using bench::Bench;

extern "C" {

long long host_transmit_cycle(double now) { return (long long)Bench::instance().host().transmit_cycle(now); }

void host_receive_group(double now, long long raw) {
  Bench::instance().host().receive_group(now, (uint64_t)raw);
}

double host_half_period(double now) { return Bench::instance().host_half_period(now); }
int host_clock_running() { return Bench::instance().host_clock_running ? 1 : 0; }

void sram_write_seen(int address, double now) {
  Bench& bench = Bench::instance();
  bench.set_now(now);
  if (bench.on_sram_write) bench.on_sram_write(uint32_t(address));
}

void sram_control_read_seen(int address, double now) {
  Bench& bench = Bench::instance();
  bench.set_now(now);
  if (bench.on_sram_control_read) bench.on_sram_control_read(uint32_t(address));
}

int tb_reset_hold(double now) { return Bench::instance().reset_hold(now); }

void transmit_copy(int port, int state, double now) {
  Bench& bench = Bench::instance();
  bench.set_now(now);
  bench.transmit_copy(unsigned(port), state != 0);
}

int tb_plant_copy_kept() { return int(Bench::instance().option("plant_copy_kept", -1.0)); }

int flash_initial_byte(int address) { return bench::flash_image(uint32_t(address)); }

void flash_operation(int kind, int address, int length, double now) {
  Bench& bench = Bench::instance();
  bench.set_now(now);
  if (bench.on_flash_operation) bench.on_flash_operation(Bench::FlashOperation(kind), uint32_t(address), unsigned(length));
}

void reboot_pulse_seen(double start, double width) {
  Bench& bench = Bench::instance();
  bench.set_now(start + width);
  bench.reboot_pulses.push_back({start, width});
}
double host_lane_delay(int lane) { return Bench::instance().lane_delay(unsigned(lane)); }
double host_jitter() { return Bench::instance().jitter(); }

double phy_half_period(int port, double now) { return Bench::instance().phy_half_period(unsigned(port), now); }

void phy_frame_begin(int port, double now, int idle_cycles) {
  Bench::instance().frame_begin(unsigned(port), now, unsigned(idle_cycles));
}

void phy_frame_byte(int port, int data, int error) {
  Bench::instance().frame_byte(unsigned(port), uint8_t(data), error != 0);
}

void phy_frame_wire(int port, long long byte_time, int queued) {
  Bench::instance().frame_wire(unsigned(port), uint64_t(byte_time), queued);
}

void phy_frame_end(int port, double now) { Bench::instance().frame_end(unsigned(port), now); }

int phy_receive_symbol(int port) {
  auto& queue = Bench::instance().phy_receive[port];
  if (queue.empty()) return -1;
  int symbol = queue.front();
  queue.pop_front();
  ++Bench::instance().phy_symbols_taken[port];
  return symbol;
}

int phy_clock_running(int port) { return Bench::instance().phy_clock_running[port] ? 1 : 0; }

int driver_symbol(int port) {
  auto& queue = Bench::instance().driver_symbols[port];
  if (queue.empty()) return -1;
  int symbol = queue.front();
  queue.pop_front();
  return symbol;
}

void tb_pass(const char* kind) { Bench::instance().checks().pass(kind); }

void tb_fail(const char* kind, const char* message, double now) {
  Bench::instance().set_now(now);
  Bench::instance().checks().fail(kind, message);
}

void tb_note(const char* message, double now) {
  Bench::instance().set_now(now);
  Bench::instance().note(message);
}

void tb_part_done() { Bench::instance().part_done(); }

void tb_package_version(int version) { Bench::instance().set_package_version(uint32_t(version)); }

int tb_poll(double now) { return Bench::instance().poll(now); }

void tb_timeout(double now) { Bench::instance().timeout(now); }
}
