#include "host.hpp"

#include <cstdarg>
#include <cstring>

namespace host {

namespace {

struct Named {
  const char* name;
  int address;
};

const Named kRegisters[] = {
    {"ID", 0x0000}, {"VERSION", 0x0001}, {"CONTROL", 0x0002}, {"STATUS", 0x0003},
    {"BAND_NEXT", 0x0004}, {"MAC_ADDR_LO", 0x0005}, {"MAC_ADDR_HI", 0x0006},
    {"STATUS_PERIOD", 0x0007}, {"LINE_WATCHDOG", 0x0010}, {"PAUSE_LIMIT", 0x0011},
    {"DC_RE0", 0x0100}, {"DC_IM0", 0x0101}, {"DC_RE1", 0x0102}, {"DC_IM1", 0x0103},
    {"DC_RE2", 0x0104}, {"DC_IM2", 0x0105}, {"DC_RE3", 0x0106}, {"DC_IM3", 0x0107},
    {"TBG_RE", 0x0108}, {"TBG_IM", 0x0109}, {"TFIG0_RE", 0x010A}, {"TFIG0_IM", 0x010B},
    {"TFIG1_RE", 0x010C}, {"TFIG1_IM", 0x010D}, {"WEIGHT0", 0x0110}, {"WEIGHT1", 0x0111},
    {"WEIGHT2", 0x0112}, {"WEIGHT3", 0x0113},
    {"RX_FRAMES", 0x0200}, {"RX_FCS_ERRORS", 0x0201}, {"RX_LENGTH_ERRORS", 0x0202},
    {"RX_DROPPED", 0x0203}, {"RX_OVERFLOWS", 0x0204}, {"TX_FRAMES", 0x0205},
    {"FIGURES", 0x0210}, {"FIG_MALFORMED", 0x0211}, {"FIG_DEGENERATE", 0x0212},
    {"BIN_OVERFLOWS", 0x0213}, {"PIECES", 0x0214},
    {"BAND_DUPLICATES", 0x0220}, {"BAND_SKIPPED", 0x0221}, {"BAND_SEQ_ERRORS", 0x0222},
    {"BAND_END_ERRORS", 0x0223}, {"BAND_MISSING_END", 0x0224}, {"BAND_FAULTS", 0x0225},
    {"BANDS_RENDERED", 0x0226}, {"STRAY_MESSAGES", 0x0227},
    {"REFUSED", 0x0230}, {"LOAD_FAILURES", 0x0231}, {"LOADS", 0x0232}, {"CONTROL_REFUSED", 0x0233},
    {"SYNC_LOST", 0x0240}, {"PAUSE_TIMEOUTS", 0x0241}, {"UNDERRUNS", 0x0242},
    {"LINES_SENT", 0x0243}, {"LINES_FAULTED", 0x0244}, {"MEMORY_CONFLICTS", 0x0245},
};

}  // namespace

const char* counter_name(int address) {
  for (const Named& n : kRegisters)
    if (n.address == address) return n.name;
  return "?";
}

int register_address(const std::string& name) {
  for (const Named& n : kRegisters)
    if (name == n.name) return n.address;
  return -1;
}

std::vector<uint8_t> ethernet_frame(const std::array<uint8_t, 6>& dst, const std::array<uint8_t, 6>& src,
                                    const std::vector<uint8_t>& payload) {
  std::vector<uint8_t> f;
  f.insert(f.end(), dst.begin(), dst.end());
  f.insert(f.end(), src.begin(), src.end());
  f.push_back(0x88);
  f.push_back(0xB5);
  f.insert(f.end(), payload.begin(), payload.end());
  while (f.size() < 60) f.push_back(0);
  put32(f, Crc32::of(f.data(), f.size()));
  return f;
}

Host::Host() { board_mac = {{0x02, 0xD2, 0xDB, 0x00, 0x00, 0x01}}; }

Frame& Host::queue(uint8_t type, uint16_t band, uint16_t seq, const std::vector<uint8_t>& body,
                   const std::string& what, Fault fault) {
  Frame f;
  f.hfn = hfn_++;
  f.type = type;
  f.fault = fault;
  f.what = what;
  f.payload.push_back(type);
  f.payload.push_back(0);
  put16(f.payload, f.hfn);
  put16(f.payload, band);
  put16(f.payload, seq);
  f.payload.insert(f.payload.end(), body.begin(), body.end());
  outbox_.push_back(f);
  return outbox_.back();
}

// Short register messages repeat their last entry up to the minimum frame, so
// Ethernet padding is never read as extra entries.
void Host::reg_write(const std::vector<std::pair<uint16_t, uint32_t>>& writes, Fault fault) {
  std::vector<std::pair<uint16_t, uint32_t>> w = writes;
  while (8 + 6 * w.size() < 46) w.push_back(w.back());
  std::vector<uint8_t> body;
  for (auto& [a, d] : w) {
    put16(body, a);
    put32(body, d);
  }
  queue(REG_WRITE, 0, 0, body, "REG_WRITE", fault);
}

int Host::reg_read(const std::vector<uint16_t>& addresses, Fault fault) {
  std::vector<uint16_t> a = addresses;
  while (8 + 2 * a.size() < 46) a.push_back(a.back());
  std::vector<uint8_t> body;
  for (uint16_t x : a) put16(body, x);
  int ticket = next_ticket++;
  read_addresses_[ticket] = a;
  if (!fault.lose && !fault.bad_fcs && fault.cut < 0 && fault.truncate < 0) read_tickets_.push_back(ticket);
  queue(REG_READ, 0, 0, body, "REG_READ", fault);
  return ticket;
}

void Host::load_begin(Fault fault) { queue(LOAD_BEGIN, 0, 0, {}, "LOAD_BEGIN", fault); }

void Host::load_end(uint32_t count, uint32_t crc, Fault fault) {
  std::vector<uint8_t> body;
  put32(body, count);
  put32(body, crc);
  queue(LOAD_END, 0, 0, body, "LOAD_END", fault);
}

void Host::band_begin(uint16_t band, Fault fault) {
  queue(BAND_BEGIN, band, 0, {}, "BAND_BEGIN " + std::to_string(band), fault);
}

void Host::figures(uint16_t band, uint16_t seq, const std::vector<std::array<uint8_t, 16>>& records,
                   Fault fault) {
  std::vector<uint8_t> body;
  put16(body, uint16_t(records.size()));
  put16(body, 0);
  for (auto& r : records) body.insert(body.end(), r.begin(), r.end());
  queue(FIGURES, band, seq, body, "FIGURES " + std::to_string(band) + "/" + std::to_string(seq), fault);
}

void Host::band_end(uint16_t band, uint32_t figures, uint32_t crc, uint16_t messages, Fault fault) {
  std::vector<uint8_t> body;
  put32(body, figures);
  put32(body, crc);
  put16(body, messages);
  put16(body, 0);
  queue(BAND_END, band, 0, body, "BAND_END " + std::to_string(band), fault);
}

void Host::send_band(uint16_t band, const std::vector<std::array<uint8_t, 16>>& records,
                     const std::map<int, Fault>& faults, int per_message) {
  auto fault_of = [&](int index) {
    auto it = faults.find(index);
    return it == faults.end() ? Fault() : it->second;
  };
  int messages = int((records.size() + per_message - 1) / per_message);
  band_begin(band, fault_of(0));
  Crc32 crc;
  for (int m = 0; m < messages; m++) {
    size_t first = size_t(m) * per_message;
    size_t last = std::min(records.size(), first + per_message);
    std::vector<std::array<uint8_t, 16>> chunk(records.begin() + first, records.begin() + last);
    for (auto& r : chunk) crc.add(r.data(), 16);
    figures(band, uint16_t(protocol.first_seq + m), chunk, fault_of(1 + m));
  }
  band_end(band, uint32_t(records.size()), crc.result(), uint16_t(messages), fault_of(1 + messages));
}

Host::LoadResult Host::load(const std::vector<uint8_t>& table_image,
                            const std::vector<std::pair<uint16_t, uint32_t>>& settings,
                            const std::map<int, Fault>& faults) {
  LoadResult result;
  Crc32 crc;
  load_begin();

  // tables, 82 words per frame keeps each frame under 1,518 bytes
  const int words = int(table_image.size() / 18);
  const int per_frame = 82;
  int frame = 0;
  int word = 0;
  while (word < words) {
    int type = 0, index = word;
    if (index >= 56 * 56) {
      index -= 56 * 56;
      type = 1;
      if (index >= 112 * 56) {
        index -= 112 * 56;
        type = 2;
      }
    }
    int limit = type == 0 ? 56 : 112;
    int iw = 1 + index / limit;
    int iu = 1 + index % limit;
    int count = std::min(per_frame, words - word);
    // a frame stays within one type
    int type_end = type == 0 ? 56 * 56 : (type == 1 ? 56 * 56 + 112 * 56 : words);
    count = std::min(count, type_end - word);
    std::vector<uint8_t> body;
    body.push_back(uint8_t(type));
    body.push_back(uint8_t(iw));
    body.push_back(uint8_t(iu));
    body.push_back(uint8_t(count));
    body.insert(body.end(), table_image.begin() + word * 18, table_image.begin() + (word + count) * 18);
    crc.add(table_image.data() + word * 18, size_t(count) * 18);
    auto it = faults.find(frame);
    queue(TABLE_WRITE, 0, 0, body, "TABLE_WRITE", it == faults.end() ? Fault() : it->second);
    word += count;
    frame++;
  }
  result.count = uint32_t(words);

  // settings, in the order given
  if (!settings.empty()) {
    std::vector<uint8_t> body;
    for (auto& [a, d] : settings) {
      std::vector<uint8_t> pair;
      put16(pair, a);
      put32(pair, d);
      crc.add(pair);
      body.insert(body.end(), pair.begin(), pair.end());
    }
    if (!protocol.load_count_tables_only) result.count += uint32_t(settings.size());
    queue(REG_WRITE, 0, 0, body, "REG_WRITE settings");
  }
  result.crc = crc.result();
  result.frames = frame;
  load_end(result.count, result.crc);
  return result;
}

// frames the host may still send, counted from the head of the outbox
int Host::credits_left() const {
  if (!credits_enabled) return 1 << 16;
  if (!have_status) return 0;
  uint16_t head = outbox_.empty() ? hfn_ : outbox_.front().hfn;
  return int(newest.free) - int(uint16_t(head - newest.last_hfn)) + 1;
}

std::vector<uint8_t> Host::wire_bytes(const Frame& f, Fault& fault) const {
  std::vector<uint8_t> payload = f.payload;
  if (fault.truncate >= 0 && size_t(fault.truncate) < payload.size()) payload.resize(size_t(fault.truncate));
  std::array<uint8_t, 6> dst = board_mac;
  if (fault.other_destination) dst[5] ^= 0x40;
  std::vector<uint8_t> frame(dst.begin(), dst.end());
  frame.insert(frame.end(), host_mac.begin(), host_mac.end());
  frame.push_back(uint8_t(fault.ethertype >> 8));
  frame.push_back(uint8_t(fault.ethertype));
  frame.insert(frame.end(), payload.begin(), payload.end());
  while (!fault.no_padding && frame.size() < 60) frame.push_back(0);
  put32(frame, Crc32::of(frame.data(), frame.size()));
  if (fault.bad_fcs) frame.back() ^= 0x5A;
  std::vector<uint8_t> wire(7, 0x55);
  wire.push_back(0xD5);
  wire.insert(wire.end(), frame.begin(), frame.end());
  if (fault.cut >= 0 && size_t(fault.cut) + 8 < wire.size()) wire.resize(size_t(fault.cut) + 8);
  return wire;
}

void Host::start_frame(const Frame& f, bool repeat_copy) {
  Fault fault = f.fault;
  std::vector<uint8_t> wire = wire_bytes(f, fault);
  size_t error_at = fault.rx_error ? wire.size() / 2 : size_t(-1);
  for (size_t i = 0; i < wire.size(); i++) wire_.push_back(Symbol{wire[i], true, i == error_at});
  wire_length_ = wire.size();
  bytes_sent += wire.size();
  DEBUG("host: %s%s hfn %u, %zu bytes", f.what.c_str(), repeat_copy ? " (repeat)" : "", f.hfn, wire.size());
}

void Host::next_symbol() {
  Time now = Log::get().now;
  if (!wire_.empty()) {
    current_ = wire_.front();
    wire_.pop_front();
    if (wire_.empty()) gap_left_ = 12 + int(rng.range(0, extra_gap_max));
    return;
  }
  current_ = Symbol{0xDD, false, false};  // in-band status: up, 1000 Mb/s, full duplex
  if (gap_left_ > 0) {
    gap_left_--;
    return;
  }
  if (outbox_.empty() || hold) {
    last_progress_ = now;
    return;
  }
  // credits
  if (credits_enabled && credits_left() <= 0) {
    if (now - std::max(last_progress_, newest.time) > credit_timeout) {
      INFO("host: no status for %.0f us, unacknowledged frames treated as lost",
           double(credit_timeout) / US);
      newest.last_hfn = uint16_t(outbox_.front().hfn - 1);
      newest.free = 1;
      newest.time = now;
      have_status = true;
    }
    return;
  }
  Frame f = outbox_.front();
  outbox_.pop_front();
  last_progress_ = now;
  frames_sent++;
  if (f.fault.lose) {
    DEBUG("host: %s hfn %u lost on the way", f.what.c_str(), f.hfn);
    return;
  }
  start_frame(f, false);
  if (f.fault.repeat) {
    Frame copy = f;
    copy.fault = Fault();
    for (int i = 0; i < 12; i++) wire_.push_back(Symbol{0xDD, false, false});
    start_frame(copy, true);
  }
  current_ = wire_.front();
  wire_.pop_front();
}

void Host::resync(uint16_t next) {
  INFO("host: the board's last hfn is %u after %u, queued frames renumbered from %u", uint16_t(next - 1),
       newest.last_hfn, next);
  hfn_ = next;
  for (Frame& f : outbox_) {
    f.hfn = hfn_++;
    f.payload[2] = uint8_t(f.hfn);
    f.payload[3] = uint8_t(f.hfn >> 8);
  }
}

void Host::rx_bad(const char* fmt, ...) {
  frames_bad++;
  va_list ap;
  va_start(ap, fmt);
  char text[256];
  std::vsnprintf(text, sizeof text, fmt, ap);
  va_end(ap);
  if (tolerate_bad)
    INFO("%s (tolerated)", text);
  else
    ERROR("%s", text);
}

void Host::rx_note(const char* fmt, ...) {
  va_list ap;
  va_start(ap, fmt);
  char text[256];
  std::vsnprintf(text, sizeof text, fmt, ap);
  va_end(ap);
  if (tolerate_bad)
    INFO("%s (tolerated)", text);
  else
    ERROR("%s", text);
}

void Host::send_direct(uint8_t type, const std::vector<uint8_t>& body) {
  Frame f;
  f.hfn = uint16_t(hfn_ - 1);
  f.type = type;
  f.what = "direct";
  f.payload = {type, 0};
  put16(f.payload, f.hfn);
  put32(f.payload, 0);
  f.payload.insert(f.payload.end(), body.begin(), body.end());
  start_frame(f, false);
}

void Host::abort_wire() {
  wire_.clear();
  current_ = Symbol{0xDD, false, false};
  gap_left_ = 12;
}

void Host::drive_fall_quarter(uint8_t& rxd, uint8_t& rx_ctl) {
  next_symbol();
  rxd = current_.data & 0xF;
  rx_ctl = current_.dv;
}

void Host::drive_rise_quarter(uint8_t& rxd, uint8_t& rx_ctl) {
  rxd = current_.data >> 4;
  rx_ctl = current_.dv ^ current_.er;
}

void Host::sample_txc(bool rising, uint8_t txd, uint8_t tx_ctl) {
  if (rising) {
    rx_low_ = txd & 0xF;
    rx_low_en_ = tx_ctl & 1;
    return;
  }
  bool en = rx_low_en_;
  bool er = (tx_ctl & 1) ^ en;
  uint8_t byte = uint8_t(((txd & 0xF) << 4) | rx_low_);
  if (en) {
    if (!rx_active_) {
      if (rx_idle_ < 12) rx_note("host rx: inter-frame gap of %d bytes, under 12", rx_idle_);
      rx_active_ = true;
      rx_bytes_.clear();
      rx_error_ = false;
    }
    rx_bytes_.push_back(byte);
    if (er && !rx_error_) {
      rx_error_ = true;
      rx_error_at_ = int(rx_bytes_.size()) - 1;
    }
    rx_idle_ = 0;
    return;
  }
  if (er) rx_note("host rx: TX_ER without TX_EN");
  if (rx_active_) {
    rx_active_ = false;
    handle_frame(rx_bytes_);
  }
  if (rx_idle_ < 1000) rx_idle_++;
}

void Host::handle_frame(const std::vector<uint8_t>& bytes) {
  frames_received++;
  frame_checks(bytes);
}

void Host::frame_checks(const std::vector<uint8_t>& bytes) {
  if (rx_error_) {
    rx_bad("host rx: frame of %zu bytes with TX_ER at byte %d", bytes.size(), rx_error_at_);
    return;
  }
  if (bytes.size() < 8 || bytes[7] != 0xD5) {
    rx_bad("host rx: no start-of-frame delimiter in %zu bytes", bytes.size());
    return;
  }
  for (int i = 0; i < 7; i++)
    if (bytes[i] != 0x55) {
      rx_bad("host rx: preamble byte %d is 0x%02x", i, bytes[i]);
      return;
    }
  std::vector<uint8_t> f(bytes.begin() + 8, bytes.end());
  if (f.size() < 64 || f.size() > 1518) {
    rx_bad("host rx: frame of %zu bytes", f.size());
    return;
  }
  uint32_t fcs = get32(&f[f.size() - 4]);
  if (Crc32::of(f.data(), f.size() - 4) != fcs) {
    rx_bad("host rx: bad FCS on a %zu-byte frame", f.size());
    return;
  }
  if (!std::equal(board_mac.begin(), board_mac.end(), f.begin() + 6)) {
    rx_bad("host rx: source %02x:%02x:%02x:%02x:%02x:%02x is not the board", f[6], f[7], f[8], f[9], f[10], f[11]);
    return;
  }
  if (f[12] != 0x88 || f[13] != 0xB5) {
    rx_bad("host rx: EtherType %02x%02x", f[12], f[13]);
    return;
  }
  std::vector<uint8_t> payload(f.begin() + 14, f.end() - 4);
  uint8_t type = payload[0];
  const uint8_t* body = payload.data() + 8;
  size_t body_len = payload.size() - 8;
  Time now = Log::get().now;

  if (type == STATUS) {
    if (payload.size() < size_t(8 + protocol.min_status_bytes)) {
      ERROR("host rx: STATUS of %zu bytes", payload.size());
      return;
    }
    Status s;
    s.last_hfn = get16(body);
    // A board that restarted its count after a reset: renumber what is
    // queued. A frame sent across the reset with its old number can later
    // show as newer than anything queued, which needs the same.
    uint16_t head = outbox_.empty() ? hfn_ : outbox_.front().hfn;
    if (have_status && (int16_t(uint16_t(get16(body) - newest.last_hfn)) < 0 ||
                        int16_t(uint16_t(head - get16(body))) <= 0))
      resync(uint16_t(get16(body) + 1));
    s.free = body[2];
    s.flags = body[3];
    s.expected_band = get16(body + 4);
    s.band_states = get16(body + 6);
    for (int i = 0; i < COUNTER_COUNT; i++) s.counters[i] = get32(body + 8 + 4 * i);
    s.time = now;
    if (Log::get().verbose && have_status)
      for (int i = 0; i < COUNTER_COUNT; i++)
        if (s.counters[i] != newest.counters[i])
          DEBUG("host: STATUS counter %s now %u", counter_name(COUNTER_BASE + i), s.counters[i]);
    newest = s;
    have_status = true;
    statuses.push_back(s);
    status_count++;
    if (statuses.size() > 64) statuses.pop_front();
    DEBUG("host: STATUS last hfn %u free %u flags 0x%02x expected band %u band states 0x%04x", s.last_hfn, s.free,
          s.flags, s.expected_band, s.band_states);
    return;
  }
  if (type == REFUSED) {
    if (body_len < 4) {
      ERROR("host rx: REFUSED of %zu bytes", payload.size());
      return;
    }
    Refusal r{body[0], body[1], get16(body + 2), now};
    refusals.push_back(r);
    INFO("host: REFUSED type 0x%02x reason %u hfn %u", r.type, r.reason, r.hfn);
    return;
  }
  if (type == REG_REPLY) {
    // The oldest read whose addresses the reply carries; reads before it
    // were lost on the way.
    size_t entries = body_len / 6;
    auto matches = [&](int ticket) {
      const std::vector<uint16_t>& asked = read_addresses_[ticket];
      if (entries < asked.size()) return false;
      for (size_t i = 0; i < asked.size(); i++)
        if (get16(body + 6 * i) != asked[i]) return false;
      return true;
    };
    size_t k = 0;
    while (k < read_tickets_.size() && !matches(read_tickets_[k])) k++;
    if (k == read_tickets_.size()) {
      ERROR("host rx: REG_REPLY of %zu entries from 0x%04x answers no outstanding read", entries,
            entries ? get16(body) : 0);
      return;
    }
    for (size_t i = 0; i < k; i++) INFO("host: REG_READ %d got no reply", read_tickets_[i]);
    int ticket = read_tickets_[k];
    read_tickets_.erase(read_tickets_.begin(), read_tickets_.begin() + long(k) + 1);
    const std::vector<uint16_t>& asked = read_addresses_[ticket];
    std::vector<std::pair<uint16_t, uint32_t>> values;
    for (size_t i = 0; i < asked.size(); i++) values.push_back({get16(body + 6 * i), get32(body + 6 * i + 2)});
    replies[ticket] = values;
    return;
  }
  ERROR("host rx: unknown message type 0x%02x", type);
}

}  // namespace host
