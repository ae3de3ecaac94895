// Cycle model of the quad and pair schedule over one band
#include <algorithm>
#include <stdexcept>

#include "d2db/model.hpp"

namespace d2db {

namespace {

constexpr int kPixelPairs = kBinPx * kBinPx / 2;  // 32 per bin
constexpr int kGroups = 2;
constexpr uint64_t kUnknown = ~uint64_t(0);

// tokens of one pixel unit, per layer
struct UnitTokens {
  uint32_t layer[2] = {};
};

struct BinWork {
  int pieces = 0;
  int layer_pieces[2] = {};
  UnitTokens quad[kPixelPairs / 2];  // the unit at front pair 2 u
  UnitTokens pair[kPixelPairs];      // the unit at pair k
};

UnitTokens count(const std::vector<GroupToken> units[2]) {
  UnitTokens c;
  c.layer[0] = uint32_t(units[0].size());
  c.layer[1] = uint32_t(units[1].size());
  return c;
}

// pixel pair k is line k / 4, column 2 (k % 4)
int pair_line(int k) { return k / 4; }
int pair_px(int k) { return 2 * (k % 4); }

}  // namespace

double RateStats::mpx_per_s(double clock_mhz) const {
  return cycles ? clock_mhz * double(pixels) / double(cycles) : 0.0;
}

RateStats measure_rate(const std::vector<Record>& records, bool tritone, const RateOptions& options) {
  if (!options.quad && !options.pair) throw std::invalid_argument("measure_rate: no group enabled");
  BinnedBand binned = bin_band(records, tritone);
  const bool enabled[kGroups] = {options.quad, options.pair};

  // tokens of every unit either group could take
  std::vector<BinWork> work(kBins);
  std::vector<GroupToken> units[2];
  for (int bin = 0; bin < kBins; bin++) {
    const std::vector<Piece>& pieces = binned.bins[size_t(bin)];
    std::vector<Vertex> vertices = bin_vertices(pieces, true);
    BinWork& w = work[size_t(bin)];
    w.pieces = int(pieces.size());
    for (const Piece& piece : pieces) w.layer_pieces[piece.layer & 1]++;
    for (int k = 0; k < kPixelPairs; k++) {
      if (options.quad && k % 2 == 0) {
        schedule_layer_units(pieces, vertices, pair_px(k), pair_line(k), kQuadLanes, options.group, units);
        w.quad[k / 2] = count(units);
      }
      if (options.pair) {
        schedule_layer_units(pieces, vertices, pair_px(k), pair_line(k), kPairLanes, options.group, units);
        w.pair[k] = count(units);
      }
    }
  }

  // Bin loads go through one loader in bin order, 8 cycles per piece and 8
  // more. Bin k loads into the buffer of bin k - 2 once both groups have
  // left that bin.
  std::vector<uint64_t> load_end(kBins, kUnknown), freed(kBins, kUnknown);
  std::vector<uint64_t> left[kGroups] = {std::vector<uint64_t>(kBins, kUnknown),
                                         std::vector<uint64_t>(kBins, kUnknown)};
  auto ready = [&](int k) -> uint64_t {
    if (load_end[size_t(k)] != kUnknown) return load_end[size_t(k)];
    uint64_t start = 0;
    if (k >= 1) {
      if (load_end[size_t(k - 1)] == kUnknown) return kUnknown;
      start = load_end[size_t(k - 1)];
    }
    if (k >= 2) {
      if (freed[size_t(k - 2)] == kUnknown) return kUnknown;
      start = std::max(start, freed[size_t(k - 2)]);
    }
    load_end[size_t(k)] = start + 8 * uint64_t(work[size_t(k)].pieces) + 8;
    return load_end[size_t(k)];
  };

  RateStats stats;
  stats.bins = kBins;
  stats.pixels = uint64_t(kBins) * kBinPx * kBinPx;
  std::vector<int> front(kBins, 0), back(kBins, kPixelPairs);
  int bin[kGroups] = {0, 0};
  uint64_t time[kGroups] = {0, 0};
  bool done[kGroups] = {!enabled[0], !enabled[1]};
  for (int g = 0; g < kGroups; g++)
    if (!enabled[g]) std::fill(left[g].begin(), left[g].end(), 0);

  while (!done[0] || !done[1]) {
    // the group with the earliest action goes first, the quad on a tie
    int g = -1;
    uint64_t at = 0;
    for (int candidate = 0; candidate < kGroups; candidate++) {
      if (done[candidate]) continue;
      uint64_t r = ready(bin[candidate]);
      if (r == kUnknown) continue;
      uint64_t t = std::max(time[candidate], r);
      if (g < 0 || t < at) {
        g = candidate;
        at = t;
      }
    }
    if (g < 0) throw std::logic_error("measure_rate: both groups wait");
    stats.wait_cycles[g] += at - time[g];
    time[g] = at;

    // claim a unit, or leave the bin
    int k = bin[g];
    const BinWork& w = work[size_t(k)];
    UnitTokens unit;
    bool claimed = false;
    if (g == 0 && front[size_t(k)] + 2 <= back[size_t(k)]) {
      unit = w.quad[front[size_t(k)] / 2];
      front[size_t(k)] += 2;
      claimed = true;
    } else if (g == 1 && back[size_t(k)] - 1 >= front[size_t(k)]) {
      back[size_t(k)]--;
      unit = w.pair[back[size_t(k)]];
      claimed = true;
    }

    // The layer-0 unit always goes out, as one empty token if need be. The
    // scanner reads both regions of the bin buffer, each rounded up to
    // whole words.
    if (claimed) {
      uint32_t tokens = unit.layer[0] + unit.layer[1];
      uint64_t issue = unit.layer[1] + std::max<uint64_t>(unit.layer[0], 1);
      uint64_t scan = (uint64_t(w.layer_pieces[1]) + 1) / 2 + (uint64_t(w.layer_pieces[0]) + 1) / 2;
      uint64_t cost = std::max<uint64_t>(issue, scan);
      stats.units[g]++;
      stats.tokens[g] += tokens;
      stats.empty_units[g] += tokens == 0;
      stats.layer1_units[g] += unit.layer[1] != 0;
      stats.layer1_tokens[g] += unit.layer[1];
      stats.empty_layer0_units[g] += unit.layer[0] == 0;
      stats.scan_cycles[g] += cost - issue;
      stats.max_tokens[g] = std::max(stats.max_tokens[g], tokens);
      time[g] += cost;
      continue;
    }

    left[g][size_t(k)] = time[g];
    if (left[1 - g][size_t(k)] != kUnknown)
      freed[size_t(k)] = std::max(left[0][size_t(k)], left[1][size_t(k)]);
    bin[g] = k + 1;
    if (bin[g] == kBins) done[g] = true;
  }

  stats.cycles = std::max(enabled[0] ? time[0] : 0, enabled[1] ? time[1] : 0);
  return stats;
}

}  // namespace d2db
