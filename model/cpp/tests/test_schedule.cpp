// Quad and pair schedules against the band reference, and the reference
// against its own rule
#include <algorithm>
#include <string>
#include <vector>

#include "d2db/model.hpp"
#include "d2db/patterns.hpp"
#include "harness.hpp"

using namespace d2db;

namespace {

const int64_t q = kQ;

Tables random_tables(uint64_t seed) {
  test::Random random(seed);
  Tables t;
  for (TableWord& w : t.words)
    for (int n = 0; n < kParts; n++) w.part[n] = int32_t(random.range(-(1 << 17), (1 << 17) - 1));
  return t;
}

Settings random_settings(uint64_t seed, bool tritone) {
  test::Random random(seed);
  auto value = [&] { return int32_t(random.range(-(1 << 17), (1 << 17) - 1)); };
  Settings s;
  for (int k = 0; k < 4; k++) {
    s.dc_re[k] = value();
    s.dc_im[k] = value();
    s.weight[k] = uint32_t(random.range(0, 4000));
  }
  s.tbg_re = value() / 4;
  s.tbg_im = value() / 4;
  s.tfig0_re = value() / 4;
  s.tfig0_im = value() / 4;
  s.tfig1_re = value() / 4;
  s.tfig1_im = value() / 4;
  s.control = tritone ? 3 : 1;
  return s;
}

std::vector<Record> left_part(const std::vector<Record>& records, int64_t limit) {
  std::vector<Record> kept;
  for (const Record& r : records)
    if (decode_record(r).xl < limit) kept.push_back(r);
  return kept;
}

// A coordinate in q: anywhere, or within a q of a window edge (32 mod 64),
// where 45-degree sides also pass through window corners.
int64_t coordinate(test::Random& random, int64_t low, int64_t high) {
  int64_t v = random.range(low, high);
  if (random.range(0, 1)) v = v - (v & 63) + 32 + random.range(-1, 1);
  return v;
}

// Figures of both layers with every side type, up to 40 px, crossing bin and
// window edges, within columns 0 to width and the band's lines.
std::vector<Record> random_figures(uint64_t seed, int count, int64_t width) {
  test::Random random(seed);
  const uint8_t types[3] = {kTypeVert, kTypePos, kTypeNeg};
  std::vector<Record> records;
  while (int(records.size()) < count) {
    Figure f;
    f.xl = coordinate(random, -20 * q, width);
    f.y0 = coordinate(random, -20 * q, 70 * q);
    f.xr = f.xl + random.range(0, 40 * q);
    f.y1 = f.y0 + random.range(1, 30 * q);
    f.al = types[random.range(0, 2)];
    f.ar = types[random.range(0, 2)];
    f.layer = uint8_t(random.range(0, 1));
    Record r = encode_record(f);
    // layer 1 stays in while tri-tone is off, to be dropped by the decoder
    if (check_record(r, true) == RecordCheck::ok) records.push_back(r);
  }
  return records;
}

// ---------------------------------------------------------------------------
// pixel units of one bin

struct Unit {
  int px, line, lanes;
};

enum class Assignment { quad, pair, claims, random };

const char* assignment_name(Assignment a) {
  switch (a) {
    case Assignment::quad: return "all quad";
    case Assignment::pair: return "all pair";
    case Assignment::claims: return "claim order";
    case Assignment::random: return "random mix";
  }
  return "?";
}

struct GroupBand {
  std::vector<PixelSums> sums = std::vector<PixelSums>(kBandPixels);
  std::vector<int> renders = std::vector<int>(kBandPixels, 0);  // units that covered the pixel
  uint64_t units[2] = {}, tokens[2] = {};
  uint64_t layer1_units[2] = {}, layer1_only_units[2] = {};  // the latter with an empty layer-0 unit
  uint64_t bad_masks = 0;   // no lane, or a lane the group does not have
  uint64_t bad_layers = 0;  // a token in the layer unit of the other layer
};

int group_of(int lanes) { return lanes == kQuadLanes ? 0 : 1; }

// A lane keeps one accumulator per part: the first token of a layer unit
// replaces it and the last one closes it, so a lane without a bit in any
// token of the unit closes it at zero.
void render_layer_unit(const Tables& tables, const std::vector<GroupToken>& tokens, int lanes,
                       int32_t out[4][kParts]) {
  for (int lane = 0; lane < lanes; lane++) {
    PixelSums accumulator;
    for (const GroupToken& token : tokens) {
      if (!((token.mask >> lane) & 1)) continue;
      GroupToken one = token;
      one.layer = 0;
      accumulate(accumulator, one, lookup(tables, token.type, token.dx + lane * kQ, token.dy));
    }
    for (int n = 0; n < kParts; n++) out[lane][n] = accumulator.s[0][n];
  }
}

// One pixel unit as its layer units. The combiner takes s1 from the layer-1
// unit when there is one and zero otherwise. Returns the unit's cost, the
// larger of its tokens and its scanned words.
uint64_t run_unit(const Tables& tables, const std::vector<Piece>& pieces, const std::vector<Vertex>& vertices,
                  int bin, const Unit& unit, const GroupOptions& options, GroupBand& band,
                  std::vector<GroupToken> layer_units[2]) {
  schedule_layer_units(pieces, vertices, unit.px, unit.line, unit.lanes, options, layer_units);
  int32_t parts[2][4][kParts] = {};
  for (int layer = 0; layer < 2; layer++) {
    for (const GroupToken& t : layer_units[layer]) band.bad_layers += t.layer != layer;
    render_layer_unit(tables, layer_units[layer], unit.lanes, parts[layer]);
  }
  int g = group_of(unit.lanes);
  band.units[g]++;
  band.tokens[g] += layer_units[0].size() + layer_units[1].size();
  band.layer1_units[g] += !layer_units[1].empty();
  band.layer1_only_units[g] += !layer_units[1].empty() && layer_units[0].empty();
  unsigned lanes_mask = (1u << unit.lanes) - 1;
  for (int layer = 0; layer < 2; layer++)
    for (const GroupToken& t : layer_units[layer])
      if (t.mask == 0 || (t.mask & ~lanes_mask) != 0) band.bad_masks++;
  size_t first = size_t((bin / kBinCols) * kBinPx + unit.line) * kStripePx + size_t((bin % kBinCols) * kBinPx + unit.px);
  for (int j = 0; j < unit.lanes; j++) {
    PixelSums& pixel = band.sums[first + size_t(j)];
    for (int layer = 0; layer < 2; layer++)
      for (int n = 0; n < kParts; n++) pixel.s[layer][n] = parts[layer][j][n];
    band.renders[first + size_t(j)]++;
  }

  uint64_t words[2] = {0, 0};
  for (const Piece& p : pieces) words[p.layer & 1]++;
  uint64_t scan = (words[0] + 1) / 2 + (words[1] + 1) / 2;
  return std::max<uint64_t>(layer_units[1].size() + std::max<size_t>(layer_units[0].size(), 1), scan);
}

// Every bin through its layer units. The claim order runs the two groups
// on one clock, each unit at its cost; the group free first claims, the
// quad on a tie, and a group with nothing left goes on to the next bin.
GroupBand render_by_groups(const Tables& tables, const BinnedBand& binned, Assignment assignment,
                           const GroupOptions& options, uint64_t seed = 0) {
  GroupBand band;
  test::Random random(seed);
  std::vector<GroupToken> layer_units[2];
  uint64_t free_at[2] = {0, 0};
  for (int bin = 0; bin < kBins; bin++) {
    const std::vector<Piece>& pieces = binned.bins[size_t(bin)];
    std::vector<Vertex> vertices = bin_vertices(pieces);
    std::vector<Unit> units;
    switch (assignment) {
      case Assignment::quad:
        for (int line = 0; line < kBinPx; line++)
          for (int px = 0; px < kBinPx; px += kQuadLanes) units.push_back({px, line, kQuadLanes});
        break;
      case Assignment::pair:
        for (int line = 0; line < kBinPx; line++)
          for (int px = 0; px < kBinPx; px += kPairLanes) units.push_back({px, line, kPairLanes});
        break;
      case Assignment::random:
        // any tiling of a line by quads and pairs at even columns
        for (int line = 0; line < kBinPx; line++) {
          for (int px = 0; px < kBinPx;) {
            int lanes = px + kQuadLanes <= kBinPx && random.range(0, 1) ? kQuadLanes : kPairLanes;
            units.push_back({px, line, lanes});
            px += lanes;
          }
        }
        break;
      case Assignment::claims: {
        int front = 0, back = 32;  // pixel pairs k = 4 line + px / 2
        for (;;) {
          bool quad_can = front + 2 <= back, pair_can = back - 1 >= front;
          if (!quad_can && !pair_can) break;
          int g = quad_can && (!pair_can || free_at[0] <= free_at[1]) ? 0 : 1;
          Unit unit = g == 0 ? Unit{2 * (front % 4), front / 4, kQuadLanes}
                             : Unit{2 * ((back - 1) % 4), (back - 1) / 4, kPairLanes};
          if (g == 0) front += 2;
          else back -= 1;
          free_at[g] += run_unit(tables, pieces, vertices, bin, unit, options, band, layer_units);
        }
        break;
      }
    }
    for (const Unit& unit : units) run_unit(tables, pieces, vertices, bin, unit, options, band, layer_units);
  }
  return band;
}

struct Difference {
  uint64_t sums = 0, codes = 0, uncovered = 0;
};

Difference compare(const GroupBand& band, const BandResult& reference, const Settings& settings) {
  Difference d;
  for (size_t i = 0; i < size_t(kBandPixels); i++) {
    if (band.renders[i] != 1) d.uncovered++;
    bool same = true;
    for (int layer = 0; layer < 2; layer++)
      for (int n = 0; n < kParts; n++) same = same && band.sums[i].s[layer][n] == reference.sums[i].s[layer][n];
    if (!same) d.sums++;
    if (combine_pixel(band.sums[i], settings) != reference.codes[i]) d.codes++;
  }
  return d;
}

// Every assignment must give the reference exactly; culling per group must
// not, except on Manhattan figures, whose pieces outside a window sum to
// exactly zero.
void check_band(const std::vector<Record>& records, bool tritone, uint64_t seed, const char* name,
                bool slanted = true) {
  Tables tables = random_tables(seed);
  Settings settings = random_settings(seed + 1, tritone);
  RenderOptions keep;
  keep.keep_sums = true;
  BandResult reference = render_band(tables, settings, records, keep);
  CHECK(!reference.fault);
  CHECK(reference.pieces > 0);
  BinnedBand binned = bin_band(records, tritone);

  struct Run {
    Assignment assignment;
    uint64_t seed;
  };
  const Run runs[] = {{Assignment::quad, 0},   {Assignment::pair, 0},   {Assignment::claims, 0},
                      {Assignment::random, 1}, {Assignment::random, 2}, {Assignment::random, 3}};
  GroupOptions exact;
  for (const Run& run : runs) {
    GroupBand band = render_by_groups(tables, binned, run.assignment, exact, seed * 10 + run.seed);
    Difference d = compare(band, reference, settings);
    CHECK_EQ(d.uncovered, 0ull);
    CHECK_EQ(band.bad_masks, 0ull);
    CHECK_EQ(band.bad_layers, 0ull);
    CHECK_EQ(d.sums, 0ull);
    CHECK_EQ(d.codes, 0ull);
    if (!tritone) CHECK_EQ(band.layer1_units[0] + band.layer1_units[1], 0ull);
    std::string layers = tritone ? ", " + std::to_string(band.layer1_units[0] + band.layer1_units[1]) +
                                       " with a layer-1 unit, " +
                                       std::to_string(band.layer1_only_units[0] + band.layer1_only_units[1]) +
                                       " of them with an empty layer-0 unit"
                                 : "";
    test::note(std::string(name) + ", " + assignment_name(run.assignment) + ": " + std::to_string(band.units[0]) +
               " quad units, " + std::to_string(band.units[1]) + " pair units, " +
               std::to_string(band.tokens[0] + band.tokens[1]) + " tokens" + layers + ", " +
               std::to_string(d.sums) + " pixels differ");
  }

  // without the skips: more tokens, the same sums
  GroupOptions plain;
  plain.skips = false;
  GroupBand all = render_by_groups(tables, binned, Assignment::pair, plain);
  GroupBand skipped = render_by_groups(tables, binned, Assignment::pair, exact);
  CHECK_EQ(compare(all, reference, settings).sums, 0ull);
  CHECK(all.tokens[1] > skipped.tokens[1]);

  // a group that adds a piece to every lane once any lane's window meets it
  GroupOptions wrong;
  wrong.cull_per_group = true;
  GroupBand culled = render_by_groups(tables, binned, Assignment::quad, wrong);
  Difference d = compare(culled, reference, settings);
  CHECK(slanted ? d.sums > 0 : d.sums == 0);
  test::note(std::string(name) + ", culled per group: " + std::to_string(d.sums) + " pixels differ, " +
             std::to_string(d.codes) + " codes");
}

// ---------------------------------------------------------------------------
// the band rule of the format definition, built from its words

// With every_piece, the rule before culling: each piece of the bin adds.
PixelSums own_sums(const Tables& tables, const std::vector<Piece>& pieces, int64_t cx, int64_t cy,
                   bool every_piece) {
  PixelSums sums;
  int64_t x0 = cx - kMarginQ, x1 = cx + kMarginQ, y0 = cy - kMarginQ, y1 = cy + kMarginQ;
  for (const Piece& p : pieces) {
    int64_t h = p.y1 - p.y0;
    int64_t xl1 = p.xl + type_slope(p.al) * h, xr1 = p.xr + type_slope(p.ar) * h;
    bool apart = p.y1 <= y0 || p.y0 >= y1 || std::max<int64_t>(p.xr, xr1) <= x0 || std::min<int64_t>(p.xl, xl1) >= x1;
    if (!every_piece && (apart || twice_area(clip_box(piece_polygon(p, 0, 0), x0, x1, y0, y1)) <= 0)) continue;

    // lower left and upper right add, the other two corners subtract
    struct Corner {
      int64_t x, y;
      uint8_t type;
      int8_t sign;
    };
    const Corner corners[4] = {{p.xl, p.y0, p.al, +1}, {p.xr, p.y0, p.ar, -1}, {xl1, p.y1, p.al, -1},
                               {xr1, p.y1, p.ar, +1}};
    for (const Corner& c : corners) {
      GroupToken t;
      t.dx = int16_t(cx - c.x);
      t.dy = int16_t(cy - c.y);
      t.type = c.type;
      t.sign = c.sign;
      t.layer = p.layer;
      t.mask = 1;
      accumulate(sums, t, lookup(tables, t.type, t.dx, t.dy));
    }
  }
  return sums;
}

struct OwnResult {
  uint64_t sums = 0, codes = 0;  // pixels that differ
};

OwnResult check_own_reference(const std::vector<Record>& records, bool tritone, uint64_t seed,
                              bool every_piece = false) {
  Tables tables = random_tables(seed);
  Settings settings = random_settings(seed + 1, tritone);
  RenderOptions keep;
  keep.keep_sums = true;
  BandResult reference = render_band(tables, settings, records, keep);
  CHECK(!reference.fault);
  BinnedBand binned = bin_band(records, tritone);
  OwnResult result;
  for (int bin = 0; bin < kBins; bin++) {
    const std::vector<Piece>& pieces = binned.bins[size_t(bin)];
    int row = bin / kBinCols, col = bin % kBinCols;
    for (int line = 0; line < kBinPx; line++) {
      for (int px = 0; px < kBinPx; px++) {
        PixelSums own = own_sums(tables, pieces, px * q + q / 2, line * q + q / 2, every_piece);
        size_t i = size_t(row * kBinPx + line) * kStripePx + size_t(col * kBinPx + px);
        bool same = true;
        for (int layer = 0; layer < 2; layer++)
          for (int n = 0; n < kParts; n++) same = same && own.s[layer][n] == reference.sums[i].s[layer][n];
        result.sums += !same;
        result.codes += combine_pixel(own, settings) != reference.codes[i];
      }
    }
  }
  return result;
}

}  // namespace

