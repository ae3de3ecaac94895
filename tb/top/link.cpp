#include "link.hpp"

#include <algorithm>
#include <cstring>

void Comparator::begin(int delay_clocks) {
  syncing = true;
  period_count_ = -delay_clocks;
  line_ = 0;
}

void Comparator::force_sync_now(Forced kind) {
  if (!syncing) return;
  period_count_ = 0;
  next_optional_ = kind == Forced::optional;
  next_ignored_ = kind == Forced::ignored;
}

// Requests the board had not answered when its link domain went into reset,
// and those made during the reset, can never be answered.
void Comparator::link_reset(bool asserted) {
  board_deaf_ = asserted;
  board_open_ = false;
  if (!asserted) return;
  tolerate_link_noise = true;
  in_frame_ = false;
  pending_sof_ = 0;
  ones_nibbles_ = 0;
  for (size_t i = answered; i < requests.size(); i++)
    if (!requests[i].lost) {
      requests[i].lost = true;
      plan[size_t(requests[i].plan_index)].lost++;
    }
}

// A core reset flushes the requests in flight, so their frames may never come.
void Comparator::core_reset(bool asserted) {
  core_down_ = asserted;
  if (!asserted) return;
  for (size_t i = answered; i < requests.size(); i++)
    if (!requests[i].lost && !requests[i].optional) {
      requests[i].optional = true;
      plan[size_t(requests[i].plan_index)].optional++;
    }
}

int Comparator::outstanding() const {
  int n = 0;
  for (size_t i = answered; i < requests.size(); i++)
    if (!requests[i].lost && !requests[i].optional) n++;
  return n;
}

bool Comparator::finished() const { return !syncing && size_t(next_plan) >= plan.size() && outstanding() == 0; }

std::string Comparator::summary() const {
  std::string s;
  for (const BandPlan& p : plan) {
    char line[160];
    std::snprintf(line, sizeof line, "band %u: %d frames, %d exact, %d faulted\n", p.band, p.frames, p.good,
                  p.faulted);
    s += line;
  }
  return s;
}

void Comparator::tick() {
  clock++;

  // pause level
  bool pause = false;
  for (const Pause& p : pauses)
    if (clock >= p.start && clock < p.start + uint64_t(p.length)) pause = true;
  if (pause && !pause_level_) pause_since_ = clock;
  pause_level_ = pause;
  if (pause_pin) *pause_pin = pause;

  // line syncs
  if (syncing) {
    bool due = period_count_ >= 0 && period_count_ % line_period == 0;
    if (waiting_limit > 0)
      due = period_count_ >= 0 && wave_.empty() && quiet_ >= sync_gap && outstanding() <= waiting_limit;
    if (due) {
      period_count_ = 0;
      start_sync();
    }
    period_count_++;
  }
  bool level = false;
  if (!wave_.empty()) {
    level = wave_.front();
    wave_.pop_front();
  }
  quiet_ = level ? 0 : std::min(quiet_ + 1, 1 << 20);
  if (sync_pin) *sync_pin = level;
}

// Narrow and wide widths stay one clock inside the limits, because the
// board samples them with its own, unrelated link clock.
void Comparator::start_sync() {
  if (size_t(next_plan) >= plan.size()) {
    syncing = false;
    return;
  }
  BandPlan& p = plan[size_t(next_plan)];
  bool wide = line_ == 0 && !p.wide_as_narrow;
  bool dropped = p.lost_lines.count(line_) != 0;
  bool lost = dropped || board_deaf_ || next_ignored_;

  // A narrow sync while the board has no band open (before the first wide
  // sync after a link reset, and after line 63) is answered by the link
  // itself with a faulted line of any numbering.
  bool orphan = false;
  if (!lost) {
    if (wide) {
      board_open_ = true;
      board_lines_ = 0;
    } else if (!board_open_) {
      orphan = true;
      p.loose_numbering = true;
    }
    if (board_open_ && ++board_lines_ == 64) board_open_ = false;
  }
  if (lost) p.lost++;
  bool optional = (next_optional_ || core_down_ || (orphan && !orphans_answered)) && !lost;
  if (optional) p.optional++;
  requests.push_back(Request{next_plan, line_, lost, optional, sched_.now(), clock});
  next_optional_ = false;
  next_ignored_ = false;
  wave_.clear();
  if (!dropped && (!board_deaf_ || drive_in_reset)) {
    if (line_ == 0 && !p.wide_as_narrow) {
      int width = p.wide_width ? p.wide_width : int(rng.range(17, 22));
      for (int i = 0; i < width; i++) wave_.push_back(true);
      for (int i = 0; i < 4; i++) wave_.push_back(false);
      for (int b = 15; b >= 0; b--)
        for (int i = 0; i < 4; i++) wave_.push_back((p.band >> b) & 1);
      wave_.push_back(false);
    } else {
      int width = int(rng.range(5, 6));
      for (int i = 0; i < width; i++) wave_.push_back(true);
      wave_.push_back(false);
    }
  }
  DEBUG("comparator: sync band %u line %d%s", p.band, line_, lost ? " (lost)" : "");
  if (++line_ == p.lines) {
    line_ = 0;
    next_plan++;
    if (size_t(next_plan) >= plan.size()) syncing = false;
  }
}

