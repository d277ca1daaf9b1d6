// Flash access, update control and global register case
#include <cstdio>
#include <deque>
#include <fstream>
#include <iterator>
#include <functional>
#include <memory>
#include <string>
#include <vector>

#include "traffic.h"

namespace {

using bench::Bench;
using cases::port_register;

constexpr double kUs = 1000.0;
constexpr double kCorePeriod = 1000.0 / 75.0;

constexpr uint32_t kScratch = 0x008, kMdioCommand = 0x020, kMdioData = 0x024, kPhyReset = 0x028;
constexpr uint32_t kFlashControl = 0x030, kFlashData = 0x034, kReboot = 0x038;
constexpr uint32_t kRebootKey = 0x5245424F;
constexpr uint32_t kPrimaryBase = 0x400000;
constexpr uint32_t kUpdateSector = kPrimaryBase;
constexpr uint32_t kJedecId = 0xEF4018;
constexpr unsigned kRebootCycles = 128;

// FLASH_CONTROL bits
constexpr uint32_t kSelected = 1, kRefused = 4;

// Bytes that the case programs into the update sector
uint8_t update_byte(uint32_t address) { return uint8_t((address * 0x9D) ^ (address >> 8) ^ 0x3C); }

std::string hex(uint32_t value, int digits = 2) {
  char text[16];
  std::snprintf(text, sizeof text, "%0*x", digits, value);
  return text;
}

// SPI transfers through FLASH_CONTROL and FLASH_DATA, polling busy after every byte
class FlashPort {
 public:
  using ByteDone = std::function<void(Bench&, uint8_t)>;
  using Action = std::function<void(Bench&)>;

  void select() { operations_.push_back({Kind::Control, 1, 0, nullptr, nullptr}); }
  void deselect() { operations_.push_back({Kind::Control, 0, 0, nullptr, nullptr}); }
  void send(uint8_t value, ByteDone done = nullptr) { operations_.push_back({Kind::Data, value, 0, done, nullptr}); }
  void then(Action action) { operations_.push_back({Kind::Call, 0, 0, nullptr, action}); }

  // Write a second byte right after the first, before any poll, so it meets a busy shift.
  void send_twice(uint8_t value, uint8_t second, ByteDone done) {
    operations_.push_back({Kind::Data, value, uint32_t(second) | 0x100, done, nullptr});
  }

  void transaction(const std::vector<uint8_t>& bytes, ByteDone last = nullptr) {
    select();
    for (size_t k = 0; k < bytes.size(); ++k) send(bytes[k], k + 1 == bytes.size() ? last : nullptr);
    deselect();
  }

  bool idle() const { return operations_.empty() && !in_flight_; }
  double byte_time() const { return bytes_ ? byte_total_ / bytes_ : 0.0; }
  unsigned polls() const { return polls_; }
  double read_time() const { return polls_ ? read_total_ / polls_ : 0.0; }

  void run(Bench& bench, double now) {
    while (!in_flight_ && !operations_.empty()) {
      Operation operation = operations_.front();
      operations_.pop_front();
      switch (operation.kind) {
        case Kind::Control:
          bench.host().register_write(kFlashControl, operation.value);
          break;
        case Kind::Call:
          operation.action(bench);
          break;
        case Kind::Data:
          bench.host().register_write(kFlashData, operation.value);
          if (operation.second) bench.host().register_write(kFlashData, operation.second & 0xFF);
          current_ = operation;
          in_flight_ = true;
          started_ = now;
          poll_at_ = now + kFirstPoll;
          break;
      }
    }
    if (!in_flight_ || reading_ || now < poll_at_) return;

    // Poll FLASH_DATA until the byte has been shifted
    reading_ = true;
    ++polls_;
    read_issued_ = now;
    bench.host().register_read(kFlashData, [this, &bench](uint32_t value) {
      reading_ = false;
      read_total_ += bench.now() - read_issued_;
      if (value & 0x100) {
        if ((value & 0xFF) != last_received_)
          bench.checks().fail("flash", "FLASH_DATA read 0x" + hex(value & 0xFF) +
                                           " while shifting, expected the byte before, 0x" + hex(last_received_));
        poll_at_ = bench.now();
        return;
      }
      last_received_ = uint8_t(value);
      if (value >> 9) bench.checks().fail("flash", "FLASH_DATA bits 31:9 read 0x" + hex(value >> 9, 6));
      in_flight_ = false;
      byte_total_ += bench.now() - started_;
      ++bytes_;
      if (current_.done) current_.done(bench, uint8_t(value));
    });
  }

