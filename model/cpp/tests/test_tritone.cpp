// Tri-tone: combiner, layer checks, overlapping layers, patterns and the
// layer-unit cost of the rate model
#include <algorithm>
#include <map>
#include <string>
#include <tuple>

#include "d2db/model.hpp"
#include "d2db/patterns.hpp"
#include "harness.hpp"

using namespace d2db;

namespace {

const int64_t q = kQ;

Figure figure(int64_t xl, int64_t xr, int64_t y0, int64_t y1, uint8_t layer = 0) {
  Figure f;
  f.xl = xl;
  f.xr = xr;
  f.y0 = y0;
  f.y1 = y1;
  f.layer = layer;
  return f;
}

// twice the area in q^2 of a Manhattan figure inside the window of a pixel
int64_t window_area2(const Figure& f, int column, int line) {
  int64_t cx = column * q + q / 2, cy = line * q + q / 2;
  int64_t x0 = std::max(f.xl, cx - kMarginQ), x1 = std::min(f.xr, cx + kMarginQ);
  int64_t y0 = std::max(f.y0, cy - kMarginQ), y1 = std::min(f.y1, cy + kMarginQ);
  return x0 < x1 && y0 < y1 ? 2 * (x1 - x0) * (y1 - y0) : 0;
}

// Settings with one kernel, D = 65536, a clear background and chrome in
// layer 0, so that the clear field gives code 32768
Settings one_kernel(int32_t tfig1_re) {
  Settings s;
  s.dc_re[0] = 65536;
  s.weight[0] = 8192;
  s.tbg_re = 1 << 15;
  s.tfig1_re = tfig1_re;
  s.control = 3;
  return s;
}

std::vector<Record> layer_cleared(std::vector<Record> records) {
  for (Record& r : records) {
    Figure f = decode_record(r);
    f.layer = 0;
    r = encode_record(f);
  }
  return records;
}

int64_t floor_div(int64_t a, int64_t b) { return a / b - ((a % b != 0) && ((a < 0) != (b < 0))); }

}  // namespace

// Codes below were worked out apart from the model, from the formula of the
// formats specification (Pixel combiner) with the layer-1 term.
TEST(combiner_tritone_pixels) {
  PixelSums sums;

  // a 6% attenuating layer 1 over the whole window gives 6% of the clear code
  Settings s = one_kernel(-8027);
  CHECK_EQ(int(combine_pixel(sums, s)), 32768);
  sums.s[1][0] = 65536 * 256;
  CHECK_EQ(int(combine_pixel(sums, s)), 1967);
  s.control = 1;
  CHECK_EQ(int(combine_pixel(sums, s)), 32768);
  s.control = 3;

  // half of the window in each layer
  sums.s[0][0] = 32768 * 256;
  sums.s[1][0] = 32768 * 256;
  CHECK_EQ(int(combine_pixel(sums, s)), 492);

  // both layers over the whole window add both steps
  sums.s[0][0] = 65536 * 256;
  sums.s[1][0] = 65536 * 256;
  CHECK_EQ(int(combine_pixel(sums, s)), 50789);

  // complex parts and four kernels
  s = Settings();
  sums = PixelSums();
  const int32_t layer0[kParts] = {-1234567, 7654321, 99999, -88888, 0, 256 * 1000, -256 * 500, 3};
  const int32_t layer1[kParts] = {256 * 40000, -256 * 1000, 777777, 0, -5555555, 0, 5, -5};
  for (int n = 0; n < kParts; n++) {
    sums.s[0][n] = layer0[n];
    sums.s[1][n] = layer1[n];
  }
  const int32_t dc[4][2] = {{50000, -20000}, {-1000, 300}, {0, 0}, {131071, -131072}};
  const uint32_t weights[4] = {1000, 2000, 3000, 50};
  for (int k = 0; k < 4; k++) {
    s.dc_re[k] = dc[k][0];
    s.dc_im[k] = dc[k][1];
    s.weight[k] = weights[k];
  }
  s.tbg_re = -30000;
  s.tbg_im = 12000;
  s.tfig0_re = 25000;
  s.tfig0_im = -7000;
  s.tfig1_re = -9000;
  s.tfig1_im = 20000;
  s.control = 3;
  CHECK_EQ(int(combine_pixel(sums, s)), 10441);
  s.control = 1;
  CHECK_EQ(int(combine_pixel(sums, s)), 9087);
}

