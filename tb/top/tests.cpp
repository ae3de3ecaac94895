#include "tests.hpp"

#include <algorithm>
#include <cstring>

#include "d2db/model.hpp"
#include "d2db/patterns.hpp"

using stim::Record;
using namespace host;

namespace {

Time line_time(const Bench& b) { return Time(double(b.cmp.line_period) * 1e9 / 60.0); }

// link time for a number of bands, with room for drift and start-up
Time link_timeout(const Bench& b, int bands) { return Time(double(line_time(b)) * 64 * bands * 1.1) + 2000 * US; }

bool start(Bench& b, bool load = true) {
  b.power_on_reset();
  if (!b.configure()) return false;
  return !load || b.load_tables();
}

std::vector<Record> short_band(Bench& b, uint64_t salt, int random = 16) {
  Rng r(b.options.seed * 1000 + salt);
  std::vector<Record> recs;
  stim::add_kinds(recs, r, 1);
  stim::add_random(recs, r, random);
  return recs;
}

// BAND_END CRC over the records of the band
uint32_t records_crc(const std::vector<Record>& recs) {
  Crc32 c;
  for (auto& r : recs) c.add(r.data(), 16);
  return c.result();
}

std::vector<std::vector<Record>> chunks(const std::vector<Record>& recs, size_t per) {
  std::vector<std::vector<Record>> out;
  for (size_t i = 0; i < recs.size(); i += per)
    out.emplace_back(recs.begin() + long(i), recs.begin() + long(std::min(recs.size(), i + per)));
  return out;
}

// send queued frames, then leave the binner time to finish the last band
bool settle(Bench& b, Time extra = 0) {
  if (!b.drain(8000 * US)) return false;
  b.run_for(std::max(extra, Time(b.options.settle_us * double(US))));
  return !b.timed_out;
}

// every band of the plan answered as its expectation says
bool check_plan(Bench& b) {
  bool ok = true;
  for (const BandPlan& p : b.cmp.plan) {
    int expected = p.lines - p.lost;
    if (p.frames > expected || p.frames < expected - p.optional) {
      ERROR("band %u: %d line frames, expected %d", p.band, p.frames, expected);
      ok = false;
    }
    if (p.expect == Expect::good && p.good != expected) ok = false;
    if (p.expect == Expect::fault && p.faulted != expected) ok = false;
    if (p.expect == Expect::good_then_fault && !p.saw_fault) {
      ERROR("band %u: expected the band to fault part way, every line was exact", p.band);
      ok = false;
    }
  }
  std::printf("%s", b.cmp.summary().c_str());
  return ok;
}

bool model_clean(Bench& b, uint16_t band) {
  if (b.bands[band].model_fault) {
    ERROR("test data: the model overflows a bin in band %u", band);
    return false;
  }
  return true;
}

uint32_t sum_pieces(Bench& b, std::initializer_list<uint16_t> list) {
  uint32_t n = 0;
  for (uint16_t band : list) n += b.bands[band].pieces;
  return n;
}

// Tri-tone in the reference and in the CONTROL value that every load ends
// with, and a layer-1 transmission drawn from the seed. A part is extreme
// one time in four, so that d_1 = sat18(t_1 - t_bg) saturates in some runs.
void use_tritone(Bench& b, Rng& r) {
  auto part = [&]() -> int32_t {
    if (r.chance(0.25)) return r.chance(0.5) ? 131071 : -131072;
    return int32_t(r.range(-131072, 131071));
  };
  b.settings->tfig1_re = part();
  b.settings->tfig1_im = part();
  b.settings->control |= 2;
  b.control |= 2;
  for (auto& [address, value] : b.settings_writes) {
    if (address == register_address("TFIG1_RE")) value = uint32_t(b.settings->tfig1_re);
    if (address == register_address("TFIG1_IM")) value = uint32_t(b.settings->tfig1_im);
  }
  INFO("tri-tone, t_1 = (%d, %d), t_bg = (%d, %d)", b.settings->tfig1_re, b.settings->tfig1_im, b.settings->tbg_re,
       b.settings->tbg_im);
}

void set_tritone(Bench& b, bool on) {
  b.settings->control = on ? b.settings->control | 2 : b.settings->control & ~2u;
  b.control = on ? b.control | 2 : b.control & ~2u;
}

// ---------------------------------------------------------------------------

bool test_id(Bench& b) {
  if (!start(b, false)) return false;
  std::vector<uint32_t> v = b.read({ID, VERSION, 0x0008, 0x00FF, 0x0400, 0x7FFF, STATUS_REG});
  bool ok = true;
  if (v[0] != 0xD2DB0001u) {
    ERROR("ID reads 0x%08x", v[0]);
    ok = false;
  }
  for (int i = 2; i <= 5; i++)
    if (v[size_t(i)] != 0xBAD0ADD5u) {
      ERROR("undefined address read 0x%08x, expected 0xBAD0ADD5", v[size_t(i)]);
      ok = false;
    }
  if (!((v[6] >> 2) & 1)) {
    ERROR("STATUS 0x%08x does not show the rx link with RXC running", v[6]);
    ok = false;
  }

  // read-only and read-write behaviour
  b.write({{ID, 0x12345678}, {PAUSE_LIMIT, 1234}});
  std::vector<uint32_t> w = b.read({ID, PAUSE_LIMIT});
  if (w[0] != 0xD2DB0001u || w[1] != 1234) {
    ERROR("after writes ID 0x%08x and PAUSE_LIMIT %u", w[0], w[1]);
    ok = false;
  }
  INFO("VERSION 0x%08x", v[1]);

  // MAC address, CONTROL and a setting read back
  std::vector<uint32_t> r = b.read({MAC_ADDR_LO, MAC_ADDR_HI, CONTROL, 0x0100});
  if (r[0] != 0xDB000001u || r[1] != 0x02D2u || r[2] != 0 || r[3] != 0) {
    ERROR("MAC_ADDR 0x%04x%08x, CONTROL 0x%x, DC_RE0 0x%x after reset", r[1], r[0], r[2], r[3]);
    ok = false;
  }

  // STATUS_PERIOD 0 stops the periodic STATUS
  b.write({{STATUS_PERIOD, 0}});
  b.run_for(20 * US);
  uint64_t statuses = b.host.status_count;
  b.run_for(200 * US);
  if (b.host.status_count != statuses) {
    ERROR("%llu STATUS frames with STATUS_PERIOD 0", (unsigned long long)(b.host.status_count - statuses));
    ok = false;
  }
  b.host.newest.time = b.now();
  b.write({{STATUS_PERIOD, b.options.status_period_us}});
  if (!b.wait_status(200 * US)) ok = false;

  // STATUS frames carry the same counters as the registers
  std::map<int, uint32_t> c = b.counters();
  if (c[RX_FRAMES] == 0) {
    ERROR("RX_FRAMES is zero after %llu frames", (unsigned long long)b.host.frames_sent);
    ok = false;
  }
  if (!b.wait_status(200 * US)) return false;
  const Status& s = b.host.newest;
  if (s.counters[RX_FCS_ERRORS - COUNTER_BASE] != c[RX_FCS_ERRORS] ||
      s.counters[MEMORY_CONFLICTS - COUNTER_BASE] != c[MEMORY_CONFLICTS]) {
    ERROR("STATUS counters disagree with REG_READ");
    ok = false;
  }
  return ok;
}

bool test_smoke(Bench& b) {
  if (!start(b)) return false;
  std::map<int, uint32_t> base = b.counters();
  b.render(0, short_band(b, 1));
  b.render(1, short_band(b, 2));
  if (!model_clean(b, 0) || !model_clean(b, 1)) return false;
  b.host.send_band(0, b.bands[0].records);
  b.host.send_band(1, b.bands[1].records);
  if (!settle(b)) return false;
  b.plan_band(0, Expect::good);
  b.plan_band(1, Expect::good);
  bool ok = b.run_link(link_timeout(b, 2));
  ok = check_plan(b) && ok;
  uint32_t figures = b.bands[0].figures + b.bands[1].figures;
  return b.expect_counters(base,
                           {{FIGURES_COUNT, figures},
                            {FIG_MALFORMED, b.bands[0].malformed + b.bands[1].malformed},
                            {FIG_DEGENERATE, b.bands[0].degenerate + b.bands[1].degenerate},
                            {PIECES, sum_pieces(b, {0, 1})},
                            {BANDS_RENDERED, 2},
                            {BAND_FAULTS, 0},
                            {RX_FCS_ERRORS, 0},
                            {RX_OVERFLOWS, 0},
                            {UNDERRUNS, 0},
                            {SYNC_LOST, 0}},
                           "smoke") &&
         ok;
}

// Comparator pauses inside the slack of a line, host pauses, and a third band
// that must wait for a free half behind the host's credits.
bool test_stalls(Bench& b) {
  b.cmp.line_period = 5200;
  if (!start(b)) return false;
  std::map<int, uint32_t> base = b.counters();
  for (uint16_t n = 0; n < 3; n++) {
    b.render(n, short_band(b, 10 + n, 40));
    if (!model_clean(b, n)) return false;
  }
  b.host.send_band(0, b.bands[0].records, {}, 7);
  b.host.send_band(1, b.bands[1].records, {}, 11);

  // host stalls while the first two bands go out
  for (int i = 0; i < 12 && !b.host.idle(); i++) {
    b.host.hold = true;
    b.run_for(Time(b.rng.range(5, 40)) * US);
    b.host.hold = false;
    b.run_for(Time(b.rng.range(5, 30)) * US);
  }
  if (!settle(b)) return false;
  for (uint16_t n = 0; n < 3; n++) b.plan_band(n, Expect::good);

  // pauses after some syncs, each ending inside the slack of its line
  uint64_t first = b.cmp.clock + uint64_t(b.cmp.start_delay) + 1;
  for (int line = 1; line < 3 * 64; line += int(b.rng.range(2, 9))) {
    if (line == 70 || line == 71) continue;
    uint64_t at = first + uint64_t(line) * uint64_t(b.cmp.line_period) + uint64_t(b.rng.range(10, 120));
    b.cmp.pauses.push_back({at, int(b.rng.range(20, 700))});
  }
  // one pause that starts mid-frame and holds the next line back
  b.cmp.pauses.push_back({first + 70 * uint64_t(b.cmp.line_period) + 4000, 1500});
  b.cmp.begin(b.cmp.start_delay);

  // the third band goes out while the first renders, behind the credits
  b.run_for(200 * US);
  b.host.send_band(2, b.bands[2].records, {}, 5);
  bool ok = b.run_link(link_timeout(b, 3));
  ok = check_plan(b) && ok;
  return b.expect_counters(base,
                           {{BANDS_RENDERED, 3},
                            {BAND_FAULTS, 0},
                            {RX_OVERFLOWS, 0},
                            {PAUSE_TIMEOUTS, 0},
                            {UNDERRUNS, 0}},
                           "stalls") &&
         ok;
}

// Bands 0 and 1 as rendered, both exact, with the dropped records counted
bool send_good_pair(Bench& b, const std::map<int, uint32_t>& base, int malformed, int degenerate,
                    const char* what) {
  b.host.send_band(0, b.bands[0].records);
  b.host.send_band(1, b.bands[1].records);
  if (!settle(b)) return false;
  b.plan_band(0, Expect::good);
  b.plan_band(1, Expect::good);
  bool ok = b.run_link(link_timeout(b, 2));
  ok = check_plan(b) && ok;
  return b.expect_counters(base,
                           {{FIG_MALFORMED, malformed},
                            {FIG_DEGENERATE, degenerate},
                            {FIGURES_COUNT, b.bands[0].figures + b.bands[1].figures},
                            {PIECES, sum_pieces(b, {0, 1})},
                            {BAND_FAULTS, 0},
                            {BANDS_RENDERED, 2}},
                           what) &&
         ok;
}

bool test_malformed(Bench& b) {
  if (!start(b)) return false;
  std::map<int, uint32_t> base = b.counters();
  Rng r(b.options.seed * 77);
  std::vector<Record> recs = short_band(b, 20, 8);
  int malformed = 0, degenerate = 0;
  stim::add_bad(recs, r, malformed, degenerate);
  // spread the bad records through the band
  for (size_t i = recs.size() - 1; i > 0; i--) std::swap(recs[i], recs[size_t(r.range(0, int64_t(i)))]);
  b.render(0, recs);
  b.render(1, short_band(b, 21));
  if (!model_clean(b, 0) || !model_clean(b, 1)) return false;
  int m = 0, d = 0;
  for (auto& rec : recs) {
    int c = stim::classify(rec, false);
    m += c == 1;
    d += c == 2;
  }
  if (m != malformed || d != degenerate || uint32_t(m) != b.bands[0].malformed ||
      uint32_t(d) != b.bands[0].degenerate) {
    ERROR("test data: %d/%d malformed and %d/%d degenerate by the testbench, %u and %u by the model", m,
          malformed, d, degenerate, b.bands[0].malformed, b.bands[0].degenerate);
    return false;
  }
  return send_good_pair(b, base, m, d, "malformed");
}

// Two short bands, each with records at the crossing bounds of every pair
// of side types and random gaps of the converging pairs, placed apart. The
// model decides which are malformed or degenerate and the pixels of the
// rest, and the testbench's own checks must agree with it.
bool test_sides_cross(Bench& b) {
  if (!start(b)) return false;
  std::map<int, uint32_t> base = b.counters();
  Rng r(b.options.seed * 53);
  int malformed = 0, degenerate = 0;
  for (uint16_t n = 0; n < 2; n++) {
    std::vector<Record> recs = short_band(b, 40 + n, 8);
    stim::add_crossings(recs, r);
    for (size_t i = recs.size() - 1; i > 0; i--) std::swap(recs[i], recs[size_t(r.range(0, int64_t(i)))]);
    b.render(n, recs);
    if (!model_clean(b, n)) return false;

    // the testbench against the model
    int m = 0, d = 0;
    for (const Record& rec : recs) {
      int c = stim::classify(rec, false);
      m += c == 1;
      d += c == 2;
    }
    INFO("band %u: %zu records, %d malformed, %d degenerate, %zu rendered in %u pieces", n, recs.size(), m, d,
         recs.size() - size_t(m + d), b.bands[n].pieces);
    if (uint32_t(m) != b.bands[n].malformed || uint32_t(d) != b.bands[n].degenerate) {
      ERROR("test data: band %u has %d malformed and %d degenerate records by the testbench, %u and %u by the model",
            n, m, d, b.bands[n].malformed, b.bands[n].degenerate);
      return false;
    }
    malformed += m;
    degenerate += d;
  }

  return send_good_pair(b, base, malformed, degenerate, "sides cross");
}

// A BAND_BEGIN lost to a bad FCS: the band becomes a placeholder and only
// its own lines fault.
bool test_begin_lost(Bench& b) {
  if (!start(b)) return false;
  std::map<int, uint32_t> base = b.counters();
  b.render(0, short_band(b, 30));
  b.render(1, short_band(b, 31));
  if (!model_clean(b, 1)) return false;
  Fault bad;
  bad.bad_fcs = true;
  b.host.send_band(0, b.bands[0].records, {{0, bad}});
  int band0_messages = int((b.bands[0].records.size() + 89) / 90) + 1;
  b.host.send_band(1, b.bands[1].records);
  if (!settle(b)) return false;
  b.plan_band(0, Expect::fault);
  b.plan_band(1, Expect::good);
  bool ok = b.run_link(link_timeout(b, 2));
  ok = check_plan(b) && ok;
  return b.expect_counters(base,
                           {{RX_FCS_ERRORS, 1},
                            {BAND_SKIPPED, 1},
                            {STRAY_MESSAGES, band0_messages},
                            {BAND_DUPLICATES, 0},
                            {BAND_FAULTS, 1},
                            {BANDS_RENDERED, 1}},
                           "begin lost") &&
         ok;
}

// A BAND_BEGIN sent again mid-band, again after the end, and duplicated on
// the wire with its own hfn: three counted duplicates, no fault.
bool test_begin_repeated(Bench& b) {
  if (!start(b)) return false;
  std::map<int, uint32_t> base = b.counters();
  b.render(0, short_band(b, 40, 60));
  b.render(1, short_band(b, 41));
  if (!model_clean(b, 0) || !model_clean(b, 1)) return false;

  const std::vector<Record>& r0 = b.bands[0].records;
  auto parts = chunks(r0, 30);
  b.host.band_begin(0);
  for (size_t i = 0; i < parts.size(); i++) {
    b.host.figures(0, uint16_t(b.host.protocol.first_seq + i), parts[i]);
    if (i == 0) b.host.band_begin(0);
  }
  b.host.band_end(0, uint32_t(r0.size()), records_crc(r0), uint16_t(parts.size()));
  b.host.band_begin(0);
  Fault twice;
  twice.repeat = true;
  b.host.send_band(1, b.bands[1].records, {{0, twice}});
  if (!settle(b)) return false;
  b.plan_band(0, Expect::good);
  b.plan_band(1, Expect::good);
  bool ok = b.run_link(link_timeout(b, 2));
  ok = check_plan(b) && ok;
  return b.expect_counters(base,
                           {{BAND_DUPLICATES, 3},
                            {BAND_SKIPPED, 0},
                            {BAND_FAULTS, 0},
                            {STRAY_MESSAGES, 0},
                            {BANDS_RENDERED, 2}},
                           "begin repeated") &&
         ok;
}

// Table, load and settings writes while a band renders are refused and
// counted, and the pixels of both bands keep the old tables.
bool test_table_write_refused(Bench& b) {
  if (!start(b)) return false;
  std::map<int, uint32_t> base = b.counters();
  b.render(0, short_band(b, 50));
  b.render(1, short_band(b, 51));
  if (!model_clean(b, 0) || !model_clean(b, 1)) return false;
  b.host.send_band(0, b.bands[0].records);
  b.host.send_band(1, b.bands[1].records);
  if (!settle(b)) return false;
  b.plan_band(0, Expect::good);
  b.plan_band(1, Expect::good);
  b.cmp.begin(b.cmp.start_delay);
  if (!b.run_until([&]() { return b.cmp.frames >= 2; }, 3 * line_time(b) + 500 * US, "the first lines of band 0"))
    return false;

  size_t refusals = b.host.refusals.size();
  uint16_t hfn_load = b.host.next_hfn();
  b.host.load_begin();
  uint16_t hfn_table = b.host.next_hfn();
  std::vector<uint8_t> body = {0, 20, 20, 4};
  body.resize(4 + 4 * 18, 0);  // four zero words in the middle of the type-0 table
  b.host.queue(TABLE_WRITE, 0, 0, body, "TABLE_WRITE mid-band");
  uint16_t hfn_weight = b.host.next_hfn();
  b.write({{0x0110, 1}});  // WEIGHT0
  if (!b.run_until([&]() { return b.host.refusals.size() >= refusals + 3; }, 300 * US, "three REFUSED replies"))
    return false;
  bool ok = true;
  const uint8_t types[3] = {LOAD_BEGIN, TABLE_WRITE, REG_WRITE};
  const uint16_t hfns[3] = {hfn_load, hfn_table, hfn_weight};
  for (int i = 0; i < 3; i++) {
    const Refusal& r = b.host.refusals[refusals + size_t(i)];
    if (r.type != types[i] || r.hfn != hfns[i]) {
      ERROR("REFUSED %d names type 0x%02x hfn %u, expected 0x%02x hfn %u", i, r.type, r.hfn, types[i], hfns[i]);
      ok = false;
    }
  }
  ok = b.run_link(link_timeout(b, 2)) && ok;
  ok = check_plan(b) && ok;
  std::vector<uint32_t> status = b.read({STATUS_REG});
  if (!(status[0] & 1) || (status[0] & 2)) {
    ERROR("STATUS 0x%08x after refused writes: tables must stay valid and no load open", status[0]);
    ok = false;
  }
  return b.expect_counters(base,
                           {{REFUSED_COUNT, 3}, {LOAD_FAILURES, 0}, {LOADS, 0}, {BAND_FAULTS, 0}, {BANDS_RENDERED, 2}},
                           "table write refused") &&
         ok;
}

// One TABLE_WRITE frame lost: the load fails, rendering is blocked and the
// band waiting for it faults. A second load then works.
bool test_table_frame_lost(Bench& b) {
  if (!start(b, false)) return false;
  std::map<int, uint32_t> base = b.counters();
  Fault bad;
  bad.bad_fcs = true;
  size_t refusals = b.host.refusals.size();
  b.load_tables({{37, bad}}, false);
  bool ok = true;
  std::vector<uint32_t> status = b.read({STATUS_REG});
  if (status[0] & 1) {
    ERROR("STATUS 0x%08x shows valid tables after a failed load", status[0]);
    ok = false;
  }
  bool load_end_refused = false;
  for (size_t i = refusals; i < b.host.refusals.size(); i++) load_end_refused |= b.host.refusals[i].type == LOAD_END;
  if (!load_end_refused) {
    ERROR("no REFUSED reply for the mismatching LOAD_END");
    ok = false;
  }
  ok = b.expect_counters(base, {{LOAD_FAILURES, 1}, {LOADS, 0}, {RX_FCS_ERRORS, 1}}, "failed load") && ok;

  // a band loaded now must not render
  b.render(0, short_band(b, 60));
  b.host.send_band(0, b.bands[0].records);
  if (!settle(b)) return false;
  b.plan_band(0, Expect::fault);
  ok = b.run_link(link_timeout(b, 1)) && ok;

  // reload and render
  ok = b.load_tables() && ok;
  b.render(1, short_band(b, 61));
  if (!model_clean(b, 1)) return false;
  b.host.send_band(1, b.bands[1].records);
  if (!settle(b)) return false;
  b.plan_band(1, Expect::good);
  ok = b.run_link(link_timeout(b, 1)) && ok;
  ok = check_plan(b) && ok;
  return b.expect_counters(base, {{LOAD_FAILURES, 1}, {LOADS, 1}, {BANDS_RENDERED, 1}},
                           "table frame lost") &&
         ok;
}

// A wide sync that reaches the board as a narrow one costs its own band only.
bool test_wide_sync_lost(Bench& b) {
  if (!start(b)) return false;
  std::map<int, uint32_t> base = b.counters();
  for (uint16_t n = 0; n < 3; n++) {
    b.render(n, short_band(b, 70 + n));
    if (!model_clean(b, n)) return false;
  }
  b.host.send_band(0, b.bands[0].records);
  b.host.send_band(1, b.bands[1].records);
  if (!settle(b)) return false;
  b.plan_band(0, Expect::good);
  // with no band open the board ignores the narrow syncs or faults them
  BandPlan& lost = b.plan_band(1, Expect::fault);
  lost.wide_as_narrow = true;
  lost.loose_numbering = true;
  b.plan_band(2, Expect::good);
  b.cmp.begin(b.cmp.start_delay);
  b.run_for(300 * US);
  b.host.send_band(2, b.bands[2].records);
  bool ok = b.run_link(link_timeout(b, 3));
  ok = check_plan(b) && ok;
  return b.expect_counters(base, {{BANDS_RENDERED, 2}}, "wide sync lost") &&
         ok;
}

// A narrow sync lost: the line watchdog faults the rest of the band.
bool test_sync_lost(Bench& b) {
  if (!start(b)) return false;
  std::map<int, uint32_t> base = b.counters();
  for (uint16_t n = 0; n < 2; n++) {
    b.render(n, short_band(b, 80 + n));
    if (!model_clean(b, n)) return false;
  }
  b.host.send_band(0, b.bands[0].records);
  b.host.send_band(1, b.bands[1].records);
  if (!settle(b)) return false;
  BandPlan& p = b.plan_band(0, Expect::good_then_fault);
  p.lost_lines.insert(20);
  p.loose_numbering = true;
  b.plan_band(1, Expect::good);
  bool ok = b.run_link(link_timeout(b, 2));
  ok = check_plan(b) && ok;
  const BandPlan& r = b.cmp.plan[0];
  if (r.good > 20) {
    ERROR("band 0 sent %d exact lines, at most the 20 before the lost sync may be exact", r.good);
    ok = false;
  }
  return b.expect_counters(base, {{SYNC_LOST, 1}, {BAND_FAULTS, 1}, {BANDS_RENDERED, 1}},
                           "sync lost") &&
         ok;
}

// A pause held past PAUSE_LIMIT faults the band; the next band is exact.
bool test_pause_timeout(Bench& b) {
  if (!start(b)) return false;
  std::map<int, uint32_t> base = b.counters();
  for (uint16_t n = 0; n < 2; n++) {
    b.render(n, short_band(b, 90 + n));
    if (!model_clean(b, n)) return false;
  }
  b.host.send_band(0, b.bands[0].records);
  b.host.send_band(1, b.bands[1].records);
  if (!settle(b)) return false;
  b.plan_band(0, Expect::good_then_fault);
  b.plan_band(1, Expect::good);
  uint64_t first = b.cmp.clock + uint64_t(b.cmp.start_delay) + 1;
  b.cmp.pauses.push_back({first + 12 * uint64_t(b.cmp.line_period) + 50, 3600});
  b.cmp.begin(b.cmp.start_delay);
  bool ok = b.run_link(link_timeout(b, 2));
  ok = check_plan(b) && ok;
  return b.expect_counters(base, {{PAUSE_TIMEOUTS, 1}, {BAND_FAULTS, 1}, {BANDS_RENDERED, 1}},
                           "pause timeout") &&
         ok;
}

// Sequence gap and BAND_END mismatch each fault their own band.
bool test_band_errors(Bench& b) {
  if (!start(b)) return false;
  std::map<int, uint32_t> base = b.counters();
  for (uint16_t n = 0; n < 3; n++) {
    b.render(n, short_band(b, 100 + n, 100));
    if (!model_clean(b, 2)) return false;
  }
  Fault lose;
  lose.lose = true;
  b.host.send_band(0, b.bands[0].records, {{2, lose}}, 40);  // second FIGURES never arrives

  const std::vector<Record>& r1 = b.bands[1].records;
  auto parts = chunks(r1, 90);
  b.host.band_begin(1);
  for (size_t i = 0; i < parts.size(); i++) b.host.figures(1, uint16_t(b.host.protocol.first_seq + i), parts[i]);
  b.host.band_end(1, uint32_t(r1.size()), records_crc(r1) ^ 1, uint16_t(parts.size()));
  if (!settle(b)) return false;
  b.plan_band(0, Expect::fault);
  b.plan_band(1, Expect::fault);
  b.plan_band(2, Expect::good);
  b.cmp.begin(b.cmp.start_delay);
  b.run_for(200 * US);
  b.host.send_band(2, b.bands[2].records);
  bool ok = b.run_link(link_timeout(b, 3));
  ok = check_plan(b) && ok;
  return b.expect_counters(base,
                           {{BAND_SEQ_ERRORS, 1},
                            {BAND_END_ERRORS, 1},
                            {BAND_FAULTS, 2},
                            {BANDS_RENDERED, 1}},
                           "band errors") &&
         ok;
}

// A FIGURES frame cut short with a good FCS, and a band whose END never
// comes before the next BEGIN.
bool test_band_truncated(Bench& b) {
  if (!start(b)) return false;
  std::map<int, uint32_t> base = b.counters();
  for (uint16_t n = 0; n < 3; n++) {
    b.render(n, short_band(b, 110 + n, 60));
    if (!model_clean(b, 2)) return false;
  }
  Fault cut;
  cut.truncate = 8 + 4 + 16 * 7 + 5;  // seven records and part of the eighth
  b.host.send_band(0, b.bands[0].records, {{1, cut}}, 30);
  Fault lose;
  lose.lose = true;
  int messages1 = int((b.bands[1].records.size() + 89) / 90);
  b.host.send_band(1, b.bands[1].records, {{1 + messages1, lose}});
  b.host.send_band(2, b.bands[2].records);
  if (!settle(b)) return false;
  b.plan_band(0, Expect::fault);
  b.plan_band(1, Expect::fault);
  b.plan_band(2, Expect::good);
  bool ok = b.run_link(link_timeout(b, 3));
  ok = check_plan(b) && ok;
  return b.expect_counters(base, {{BAND_MISSING_END, 1}, {BAND_FAULTS, 2}, {BANDS_RENDERED, 1}},
                           "band truncated") &&
         ok;
}

// ---------------------------------------------------------------------------
// resets of one domain in mid-traffic

struct ResetCase {
  Domain domain;
  const char* name;
};

// Bands 0 and 1 are in flight when the reset comes; band 2 is sent after it
// and must be exact. Lines are never corrupt. What each band must show
// follows the reset rules of the SRAM controller and link specifications.
bool reset_test(Bench& b, Domain domain) {
  if (!start(b)) return false;
  for (uint16_t n = 0; n < 3; n++) {
    b.render(n, short_band(b, 120 + n, 40));
    if (!model_clean(b, n)) return false;
  }
  std::map<int, uint32_t> base = b.counters();
  b.host.send_band(0, b.bands[0].records);
  if (!settle(b)) return false;

  // rendering band, loading band
  Expect e0 = Expect::any, e1 = Expect::any;
  if (domain == TX) e0 = e1 = Expect::good;
  if (domain == RX) e0 = Expect::good;
  if (domain == SRAM_DOMAIN) e0 = Expect::good_then_fault;
  if (domain == LINK) e1 = Expect::good;
  b.plan_band(0, e0).loose_numbering = true;
  b.plan_band(1, e1).loose_numbering = true;
  b.plan_band(2, Expect::good);
  b.cmp.begin(b.cmp.start_delay);

  // band 1 is on the wire when the reset comes
  b.run_until([&]() { return b.cmp.frames >= 20; }, 30 * line_time(b), "line 20 of band 0");
  b.host.send_band(1, b.bands[1].records, {}, 10);
  b.run_for(Time(b.rng.range(5, 40)) * US);
  Time length = Time(b.rng.range(200, 3000)) * NS;
  if (domain == RX) {
    // the wire falls idle, then a frame goes out inside the reset
    b.host.hold = true;
    b.run_until([&]() { return b.host.wire_idle(); }, 50 * US, "the wire to fall idle");
    length = std::max(length, Time(1500) * NS);
  }
  INFO("reset of %s for %.2f us", domain == CORE ? "core" : domain == SRAM_DOMAIN ? "sram" : domain == TX ? "tx"
                                  : domain == RX ? "rx" : "link", double(length) / US);
  b.hold_reset(domain, true);
  if (domain == TX) b.host.tolerate_bad = true;
  if (domain == RX) {
    // A read of VERSION that the board must drop; a reply to it matches no
    // read of the host and fails the test.
    b.run_for(100 * NS);
    std::vector<uint8_t> body;
    for (int i = 0; i < 19; i++) put16(body, VERSION);
    b.host.send_direct(REG_READ, body);
  }
  b.run_for(length);

  // An access right at the release. The link's decoder must ignore a sync
  // until the pair has been low for 68 clocks, so that one gets no frame.
  if (domain == LINK) b.cmp.force_sync_now(Comparator::Forced::ignored);
  b.hold_reset(domain, false);
  b.host.hold = false;
  if (domain == RX) b.host.start_now();
  bool ok = true;
  std::vector<uint32_t> id = b.read({ID});
  if (id[0] != 0xD2DB0001u) {
    ERROR("ID reads 0x%08x after the reset", id[0]);
    ok = false;
  }
  b.host.tolerate_bad = false;
  if (domain == LINK) {
    b.run_for(2 * line_time(b));
    b.cmp.tolerate_link_noise = false;
  }
  if (domain == CORE) {
    // the core reset clears the settings and the table valid flag
    ok = b.configure(2) && ok;
    ok = b.load_tables() && ok;
  }
  if (!settle(b)) return false;
  b.host.send_band(2, b.bands[2].records);
  ok = b.run_link(link_timeout(b, 3)) && ok;
  ok = check_plan(b) && ok;
  std::map<int, uint32_t> now = b.counters();
  if (domain == LINK && now[SYNC_LOST] == base[SYNC_LOST]) {
    ERROR("the link reset raised no SYNC_LOST");
    ok = false;
  }
  if (domain == SRAM_DOMAIN && now[BAND_FAULTS] == base[BAND_FAULTS]) {
    ERROR("the sram reset faulted no band");
    ok = false;
  }
  return ok;
}

bool test_reset_core(Bench& b) { return reset_test(b, CORE); }
bool test_reset_sram(Bench& b) { return reset_test(b, SRAM_DOMAIN); }
bool test_reset_tx(Bench& b) { return reset_test(b, TX); }
bool test_reset_rx(Bench& b) { return reset_test(b, RX); }
bool test_reset_link(Bench& b) { return reset_test(b, LINK); }

// The reset falls 20 to 600 bytes into a REG_WRITE of 201 entries and rises
// 1 to 100 byte times later, with more than 500 bytes of the frame still to
// come on the wire. The first 200 entries write ID with values whose bytes
// read as preambles and delimiters, the last one LINE_WATCHDOG. The cut
// frame must be dropped whole and without a count, and the frames after it
// taken. Six draws per run.
bool reset_in_frame_test(Bench& b, Domain domain) {
  if (!start(b, false)) return false;
  const char* name = domain == CORE ? "core" : "rx";
  const uint32_t watchdog_reset = 15360;
  bool ok = true;
  for (int draw = 0; draw < 6 && !b.timed_out; draw++) {
    // A core reset cuts a board frame on the wire with TX_ER, so the
    // periodic STATUS is stopped to keep the wire quiet across it. The host
    // then sends without credits, as they come with the STATUS.
    if (domain == CORE) {
      b.write({{STATUS_PERIOD, 0}});
      b.host.credits_enabled = false;
    }
    uint32_t watchdog = b.read1(LINE_WATCHDOG);
    std::map<int, uint32_t> base = b.counters();

    // the draw
    std::vector<std::pair<uint16_t, uint32_t>> writes;
    int delimiters = 0;
    for (int i = 0; i < 200; i++) {
      bool all = b.rng.chance(0.5);
      delimiters += all;
      writes.push_back({ID, all ? 0xD5D5D5D5u : 0x555555D5u});
    }
    writes.push_back({LINE_WATCHDOG, 100});
    size_t into = size_t(b.rng.range(20, 600));
    int held = int(b.rng.range(1, 100));
    INFO("draw %d: %s reset from byte %zu of the REG_WRITE for %d byte times, %d of 200 ID entries 0xD5D5D5D5",
         draw, name, into, held, delimiters);

    // the reset inside the frame
    uint64_t sent = b.host.frames_sent;
    b.write(writes);
    if (!b.run_until([&]() { return b.host.frames_sent > sent && b.host.wire_sent() >= into; }, 400 * US,
                     "the REG_WRITE to reach the reset point"))
      return false;
    b.hold_reset(domain, true);
    b.run_for(Time(held) * 8 * NS);
    if (b.host.wire_left() <= 500) {
      ERROR("test sequence: %zu bytes of the REG_WRITE left at the release, expected more than 500",
            b.host.wire_left());
      return false;
    }
    b.hold_reset(domain, false);
    if (!b.run_until([&]() { return b.host.wire_idle(); }, 20 * US, "the end of the REG_WRITE")) return false;

    // the next frame after the minimum gap
    std::vector<uint32_t> v = b.read({LINE_WATCHDOG, ID});
    uint32_t expected = domain == CORE ? watchdog_reset : watchdog;
    if (v[0] != expected) {
      ERROR("draw %d: LINE_WATCHDOG reads %u after the %s reset, expected %u", draw, v[0], name, expected);
      ok = false;
    }
    if (v[1] != 0xD2DB0001u) {
      ERROR("draw %d: ID reads 0x%08x after the %s reset", draw, v[1], name);
      ok = false;
    }

    // The core reset clears every counter. RX_FRAMES counts the two reads
    // after the rx reset; a read's own frame shows in it or not alike for
    // both reads, so the difference holds either way.
    std::map<int, int64_t> delta;
    for (int address = COUNTER_BASE; address < COUNTER_BASE + COUNTER_COUNT; address++)
      if (std::strcmp(counter_name(address), "?") != 0 && address != TX_FRAMES) delta[address] = 0;
    if (domain == CORE)
      delta.erase(RX_FRAMES);
    else
      delta[RX_FRAMES] = 2;
    std::string when = "draw " + std::to_string(draw) + ", after the " + name + " reset inside a REG_WRITE";
    if (domain == CORE) base.clear();
    ok = b.expect_counters(base, delta, when.c_str()) && ok;
  }
  return ok;
}

bool test_reset_rx_in_frame(Bench& b) { return reset_in_frame_test(b, RX); }
bool test_reset_core_in_frame(Bench& b) { return reset_in_frame_test(b, CORE); }

// RXC stops in the middle of a FIGURES frame of band 1
bool test_rxc_stop(Bench& b) {
  if (!start(b)) return false;
  std::map<int, uint32_t> base = b.counters();
  for (uint16_t n = 0; n < 3; n++) {
    b.render(n, short_band(b, 130 + n, 60));
    if (!model_clean(b, n)) return false;
  }
  b.host.send_band(0, b.bands[0].records);
  if (!settle(b)) return false;
  b.plan_band(0, Expect::good);
  b.plan_band(1, Expect::fault);
  b.plan_band(2, Expect::good);
  b.cmp.begin(b.cmp.start_delay);
  b.run_until([&]() { return b.cmp.frames >= 10; }, 20 * line_time(b), "line 10 of band 0");
  b.host.send_band(1, b.bands[1].records, {}, 30);
  b.run_until([&]() { return b.host.pending() <= 2; }, 2000 * US, "band 1 to be on the wire");
  b.run_for(3 * US);
  INFO("RXC stops");
  b.sched.stop(b.g_rx);
  b.host.abort_wire();
  b.run_for(50 * US);
  b.sched.start(b.g_rx, 0);
  INFO("RXC runs again");

  // The rx domain stays in reset until RXC has run for a while, and a frame
  // in that time is dropped, so the host asks again, as a host would.
  bool ok = true;
  // A reply answers the oldest read with its addresses, so it may land on
  // an earlier attempt of the same read.
  std::vector<uint32_t> s;
  std::vector<int> tickets;
  auto answered = [&]() {
    for (int t : tickets)
      if (b.host.replies.count(t)) return t;
    return -1;
  };
  for (int attempt = 0; attempt < 5 && answered() < 0; attempt++) {
    tickets.push_back(b.host.reg_read({STATUS_REG}));
    b.run_until([&]() { return answered() >= 0; }, 100 * US, nullptr);
  }
  if (answered() >= 0) s.push_back(b.host.replies[answered()][0].second);
  if (s.empty()) {
    ERROR("no REG_REPLY in five reads after RXC restarted");
    return false;
  }
  if (!((s[0] >> 2) & 1)) {
    ERROR("STATUS 0x%08x: rx link not back after RXC restarts", s[0]);
    ok = false;
  }
  b.host.send_band(2, b.bands[2].records);
  ok = b.run_link(link_timeout(b, 3)) && ok;
  ok = check_plan(b) && ok;
  return b.expect_counters(base, {{BAND_FAULTS, 1}, {BANDS_RENDERED, 2}}, "rxc stop") && ok;
}

// Worst-density bands back to back at the real line period. By default
// 2 x 2 contacts on a 4-pixel pitch, abutting 4 x 4 squares and abutting
// 45-degree parallelograms; --patterns names model patterns instead, and
// each then gets three bands at three offsets against the bin grid.
bool test_worst_density(Bench& b) {
  b.cmp.line_period = 10240;
  struct Band {
    d2db::Pattern pattern;
    int x, y;
  };
  std::vector<Band> plan;
  if (b.options.patterns.empty()) {
    plan = {{d2db::Pattern::contacts, 0, 0}, {d2db::Pattern::squares, 5, 3}, {d2db::Pattern::slant_pos, 10, 6}};
  } else {
    std::string list = b.options.patterns + ",";
    for (size_t at = 0, comma; (comma = list.find(',', at)) != std::string::npos; at = comma + 1) {
      d2db::Pattern pattern;
      if (!d2db::parse_pattern(list.substr(at, comma - at), pattern)) {
        ERROR("--patterns: no model pattern named '%s'", list.substr(at, comma - at).c_str());
        return false;
      }
      for (auto [x, y] : {std::pair<int, int>{0, 0}, {17, 43}, {96, 160}}) plan.push_back({pattern, x, y});
    }
  }
  if (b.options.tritone) set_tritone(b, true);
  if (!start(b)) return false;
  std::map<int, uint32_t> base = b.counters();
  uint16_t count = uint16_t(plan.size());
  for (uint16_t n = 0; n < count; n++) {
    std::vector<d2db::Record> model_records = d2db::worst_density_band(plan[n].pattern, plan[n].x, plan[n].y);
    std::vector<Record> recs(model_records.size());
    for (size_t i = 0; i < recs.size(); i++) std::memcpy(recs[i].data(), model_records[i].bytes, 16);
    b.render(n, recs);
    if (!model_clean(b, n)) return false;
    INFO("band %u: %s at (%d, %d) q, %zu figures, %u pieces", n, d2db::pattern_name(plan[n].pattern), plan[n].x,
         plan[n].y, recs.size(), b.bands[n].pieces);
  }
  b.host.send_band(0, b.bands[0].records);
  b.host.send_band(1, b.bands[1].records);
  if (!settle(b, 3000 * US)) return false;
  for (uint16_t n = 0; n < count; n++) b.plan_band(n, Expect::good);
  b.cmp.begin(b.cmp.start_delay);
  for (uint16_t n = 2; n < count; n++) b.host.send_band(n, b.bands[n].records);
  bool ok = b.run_link(link_timeout(b, count));
  ok = check_plan(b) && ok;
  return b.expect_counters(base,
                           {{BANDS_RENDERED, count},
                            {BAND_FAULTS, 0},
                            {RX_OVERFLOWS, 0},
                            {UNDERRUNS, 0},
                            {BIN_OVERFLOWS, 0},
                            {FIG_MALFORMED, 0}},
                           "worst density") &&
         ok;
}

// ---------------------------------------------------------------------------
// tri-tone enable and a link reset between bands

// STATUS bits 7:4 polled until they satisfy done; what is null for a wait
// that may run out without an error
bool wait_half_states(Bench& b, const std::function<bool(uint32_t)>& done, int polls, const char* what) {
  for (int i = 0; i < polls && !b.timed_out; i++) {
    if (done((b.read1(STATUS_REG) >> 4) & 0xF)) return true;
    b.run_for(20 * US);
  }
  if (what) ERROR("%s", what);
  return false;
}

// both halves free
bool wait_halves_free(Bench& b) {
  return wait_half_states(b, [](uint32_t states) { return states == 0; }, 200, "a band half is still busy");
}

// A CONTROL write that changes bit 1 while a half is loading, ready or
// rendering must be refused with reason 1 and leave CONTROL as it was. The host pads a message by repeating its last
// entry, so CONTROL goes first and a PAUSE_LIMIT write fills the message;
// that one must still be carried out.
bool refused_control_write(Bench& b, uint32_t value, uint32_t before, uint32_t pause_limit) {
  bool ok = true;
  uint32_t status = b.read1(STATUS_REG);
  if (((status >> 4) & 0xF) == 0) {
    ERROR("test sequence: both halves free (STATUS 0x%08x) before the CONTROL write", status);
    ok = false;
  }
  size_t refusals = b.host.refusals.size();
  uint16_t hfn = b.host.next_hfn();
  b.write({{CONTROL, value}, {PAUSE_LIMIT, pause_limit}});
  if (!b.run_until([&]() { return b.host.refusals.size() > refusals; }, 300 * US, "a REFUSED reply")) {
    ok = false;
  } else {
    const Refusal& r = b.host.refusals[refusals];
    if (r.type != REG_WRITE || r.reason != 1 || r.hfn != hfn) {
      ERROR("REFUSED names type 0x%02x reason %u hfn %u, expected 0x%02x reason 1 hfn %u", r.type, r.reason, r.hfn,
            REG_WRITE, hfn);
      ok = false;
    }
  }
  std::vector<uint32_t> v = b.read({CONTROL, STATUS_REG, PAUSE_LIMIT});
  if ((v[0] & 3) != before) {
    ERROR("CONTROL reads 0x%x after a refused write of 0x%x, was 0x%x", v[0], value, before);
    ok = false;
  }
  if (v[2] != pause_limit) {
    ERROR("PAUSE_LIMIT reads %u, the entries after a refused CONTROL write wrote %u", v[2], pause_limit);
    ok = false;
  }
  if (((v[1] >> 4) & 0xF) == 0) {
    ERROR("test sequence: both halves free (STATUS 0x%08x) after the refused write", v[1]);
    ok = false;
  }
  return ok;
}

// The tri-tone mode written while band 0 loads with nothing rendering, and
// while a band renders, is refused; written with both halves free it takes
// effect. Layer-1 figures show which value the decoder uses: malformed
// while tri-tone is off, rendered at t_1 while it is on.
bool test_tritone_refused(Bench& b) {
  if (!start(b)) return false;
  std::map<int, uint32_t> base = b.counters();
  Rng r(b.options.seed * 59);
  auto with_layer1 = [&](uint64_t salt) {
    std::vector<Record> recs = short_band(b, salt);
    for (int i = 0; i < 6; i++) {
      int64_t x = r.range(0, stim::STRIPE_Q - 20 * stim::PX), y = r.range(-4 * stim::PX, stim::BAND_Q);
      Record layer1 = stim::record(x, x + r.range(1, 12 * stim::PX), y, y + r.range(1, 12 * stim::PX), stim::VERT,
                                   stim::VERT, 1);
      if (stim::classify(layer1, false) != 1 || stim::classify(layer1, true) != 0)
        ERROR("test data: a layer-1 record that tri-tone does not decide");
      recs.push_back(layer1);
    }
    return recs;
  };
  b.render(0, with_layer1(140));
  b.render(1, with_layer1(141));

  // band 2 renders with tri-tone on, layer 1 at its own transmission
  d2db::Settings off = *b.settings, on = *b.settings;
  on.control |= 2;
  *b.settings = on;
  b.render(2, with_layer1(142));
  *b.settings = off;
  for (uint16_t n = 0; n < 3; n++)
    if (!model_clean(b, n)) return false;
  uint32_t malformed = b.bands[0].malformed + b.bands[1].malformed + b.bands[2].malformed;

  // refused while band 0 loads, before its BAND_END
  const std::vector<Record>& first = b.bands[0].records;
  auto parts = chunks(first, 30);
  b.host.band_begin(0);
  b.host.figures(0, b.host.protocol.first_seq, parts[0]);
  if (!b.drain(2000 * US)) return false;
  bool ok = refused_control_write(b, b.control | 2, b.control & 3, 3003);
  for (size_t i = 1; i < parts.size(); i++) b.host.figures(0, uint16_t(b.host.protocol.first_seq + i), parts[i]);
  b.host.band_end(0, uint32_t(first.size()), records_crc(first), uint16_t(parts.size()));

  // refused while band 0 renders; band 1 is decoded afterwards, still off
  if (!settle(b)) return false;
  b.plan_band(0, Expect::good);
  b.plan_band(1, Expect::good);
  b.cmp.begin(b.cmp.start_delay);
  if (!b.run_until([&]() { return b.cmp.frames >= 2; }, 3 * line_time(b) + 500 * US, "the first lines of band 0"))
    return false;
  ok = refused_control_write(b, b.control | 2, b.control & 3, 3001) && ok;

  // a write that keeps bit 1 is carried out
  size_t refusals = b.host.refusals.size();
  b.write({{CONTROL, b.control}});
  uint32_t control = b.read1(CONTROL);
  if ((control & 3) != (b.control & 3) || b.host.refusals.size() != refusals) {
    ERROR("CONTROL reads 0x%x after writing its own value 0x%x while a band renders, %zu refusals", control,
          b.control, b.host.refusals.size() - refusals);
    ok = false;
  }
  b.host.send_band(1, b.bands[1].records);
  ok = b.run_link(link_timeout(b, 2)) && ok;

  // taken while idle
  ok = wait_halves_free(b) && ok;
  refusals = b.host.refusals.size();
  b.write({{CONTROL, b.control | 2}});
  control = b.read1(CONTROL);
  if ((control & 3) != ((b.control | 2) & 3) || b.host.refusals.size() != refusals) {
    ERROR("CONTROL reads 0x%x after a write of 0x%x while idle, %zu refusals", control, b.control | 2,
          b.host.refusals.size() - refusals);
    ok = false;
  }

  // band 2 with tri-tone on; turning it off while it renders is refused too
  b.host.send_band(2, b.bands[2].records);
  if (!settle(b)) return false;
  b.plan_band(2, Expect::good);
  b.cmp.begin(b.cmp.start_delay);
  uint64_t frames = b.cmp.frames;
  if (!b.run_until([&]() { return b.cmp.frames >= frames + 2; }, 3 * line_time(b) + 500 * US,
                   "the first lines of band 2"))
    return false;
  ok = refused_control_write(b, b.control & ~2u, (b.control | 2) & 3, 3002) && ok;
  ok = b.run_link(link_timeout(b, 1)) && ok;
  ok = check_plan(b) && ok;
  return b.expect_counters(base,
                           {{REFUSED_COUNT, 3},
                            {CONTROL_REFUSED, 3},
                            {LOAD_FAILURES, 0},
                            {LOADS, 0},
                            {FIG_MALFORMED, malformed},
                            {FIGURES_COUNT, b.bands[0].figures + b.bands[1].figures + b.bands[2].figures},
                            {PIECES, sum_pieces(b, {0, 1, 2})},
                            {BAND_FAULTS, 0},
                            {BANDS_RENDERED, 3}},
                           "tri-tone refused") &&
         ok;
}

// The link domain resets after the last line of band 0 and before the wide
// sync of band 1. Band 1 and band 2 must come out whole.
bool test_reset_link_between(Bench& b) {
  b.cmp.line_period = 5200;  // 14 us between the last frame and the next sync
  if (!start(b)) return false;
  for (uint16_t n = 0; n < 3; n++) {
    b.render(n, short_band(b, 150 + n, 40));
    if (!model_clean(b, n)) return false;
  }
  std::map<int, uint32_t> base = b.counters();
  b.host.send_band(0, b.bands[0].records);
  b.host.send_band(1, b.bands[1].records);
  if (!settle(b)) return false;
  for (uint16_t n = 0; n < 3; n++) b.plan_band(n, Expect::good);
  uint64_t wide_sync = b.cmp.clock + uint64_t(b.cmp.start_delay) + 1 + 64 * uint64_t(b.cmp.line_period);
  b.cmp.begin(b.cmp.start_delay);
  if (!b.run_until([&]() { return b.cmp.plan[0].frames >= 64; }, link_timeout(b, 1), "the last line of band 0"))
    return false;

  // comparator clocks are 16.7 ns; keep 2 us clear of the wide sync
  Time length = Time(b.rng.range(200, 3000)) * NS;
  Time room = Time(double(wide_sync - b.cmp.clock) * 1e9 / 60.0);
  if (room < length + 2 * US) {
    ERROR("test sequence: %.1f us left before the wide sync of band 1, the reset takes %.1f us", double(room) / US,
          double(length) / US);
    return false;
  }
  b.run_for(500 * NS);
  INFO("link reset for %.2f us, %.1f us before the wide sync of band 1", double(length) / US, double(room) / US);
  b.pulse_reset(LINK, length);
  b.run_for(500 * NS);
  b.cmp.tolerate_link_noise = false;
  if (b.cmp.clock >= wide_sync) {
    ERROR("test sequence: the wide sync of band 1 came before the link reset ended");
    return false;
  }

  b.host.send_band(2, b.bands[2].records);
  bool ok = b.run_link(link_timeout(b, 3));
  ok = check_plan(b) && ok;
  return b.expect_counters(base,
                           {{SYNC_LOST, 1},
                            {BAND_FAULTS, 0},
                            {BANDS_RENDERED, 3},
                            {UNDERRUNS, 0},
                            {LINES_FAULTED, 0}},
                           "link reset between bands") &&
         ok;
}

// A BAND_BEGIN that finds both halves holding ready bands while no band can
// start (CONTROL bit 0 clear) holds the parser, and the CONTROL write that
// would let a band start waits behind it, with a register read after it.
// STATUS frames go on meanwhile. The comparator's first line sync for band
// 0 finds its row not rendered, which faults band 0 and frees its half;
// then the parser goes on, band 2 loads, the CONTROL write is carried out,
// and bands 1 and 2 come out whole.
bool test_begin_held(Bench& b) {
  if (!start(b)) return false;
  for (uint16_t n = 0; n < 3; n++) {
    b.render(n, short_band(b, 160 + n));
    if (!model_clean(b, n)) return false;
  }
  std::map<int, uint32_t> base = b.counters();

  // renderer off, two bands ready
  b.write({{CONTROL, b.control & ~1u}});
  if ((b.read1(CONTROL) & 1) != 0) {
    ERROR("test sequence: CONTROL bit 0 still set after writing it clear");
    return false;
  }
  b.host.send_band(0, b.bands[0].records);
  b.host.send_band(1, b.bands[1].records);
  if (!settle(b)) return false;
  uint32_t states = (b.read1(STATUS_REG) >> 4) & 0xF;
  if (states != 0xA) {
    ERROR("test sequence: half states 0x%x with the renderer off, expected both ready (0xa)", states);
    return false;
  }

  // the third BAND_BEGIN holds the parser, and what follows waits
  b.host.send_band(2, b.bands[2].records);
  b.write({{CONTROL, b.control}});
  int ticket = b.host.reg_read({CONTROL});
  uint64_t statuses = b.host.status_count;
  b.run_for(3000 * US);
  bool ok = true;
  if (b.host.replies.count(ticket)) {
    ERROR("the register read behind the held BAND_BEGIN was answered (CONTROL 0x%x)",
          b.host.replies[ticket].empty() ? 0u : b.host.replies[ticket][0].second);
    ok = false;
  }
  if (b.host.status_count < statuses + 2) {
    ERROR("%llu STATUS frames while the parser was held, expected them to go on",
          (unsigned long long)(b.host.status_count - statuses));
    ok = false;
  }
  if (((b.host.newest.band_states & 0xF) != 0xA) || b.host.newest.free >= 8) {
    ERROR("newest STATUS while held: half states 0x%x, %u free slots, expected both ready and slots taken",
          b.host.newest.band_states & 0xF, b.host.newest.free);
    ok = false;
  }

  // band 0 dies at its first line, and the rest goes on
  b.plan_band(0, Expect::fault);
  b.plan_band(1, Expect::good);
  b.plan_band(2, Expect::good);
  b.cmp.begin(b.cmp.start_delay);
  ok = b.run_link(link_timeout(b, 3)) && ok;
  if (!b.host.replies.count(ticket)) {
    ERROR("the register read behind the held BAND_BEGIN was never answered");
    ok = false;
  } else if (b.host.replies[ticket].empty() || (b.host.replies[ticket][0].second & 1) != 1) {
    ERROR("CONTROL read back 0x%x after the held write, expected bit 0 set",
          b.host.replies[ticket].empty() ? 0u : b.host.replies[ticket][0].second);
    ok = false;
  }
  ok = check_plan(b) && ok;
  return b.expect_counters(base,
                           {{BAND_FAULTS, 1},
                            {UNDERRUNS, 1},
                            {LINES_FAULTED, 64},
                            {BANDS_RENDERED, 2},
                            {FIGURES_COUNT, b.bands[0].figures + b.bands[1].figures + b.bands[2].figures},
                            {REFUSED_COUNT, 0}},
                           "BAND_BEGIN held") &&
         ok;
}

// ---------------------------------------------------------------------------
// resets that meet a wide sync, the settings, a faulted band's rows and the
// link's events

// random figures whose bins all lie in bin rows 0 to last_row
std::vector<Record> rows_band(Bench& b, uint64_t salt, int count, int last_row) {
  Rng r(b.options.seed * 1000 + salt);
  std::vector<Record> recs;
  for (int tries = 0; int(recs.size()) < count && tries < 1000000; tries++) {
    std::vector<Record> one;
    stim::add_random(one, r, 1);
    d2db::Record m;
    std::memcpy(m.bytes, one[0].data(), 16);
    int r0, r1, c0, c1;
    if (d2db::bins_touched(d2db::decode_record(m), r0, r1, c0, c1) && r0 >= 0 && r1 <= last_row)
      recs.push_back(one[0]);
  }
  if (int(recs.size()) < count) ERROR("test data: %zu figures found in bin rows 0 to %d", recs.size(), last_row);
  return recs;
}

// Runs until the render core has closed a unit below bin row 0 and the
// row's last pixels have had time to reach the band buffer. The next row
// takes over 500 us. The netlist build reports no units, so this never
// returns true there.
bool wait_row_zero(Bench& b, Time timeout, const char* what) {
  b.layers.newest_line = -1;
  if (!b.run_until([&]() { return b.layers.newest_line >= 8; }, timeout, what)) return false;
  b.run_for(20 * US);
  return true;
}

// a band that renders with the other half free, up to its row 0
bool wait_row_zero_alone(Bench& b, Time timeout) {
  auto alone = [](uint32_t states) { return states == 0x3 || states == 0xC; };
  return wait_half_states(b, alone, int(timeout / (20 * US)), nullptr) && wait_row_zero(b, timeout, nullptr);
}

// The link domain is held in reset as the comparator sends the wide sync
// of band B, and released inside that sync or its band number. With
// --release-clock 29 that is bit 14 of 0x1F4B, ahead of the ones in bits 12
// to 8. Without it the band, the sync's width and the release point are
// drawn from the seed. The decoder must not read the band number bits as
// syncs. The two narrow syncs after it find no band open and get the
// link's own faulted frames, band control drops B, and band C is whole.
bool test_reset_link_in_number(Bench& b) {
  Rng r(b.options.seed * 83);
  const bool drawn = b.options.release_clock < 0;
  const uint16_t cut = drawn ? uint16_t(r.range(1, 0xFFF0)) : 0x1F4B;
  const uint16_t next = uint16_t(cut + 1);
  const int width = drawn ? int(r.range(17, 22)) : 19;
  const int release = drawn ? int(r.range(0, width + 4 + 63)) : b.options.release_clock;
  b.power_on_reset();
  if (!b.configure(cut) || !b.load_tables()) return false;
  b.write({{LINE_WATCHDOG, 0}});
  b.render(cut, short_band(b, 380, 40));
  b.render(next, short_band(b, 381, 40));
  if (!model_clean(b, cut) || !model_clean(b, next)) return false;
  b.host.send_band(cut, b.bands[cut].records);
  b.host.send_band(next, b.bands[next].records);
  if (!settle(b)) return false;
  std::map<int, uint32_t> base = b.counters();

  // B's wide sync starts in the reset, and the narrow syncs follow its wave
  b.cmp.waiting_limit = 2;
  b.cmp.drive_in_reset = true;
  BandPlan& lost = b.plan_band(cut, Expect::fault);
  lost.lines = 3;
  lost.wide_width = width;
  b.hold_reset(LINK, true);
  b.run_for(Time(r.range(500, 3000)) * NS);
  size_t wide = b.cmp.requests.size(), seen = b.cmp.received.size();
  b.cmp.begin(b.cmp.start_delay);
  INFO("link reset released %d clocks after the rise of the %d-clock wide sync of band 0x%04x", release, width, cut);
  if (!b.release_at(LINK, wide, release, 100 * US)) return false;
  b.run_for(500 * NS);
  b.cmp.tolerate_link_noise = false;
  bool ok = b.run_link(500 * US);

  // C can render once B is dropped
  if (!wait_row_zero_alone(b, 1000 * US)) INFO("band 0x%04x shows no rendered row 0", next);
  b.plan_band(next, Expect::good).lines = 8;
  b.cmp.begin(b.cmp.start_delay);
  ok = b.run_link(2000 * US) && ok;
  ok = check_plan(b) && ok;

  // after a link reset the link's own frames carry band 0
  int own = 0;
  for (size_t i = seen; i < b.cmp.received.size(); i++) {
    const Received& f = b.cmp.received[i];
    if (f.band == next && !(f.word2 >> 15)) continue;
    if (f.band == 0 && (f.word2 >> 15)) {
      own++;
      continue;
    }
    ERROR("a frame of band 0x%04x line %d%s, expected only the link's own faulted frames of band 0 and band 0x%04x",
          f.band, f.word2 & 63, f.word2 >> 15 ? " faulted" : "", next);
    ok = false;
  }
  if (own != 2) {
    ERROR("%d faulted frames of band 0, expected one for each of the two narrow syncs", own);
    ok = false;
  }
  return b.expect_counters(base,
                           {{SYNC_LOST, 2},
                            {LINES_SENT, 8},
                            {LINES_FAULTED, 2},
                            {BAND_FAULTS, 0},
                            {UNDERRUNS, 0}},
                           "link reset in a band number") &&
         ok;
}

// Every settings address written inside a load, each value with bits 17:0
// set and bits 31:18 unlike any extension of bit 17. The 18 settings read
// back the 32 bits written, and after a core reset of 3 to 40 cycles they
// read 0.
bool test_settings_after_reset(Bench& b) {
  Rng r(b.options.seed * 84);
  b.power_on_reset();
  if (!b.configure()) return false;
  b.settings_writes.clear();
  for (uint16_t address = 0x0100; address <= 0x011F; address++) {
    uint32_t value = uint32_t(r.next());
    while ((value & 0x3FFFF) == 0 || (value >> 18) == 0 || (value >> 18) == 0x3FFF) value = uint32_t(r.next());
    b.settings_writes.push_back({address, value});
  }
  if (!b.load_tables()) return false;

  std::vector<uint16_t> defined;
  for (uint16_t address = 0x0100; address <= 0x0113; address++)
    if (address != 0x010E && address != 0x010F) defined.push_back(address);
  bool ok = true;
  auto expect_reads = [&](bool written, const char* when) {
    std::vector<uint32_t> v = b.read(defined);
    for (size_t i = 0; i < defined.size(); i++) {
      uint32_t expected = written ? b.settings_writes[size_t(defined[i] - 0x0100)].second : 0;
      if (v[i] != expected) {
        ERROR("%s: setting 0x%04x reads 0x%08x, expected 0x%08x", when, defined[i], v[i], expected);
        ok = false;
      }
    }
  };
  expect_reads(true, "after the load");

  int cycles = int(r.range(3, 40));
  INFO("core reset for %d cycles", cycles);
  uint64_t statuses = b.host.status_count;
  b.pulse_reset(CORE, Time(double(cycles) * 1e9 / b.options.core_mhz));
  if (!b.run_until([&]() { return b.host.status_count > statuses && (b.host.newest.flags & 8); }, 400 * US,
                   "the STATUS of the core reset"))
    return false;
  expect_reads(false, "after the core reset");
  return ok;
}

// Band 0 has its figures in bin rows 0 and 1 alone, and band 1 is loading
// or ready behind it. An SRAM reset of 1 to 8 us comes while the render core works on row 1,
// with row 0 complete in the band buffer and no line requested. Band 2 is
// sent after it. Lines 0 to 8 of band 0 are then requested with two frames
// waiting, so slot 0 still holds row 0 when line 8 is answered. Lines 0 to
// 7 are exact, line 8 is faulted, and band control counts no underrun for
// a band it has faulted. Band 1 is faulted and band 2 exact.
bool test_reset_sram_underrun(Bench& b) {
  Rng r(b.options.seed * 86);
  if (!start(b)) return false;
  b.write({{LINE_WATCHDOG, 0}});
  b.render(0, rows_band(b, 390, 40, 1));
  b.render(1, short_band(b, 391, 40));
  b.render(2, short_band(b, 392, 40));
  for (uint16_t n = 0; n < 3; n++)
    if (!model_clean(b, n)) return false;
  std::map<int, uint32_t> base = b.counters();
  b.host.send_band(0, b.bands[0].records);
  b.host.send_band(1, b.bands[1].records);
  if (!wait_row_zero(b, 4000 * US, "the render of bin row 1 of band 0")) return false;
  Time length = Time(r.range(1000, 8000)) * NS;
  INFO("sram reset for %.2f us", double(length) / US);
  b.pulse_reset(SRAM_DOMAIN, length);
  b.host.send_band(2, b.bands[2].records);
  if (!settle(b)) return false;

  b.cmp.waiting_limit = 2;
  BandPlan& first = b.plan_band(0, Expect::good_then_fault);
  first.lines = 9;
  bool ok = b.run_link(2000 * US);
  if (first.good != 8 || first.faulted != 1) {
    ERROR("band 0 sent %d exact and %d faulted lines, expected lines 0 to 7 exact and line 8 faulted", first.good,
          first.faulted);
    ok = false;
  }
  ok = b.expect_counters(base,
                         {{UNDERRUNS, 0},
                          {BAND_FAULTS, 1},
                          {BANDS_RENDERED, 0},
                          {LINES_SENT, 8},
                          {LINES_FAULTED, 1}},
                         "band 0 after the sram reset") &&
       ok;

  std::map<int, uint32_t> middle = b.counters();
  if (!wait_row_zero_alone(b, 1000 * US)) INFO("band 2 shows no rendered row 0");
  b.plan_band(1, Expect::fault).lines = 2;
  b.plan_band(2, Expect::good).lines = 8;
  b.cmp.begin(b.cmp.start_delay);
  ok = b.run_link(2000 * US) && ok;
  ok = check_plan(b) && ok;
  return b.expect_counters(middle, {{UNDERRUNS, 0}, {BAND_FAULTS, 1}}, "bands 1 and 2 after the sram reset") && ok;
}

// Link events that meet a core reset. Band first is expected and never
// sent, so its lines are faulted. A narrow sync comes in the middle of a
// 90 us core reset and must get no frame. The frame of the next sync is
// 1 to 60 us out when a second 90 us core reset starts, and must be
// finished. Both syncs count in the line number, which the link keeps
// through the resets. No simulation assertion may fail. After a new load
// the next band is exact.
bool test_reset_core_link_events(Bench& b) {
  Rng r(b.options.seed * 87);
  const uint16_t first = uint16_t(r.range(1, 0x7FF0));
  const uint16_t next = uint16_t(first + 1);
  b.power_on_reset();
  if (!b.configure(first)) return false;
  b.write({{LINE_WATCHDOG, 0}});
  b.render(next, short_band(b, 393, 40));
  if (!model_clean(b, next)) return false;

  // the settings return to their reset values, so the watchdog is turned
  // off again before the next sync
  bool ok = true;
  auto after_core_reset = [&]() {
    uint64_t statuses = b.host.status_count;
    if (!b.run_until([&]() { return b.host.status_count > statuses && (b.host.newest.flags & 8); }, 400 * US,
                     "the STATUS of the core reset"))
      return false;
    b.write({{LINE_WATCHDOG, 0}});
    uint32_t watchdog = b.read1(LINE_WATCHDOG);
    if (watchdog != 0) ERROR("LINE_WATCHDOG reads %u after a write of 0", watchdog);
    return watchdog == 0;
  };
  auto assertions = [&](int before, const char* when) {
    if (b.assertions_failed() == before) return;
    ERROR("%d simulation assertions failed %s", b.assertions_failed() - before, when);
    ok = false;
  };

  // one sync at a time; the wide sync gets a faulted frame
  b.cmp.line_period = 1 << 30;
  b.plan_band(first, Expect::any).lines = 4;
  size_t seen = b.cmp.received.size();
  b.cmp.begin(b.cmp.start_delay);
  if (!b.run_until([&]() { return b.cmp.received.size() > seen; }, 200 * US, "the frame of the wide sync"))
    return false;
  b.run_for(5 * US);

  // a narrow sync in the middle of a core reset
  int errors = b.assertions_failed();
  Time into = Time(r.range(20, 60)) * US;
  b.hold_reset(CORE, true);
  b.run_for(into);
  b.cmp.force_sync_now(Comparator::Forced::required);
  b.run_for(90 * US - into);
  b.hold_reset(CORE, false);
  assertions(errors, "with a narrow sync in a core reset");
  ok = after_core_reset() && ok;
  b.run_for(30 * US);

  // a frame that ends inside a core reset
  b.cmp.force_sync_now(Comparator::Forced::required);
  if (!b.run_until([&]() { return b.cmp.receiving(); }, 100 * US, "the frame of line 2")) return false;
  b.run_for(Time(r.range(1, 60)) * US);
  errors = b.assertions_failed();
  b.hold_reset(CORE, true);
  b.run_for(90 * US);
  if (b.cmp.received.size() != seen + 2) {
    ERROR("the frame of line 2 has not ended inside the core reset");
    ok = false;
  }
  b.hold_reset(CORE, false);
  assertions(errors, "with a frame ending in a core reset");
  ok = after_core_reset() && ok;

  std::map<int, uint32_t> base = b.counters();
  b.cmp.force_sync_now(Comparator::Forced::required);
  if (!b.run_until([&]() { return b.cmp.finished(); }, 200 * US, "the frame of line 3")) return false;

  // lines 0, 2 and 3, each faulted and numbered as the comparator counts
  const int lines[3] = {0, 2, 3};
  if (b.cmp.received.size() - seen != 3) {
    ERROR("%zu frames for band %u, expected 3: line 1 gets none and the frame of line 2 is finished",
          b.cmp.received.size() - seen, first);
    ok = false;
  }
  for (size_t i = 0; i < 3 && seen + i < b.cmp.received.size(); i++) {
    const Received& f = b.cmp.received[seen + i];
    if (f.band != first || f.word2 != (0x8000 | lines[i])) {
      ERROR("frame %zu carries band %u word 2 0x%04x, expected band %u line %d faulted", i, f.band, f.word2, first,
            lines[i]);
      ok = false;
    }
  }

  // the next band after a new load
  b.write({{BAND_NEXT, next}});
  if (b.read1(BAND_NEXT) != next) {
    ERROR("BAND_NEXT not taken after the core resets");
    return false;
  }
  ok = b.load_tables() && ok;
  b.host.send_band(next, b.bands[next].records);
  if (!settle(b)) return false;
  b.cmp.line_period = b.options.line_period;
  b.cmp.waiting_limit = 2;
  b.plan_band(next, Expect::good).lines = 8;
  b.cmp.begin(b.cmp.start_delay);
  ok = b.run_link(2000 * US) && ok;
  ok = check_plan(b) && ok;
  return b.expect_counters(base, {{LINES_SENT, 8}, {LINES_FAULTED, 1}}, "after the core resets") && ok;
}

// ---------------------------------------------------------------------------
// tri-tone bands

// the reference of one band in the given mode, the settings left as they were
Bench::Band& render_as(Bench& b, uint16_t number, const std::vector<Record>& recs, bool tritone) {
  d2db::Settings saved = *b.settings;
  b.settings->control = tritone ? saved.control | 2 : saved.control & ~2u;
  Bench::Band& band = b.render(number, recs);
  *b.settings = saved;
  return band;
}

void shuffle(std::vector<Record>& recs, Rng& r) {
  for (size_t i = recs.size() - 1; i > 0; i--) std::swap(recs[i], recs[size_t(r.range(0, int64_t(i)))]);
}

// Every kind of figure, about half of them in layer 1, both layers across
// the stripe, bin and band edges, abutting figures in one layer and across
// the two, all in random order.
std::vector<Record> tritone_band(Bench& b, uint64_t salt, int random = 16) {
  Rng r(b.options.seed * 1000 + salt);
  std::vector<Record> recs;
  stim::add_kinds(recs, r, 1);
  stim::add_random(recs, r, random);
  stim::move_to_layer_one(recs, r, 0.5);
  stim::add_edges(recs, r, 0);
  stim::add_edges(recs, r, 1);
  stim::add_abutting(recs, r);
  shuffle(recs, r);
  return recs;
}

int layer_one_records(const std::vector<Record>& recs) {
  int n = 0;
  for (const Record& rec : recs) n += stim::bit_of(rec, 84);
  return n;
}

// drop the figures that reach any bin of the box
void clear_bins(std::vector<Record>& recs, int row_first, int row_last, int col_first, int col_last) {
  std::vector<Record> kept;
  for (const Record& rec : recs) {
    d2db::Record m;
    std::memcpy(m.bytes, rec.data(), 16);
    int r0, r1, c0, c1;
    bool reaches = d2db::bins_touched(d2db::decode_record(m), r0, r1, c0, c1) && r0 <= row_last &&
                   r1 >= row_first && c0 <= col_last && c1 >= col_first;
    if (!reaches) kept.push_back(rec);
  }
  recs = kept;
}

// Bin (0, 0) filled to its 128 pieces, 65 of layer 1 and 63 of layer 0, so
// both layer regions of its bin buffer end in a half-used word. The small
// figures sit left of and below the stripe corner, where no other bin's
// region reaches.
void fill_corner_bin(std::vector<Record>& recs) {
  clear_bins(recs, 0, 0, 0, 0);
  for (int k = 0; k < 128; k++) {
    int layer = k % 2 == 0 || k == 127;
    recs.push_back(stim::record(-6 * 64 + (k % 12) * 32, -6 * 64 + (k % 12) * 32 + 20, -6 * 64 + (k / 12) * 32,
                                -6 * 64 + (k / 12) * 32 + 20, stim::VERT, stim::VERT, layer));
  }
}

// a tri-tone band that the model renders whole, with layer-1 figures in it
bool tritone_clean(Bench& b, uint16_t band) {
  if (!model_clean(b, band)) return false;
  const Bench::Band& r = b.bands[band];
  int layer1 = layer_one_records(r.records);
  INFO("band %u: %zu records, %d of layer 1, %u pieces, %u malformed, %u degenerate", band, r.records.size(), layer1,
       r.pieces, r.malformed, r.degenerate);
  if (layer1 == 0) {
    ERROR("test data: band %u has no layer-1 figure", band);
    return false;
  }
  return true;
}

// The gap patch of stim::add_layer_gap in bin row 2, columns 40 to 55,
// with nothing else near it, so every pixel unit there waits between its
// layer units for the scan of over 100 layer-0 pieces.
constexpr int GAP_ROW = 2, GAP_FIRST = 40, GAP_LAST = 55;

std::vector<Record> gap_band(Bench& b, uint64_t salt) {
  std::vector<Record> recs = tritone_band(b, salt);
  clear_bins(recs, GAP_ROW - 1, GAP_ROW + 2, GAP_FIRST - 3, GAP_LAST + 3);
  stim::add_layer_gap(recs, GAP_ROW, GAP_FIRST, GAP_LAST);
  return recs;
}

// Runs until the render core has taken the last token of a layer-1 unit in
// the gap patch, short of its last bins, in a group whose previous layer-0
// unit came at least 300 ns after its layer-1 unit. The scheduler scans
// for about 50 cycles before it sends the empty layer-0 unit, so a fault
// raised now reaches it while the group waits between the two layer units.
// The pixel units of the light bins before the patch fill the unit queues,
// and until the combiner has caught up the render core takes both layer
// units of a pixel in one burst; the wait of the previous unit shows that
// it no longer does.
bool wait_in_gap(Bench& b, Time timeout) {
  uint64_t seen = b.layers.layer1_units;
  auto in_gap = [&]() {
    const LayerNotes& n = b.layers;
    if (n.layer1_units == seen) return false;
    seen = n.layer1_units;
    return n.last_line / 8 == GAP_ROW && n.last_px >= GAP_FIRST * 8 && n.last_px < (GAP_LAST - 2) * 8 &&
           n.partner_wait[n.last_group] >= 300 * NS;
  };
  if (!b.run_until(in_gap, timeout, "a layer-1 unit in the gap patch")) return false;
  INFO("the %s closed the layer-1 unit of (%d, %d)", b.layers.last_group ? "pair" : "quad", b.layers.last_px,
       b.layers.last_line);
  return true;
}

// the fault, reset or abort reached the scheduler between a pixel's layer units
bool landed_between(Bench& b, uint64_t before, const char* what) {
  uint64_t landed = b.layers.between() - before;
  if (landed == 0) {
    ERROR("%s: no group was between the layer units of a pixel when the abort reached the scheduler (%s)", what,
          b.layers.summary().c_str());
    return false;
  }
  INFO("%s: the abort found %llu group(s) between the layer units of a pixel", what, (unsigned long long)landed);
  return true;
}

// Tri-tone bands with random t_1, SRAM reads held behind the loading of the
// next band, comparator pauses and host pauses. Band 1 also fills bin
// (0, 0) to its last piece with both layers.
bool test_tritone_bands(Bench& b) {
  b.cmp.line_period = 5200;
  Rng r(b.options.seed * 61);
  use_tritone(b, r);
  if (!start(b)) return false;
  std::map<int, uint32_t> base = b.counters();
  for (uint16_t n = 0; n < 3; n++) {
    std::vector<Record> recs = tritone_band(b, 300 + n, 40);
    if (n == 1) fill_corner_bin(recs);
    b.render(n, recs);
    if (!tritone_clean(b, n)) return false;
  }
  b.host.send_band(0, b.bands[0].records, {}, 7);
  b.host.send_band(1, b.bands[1].records, {}, 11);
  for (int i = 0; i < 12 && !b.host.idle(); i++) {
    b.host.hold = true;
    b.run_for(Time(b.rng.range(5, 40)) * US);
    b.host.hold = false;
    b.run_for(Time(b.rng.range(5, 30)) * US);
  }
  if (!settle(b)) return false;
  for (uint16_t n = 0; n < 3; n++) b.plan_band(n, Expect::good);

  // pauses inside the slack of a line, and one that holds a line back
  uint64_t first = b.cmp.clock + uint64_t(b.cmp.start_delay) + 1;
  for (int line = 1; line < 3 * 64; line += int(b.rng.range(2, 9))) {
    if (line == 70 || line == 71) continue;
    uint64_t at = first + uint64_t(line) * uint64_t(b.cmp.line_period) + uint64_t(b.rng.range(10, 120));
    b.cmp.pauses.push_back({at, int(b.rng.range(20, 700))});
  }
  b.cmp.pauses.push_back({first + 70 * uint64_t(b.cmp.line_period) + 4000, 1500});
  b.cmp.begin(b.cmp.start_delay);

  // band 2 loads while band 0 renders, so bin fetch's reads meet its writes
  b.run_for(200 * US);
  b.host.send_band(2, b.bands[2].records, {}, 5);
  bool ok = b.run_link(link_timeout(b, 3));
  ok = check_plan(b) && ok;
  if (b.layers.held_runs == 0) {
    ERROR("no read of bin fetch was held behind a write of the binner");
    ok = false;
  }
  if (b.layers.layer1_units == 0) {
    ERROR("the render core took no layer-1 unit");
    ok = false;
  }
  return b.expect_counters(base,
                           {{BANDS_RENDERED, 3},
                            {BAND_FAULTS, 0},
                            {FIG_MALFORMED, 0},
                            {PIECES, sum_pieces(b, {0, 1, 2})},
                            {RX_OVERFLOWS, 0},
                            {PAUSE_TIMEOUTS, 0},
                            {UNDERRUNS, 0}},
                           "tri-tone bands") &&
         ok;
}

// Layer-1 figures while tri-tone is off are malformed and counted, and the
// image is that of layer 0 alone, although t_1 differs from t_bg.
bool test_tritone_disabled(Bench& b) {
  Rng r(b.options.seed * 62);
  use_tritone(b, r);
  set_tritone(b, false);
  if (!start(b)) return false;
  std::map<int, uint32_t> base = b.counters();
  int layer1 = 0;
  for (uint16_t n = 0; n < 2; n++) {
    std::vector<Record> recs = tritone_band(b, 310 + n);
    b.render(n, recs);
    if (!model_clean(b, n)) return false;
    int count = layer_one_records(recs), classified = 0;
    for (const Record& rec : recs) classified += stim::classify(rec, false) == 1;
    if (count == 0 || classified != count || b.bands[n].malformed != uint32_t(count)) {
      ERROR("test data: band %u has %d layer-1 records, %d malformed by the testbench, %u by the model", n, count,
            classified, b.bands[n].malformed);
      return false;
    }
    layer1 += count;
  }
  if ((b.read1(CONTROL) & 2) != 0) {
    ERROR("test sequence: tri-tone is on");
    return false;
  }
  b.host.send_band(0, b.bands[0].records, {}, 30);
  b.host.send_band(1, b.bands[1].records);
  if (!settle(b)) return false;
  b.plan_band(0, Expect::good);
  b.plan_band(1, Expect::good);
  bool ok = b.run_link(link_timeout(b, 2));
  ok = check_plan(b) && ok;
  return b.expect_counters(base,
                           {{FIG_MALFORMED, layer1},
                            {FIG_DEGENERATE, b.bands[0].degenerate + b.bands[1].degenerate},
                            {FIGURES_COUNT, b.bands[0].figures + b.bands[1].figures},
                            {PIECES, sum_pieces(b, {0, 1})},
                            {BAND_FAULTS, 0},
                            {BANDS_RENDERED, 2}},
                           "tri-tone disabled") &&
         ok;
}

// With tri-tone on, malformed records of every rule, records with their
// coordinates out of order and degenerate records, in layer 1 and in layer
// 0, spread through a band in small messages.
bool test_tritone_malformed(Bench& b) {
  Rng r(b.options.seed * 63);
  use_tritone(b, r);
  if (!start(b)) return false;
  std::map<int, uint32_t> base = b.counters();
  std::vector<Record> recs = tritone_band(b, 320, 8);
  int malformed = 0, degenerate = 0;
  std::vector<Record> bad;
  stim::add_bad(bad, r, malformed, degenerate);
  recs.insert(recs.end(), bad.begin(), bad.end());
  bad.clear();
  stim::add_bad(bad, r, malformed, degenerate);
  for (Record& rec : bad) rec = stim::with_bit(rec, 84);
  recs.insert(recs.end(), bad.begin(), bad.end());

  // far outside the stripe, and degenerate at the coordinate limits
  recs.push_back(stim::record((1 << 19) - 1 - 4 * 64, (1 << 19) - 1, 40 * 64, 45 * 64, stim::VERT, stim::VERT, 1));
  recs.push_back(stim::record(-(1 << 19), -(1 << 19), 5 * 64, 9 * 64, stim::NEG, stim::NEG, 1));
  recs.push_back(stim::record(-(1 << 19), (1 << 19) - 1, (1 << 19) - 1, (1 << 19) - 1, stim::VERT, stim::VERT, 1));
  shuffle(recs, r);

  b.render(0, recs);
  b.render(1, tritone_band(b, 321));
  if (!model_clean(b, 0) || !tritone_clean(b, 1)) return false;
  int m = 0, d = 0, bad_layer1 = 0;
  for (const Record& rec : recs) {
    int c = stim::classify(rec, true);
    m += c == 1;
    d += c == 2;
    bad_layer1 += c != 0 && stim::bit_of(rec, 84);
  }
  INFO("band 0: %zu records, %d malformed and %d degenerate, %d of them in layer 1", recs.size(), m, d, bad_layer1);
  if (uint32_t(m) != b.bands[0].malformed || uint32_t(d) != b.bands[0].degenerate || bad_layer1 < 12) {
    ERROR("test data: %d malformed and %d degenerate by the testbench (%d in layer 1), %u and %u by the model", m, d,
          bad_layer1, b.bands[0].malformed, b.bands[0].degenerate);
    return false;
  }
  b.host.send_band(0, recs, {}, 9);
  b.host.send_band(1, b.bands[1].records);
  if (!settle(b)) return false;
  b.plan_band(0, Expect::good);
  b.plan_band(1, Expect::good);
  bool ok = b.run_link(link_timeout(b, 2));
  ok = check_plan(b) && ok;
  return b.expect_counters(base,
                           {{FIG_MALFORMED, m + int(b.bands[1].malformed)},
                            {FIG_DEGENERATE, d + int(b.bands[1].degenerate)},
                            {FIGURES_COUNT, b.bands[0].figures + b.bands[1].figures},
                            {PIECES, sum_pieces(b, {0, 1})},
                            {BAND_FAULTS, 0},
                            {BANDS_RENDERED, 2}},
                           "tri-tone malformed") &&
         ok;
}

// A pause timeout reaches the scheduler while a group has closed the
// layer-1 unit of a pixel unit and not its layer-0 unit. PAUSE_LIMIT is
// cut to four link clocks so that the fault follows the pause within a
// few tens of core cycles, and the pause starts as soon as the render core
// has closed a layer-1 unit in the gap patch. Band 1 must be exact.
bool test_tritone_fault_between(Bench& b) {
  Rng r(b.options.seed * 64);
  use_tritone(b, r);
  if (!start(b)) return false;
  b.render(0, gap_band(b, 330));
  std::vector<Record> next = tritone_band(b, 331);
  fill_corner_bin(next);
  b.render(1, next);
  if (!tritone_clean(b, 0) || !tritone_clean(b, 1)) return false;
  std::map<int, uint32_t> base = b.counters();
  b.host.send_band(0, b.bands[0].records);
  b.host.send_band(1, b.bands[1].records);
  if (!settle(b)) return false;
  b.write({{PAUSE_LIMIT, 4}});
  if (b.read1(PAUSE_LIMIT) != 4) {
    ERROR("test sequence: PAUSE_LIMIT not taken");
    return false;
  }
  b.plan_band(0, Expect::good_then_fault);
  b.plan_band(1, Expect::good);
  b.cmp.begin(b.cmp.start_delay);

  uint64_t before = b.layers.between();
  bool ok = wait_in_gap(b, 20 * line_time(b));
  if (ok) {
    b.cmp.pauses.push_back({b.cmp.clock + 1, 40});
    b.run_for(5 * US);
    ok = landed_between(b, before, "pause timeout");
  }
  b.write({{PAUSE_LIMIT, 3000}});
  ok = b.run_link(link_timeout(b, 2)) && ok;
  ok = check_plan(b) && ok;
  return b.expect_counters(base,
                           {{PAUSE_TIMEOUTS, 1}, {BAND_FAULTS, 1}, {BANDS_RENDERED, 1}, {FIG_MALFORMED, 0}},
                           "fault between layer units") &&
         ok;
}

// An SRAM-domain reset alone, asserted as the render core closes a layer-1
// unit in the gap patch. Band control faults the rendering band, whose
// complete rows are still sent, and band 1, sent after the reset, must be
// exact.
bool test_tritone_reset_sram(Bench& b) {
  Rng r(b.options.seed * 65);
  use_tritone(b, r);
  if (!start(b)) return false;
  b.render(0, gap_band(b, 340));
  std::vector<Record> next = tritone_band(b, 341);
  fill_corner_bin(next);
  b.render(1, next);
  if (!tritone_clean(b, 0) || !tritone_clean(b, 1)) return false;
  std::map<int, uint32_t> base = b.counters();
  b.host.send_band(0, b.bands[0].records);
  if (!settle(b)) return false;
  b.plan_band(0, Expect::good_then_fault);
  b.plan_band(1, Expect::good);
  b.cmp.begin(b.cmp.start_delay);

  uint64_t before = b.layers.between();
  if (!wait_in_gap(b, 20 * line_time(b))) return false;
  Time length = Time(r.range(200, 3000)) * NS;
  INFO("sram reset for %.2f us", double(length) / US);
  b.pulse_reset(SRAM_DOMAIN, length);
  bool ok = landed_between(b, before, "sram reset");
  b.run_for(20 * US);
  b.host.send_band(1, b.bands[1].records);
  ok = b.run_link(link_timeout(b, 2)) && ok;
  ok = check_plan(b) && ok;
  if (b.cmp.plan[0].good < 16) {
    ERROR("band 0 sent %d exact lines, rows 0 and 1 were complete before the reset", b.cmp.plan[0].good);
    ok = false;
  }
  return b.expect_counters(base, {{BAND_FAULTS, 1}, {BANDS_RENDERED, 1}}, "sram reset between layer units") && ok;
}

// A core reset while the render core is between the layer units of a
// pixel, band 1 ready behind the rendering band. The host starts a
// REG_WRITE in the first RXC cycle after the release and a REG_READ after
// it; both must be carried out. After a new load band 2 must be exact.
bool test_tritone_reset_core(Bench& b) {
  Rng r(b.options.seed * 66);
  use_tritone(b, r);
  if (!start(b)) return false;
  b.render(0, gap_band(b, 350));
  b.render(1, tritone_band(b, 351));
  b.render(2, tritone_band(b, 352));
  for (uint16_t n = 0; n < 3; n++)
    if (!tritone_clean(b, n)) return false;
  b.host.send_band(0, b.bands[0].records);
  b.host.send_band(1, b.bands[1].records);
  if (!settle(b)) return false;
  b.plan_band(0, Expect::any).loose_numbering = true;
  b.plan_band(1, Expect::any).loose_numbering = true;
  b.plan_band(2, Expect::good);
  b.cmp.begin(b.cmp.start_delay);
  if (!wait_in_gap(b, 20 * line_time(b))) return false;

  // the write and the read wait in the host while the core is in reset
  Time length = Time(r.range(200, 3000)) * NS;
  INFO("core reset for %.2f us", double(length) / US);
  b.host.hold = true;
  b.hold_reset(CORE, true);
  b.run_for(length);
  uint32_t watchdog = uint32_t(b.cmp.line_period * 3 / 2 + r.range(1, 99));
  b.host.reg_write({{LINE_WATCHDOG, watchdog}, {PAUSE_LIMIT, 2345}});
  int ticket = b.host.reg_read({LINE_WATCHDOG, PAUSE_LIMIT, VERSION, CONTROL});
  b.hold_reset(CORE, false);
  Time released = b.now();
  b.host.hold = false;
  b.host.credits_enabled = false;
  b.host.start_now();
  bool ok = b.run_until([&]() { return !b.host.wire_idle(); }, 100 * NS, "the REG_WRITE to start");
  INFO("the REG_WRITE starts %.1f ns after the release", double(b.now() - released) / NS);
  ok = b.run_until([&]() { return b.host.replies.count(ticket) != 0; }, 300 * US, "the read after the reset") && ok;
  b.host.credits_enabled = true;
  if (ok) {
    auto& v = b.host.replies[ticket];
    if (v.size() < 4 || v[0].second != watchdog || v[1].second != 2345 || (v[3].second & 3) != 0) {
      ERROR("after the core reset LINE_WATCHDOG %u, PAUSE_LIMIT %u, CONTROL 0x%x; written %u and 2345, CONTROL reset",
            v.size() > 0 ? v[0].second : 0, v.size() > 1 ? v[1].second : 0, v.size() > 3 ? v[3].second : 0,
            watchdog);
      ok = false;
    }
  }

  // the core reset cleared the settings, the tables and CONTROL
  ok = b.configure(2) && ok;
  ok = b.load_tables() && ok;
  if ((b.read1(CONTROL) & 3) != 3) {
    ERROR("CONTROL does not show tri-tone after the load");
    ok = false;
  }
  if (!settle(b)) return false;
  b.host.send_band(2, b.bands[2].records);
  ok = b.run_link(link_timeout(b, 3)) && ok;
  ok = check_plan(b) && ok;
  std::map<int, uint32_t> now = b.counters();
  if (now[BANDS_RENDERED] != 1 || now[FIG_MALFORMED] != 0) {
    ERROR("after the core reset BANDS_RENDERED %u and FIG_MALFORMED %u, expected 1 and 0", now[BANDS_RENDERED],
          now[FIG_MALFORMED]);
    ok = false;
  }
  return ok;
}

// Binary, tri-tone and binary bands, with CONTROL bit 1 written while both
// halves are free. The binary bands carry layer-1 records, which must be
// counted as malformed.
bool test_tritone_toggle(Bench& b) {
  Rng r(b.options.seed * 67);
  use_tritone(b, r);
  set_tritone(b, false);
  if (!start(b)) return false;
  std::map<int, uint32_t> base = b.counters();
  uint32_t malformed = 0;
  for (uint16_t n = 0; n < 3; n++) {
    render_as(b, n, tritone_band(b, 360 + n), n == 1);
    if (!(n == 1 ? tritone_clean(b, n) : model_clean(b, n))) return false;
    malformed += b.bands[n].malformed;
  }
  if (b.bands[0].malformed == 0 || b.bands[2].malformed == 0) {
    ERROR("test data: a binary band without layer-1 records");
    return false;
  }
  bool ok = true;
  for (uint16_t n = 0; n < 3; n++) {
    if (n > 0) {
      ok = wait_halves_free(b) && ok;
      uint32_t value = n == 1 ? b.control | 2 : b.control & ~2u;
      b.write({{CONTROL, value}});
      uint32_t control = b.read1(CONTROL);
      if ((control & 3) != (value & 3)) {
        ERROR("CONTROL reads 0x%x after a write of 0x%x with both halves free", control, value);
        ok = false;
      }
    }
    b.host.send_band(n, b.bands[n].records);
    if (!settle(b)) return false;
    b.plan_band(n, Expect::good);
    b.cmp.begin(b.cmp.start_delay);
    ok = b.run_link(link_timeout(b, 1)) && ok;
  }
  ok = check_plan(b) && ok;
  return b.expect_counters(base,
                           {{FIG_MALFORMED, malformed},
                            {FIGURES_COUNT, b.bands[0].figures + b.bands[1].figures + b.bands[2].figures},
                            {PIECES, sum_pieces(b, {0, 1, 2})},
                            {REFUSED_COUNT, 0},
                            {CONTROL_REFUSED, 0},
                            {BAND_FAULTS, 0},
                            {BANDS_RENDERED, 3}},
                           "tri-tone toggled") &&
         ok;
}

// The host reads VERSION before it enables tri-tone, and sends no tri-tone
// band to an image below 2.
bool test_tritone_version(Bench& b) {
  Rng r(b.options.seed * 68);
  use_tritone(b, r);
  if (!start(b, false)) return false;
  uint32_t version = b.read1(VERSION);
  if (version != 2) {
    ERROR("VERSION reads %u, a tri-tone band needs 2", version);
    return false;
  }
  if (!b.load_tables()) return false;
  std::map<int, uint32_t> base = b.counters();
  b.render(0, tritone_band(b, 370));
  if (!tritone_clean(b, 0)) return false;
  b.host.send_band(0, b.bands[0].records);
  if (!settle(b)) return false;
  b.plan_band(0, Expect::good);
  bool ok = b.run_link(link_timeout(b, 1));
  ok = check_plan(b) && ok;
  return b.expect_counters(base, {{BANDS_RENDERED, 1}, {BAND_FAULTS, 0}, {FIG_MALFORMED, 0}}, "tri-tone version") &&
         ok;
}

// Every band of a .case file, in its order, each exact or faulted as the
// model's binning says.
bool test_case(Bench& b) {
  std::string path = b.options.case_file.empty() ? "tests/cases/ci_short.case" : b.options.case_file;
  std::vector<d2db::CaseBand> bands = d2db::read_case(path);
  if (bands.empty()) {
    ERROR("case file %s holds no band", path.c_str());
    return false;
  }
  b.power_on_reset();
  if (!b.configure(uint16_t(bands[0].band)) || !b.load_tables()) return false;
  std::map<int, uint32_t> base = b.counters();
  uint32_t malformed = 0, degenerate = 0, figures = 0, rendered = 0;
  for (const d2db::CaseBand& cb : bands) {
    std::vector<Record> recs(cb.records.size());
    for (size_t i = 0; i < recs.size(); i++) std::memcpy(recs[i].data(), cb.records[i].bytes, 16);
    Bench::Band& band = b.render(uint16_t(cb.band), recs);
    malformed += band.malformed;
    degenerate += band.degenerate;
    figures += band.figures;
    rendered += band.model_fault ? 0 : 1;
    INFO("band %u: %zu records, %u pieces%s", cb.band, recs.size(), band.pieces,
         band.model_fault ? ", a bin overflows" : "");
  }
  size_t first = std::min<size_t>(2, bands.size());
  for (size_t i = 0; i < first; i++) b.host.send_band(uint16_t(bands[i].band), b.bands[uint16_t(bands[i].band)].records);
  if (!settle(b)) return false;
  for (const d2db::CaseBand& cb : bands)
    b.plan_band(uint16_t(cb.band), b.bands[uint16_t(cb.band)].model_fault ? Expect::fault : Expect::good);
  b.cmp.begin(b.cmp.start_delay);
  for (size_t i = first; i < bands.size(); i++)
    b.host.send_band(uint16_t(bands[i].band), b.bands[uint16_t(bands[i].band)].records);
  bool ok = b.run_link(link_timeout(b, int(bands.size())));
  ok = check_plan(b) && ok;
  return b.expect_counters(base,
                           {{FIGURES_COUNT, figures},
                            {FIG_MALFORMED, malformed},
                            {FIG_DEGENERATE, degenerate},
                            {BANDS_RENDERED, rendered},
                            {RX_OVERFLOWS, 0},
                            {UNDERRUNS, 0}},
                           path.c_str()) &&
         ok;
}

// ---------------------------------------------------------------------------
// frames the board must drop, and messages of the wrong length

bool test_frames(Bench& b) {
  if (!start(b, false)) return false;
  std::map<int, uint32_t> base = b.counters();
  uint32_t limit = b.read1(PAUSE_LIMIT);
  auto limit_write = [&](uint32_t value, Fault f) { b.host.reg_write({{PAUSE_LIMIT, value}}, f); };

  Fault bad_fcs;
  bad_fcs.bad_fcs = true;
  limit_write(111, bad_fcs);
  Fault ethertype;
  ethertype.ethertype = 0x0800;
  limit_write(222, ethertype);
  Fault other;
  other.other_destination = true;
  limit_write(333, other);

  // a runt: a REG_WRITE of one entry without padding, 32 bytes
  Fault runt;
  runt.no_padding = true;
  std::vector<uint8_t> one;
  put16(one, PAUSE_LIMIT);
  put32(one, 444);
  b.host.queue(REG_WRITE, 0, 0, one, "runt", runt);

  // over 1,518 bytes: 260 entries
  std::vector<uint8_t> many;
  for (int i = 0; i < 260; i++) {
    put16(many, PAUSE_LIMIT);
    put32(many, 555);
  }
  b.host.queue(REG_WRITE, 0, 0, many, "oversize");

  // bodies that do not fit their message type
  std::vector<uint8_t> forty(40, 0);
  for (size_t i = 0; i + 6 <= forty.size(); i += 6) {
    forty[i] = uint8_t(PAUSE_LIMIT);
    forty[i + 2] = 0x77;
  }
  b.host.queue(REG_WRITE, 0, 0, forty, "REG_WRITE of 40 bytes");
  b.host.queue(REG_READ, 0, 0, std::vector<uint8_t>(39, 0), "REG_READ of 39 bytes");
  b.host.queue(LOAD_END, 0, 0, std::vector<uint8_t>(48, 0), "LOAD_END of 48 bytes");
  b.host.queue(0x7E, 0, 0, std::vector<uint8_t>(40, 0), "unknown type");
  if (!b.drain(2000 * US)) return false;
  b.run_for(50 * US);

  bool ok = b.expect_counters(base, {{RX_FCS_ERRORS, 1}, {RX_DROPPED, 3}, {RX_LENGTH_ERRORS, 5}}, "bad frames");

  // RX_ER inside a frame
  Fault rx_error;
  rx_error.rx_error = true;
  limit_write(666, rx_error);
  uint32_t after = b.read1(PAUSE_LIMIT);
  if (after != limit) {
    ERROR("PAUSE_LIMIT is %u after frames that the board must drop, was %u", after, limit);
    ok = false;
  }
  return ok;
}

// Table writes outside a load, and a write refused inside one, which fails it
bool test_load_errors(Bench& b) {
  if (!start(b, false)) return false;
  std::map<int, uint32_t> base = b.counters();
  size_t refusals = b.host.refusals.size();
  std::vector<uint8_t> word = {0, 1, 1, 1};
  word.insert(word.end(), b.table_image.begin(), b.table_image.begin() + 18);
  b.host.queue(TABLE_WRITE, 0, 0, word, "TABLE_WRITE outside a load");

  b.host.load_begin();
  std::vector<uint8_t> bad = word;
  bad[0] = 5;  // no such table
  b.host.queue(TABLE_WRITE, 0, 0, bad, "TABLE_WRITE of table 5");
  b.host.load_end(1, Crc32::of(bad.data() + 4, 18));
  if (!b.drain(1000 * US)) return false;
  b.run_for(50 * US);

  bool ok = true;
  const uint8_t types[3] = {TABLE_WRITE, TABLE_WRITE, LOAD_END};
  if (b.host.refusals.size() != refusals + 3) {
    ERROR("%zu REFUSED replies, expected 3", b.host.refusals.size() - refusals);
    ok = false;
  } else {
    for (int i = 0; i < 3; i++)
      if (b.host.refusals[refusals + size_t(i)].type != types[i]) {
        ERROR("REFUSED %d names type 0x%02x, expected 0x%02x", i, b.host.refusals[refusals + size_t(i)].type,
              types[i]);
        ok = false;
      }
  }
  if (b.read1(STATUS_REG) & 3) {
    ERROR("tables valid or load open after a failed load");
    ok = false;
  }
  ok = b.expect_counters(base, {{REFUSED_COUNT, 3}, {LOAD_FAILURES, 1}, {LOADS, 0}}, "load errors") && ok;
  ok = b.load_tables() && ok;
  return ok;
}

// Clause 22 reads and writes through MDIO_COMMAND, PHY_CONTROL and the PHY
// interrupt
bool test_mdio(Bench& b) {
  if (!start(b, false)) return false;
  constexpr uint16_t MDIO_COMMAND = 0x0020, PHY_CONTROL = 0x0021;
  auto idle = [&]() {
    for (int i = 0; i < 100; i++) {
      if (!(b.read1(MDIO_COMMAND) >> 31)) return true;
      b.run_for(20 * US);
    }
    ERROR("MDIO still busy");
    return false;
  };
  bool ok = true;
  b.write({{MDIO_COMMAND, uint32_t(1) << 21 | uint32_t(4) << 16 | 0x1234}});
  ok = idle() && ok;
  if (b.phy.regs[4] != 0x1234 || b.phy.writes != 1) {
    ERROR("PHY register 4 is 0x%04x after an MDIO write of 0x1234", b.phy.regs[4]);
    ok = false;
  }
  b.write({{MDIO_COMMAND, uint32_t(1) << 26 | uint32_t(1) << 21 | uint32_t(2) << 16}});
  ok = idle() && ok;
  uint32_t id = b.read1(MDIO_COMMAND) & 0xFFFF;
  if (id != b.phy.regs[2]) {
    ERROR("MDIO read of PHY register 2 gave 0x%04x, the PHY holds 0x%04x", id, b.phy.regs[2]);
    ok = false;
  }
  // another PHY address: nobody answers, the line stays pulled up
  b.write({{MDIO_COMMAND, uint32_t(1) << 26 | uint32_t(7) << 21 | uint32_t(2) << 16}});
  ok = idle() && ok;
  if ((b.read1(MDIO_COMMAND) & 0xFFFF) != 0xFFFF) {
    ERROR("MDIO read of an absent PHY did not give 0xFFFF");
    ok = false;
  }
  b.dut_phy_int(false);
  b.run_for(2 * US);
  uint32_t control = b.read1(PHY_CONTROL);
  b.dut_phy_int(true);
  if (!((control >> 1) & 1)) {
    ERROR("PHY_CONTROL 0x%x does not show the PHY interrupt", control);
    ok = false;
  }
  return ok;
}

// ---------------------------------------------------------------------------
// The directed cases of the band specification: bands 10 to 12, or 13, with
// a few records each, asked for in order; every band not named is whole.

// the comparator has issued the sync of this line of the plan's band
bool wait_request(Bench& b, int plan_index, int line) {
  size_t index = size_t(plan_index) * 64 + size_t(line);
  return b.run_until([&]() { return b.cmp.requests.size() > index; }, Time(index + 10) * line_time(b) + 2000 * US,
                     "a line sync");
}

// BEGIN, FIGURES messages in the order given, END
void send_messages(Bench& b, uint16_t band, const std::vector<std::vector<Record>>& parts,
                   const std::vector<int>& order, uint32_t crc_flip = 0) {
  std::vector<Record> all;
  for (auto& p : parts) all.insert(all.end(), p.begin(), p.end());
  b.host.band_begin(band);
  for (int i : order) b.host.figures(band, uint16_t(b.host.protocol.first_seq + i), parts[size_t(i)]);
  b.host.band_end(band, uint32_t(all.size()), records_crc(all) ^ crc_flip, uint16_t(parts.size()));
}

bool test_directed(Bench& b) {
  const int n = b.options.directed;
  if (n < 1 || n > 16) {
    ERROR("--directed takes a case from 1 to 16");
    return false;
  }
  const uint16_t first = 10;
  const int count = (n == 12 || n == 13 || n == 16) ? 4 : 3;
  b.power_on_reset();
  if (!b.configure(first) || !b.load_tables({}, true)) return false;
  std::map<int, uint32_t> base = b.counters();

  // band contents; every band goes as two FIGURES messages
  for (int i = 0; i < count; i++) {
    uint16_t band = uint16_t(first + i);
    std::vector<Record> recs = short_band(b, 200 + uint64_t(i), 12);
    if (n == 7 && band == 11) {
      // 129 pieces in bin (0, 0) alone: small figures left of and above the
      // stripe corner, where no other bin's region reaches, and no other
      // figure of the band in that bin
      std::vector<Record> kept;
      for (const Record& r : recs) {
        d2db::Record m;
        std::memcpy(m.bytes, r.data(), 16);
        int r0, r1, c0, c1;
        if (!d2db::bins_touched(d2db::decode_record(m), r0, r1, c0, c1) || r0 > 0 || c0 > 0) kept.push_back(r);
      }
      recs = kept;
      for (int k = 0; k < 129; k++)
        recs.push_back(stim::record(-6 * 64 + (k % 12) * 32, -6 * 64 + (k % 12) * 32 + 20, -6 * 64 + (k / 12) * 32,
                                    -6 * 64 + (k / 12) * 32 + 20, stim::VERT, stim::VERT));
    }
    if (n == 11 && band == 11) {
      std::vector<d2db::Record> dense = d2db::worst_density_band(d2db::Pattern::contacts);
      recs.resize(dense.size());
      for (size_t k = 0; k < dense.size(); k++) std::memcpy(recs[k].data(), dense[k].bytes, 16);
    }
    b.render(band, recs);
    bool may_overflow = n == 7 && band == 11;
    if (b.bands[band].model_fault != may_overflow) {
      ERROR("test data: band %u %s in the model", band, may_overflow ? "does not overflow" : "overflows");
      return false;
    }
  }
  // two FIGURES messages a band, more where 90 records a message need them
  auto per_message = [&](uint16_t band) {
    size_t size = b.bands[band].records.size();
    size_t messages = std::max<size_t>(2, (size + 89) / 90);
    return (size + messages - 1) / messages;
  };
  auto parts = [&](uint16_t band) { return chunks(b.bands[band].records, per_message(band)); };
  auto whole = [&](uint16_t band, const std::map<int, host::Fault>& faults = {}) {
    b.host.send_band(band, b.bands[band].records, faults, int(per_message(band)));
  };

  // plans: whole unless the case says otherwise
  std::vector<BandPlan*> plan;
  for (int i = 0; i < count; i++) plan.push_back(&b.plan_band(uint16_t(first + i), Expect::good));
  BandPlan& p11 = *plan[1];
  std::map<int, int64_t> expect;
  Fault lose;
  lose.lose = true;

  // bands 10 and 11 go first; the case may change how
  whole(10);
  switch (n) {
    case 1:
      whole(11, {{0, lose}});
      p11.expect = Expect::fault;
      expect = {{STRAY_MESSAGES, 3}, {BAND_SKIPPED, 1}, {BAND_FAULTS, 1}, {UNDERRUNS, 0}};
      break;
    case 2:
      b.host.band_begin(11);
      whole(11);
      expect = {{BAND_DUPLICATES, 1}, {BAND_FAULTS, 0}};
      break;
    case 3:
      send_messages(b, 11, parts(11), {1, 0});
      p11.expect = Expect::fault;
      expect = {{BAND_SEQ_ERRORS, 1}, {BAND_FAULTS, 1}};
      break;
    case 4:
      send_messages(b, 11, parts(11), {0, 1}, 1);
      p11.expect = Expect::fault;
      expect = {{BAND_END_ERRORS, 1}, {BAND_FAULTS, 1}};
      break;
    case 5:
      whole(11, {{1 + int(parts(11).size()), lose}});
      p11.expect = Expect::fault;
      expect = {{BAND_MISSING_END, 1}, {BAND_FAULTS, 1}};
      break;
    case 6: {
      Fault cut;
      cut.truncate = 8 + 4 + 16 * 2 + 7;
      whole(11, {{1, cut}});
      p11.expect = Expect::fault;
      expect = {{BAND_SEQ_ERRORS, 1}, {BAND_FAULTS, 1}};
      break;
    }
    case 7:
      whole(11);
      p11.expect = Expect::fault;
      expect = {{BIN_OVERFLOWS, 1}, {BANDS_RENDERED, count - 1}};
      break;
    case 8:
      whole(11);
      p11.expect = Expect::fault;
      p11.wide_as_narrow = true;
      expect = {{SYNC_LOST, 1}, {UNDERRUNS, 0}};
      break;
    case 11:
      whole(11);
      p11.expect = Expect::good_then_fault;
      expect = {{UNDERRUNS, 1}};
      break;
    case 14:
      // band 11 follows the load below
      break;
    case 15:
      whole(11);
      p11.expect = Expect::good_then_fault;
      p11.lost_lines.insert(30);
      expect = {{SYNC_LOST, 1}, {BAND_FAULTS, 1}};
      break;
    default:
      whole(11);
      break;
  }

  // Case 14: a whole load runs while band 10 is ready. No STATUS frame may
  // show a half rendering while it shows the load open (flags bit 1; half
  // states in bits 1:0 and 3:2, as the host implementation gives them).
  if (n == 14) {
    b.host.load(b.table_image, b.settings_writes);
    b.write({{CONTROL, b.control}});
    uint64_t seen = b.host.status_count;
    bool load_seen = false;
    bool started = false;
    b.run_until(
        [&]() {
          if (b.host.status_count != seen) {
            seen = b.host.status_count;
            const host::Status& s = b.host.newest;
            bool open = (s.flags >> 1) & 1;
            bool rendering = (s.band_states & 3) == 3 || ((s.band_states >> 2) & 3) == 3;
            load_seen |= open;
            started |= open && rendering;
          }
          return b.host.idle();
        },
        20000 * US, "the load to be sent");
    if (!load_seen || started) {
      ERROR("directed case 14: %s", !load_seen ? "no STATUS showed the load open"
                                                : "a band rendered while the load was open");
      return false;
    }
    expect = {{LOADS, 1}, {BAND_FAULTS, 0}};
    whole(11);
  }

  if (n == 12 || n == 13) {
    plan[2]->expect = Expect::fault;
    expect = {{UNDERRUNS, 1}, {STRAY_MESSAGES, n == 12 ? 3 : 0}};
  }
  if (!settle(b)) return false;
  if (n == 9) {
    uint64_t at = b.cmp.clock + uint64_t(b.cmp.start_delay) + 1 + (64 + 59) * uint64_t(b.cmp.line_period) + 100;
    b.cmp.pauses.push_back({at, 3600});
    p11.expect = Expect::good_then_fault;
    expect = {{PAUSE_TIMEOUTS, 1}, {BAND_FAULTS, 1}};
  }
  b.cmp.begin(b.cmp.start_delay);

  // the rest of the case, while the comparator runs
  bool ok = true;
  switch (n) {
    case 10:
      p11.expect = Expect::good_then_fault;
      ok = wait_request(b, 1, 20) && ok;
      b.run_for(20 * US);
      b.pulse_reset(LINK, 1 * US);
      b.run_for(2 * line_time(b));
      b.cmp.tolerate_link_noise = false;
      whole(12);
      break;
    case 12:
      ok = wait_request(b, 2, 10) && ok;
      whole(12);
      whole(13);
      break;
    case 13: {
      auto p = parts(12);
      b.host.band_begin(12);
      b.host.figures(12, b.host.protocol.first_seq, p[0]);
      ok = wait_request(b, 2, 10) && ok;
      b.host.figures(12, uint16_t(b.host.protocol.first_seq + 1), p[1]);
      b.host.band_end(12, uint32_t(b.bands[12].records.size()), records_crc(b.bands[12].records), 2);
      whole(13);
      break;
    }
    case 16: {
      // band 12 is loading, half its messages in, when the sram domain resets
      auto p = parts(12);
      b.host.band_begin(12);
      b.host.figures(12, b.host.protocol.first_seq, p[0]);
      ok = wait_request(b, 0, 60) && ok;
      b.pulse_reset(SRAM_DOMAIN, 1 * US);
      b.run_for(5 * US);
      b.host.figures(12, uint16_t(b.host.protocol.first_seq + 1), p[1]);
      b.host.band_end(12, uint32_t(b.bands[12].records.size()), records_crc(b.bands[12].records), 2);
      whole(13);
      // rows of band 11 already in the slots are still served
      plan[0]->expect = Expect::any;
      p11.expect = Expect::good_then_fault;
      plan[2]->expect = Expect::fault;
      break;
    }
    default:
      whole(12);
      break;
  }
  ok = b.run_link(link_timeout(b, count)) && ok;
  ok = check_plan(b) && ok;
  if (n == 9 && b.cmp.plan[1].good != 60) {
    ERROR("band 11 sent %d exact lines, lines 0 to 59 must be exact", b.cmp.plan[1].good);
    ok = false;
  }
  if (n == 15 && b.cmp.plan[1].good != 30) {
    ERROR("band 11 sent %d exact lines, lines 0 to 29 must be exact", b.cmp.plan[1].good);
    ok = false;
  }
  if (n == 10 && b.cmp.plan[1].good != 20) {
    ERROR("band 11 sent %d exact lines, lines 0 to 19 must be exact", b.cmp.plan[1].good);
    ok = false;
  }
  std::string when = "directed case " + std::to_string(n);
  if (n == 10 || n == 16) {
    std::map<int, uint32_t> now = b.counters();
    if (n == 10 && now[SYNC_LOST] == base[SYNC_LOST]) {
      ERROR("%s: the link reset raised no SYNC_LOST", when.c_str());
      ok = false;
    }
    return ok;
  }
  return b.expect_counters(base, expect, when.c_str()) && ok;
}

// ---------------------------------------------------------------------------
// flash update through the register bus

constexpr uint16_t FLASH = 0x0300;
constexpr uint32_t CMD_READ_ID = 1, CMD_READ = 2, CMD_ERASE = 3, CMD_PROGRAM = 4, CMD_CRC = 5, CMD_REBOOT = 6;

bool flash_idle(Bench& b, Time timeout) {
  Time end = b.now() + timeout;
  while (b.now() < end && !b.timed_out) {
    if (!(b.read1(FLASH) & 1)) return true;
    b.run_for(20 * US);
  }
  ERROR("flash controller still busy after %.0f us", double(timeout) / US);
  return false;
}

bool flash_command(Bench& b, uint32_t command, Time timeout = 2000 * US) {
  b.write({{FLASH, command}});
  b.run_for(5 * US);
  return flash_idle(b, timeout);
}

// Erase sector 0, program the image page by page, read its CRC back. Stops
// early and returns false when the flash loses power.
bool flash_write_image(Bench& b, const std::vector<uint8_t>& image) {
  b.write({{uint16_t(FLASH + 1), 0}});
  b.write({{FLASH, CMD_ERASE}});
  if (!b.run_until([&]() { return !b.flash.powered || b.flash.steps >= 1; }, 200 * US, "the erase to start"))
    return false;
  while (b.flash.powered && (b.read1(FLASH) & 1)) b.run_for(20 * US);
  for (size_t page = 0; page * 256 < image.size() && b.flash.powered; page++) {
    std::vector<std::pair<uint16_t, uint32_t>> writes = {{uint16_t(FLASH + 6), 0}};
    for (size_t w = 0; w < 64; w++) writes.push_back({uint16_t(FLASH + 7), get32(&image[page * 256 + w * 4])});
    writes.push_back({uint16_t(FLASH + 1), uint32_t(page * 256)});
    writes.push_back({FLASH, CMD_PROGRAM});
    b.write(writes);
    int steps = b.flash.steps;
    b.run_until([&]() { return !b.flash.powered || b.flash.steps > steps; }, 400 * US, "a page program to start");
    while (b.flash.powered && (b.read1(FLASH) & 1) && !b.timed_out) b.run_for(20 * US);
  }
  return b.flash.powered;
}

bool flash_verify_and_reboot(Bench& b, const std::vector<uint8_t>& image, bool expect_match) {
  b.write({{uint16_t(FLASH + 1), 0}, {uint16_t(FLASH + 2), uint32_t(image.size())},
           {uint16_t(FLASH + 5), Crc32::of(image.data(), image.size())}});
  if (!flash_command(b, CMD_CRC)) return false;
  b.write({{FLASH, CMD_REBOOT}});
  b.run_for(10 * US);
  uint32_t status = b.read1(FLASH);
  bool verified = (status >> 1) & 1, refused = (status >> 2) & 1;
  bool drive = b.dut_programn();
  if (verified != expect_match || refused == expect_match || drive != expect_match) {
    ERROR("flash: status 0x%x, PROGRAMN drive %d, expected the CRC to %s", status, drive,
          expect_match ? "match and the reboot to go ahead" : "mismatch and the reboot to be refused");
    return false;
  }
  return true;
}

// The part as a built flash image leaves it: size and lock from the layout
// file, random bytes for the golden image and the jump record at the top.
// Returns a copy of everything from the golden address up.
bool flash_setup(Bench& b, FlashLayout& layout, std::vector<uint8_t>& golden) {
  if (!layout.read("tests/cases/flash_layout.txt") || !b.flash.load_layout(layout)) return false;
  if (layout.golden < b.flash.protect_from || layout.update_limit > b.flash.protect_from ||
      layout.jump + Flash::PAGE != b.flash.size()) {
    ERROR("flash layout: golden 0x%06x, update limit 0x%06x and jump 0x%06x do not fit the lock from 0x%06x",
          layout.golden, layout.update_limit, layout.jump, b.flash.protect_from);
    return false;
  }
  Rng r(b.options.seed);
  for (uint32_t i = layout.golden; i < layout.golden_limit; i++) b.flash.mem[i] = uint8_t(r.next());
  std::copy(layout.jump_record.begin(), layout.jump_record.end(), b.flash.mem.begin() + layout.jump);
  golden.assign(b.flash.mem.begin() + layout.golden, b.flash.mem.end());
  return true;
}

// What the device's fallback needs at its next boot: the golden image and
// jump sector as built, and a jump record that points at the golden image.
bool flash_fallback_intact(Bench& b, const FlashLayout& layout, const std::vector<uint8_t>& golden,
                           const std::string& when) {
  bool ok = true;
  const uint8_t* record = &b.flash.mem[layout.jump];
  uint32_t target = uint32_t(record[37]) << 16 | uint32_t(record[38]) << 8 | record[39];
  if (!std::equal(layout.jump_record.begin(), layout.jump_record.end(), record) || target != layout.golden) {
    ERROR("%s: the jump record at 0x%06x changed or points at 0x%06x, not the golden image at 0x%06x", when.c_str(),
          layout.jump, target, layout.golden);
    ok = false;
  }
  if (!std::equal(golden.begin(), golden.end(), b.flash.mem.begin() + layout.golden)) {
    ERROR("%s: the golden image or jump sector from 0x%06x changed", when.c_str(), layout.golden);
    ok = false;
  }
  return ok;
}

bool test_flash_update(Bench& b) {
  FlashLayout layout;
  std::vector<uint8_t> golden;
  if (!flash_setup(b, layout, golden)) return false;
  Rng r(b.options.seed + 1);
  std::vector<uint8_t> image(512);
  for (auto& x : image) x = uint8_t(r.next());
  if (!start(b, false)) return false;
  bool ok = true;

  // ID
  if (!flash_command(b, CMD_READ_ID)) return false;
  uint32_t id = b.read1(uint16_t(FLASH + 3));
  if ((id & 0xFFFFFF) != 0x1840EFu && (id & 0xFFFFFF) != 0xEF4018u) {
    ERROR("flash ID read as 0x%06x", id & 0xFFFFFF);
    ok = false;
  }

  // a reboot before any check is refused
  b.write({{FLASH, CMD_REBOOT}});
  b.run_for(10 * US);
  if (b.dut_programn() || !((b.read1(FLASH) >> 2) & 1)) {
    ERROR("reboot without a verified image was not refused");
    ok = false;
  }

  ok = flash_write_image(b, image) && ok;
  for (size_t i = 0; i < image.size(); i++)
    if (b.flash.mem[i] != image[i]) {
      ERROR("flash byte %zu is 0x%02x, written 0x%02x", i, b.flash.mem[i], image[i]);
      ok = false;
      break;
    }

  // READ gives four bytes at the address
  b.write({{uint16_t(FLASH + 1), 4}});
  ok = flash_command(b, 2) && ok;
  uint32_t word = b.read1(uint16_t(FLASH + 3));
  if (word != get32(&image[4])) {
    ERROR("flash READ at 4 gave 0x%08x, expected 0x%08x", word, get32(&image[4]));
    ok = false;
  }

  // the last sector below the lock takes a program and an erase
  uint32_t top = layout.update_limit - Flash::SECTOR;
  std::vector<std::pair<uint16_t, uint32_t>> page = {{uint16_t(FLASH + 6), 0}};
  for (size_t w = 0; w < 64; w++) page.push_back({uint16_t(FLASH + 7), uint32_t(w * 0x01010101u) ^ 0xA5A5A5A5u});
  page.push_back({uint16_t(FLASH + 1), top});
  b.write(page);
  ok = flash_command(b, CMD_PROGRAM) && ok;
  if (b.flash.mem[top + 4] != 0xA4) {
    ERROR("the page at 0x%06x, top of the update region, was not programmed", top);
    ok = false;
  }
  b.write({{uint16_t(FLASH + 1), top}});
  ok = flash_command(b, CMD_ERASE) && ok;
  if (std::any_of(b.flash.mem.begin() + top, b.flash.mem.begin() + top + Flash::SECTOR,
                  [](uint8_t x) { return x != 0xFF; })) {
    ERROR("the sector at 0x%06x, top of the update region, was not erased", top);
    ok = false;
  }

  // erases at the first and last golden sector and of the jump sector change nothing
  for (uint32_t address : {layout.golden, layout.golden_limit - Flash::SECTOR, layout.jump}) {
    b.write({{uint16_t(FLASH + 1), address}});
    ok = flash_command(b, CMD_ERASE) && ok;
  }
  ok = flash_fallback_intact(b, layout, golden, "after erases in the locked range") && ok;
  ok = flash_verify_and_reboot(b, image, true) && ok;
  return ok;
}

// Power is cut during each erase or program step in turn. The locked range
// and the jump record never change, the interrupted image never passes its
// check, and a full update after power returns does.
bool test_flash_power_cut(Bench& b) {
  FlashLayout layout;
  std::vector<uint8_t> golden;
  if (!flash_setup(b, layout, golden)) return false;
  Rng r(b.options.seed + 1);
  std::vector<uint8_t> image(512);
  for (auto& x : image) x = uint8_t(r.next());
  bool ok = true;
  for (int cut = 1; cut <= 3; cut++) {
    b.flash.steps = 0;
    b.flash.cut_at_step = cut;
    if (!start(b, false)) return false;
    if (flash_write_image(b, image)) {
      ERROR("power cut at step %d never happened", cut);
      ok = false;
    }
    INFO("power back after a cut in step %d", cut);
    b.flash.cut_at_step = 0;
    b.flash.power_on();
    if (!start(b, false)) return false;
    ok = flash_verify_and_reboot(b, image, false) && ok;
    ok = flash_fallback_intact(b, layout, golden, "after a cut in step " + std::to_string(cut)) && ok;
  }
  b.flash.steps = 0;
  if (!start(b, false)) return false;
  ok = flash_write_image(b, image) && ok;
  ok = flash_verify_and_reboot(b, image, true) && ok;
  ok = flash_fallback_intact(b, layout, golden, "after the full update") && ok;
  return ok;
}

// where a draw's core reset falls
enum class FlashCut { crc, erase, erase_poll, program, program_poll, read_id };

const char* flash_cut_name(FlashCut kind) {
  switch (kind) {
    case FlashCut::crc: return "a CRC read";
    case FlashCut::erase: return "the write enable or command of an ERASE";
    case FlashCut::erase_poll: return "the status poll of an ERASE";
    case FlashCut::program: return "the write enable, command or data of a PROGRAM";
    case FlashCut::program_poll: return "the status poll of a PROGRAM";
    case FlashCut::read_id: return "a READ_ID";
  }
  return "?";
}

constexpr uint8_t OP_READ_STATUS = 0x05, OP_READ = 0x03, OP_READ_ID = 0x9F;

// Core reset asserted with the host held back, and the pins then. The
// assertion is asynchronous and reaches the pins in the same evaluation, so
// they are taken after one core cycle of grace.
FlashPins assert_core_reset_in_flash(Bench& b) {
  b.flash.cut_expected = true;
  b.host.hold = true;
  b.hold_reset(CORE, true);
  b.run_for(10 * NS);
  b.flash.cut_expected = false;
  return b.flash_pins;
}

// What reached the part from a core reset to the end of the first command
// after it: READ STATUS until the part was ready, then that command alone,
// with a CS fall per transfer and no SCK rise while CS is high. from and at
// are the part's command log and the pins taken at the reset.
bool flash_first_after_reset(Bench& b, const std::string& when, size_t from, const FlashPins& at, uint8_t opcode,
                             uint64_t rises) {
  std::vector<Flash::Received> got(b.flash.received.begin() + long(from), b.flash.received.end());
  size_t polls = 0;
  while (polls < got.size() && got[polls].opcode == OP_READ_STATUS) polls++;
  bool ok = polls >= 1 && got.size() == polls + 1 && got[polls].opcode == opcode;
  for (size_t i = 0; ok && i < polls; i++) ok = got[i].busy == (i + 1 < polls);

  FlashPins now = b.flash_pins;
  uint64_t falls = now.cs_falls - at.cs_falls, sck = now.sck_rises - at.sck_rises,
           stray = now.stray_rises - at.stray_rises;
  ok = ok && falls == polls + 1 && sck == 16 * polls + rises && stray == 0;
  if (!ok) {
    std::string seen;
    for (const Flash::Received& command : got) {
      char text[16];
      std::snprintf(text, sizeof text, " %02x%s", command.opcode, command.busy ? " (busy)" : "");
      seen += text;
    }
    ERROR("%s: from the reset to the end of the first command the part received%s%s, with %llu CS falls, %llu "
          "SCK rises with CS low and %llu with CS high; expected READ STATUS (05) until the part was ready, then "
          "%02x, one CS fall per command, 16 rises per 05 and %llu for the %02x",
          when.c_str(), got.empty() ? " nothing" : "", seen.c_str(), (unsigned long long)falls,
          (unsigned long long)sck, (unsigned long long)stray, opcode, (unsigned long long)rises, opcode);
  }
  return ok;
}

// A core reset inside each kind of flash transfer: a CRC read, the write
// enable, command and status poll of an erase and of a program, and a
// READ_ID. The reset falls up to 24 ns after a drawn SCK rise, inside that
// bit, and lasts 20 ns to 3 us. CS must rise with it, and CS and SCK stay
// still until the host's next command, a READ_ID written in the first RXC
// cycle after the release. That READ_ID reads the status until the part is
// ready, whether or not an erase or program still runs there, and then
// sends its own instruction. The registers read their reset values and
// verified is clear, a reboot is refused, and a CRC then verifies again. An
// erase or program that the part had taken completes, and nothing else in
// the flash changes. Six draws per run, then a reboot that a core reset
// releases.
bool test_reset_core_in_flash(Bench& b) {
  constexpr uint16_t FLASH_ADDRESS = FLASH + 1, FLASH_LENGTH = FLASH + 2, FLASH_DATA = FLASH + 3,
                     FLASH_CRC = FLASH + 4, FLASH_CRC_EXPECTED = FLASH + 5, FLASH_BUFFER_INDEX = FLASH + 6,
                     FLASH_BUFFER_DATA = FLASH + 7;
  FlashLayout layout;
  std::vector<uint8_t> golden;
  if (!flash_setup(b, layout, golden)) return false;
  Rng r(b.options.seed * 89 + 4);
  for (uint32_t i = 0; i < 0x10000; i++) b.flash.mem[i] = uint8_t(r.next());
  if (!start(b, false)) return false;

  // A core reset cuts a board frame on the wire with TX_ER, so the periodic
  // STATUS stays off and the host sends without credits, which come with it.
  b.host.credits_enabled = false;
  bool ok = true;

  // CRC of the range the registers hold
  auto verify = [&](const std::string& when, uint32_t address, uint32_t length) {
    if (!flash_command(b, CMD_CRC)) return false;
    std::vector<uint32_t> v = b.read({FLASH, FLASH_CRC});
    uint32_t expected = Crc32::of(&b.flash.mem[address], length);
    if (!(v[0] & 2) || v[1] != expected) {
      ERROR("%s: CRC of %u bytes at 0x%06x reads 0x%08x with FLASH_CONTROL 0x%x, expected 0x%08x and verified set",
            when.c_str(), length, address, v[1], v[0], expected);
      return false;
    }
    return true;
  };

  // verified before the first draw
  b.write({{STATUS_PERIOD, 0}, {FLASH_ADDRESS, 0}, {FLASH_LENGTH, 512},
           {FLASH_CRC_EXPECTED, Crc32::of(b.flash.mem.data(), 512)}});
  ok = verify("before the resets", 0, 512) && ok;

  std::vector<FlashCut> kinds = {FlashCut::crc,     FlashCut::erase,        FlashCut::erase_poll,
                                 FlashCut::program, FlashCut::program_poll, FlashCut::read_id};
  for (size_t i = kinds.size(); i > 1; i--) std::swap(kinds[i - 1], kinds[size_t(r.range(0, int64_t(i - 1)))]);

  for (size_t draw = 0; draw < kinds.size() && !b.timed_out; draw++) {
    FlashCut kind = kinds[draw];
    if (b.read1(STATUS_PERIOD) != 0) {
      ERROR("draw %zu: STATUS_PERIOD is not 0 before the reset", draw);
      return false;
    }

    // command and reset point
    std::vector<std::pair<uint16_t, uint32_t>> command;
    uint32_t target = 0, span = 0;
    std::vector<uint8_t> data(Flash::PAGE, 0xFF);
    int64_t first = 1, last = 32;
    switch (kind) {
      case FlashCut::crc:
        command = {{FLASH_ADDRESS, uint32_t(r.range(0, 0x7FFF))}, {FLASH_LENGTH, 0x8000}, {FLASH, CMD_CRC}};
        last = 32 + 8 * 300;
        break;
      case FlashCut::erase:
      case FlashCut::erase_poll:
        target = uint32_t(r.range(1, 15)) * Flash::SECTOR;
        span = Flash::SECTOR;
        command = {{FLASH_ADDRESS, target}, {FLASH, CMD_ERASE}};
        first = kind == FlashCut::erase ? 1 : 41;
        last = kind == FlashCut::erase ? 40 : 40 + 16 * 30;
        break;
      case FlashCut::program:
      case FlashCut::program_poll:
        target = 0x10000 + uint32_t(r.range(0, 255)) * Flash::PAGE;
        span = Flash::PAGE;
        for (auto& x : data) x = uint8_t(r.next());
        command = {{FLASH_BUFFER_INDEX, 0}};
        for (size_t w = 0; w < 64; w++) command.push_back({FLASH_BUFFER_DATA, get32(&data[w * 4])});
        command.push_back({FLASH_ADDRESS, target});
        command.push_back({FLASH, CMD_PROGRAM});
        first = kind == FlashCut::program ? 1 : 2089;
        last = kind == FlashCut::program ? 2088 : 2088 + 16 * 10;
        break;
      case FlashCut::read_id:
        command = {{FLASH, CMD_READ_ID}};
        break;
    }
    int64_t rise = r.range(first, last);
    // Under three core cycles after the rise, so the reset finds the bit
    // still shifting and not the end of a transfer.
    Time delay = Time(r.range(0, 24)) * NS;
    Time length = Time(r.range(20, 3000)) * NS;
    std::vector<uint8_t> before = b.flash.mem;
    int steps = b.flash.steps;
    FlashPins start_pins = b.flash_pins;

    b.write(command);
    if (!b.run_until([&]() { return b.flash_pins.sck_rises >= start_pins.sck_rises + uint64_t(rise); },
                     Time(rise) * 100 * NS + 400 * US, "the SCK rise drawn for the reset"))
      return false;
    b.run_for(delay);
    uint64_t transfer = b.flash_pins.cs_falls - start_pins.cs_falls;
    INFO("draw %zu: core reset in %s, %.0f ns after SCK rise %lld of the command (transfer %llu), held %.2f us",
         draw, flash_cut_name(kind), double(delay) / NS, (long long)rise, (unsigned long long)transfer,
         double(length) / US);
    if (b.flash_pins.cs_n) {
      ERROR("test sequence: CS is high at the reset point of draw %zu", draw);
      return false;
    }

    FlashPins at = assert_core_reset_in_flash(b);
    size_t received = b.flash.received.size();
    if (!at.cs_n || at.sck) {
      ERROR("draw %zu: CS %s and SCK %s 10 ns into the core reset, expected CS high and SCK low", draw,
            at.cs_n ? "high" : "low", at.sck ? "high" : "low");
      ok = false;
    }
    b.run_for(length - 10 * NS);

    // next command, queued while the reset is held
    b.flash.tick(b.now());
    bool part_busy = b.flash.busy();
    bool taken = b.flash.steps > steps;
    uint32_t check_address = uint32_t(r.range(0, 0x7FF)), check_length = uint32_t(r.range(256, 1024));
    uint32_t expected = Crc32::of(&b.flash.mem[check_address], check_length);
    b.host.reg_write({{FLASH_ADDRESS, check_address},
                      {FLASH_LENGTH, check_length},
                      {FLASH_CRC_EXPECTED, expected},
                      {FLASH, CMD_READ_ID},
                      {STATUS_PERIOD, 0}});
    int ticket = b.host.reg_read({FLASH, FLASH_ADDRESS, FLASH_LENGTH, FLASH_CRC, FLASH_CRC_EXPECTED,
                                  FLASH_BUFFER_INDEX});

    // first access at the release
    b.hold_reset(CORE, false);
    Time released = b.now();
    b.host.hold = false;
    b.host.start_now();
    if (!b.run_until([&]() { return !b.host.wire_idle(); }, 100 * NS, "the REG_WRITE to start")) return false;
    Time started = b.now();

    // The board takes a frame only once its FCS has arrived, so until the
    // REG_WRITE has left the wire no command can have started.
    if (!b.run_until([&]() { return b.host.wire_idle(); }, 5 * US, "the end of the REG_WRITE")) return false;
    FlashPins quiet = b.flash_pins;
    if (quiet.cs_falls != at.cs_falls || quiet.sck_rises != at.sck_rises || quiet.stray_rises != at.stray_rises ||
        !quiet.cs_n || quiet.sck) {
      ERROR("draw %zu: from the reset to the end of the next command's frame (%.0f ns after the release) CS fell "
            "%llu times and SCK rose %llu times with CS low and %llu with CS high, ending CS %s SCK %s; expected no "
            "edge, CS high and SCK low",
            draw, double(b.now() - released) / NS, (unsigned long long)(quiet.cs_falls - at.cs_falls),
            (unsigned long long)(quiet.sck_rises - at.sck_rises),
            (unsigned long long)(quiet.stray_rises - at.stray_rises), quiet.cs_n ? "high" : "low",
            quiet.sck ? "high" : "low");
      ok = false;
    }

    // registers after the reset
    if (!b.run_until([&]() { return b.host.replies.count(ticket) != 0; }, 300 * US, "the read after the reset"))
      return false;
    std::vector<uint32_t> v;
    for (auto& entry : b.host.replies[ticket]) v.push_back(entry.second);
    v.resize(6, 0xDEADBEEF);
    if ((v[0] & 6) != 0 || v[1] != check_address || v[2] != check_length || v[3] != 0 || v[4] != expected ||
        v[5] != 0) {
      ERROR("draw %zu: after the core reset FLASH_CONTROL 0x%x, ADDRESS 0x%x, LENGTH %u, CRC 0x%08x, CRC_EXPECTED "
            "0x%08x, BUFFER_INDEX %u; expected verified and reboot refused clear, 0x%x, %u, 0, 0x%08x and 0",
            draw, v[0], v[1], v[2], v[3], v[4], v[5], check_address, check_length, expected);
      ok = false;
    }

    // READ_ID after the status reads
    INFO("draw %zu: the REG_WRITE started %.1f ns after the release, the part %s", draw,
         double(started - released) / NS, part_busy ? "still busy" : "ready");
    ok = flash_idle(b, 200 * US) && ok;
    uint32_t id = b.read1(FLASH_DATA) & 0xFFFFFF;
    if (id != 0x1840EFu) {
      ERROR("draw %zu: READ_ID after the core reset gave 0x%06x, expected 0x1840ef", draw, id);
      ok = false;
    }
    ok = flash_first_after_reset(b, "draw " + std::to_string(draw), received, at, OP_READ_ID, 32) && ok;

    // reboot refused until verified
    b.write({{FLASH, CMD_REBOOT}});
    b.run_for(10 * US);
    uint32_t control = b.read1(FLASH);
    if (b.dut_programn() || (control & 6) != 4) {
      ERROR("draw %zu: REBOOT after the core reset gave FLASH_CONTROL 0x%x, PROGRAMN drive %d; expected it refused",
            draw, control, b.dut_programn());
      ok = false;
    }
    ok = verify("draw " + std::to_string(draw), check_address, check_length) && ok;

    // flash contents
    b.flash.tick(b.now());
    bool polled = kind == FlashCut::erase_poll || kind == FlashCut::program_poll;
    if (polled && !taken) {
      ERROR("draw %zu: the part had not taken the %s when its status poll was cut", draw,
            kind == FlashCut::erase_poll ? "erase" : "program");
      ok = false;
    }
    for (uint32_t i = 0; i < b.flash.size(); i++) {
      uint8_t now = b.flash.mem[i], old = before[i];
      bool inside = span && i >= target && i < target + span;
      bool good = now == old;
      const char* rule = "unchanged";
      if (inside && span == Flash::SECTOR) {
        good = now == (taken ? 0xFF : old);
        rule = taken ? "erased, as the part had taken the erase" : "unchanged, as the part had not taken the erase";
      } else if (inside) {
        uint8_t programmed = old & data[i - target];
        good = polled ? now == programmed : now == old || now == programmed;
        rule = polled ? "programmed, as the part had taken the program" : "as before or as programmed";
      }
      if (!good) {
        ERROR("draw %zu: flash byte 0x%06x is 0x%02x after the reset, was 0x%02x, expected %s", draw, i, now, old,
              rule);
        ok = false;
        break;
      }
    }
    ok = flash_fallback_intact(b, layout, golden, "draw " + std::to_string(draw)) && ok;
  }

  // a core reset releases PROGRAMN
  b.write({{FLASH, CMD_REBOOT}});
  b.run_for(10 * US);
  if (!b.dut_programn()) {
    ERROR("REBOOT after a verified CRC did not drive PROGRAMN");
    ok = false;
  }
  b.pulse_reset(CORE, Time(r.range(20, 3000)) * NS);
  b.run_for(1 * US);
  uint32_t control = b.read1(FLASH);
  if (b.dut_programn() || control != 0) {
    ERROR("after a core reset PROGRAMN drive %d and FLASH_CONTROL 0x%x, expected released and 0", b.dut_programn(),
          control);
    ok = false;
  }
  return ok;
}

// The first flash command after a core reset that cuts the status reads of
// an erase or program. Every draw has two sectors below the lock, A and B,
// filled with drawn bytes other than 0xFF. An ERASE of A, or a PROGRAM of a
// drawn page of A, is cut by a core reset that falls up to 24 ns after a
// drawn SCK rise in the first three READ STATUS transfers and lasts 20 ns
// to 3 us. Erase and program take 300 and 150 us here, so the part is still
// busy at the release and when the next command reaches it. That command
// is written in the first RXC cycle after the release: a READ of a drawn
// word of B after an erase, a READ_ID after a program. It must read the
// status until the part is ready before sending its own instruction, and
// FLASH_CONTROL bit 0 stays set until then. A READ of B follows the
// READ_ID, and every draw ends with an ERASE of B. The reads give the ID
// and the bytes of B, A is erased or programmed, B is erased, nothing else
// changes and the part sees no command while busy. Six draws per run,
// three of each kind.
bool test_reset_core_flash_busy(Bench& b) {
  constexpr uint16_t FLASH_ADDRESS = FLASH + 1, FLASH_DATA = FLASH + 3, FLASH_BUFFER_INDEX = FLASH + 6,
                     FLASH_BUFFER_DATA = FLASH + 7;
  constexpr size_t DRAWS = 6;
  FlashLayout layout;
  std::vector<uint8_t> golden;
  if (!flash_setup(b, layout, golden)) return false;
  b.flash.erase_time = 300 * US;
  b.flash.program_time = 150 * US;
  Rng r(b.options.seed * 97 + 11);

  // sectors A and B of every draw, none shared
  std::vector<uint32_t> sectors;
  for (uint32_t sector = 1; (sector + 1) * Flash::SECTOR <= 0x0BF000; sector++)
    sectors.push_back(sector * Flash::SECTOR);
  for (size_t i = 0; i < 2 * DRAWS; i++)
    std::swap(sectors[i], sectors[size_t(r.range(int64_t(i), int64_t(sectors.size()) - 1))]);
  sectors.resize(2 * DRAWS);
  for (uint32_t sector : sectors)
    for (uint32_t i = 0; i < Flash::SECTOR; i++) b.flash.mem[sector + i] = uint8_t(r.range(0, 0xFE));

  std::vector<int> erases = {1, 1, 1, 0, 0, 0};
  for (size_t i = erases.size(); i > 1; i--) std::swap(erases[i - 1], erases[size_t(r.range(0, int64_t(i - 1)))]);

  if (!start(b, false)) return false;
  b.host.credits_enabled = false;
  b.write({{STATUS_PERIOD, 0}});
  bool ok = true;

  // Poll FLASH_CONTROL until bit 0 clears. The part cannot have been busy
  // when the board answered if it is not busy when the answer arrives.
  auto finish = [&](const std::string& when, const char* what) {
    Time end = b.now() + 2000 * US;
    while (!b.timed_out) {
      uint32_t control = b.read1(FLASH);
      b.flash.tick(b.now());
      if (!(control & 1)) {
        if (!b.flash.busy()) return true;
        ERROR("%s: %s reported done (FLASH_CONTROL 0x%x) while the part is still busy", when.c_str(), what,
              control);
        return false;
      }
      if (b.now() >= end) {
        ERROR("%s: %s still busy after 2000 us", when.c_str(), what);
        return false;
      }
      b.run_for(20 * US);
    }
    return false;
  };

  for (size_t draw = 0; draw < DRAWS && !b.timed_out; draw++) {
    bool erase = erases[draw] != 0;
    uint32_t sector = sectors[2 * draw], other = sectors[2 * draw + 1];
    std::string when = "draw " + std::to_string(draw) + (erase ? " (erase)" : " (program)");

    // command and reset point
    std::vector<uint8_t> data(Flash::PAGE, 0xFF);
    uint32_t page = sector + uint32_t(r.range(0, Flash::SECTOR / Flash::PAGE - 1)) * Flash::PAGE;
    std::vector<std::pair<uint16_t, uint32_t>> command;
    if (erase) {
      command = {{FLASH_ADDRESS, sector}, {FLASH, CMD_ERASE}};
    } else {
      for (auto& x : data) x = uint8_t(r.next());
      command = {{FLASH_BUFFER_INDEX, 0}};
      for (size_t w = 0; w < 64; w++) command.push_back({FLASH_BUFFER_DATA, get32(&data[w * 4])});
      command.push_back({FLASH_ADDRESS, page});
      command.push_back({FLASH, CMD_PROGRAM});
    }
    int64_t rise = r.range(1, 3 * 16);
    Time delay = Time(r.range(0, 24)) * NS;
    Time length = Time(r.range(20, 3000)) * NS;
    uint32_t address = other + uint32_t(r.range(0, Flash::SECTOR / 4 - 1)) * 4;
    std::vector<uint8_t> before = b.flash.mem;
    uint64_t protocol_errors = b.flash.protocol_errors;
    int steps = b.flash.steps;

    // The rise is counted from the end of the erase or program command,
    // because the first command after a reset may begin with status reads.
    b.write(command);
    std::string wait = when + ": the part to take the " + (erase ? "erase" : "program");
    if (!b.run_until([&]() { return b.flash.steps > steps; }, 400 * US, wait.c_str())) return false;
    FlashPins taken = b.flash_pins;
    wait = when + ": the SCK rise drawn for the reset";
    if (!b.run_until([&]() { return b.flash_pins.sck_rises >= taken.sck_rises + uint64_t(rise); }, 100 * US,
                     wait.c_str()))
      return false;
    b.run_for(delay);
    uint64_t transfer = b.flash_pins.cs_falls - taken.cs_falls;
    INFO("%s: A 0x%06x, B 0x%06x, core reset %.0f ns after SCK rise %lld of the status reads (READ STATUS %llu), "
         "held %.2f us",
         when.c_str(), erase ? sector : page, other, double(delay) / NS, (long long)rise,
         (unsigned long long)transfer, double(length) / US);
    if (b.flash_pins.cs_n || transfer < 1) {
      ERROR("test sequence: %s: the reset point is not inside a READ STATUS transfer", when.c_str());
      return false;
    }

    // reset
    FlashPins at = assert_core_reset_in_flash(b);
    size_t received = b.flash.received.size();
    b.run_for(length - 10 * NS);

    // The draw reaches its case only if the part is still busy here.
    b.flash.tick(b.now());
    if (!b.flash.busy()) {
      ERROR("%s: the part is no longer busy at the release, so the draw misses its case", when.c_str());
      ok = false;
    }
    if (erase)
      b.host.reg_write({{FLASH_ADDRESS, address}, {FLASH, CMD_READ}, {STATUS_PERIOD, 0}});
    else
      b.host.reg_write({{FLASH, CMD_READ_ID}, {STATUS_PERIOD, 0}});

    // command at the release
    b.hold_reset(CORE, false);
    Time released = b.now();
    b.host.hold = false;
    b.host.start_now();
    wait = when + ": the REG_WRITE to start";
    if (!b.run_until([&]() { return !b.host.wire_idle(); }, 100 * NS, wait.c_str())) return false;
    INFO("%s: the REG_WRITE with the %s started %.1f ns after the release", when.c_str(),
         erase ? "READ" : "READ_ID", double(b.now() - released) / NS);
    const char* what = erase ? "the READ after the reset" : "the READ_ID after the reset";
    ok = finish(when, what) && ok;
    if (b.flash.received.size() <= received || !b.flash.received[received].busy) {
      ERROR("%s: the part was ready when the first command after the release reached it, so the draw misses its "
            "case",
            when.c_str());
      ok = false;
    }
    ok = flash_first_after_reset(b, when, received, at, erase ? OP_READ : OP_READ_ID, erase ? 64 : 32) && ok;

    // reads
    if (!erase) {
      uint32_t id = b.read1(FLASH_DATA) & 0xFFFFFF;
      if (id != 0x1840EFu) {
        ERROR("%s: READ_ID after the reset gave 0x%06x in bits 23:0, expected 0x1840ef", when.c_str(), id);
        ok = false;
      }
      b.write({{FLASH_ADDRESS, address}, {FLASH, CMD_READ}});
      ok = finish(when, "the READ after the READ_ID") && ok;
    }
    uint32_t word = b.read1(FLASH_DATA);
    if (word != get32(&before[address])) {
      ERROR("%s: READ of 0x%06x in sector B gave 0x%08x, expected 0x%08x", when.c_str(), address, word,
            get32(&before[address]));
      ok = false;
    }

    // erase of B
    b.write({{FLASH_ADDRESS, other}, {FLASH, CMD_ERASE}});
    ok = finish(when, "the ERASE of sector B") && ok;

    // flash contents
    b.flash.tick(b.now());
    for (uint32_t i = 0; i < b.flash.size(); i++) {
      uint8_t now = b.flash.mem[i], old = before[i], expected = old;
      const char* rule = "unchanged";
      if (i >= other && i < other + Flash::SECTOR) {
        expected = 0xFF;
        rule = "erased, in sector B";
      } else if (erase && i >= sector && i < sector + Flash::SECTOR) {
        expected = 0xFF;
        rule = "erased, in sector A whose erase the reset cut";
      } else if (!erase && i >= page && i < page + Flash::PAGE) {
        expected = old & data[i - page];
        rule = "programmed, in the page of A whose program the reset cut";
      }
      if (now != expected) {
        ERROR("%s: flash byte 0x%06x is 0x%02x, was 0x%02x, expected 0x%02x (%s)", when.c_str(), i, now, old,
              expected, rule);
        ok = false;
        break;
      }
    }
    if (b.flash.protocol_errors != protocol_errors) {
      ERROR("%s: the part reported %llu protocol errors, expected none", when.c_str(),
            (unsigned long long)(b.flash.protocol_errors - protocol_errors));
      ok = false;
    }
    ok = flash_fallback_intact(b, layout, golden, when) && ok;
  }
  return ok;
}

const std::vector<Test> kTests = {
    {"id", test_id, "ID, undefined address, RO and RW registers, STATUS counters"},
    {"smoke", test_smoke, "two short bands of every figure kind, exact pixels and counters"},
    {"stalls", test_stalls, "comparator pauses, host pauses, a band held back by credits"},
    {"malformed", test_malformed, "malformed and degenerate records counted, pixels exact"},
    {"sides_cross", test_sides_cross, "sides crossing, meeting and clear at the top and bottom, every pair of types"},
    {"begin_lost", test_begin_lost, "lost BAND_BEGIN gives a placeholder band only"},
    {"begin_repeated", test_begin_repeated, "repeated BAND_BEGIN counted as a duplicate"},
    {"table_write_refused", test_table_write_refused, "table, load and settings writes refused while rendering"},
    {"table_frame_lost", test_table_frame_lost, "lost TABLE_WRITE fails the load and blocks rendering"},
    {"wide_sync_lost", test_wide_sync_lost, "a lost wide sync faults its own band only"},
    {"sync_lost", test_sync_lost, "a lost narrow sync trips the line watchdog"},
    {"pause_timeout", test_pause_timeout, "a pause past PAUSE_LIMIT faults the band"},
    {"band_errors", test_band_errors, "sequence gap and BAND_END mismatch fault their bands"},
    {"band_truncated", test_band_truncated, "truncated FIGURES and a missing BAND_END"},
    {"reset_core", test_reset_core, "core reset in mid-traffic"},
    {"reset_sram", test_reset_sram, "sram reset in mid-traffic"},
    {"reset_tx", test_reset_tx, "tx reset in mid-traffic"},
    {"reset_rx", test_reset_rx, "rx reset in mid-traffic, a frame at the release"},
    {"reset_link", test_reset_link, "link reset in mid-traffic, a sync at the release"},
    {"reset_rx_in_frame", test_reset_rx_in_frame, "rx reset inside a long REG_WRITE, the frame dropped uncounted"},
    {"reset_core_in_frame", test_reset_core_in_frame, "core reset inside a long REG_WRITE, the rx error counters 0 after"},
    {"rxc_stop", test_rxc_stop, "RXC stops mid-frame"},
    {"frames", test_frames, "bad FCS, EtherType, address, runt, oversize, wrong lengths, RX_ER: dropped and counted"},
    {"load_errors", test_load_errors, "table writes outside a load, a refused write failing its load"},
    {"mdio", test_mdio, "MDIO writes and reads of the PHY, absent PHY, PHY interrupt"},
    {"directed", test_directed, "directed case --directed N of the band specification, 1 to 16"},
    {"case", test_case, "every band of a .case file (--case), exact or faulted as the model bins it"},
    {"flash_update", test_flash_update, "flash ID, erase, program, CRC read back, reboot, locked golden region"},
    {"flash_power_cut", test_flash_power_cut, "power cut in every erase and program step of an update"},
    {"reset_core_in_flash", test_reset_core_in_flash, "core reset inside each kind of flash transfer, a command at the release"},
    {"reset_core_flash_busy", test_reset_core_flash_busy, "core reset in the status reads of an erase or program, a command at the release"},
    {"worst_density", test_worst_density, "worst-density bands back to back at the line rate (--patterns)"},
    {"tritone_refused", test_tritone_refused, "tri-tone enable refused while a band renders, taken while idle"},
    {"reset_link_between", test_reset_link_between, "link reset between two bands, the next band whole"},
    {"begin_held", test_begin_held, "a third BAND_BEGIN held while no band can start, freed by a dead band"},
    {"reset_link_in_number", test_reset_link_in_number, "link reset released in a wide sync's band number (--release-clock)"},
    {"settings_after_reset", test_settings_after_reset, "settings read back as written, and as 0 after a core reset"},
    {"reset_sram_underrun", test_reset_sram_underrun, "sram reset in a band's row 1, no underrun for the faulted band"},
    {"reset_core_link_events", test_reset_core_link_events, "a sync and a frame's end in core resets, no assertion"},
    {"tritone_bands", test_tritone_bands, "tri-tone bands with random t_1, SRAM reads held, comparator pauses"},
    {"tritone_disabled", test_tritone_disabled, "layer-1 figures with tri-tone off counted as malformed"},
    {"tritone_malformed", test_tritone_malformed, "malformed, out-of-order and degenerate records of both layers"},
    {"tritone_fault_between", test_tritone_fault_between, "pause timeout between a pixel's layer units"},
    {"tritone_reset_sram", test_tritone_reset_sram, "sram reset between a pixel's layer units"},
    {"tritone_reset_core", test_tritone_reset_core, "core reset in a tri-tone band, a write in the first cycle after"},
    {"tritone_toggle", test_tritone_toggle, "binary, tri-tone and binary bands, CONTROL bit 1 written between"},
    {"tritone_version", test_tritone_version, "VERSION 2 read before a tri-tone band"},
};

}  // namespace

const std::vector<Test>& all_tests() { return kTests; }