 private:
  enum class Kind { Control, Data, Call };
  struct Operation {
    Kind kind;
    uint32_t value;
    uint32_t second;
    ByteDone done;
    Action action;
  };

  // Poll once the byte should be out: the write takes about 250 ns to reach the card and the shift
  // 64 core cycles (853 ns), and the read reaches the card about 250 ns after it is sent.
  static constexpr double kFirstPoll = 900.0;

  std::deque<Operation> operations_;
  Operation current_{Kind::Call, 0, 0, nullptr, nullptr};
  bool in_flight_ = false;
  bool reading_ = false;
  uint8_t last_received_ = 0;
  double poll_at_ = 0.0;
  double started_ = 0.0;
  double byte_total_ = 0.0;
  double read_issued_ = 0.0;
  double read_total_ = 0.0;
  unsigned bytes_ = 0;
  unsigned polls_ = 0;
};

// Flash transactions and checks shared by the flash cases
class FlashSteps : public cases::StepCase {
 protected:
  // Count the flash model's erases and programs, and drive the flash port every tick
  void watch(Bench& bench) {
    bench.on_flash_operation = [this, &bench](Bench::FlashOperation kind, uint32_t address, unsigned length) {
      operation_seen(bench, kind, address, length);
    };
    every_tick = [this](Bench& b, double now) { port_.run(b, now); };
  }

  // Wait for the flash port, then for every register read
  void drain(const std::string& name, double limit) {
    wait(name, limit, [this](Bench& b) { return port_.idle() && b.register_reads_pending() == 0; });
  }

  void expect_byte(Bench& b, uint8_t value, uint8_t expected, const std::string& name) {
    if (value == expected) b.checks().pass("flash");
    else b.checks().fail("flash", name + " read 0x" + hex(value) + ", expected 0x" + hex(expected));
  }

  void check_control(uint32_t expected, const std::string& name) {
    port_.then([expected, name](Bench& b) { b.check_register(kFlashControl, expected, "FLASH_CONTROL " + name); });
  }

  void read_status(FlashPort::ByteDone done) { port_.transaction({0x05, 0x00}, done); }

  // Poll the flash's own status until its write is over
  void wait_ready(const std::string& name, double limit, unsigned* busy_seen) {
    auto ready = std::make_shared<bool>(false);
    wait(name, limit, [this, ready, busy_seen](Bench&) {
      if (!port_.idle()) return false;
      if (*ready) return true;
      read_status([ready, busy_seen](Bench&, uint8_t status) {
        if (status & 1) ++*busy_seen;
        else *ready = true;
      });
      return false;
    });
  }

  void operation_seen(Bench& b, Bench::FlashOperation kind, uint32_t address, unsigned length) {
    static const char* const names[] = {"erase start", "erase done", "program start", "program done"};
    b.note("flash model: " + std::string(names[kind]) + " at 0x" + hex(address, 6) + ", " + std::to_string(length) +
           " bytes");
    if (address < kPrimaryBase)
      b.checks().fail("flash", std::string(names[kind]) + " in the shipping image at 0x" + hex(address, 6));
    if (kind == Bench::EraseStart) ++erases_;
    if (kind == Bench::EraseDone) erase_done_ = true;
    if (kind == Bench::ProgramStart) ++programs_;
  }

  // Read one stretch and compare it with what the case expects
  void read_stretch(uint8_t command, uint32_t address, unsigned length, std::function<uint8_t(uint32_t)> expected,
                    const std::string& name) {
    auto mismatches = std::make_shared<unsigned>(0);
    auto first = std::make_shared<std::string>();
    std::vector<uint8_t> header = {command, uint8_t(address >> 16), uint8_t(address >> 8), uint8_t(address)};
    if (command == 0x0B) header.push_back(0x00);
    port_.select();
    for (uint8_t value : header) port_.send(value);
    for (unsigned k = 0; k < length; ++k) {
      uint32_t at = address + k;
      bool last = k + 1 == length;
      port_.send(0x00, [=](Bench& b, uint8_t value) {
        if (value != expected(at)) {
          if (!(*mismatches)++) *first = "0x" + hex(at, 6) + " read 0x" + hex(value) + ", expected 0x" + hex(expected(at));
        }
        if (!last) return;
        if (*mismatches)
          b.checks().fail("flash", name + ": " + std::to_string(*mismatches) + " of " + std::to_string(length) +
                                       " bytes wrong, first at " + *first);
        else
          b.checks().pass("flash");
      });
    }
    port_.deselect();
  }