TEST(combiner_tritone_saturation) {
  // d1 = sat18(t1 - tbg) at both ends; unsaturated it would give code 54
  Settings s;
  PixelSums sums;
  s.weight[0] = 100;
  s.control = 3;
  sums.s[1][0] = 256 * 3000;
  s.tbg_re = -(1 << 17);
  s.tfig1_re = (1 << 17) - 1;
  CHECK_EQ(int(combine_pixel(sums, s)), 13);
  s.tbg_re = (1 << 17) - 1;
  s.tfig1_re = -(1 << 17);
  CHECK_EQ(int(combine_pixel(sums, s)), 13);

  // s1 = sat18(S1 >> 8); unsaturated the code would reach 65535
  s = Settings();
  sums = PixelSums();
  s.weight[0] = (1 << 18) - 1;
  s.tfig1_re = 64;
  s.control = 3;
  sums.s[1][0] = 0x7FFFFFFF;
  CHECK_EQ(int(combine_pixel(sums, s)), 16);
}

TEST(tritone_layer_one_malformed_when_off) {
  // the layer check comes before the degenerate checks
  Record flat = encode_record(figure(0, 4 * q, 10 * q, 10 * q, 1));
  CHECK(check_record(flat, false) == RecordCheck::malformed);
  CHECK(check_record(flat, true) == RecordCheck::degenerate);

  std::vector<Record> records;
  for (int i = 0; i < 30; i++) records.push_back(encode_record(figure(i * 20 * q, i * 20 * q + 9 * q, 5 * q, 40 * q, 0)));
  std::vector<Record> layer0_only = records;
  for (int i = 0; i < 12; i++)
    records.push_back(encode_record(figure(i * 20 * q + 10 * q, i * 20 * q + 18 * q, 20 * q, 60 * q, 1)));
  records.push_back(flat);

  Tables tables = box_tables();
  Settings off = box_settings();
  Settings on = off;
  on.control = 3;
  on.tfig1_re = -8027;
  BandResult with_off = render_band(tables, off, records);
  BandResult without = render_band(tables, off, layer0_only);
  BandResult with_on = render_band(tables, on, records);
  CHECK_EQ(with_off.figures, 43u);
  CHECK_EQ(with_off.malformed, 13u);
  CHECK_EQ(with_off.degenerate, 0u);
  CHECK_EQ(with_off.pieces, without.pieces);
  CHECK(with_off.codes == without.codes);
  CHECK_EQ(with_on.malformed, 0u);
  CHECK_EQ(with_on.degenerate, 1u);
  CHECK(with_on.pieces > without.pieces);
  CHECK(with_on.codes != without.codes);
}

// Overlapping figures of the two layers add both steps, so the overlap has
// the transmission t0 + t1 - tbg.
TEST(tritone_overlapping_layers) {
  Figure chrome = figure(80 * q, 140 * q, 0, 50 * q, 0);
  Figure attenuating = figure(120 * q, 170 * q, 20 * q, 60 * q, 1);
  Tables tables = box_tables();
  Settings s = box_settings();
  s.control = 3;
  s.tfig1_re = -8027;
  s.tfig1_im = 1500;
  RenderOptions keep;
  keep.keep_sums = true;
  BandResult band = render_band(tables, s, {encode_record(chrome), encode_record(attenuating)}, keep);
  CHECK_EQ(band.malformed, 0u);

  // every part of every pixel from the exact areas, layer by layer
  uint64_t wrong_sums = 0, wrong_codes = 0;
  for (int line = 0; line < kBandLines; line++) {
    for (int column = 60; column < 190; column++) {
      PixelSums exact;
      int64_t area[2] = {window_area2(chrome, column, line), window_area2(attenuating, column, line)};
      for (int layer = 0; layer < 2; layer++)
        for (int n = 0; n < kParts; n++) exact.s[layer][n] = int32_t(8 * kBoxMultiplier[n] * area[layer]);
      size_t pixel = size_t(line) * kStripePx + size_t(column);
      for (int layer = 0; layer < 2; layer++)
        for (int n = 0; n < kParts; n++) wrong_sums += band.sums[pixel].s[layer][n] != exact.s[layer][n];
      wrong_codes += band.codes[pixel] != combine_pixel(exact, s);
    }
  }
  CHECK_EQ(wrong_sums, 0ull);
  CHECK_EQ(wrong_codes, 0ull);

  // one binary figure of the combined transmission over a whole window
  auto binary_code = [&](int32_t re, int32_t im, int column, int line) {
    Settings b = box_settings();
    b.tfig0_re = re;
    b.tfig0_im = im;
    BandResult r = render_band(tables, b, {encode_record(figure(0, 1024 * q, -20 * q, 90 * q))});
    return r.codes[size_t(line) * kStripePx + size_t(column)];
  };
  size_t overlap = size_t(35) * kStripePx + 130, layer1_only = size_t(50) * kStripePx + 160;
  CHECK_EQ(band.codes[overlap], binary_code(s.tfig0_re + s.tfig1_re - s.tbg_re, s.tfig1_im, 130, 35));
  CHECK_EQ(band.codes[layer1_only], binary_code(s.tfig1_re, s.tfig1_im, 160, 50));
  CHECK(band.codes[overlap] != band.codes[layer1_only]);
}

