#include "bench.hpp"

#include <cstring>
#include <filesystem>

#include "Vd2db_chip.h"
#include "d2db/model.hpp"
#include "verilated.h"
#if VM_COVERAGE
#include "verilated_cov.h"
#endif
#if VM_TRACE
#include "verilated_vcd_c.h"
#endif

namespace {
LayerNotes* active_notes = nullptr;
}

// called by the layer unit check of checks.sv
extern "C" void tb_layer_note(int group, int what, int place, int tokens) {
  if (active_notes) active_notes->note(group, what, place, tokens);
}

void LayerNotes::note(int group, int what, int place, int tokens) {
  static const char* const group_names[2] = {"quad", "pair"};
  int px = place >> 6, line = place & 63;
  if (what == LAYER0 || what == LAYER1 || what == PARTNER) {
    newest_line = line;
    DEBUG("layer units: the %s closed a layer-%d unit of (%d, %d), %d tokens", group_names[group],
          what == LAYER1 ? 1 : 0, px, line, tokens);
  }
  switch (what) {
    case RESET:
      waiting[0] = waiting[1] = false;
      break;
    case LAYER0:
      layer0_units++;
      break;
    case LAYER1:
      layer1_units++;
      waiting[group] = true;
      last_group = group;
      last_px = px;
      last_line = line;
      layer1_closed[group] = Log::get().now;
      break;
    case PARTNER:
      partners++;
      waiting[group] = false;
      partner_wait[group] = Log::get().now - layer1_closed[group];
      break;
    case ABORT_BEFORE:
      aborts_before++;
      INFO("abort: the %s has closed the layer-1 unit of (%d, %d) and sent no layer-0 token", group_names[group], px,
           line);
      break;
    case ABORT_INSIDE:
      aborts_inside++;
      INFO("abort: the %s has closed the layer-1 unit of (%d, %d) and is inside its layer-0 unit", group_names[group],
           px, line);
      break;
    case ABORT_LAYER1:
      aborts_layer1++;
      INFO("abort: the %s is inside the layer-1 unit of (%d, %d), %d tokens", group_names[group], px, line, tokens);
      break;
    case ABORT_PLAIN:
      aborts_plain++;
      INFO("abort: the %s has no layer-1 unit waiting", group_names[group]);
      break;
    case READ_HELD:
      held_runs++;
      held_cycles += uint64_t(tokens);
      break;
  }
}

std::string LayerNotes::summary() const {
  char text[320];
  std::snprintf(text, sizeof text,
                "layer units: %llu layer-1 units, %llu layer-0 partners, %llu layer-0 units alone; aborts found %llu "
                "groups between the layer units (%llu before a layer-0 token), %llu inside a layer-1 unit, %llu with "
                "none waiting; bin fetch's reads held behind writes in %llu runs, %llu cycles",
                (unsigned long long)layer1_units, (unsigned long long)partners, (unsigned long long)layer0_units,
                (unsigned long long)between(), (unsigned long long)aborts_before, (unsigned long long)aborts_layer1,
                (unsigned long long)aborts_plain, (unsigned long long)held_runs, (unsigned long long)held_cycles);
  return text;
}

Bench::Bench(const Options& o)
    : options(o), context(new VerilatedContext), sched(), cmp(sched), flash(o.seed * 31 + 5), rng(o.seed) {
  Log::get().verbose = o.verbose;
  // Flops and memories start at zero, as GSR leaves them on the device;
  // --random-init starts them random instead.
  context->randReset(o.random_init ? 2 : 0);
  // A failed assertion in the RTL is counted and reported at the end of the
  // test instead of aborting the run.
  context->fatalOnError(false);
  if (!o.plusargs.empty()) {
    std::vector<const char*> argv = {"d2db_tb"};
    for (const std::string& a : o.plusargs) argv.push_back(a.c_str());
    context->commandArgs(int(argv.size()), argv.data());
  }
  context->randSeed(int(o.seed & 0x7FFFFFFF));
  dut.reset(new Vd2db_chip(context.get(), "d2db_chip"));
  sram.reset(new Sram(sched, &dut->sram_dq_i, o.seed * 17 + 3));
  sram->timing.read_edge = o.read_edge;
  {
    Rng board(o.seed * 101 + 7);
    sram->timing.fpga_out = Time(2000 + board.range(0, 1200)) * PS;
    sram->timing.fpga_in = Time(600 + board.range(0, 600)) * PS;
    sram->timing.flight = Time(400 + board.range(0, 400)) * PS;
  }
  host.board_mac = o.board_mac;
  host.rng.reseed(o.seed * 13 + 1);
  cmp.rng.reseed(o.seed * 7 + 2);
  cmp.line_period = o.line_period;
  wall_start_ = std::chrono::steady_clock::now();
  active_notes = &layers;
  connect();
}

