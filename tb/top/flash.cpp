#include "flash.hpp"

#include <cstdlib>
#include <fstream>
#include <map>
#include <sstream>

bool FlashLayout::read(const std::string& path) {
  std::ifstream in(path);
  if (!in) {
    ERROR("flash layout %s cannot be read", path.c_str());
    return false;
  }
  std::map<std::string, std::string> fields;
  std::string line;
  for (int number = 1; std::getline(in, line); number++) {
    if (line.empty() || line[0] == '#') continue;
    std::istringstream words(line);
    std::string key, value, extra;
    if (!(words >> key >> value) || (words >> extra)) {
      ERROR("%s:%d: expected 'key value'", path.c_str(), number);
      return false;
    }
    fields[key] = value;
  }

  bool ok = true;
  auto number = [&](const char* key) -> uint32_t {
    auto it = fields.find(key);
    if (it == fields.end()) {
      ERROR("flash layout %s lacks %s", path.c_str(), key);
      ok = false;
      return 0;
    }
    try {
      return uint32_t(std::stoul(it->second, nullptr, 0));
    } catch (const std::exception&) {
      ERROR("flash layout %s: %s is not a number", path.c_str(), key);
      ok = false;
      return 0;
    }
  };
  size = number("size");
  sector = number("sector");
  block_protect = number("block_protect");
  protect_from = number("protect_from");
  protect_to = number("protect_to");
  update = number("update");
  update_limit = number("update_limit");
  golden = number("golden");
  golden_limit = number("golden_limit");
  jump = number("jump");

  auto record = fields.find("jump_record");
  if (record == fields.end() || record->second.size() != 2 * Flash::PAGE) {
    ERROR("flash layout %s lacks a 256-byte jump_record", path.c_str());
    return false;
  }
  jump_record.clear();
  for (size_t i = 0; i < record->second.size(); i += 2) {
    char* end = nullptr;
    std::string pair = record->second.substr(i, 2);
    jump_record.push_back(uint8_t(std::strtoul(pair.c_str(), &end, 16)));
    if (*end != 0) {
      ERROR("flash layout %s: jump_record is not hexadecimal", path.c_str());
      return false;
    }
  }
  return ok;
}

Flash::Flash(uint64_t seed, uint32_t size, uint8_t block_protect)
    : protect_from(locked_from(size, block_protect)), mem(size, 0xFF), rng_(seed), bp_(block_protect) {}

uint32_t Flash::locked_from(uint32_t size, uint8_t block_protect) {
  if (block_protect == 0) return size;
  if (block_protect >= 7) return 0;
  return size - (size >> (7 - block_protect));
}

bool Flash::load_layout(const FlashLayout& layout) {
  if (layout.size == 0 || layout.size > (1u << 24) || layout.sector != SECTOR || layout.block_protect > 7) {
    ERROR("flash layout of 0x%x bytes, sector %u, BP %u does not fit the part", layout.size, layout.sector,
          layout.block_protect);
    return false;
  }
  uint32_t from = locked_from(layout.size, uint8_t(layout.block_protect));
  if (from != layout.protect_from || layout.protect_to != layout.size) {
    ERROR("flash layout states the locked range 0x%06x to 0x%06x, BP %u locks 0x%06x to 0x%06x",
          layout.protect_from, layout.protect_to, layout.block_protect, from, layout.size);
    return false;
  }
  mem.assign(layout.size, 0xFF);
  bp_ = uint8_t(layout.block_protect);
  protect_from = from;
  return true;
}

bool Flash::load_layout(const std::string& path) {
  FlashLayout layout;
  return layout.read(path) && load_layout(layout);
}

void Flash::power_on() {
  powered = true;
  cut_time_ = -1;
  busy_ = false;
  wel_ = false;
  selected_ = false;
}

void Flash::cs(bool cs_n) {
  tick(Log::get().now);
  if (!powered) return;
  if (cs_n && selected_) {
    if (bits_ != 0) {
      if (!cut_expected) {
        protocol_errors++;
        ERROR("flash: chip select raised after %d bits of a byte", bits_);
      }
      bytes_.clear();
    }
    finish_command();
    selected_ = false;
    miso_ = true;
  } else if (!cs_n && !selected_) {
    selected_ = true;
    bits_ = 0;
    out_bits_ = 0;
    bytes_.clear();
  }
}

void Flash::sck_rise(bool mosi) {
  tick(Log::get().now);
  if (!powered || !selected_) return;
  shift_in_ = uint8_t((shift_in_ << 1) | (mosi ? 1 : 0));
  if (++bits_ == 8) {
    bits_ = 0;
    bytes_.push_back(shift_in_);
    command_byte();
  }
}

void Flash::sck_fall() {
  if (!powered || !selected_ || out_bits_ == 0) return;
  miso_ = (shift_out_ >> 7) & 1;
  shift_out_ = uint8_t(shift_out_ << 1);
  out_bits_--;
}

