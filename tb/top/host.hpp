// Host model: message frames, RGMII in both directions, credits
#pragma once

#include <array>
#include <deque>
#include <functional>
#include <map>
#include <string>
#include <vector>

#include "util.hpp"

namespace host {

constexpr uint8_t REG_WRITE = 0x01, REG_READ = 0x02, TABLE_WRITE = 0x03, LOAD_BEGIN = 0x04,
                  LOAD_END = 0x05, BAND_BEGIN = 0x10, FIGURES = 0x11, BAND_END = 0x12,
                  REG_REPLY = 0x81, REFUSED = 0x83, STATUS = 0x90;

constexpr int COUNTER_BASE = 0x0200;
constexpr int COUNTER_COUNT = 0x50;

// Register addresses used by the tests
enum Reg : uint16_t {
  ID = 0x0000, VERSION = 0x0001, CONTROL = 0x0002, STATUS_REG = 0x0003, BAND_NEXT = 0x0004,
  MAC_ADDR_LO = 0x0005, MAC_ADDR_HI = 0x0006, STATUS_PERIOD = 0x0007,
  LINE_WATCHDOG = 0x0010, PAUSE_LIMIT = 0x0011,
  RX_FRAMES = 0x0200, RX_FCS_ERRORS = 0x0201, RX_LENGTH_ERRORS = 0x0202, RX_DROPPED = 0x0203,
  RX_OVERFLOWS = 0x0204, TX_FRAMES = 0x0205,
  FIGURES_COUNT = 0x0210, FIG_MALFORMED = 0x0211, FIG_DEGENERATE = 0x0212, BIN_OVERFLOWS = 0x0213,
  PIECES = 0x0214,
  BAND_DUPLICATES = 0x0220, BAND_SKIPPED = 0x0221, BAND_SEQ_ERRORS = 0x0222, BAND_END_ERRORS = 0x0223,
  BAND_MISSING_END = 0x0224, BAND_FAULTS = 0x0225, BANDS_RENDERED = 0x0226, STRAY_MESSAGES = 0x0227,
  REFUSED_COUNT = 0x0230, LOAD_FAILURES = 0x0231, LOADS = 0x0232, CONTROL_REFUSED = 0x0233,
  SYNC_LOST = 0x0240, PAUSE_TIMEOUTS = 0x0241, UNDERRUNS = 0x0242, LINES_SENT = 0x0243,
  LINES_FAULTED = 0x0244, MEMORY_CONFLICTS = 0x0245,
};

const char* counter_name(int address);
int register_address(const std::string& name);  // -1 when unknown

// What happens to one frame on its way to the board
struct Fault {
  bool lose = false;         // never reaches the board
  bool bad_fcs = false;      // last FCS byte flipped
  int truncate = -1;         // payload cut to this many bytes, FCS recomputed
  int cut = -1;              // transmission stops after this many frame bytes
  bool repeat = false;       // sent twice with the same hfn
  bool rx_error = false;     // RX_ER asserted on one byte
  int ethertype = 0x88B5;
  bool other_destination = false;
  bool no_padding = false;   // a runt when the payload is short
};

struct Frame {
  uint16_t hfn = 0;
  uint8_t type = 0;
  std::vector<uint8_t> payload;  // header and body
  Fault fault;
  std::string what;
};

struct Status {
  uint16_t last_hfn = 0;
  uint8_t free = 0;
  uint8_t flags = 0;
  uint16_t expected_band = 0;
  uint16_t band_states = 0;
  std::array<uint32_t, COUNTER_COUNT> counters{};
  Time time = 0;
};

struct Refusal {
  uint8_t type = 0, reason = 0;
  uint16_t hfn = 0;
  Time time = 0;
};

// Interpretation of points the message spec leaves open; see the test plan
struct Protocol {
  uint16_t first_seq = 0;      // sequence number of the first FIGURES of a band
  bool end_counts_figures_messages = true;
  bool load_count_tables_only = true;
  int min_status_bytes = 8 + 4 * COUNTER_COUNT;
};

class Host {
 public:
  Host();

  std::array<uint8_t, 6> board_mac{};
  std::array<uint8_t, 6> host_mac{{0x02, 0x00, 0x00, 0x00, 0x00, 0x01}};
  Protocol protocol;
  Rng rng{7};
  Time credit_timeout = 400 * US;
  int extra_gap_max = 8;  // random idle bytes added to the minimum gap
  bool credits_enabled = true;
  bool hold = false;      // stall: send nothing while set
  bool tolerate_bad = false;  // the tx domain is being reset