Bench::~Bench() {
#if VM_TRACE
  if (vcd) {
    vcd->close();
    delete vcd;
  }
#endif
#if VM_COVERAGE
  if (!options.coverage_file.empty()) context->coveragep()->write(options.coverage_file.c_str());
#endif
  dut->final();
  if (active_notes == &layers) active_notes = nullptr;
}

void Bench::connect() {
  Vd2db_chip* d = dut.get();
  g_core = sched.add_group("core", options.core_mhz, rng, options.max_ppm);
  sched.add_pin(g_core, &d->clk_core, 0.0);

  g_sram = sched.add_group("sram", 150.0, rng, options.max_ppm);
  sched.add_pin(g_sram, &d->clk_sram, 0.0);
  sched.add_pin(g_sram, &d->clk_sram_cap, options.cap_phase / 360.0);

  g_tx = sched.add_group("tx", 125.0, rng, options.max_ppm);
  sched.add_pin(g_tx, &d->clk_tx, 0.0);
  sched.add_pin(g_tx, &d->clk_tx90, 0.25);

  g_link = sched.add_group("link", 60.0, rng, options.max_ppm);
  sched.add_pin(g_link, &d->clk_link, 0.0);
  sched.add_pin(g_link, &d->clk_link90, 0.25);

  // RXC from the PHY, data changing a quarter period away from each edge
  g_rx = sched.add_group("rxc", 125.0, rng, options.max_ppm);
  sched.add_pin(g_rx, &d->rgmii_rxc, 0.0);
  sched.add_phase(
      g_rx, 0.25, [this]() { host.drive_rise_quarter(dut->rgmii_rxd, dut->rgmii_rx_ctl); },
      [this]() { host.drive_fall_quarter(dut->rgmii_rxd, dut->rgmii_rx_ctl); });

  // the comparator runs on its own oscillator
  g_cmp = sched.add_group("comparator", 60.0, rng, options.max_ppm);
  sched.add_phase(g_cmp, 0.0, [this]() { cmp.tick(); }, nullptr);
  cmp.sync_pin = &d->link_sync;
  cmp.pause_pin = &d->link_pause;

  for (size_t g = 0; g < sched.group_count(); g++) sched.start(int(g), Time(rng.uniform() * sched.period(int(g))));

  // The reset requests start high and fall at once, so the asynchronous
  // resets see an edge before the first clock, as GSR gives on the device.
  d->arst_core_n = 1;
  d->arst_sram_n = 1;
  d->arst_tx_n = 1;
  d->arst_rx_n = 1;
  d->arst_link_n = 1;
  d->rgmii_rx_ctl = 0;
  d->rgmii_rxd = 0;
  d->mdio_i = 1;
  d->phy_int_n = 1;
  d->link_sync = 0;
  d->link_pause = 0;
  d->flash_miso = 1;

  sched.before_eval = [this]() { before_eval(); };
  sched.eval = [this]() {
    context->time(uint64_t(sched.now() / PS));
    dut->eval();
#if VM_TRACE
    double t = double(sched.now()) / US;
    if (vcd && t >= options.vcd_from_us && t <= options.vcd_to_us) vcd->dump(uint64_t(sched.now() / PS));
#endif
  };
#if VM_TRACE
  if (!options.vcd_file.empty()) {
    context->traceEverOn(true);
    vcd = new VerilatedVcdC;
    dut->trace(vcd, 99);
    vcd->open(options.vcd_file.c_str());
  }
#endif
  sched.after_eval = [this]() { after_eval(); };
  dut->eval();
  d->arst_core_n = 0;
  d->arst_sram_n = 0;
  d->arst_tx_n = 0;
  d->arst_rx_n = 0;
  d->arst_link_n = 0;
  dut->eval();
  pre_ = post_ = sample();
}