void Flash::command_byte() {
  uint8_t op = bytes_[0];
  size_t n = bytes_.size();
  if (n == 1) {
    commands++;
    received.push_back({op, busy_});
  }
  if (mem.empty()) {
    if (n == 1) {
      protocol_errors++;
      ERROR("flash: command 0x%02x to a part with no layout loaded", op);
    }
    return;
  }
  if (busy_ && op != 0x05) {
    if (n == 1) {
      protocol_errors++;
      ERROR("flash: command 0x%02x while an erase or program is running", op);
    }
    return;
  }
  int response = -1;
  switch (op) {
    case 0x9F:
      response = n <= 3 ? id[n - 1] : 0x00;
      break;
    case 0x05:
      response = status();
      break;
    case 0x03:
    case 0x0B: {
      size_t first = op == 0x03 ? 4 : 5;
      if (n == 4) read_address_ = (uint32_t(bytes_[1]) << 16 | uint32_t(bytes_[2]) << 8 | bytes_[3]) % size();
      if (n >= first) {
        response = mem[read_address_];
        read_address_ = (read_address_ + 1) % size();
      }
      break;
    }
    default:
      break;
  }
  if (response >= 0) {
    shift_out_ = uint8_t(response);
    out_bits_ = 8;
  }
}

void Flash::finish_command() {
  if (bytes_.empty() || mem.empty()) return;
  uint8_t op = bytes_[0];
  Time now = Log::get().now;
  auto address = [&]() { return (uint32_t(bytes_[1]) << 16 | uint32_t(bytes_[2]) << 8 | bytes_[3]) % size(); };
  switch (op) {
    case 0x06:
      if (!busy_) wel_ = true;
      break;
    case 0x04:
      if (!busy_) wel_ = false;
      break;
    case 0x01:
      // status writes are locked by SRWD with WP# strapped low
      refused_writes++;
      break;
    case 0x02:
    case 0x20:
    case 0xD8: {
      bool erase = op != 0x02;
      size_t need = erase ? 4 : 5;
      if (bytes_.size() < need) {
        if (cut_expected) break;
        protocol_errors++;
        ERROR("flash: command 0x%02x with %zu bytes", op, bytes_.size());
        break;
      }
      if (busy_) break;
      uint32_t a = address();
      uint32_t span = op == 0xD8 ? 65536 : (op == 0x20 ? SECTOR : PAGE);
      uint32_t start = a & ~(span - 1);
      if (!wel_ || start + span > protect_from) {
        refused_writes++;
        DEBUG("flash: %s of 0x%06x refused (%s)", erase ? "erase" : "program", a,
              wel_ ? "protected" : "write not enabled");
        wel_ = false;
        break;
      }
      std::vector<uint8_t> data;
      if (!erase) data.assign(bytes_.begin() + 4, bytes_.end());
      busy_start_ = now;
      busy_span_ = span;
      start_busy(erase, erase ? start : a, data);
      break;
    }
    case 0x9F:
    case 0x05:
    case 0x03:
    case 0x0B:
      break;
    default:
      protocol_errors++;
      ERROR("flash: unknown command 0x%02x", op);
  }
}

void Flash::start_busy(bool erase, uint32_t address, std::vector<uint8_t> data) {
  steps++;
  busy_ = true;
  busy_erase_ = erase;
  busy_address_ = address;
  busy_data_ = std::move(data);
  busy_until_ = busy_start_ + (erase ? erase_time : program_time);
  wel_ = false;
  if (cut_at_step == steps)
    cut_time_ = busy_start_ + Time(rng_.uniform() * double(busy_until_ - busy_start_));
}

void Flash::tick(Time now) {
  if (!busy_) return;
  if (cut_time_ >= 0 && now >= cut_time_) {
    cut_power(now);
    return;
  }
  if (now < busy_until_) return;
  busy_ = false;
  if (busy_erase_) {
    for (uint32_t i = 0; i < busy_span_; i++) mem[busy_address_ + i] = 0xFF;
  } else {
    uint32_t page = busy_address_ & ~(PAGE - 1);
    uint32_t offset = busy_address_ & (PAGE - 1);
    for (size_t i = 0; i < busy_data_.size(); i++) mem[page + ((offset + i) % PAGE)] &= busy_data_[i];
  }
}

// The interrupted operation leaves every byte it touches somewhere between
// its old and its new value.
void Flash::cut_power(Time now) {
  (void)now;
  if (busy_erase_) {
    for (uint32_t i = 0; i < busy_span_; i++) mem[busy_address_ + i] |= uint8_t(rng_.next());
  } else {
    uint32_t page = busy_address_ & ~(PAGE - 1);
    uint32_t offset = busy_address_ & (PAGE - 1);
    for (size_t i = 0; i < busy_data_.size(); i++)
      mem[page + ((offset + i) % PAGE)] &= uint8_t(busy_data_[i] | uint8_t(rng_.next()));
  }
  powered = false;
  busy_ = false;
  wel_ = false;
  selected_ = false;
  miso_ = true;
  cut_time_ = -1;
  INFO("flash: power cut during step %d", steps);
}