TEST(groups_worst_density_slanted) {
  std::vector<Record> dots = left_part(worst_density_band(Pattern::dots_pos, 17, 43), 96 * q);
  check_band(dots, false, 61, "dots45");
  std::vector<Record> gap = left_part(worst_density_band(Pattern::slant_neg_gap, 5, 3), 96 * q);
  check_band(gap, false, 62, "slant45n-gap");
}

TEST(groups_tritone_patterns) {
  struct Band {
    const char* name;
    bool slanted;
  };
  const Band bands[] = {{"squares-tt-fig", false}, {"slant45n-gap-tt-line", true}, {"dots45-tt-bin", true},
                        {"slant45-tt-fig", true},  {"tt-contacts-pads", false},    {"tt-lines-pads", false}};
  uint64_t seed = 71;
  for (const Band& band : bands) {
    Pattern pattern;
    CHECK(parse_pattern(band.name, pattern));
    check_band(left_part(worst_density_band(pattern, 17, 43), 96 * q), true, seed, band.name, band.slanted);
    seed += 2;
  }
}

TEST(groups_random_two_layers) {
  std::vector<Record> records = random_figures(63, 260, 200 * q);
  check_band(records, true, 64, "random, tri-tone");
}

TEST(groups_random_layer_one_off) {
  // tri-tone off: the layer-1 figures go no further than the decoder
  std::vector<Record> records = random_figures(65, 260, 200 * q);
  BandResult on = render_band(random_tables(1), random_settings(2, true), records);
  BandResult off = render_band(random_tables(1), random_settings(2, false), records);
  CHECK(off.malformed > 0 && off.pieces < on.pieces);
  check_band(records, false, 66, "random, tri-tone off");
}

TEST(band_reference_own_rule) {
  std::vector<Record> records = random_figures(67, 1500, 1040 * q);
  OwnResult own = check_own_reference(records, true, 68);
  CHECK_EQ(own.sums, 0ull);
  CHECK_EQ(own.codes, 0ull);
  test::note("random band: " + std::to_string(records.size()) + " figures, " + std::to_string(own.sums) +
             " pixels differ from the reference");

  // the same check sees the rule without culling
  OwnResult unculled = check_own_reference(records, true, 68, true);
  CHECK(unculled.sums > 0);
  test::note("every piece of the bin: " + std::to_string(unculled.sums) + " pixels differ");

  std::vector<Record> dots = worst_density_band(Pattern::dots_neg, 29, 11);
  own = check_own_reference(left_part(dots, 200 * q), false, 69);
  CHECK_EQ(own.sums, 0ull);
  CHECK_EQ(own.codes, 0ull);
}