// DQ drive enables as a mask, from whichever form the port list has: one
// active-low enable per bit, or active-high enables per bit or for the bus.
template <typename T>
static auto dq_enables(const T* d, int) -> decltype(d->sram_dq_oe_n, uint64_t()) {
  return ~uint64_t(d->sram_dq_oe_n) & Sram::MASK;
}
template <typename T>
static auto dq_enables(const T* d, long) -> decltype(d->sram_dq_oe, uint64_t()) {
  uint64_t oe = uint64_t(d->sram_dq_oe);
  return sizeof(d->sram_dq_oe) == 1 ? (oe ? Sram::MASK : 0) : oe & Sram::MASK;
}

Bench::Pins Bench::sample() const {
  const Vd2db_chip* d = dut.get();
  Pins p;
  p.sram_clk = d->sram_clk;
  p.ce_n = d->sram_ce_n;
  p.we_n = d->sram_we_n;
  p.adv = d->sram_adv;
  p.oe_n = d->sram_oe_n;
  p.dq_oe = dq_enables(d, 0);
  p.a = d->sram_a;
  p.dq_o = d->sram_dq_o;
  p.link_clk = d->link_clk;
  p.link_d = d->link_d;
  p.txc = d->rgmii_txc;
  p.tx_ctl = d->rgmii_tx_ctl;
  p.txd = d->rgmii_txd;
  p.cs_n = d->flash_cs_n;
  p.sck = d->flash_sck;
  p.mosi = d->flash_mosi;
  p.mdc = d->mdc;
  p.mdio_o = d->mdio_o;
  p.mdio_oe = d->mdio_oe;
  return p;
}

void Bench::before_eval() { pre_ = post_; }

void Bench::after_eval() {
  post_ = sample();
  const Pins& a = pre_;
  const Pins& b = post_;
  Time t = sched.now();

  // SRAM
  if (!a.sram_clk && b.sram_clk)
    sram->clock(SramPins{a.a, a.dq_o, a.dq_oe, bool(a.ce_n), bool(a.we_n), bool(a.adv), bool(a.oe_n)});
  if (a.oe_n != b.oe_n || a.dq_oe != b.dq_oe || a.dq_o != b.dq_o)
    sram->pins_changed(SramPins{b.a, b.dq_o, b.dq_oe, bool(b.ce_n), bool(b.we_n), bool(b.adv), bool(b.oe_n)});

  // link
  if (a.link_clk != b.link_clk) cmp.link_edge(b.link_clk, a.link_d, t);
  if (a.link_d != b.link_d) cmp.link_data_changed(t);

  // no frame may leave while the tx domain is in reset, after two clocks of
  // grace for the output cells
  if (!dut->arst_tx_n && b.tx_ctl && t - tx_reset_since_ > 20 * NS && tx_reset_since_ > 0)
    ERROR("rgmii: TX_CTL high while the tx domain is in reset");

  // RGMII transmit, TXC centred in the data
  if (a.txc != b.txc) {
    if (t - tx_last_change_ < 1 * NS && tx_last_change_ > 0 && !host.tolerate_bad)
      ERROR("rgmii: TXD changed %.2f ns before a TXC edge", double(t - tx_last_change_) / NS);
    tx_last_edge_ = t;
    host.sample_txc(b.txc, a.txd, a.tx_ctl);
  }
  if (a.txd != b.txd || a.tx_ctl != b.tx_ctl) {
    if (t - tx_last_edge_ < 1 * NS && tx_last_edge_ > 0 && !host.tolerate_bad)
      ERROR("rgmii: TXD changed %.2f ns after a TXC edge", double(t - tx_last_edge_) / NS);
    tx_last_change_ = t;
  }

  // flash
  if (a.cs_n != b.cs_n) flash.cs(b.cs_n);
  if (!b.cs_n && !a.sck && b.sck) flash.sck_rise(a.mosi);
  if (!b.cs_n && a.sck && !b.sck) flash.sck_fall();
  dut->flash_miso = flash.miso();
  if (a.cs_n && !b.cs_n) flash_pins.cs_falls++;
  if (!a.sck && b.sck) (b.cs_n ? flash_pins.stray_rises : flash_pins.sck_rises)++;
  flash_pins.cs_n = b.cs_n;
  flash_pins.sck = b.sck;

  // MDIO, pulled up when nobody drives
  if ((a.mdio_o != b.mdio_o && b.mdio_oe) || a.mdio_oe != b.mdio_oe) phy.line_changed(t);
  if (!a.mdc && b.mdc) {
    bool line = a.mdio_oe ? a.mdio_o : (phy_drive_ >= 0 ? phy_drive_ == 1 : true);
    phy_drive_ = phy.rise(line, t);
  }
  if (b.mdio_oe && phy_drive_ >= 0) ERROR("mdio: the FPGA and the PHY drive MDIO at once");
  dut->mdio_i = b.mdio_oe ? b.mdio_o : (phy_drive_ >= 0 ? uint8_t(phy_drive_) : 1);
}