  // Send a program or erase that update control must refuse
  void refused(const std::vector<uint8_t>& bytes, const std::string& name) {
    port_.transaction({0x06});
    port_.select();
    check_control(kSelected, name + ", selected");
    for (uint8_t value : bytes) port_.send(value);
    check_control(kSelected | kRefused, name + ", refused");
    port_.deselect();
    check_control(kRefused, name + ", refused after deselect");
  }

  static uint8_t flash_image_byte(uint32_t address) { return bench::flash_image(address); }

  FlashPort port_;
  unsigned erases_ = 0;
  unsigned programs_ = 0;
  bool erase_done_ = false;
};

class FlashCase : public FlashSteps {
 public:
  explicit FlashCase(Bench& bench) {
    pages_ = unsigned(bench.option("flash_pages", 2.0));
    if (pages_ != 16) pages_ = 2;
    bench.progress("flash case: global registers, flash identification, erase, " + std::to_string(pages_) +
                   " programmed pages of a 4 KB update sector, protected region, reboot");

    watch(bench);

    wait("waiting for the link", 200 * kUs, [](Bench& b) { return b.host().up(); });
    register_sweep();
    mdio_read();
    identification();
    erase();
    program();
    read_back();
    protected_region();
    reboot();
    step("", [this](Bench& b, double) {
      b.progress("flash case: " + std::to_string(erases_) + " erase, " + std::to_string(programs_) +
                 " page programs, " + std::to_string(port_.polls()) + " busy polls, " +
                 std::to_string(int(port_.byte_time())) + " ns a byte and " + std::to_string(int(port_.read_time())) +
                 " ns a register read on average");
      if (erases_ != 1 || programs_ != pages_)
        b.checks().fail("flash", "the flash saw " + std::to_string(erases_) + " erases and " +
                                     std::to_string(programs_) + " programs, expected 1 and " +
                                     std::to_string(pages_));
      else
        b.checks().pass("flash");
      return true;
    });
  }

 private:
  // Every readable global register and the port registers that no traffic changes
  void register_sweep() {
    step("reading every global register", [](Bench& b, double) {
      b.check_register(0x000, 0x4F545331, "ID");
      b.check_register(0x004, b.package_version(), "VERSION against the RTL package");
      b.check_register(kScratch, 0, "SCRATCH after reset");
      b.check_register(0x00C, 0xF7, "STATUS");
      b.check_register(0x010, 1, "LINK_TRAININGS");
      b.check_register(0x014, 0, "LINK_FAULTS");
      b.check_register(0x018, 1, "EPOCH after the first training");
      b.check_register(kMdioCommand, 0, "MDIO_COMMAND after reset");
      b.check_register(kMdioData, 0, "MDIO_DATA after reset");
      b.check_register(kPhyReset, 0, "PHY_RESET after reset");
      b.check_register(kFlashControl, 0, "FLASH_CONTROL after reset");
      b.check_register(kFlashData, 0, "FLASH_DATA after reset");
      b.check_register(kReboot, 0, "REBOOT");
      for (uint32_t address : {0x01Cu, 0x02Cu, 0x03Cu, 0x0FCu, 0x100u, 0x000FFCu})
        b.check_register(address, 0xFFFFFFFF, "unmapped 0x" + hex(address, 6));

      // written registers read back, and writes to read-only or unmapped addresses change nothing
      b.host().register_write(kScratch, 0xC3A5965A);
      b.host().register_write(kPhyReset, 0xFFFFFFF5);
      b.host().register_write(0x000, 0x12345678);
      b.host().register_write(0x03C, 0x12345678);
      b.check_register(kScratch, 0xC3A5965A, "SCRATCH written");
      b.check_register(kPhyReset, 0x5, "PHY_RESET written");
      b.check_register(0x000, 0x4F545331, "ID after a write");
      b.check_register(0x03C, 0xFFFFFFFF, "unmapped 0x00003c after a write");
      b.host().register_write(kPhyReset, 0);
      b.check_register(kPhyReset, 0, "PHY_RESET cleared");

      for (unsigned p = 0; p < 4; ++p) {
        std::string port = " " + std::to_string(p);
        b.check_register(port_register(p, 0x00), 3, "PORT_CONTROL" + port);
        b.check_register(port_register(p, 0x20), 0, "LAST_SEND_ID" + port);
        b.check_register(port_register(p, 0x38), 0, "MAC_ADDRESS_LOW" + port + " after reset");
        b.check_register(port_register(p, 0x3C), 0, "MAC_ADDRESS_HIGH" + port + " after reset");
        b.check_register(port_register(p, 0x40), oversize_after_reset(b), "port" + port + " 0x40 after reset");
        b.host().register_write(port_register(p, 0x38), 0x44332211u + p);
        b.host().register_write(port_register(p, 0x3C), 0xFFFF6655u);
        b.check_register(port_register(p, 0x38), 0x44332211u + p, "MAC_ADDRESS_LOW" + port);
        b.check_register(port_register(p, 0x3C), 0x6655, "MAC_ADDRESS_HIGH" + port);
      }

      // port 2 held and released, and writes to a read-only and a reserved port address
      b.host().register_write(port_register(2, 0x00), 0xFFFFFFFC);
      b.check_register(port_register(2, 0x00), 0, "PORT_CONTROL 2 held");
      b.host().register_write(port_register(2, 0x00), 3);
      b.check_register(port_register(2, 0x00), 3, "PORT_CONTROL 2 released");
      b.host().register_write(port_register(1, 0x20), 0x1ABCD);
      b.host().register_write(port_register(1, 0x40), 0x1ABCD);
      b.check_register(port_register(1, 0x20), 0, "LAST_SEND_ID 1 after a write");
      b.check_register(port_register(1, 0x40), oversize_after_reset(b), "port 1 0x40 after a write");
      return true;
    });
    drain("", 100 * kUs);
  }

