// SPI NOR flash with block protection and power cuts
#pragma once

#include <string>
#include <vector>

#include "util.hpp"

// Layout file written by scripts/flash_image.py
struct FlashLayout {
  uint32_t size = 0, sector = 0, block_protect = 0, protect_from = 0, protect_to = 0;
  uint32_t update = 0, update_limit = 0, golden = 0, golden_limit = 0, jump = 0;
  std::vector<uint8_t> jump_record;

  bool read(const std::string& path);
};

class Flash {
 public:
  static constexpr uint32_t SECTOR = 4096;
  static constexpr uint32_t PAGE = 256;

  // A part of size bytes, erased, with BP2:0 set. A part of size 0 has no
  // array until a layout is loaded and reports every command.
  explicit Flash(uint64_t seed, uint32_t size = 0, uint8_t block_protect = 0);

  // Sizes and erases the array and sets BP2:0 from the layout, after checking
  // that the part locks the range the layout states.
  bool load_layout(const FlashLayout& layout);
  bool load_layout(const std::string& path);
  uint32_t size() const { return uint32_t(mem.size()); }

  // the locked range [start, size) of the assumed part for BP2:0, top protection
  static uint32_t locked_from(uint32_t size, uint8_t block_protect);

  // part behaviour
  uint8_t id[3] = {0xEF, 0x40, 0x18};
  Time program_time = 20 * US;  // shortened from the part's milliseconds
  Time erase_time = 60 * US;
  uint32_t protect_from;  // block protection covers [protect_from, size())

  // Power is cut part way through the Nth erase or program (counting from 1);
  // 0 never cuts.
  int cut_at_step = 0;
  bool powered = true;
  int steps = 0;

  // Set while a core reset may raise CS in the middle of a command. The part
  // then drops a command cut inside a byte or short of its address, and the
  // model does the same without reporting it.
  bool cut_expected = false;

  // pins, in mode 0: MOSI sampled on rising SCK, MISO changes on falling SCK
  void cs(bool cs_n);
  void sck_rise(bool mosi);
  void sck_fall();
  bool miso() const { return miso_; }
  void tick(Time now);  // ends a busy period
  void power_on();

  std::vector<uint8_t> mem;
  uint64_t commands = 0, protocol_errors = 0, refused_writes = 0;

  // first byte of every command, and whether an erase or program ran then
  struct Received {
    uint8_t opcode;
    bool busy;
  };
  std::vector<Received> received;
  bool busy() const { return busy_; }
  bool write_enabled() const { return wel_; }

  // the part's status register
  uint8_t status() const { return uint8_t((busy_ ? 1 : 0) | (wel_ ? 2 : 0) | (bp_ << 2) | 0x80); }

 private:
  void command_byte();
  void finish_command();
  void start_busy(bool erase, uint32_t address, std::vector<uint8_t> data);
  void cut_power(Time now);

  Rng rng_;
  bool selected_ = false;
  int bits_ = 0;
  uint8_t shift_in_ = 0;
  uint8_t shift_out_ = 0xFF;
  int out_bits_ = 0;
  bool miso_ = true;
  std::vector<uint8_t> bytes_;
  uint32_t read_address_ = 0;
  bool wel_ = false;
  bool busy_ = false;
  uint8_t bp_ = 0;
  Time busy_until_ = 0;
  Time busy_start_ = 0;
  Time cut_time_ = -1;
  bool busy_erase_ = false;
  uint32_t busy_address_ = 0;
  uint32_t busy_span_ = SECTOR;
  std::vector<uint8_t> busy_data_;
};