// ---------------------------------------------------------------------------
// time

bool Bench::over_limit() {
  if (timed_out) return true;
  if (sched.now() > Time(options.time_limit_ms * 1e3 * double(US))) {
    ERROR("simulated time limit of %.1f ms reached", options.time_limit_ms);
    timed_out = true;
  }
  double wall = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall_start_).count();
  if (wall > options.wall_limit_s) {
    ERROR("wall-clock limit of %.0f s reached", options.wall_limit_s);
    timed_out = true;
  }
  return timed_out;
}

void Bench::run_for(Time t) {
  Time end = sched.now() + t;
  while (sched.now() < end) {
    if (over_limit()) return;
    sched.run_until(std::min(end, sched.now() + 10 * US));
  }
}

bool Bench::run_until(const std::function<bool()>& done, Time timeout, const char* what) {
  Time end = sched.now() + timeout;
  uint64_t n = 0;
  while (!done()) {
    if (sched.now() >= end) {
      if (what) ERROR("timed out after %.1f us waiting for %s", double(timeout) / US, what);
      return false;
    }
    if ((++n & 0xFFF) == 0 && over_limit()) return false;
    sched.step();
  }
  return true;
}

// ---------------------------------------------------------------------------
// resets

void Bench::hold_reset(Domain d, bool asserted) {
  uint8_t v = asserted ? 0 : 1;
  switch (d) {
    case CORE:
      dut->arst_core_n = v;
      cmp.core_reset(asserted);
      break;
    case SRAM_DOMAIN:
      if (asserted && !sram->in_reset) sram->reset_since = sched.now();
      dut->arst_sram_n = v;
      sram->in_reset = asserted;
      break;
    case TX:
      if (asserted && dut->arst_tx_n) tx_reset_since_ = sched.now();
      dut->arst_tx_n = v;
      break;
    case RX: dut->arst_rx_n = v; break;
    case LINK:
      dut->arst_link_n = v;
      cmp.link_reset(asserted);
      break;
  }
}

