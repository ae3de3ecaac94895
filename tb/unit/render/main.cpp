// Unit testbench of render_core against the C++ model
//
//   render_tb random --seed N --units N [--layers 1|2] [--random-tfig1]
//                    [--tables FILE --settings FILE | --table-bits N]
//   render_tb orphan --seed N --units N
//   render_tb settle --seed N --units N
//   render_tb sweep --type CODE [--dx LOW HIGH] [--dy LOW HIGH]
//   render_tb latency
//
// Every layer unit of both groups is checked sum by sum against
// render_group() and every pixel code against combine_pixel() with the sums
// of both layers. With --layers 2 a pixel unit is a layer-1 unit, sent with
// probability one half, and the layer-0 unit that closes it. An orphan run
// drops one layer-0 unit of a pixel unit with layer 1, which the core's
// layer_partner assertion must stop. A settle run changes t_1 while the core
// is idle and sends a short pixel unit with layer 1 to each group at once;
// the first pixel must wait for the settle count. A sweep sends every lane-0
// offset of the range, all lanes masked in, through both groups; the memory
// rule assertion in lane_group stops the run on a conflict.
#include <verilated.h>

#include <chrono>
#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <map>
#include <random>
#include <string>
#include <vector>

#include "Vrender_tb.h"
#include "d2db/model.hpp"

using namespace d2db;

namespace {

struct Token {
  bool last = false, empty = false;
  unsigned mask = 0, px = 0, line = 0, layer = 0, type = 0;
  bool neg = false;
  int dy = 0, dx = 0;
};

uint64_t pack(const Token& t) {
  uint64_t v = 0;
  auto put = [&v](uint64_t field, int bits) { v = (v << bits) | (field & ((uint64_t(1) << bits) - 1)); };
  put(t.last, 1);
  put(t.empty, 1);
  put(t.mask, 4);
  put(t.px, 10);
  put(t.line, 6);
  put(t.layer, 1);
  put(t.neg, 1);
  put(t.type, 2);
  put(uint64_t(int64_t(t.dy)), 12);
  put(uint64_t(int64_t(t.dx)), 12);
  return v;
}

template <size_t N>
void set_bits(VlWide<N>& wide, int lsb, int bits, uint64_t value) {
  for (int b = 0; b < bits; b++) {
    int i = lsb + b;
    uint32_t mask = 1u << (i % 32);
    if ((value >> b) & 1) wide[i / 32] |= mask;
    else wide[i / 32] &= ~mask;
  }
}

template <size_t N>
uint32_t get_word(const VlWide<N>& wide, int index) { return wide[index]; }

struct Unit {
  std::vector<Token> tokens;
  unsigned px = 0, line = 0, layer = 0;
};

struct Failure {
  int count = 0;
  void operator()(const char* format, ...) __attribute__((format(printf, 2, 3))) {
    if (count++ < 20) {
      va_list args;
      va_start(args, format);
      std::vfprintf(stdout, format, args);
      va_end(args);
    }
  }
};

class Bench {
 public:
  Bench(const Tables& tables, const Settings& settings) : tables_(tables), settings_(settings) {
    top_.clk = 0;
    top_.rst_n = 0;
    top_.vx_valid = 0;
    top_.tw_valid = 0;
    for (int k = 0; k < 4; k++) {
      set_bits(top_.settings, 18 * k, 18, uint64_t(settings.dc_re[k]));
      set_bits(top_.settings, 18 * (4 + k), 18, uint64_t(settings.dc_im[k]));
      set_bits(top_.settings, 18 * (12 + k), 18, settings.weight[k]);
    }
    set_bits(top_.settings, 18 * 8, 18, uint64_t(settings.tbg_re));
    set_bits(top_.settings, 18 * 9, 18, uint64_t(settings.tbg_im));
    set_bits(top_.settings, 18 * 10, 18, uint64_t(settings.tfig0_re));
    set_bits(top_.settings, 18 * 11, 18, uint64_t(settings.tfig0_im));
    set_bits(top_.settings, 18 * 16, 18, uint64_t(settings.tfig1_re));
    set_bits(top_.settings, 18 * 17, 18, uint64_t(settings.tfig1_im));
    for (int i = 0; i < 4; i++) tick();
    top_.rst_n = 1;
    for (int i = 0; i < 4; i++) tick();
  }