void Comparator::link_data_changed(Time t) {
  if (!tolerate_link_noise && t - last_edge_ < hold && last_edge_ > 0)
    ERROR("comparator: link data changed %.2f ns after a link clock edge", double(t - last_edge_) / NS);
  last_change_ = t;
}

void Comparator::link_edge(bool rising, uint8_t d, Time t) {
  if (!tolerate_link_noise && t - last_change_ < setup && last_change_ > 0)
    ERROR("comparator: link data changed %.2f ns before a link clock edge", double(t - last_change_) / NS);
  last_edge_ = t;
  if (rising) {
    half_bits_[0] = d & 1;
    half_bits_[1] = (d >> 1) & 1;
    have_rising_ = true;
    return;
  }
  if (!have_rising_) return;
  have_rising_ = false;
  uint32_t nibble = uint32_t(half_bits_[0] << 3 | (d & 1) << 2 | half_bits_[1] << 1 | ((d >> 1) & 1));
  shift_ = (shift_ << 4) | nibble;

  if (in_frame_) {
    if (++nibble_count_ == 4) {
      nibble_count_ = 0;
      word_received(uint16_t(shift_));
    }
    return;
  }
  if (pending_sof_ == 0) {
    if (nibble == 0xF) {
      if (ones_nibbles_ < 1000) ones_nibbles_++;
      return;
    }
    pending_sof_ = 1;
    return;
  }
  if (++pending_sof_ < 4) return;
  pending_sof_ = 0;
  if ((shift_ & 0xFFFF) != 0xD2DB) {
    if (!tolerate_link_noise) {
      format_errors++;
      ERROR("comparator: 0x%04x on the link between frames", shift_ & 0xFFFF);
    }
    ones_nibbles_ = 0;
    return;
  }
  if (ones_nibbles_ < 4 && !tolerate_link_noise) {
    format_errors++;
    ERROR("comparator: frame start after %d idle nibbles, one idle word needed", ones_nibbles_);
  }
  if (pause_level_ && clock - pause_since_ > 16 && !tolerate_link_noise)
    ERROR("comparator: frame started %llu clocks into a pause", (unsigned long long)(clock - pause_since_));
  in_frame_ = true;
  nibble_count_ = 0;
  frame_start_ = t;
  words_.assign(1, 0xD2DB);
}

void Comparator::word_received(uint16_t w) {
  words_.push_back(w);
  if (words_.size() < 1028) return;
  in_frame_ = false;
  ones_nibbles_ = 0;
  frame_received();
}