  // Port offset 0x40 is reserved before release 3.0 and RX_OVERSIZE, read-only, from it on
  static uint32_t oversize_after_reset(const Bench& bench) { return (bench.package_version() >> 16) >= 3 ? 0 : 0xFFFFFFFF; }

  // An MDIO read that no PHY answers returns the pulled-up line
  void mdio_read() {
    step("MDIO read of PHY 1 register 2, which no PHY model answers", [](Bench& b, double) {
      b.host().register_write(kMdioCommand, 0xC0000000u | 1u << 21 | 2u << 16);
      b.check_register(kMdioCommand, 0xC0000000u | 1u << 21 | 2u << 16, "MDIO_COMMAND busy");
      return true;
    });
    auto done = std::make_shared<bool>(false);
    auto asked = std::make_shared<bool>(false);
    wait("", 100 * kUs, [done, asked](Bench& b) {
      if (*done) return true;
      if (!*asked) {
        *asked = true;
        b.host().register_read(kMdioCommand, [done, asked](uint32_t value) {
          *done = !(value >> 31);
          *asked = false;
        });
      }
      return false;
    });
    step("", [](Bench& b, double) {
      b.check_register(kMdioCommand, 0x40000000u | 1u << 21 | 2u << 16, "MDIO_COMMAND done");
      b.check_register(kMdioData, 0xFFFF, "MDIO_DATA");
      return true;
    });
    drain("", 20 * kUs);
  }

  // JEDEC identification, with a byte written while the previous one shifts
  void identification() {
    step("reading the flash identification", [this](Bench& b, double) {
      port_.select();
      check_control(kSelected, "selected");
      port_.send(0x9F);
      port_.send_twice(0x00, 0x55, [this](Bench& b2, uint8_t value) {
        expect_byte(b2, value, uint8_t(kJedecId >> 16), "identification byte 1");
      });
      port_.send(0x00, [this](Bench& b2, uint8_t value) {
        expect_byte(b2, value, uint8_t(kJedecId >> 8), "identification byte 2");
      });
      port_.send(0x00, [this](Bench& b2, uint8_t value) {
        expect_byte(b2, value, uint8_t(kJedecId), "identification byte 3");
      });
      port_.deselect();
      check_control(0, "deselected");
      port_.then([](Bench& b2) { b2.check_register(kFlashData, uint8_t(kJedecId), "FLASH_DATA last byte"); });
      read_status([this](Bench& b2, uint8_t status) { expect_byte(b2, status, 0x00, "flash status at rest"); });
      return true;
    });
    drain("", 200 * kUs);
  }

