// Comparator model: link receiver, line syncs and pause
#pragma once

#include <deque>
#include <set>
#include <string>
#include <vector>

#include "sched.hpp"
#include "util.hpp"

enum class Expect {
  good,        // every line exact
  fault,       // every line faulted
  good_then_fault,  // exact lines, then faulted lines to the end of the band
  any,         // each line exact or faulted, never corrupt
};

struct BandPlan {
  uint16_t band = 0;
  Expect expect = Expect::good;
  const uint16_t* pixels = nullptr;  // 64 x 1024 codes
  bool wide_as_narrow = false;       // the wide sync arrives as a narrow one
  std::set<int> lost_lines;          // syncs that never reach the board
  bool loose_numbering = false;      // band and line of faulted lines not checked
  int lines = 64;                    // syncs sent for the band, its wide sync first
  int wide_width = 0;                // high clocks of the wide sync, 0 for 17 to 22 at random
  // results
  int frames = 0, good = 0, faulted = 0;
  int lost = 0;      // syncs the board cannot have seen
  int errors = 0;
  int optional = 0;  // syncs the board may or may not answer
  int optional_taken = 0;  // of those, answered by a faulted line of any numbering
  bool saw_fault = false;
};

struct Request {
  int plan_index;
  int line;
  bool lost;
  bool optional;
  Time time;
  uint64_t rise;  // comparator clock in which the sync rose
};

struct Received {
  uint16_t band;
  uint16_t word2;  // fault flag and line
};

class Comparator {
 public:
  explicit Comparator(Scheduler& sched) : sched_(sched) {}

  // settings
  int line_period = 4400;  // comparator clocks between line syncs
  int start_delay = 100;   // comparator clocks before the first sync
  Time setup = 1500 * PS, hold = 1500 * PS;
  Rng rng{11};
  uint8_t* sync_pin = nullptr;
  uint8_t* pause_pin = nullptr;

  std::deque<BandPlan> plan;
  int next_plan = 0;          // band of the next wide sync
  bool syncing = false;       // issuing line syncs
  struct Pause {
    uint64_t start;  // comparator clock
    int length;
  };
  std::vector<Pause> pauses;
  bool tolerate_link_noise = false;  // while the link domain is reset
  // The link answers a narrow sync with no band open with a faulted line,
  // as the band specification settles; false accepts no frame as well.
  bool orphans_answered = true;
  // With a limit, a sync goes out once no more requests than the limit wait
  // for their frames and the pair has been low for sync_gap clocks, in place
  // of one sync per line period.
  int waiting_limit = 0;
  int sync_gap = 250;
  // Syncs that start while the board's link domain is in reset still go out
  // on the pair, as from a comparator that does not see the reset.
  bool drive_in_reset = false;

  void begin(int delay_clocks);
  // The next comparator clock starts a sync. An ignored one must get no
  // frame, an optional one may get one.
  enum class Forced { optional, required, ignored };
  void force_sync_now(Forced kind = Forced::optional);
  void link_reset(bool asserted);
  void core_reset(bool asserted);  // requests in flight or made meanwhile may go unanswered
  bool finished() const;      // every request of the plan answered
  int outstanding() const;

  // comparator clock
  void tick();
  // link receive, with link_d just before the edge
  void link_edge(bool rising, uint8_t d, Time t);
  void link_data_changed(Time t);

  // results
  std::vector<Request> requests;
  std::vector<Received> received;
  size_t answered = 0;
  uint64_t frames = 0, crc_errors = 0, format_errors = 0;
  uint64_t clock = 0;
  std::string summary() const;
  bool receiving() const { return in_frame_; }

 private:
  void start_sync();
  void word_received(uint16_t w);
  void frame_received();
  void check_frame(const Request& r, BandPlan& p);

  Scheduler& sched_;
  std::deque<bool> wave_;  // sync levels still to play, one per comparator clock
  int period_count_ = 0;
  int quiet_ = 1 << 20;  // clocks the sync pair has been low
  int line_ = 0;
  bool board_deaf_ = false;
  bool next_optional_ = false;
  bool next_ignored_ = false;
  bool core_down_ = false;
  bool board_open_ = false;   // the board has a band open for narrow syncs
  int board_lines_ = 0;       // syncs it has taken for that band
  bool pause_level_ = false;
  uint64_t pause_since_ = 0;

  // receiver
  int half_bits_[2] = {0, 0};
  bool have_rising_ = false;
  uint32_t shift_ = 0;
  int ones_nibbles_ = 0;
  bool in_frame_ = false;
  int nibble_count_ = 0;
  std::vector<uint16_t> words_;
  int pending_sof_ = 0;
  Time last_edge_ = 0;
  Time last_change_ = 0;
  Time frame_start_ = 0;
};