  void load_tables() {
    for (int t = 0; t < kTables; t++)
      for (int iw = 1; iw <= 56; iw++)
        for (int iu = 1; iu <= table_iu_limit(t); iu++) {
          const TableWord& word = tables_.at(t, iu, iw);
          top_.tw_valid = 1;
          top_.tw_type = uint8_t(t);
          top_.tw_iu = uint8_t(iu);
          top_.tw_iw = uint8_t(iw);
          for (int n = 0; n < kParts; n++) set_bits(top_.tw_data, 18 * n, 18, uint64_t(word.part[n]));
          tick();
        }
    top_.tw_valid = 0;
    for (int i = 0; i < 80; i++) tick();
  }

  // offer[g]: the token group g shows this cycle, if any
  void cycle(const Token* offer[2]) {
    bool accepted[2];
    top_.vx_valid = 0;
    for (int g = 0; g < 2; g++) {
      if (offer[g]) {
        top_.vx_valid |= 1 << g;
        (g ? top_.vx_pair : top_.vx_quad) = pack(*offer[g]);
      }
      accepted[g] = offer[g] && ((top_.vx_ready >> g) & 1);
    }
    tick();
    for (int g = 0; g < 2; g++) {
      accepted_[g] = accepted[g];
      if (!accepted[g]) continue;
      open_[g].tokens.push_back(*offer[g]);
      tokens_++;
      if (offer[g]->last) {
        open_[g].px = offer[g]->px;
        open_[g].line = offer[g]->line;
        open_[g].layer = offer[g]->layer;
        pending_[g].push_back(open_[g]);
        open_[g] = Unit();
      }
    }
    check_idle();
  }

  // t_1 changes while nothing is in flight, so every pixel owed is judged
  // with the settings it is rendered with
  void set_tfig1(int32_t re, int32_t im) {
    settings_.tfig1_re = re;
    settings_.tfig1_im = im;
    set_bits(top_.settings, 18 * 16, 18, uint64_t(re));
    set_bits(top_.settings, 18 * 17, 18, uint64_t(im));
  }

  bool accepted(int g) const { return accepted_[g]; }
  bool idle() const { return top_.idle; }
  size_t waiting() const {
    return pending_[0].size() + pending_[1].size() + expected_.size() + partner_[0].size() + partner_[1].size();
  }
  uint64_t cycles() const { return cycles_; }
  uint64_t tokens() const { return tokens_; }
  uint64_t units() const { return units_; }
  uint64_t layered() const { return layered_; }
  uint64_t pixels() const { return pixels_; }
  uint64_t conflicts() const { return conflicts_; }
  size_t distinct_codes() const { return codes_seen_.size(); }
  Failure fail;

 private:
  void tick() {
    top_.clk = 1;
    top_.eval();
    cycles_++;
    if (top_.rst_n) observe();
    top_.clk = 0;
    top_.eval();
    if (Verilated::gotFinish()) {
      std::printf("FAIL: simulation stopped at cycle %llu\n", (unsigned long long)cycles_);
      std::exit(1);
    }
  }

  void observe() {
    if (top_.memory_conflict) conflicts_++;
    if (top_.quad_done) finish(0);
    if (top_.pair_done) finish(1);
    if (top_.px_valid) {
      unsigned key = unsigned(top_.px_x) * 64 + top_.px_line;
      auto it = expected_.find(key);
      if (it == expected_.end()) {
        fail("pixel x %u line %u came out unexpected\n", top_.px_x, top_.px_line);
      } else {
        if (top_.px_code != it->second)
          fail("pixel x %u line %u: code %u, model %u\n", top_.px_x, top_.px_line, top_.px_code, it->second);
        expected_.erase(it);
      }
      codes_seen_[top_.px_code]++;
      pixels_++;
    }
  }

  // Idle must never be high while a token of a pixel unit, a closed layer-1
  // unit without its partner, a unit's sums or a pixel is still owed.
  void check_idle() {
    if (!top_.idle) return;
    for (int g = 0; g < 2; g++)
      if (!open_[g].tokens.empty() || !pending_[g].empty() || !partner_[g].empty()) {
        fail("idle with group %d busy: %zu open tokens, %zu units pending, %zu layer-1 units unpaired\n", g,
             open_[g].tokens.size(), pending_[g].size(), partner_[g].size());
        return;
      }
    if (!expected_.empty()) fail("idle with %zu pixels owed\n", expected_.size());
  }