TEST(tritone_patterns_layers_and_edges) {
  CHECK_EQ(all_patterns().size(), size_t(9));
  CHECK_EQ(tritone_patterns().size(), size_t(29));
  for (Pattern p : all_patterns()) CHECK(!pattern_tritone(p));

  std::map<std::string, Pattern> by_name;
  for (Pattern p : tritone_patterns()) {
    by_name[pattern_name(p)] = p;
    Pattern parsed;
    CHECK(parse_pattern(pattern_name(p), parsed) && parsed == p);
    CHECK(pattern_tritone(p));

    std::vector<Record> records = worst_density_band(p, 17, 43);
    size_t layers[2] = {0, 0}, bad = 0;
    for (const Record& r : records) {
      layers[decode_record(r).layer]++;
      bad += check_record(r, true) != RecordCheck::ok;
    }
    CHECK_EQ(bad, size_t(0));
    CHECK(layers[0] > 0 && layers[1] > 0);
  }
  CHECK_EQ(by_name.size(), size_t(29));

  // the split patterns change layers only
  const char* splits[3] = {"-tt-fig", "-tt-line", "-tt-bin"};
  for (Pattern base : all_patterns()) {
    std::vector<Record> binary = worst_density_band(base, 17, 43);
    for (const char* split : splits) {
      auto it = by_name.find(std::string(pattern_name(base)) + split);
      CHECK(it != by_name.end());
      if (it == by_name.end()) continue;
      std::vector<Record> cleared = layer_cleared(worst_density_band(it->second, 17, 43));
      bool same = cleared.size() == binary.size();
      for (size_t i = 0; same && i < cleared.size(); i++)
        same = std::equal(cleared[i].bytes, cleared[i].bytes + 16, binary[i].bytes);
      CHECK(same);
    }
  }

  // Under the figure split no figure shares a vertex with an opposite one
  // of its own layer, so the abutting patterns keep no coincident pair
  // except where clipping splits a figure. Every shared point of the
  // abutting patterns pairs along the row as well as across it, so the row
  // split keeps them all.
  auto pairs = [](const std::vector<Record>& records) {
    std::map<std::tuple<int64_t, int64_t, int, int>, std::pair<int, int>> points;
    for (const Record& r : records) {
      Figure f = decode_record(r);
      int64_t h = f.y1 - f.y0;
      int64_t xl1 = f.xl + type_slope(f.al) * h, xr1 = f.xr + type_slope(f.ar) * h;
      points[{f.xl, f.y0, f.al, f.layer}].first++;
      points[{f.xr, f.y0, f.ar, f.layer}].second++;
      points[{xl1, f.y1, f.al, f.layer}].second++;
      points[{xr1, f.y1, f.ar, f.layer}].first++;
    }
    size_t paired = 0;
    for (const auto& point : points) paired += size_t(std::min(point.second.first, point.second.second));
    return paired;
  };
  for (const char* name : {"squares", "slant45", "slant45n"}) {
    Pattern base;
    CHECK(parse_pattern(name, base));
    size_t binary = pairs(worst_density_band(base));
    size_t figures = pairs(worst_density_band(by_name[std::string(name) + "-tt-fig"]));
    size_t lines = pairs(worst_density_band(by_name[std::string(name) + "-tt-line"]));
    CHECK(binary > 10000);
    CHECK_EQ(figures, size_t(0));
    CHECK(lines > binary / 2);
  }

  // alternate bins: the layer of a figure is the colour of the bin of its
  // lower left corner on a checkerboard of bins
  size_t wrong_bin = 0;
  for (const Record& r : worst_density_band(by_name["slant45-tt-bin"], 96, 160)) {
    Figure f = decode_record(r);
    wrong_bin += f.layer != ((floor_div(f.xl, kBinPx * q) + floor_div(f.y0, kBinPx * q)) & 1);
  }
  CHECK_EQ(wrong_bin, size_t(0));
}