// RGMII and link outputs carry nothing meaningful until their domains have
// left reset, so their checks wait for the end of the sequence.
void Bench::power_on_reset() {
  host.tolerate_bad = true;
  for (Domain d : {CORE, SRAM_DOMAIN, TX, RX, LINK}) hold_reset(d, true);
  run_for(2 * US);
  // release in a random order, as the PLLs lock one by one
  std::vector<Domain> order = {CORE, SRAM_DOMAIN, TX, RX, LINK};
  for (size_t i = order.size(); i > 1; i--) std::swap(order[i - 1], order[size_t(rng.range(0, int64_t(i - 1)))]);
  for (Domain d : order) {
    run_for(Time(rng.range(10, 400)) * NS);
    hold_reset(d, false);
  }
  run_for(1 * US);
  cmp.tolerate_link_noise = false;
  host.tolerate_bad = false;
}

void Bench::pulse_reset(Domain d, Time length) {
  hold_reset(d, true);
  run_for(length);
  hold_reset(d, false);
}

bool Bench::release_at(Domain d, size_t request, int clocks, Time timeout) {
  auto at = [&]() { return cmp.requests[request].rise + uint64_t(clocks); };
  if (!run_until([&]() { return cmp.requests.size() > request && cmp.clock >= at(); }, timeout,
                 "the release point of a reset"))
    return false;
  if (cmp.clock != at()) {
    ERROR("test sequence: the release point came %llu comparator clocks late",
          (unsigned long long)(cmp.clock - at()));
    return false;
  }
  hold_reset(d, false);
  return true;
}

// ---------------------------------------------------------------------------
// host access

bool Bench::wait_status(Time timeout) {
  uint64_t seen = host.status_count;
  return run_until([&]() { return host.status_count > seen; }, timeout, "a STATUS frame");
}

std::vector<uint32_t> Bench::read(const std::vector<uint16_t>& addresses, Time timeout) {
  int ticket = host.reg_read(addresses);
  std::vector<uint32_t> values(addresses.size(), 0xDEADBEEF);
  if (!run_until([&]() { return host.replies.count(ticket) != 0; }, timeout, "a REG_REPLY")) return values;
  auto& entries = host.replies[ticket];
  for (size_t i = 0; i < addresses.size() && i < entries.size(); i++) values[i] = entries[i].second;
  if (options.inject == "read" && !values.empty()) values[0] ^= 1;
  return values;
}

bool Bench::drain(Time timeout) {
  return run_until([&]() { return host.idle(); }, timeout, "the host to send its queued frames");
}

bool Bench::configure(uint16_t band_next) {
  // the host needs a first STATUS before it holds any credit
  if (!wait_status(400 * US)) return false;
  uint32_t mac_lo = uint32_t(options.board_mac[2]) << 24 | uint32_t(options.board_mac[3]) << 16 |
                    uint32_t(options.board_mac[4]) << 8 | options.board_mac[5];
  uint32_t mac_hi = uint32_t(options.board_mac[0]) << 8 | options.board_mac[1];
  write({{host::STATUS_PERIOD, options.status_period_us},
         {host::MAC_ADDR_LO, mac_lo},
         {host::MAC_ADDR_HI, mac_hi},
         {host::LINE_WATCHDOG, uint32_t(cmp.line_period * 3 / 2)},
         {host::PAUSE_LIMIT, 3000},
         {host::BAND_NEXT, band_next}});
  std::vector<uint32_t> v = read({host::STATUS_PERIOD, host::LINE_WATCHDOG, host::PAUSE_LIMIT, host::BAND_NEXT});
  if (v[0] != options.status_period_us || v[1] != uint32_t(cmp.line_period * 3 / 2) || v[2] != 3000 ||
      v[3] != band_next) {
    ERROR("settings read back as %u %u %u %u", v[0], v[1], v[2], v[3]);
    return false;
  }
  return true;
}