  void finish(int g) {
    if (pending_[g].empty()) {
      fail("group %d finished a unit it never closed\n", g);
      return;
    }
    Unit unit = pending_[g].front();
    pending_[g].pop_front();
    units_++;
    int lanes = g ? kPairLanes : kQuadLanes;

    // empty tokens and the illegal type code add nothing
    std::vector<GroupToken> tokens;
    for (const Token& t : unit.tokens) {
      if (t.empty || t.type == 2) continue;
      GroupToken token;
      token.dx = int16_t(t.dx);
      token.dy = int16_t(t.dy);
      token.type = uint8_t(t.type);
      token.sign = t.neg ? -1 : 1;
      token.layer = uint8_t(t.layer);
      token.mask = uint8_t(t.mask & ((1u << lanes) - 1));
      tokens.push_back(token);
    }
    PixelSums sums[4];
    render_group(tables_, tokens, lanes, sums);

    // One accumulator per part, whatever the layer of the unit
    for (int j = 0; j < lanes; j++)
      for (int n = 0; n < kParts; n++) {
        uint32_t rtl = g ? get_word(top_.pair_sums, j * 8 + n) : get_word(top_.quad_sums, j * 8 + n);
        uint32_t model = uint32_t(sums[j].s[unit.layer][n]);
        if (rtl != model)
          fail("group %d unit %llu (layer %u, px %u line %u, %zu tokens) lane %d part %d: sum %08x, model %08x\n",
               g, (unsigned long long)units_, unit.layer, unit.px, unit.line, unit.tokens.size(), j, n, rtl,
               model);
      }

    // A layer-1 unit waits for the layer-0 unit that closes its pixel unit.
    if (unit.layer) {
      Partner partner;
      partner.px = unit.px;
      partner.line = unit.line;
      for (int j = 0; j < lanes; j++) partner.sums[j] = sums[j];
      partner_[g].push_back(partner);
      return;
    }
    const Partner* partner = nullptr;
    if (!partner_[g].empty()) {
      partner = &partner_[g].front();
      if (partner->px != unit.px || partner->line != unit.line)
        fail("group %d: layer-1 unit at px %u line %u closed by a layer-0 unit at px %u line %u\n", g, partner->px,
             partner->line, unit.px, unit.line);
      layered_++;
    }
    for (int j = 0; j < lanes; j++) {
      PixelSums pixel = sums[j];
      if (partner)
        for (int n = 0; n < kParts; n++) pixel.s[1][n] = partner->sums[j].s[1][n];
      unsigned key = (unit.px + unsigned(j)) * 64 + unit.line;
      if (expected_.count(key)) fail("pixel x %u line %u expected twice\n", unit.px + j, unit.line);
      expected_[key] = combine_pixel(pixel, settings_);
    }
    if (partner) partner_[g].pop_front();
  }

  struct Partner {
    unsigned px = 0, line = 0;
    PixelSums sums[4];
  };

  Vrender_tb top_;
  const Tables& tables_;
  Settings settings_;
  Unit open_[2];
  std::deque<Unit> pending_[2];
  std::deque<Partner> partner_[2];
  std::map<unsigned, uint16_t> expected_;
  std::map<uint16_t, uint64_t> codes_seen_;
  bool accepted_[2] = {false, false};
  uint64_t cycles_ = 0, tokens_ = 0, units_ = 0, layered_ = 0, pixels_ = 0, conflicts_ = 0;
};

// The place of unit u of a group, unique among all units in flight
void place(int g, uint64_t u, Token& t) {
  if (g == 0) {
    t.px = unsigned((u * 4) % 512);
    t.line = unsigned((u / 128) % 64);
  } else {
    t.px = 512 + unsigned((u * 2) % 512);
    t.line = unsigned((u / 256) % 64);
  }
}

class RandomSource {
 public:
  explicit RandomSource(uint64_t seed) : rng_(seed) {}

  int range(int low, int high) { return std::uniform_int_distribution<int>(low, high)(rng_); }
  bool chance(double p) { return std::bernoulli_distribution(p)(rng_); }

  // offsets that reach the interesting edges of the tables more often
  int offset() {
    static const int kEdges[] = {-896, -448, 0, 448, 896};
    switch (range(0, 9)) {
      case 0: case 1: case 2: return range(-2048, 2047);
      case 3: case 4: return kEdges[range(0, 4)] - 64 * range(0, 3) + range(-20, 20);
      default: return range(-1200, 1200);
    }
  }

