#include "stimulus.hpp"

#include <unistd.h>

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <fstream>
#include <sstream>

namespace stim {

namespace {

void put_field(Record& r, int low, int width, int64_t value) {
  for (int i = 0; i < width; i++) {
    int bit = low + i;
    bool v = (uint64_t(value) >> i) & 1;
    if (v)
      r[size_t(bit / 8)] |= uint8_t(1 << (bit % 8));
    else
      r[size_t(bit / 8)] &= uint8_t(~(1 << (bit % 8)));
  }
}

int64_t get_field(const Record& r, int low, int width, bool is_signed) {
  uint64_t v = 0;
  for (int i = 0; i < width; i++)
    if (bit_of(r, low + i)) v |= uint64_t(1) << i;
  if (is_signed && (v >> (width - 1)) & 1) return int64_t(v) - (int64_t(1) << width);
  return int64_t(v);
}

}  // namespace

Record record(int64_t xl, int64_t xr, int64_t y0, int64_t y1, int al, int ar, int layer) {
  Record r{};
  put_field(r, 0, 20, xl);
  put_field(r, 20, 20, xr);
  put_field(r, 40, 20, y0);
  put_field(r, 60, 20, y1);
  put_field(r, 80, 2, al);
  put_field(r, 82, 2, ar);
  put_field(r, 84, 1, layer);
  return r;
}

Record with_bit(Record r, int bit, bool value) {
  put_field(r, bit, 1, value ? 1 : 0);
  return r;
}

bool bit_of(const Record& r, int bit) { return (r[size_t(bit / 8)] >> (bit % 8)) & 1; }

int classify(const Record& r, bool tritone) {
  int64_t xl = get_field(r, 0, 20, true), xr = get_field(r, 20, 20, true);
  int64_t y0 = get_field(r, 40, 20, true), y1 = get_field(r, 60, 20, true);
  int al = int(get_field(r, 80, 2, false)), ar = int(get_field(r, 82, 2, false));
  bool layer = bit_of(r, 84);
  for (int b = 85; b < 128; b++)
    if (bit_of(r, b)) return 1;
  if (al == 2 || ar == 2) return 1;
  if (layer && !tritone) return 1;
  if (y1 < y0) return 1;
  int64_t h = y1 - y0;
  int64_t xl1 = xl + slope(al) * h, xr1 = xr + slope(ar) * h;
  if (xl > xr || xl1 > xr1) return 1;
  if (h == 0 || (xl == xr && xl1 == xr1)) return 2;
  return 0;
}

void add_rectangle(std::vector<Record>& out, int64_t x0, int64_t y0, int64_t x1, int64_t y1) {
  out.push_back(record(x0, x1, y0, y1, VERT, VERT));
}

// One legal trapezoid with the given side types: width at y0 is chosen so the
// sides never cross.
static Record trapezoid(int64_t xl, int64_t y0, int64_t h, int al, int ar, int64_t extra, int layer = 0) {
  int64_t need = std::max<int64_t>(0, (slope(al) - slope(ar)) * h);
  return record(xl, xl + need + extra, y0, y0 + h, al, ar, layer);
}

void add_kinds(std::vector<Record>& out, Rng& rng, int each) {
  const int types[3] = {VERT, POS, NEG};
  for (int n = 0; n < each; n++) {
    // rectangles, off grid
    int64_t x = rng.range(0, STRIPE_Q - 20 * PX), y = rng.range(-4 * PX, BAND_Q);
    add_rectangle(out, x, y, x + rng.range(1, 12 * PX), y + rng.range(1, 12 * PX));

    // every pair of side types
    for (int a = 0; a < 3; a++)
      for (int b = 0; b < 3; b++) {
        int64_t h = rng.range(PX / 2, 20 * PX);
        out.push_back(trapezoid(rng.range(0, STRIPE_Q - 40 * PX), rng.range(-8 * PX, BAND_Q), h, types[a],
                                types[b], rng.range(0, 10 * PX)));
      }

    // triangles, apex down and apex up
    {
      int64_t h = rng.range(2 * PX, 16 * PX);
      int64_t x0 = rng.range(20 * PX, STRIPE_Q - 40 * PX), y0 = rng.range(0, BAND_Q - 8 * PX);
      out.push_back(record(x0, x0, y0, y0 + h, NEG, POS));
      out.push_back(record(x0 + 30 * PX, x0 + 30 * PX + 2 * h, y0, y0 + h, POS, NEG));
    }

    // a 45-degree edge that leaves a bin on its right, as x + y = c, on a
    // figure wide enough that its sides never cross
    {
      int64_t c = 8 * PX * rng.range(3, 120) + rng.range(-PX, PX);
      int64_t y0 = rng.range(0, BAND_Q - 16 * PX);
      int64_t h = rng.range(6 * PX, 16 * PX);
      out.push_back(record(c - y0 - h - rng.range(PX, 4 * PX), c - y0, y0, y0 + h, VERT, NEG));
    }

    // stripe edges
    out.push_back(trapezoid(-rng.range(PX, 12 * PX), rng.range(0, BAND_Q - 8 * PX), rng.range(PX, 10 * PX),
                            types[rng.range(0, 2)], types[rng.range(0, 2)], rng.range(PX, 14 * PX)));
    out.push_back(trapezoid(STRIPE_Q - rng.range(0, 8 * PX), rng.range(0, BAND_Q - 8 * PX),
                            rng.range(PX, 10 * PX), types[rng.range(0, 2)], types[rng.range(0, 2)],
                            rng.range(PX, 14 * PX)));

    // band edges
    out.push_back(trapezoid(rng.range(0, STRIPE_Q - 30 * PX), -rng.range(PX, 10 * PX), rng.range(2 * PX, 14 * PX),
                            types[rng.range(0, 2)], types[rng.range(0, 2)], rng.range(PX, 14 * PX)));
    out.push_back(trapezoid(rng.range(0, STRIPE_Q - 30 * PX), BAND_Q - rng.range(0, 6 * PX),
                            rng.range(2 * PX, 14 * PX), types[rng.range(0, 2)], types[rng.range(0, 2)],
                            rng.range(PX, 14 * PX)));

    // a figure wholly outside the stripe but within reach of its edge pixels
    out.push_back(record(-6 * PX, -PX, rng.range(0, BAND_Q - 10 * PX), rng.range(BAND_Q - 8 * PX, BAND_Q), VERT, VERT));

    // thin figures, one q wide
    {
      int64_t x0 = rng.range(0, STRIPE_Q - 10 * PX), y0 = rng.range(0, BAND_Q - 10 * PX);
      out.push_back(record(x0, x0 + 1, y0, y0 + rng.range(PX, 8 * PX), VERT, VERT));
      out.push_back(record(x0 + 5 * PX, x0 + 5 * PX + rng.range(PX, 8 * PX), y0, y0 + 1, VERT, VERT));
    }
  }

  // one pad taller than the band, and a contact array and line-space patch
  int64_t px0 = rng.range(0, 900) * PX;
  add_rectangle(out, px0, -12 * PX, px0 + 30 * PX + 17, BAND_Q + 9 * PX);
  int64_t cx = rng.range(100, 800);
  add_contacts(out, 4, 2, cx, cx + 24);
  int64_t lx = rng.range(100, 800);
  add_lines(out, 5 * PX, 2 * PX + 13, lx, lx + 30);
}

void add_random(std::vector<Record>& out, Rng& rng, int count) {
  const int types[3] = {VERT, POS, NEG};
  for (int i = 0; i < count; i++) {
    int64_t h = rng.range(1, 30 * PX);
    out.push_back(trapezoid(rng.range(-10 * PX, STRIPE_Q + 4 * PX), rng.range(-20 * PX, BAND_Q + 4 * PX), h,
                            types[rng.range(0, 2)], types[rng.range(0, 2)], rng.range(0, 20 * PX)));
  }
}

void add_contacts(std::vector<Record>& out, int64_t pitch_px, int64_t size_px, int64_t x0_px, int64_t x1_px) {
  for (int64_t y = 0; y + size_px <= 64; y += pitch_px)
    for (int64_t x = x0_px; x + size_px <= x1_px; x += pitch_px)
      add_rectangle(out, x * PX + 5, y * PX + 3, (x + size_px) * PX + 5, (y + size_px) * PX + 3);
}

void add_lines(std::vector<Record>& out, int64_t pitch_q, int64_t width_q, int64_t x0_px, int64_t x1_px) {
  for (int64_t x = x0_px * PX; x + width_q <= x1_px * PX; x += pitch_q)
    add_rectangle(out, x, -10 * PX, x + width_q, BAND_Q + 10 * PX);
}

void add_bad(std::vector<Record>& out, Rng& rng, int& malformed, int& degenerate) {
  auto base = [&]() {
    int64_t x = rng.range(0, STRIPE_Q - 20 * PX), y = rng.range(0, BAND_Q - 10 * PX);
    return record(x, x + 3 * PX, y, y + 4 * PX, VERT, VERT);
  };
  // malformed, one of each rule
  for (int bit : {85, 100, 127}) out.push_back(with_bit(base(), bit));
  {
    Record r = base();
    r = with_bit(r, 81);  // al = 10
    out.push_back(r);
    Record s = base();
    s = with_bit(s, 83);  // ar = 10
    out.push_back(s);
  }
  out.push_back(with_bit(base(), 84));  // layer without tri-tone
  {
    int64_t x = rng.range(0, STRIPE_Q - 20 * PX), y = rng.range(0, BAND_Q - 10 * PX);
    out.push_back(record(x, x + 4 * PX, y + 3 * PX, y, VERT, VERT));        // y1 < y0
    out.push_back(record(x + 4 * PX, x, y, y + 3 * PX, VERT, VERT));        // xl > xr
    out.push_back(record(x, x + 2 * PX, y, y + 3 * PX, POS, NEG));          // sides cross
    // a malformed record that is also degenerate counts as malformed
    out.push_back(with_bit(record(x, x, y, y, VERT, VERT), 90));
  }
  malformed += 10;

  // degenerate
  {
    int64_t x = rng.range(0, STRIPE_Q - 20 * PX), y = rng.range(0, BAND_Q - 10 * PX);
    out.push_back(record(x, x + 5 * PX, y, y, VERT, VERT));               // no height
    out.push_back(record(x, x, y, y + 5 * PX, VERT, VERT));               // no width
    out.push_back(record(x, x, y, y + 5 * PX, POS, POS));                 // slanted, no width
    out.push_back(record(x + 9 * PX, x + 9 * PX, y, y, NEG, POS));        // a point
  }
  degenerate += 4;

  // legal edge cases that must render: triangles touching at one end
  {
    int64_t x = rng.range(0, STRIPE_Q - 20 * PX), y = rng.range(0, BAND_Q - 10 * PX);
    out.push_back(record(x, x, y, y + 4 * PX, NEG, POS));
    out.push_back(record(x + 6 * PX, x + 14 * PX, y, y + 4 * PX, POS, NEG));
  }
}

namespace {

struct Box {
  int64_t x0, y0, x1, y1;
};

// the corners of a record, crossed or not
Box extent(const Record& r) {
  int64_t xl = get_field(r, 0, 20, true), xr = get_field(r, 20, 20, true);
  int64_t y0 = get_field(r, 40, 20, true), y1 = get_field(r, 60, 20, true);
  int64_t xl1 = xl + slope(int(get_field(r, 80, 2, false))) * (y1 - y0);
  int64_t xr1 = xr + slope(int(get_field(r, 82, 2, false))) * (y1 - y0);
  return {std::min({xl, xr, xl1, xr1}), std::min(y0, y1), std::max({xl, xr, xl1, xr1}), std::max(y0, y1)};
}

bool apart(const Box& a, const Box& b, int64_t margin) {
  return a.x0 > b.x1 + margin || b.x0 > a.x1 + margin || a.y0 > b.y1 + margin || b.y0 > a.y1 + margin;
}

}  // namespace

void add_crossings(std::vector<Record>& out, Rng& rng) {
  struct Shape {
    int64_t gap, h;
    int al, ar;
  };
  const int types[3] = {VERT, POS, NEG};
  std::vector<Shape> shapes;

  // Top and bottom bounds of every pair. Diverging sides need a negative
  // gap to meet at the top, so their top bounds cross at the bottom instead.
  for (int al : types)
    for (int ar : types)
      for (int64_t h : {int64_t(1), rng.range(2, PX - 1), rng.range(PX, 6 * PX), rng.range(6 * PX, 16 * PX)}) {
        int64_t need = (slope(al) - slope(ar)) * h;
        std::vector<int64_t> gaps = {need - 1, need, need + 1, -1, 0};
        std::sort(gaps.begin(), gaps.end());
        gaps.erase(std::unique(gaps.begin(), gaps.end()), gaps.end());
        for (int64_t gap : gaps) shapes.push_back({gap, h, al, ar});
      }

  // random gaps of the converging pairs, up to twice what they need
  const std::pair<int, int> converging[3] = {{POS, NEG}, {POS, VERT}, {VERT, NEG}};
  const int draws[3] = {16, 6, 6};
  for (int k = 0; k < 3; k++)
    for (int n = 0; n < draws[k]; n++) {
      auto [al, ar] = converging[k];
      int64_t h = rng.chance(0.25) ? rng.range(1, PX) : rng.range(PX, 12 * PX);
      shapes.push_back({rng.range(0, 2 * (slope(al) - slope(ar)) * h), h, al, ar});
    }

  // placement, widest first, clear of each other and of what out holds
  auto at = [](const Shape& s, int64_t x, int64_t y) { return record(x, x + s.gap, y, y + s.h, s.al, s.ar); };
  auto area = [&](const Shape& s) {
    Box span = extent(at(s, 0, 0));
    return (span.x1 - span.x0 + 1) * (span.y1 - span.y0 + 1);
  };
  std::stable_sort(shapes.begin(), shapes.end(), [&](const Shape& a, const Shape& b) { return area(a) > area(b); });
  std::vector<Box> taken;
  for (const Record& r : out) taken.push_back(extent(r));
  const int64_t margin = 2 * PX;
  for (const Shape& s : shapes) {
    Box span = extent(at(s, 0, 0));
    Box spot{};
    int64_t x = 0, y = 0;
    // A crowded band keeps the last spot drawn. The model renders overlaps
    // exactly, so only the separation of the pixels is lost.
    for (int attempt = 0; attempt < 400; attempt++) {
      x = rng.range(-span.x0, STRIPE_Q - 1 - span.x1);
      y = rng.range(-span.y0, BAND_Q - 1 - span.y1);
      spot = {span.x0 + x, span.y0 + y, span.x1 + x, span.y1 + y};
      if (std::all_of(taken.begin(), taken.end(), [&](const Box& t) { return apart(spot, t, margin); })) break;
    }
    taken.push_back(spot);
    out.push_back(at(s, x, y));
  }

  // widest gaps of +1 and -1 sides far below the band, and the tallest
  // record the fields hold, its sides crossing at mid-height
  const int64_t low = -(int64_t(1) << 19), high = (int64_t(1) << 19) - 1;
  int64_t h = rng.range(int64_t(1) << 18, (int64_t(1) << 19) - 2 * BAND_Q);
  for (int64_t gap : {2 * h - 1, 2 * h, 2 * h + 1}) out.push_back(record(low, low + gap, low, low + h, POS, NEG));
  out.push_back(record(low, high, low, high, POS, NEG));
}

void add_edges(std::vector<Record>& out, Rng& rng, int layer) {
  const int types[3] = {VERT, POS, NEG};
  auto any_type = [&]() { return types[rng.range(0, 2)]; };
  auto bin_edge = [&](int64_t bins) { return 8 * PX * rng.range(1, bins - 1) + rng.range(-PX, PX); };

  // both stripe edges
  out.push_back(trapezoid(-rng.range(PX, 10 * PX), rng.range(0, BAND_Q - 12 * PX), rng.range(PX, 10 * PX), any_type(),
                          any_type(), rng.range(4 * PX, 14 * PX), layer));
  out.push_back(trapezoid(STRIPE_Q - rng.range(2 * PX, 10 * PX), rng.range(0, BAND_Q - 12 * PX),
                          rng.range(PX, 10 * PX), any_type(), any_type(), rng.range(4 * PX, 14 * PX), layer));

  // every side type across a bin column edge, a bin row edge and a corner
  for (int a = 0; a < 3; a++)
    for (int b = 0; b < 3; b++) {
      int64_t x = bin_edge(128), y = bin_edge(8);
      int64_t h = rng.range(2 * PX, 9 * PX);
      out.push_back(trapezoid(x - rng.range(PX, 5 * PX), y - h / 2, h, types[a], types[b], rng.range(2 * PX, 6 * PX),
                              layer));
    }
  {
    int64_t x = bin_edge(128), y = bin_edge(8);
    out.push_back(record(x - rng.range(1, 3 * PX), x + rng.range(1, 3 * PX), y - rng.range(1, 3 * PX),
                         y + rng.range(1, 3 * PX), VERT, VERT, layer));
  }

  // both band edges, and a pad taller than the band
  out.push_back(trapezoid(rng.range(0, STRIPE_Q - 30 * PX), -rng.range(PX, 8 * PX), rng.range(3 * PX, 12 * PX),
                          any_type(), any_type(), rng.range(PX, 10 * PX), layer));
  out.push_back(trapezoid(rng.range(0, STRIPE_Q - 30 * PX), BAND_Q - rng.range(0, 5 * PX), rng.range(3 * PX, 12 * PX),
                          any_type(), any_type(), rng.range(PX, 10 * PX), layer));
  int64_t x = rng.range(0, 1000) * PX + rng.range(0, PX - 1);
  out.push_back(record(x, x + rng.range(10, 20) * PX, -10 * PX, BAND_Q + 10 * PX, VERT, VERT, layer));
}

// Abutting figures share their corners. Within a layer the shared corners
// cancel at load time; across layers they must not.
void add_abutting(std::vector<Record>& out, Rng& rng) {
  for (int n = 0; n < 6; n++) {
    int64_t x = rng.range(10 * PX, STRIPE_Q - 40 * PX), y = rng.range(-4 * PX, BAND_Q - 8 * PX);
    int64_t w = rng.range(PX, 6 * PX), h = rng.range(PX, 6 * PX);
    int first = int(rng.range(0, 1)), second = n % 2 ? first : 1 - first;
    out.push_back(record(x, x + w, y, y + h, VERT, VERT, first));
    out.push_back(record(x + w, x + 2 * w, y, y + h, VERT, VERT, second));
    out.push_back(record(x, x + w, y + h, y + 2 * h, VERT, VERT, 1 - second));

    // a 45-degree side shared by a triangle and a parallelogram
    int64_t s = rng.range(2 * PX, 6 * PX);
    out.push_back(record(x + 20 * PX, x + 20 * PX, y, y + s, VERT, POS, first));
    out.push_back(record(x + 20 * PX, x + 20 * PX + w, y, y + s, POS, POS, second));
  }
}

void move_to_layer_one(std::vector<Record>& recs, Rng& rng, double share) {
  for (Record& r : recs)
    if (rng.chance(share)) r = with_bit(r, 84);
}

// A strip of abutting layer-0 slivers lies 930 to 958 q above the bottom of
// the row, inside the region of every bin of the row but just above the
// window of its top line (which ends at 928 q), so every pixel unit of the
// row culls all of them after scanning them. Layer-1 contacts on a 4 px
// pitch near the bottom of the row are kept by every unit. The slivers
// also fill the regions of the two rows above, where they cancel to the
// strip's ends.
void add_layer_gap(std::vector<Record>& out, int row, int first, int last) {
  const int64_t bin = 8 * PX, margin = 7 * PX + PX;
  int64_t bottom = row * bin;
  for (int64_t x = first * bin - margin; x < (last + 1) * bin + margin; x += 13)
    out.push_back(record(x, x + 13, bottom + 930, bottom + 958, VERT, VERT, 0));
  for (int64_t x = first * bin - margin + 96; x < (last + 1) * bin + margin; x += 4 * PX)
    out.push_back(record(x, x + PX, bottom + 96, bottom + 160, VERT, VERT, 1));
}

void pack_word(const int32_t part[8], uint8_t out[18]) {
  for (int i = 0; i < 18; i++) out[i] = 0;
  for (int n = 0; n < 8; n++) {
    uint32_t v = uint32_t(part[n]) & 0x3FFFF;
    for (int b = 0; b < 18; b++)
      if ((v >> b) & 1) out[(18 * n + b) / 8] |= uint8_t(1 << ((18 * n + b) % 8));
  }
}

std::vector<uint8_t> synthetic_tables(uint64_t seed, const int32_t dc_re[4], const int32_t dc_im[4]) {
  Rng rng(seed);
  std::vector<uint8_t> image;
  auto step = [](double x) { return x * x * (3 - 2 * x); };
  for (int table = 0; table < 3; table++) {
    int limit = table == 0 ? 56 : 112;
    for (int iw = 1; iw <= 56; iw++)
      for (int iu = 1; iu <= limit; iu++) {
        int32_t part[8];
        for (int p = 0; p < 8; p++) {
          double d = (p & 1) ? dc_im[p / 2] : dc_re[p / 2];
          double shape = step(double(iu) / limit) * step(double(iw) / 56);
          int32_t v = int32_t(std::lround(d * shape)) + int32_t(rng.range(-1500, 1500));
          if (iu == limit && iw == 56) v = int32_t(d);
          part[p] = std::max(-65536, std::min(65536, v));
        }
        uint8_t word[18];
        pack_word(part, word);
        image.insert(image.end(), word, word + 18);
      }
  }
  return image;
}

SettingsFile default_settings(const int32_t dc_re[4], const int32_t dc_im[4]) {
  SettingsFile s;
  for (int k = 0; k < 4; k++) {
    s.entries.push_back({"DC_RE" + std::to_string(k), dc_re[k]});
    s.entries.push_back({"DC_IM" + std::to_string(k), dc_im[k]});
  }
  s.entries.push_back({"TBG_RE", -8028});
  s.entries.push_back({"TBG_IM", 1000});
  s.entries.push_back({"TFIG0_RE", 32768});
  s.entries.push_back({"TFIG0_IM", -500});
  s.entries.push_back({"TFIG1_RE", 16000});
  s.entries.push_back({"TFIG1_IM", 9000});
  const int64_t weights[4] = {12000, 6000, 4000, 3000};
  for (int k = 0; k < 4; k++) s.entries.push_back({"WEIGHT" + std::to_string(k), weights[k]});
  s.entries.push_back({"CONTROL", 1});
  return s;
}

void write_settings(const std::string& path, const SettingsFile& s) {
  std::string text = "# synthetic render settings for the top-level testbench\n";
  for (auto& [name, value] : s.entries) text += name + " " + std::to_string(value) + "\n";
  write_file(path, std::vector<uint8_t>(text.begin(), text.end()));
}

SettingsFile read_settings(const std::string& path) {
  SettingsFile s;
  std::ifstream f(path);
  std::string line;
  while (std::getline(f, line)) {
    if (line.empty() || line[0] == '#') continue;
    std::istringstream in(line);
    std::string name;
    int64_t value;
    if (in >> name >> value) s.entries.push_back({name, value});
  }
  return s;
}

// Written under a temporary name and renamed, so tests running in parallel
// never read a half-written file.
bool write_file(const std::string& path, const std::vector<uint8_t>& bytes) {
  std::string temp = path + "." + std::to_string(::getpid());
  {
    std::ofstream f(temp, std::ios::binary);
    f.write(reinterpret_cast<const char*>(bytes.data()), std::streamsize(bytes.size()));
    if (!f) return false;
  }
  return std::rename(temp.c_str(), path.c_str()) == 0;
}

bool read_file(const std::string& path, std::vector<uint8_t>& bytes) {
  std::ifstream f(path, std::ios::binary);
  if (!f) return false;
  bytes.assign(std::istreambuf_iterator<char>(f), std::istreambuf_iterator<char>());
  return true;
}

}  // namespace stim