  // message builders; each takes the next hfn when it is queued
  Frame& queue(uint8_t type, uint16_t band, uint16_t seq, const std::vector<uint8_t>& body,
               const std::string& what, Fault fault = Fault());
  void reg_write(const std::vector<std::pair<uint16_t, uint32_t>>& writes, Fault fault = Fault());
  // returns a ticket; the reply lands in replies[ticket]
  int reg_read(const std::vector<uint16_t>& addresses, Fault fault = Fault());
  void load_begin(Fault fault = Fault());
  void load_end(uint32_t count, uint32_t crc, Fault fault = Fault());
  void band_begin(uint16_t band, Fault fault = Fault());
  void figures(uint16_t band, uint16_t seq, const std::vector<std::array<uint8_t, 16>>& records,
               Fault fault = Fault());
  void band_end(uint16_t band, uint32_t figures, uint32_t crc, uint16_t messages, Fault fault = Fault());

  // whole band: BEGIN, FIGURES of up to 90 records, END; faults by message index
  // (0 BEGIN, 1.. FIGURES, last END)
  void send_band(uint16_t band, const std::vector<std::array<uint8_t, 16>>& records,
                 const std::map<int, Fault>& faults = {}, int per_message = 90);

  // table load from a .tab image and settings pairs, table faults by frame index
  struct LoadResult {
    uint32_t count = 0, crc = 0;
    int frames = 0;
  };
  LoadResult load(const std::vector<uint8_t>& table_image,
                  const std::vector<std::pair<uint16_t, uint32_t>>& settings,
                  const std::map<int, Fault>& faults = {});

  // RGMII transmit, called at the quarter points of RXC
  void drive_rise_quarter(uint8_t& rxd, uint8_t& rx_ctl);  // before the falling edge
  void drive_fall_quarter(uint8_t& rxd, uint8_t& rx_ctl);  // before the rising edge

  // RGMII receive, called with the values sampled at a TXC edge
  void sample_txc(bool rising, uint8_t txd, uint8_t tx_ctl);

  // results
  std::deque<Status> statuses;  // the newest 64
  uint64_t status_count = 0;
  std::vector<Refusal> refusals;
  std::map<int, std::vector<std::pair<uint16_t, uint32_t>>> replies;
  int next_ticket = 0;
  uint64_t frames_sent = 0, frames_received = 0, frames_bad = 0;
  uint64_t bytes_sent = 0;
  std::vector<std::string> received_log;
  bool have_status = false;
  Status newest;
  size_t pending() const { return outbox_.size(); }
  bool idle() const { return outbox_.empty() && wire_.empty(); }
  uint16_t next_hfn() const { return hfn_; }

  // credits seen from the host
  int credits_left() const;
  void abort_wire();  // RXC stopped: the frame on the wire is cut
  void start_now() { gap_left_ = 0; }  // the next frame starts at the next byte
  bool wire_idle() const { return wire_.empty(); }
  // Bytes from the preamble on of the newest frame put on the wire: those
  // RXC has carried and those still to go. Both hold while that frame is
  // the only one on the wire.
  size_t wire_sent() const { return wire_length_ - wire_.size(); }
  size_t wire_left() const { return wire_.size(); }
  // A frame straight onto the wire, past the outbox and the credits, reusing
  // the last hfn; for frames that the board must not take.
  void send_direct(uint8_t type, const std::vector<uint8_t>& body);

 private:
  struct Symbol {
    uint8_t data;
    bool dv;
    bool er;
  };
  void next_symbol();
  void start_frame(const Frame& f, bool repeat_copy);
  void handle_frame(const std::vector<uint8_t>& bytes);
  void frame_checks(const std::vector<uint8_t>& bytes);
  void rx_bad(const char* fmt, ...) __attribute__((format(printf, 2, 3)));
  void rx_note(const char* fmt, ...) __attribute__((format(printf, 2, 3)));
  void resync(uint16_t next);
  std::vector<uint8_t> wire_bytes(const Frame& f, Fault& fault) const;

  uint16_t hfn_ = 1;
  std::deque<Frame> outbox_;
  std::deque<Symbol> wire_;
  size_t wire_length_ = 0;
  Symbol current_{0, false, false};
  int gap_left_ = 12;
  Time last_progress_ = 0;
  std::deque<int> read_tickets_;
  std::map<int, std::vector<uint16_t>> read_addresses_;

  // receive side
  bool rx_active_ = false;
  uint8_t rx_low_ = 0;
  bool rx_low_en_ = false;
  std::vector<uint8_t> rx_bytes_;
  bool rx_error_ = false;
  int rx_error_at_ = 0;
  int rx_idle_ = 100;
};

std::vector<uint8_t> ethernet_frame(const std::array<uint8_t, 6>& dst, const std::array<uint8_t, 6>& src,
                                    const std::vector<uint8_t>& payload);

}  // namespace host