TEST(tritone_pads_patterns) {
  const int64_t stripe = kStripePx * q, band_height = kBandLines * q, bin = kBinPx * q;
  for (Pattern p : {Pattern::tritone_contacts_pads, Pattern::tritone_lines_pads}) {
    std::vector<Record> records = worst_density_band(p);
    std::vector<Figure> figures;
    for (const Record& r : records) figures.push_back(decode_record(r));

    // both layers cross the stripe edges, the band edges and inner bin edges
    for (int layer = 0; layer < 2; layer++) {
      bool left = false, right = false, top = false, bottom = false, inner_x = false, inner_y = false;
      for (const Figure& f : figures) {
        if (f.layer != layer) continue;
        left = left || (f.xl < 0 && f.xr > 0);
        right = right || (f.xl < stripe && f.xr > stripe);
        bottom = bottom || (f.y0 < 0 && f.y1 > 0);
        top = top || (f.y0 < band_height && f.y1 > band_height);
        int64_t edge_x = (floor_div(f.xl, bin) + 1) * bin, edge_y = (floor_div(f.y0, bin) + 1) * bin;
        inner_x = inner_x || (edge_x > 0 && edge_x < stripe && edge_x < f.xr);
        inner_y = inner_y || (edge_y > 0 && edge_y < band_height && edge_y < f.y1);
      }
      CHECK(left && right && top && bottom && inner_x && inner_y);
    }

    // one figure in every 4 px cell away from the pads, a pad per 32 px
    // block, line ends kept 1 px from the pads
    size_t inside = 0;
    for (const Figure& f : figures) inside += f.xl >= -q && f.xl < stripe - q && f.y0 >= -q && f.y0 < band_height - q;
    CHECK_EQ(inside, p == Pattern::tritone_contacts_pads ? size_t(3584) : size_t(3520));

    // no two figures overlap, and layer 1 keeps 1 px from layer 0
    std::map<std::pair<int64_t, int64_t>, std::vector<size_t>> cells;
    for (size_t i = 0; i < figures.size(); i++)
      for (int64_t cx = floor_div(figures[i].xl, bin); cx <= floor_div(figures[i].xr, bin); cx++)
        for (int64_t cy = floor_div(figures[i].y0, bin); cy <= floor_div(figures[i].y1, bin); cy++)
          cells[{cx, cy}].push_back(i);
    size_t too_close = 0;
    for (const auto& cell : cells) {
      for (size_t a : cell.second) {
        for (size_t b : cell.second) {
          if (a >= b) continue;
          const Figure &f = figures[a], &g = figures[b];
          int64_t gap = f.layer != g.layer ? q : 0;
          too_close += f.xl < g.xr + gap && g.xl < f.xr + gap && f.y0 < g.y1 + gap && g.y0 < f.y1 + gap;
        }
      }
    }
    CHECK_EQ(too_close, size_t(0));
  }
}

