// Top-level testbench core
#pragma once

#include <cstdint>
#include <deque>
#include <functional>
#include <map>
#include <memory>
#include <string>
#include <vector>

#include "host_link.h"
#include "scoreboard.h"
#include "tso_model.h"

namespace bench {

class Checks {
 public:
  void pass(const std::string& kind) { ++passed_[kind]; }
  void fail(const std::string& kind, const std::string& message);
  unsigned passed() const;
  unsigned failed() const;
  void summary() const;

 private:
  std::map<std::string, unsigned> passed_, failed_;
  unsigned printed_ = 0;
};

class Bench;

// A frame at the RGMII transmit pins, timed in TXC byte times. A frame that is neither a send
// nor a MAC control frame was ended early by a fault.
struct WireFrame {
  uint64_t start = 0;
  uint32_t bytes = 0;
  int queued = -2;
  bool send = false;
  bool control = false;
  double time = 0.0;
};

// Line rate of one port between the first and last frame that start in a window, every frame on
// the wire counted, PAUSE frames and frames ended early included
struct LineRate {
  unsigned frames = 0, control_frames = 0, cut_frames = 0;
  uint64_t wire_bytes = 0;
  uint64_t byte_times = 0;
  double edge_before = 0.0, edge_after = 0.0;
  unsigned gaps = 0, gaps_judged = 0, gaps_unqueued = 0, gaps_unknown = 0;
  std::vector<std::pair<double, uint64_t>> violations;
  double share() const { return byte_times == 0 ? 0.0 : double(wire_bytes) / double(byte_times); }
};

class Scenario {
 public:
  virtual ~Scenario() = default;
  virtual void tick(Bench& bench, double now) = 0;
  virtual void poll(Bench& bench, double now) {}
  virtual bool done() const = 0;
  virtual bool check_completion() const { return true; }
};

using ScenarioFactory = std::function<std::unique_ptr<Scenario>(Bench&)>;

struct ScenarioRegistration {
  ScenarioRegistration(const std::string& name, ScenarioFactory factory);
};

extern double current_time;

// Host memory holds a fixed byte for every address, so no buffer is ever allocated.
uint8_t host_memory(uint64_t address);

// Flash content before any erase or program: the shipping image below 0x400000, an older primary above
uint8_t flash_image(uint32_t address);

class Bench {
 public:
  static Bench& instance();

  void start();
  double now() const { return current_time; }
  void set_now(double now) { current_time = now; }

  HostLink& host() { return *host_; }
  Scoreboard& scoreboard() { return scoreboard_; }
  Checks& checks() { return checks_; }
  void note(const std::string& message) const;
  void progress(const std::string& message) const;

  // plusargs
  std::string option(const std::string& name, const std::string& fallback) const;
  double option(const std::string& name, double fallback) const;

  // host actions with expectations
  void write_template(uint16_t flow, const tso::Template& flow_template);
  void post_send(unsigned port, const tso::Descriptor& descriptor);
  void post_send_either(unsigned port, const tso::Descriptor& descriptor, const tso::Template& other);
  void check_register(uint32_t address, uint32_t expected, const std::string& name, uint32_t mask = ~0u);
  unsigned register_reads_pending() const { return register_reads_pending_; }

  // Read VERSION and judge the sends posted after it by the image that bits 31:16 name. With
  // +image=shipping the run also fails unless VERSION names that image, and with +image=upgrade or
  // +image=jumbo unless it names that or a later image, which keeps every rule of the named one.
  void read_image();

  // VERSION of the RTL package, 0 in a netlist build, which keeps no package
  uint32_t package_version() const { return package_version_; }
  void set_package_version(uint32_t version) { package_version_ = version; }

  // Read RX_OVERSIZE of a port against the oversize frames sent to it. VERSION is read first,
  // because the address is reserved (reading 0xFFFFFFFF) before release 3.0.
  void check_rx_oversize(unsigned port);
  bool image_read() const { return image_read_; }
  bool open_fragment(unsigned port, uint64_t address, unsigned length) const;

  // PHY side
  void frame_begin(unsigned port, double now, unsigned idle_cycles);
  void frame_byte(unsigned port, uint8_t data, bool error);
  void frame_end(unsigned port, double now);
  std::deque<int> phy_receive[4];
  uint64_t phy_symbols_taken[4] = {};
  bool phy_clock_running[4] = {true, true, true, true};
  std::deque<int> driver_symbols[4];

  // Queue a frame, given without its FCS, on a PHY's receive pins and expect it at the host, or
  // dropped and counted as the model's receive rules of the judging image say.
  void send_to_card(unsigned port, const std::vector<uint8_t>& frame, bool good_fcs = true, bool expected = true,
                    unsigned gap_cycles = 12);
  uint64_t phy_symbols_queued(unsigned port) const { return phy_symbols_taken[port] + phy_receive[port].size(); }

  // frames on the wire that a fault may end early
  void allow_tx_error(unsigned port, bool allowed) { tx_error_allowed_[port] = allowed; }
  void allow_truncated(unsigned port, bool allowed) { truncated_allowed_[port] = allowed; }
  unsigned frames_cut(unsigned port) const { return frames_cut_[port]; }
  bool frame_on_wire(unsigned port) const { return on_wire_[port]; }
  unsigned wire_bytes_so_far(unsigned port) const { return on_wire_[port] ? unsigned(capture_[port].bytes.size()) : 0; }

