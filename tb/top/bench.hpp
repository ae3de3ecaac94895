// The device under test with its clocks, models and reference
#pragma once

#include <chrono>
#include <functional>
#include <map>
#include <memory>
#include <string>
#include <vector>

#include "flash.hpp"
#include "host.hpp"
#include "link.hpp"
#include "mdio.hpp"
#include "sched.hpp"
#include "sram.hpp"
#include "stimulus.hpp"
#include "util.hpp"

class Vd2db_chip;
class VerilatedContext;
class VerilatedVcdC;

namespace d2db {
struct Tables;
struct Settings;
}

struct Options {
  uint64_t seed = 1;
  double core_mhz = 112.5;
  double cap_phase = 45.0;  // clk_sram_cap after clk_sram, degrees
  double max_ppm = 300;
  int read_edge = 1;        // SRAM read data driven after this edge
  int line_period = 4400;   // comparator clocks per line
  std::string data_dir = "build/tb/data";
  std::string tab_file;     // empty: synthetic tables
  std::string set_file;
  std::string case_file;
  std::string coverage_file;
  double time_limit_ms = 200;   // simulated
  double wall_limit_s = 1500;
  bool verbose = false;
  std::array<uint8_t, 6> board_mac{{0x02, 0xD2, 0xDB, 0x00, 0x00, 0x01}};
  uint32_t status_period_us = 20;
  std::vector<std::string> plusargs;
  bool random_init = false;
  int directed = 0;  // case of the band specification for the directed test
  std::string patterns;  // worst-density patterns of the model, comma-separated
  bool tritone = false;  // worst-density bands with CONTROL bit 1 set
  double settle_us = 1000;  // after the last queued frame, before the first line sync
  std::string vcd_file;  // builds with --trace only
  double vcd_from_us = 0, vcd_to_us = 1e9;
  std::string inject;  // pixel, counter or read: a wrong expectation that must fail the test
  int release_clock = -1;  // comparator clocks from a wide sync's rise to a link release, -1 draws one
};

enum Domain { CORE, SRAM_DOMAIN, TX, RX, LINK };

// What the layer unit check of checks.sv reports from the render core's
// token inputs. The netlist build has no such check, so nothing arrives
// there and a test that needs these counts fails.
struct LayerNotes {
  enum What {
    RESET, LAYER0, LAYER1, PARTNER, ABORT_BEFORE, ABORT_INSIDE, ABORT_LAYER1, ABORT_PLAIN, READ_HELD,
  };
  uint64_t layer0_units = 0, layer1_units = 0, partners = 0, empty_partners = 0;
  uint64_t aborts_before = 0, aborts_inside = 0, aborts_layer1 = 0, aborts_plain = 0;
  uint64_t held_runs = 0, held_cycles = 0;
  bool waiting[2] = {false, false};

  // the newest layer-1 unit, and per group the time from the close of its
  // last layer-1 unit to the close of the layer-0 unit after it
  int last_group = -1;
  int last_px = 0, last_line = 0;
  int newest_line = -1;  // band line of the newest unit of either layer
  Time layer1_closed[2] = {0, 0};
  Time partner_wait[2] = {0, 0};

  uint64_t between() const { return aborts_before + aborts_inside; }
  void note(int group, int what, int place, int tokens);
  std::string summary() const;
};

// SPI pins at the flash: edges counted from the start, and the levels now
struct FlashPins {
  uint64_t cs_falls = 0;
  uint64_t sck_rises = 0;     // with CS low
  uint64_t stray_rises = 0;   // with CS high
  bool cs_n = true, sck = false;
};

class Bench {
 public:
  explicit Bench(const Options& options);
  ~Bench();

  Options options;
  std::unique_ptr<VerilatedContext> context;
  std::unique_ptr<Vd2db_chip> dut;
  VerilatedVcdC* vcd = nullptr;
  Scheduler sched;
  host::Host host;
  std::unique_ptr<Sram> sram;
  Comparator cmp;
  Flash flash;
  FlashPins flash_pins;
  MdioPhy phy;
  Rng rng;
  LayerNotes layers;
  int g_core = 0, g_sram = 0, g_tx = 0, g_link = 0, g_rx = 0, g_cmp = 0;
  bool timed_out = false;

  // reference data
  std::vector<uint8_t> table_image;
  stim::SettingsFile settings_file;
  std::unique_ptr<d2db::Tables> tables;
  std::unique_ptr<d2db::Settings> settings;
  std::vector<std::pair<uint16_t, uint32_t>> settings_writes;
  uint32_t control = 1;
  void prepare_reference();

  struct Band {
    uint16_t number = 0;
    std::vector<stim::Record> records;
    std::vector<uint16_t> codes;  // model render
    bool model_fault = false;
    uint32_t figures = 0, malformed = 0, degenerate = 0, pieces = 0;
  };
  std::map<uint16_t, Band> bands;
  Band& render(uint16_t number, const std::vector<stim::Record>& records);

  // time
  Time now() const { return sched.now(); }
  void run_for(Time t);
  // what is null for a wait that may run out without an error
  bool run_until(const std::function<bool()>& done, Time timeout, const char* what);
  bool over_limit();

  // resets
  void power_on_reset();
  void hold_reset(Domain d, bool asserted);
  void pulse_reset(Domain d, Time length);
  // a held reset released the given comparator clocks after a request's sync rose
  bool release_at(Domain d, size_t request, int clocks, Time timeout);

  // host access
  bool wait_status(Time timeout);
  std::vector<uint32_t> read(const std::vector<uint16_t>& addresses, Time timeout = 200 * US);
  uint32_t read1(uint16_t address) { return read({address})[0]; }
  void write(const std::vector<std::pair<uint16_t, uint32_t>>& writes) { host.reg_write(writes); }
  bool drain(Time timeout);  // every queued frame sent
  bool configure(uint16_t band_next = 0);  // status period, MAC, watchdogs, BAND_NEXT
  bool load_tables(const std::map<int, host::Fault>& faults = {}, bool expect_ok = true);
  std::map<int, uint32_t> counters();  // REG_READ of every counter, and the link tallies
  uint64_t exact_lines() const;
  uint64_t faulted_lines() const;
  bool expect_counters(const std::map<int, uint32_t>& base, const std::map<int, int64_t>& delta,
                       const char* when);

  // comparator
  BandPlan& plan_band(uint16_t number, Expect expect);
  bool run_link(Time timeout);

  bool dut_programn() const;
  int assertions_failed() const;  // $error and failed assertions of the RTL so far
  void dut_phy_int(bool high);

  // end of a test: idle checks every test shares
  bool finish();

 private:
  void connect();
  void before_eval();
  void after_eval();

  struct Pins {
    uint8_t sram_clk, ce_n, we_n, adv, oe_n;
    uint32_t a;
    uint64_t dq_o, dq_oe;
    uint8_t link_clk, link_d;
    uint8_t txc, tx_ctl, txd;
    uint8_t cs_n, sck, mosi;
    uint8_t mdc, mdio_o, mdio_oe;
  };
  Pins sample() const;
  Pins pre_{}, post_{};
  Time tx_last_change_ = 0, tx_last_edge_ = 0, tx_reset_since_ = 0;
  int phy_drive_ = -1;
  std::chrono::steady_clock::time_point wall_start_;
};