  Token token(int g, unsigned layer) {
    Token t;
    int code = range(0, 39);
    t.type = code < 13 ? 0 : code < 26 ? 1 : code < 39 ? 3 : 2;
    t.dx = offset();
    t.dy = offset();
    t.neg = chance(0.5);
    t.layer = layer;
    unsigned all = g ? 3u : 15u;
    t.mask = chance(0.5) ? all : unsigned(range(0, 15)) & all;
    if (g == 1) t.mask |= unsigned(range(0, 3)) << 2 & (chance(0.2) ? 12u : 0u);
    return t;
  }

  Token empty(int g, unsigned layer) {
    Token t;
    t.empty = true;
    t.layer = layer;
    t.mask = chance(0.5) ? (g ? 3u : 15u) : 0u;
    return t;
  }

  // One layer unit. A layer-1 unit keeps at least one vertex, and like any
  // unit it may be closed early by an empty token, as an abort does.
  void layer_unit(int g, unsigned layer, std::vector<Token>& tokens) {
    if (layer == 0 && chance(0.06)) {
      tokens.push_back(empty(g, 0));
    } else {
      int length = chance(0.05) ? range(100, 300) : range(1, 40);
      for (int i = 0; i < length; i++) tokens.push_back(token(g, layer));
      if (chance(0.03)) tokens.push_back(empty(g, layer));
    }
    tokens.back().last = true;
  }

  // One pixel unit: with two layers, a layer-1 unit half of the time, then
  // always the layer-0 unit, which is empty more often after a layer-1 unit.
  std::vector<Token> unit(int g, uint64_t u, int layers) {
    std::vector<Token> tokens;
    if (layers == 2 && chance(0.5)) {
      layer_unit(g, 1, tokens);
      if (chance(0.2)) {
        tokens.push_back(empty(g, 0));
        tokens.back().last = true;
      } else {
        layer_unit(g, 0, tokens);
      }
    } else {
      layer_unit(g, 0, tokens);
    }
    for (Token& t : tokens) place(g, u, t);
    return tokens;
  }

  // A layer-1 unit whose layer-0 unit never comes
  std::vector<Token> orphan(int g, uint64_t u) {
    std::vector<Token> tokens;
    layer_unit(g, 1, tokens);
    for (Token& t : tokens) place(g, u, t);
    return tokens;
  }