void Bench::prepare_reference() {
  std::filesystem::create_directories(options.data_dir);
  std::string tab = options.tab_file, set = options.set_file;
  if (tab.empty()) {
    const int32_t dc_re[4] = {60000, 30000, -15000, 8000};
    const int32_t dc_im[4] = {5000, -12000, 9000, -4000};
    tab = options.data_dir + "/synthetic_" + std::to_string(options.seed) + ".tab";
    stim::write_file(tab, stim::synthetic_tables(options.seed, dc_re, dc_im));
    if (set.empty()) {
      set = options.data_dir + "/synthetic_" + std::to_string(options.seed) + ".set";
      stim::write_settings(set, stim::default_settings(dc_re, dc_im));
    }
  }
  if (!stim::read_file(tab, table_image) || table_image.size() != 15680u * 18u) {
    ERROR("table file %s missing or not 15,680 words", tab.c_str());
    table_image.assign(15680u * 18u, 0);
  }
  settings_file = stim::read_settings(set);
  settings_writes.clear();
  for (auto& [name, value] : settings_file.entries) {
    int address = host::register_address(name);
    if (address < 0) {
      ERROR("settings file %s: unknown register %s", set.c_str(), name.c_str());
      continue;
    }
    if (address == host::CONTROL) {
      control = uint32_t(value);
      continue;
    }
    settings_writes.push_back({uint16_t(address), uint32_t(value)});
  }
  tables.reset(new d2db::Tables(d2db::load_tables(tab)));
  settings.reset(new d2db::Settings(d2db::load_settings(set)));
}

Bench::Band& Bench::render(uint16_t number, const std::vector<stim::Record>& records) {
  Band& b = bands[number];
  b.number = number;
  b.records = records;
  std::vector<d2db::Record> recs(records.size());
  for (size_t i = 0; i < records.size(); i++) std::memcpy(recs[i].bytes, records[i].data(), 16);
  d2db::BandResult r = d2db::render_band(*tables, *settings, recs);
  b.codes = r.codes;
  b.model_fault = r.fault;
  b.figures = r.figures;
  b.malformed = r.malformed;
  b.degenerate = r.degenerate;
  b.pieces = r.pieces;
  if (options.inject == "pixel" && !b.codes.empty()) b.codes[size_t(rng.range(0, int64_t(b.codes.size() - 1)))] ^= 4;
  return b;
}

bool Bench::load_tables(const std::map<int, host::Fault>& faults, bool expect_ok) {
  size_t refusals = host.refusals.size();
  uint32_t loads = read1(host::LOADS);
  host.load(table_image, settings_writes, faults);
  write({{host::CONTROL, control}});
  if (!drain(20 * 1000 * US)) return false;
  std::vector<uint32_t> v = read({host::LOADS, host::STATUS_REG});
  bool ok = v[0] == loads + 1 && (v[1] & 1) && host.refusals.size() == refusals;
  if (expect_ok && !ok) {
    ERROR("table load failed: LOADS %u to %u, STATUS 0x%x, %zu refusals", loads, v[0], v[1],
          host.refusals.size() - refusals);
    return false;
  }
  return ok;
}

uint64_t Bench::exact_lines() const {
  uint64_t n = 0;
  for (const BandPlan& p : cmp.plan) n += uint64_t(p.good);
  return n;
}

uint64_t Bench::faulted_lines() const {
  uint64_t n = 0;
  for (const BandPlan& p : cmp.plan) n += uint64_t(p.faulted);
  return n;
}

// Keys below the register space hold what the comparator has seen, so that
// LINES_SENT and LINES_FAULTED can be held against it.
constexpr int SEEN_EXACT = -1, SEEN_FAULTED = -2;

std::map<int, uint32_t> Bench::counters() {
  std::vector<uint16_t> a;
  for (int i = 0; i < host::COUNTER_COUNT; i++) a.push_back(uint16_t(host::COUNTER_BASE + i));
  std::vector<uint32_t> v = read(a);
  std::map<int, uint32_t> m;
  for (size_t i = 0; i < a.size(); i++) m[a[i]] = v[i];
  m[SEEN_EXACT] = uint32_t(exact_lines());
  m[SEEN_FAULTED] = uint32_t(faulted_lines());
  return m;
}