void Comparator::frame_received() {
  frames++;
  received.push_back(Received{words_[1], words_[2]});
  uint16_t crc = 0xFFFF;
  for (int i = 1; i <= 1026; i++) crc = crc16_word(crc, words_[size_t(i)]);
  if (crc != words_[1027]) {
    crc_errors++;
    ERROR("comparator: CRC 0x%04x, computed 0x%04x (band %u, word 2 0x%04x)", words_[1027], crc, words_[1],
          words_[2]);
  }
  while (answered < requests.size() && requests[answered].lost) answered++;
  if (answered >= requests.size()) {
    if (!tolerate_link_noise) ERROR("comparator: frame for band %u with no line requested", words_[1]);
    return;
  }
  // Optional requests that the board skipped: a frame answers the request
  // up to the next one that is not optional that it names exactly, else an
  // optional one that takes a faulted line with any numbering, else that
  // next request.
  uint16_t band = words_[1];
  int line = words_[2] & 63;
  bool fault = words_[2] >> 15;
  size_t end = answered;
  while (end < requests.size() && (requests[end].lost || requests[end].optional)) end++;
  size_t pick = requests.size();
  for (size_t i = answered; i <= end && i < requests.size(); i++)
    if (!requests[i].lost && band == plan[size_t(requests[i].plan_index)].band && line == requests[i].line) {
      pick = i;
      break;
    }
  for (size_t i = answered; pick == requests.size() && i < end; i++)
    if (!requests[i].lost && fault && plan[size_t(requests[i].plan_index)].loose_numbering) pick = i;
  if (pick == requests.size()) pick = end;

  // A frame with pixels that names a later request exactly: the requests
  // before it got no frame.
  if (!fault && pick < requests.size() &&
      !(band == plan[size_t(requests[pick].plan_index)].band && line == requests[pick].line)) {
    for (size_t i = pick + 1; i < requests.size() && i < pick + 192; i++) {
      const Request& later = requests[i];
      if (later.lost || band != plan[size_t(later.plan_index)].band || line != later.line) continue;
      for (size_t k = pick; k < i; k++)
        if (!requests[k].lost && !requests[k].optional) {
          BandPlan& kp = plan[size_t(requests[k].plan_index)];
          // a faulted line given to an optional request may have been this one's
          if (kp.optional_taken > 0) {
            kp.optional_taken--;
            continue;
          }
          if (++kp.errors <= 8)
            ERROR("comparator: no frame for band %u line %d", kp.band, requests[k].line);
          else
            Log::get().silent_error();
        }
      pick = i;
      break;
    }
  }
  if (pick >= requests.size()) {
    if (!tolerate_link_noise) ERROR("comparator: frame for band %u line %d matches no request", band, line);
    return;
  }
  answered = pick;
  const Request r = requests[answered++];
  if (r.optional && fault && plan[size_t(r.plan_index)].loose_numbering) plan[size_t(r.plan_index)].optional_taken++;
  check_frame(r, plan[size_t(r.plan_index)]);
}

// Errors after the first eight of a band are counted but not printed.
#define BAND_ERROR(...)                          \
  do {                                           \
    if (++p.errors <= 8)                         \
      ERROR(__VA_ARGS__);                        \
    else                                         \
      Log::get().silent_error();                 \
  } while (0)

void Comparator::check_frame(const Request& r, BandPlan& p) {
  uint16_t band = words_[1];
  uint16_t w2 = words_[2];
  bool fault = w2 >> 15;
  int line = w2 & 63;
  p.frames++;
  if (w2 & 0x7FC0) {
    format_errors++;
    BAND_ERROR("comparator: word 2 is 0x%04x, reserved bits set", w2);
  }
  // a band that lost a sync may number its faulted lines either way
  if ((!p.loose_numbering || !fault) && (band != p.band || line != r.line)) {
    BAND_ERROR("comparator: got band %u line %d, requested band %u line %d", band, line, p.band, r.line);
  }
  const uint16_t* px = words_.data() + 3;
  if (fault) {
    p.faulted++;
    p.saw_fault = true;
    int nonzero = 0;
    for (int i = 0; i < 1024; i++)
      if (px[i]) nonzero++;
    if (nonzero) BAND_ERROR("comparator: faulted band %u line %d carries %d nonzero pixels", p.band, r.line, nonzero);
    if (p.expect == Expect::good) BAND_ERROR("comparator: band %u line %d faulted, expected exact", p.band, r.line);
    return;
  }
  if (p.expect == Expect::fault) BAND_ERROR("comparator: band %u line %d not faulted, expected a fault", p.band, r.line);
  if (p.expect == Expect::good_then_fault && p.saw_fault)
    BAND_ERROR("comparator: band %u line %d exact after a faulted line", p.band, r.line);
  if (!p.pixels) {
    BAND_ERROR("comparator: band %u has no reference image", p.band);
    return;
  }
  const uint16_t* ref = p.pixels + size_t(r.line) * 1024;
  int bad = 0;
  for (int i = 0; i < 1024; i++) {
    if (px[i] == ref[i]) continue;
    if (bad < 4)
      BAND_ERROR("comparator: band %u line %d pixel %d is %u, model %u", p.band, r.line, i, px[i], ref[i]);
    bad++;
  }
  if (bad) {
    BAND_ERROR("comparator: band %u line %d has %d wrong pixels", p.band, r.line, bad);
    return;
  }
  p.good++;
}