  // Erase the update sector and make register accesses while the flash erases
  void erase() {
    step("erasing the 4 KB update sector at 0x" + hex(kUpdateSector, 6), [this](Bench&, double) {
      port_.transaction({0x06});
      port_.transaction({0x20, uint8_t(kUpdateSector >> 16), uint8_t(kUpdateSector >> 8), uint8_t(kUpdateSector)});

      // register accesses while the erase runs
      port_.then([this](Bench& b) {
        if (erase_done_) b.checks().fail("flash", "the erase ended before the register accesses");
        b.host().register_write(kScratch, 0x0E5A5E00);
        b.check_register(kScratch, 0x0E5A5E00, "SCRATCH during the erase");
        b.check_register(0x000, 0x4F545331, "ID during the erase");
        b.check_register(kFlashControl, 0, "FLASH_CONTROL during the erase");
        b.check_register(kFlashData, 0, "FLASH_DATA during the erase", 0xFFFFFF00);
      });
      read_status([this](Bench& b, uint8_t status) {
        expect_byte(b, status, 0x03, "flash status during the erase (write in progress, write enabled)");
        if (erase_done_) b.checks().fail("flash", "the erase ended before its status was read");
      });
      return true;
    });
    wait_ready("polling the flash status until the erase ends", 300 * kUs, &erase_busy_polls_);
    step("", [this](Bench& b, double) {
      if (erase_done_) b.checks().pass("flash");
      else b.checks().fail("flash", "the status read ready before the flash model ended the erase");
      b.note("status read busy " + std::to_string(erase_busy_polls_) + " times during the erase");
      return true;
    });
  }

  // Program the first and last page, or every page, of the sector
  bool programmed(unsigned page) const { return pages_ == 16 || page == 0 || page == 15; }

  void program() {
    for (unsigned page = 0; page < 16; ++page) {
      if (!programmed(page)) continue;
      uint32_t base = kUpdateSector + 256 * page;
      step(pages_ == 16 && page % 4 ? "" : "programming the page at 0x" + hex(base, 6), [this, base](Bench&, double) {
        port_.transaction({0x06});
        std::vector<uint8_t> bytes = {0x02, uint8_t(base >> 16), uint8_t(base >> 8), uint8_t(base)};
        for (uint32_t k = 0; k < 256; ++k) bytes.push_back(update_byte(base + k));
        port_.transaction(bytes);
        return true;
      });
      wait_ready("", 600 * kUs, &program_busy_polls_);
    }
  }

  void read_back() {
    step("reading the update sector back", [this](Bench&, double) {
      auto expected = [this](uint32_t address) {
        unsigned page = (address - kUpdateSector) / 256;
        return programmed(page) ? update_byte(address) : uint8_t(0xFF);
      };
      if (pages_ == 16) {
        read_stretch(0x03, kUpdateSector, 4096, expected, "update sector");
        return true;
      }

      // whole programmed pages, the last by fast read, and the head of a few erased pages
      read_stretch(0x03, kUpdateSector, 256 + 8, expected, "page 0 and the head of page 1");
      for (unsigned page : {7u, 14u})
        read_stretch(0x03, kUpdateSector + 256 * page, 8, expected, "head of page " + std::to_string(page));
      read_stretch(0x0B, kUpdateSector + 256 * 15, 256, expected, "page 15 by fast read");
      return true;
    });
    drain("", 10000 * kUs);
  }