bool Bench::expect_counters(const std::map<int, uint32_t>& base, const std::map<int, int64_t>& delta,
                            const char* when) {
  std::map<int, uint32_t> now = counters();
  bool ok = true;
  for (auto& [address, value] : now)
    if (address >= 0 && value != (base.count(address) ? base.at(address) : 0))
      DEBUG("%s: %s +%u", when, host::counter_name(address), value - (base.count(address) ? base.at(address) : 0));

  // lines counted by the board against lines seen on the link
  if (base.count(SEEN_EXACT) && !cmp.tolerate_link_noise) {
    std::map<int, int64_t> lines = {{host::LINES_SENT, int64_t(now[SEEN_EXACT] - base.at(SEEN_EXACT))},
                                    {host::LINES_FAULTED, int64_t(now[SEEN_FAULTED] - base.at(SEEN_FAULTED))}};
    for (auto& [address, d] : lines) {
      int64_t got = int64_t(uint32_t(now[address] - base.at(address)));
      if (got != d) {
        ERROR("%s: counter %s changed by %lld, the link carried %lld such lines", when, host::counter_name(address),
              (long long)got, (long long)d);
        ok = false;
      }
    }
  }
  for (auto& [address, d] : delta) {
    int64_t got = int64_t(uint32_t(now[address] - (base.count(address) ? base.at(address) : 0)));
    if (options.inject == "counter") got++;
    if (got != d) {
      ERROR("%s: counter %s changed by %lld, expected %lld", when, host::counter_name(address), (long long)got,
            (long long)d);
      ok = false;
    }
  }
  return ok;
}

BandPlan& Bench::plan_band(uint16_t number, Expect expect) {
  BandPlan p;
  p.band = number;
  p.expect = expect;
  auto it = bands.find(number);
  if (it != bands.end() && !it->second.codes.empty()) p.pixels = it->second.codes.data();
  cmp.plan.push_back(p);
  return cmp.plan.back();
}

bool Bench::run_link(Time timeout) {
  if (!cmp.syncing && cmp.outstanding() == 0 && size_t(cmp.next_plan) < cmp.plan.size()) cmp.begin(cmp.start_delay);
  return run_until([&]() { return cmp.finished(); }, timeout, "every requested line");
}

bool Bench::dut_programn() const { return dut->programn_drive; }

void Bench::dut_phy_int(bool high) { dut->phy_int_n = high; }

int Bench::assertions_failed() const { return context->errorCount(); }

bool Bench::finish() {
  std::vector<uint32_t> v = read({host::MEMORY_CONFLICTS, host::ID});
  if (v[0] != 0) ERROR("MEMORY_CONFLICTS is %u", v[0]);
  if (context->gotError()) ERROR("%d simulation assertions failed (%%Error lines above)", context->errorCount());
  if (v[1] != 0xD2DB0001u) ERROR("ID reads 0x%08x at the end", v[1]);
  for (int g = 0; g < 2; g++)
    if (layers.waiting[g])
      ERROR("layer units: the %s has a layer-1 unit without its layer-0 unit at the end", g ? "pair" : "quad");
  if (layers.layer1_units || layers.between() || layers.aborts_layer1 || layers.aborts_plain)
    INFO("%s", layers.summary().c_str());
  if (cmp.crc_errors) ERROR("%llu link CRC errors", (unsigned long long)cmp.crc_errors);
  if (host.frames_bad) ERROR("%llu bad frames from the board", (unsigned long long)host.frames_bad);
  INFO("sram: %llu reads, %llu writes, %llu contentions", (unsigned long long)sram->reads,
       (unsigned long long)sram->writes, (unsigned long long)sram->contentions);
  INFO("link: %llu frames, %llu with format errors; host: %llu sent, %llu received", (unsigned long long)cmp.frames,
       (unsigned long long)cmp.format_errors, (unsigned long long)host.frames_sent,
       (unsigned long long)host.frames_received);
  for (size_t g = 0; g < sched.group_count(); g++)
    DEBUG("clock %s: %llu cycles, %.1f ppm at the end", sched.group(int(g)).name.c_str(),
          (unsigned long long)sched.group(int(g)).cycles, sched.ppm(int(g)));
  return Log::get().errors == 0;
}