 private:
  std::mt19937_64 rng_;
};

// parts of bits bits, signed
Tables random_tables(uint64_t seed, int bits) {
  std::mt19937_64 rng(seed);
  std::uniform_int_distribution<int32_t> part(-(1 << (bits - 1)), (1 << (bits - 1)) - 1);
  Tables tables;
  for (TableWord& word : tables.words)
    for (int n = 0; n < kParts; n++) word.part[n] = part(rng);
  return tables;
}

// With full-size tables the codes saturate whatever the settings, so the
// transmissions are kept small enough for the amplitude to stay in range
// when the tables are small.
Settings random_settings(uint64_t seed) {
  std::mt19937_64 rng(seed);
  std::uniform_int_distribution<int32_t> value(-(1 << 17), (1 << 17) - 1);
  std::uniform_int_distribution<uint32_t> weight(0, (1 << 18) - 1);
  Settings s;
  for (int k = 0; k < 4; k++) {
    s.dc_re[k] = value(rng) >> 2;
    s.dc_im[k] = value(rng) >> 2;
    s.weight[k] = weight(rng) >> k;
  }
  s.tbg_re = value(rng) >> 5;
  s.tbg_im = value(rng) >> 5;
  s.tfig0_re = value(rng) >> 5;
  s.tfig0_im = value(rng) >> 5;
  s.tfig1_re = value(rng) >> 5;
  s.tfig1_im = value(rng) >> 5;
  return s;
}

bool drain(Bench& bench) {
  const Token* none[2] = {nullptr, nullptr};
  for (int i = 0; i < 200000; i++) {
    bench.cycle(none);
    if (bench.idle() && bench.waiting() == 0) {
      for (int k = 0; k < 50; k++) bench.cycle(none);
      return bench.idle() && bench.waiting() == 0;
    }
  }
  return false;
}

int report(Bench& bench, double seconds, const char* what) {
  bool drained = drain(bench);
  if (!drained) bench.fail("core did not drain: %zu units or pixels outstanding, idle %d\n", bench.waiting(), bench.idle());
  if (bench.conflicts()) bench.fail("memory_conflict pulsed %llu times\n", (unsigned long long)bench.conflicts());
  std::printf("%s: %llu cycles, %llu tokens, %llu layer units, %llu pixel units with layer 1, %llu pixels, "
              "%zu distinct codes, %.0f cycles/s\n",
              what, (unsigned long long)bench.cycles(), (unsigned long long)bench.tokens(),
              (unsigned long long)bench.units(), (unsigned long long)bench.layered(),
              (unsigned long long)bench.pixels(), bench.distinct_codes(), double(bench.cycles()) / seconds);
  if (bench.fail.count) {
    std::printf("FAIL: %d mismatches\n", bench.fail.count);
    return 1;
  }
  std::printf("PASS\n");
  return 0;
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  std::string mode = argc > 1 ? argv[1] : "random";
  uint64_t seed = 1, units = 2000;
  int type = 0, dx_low = -2048, dx_high = 2047, dy_low = -512, dy_high = 511, length = 32, bits = 18, layers = 1;
  bool random_tfig1 = false;
  std::string tables_path, settings_path;
  for (int i = 2; i < argc; i++) {
    std::string a = argv[i];
    auto next = [&]() { return std::string(i + 1 < argc ? argv[++i] : ""); };
    if (a == "--seed") seed = std::stoull(next());
    else if (a == "--units") units = std::stoull(next());
    else if (a == "--tables") tables_path = next();
    else if (a == "--settings") settings_path = next();
    else if (a == "--type") type = std::stoi(next());
    else if (a == "--length") length = std::stoi(next());
    else if (a == "--table-bits") bits = std::stoi(next());
    else if (a == "--layers") layers = std::stoi(next());
    else if (a == "--random-tfig1") random_tfig1 = true;
    else if (a == "--dx") { dx_low = std::stoi(next()); dx_high = std::stoi(next()); }
    else if (a == "--dy") { dy_low = std::stoi(next()); dy_high = std::stoi(next()); }
    else if (a[0] != '+') { std::fprintf(stderr, "unknown option %s\n", a.c_str()); return 2; }
  }

  Tables tables = tables_path.empty() ? random_tables(seed, bits) : load_tables(tables_path);
  Settings settings = settings_path.empty() ? random_settings(seed + 1000) : load_settings(settings_path);
  if (layers != 1 && layers != 2) {
    std::fprintf(stderr, "--layers must be 1 or 2\n");
    return 2;
  }
  if (mode == "orphan" || mode == "settle") layers = 2;

  // Transmissions of layer 1 within the unit circle, as a mask has them
  if (random_tfig1) {
    std::mt19937_64 rng(seed + 2000);
    std::uniform_int_distribution<int32_t> value(-(1 << 15), (1 << 15) - 1);
    settings.tfig1_re = value(rng);
    settings.tfig1_im = value(rng);
  }
  settings.control = layers == 2 ? 2u : 0u;
  Bench bench(tables, settings);
  bench.load_tables();
  auto start = std::chrono::steady_clock::now();
  auto seconds = [&]() {
    return std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
  };

  if (mode == "random" || mode == "orphan") {
    RandomSource random(seed);
    std::vector<Token> stream[2];
    size_t next[2] = {0, 0};
    uint64_t made[2] = {0, 0};
    double gap[2] = {random.range(0, 30) / 100.0, random.range(0, 30) / 100.0};
    bool showing[2] = {false, false};

    // A full queue holds a group off for 16 units of the combiner, about
    // 600 cycles, so a group that waits far longer has lost its credits.
    const uint64_t kStall = 20000;
    uint64_t waited[2] = {0, 0};
    while (made[0] < units || made[1] < units || next[0] < stream[0].size() || next[1] < stream[1].size()) {
      const Token* offer[2] = {nullptr, nullptr};
      for (int g = 0; g < 2; g++) {
        if (next[g] == stream[g].size() && made[g] < units) {
          bool orphan = mode == "orphan" && g == 0 && made[g] == units / 2;
          stream[g] = orphan ? random.orphan(g, made[g]) : random.unit(g, made[g], layers);
          made[g]++;
          next[g] = 0;
        }
        if (next[g] < stream[g].size() && (showing[g] || !random.chance(gap[g]))) {
          offer[g] = &stream[g][next[g]];
          showing[g] = true;
        }
      }
      bench.cycle(offer);
      for (int g = 0; g < 2; g++) {
        if (bench.accepted(g)) {
          next[g]++;
          showing[g] = false;
          waited[g] = 0;
        } else if (offer[g] && ++waited[g] == kStall) {
          bench.fail("group %d took no token for %llu cycles\n", g, (unsigned long long)kStall);
        }
      }
      if (bench.fail.count > 20 || waited[0] >= kStall || waited[1] >= kStall) break;
    }
    return report(bench, seconds(), mode.c_str());
  }

  if (mode == "sweep") {
    // every lane-0 offset of the range once per group, in units of length tokens
    int64_t total = int64_t(dx_high - dx_low + 1) * (dy_high - dy_low + 1);
    int64_t next[2] = {0, 0};
    uint64_t made[2] = {0, 0};
    Token current[2];
    while (next[0] < total || next[1] < total) {
      const Token* offer[2] = {nullptr, nullptr};
      for (int g = 0; g < 2; g++) {
        if (next[g] >= total) continue;
        Token& t = current[g];
        t = Token();
        t.type = unsigned(type);
        t.dy = dy_low + int(next[g] / (dx_high - dx_low + 1));
        t.dx = dx_low + int(next[g] % (dx_high - dx_low + 1));
        t.mask = g ? 3u : 15u;
        t.neg = (next[g] / length) & 1;
        t.last = next[g] % length == length - 1 || next[g] == total - 1;
        place(g, made[g], t);
        offer[g] = &t;
      }
      bench.cycle(offer);
      for (int g = 0; g < 2; g++)
        if (bench.accepted(g)) {
          if (current[g].last) made[g]++;
          next[g]++;
        }
      if (bench.fail.count > 20) break;
    }
    char what[96];
    std::snprintf(what, sizeof what, "sweep type %d dx %d..%d dy %d..%d", type, dx_low, dx_high, dy_low, dy_high);
    return report(bench, seconds(), what);
  }

  if (mode == "latency") {
    // one unit of one token per group into an idle core; edge 0 takes the token
    for (int g = 0; g < 2; g++) {
      Token t;
      t.dx = 100;
      t.dy = -20;
      t.mask = g ? 3u : 15u;
      t.last = true;
      place(g, 0, t);
      const Token* offer[2] = {g == 0 ? &t : nullptr, g == 1 ? &t : nullptr};
      do bench.cycle(offer); while (!bench.accepted(g));
      uint64_t accepted = bench.cycles(), start = bench.pixels();
      const Token* none[2] = {nullptr, nullptr};
      for (uint64_t seen = start; seen < start + (g ? 2 : 4) && bench.cycles() < accepted + 200;) {
        bench.cycle(none);
        if (bench.pixels() > seen) {
          seen = bench.pixels();
          std::printf("group %d: pixel %llu valid after edge %llu\n", g, (unsigned long long)(seen - start),
                      (unsigned long long)(bench.cycles() - accepted));
        }
      }
    }
    return report(bench, seconds(), "latency");
  }

  if (mode == "settle") {
    // The combiner holds its first pixel after a change until the settings
    // have been steady for 63 cycles, and a pixel then needs 30 more cycles
    // from its start to px_valid. Without the hold the first pixel of these
    // units leaves about 63 cycles after the change.
    const uint64_t kEarliest = 63 + 30;
    RandomSource random(seed);
    std::mt19937_64 rng(seed + 3000);
    std::uniform_int_distribution<int32_t> value(-(1 << 15), (1 << 15) - 1);
    uint64_t earliest = ~uint64_t(0);
    for (uint64_t round = 0; round < units && bench.fail.count == 0; round++) {
      if (!drain(bench)) break;
      bench.set_tfig1(value(rng), value(rng));
      uint64_t changed = bench.cycles(), before = bench.pixels();
      std::vector<Token> stream[2];
      for (int g = 0; g < 2; g++)
        for (unsigned layer : {1u, 0u}) {
          Token t = random.token(g, layer);
          t.last = true;
          place(g, round, t);
          stream[g].push_back(t);
        }
      size_t next[2] = {0, 0};
      while (bench.pixels() == before && bench.cycles() < changed + 1000) {
        const Token* offer[2] = {nullptr, nullptr};
        for (int g = 0; g < 2; g++)
          if (next[g] < stream[g].size()) offer[g] = &stream[g][next[g]];
        bench.cycle(offer);
        for (int g = 0; g < 2; g++)
          if (bench.accepted(g)) next[g]++;
      }
      uint64_t wait = bench.cycles() - changed;
      earliest = std::min(earliest, wait);
      if (wait < kEarliest) bench.fail("round %llu: first pixel %llu cycles after a change of t_1\n",
                                       (unsigned long long)round, (unsigned long long)wait);
    }
    std::printf("settle: first pixel at least %llu cycles after a change of t_1\n", (unsigned long long)earliest);
    return report(bench, seconds(), "settle");
  }

  std::fprintf(stderr, "unknown mode %s\n", mode.c_str());
  return 2;
}