  // Program and erase commands below the primary image, and commands outside the table, are refused
  void protected_region() {
    step("writing to the shipping image, which update control refuses", [this](Bench&, double) {
      refused({0x20, 0x3F, 0xF0, 0x00}, "4 KB erase at 0x3ff000");
      refused({0x02, 0x3F, 0xFF, 0x00, 0x11, 0x22, 0x33, 0x44}, "page program at 0x3fff00");
      refused({0xD8, 0x00, 0x00, 0x00}, "64 KB erase at 0x000000");
      refused({0x52, 0x3F, 0x80, 0x00}, "32 KB erase at 0x3f8000");
      refused({0xC7}, "chip erase");
      refused({0x01, 0x00}, "status register write");

      // the next selection clears the refused bit
      port_.transaction({0x04});
      check_control(0, "after a transaction that passed");
      read_status([this](Bench& b, uint8_t status) { expect_byte(b, status, 0x00, "flash status after the refusals"); });
      return true;
    });
    drain("", 1000 * kUs);
    step("reading the shipping image where the refused commands pointed", [this](Bench&, double) {
      for (uint32_t address : {0x3FF000u, 0x3FFF00u, 0x3F8000u, 0x000000u})
        read_stretch(0x03, address, 8, flash_image_byte, "shipping image at 0x" + hex(address, 6));
      read_stretch(0x03, 0x3FFFFC, 8,
                   [](uint32_t address) { return address < kPrimaryBase ? bench::flash_image(address) : update_byte(address); },
                   "boundary of the shipping and primary images");
      return true;
    });
    drain("", 1000 * kUs);
  }

  // A wrong key does nothing, and the key pulls PROGRAMN low once for 128 core cycles, even when written again
  // while PROGRAMN is low
  void reboot() {
    step("writing a wrong reboot key", [](Bench& b, double) {
      b.host().register_write(kReboot, kRebootKey ^ 1);
      return true;
    });
    pause_for("", 5 * kUs);
    step("writing the reboot key twice", [](Bench& b, double) {
      if (b.reboot_pulses.empty()) b.checks().pass("reboot");
      else b.checks().fail("reboot", "PROGRAMN pulsed after a wrong key");
      b.host().register_write(kReboot, kRebootKey);
      b.host().register_write(kReboot, kRebootKey);
      return true;
    });
    pause_for("", 5 * kUs);
    step("", [](Bench& b, double) {
      double expected = kRebootCycles * kCorePeriod;
      if (b.reboot_pulses.size() != 1) {
        b.checks().fail("reboot", std::to_string(b.reboot_pulses.size()) + " PROGRAMN pulses, expected 1");
        return true;
      }
      double width = b.reboot_pulses[0].second;
      char text[160];
      std::snprintf(text, sizeof text, "PROGRAMN low for %.1f ns, %.2f core cycles, expected %u", width,
                    width / kCorePeriod, kRebootCycles);
      if (width > expected - kCorePeriod / 2 && width < expected + kCorePeriod / 2) {
        b.checks().pass("reboot");
        b.progress(text);
      } else {
        b.checks().fail("reboot", text);
      }
      b.check_register(0x000, 0x4F545331, "ID after the reboot pulse");
      return true;
    });
    drain("", 20 * kUs);
  }

  unsigned pages_ = 2;
  unsigned erase_busy_polls_ = 0;
  unsigned program_busy_polls_ = 0;
};

// Update of the primary region from the host link, with the first pages of the upgrade image
class FlashUpdateCase : public FlashSteps {
 public:
  explicit FlashUpdateCase(Bench& bench) {
    pages_ = unsigned(bench.option("flash_update_pages", 2.0));
    if (pages_ < 1 || pages_ > kBlockBytes / 256) pages_ = 2;
    load_image(bench);
    watch(bench);

    wait("waiting for the link", 200 * kUs, [](Bench& b) { return b.host().up(); });
    erase();
    program();
    read_back();
    fallback_region();
    step("", [this](Bench& b, double) {
      b.progress("flash update case: " + std::to_string(erases_) + " erase, " + std::to_string(programs_) +
                 " page programs of the primary region, " + std::to_string(int(port_.byte_time())) +
                 " ns a byte on average");
      if (erases_ != 1 || programs_ != pages_)
        b.checks().fail("flash", "the flash saw " + std::to_string(erases_) + " erases and " +
                                     std::to_string(programs_) + " programs, expected 1 and " +
                                     std::to_string(pages_));
      else
        b.checks().pass("flash");
      return true;
    });
  }

 private:
  static constexpr uint32_t kBlockBytes = 0x10000;