// One layer-1 square A at (-3, -3) to (-1, -1) px and one layer-0 square B
// at (-7, -7) to (-6, -6) px, both in bin (0, 0) alone. A meets the windows
// of columns and lines 0 to 5 and sends four tokens, B meets pixel (0, 0)
// only and sends four. The bin scans one word of each layer, two cycles.
TEST(rate_layer_unit_costing) {
  std::vector<Record> records = {encode_record(figure(-3 * q, -q, -3 * q, -q, 1)),
                                 encode_record(figure(-7 * q, -6 * q, -7 * q, -6 * q, 0))};
  BinnedBand band = bin_band(records, true);
  CHECK_EQ(band.bins[0].size(), size_t(2));
  CHECK_EQ(band.pieces, 2u);

  std::vector<Vertex> vertices = bin_vertices(band.bins[0]);
  std::vector<GroupToken> units[2];
  struct Expected {
    int px, line, lanes;
    size_t layer1, layer0;
  };
  const Expected hand[] = {{0, 0, 2, 4, 4}, {4, 5, 2, 4, 0}, {6, 0, 2, 0, 0}, {0, 6, 2, 0, 0},
                           {0, 0, 4, 4, 4}, {4, 5, 4, 4, 0}, {4, 6, 4, 0, 0}};
  for (const Expected& e : hand) {
    schedule_layer_units(band.bins[0], vertices, e.px, e.line, e.lanes, GroupOptions(), units);
    CHECK_EQ(units[1].size(), e.layer1);
    CHECK_EQ(units[0].size(), e.layer0);
    for (const GroupToken& t : units[1]) CHECK_EQ(int(t.layer), 1);
    for (const GroupToken& t : units[0]) CHECK_EQ(int(t.layer), 0);
  }

  // Pair alone, 32 units: (0, 0) costs 4 + 4, the 17 other units with A
  // 4 + 1 for the empty layer-0 unit, and the 14 without a token the scan
  // of 1 + 1 words. The bin loads in 24 cycles and every other bin costs a
  // cycle per unit.
  RateOptions pair_only, quad_only;
  pair_only.quad = false;
  quad_only.pair = false;
  RateStats s = measure_rate(records, true, pair_only);
  CHECK_EQ(s.cycles, 24 + (8 + 17 * 5 + 14 * 2) + uint64_t(kBins - 1) * 32);
  CHECK_EQ(s.layer1_units[1], 18ull);
  CHECK_EQ(s.layer1_tokens[1], 72ull);
  CHECK_EQ(s.tokens[1], 76ull);
  CHECK_EQ(s.empty_units[1], 14ull + uint64_t(kBins - 1) * 32);
  CHECK_EQ(s.empty_layer0_units[1], uint64_t(kBins) * 32 - 1);
  CHECK_EQ(s.scan_cycles[1], 14ull);
  CHECK_EQ(s.layer1_units[0], 0ull);

  // quad alone, 16 units: 12 with A, of which (0, 0) also has B
  s = measure_rate(records, true, quad_only);
  CHECK_EQ(s.cycles, 24 + (8 + 11 * 5 + 4 * 2) + uint64_t(kBins - 1) * 16);
  CHECK_EQ(s.layer1_units[0], 12ull);

  // both squares in layer 0: the release cost, tokens or one cycle, and
  // the scan of ceil(2 / 2) words
  s = measure_rate(layer_cleared(records), false, pair_only);
  CHECK_EQ(s.cycles, 24 + (8 + 17 * 4 + 14 * 1) + uint64_t(kBins - 1) * 32);
  CHECK_EQ(s.layer1_units[1], 0ull);
  CHECK_EQ(s.scan_cycles[1], 0ull);
}

TEST(rate_binary_release_figures) {
  // band cycles of the release gate, worst offsets and a scan-bound band
  struct Release {
    Pattern pattern;
    int x, y;
    uint64_t cycles, scan;
  };
  const Release release[] = {{Pattern::slant_neg_gap, 128, 0, 1104564, 0},
                             {Pattern::contacts, 0, 0, 774034, 0},
                             {Pattern::squares, 64, 0, 303371, 40960}};
  for (const Release& r : release) {
    RateStats s = measure_rate(worst_density_band(r.pattern, r.x, r.y), false);
    CHECK_EQ(s.cycles, r.cycles);
    CHECK_EQ(s.scan_cycles[0] + s.scan_cycles[1], r.scan);
    CHECK_EQ(s.layer1_units[0] + s.layer1_units[1], 0ull);
    CHECK_EQ(s.empty_layer0_units[0], s.empty_units[0]);
  }
}