  // A frame of more than 2,048 bytes going into the port's MAC transmit FIFO, from its 512th word on
  void transmit_copy(unsigned port, bool jumbo) {
    copying_jumbo_[port] = jumbo;
    if (jumbo) ++jumbo_copies_[port];
  }
  bool copying_jumbo(unsigned port) const { return copying_jumbo_[port]; }
  unsigned jumbo_copies(unsigned port) const { return jumbo_copies_[port]; }
  std::function<void(unsigned, uint16_t)> on_pause;

  // every send frame seen on a port: length with FCS and start time
  std::function<void(unsigned, size_t, double)> on_frame;

  // every send frame's bytes from the destination address through the FCS, before the scoreboard takes it
  std::function<void(unsigned, const std::vector<uint8_t>&, double)> on_frame_bytes;

  // Every frame at the transmit pins in TXC byte times, with whether the transmit FIFO held a
  // whole frame when the frame before it ended (1 or 0, -1 without a probe, -2 unrecorded).
  void frame_wire(unsigned port, uint64_t byte_time, int queued);
  const std::vector<WireFrame>& wire(unsigned port) const { return wire_[port]; }
  LineRate line_rate(unsigned port, double from, double to) const;

  // Judge a port's sends in a window: every gap after a whole frame was queued must be 12 byte
  // times, and the share of line rate must reach `target` (1.0 for exactly line rate).
  LineRate judge_line_rate(const std::string& where, unsigned port, double from, double to, double target);

  // MAC control frames (EtherType 0x8808) at a port's pins, all of them or those starting in a window
  unsigned pauses_seen(unsigned port) const { return pauses_seen_[port]; }
  unsigned pauses_seen(unsigned port, double from, double to) const;
  uint64_t mac_address[4] = {};

  // clocks
  double host_half_period(double now) const;
  double phy_half_period(unsigned port, double now) const;
  double lane_delay(unsigned lane) const { return lane_delay_[lane]; }
  double jitter() const { return jitter_; }
  void set_drift(double host_ppm, double phy_ppm, double period_ns) {
    host_ppm_ = host_ppm;
    phy_ppm_ = phy_ppm;
    drift_period_ = period_ns;
  }
  bool host_clock_running = true;

  // domain resets forced through their synchronizers, bit numbers as in tb_top
  enum Domain { Core = 0, Sram = 1, Gtx = 2, Rx0 = 3, LinkRx = 7, LinkTx = 8, GtxPort0 = 9, Domains = 13 };
  void hold_reset(unsigned domain, double duration) { reset_until_[domain] = current_time + duration; }
  bool in_reset(unsigned domain) const { return current_time < reset_until_[domain]; }
  int reset_hold(double now) const;
  std::function<void(uint32_t)> on_sram_write;

  // SRAM reads of word 0 of a 64-word block, which every template fill starts with
  std::function<void(uint32_t)> on_sram_control_read;

  // flash operations as the flash model starts and ends them, and PROGRAMN pulses at the pin
  enum FlashOperation { EraseStart = 0, EraseDone = 1, ProgramStart = 2, ProgramDone = 3 };
  std::function<void(FlashOperation, uint32_t, unsigned)> on_flash_operation;
  std::vector<std::pair<double, double>> reboot_pulses;

  // run control
  int poll(double now);
  void timeout(double now);
  void part_done() { part_done_ = true; }
  bool part_finished() const { return part_done_; }
  uint64_t cycle_count() const { return cycles_; }

 private:
  Bench();
  void status_word(uint64_t word);
  void finish();

  uint64_t cycles_ = 0;
  std::string case_name_;
  std::unique_ptr<HostLink> host_;
  Checks checks_;
  Scoreboard scoreboard_{checks_};
  std::unique_ptr<Scenario> scenario_;
  std::map<uint16_t, tso::Template> templates_;
  std::multimap<uint16_t, std::pair<uint64_t, uint64_t>> open_fragments_[4];
  std::map<uint16_t, tso::Descriptor> open_sends_[4];
  unsigned register_reads_pending_ = 0;
  bool image_read_ = false;
  uint32_t package_version_ = 0;
  unsigned oversize_uncounted_ = 0;
  double lane_delay_[kLanes] = {};
  double jitter_ = 0.0;
  double host_ppm_ = 0.0, phy_ppm_ = 0.0, drift_period_ = 0.0;
  double next_progress_ = 0.0;
  double reset_until_[Domains] = {};
  bool tx_error_allowed_[4] = {};
  bool truncated_allowed_[4] = {};
  bool copying_jumbo_[4] = {};
  unsigned jumbo_copies_[4] = {};
  unsigned frames_cut_[4] = {};
  bool on_wire_[4] = {};
  unsigned pauses_seen_[4] = {};
  bool part_done_ = false;
  bool finished_ = false;
  int result_ = 0;

  struct FrameCapture {
    std::vector<uint8_t> bytes;
    bool error = false;
    double start = 0.0;
    unsigned idle_cycles = 0;
    uint64_t byte_time = 0;
    int queued = -2;
  } capture_[4];
  std::vector<WireFrame> wire_[4];
};

}  // namespace bench