  // Take the page contents from +flash_image when given, or else from a fixed pattern
  void load_image(Bench& bench) {
    std::string path = bench.option("flash_image", std::string());
    std::string source = "a fixed pattern, no +flash_image given";
    if (!path.empty()) {
      std::ifstream file(path, std::ios::binary);
      image_.assign(std::istreambuf_iterator<char>(file), std::istreambuf_iterator<char>());
      source = path + " (" + std::to_string(image_.size()) + " bytes)";
      if (!file.good() && !file.eof()) image_.clear();
      if (image_.size() < 256 * pages_) {
        bench.checks().fail("flash", "image " + path + " gives " + std::to_string(image_.size()) + " bytes, " +
                                         std::to_string(256 * pages_) + " needed");
        image_.clear();
      }
    }
    if (image_.empty()) {
      for (uint32_t k = 0; k < 256 * pages_; ++k) image_.push_back(update_byte(kPrimaryBase + k));
    }
    bench.progress("flash update case: " + std::to_string(pages_) + " pages at 0x" + hex(kPrimaryBase, 6) + " from " +
                   source + ", then writes to the fallback region");
  }

  uint8_t expected(uint32_t address) const {
    uint32_t offset = address - kPrimaryBase;
    return offset < 256 * pages_ ? image_[offset] : uint8_t(0xFF);
  }

  // Erase the first 64 KB block of the primary region
  void erase() {
    step("erasing the 64 KB block at 0x" + hex(kPrimaryBase, 6), [this](Bench&, double) {
      port_.transaction({0x06});
      port_.transaction({0xD8, uint8_t(kPrimaryBase >> 16), uint8_t(kPrimaryBase >> 8), uint8_t(kPrimaryBase)});
      return true;
    });
    wait_ready("polling the flash status until the erase ends", 300 * kUs, &busy_polls_);
  }

  void program() {
    for (unsigned page = 0; page < pages_; ++page) {
      uint32_t base = kPrimaryBase + 256 * page;
      step("programming the page at 0x" + hex(base, 6), [this, base](Bench&, double) {
        port_.transaction({0x06});
        std::vector<uint8_t> bytes = {0x02, uint8_t(base >> 16), uint8_t(base >> 8), uint8_t(base)};
        for (uint32_t k = 0; k < 256; ++k) bytes.push_back(expected(base + k));
        port_.transaction(bytes);
        return true;
      });
      wait_ready("", 600 * kUs, &busy_polls_);
    }
  }

  // Read the programmed pages back whole, then erased bytes after them and at the end of the block
  void read_back() {
    step("reading the programmed pages back", [this](Bench&, double) {
      auto byte = [this](uint32_t address) { return expected(address); };
      read_stretch(0x0B, kPrimaryBase, 256 * pages_ + 8, byte, "programmed pages and the next erased bytes");
      read_stretch(0x03, kPrimaryBase + kBlockBytes - 8, 8, byte, "end of the erased block");
      return true;
    });
    drain("", 20000 * kUs);
  }

  // Erase and program the fallback region, which update control refuses, and read it back unchanged
  void fallback_region() {
    step("writing the upgrade pages to the fallback region", [this](Bench&, double) {
      refused({0xD8, 0x00, 0x00, 0x00}, "64 KB erase at 0x000000");
      refused({0x20, 0x00, 0x00, 0x00}, "4 KB erase at 0x000000");
      refused({0x52, 0x3F, 0x80, 0x00}, "32 KB erase at 0x3f8000");
      std::vector<uint8_t> page = {0x02, 0x00, 0x01, 0x00};
      for (uint32_t k = 0; k < 16; ++k) page.push_back(expected(kPrimaryBase + 256 + k));
      refused(page, "page program at 0x000100");
      refused({0x02, 0x3F, 0xFF, 0xF0, 0x00}, "page program at 0x3ffff0");
      port_.transaction({0x04});
      check_control(0, "after a transaction that passed");
      return true;
    });
    drain("", 1000 * kUs);
    step("reading the fallback region where the refused commands pointed", [this](Bench&, double) {
      for (uint32_t address : {0x000000u, 0x000100u, 0x3F8000u, 0x3FFFF0u})
        read_stretch(0x03, address, 16, flash_image_byte, "fallback region at 0x" + hex(address, 6));
      return true;
    });
    drain("", 1000 * kUs);
  }

  std::vector<uint8_t> image_;
  unsigned pages_ = 2;
  unsigned busy_polls_ = 0;
};

bench::ScenarioRegistration flash("flash", [](Bench& bench) {
  return std::unique_ptr<bench::Scenario>(new FlashCase(bench));
});

bench::ScenarioRegistration flash_update("flash_update", [](Bench& bench) {
  return std::unique_ptr<bench::Scenario>(new FlashUpdateCase(bench));
});

}  // namespace
