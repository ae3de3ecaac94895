// Worst-density bands, exact polygon areas and box-kernel tables
#include <stdexcept>

#include "d2db/patterns.hpp"

namespace d2db {

namespace {

enum class Split { none, figures, lines, bins, pads };

constexpr int kBinaryPatterns = 9;
constexpr int kFirstTritone = int(Pattern::contacts_tritone_figures);
static_assert(kFirstTritone == kBinaryPatterns, "tri-tone patterns follow the binary ones");
static_assert(int(Pattern::slant_neg_gap_tritone_bins) == kFirstTritone + 3 * kBinaryPatterns - 1,
              "three tri-tone patterns per binary pattern");

Split split_of(Pattern pattern) {
  int v = int(pattern);
  if (v < kFirstTritone) return Split::none;
  if (pattern == Pattern::tritone_contacts_pads || pattern == Pattern::tritone_lines_pads) return Split::pads;
  return Split(1 + (v - kFirstTritone) % 3);
}

// the binary pattern whose figures a split pattern uses
Pattern base_of(Pattern pattern) {
  int v = int(pattern);
  return v < kFirstTritone ? pattern : Pattern((v - kFirstTritone) / 3);
}

const char* binary_name(Pattern pattern) {
  switch (pattern) {
    case Pattern::contacts: return "contacts";
    case Pattern::squares: return "squares";
    case Pattern::slant_pos: return "slant45";
    case Pattern::slant_neg: return "slant45n";
    case Pattern::dots_pos: return "dots45";
    case Pattern::dots_neg: return "dots45n";
    case Pattern::squares_gap: return "squares-gap";
    case Pattern::slant_pos_gap: return "slant45-gap";
    case Pattern::slant_neg_gap: return "slant45n-gap";
    default: return nullptr;
  }
}

const std::vector<std::string>& tritone_names() {
  static const std::vector<std::string> names = [] {
    std::vector<std::string> list;
    const char* suffix[3] = {"-tt-fig", "-tt-line", "-tt-bin"};
    for (int v = kFirstTritone; v < kFirstTritone + 3 * kBinaryPatterns; v++)
      list.push_back(std::string(binary_name(base_of(Pattern(v)))) + suffix[(v - kFirstTritone) % 3]);
    list.push_back("tt-contacts-pads");
    list.push_back("tt-lines-pads");
    return list;
  }();
  return names;
}

int64_t floor_div(int64_t a, int64_t b) {
  int64_t q = a / b;
  return (a % b != 0 && (a < 0) != (b < 0)) ? q - 1 : q;
}

// Slope of the direction in which a pattern's rows stack, so that figure
// (i + stack, j + 1) sits on figure (i, j)
int stack_slope(Pattern base) {
  switch (base) {
    case Pattern::slant_pos:
    case Pattern::slant_pos_gap: return 1;
    case Pattern::slant_neg:
    case Pattern::slant_neg_gap: return -1;
    default: return 0;
  }
}

// Pads of layer 0, 10 x 10 px on a 32 px period, with layer-1 contacts or
// line ends in every cell of the 4 px grid that no pad covers. Both are
// placed 1 px below and left of the grid lines, so that they cross bin, band
// and stripe edges at offset 0.
std::vector<Record> pads_band(bool lines, int offset_x, int offset_y) {
  const int64_t px = kQ, cell = 4 * kQ, period = 8;
  auto pad = [&](int64_t block_x, int64_t block_y) {
    Figure f;
    f.xl = block_x * period * cell - px + offset_x;
    f.xr = f.xl + 10 * px;
    f.y0 = block_y * period * cell - px + offset_y;
    f.y1 = f.y0 + 10 * px;
    return f;
  };

  std::vector<Record> records;
  for (int j = -4; j < 20; j++) {
    for (int i = -4; i < 260; i++) {
      int64_t block_x = floor_div(i, period), block_y = floor_div(j, period);
      int64_t inner_x = i - block_x * period, inner_y = j - block_y * period;
      if (inner_x == 0 && inner_y == 0) records.push_back(encode_record(pad(block_x, block_y)));
      if (inner_x < 3 && inner_y < 3) continue;

      Figure f;
      f.layer = 1;
      f.xl = i * cell - px + offset_x;
      f.xr = f.xl + 2 * px;
      f.y0 = j * cell - px + offset_y;
      f.y1 = f.y0 + 2 * px;
      if (lines) {
        f.y0 += (i & 1) ? 2 * px : 0;
        f.y1 = f.y0 + 3 * px;
      }

      // keep at least 1 px from every pad that exists
      bool near = false;
      for (int64_t bx = block_x - 1; bx <= block_x + 1; bx++) {
        for (int64_t by = block_y - 1; by <= block_y + 1; by++) {
          if (bx * period < -4 || bx * period >= 260 || by * period < -4 || by * period >= 20) continue;
          Figure p = pad(bx, by);
          near = near || (f.xl < p.xr + px && f.xr > p.xl - px && f.y0 < p.y1 + px && f.y1 > p.y0 - px);
        }
      }
      if (!near) records.push_back(encode_record(f));
    }
  }
  return records;
}

}  // namespace

const char* pattern_name(Pattern pattern) {
  int v = int(pattern);
  if (v < kFirstTritone) return binary_name(pattern);
  if (v < kFirstTritone + int(tritone_names().size())) return tritone_names()[size_t(v - kFirstTritone)].c_str();
  return "?";
}

const std::vector<Pattern>& all_patterns() {
  static const std::vector<Pattern> patterns = {Pattern::contacts, Pattern::squares,
                                                Pattern::slant_pos, Pattern::slant_neg,
                                                Pattern::dots_pos, Pattern::dots_neg,
                                                Pattern::squares_gap, Pattern::slant_pos_gap,
                                                Pattern::slant_neg_gap};
  return patterns;
}

// grouped by the way the layers split
const std::vector<Pattern>& tritone_patterns() {
  static const std::vector<Pattern> patterns = [] {
    std::vector<Pattern> list;
    for (int split = 0; split < 3; split++)
      for (Pattern base : all_patterns()) list.push_back(Pattern(kFirstTritone + 3 * int(base) + split));
    list.push_back(Pattern::tritone_contacts_pads);
    list.push_back(Pattern::tritone_lines_pads);
    return list;
  }();
  return patterns;
}

bool pattern_tritone(Pattern pattern) { return split_of(pattern) != Split::none; }

bool parse_pattern(const std::string& name, Pattern& pattern) {
  for (const std::vector<Pattern>* list : {&all_patterns(), &tritone_patterns()}) {
    for (Pattern p : *list) {
      if (name == pattern_name(p)) {
        pattern = p;
        return true;
      }
    }
  }
  return false;
}

std::vector<Record> worst_density_band(Pattern pattern, int offset_x, int offset_y) {
  Split split = split_of(pattern);
  if (split == Split::pads) return pads_band(pattern == Pattern::tritone_lines_pads, offset_x, offset_y);
  Pattern base = base_of(pattern);
  int stack = stack_slope(base);

  std::vector<Record> records;
  const int pitch = 4 * kQ;
  for (int j = -4; j < 20; j++) {
    for (int i = -4; i < 260; i++) {
      Figure f;
      f.xl = i * pitch + offset_x;
      f.y0 = j * pitch + offset_y;
      f.y1 = f.y0 + pitch;
      f.xr = f.xl + pitch;
      switch (base) {
        case Pattern::contacts:
          f.xr = f.xl + pitch / 2;
          f.y1 = f.y0 + pitch / 2;
          break;
        case Pattern::squares:
          break;
        case Pattern::slant_pos:
          f.al = f.ar = kTypePos;
          break;
        case Pattern::slant_neg:
          f.al = f.ar = kTypeNeg;
          break;
        case Pattern::dots_pos:
        case Pattern::dots_neg:
          f.xr = f.xl + pitch / 2;
          f.y1 = f.y0 + pitch / 2;
          f.al = f.ar = base == Pattern::dots_pos ? kTypePos : kTypeNeg;
          break;
        case Pattern::squares_gap:
        case Pattern::slant_pos_gap:
        case Pattern::slant_neg_gap:
          f.xr = f.xl + pitch - 1;
          f.y1 = f.y0 + pitch - 1;
          if (base == Pattern::slant_pos_gap) f.al = f.ar = kTypePos;
          if (base == Pattern::slant_neg_gap) f.al = f.ar = kTypeNeg;
          break;
        default:
          throw std::logic_error("worst_density_band: no such pattern");
      }

      // No figure shares an edge with one of its own layer under the
      // figure split, so abutting patterns lose every coincident pair.
      switch (split) {
        case Split::figures: f.layer = uint8_t((i - stack * j + j) & 1); break;
        case Split::lines: f.layer = uint8_t(j & 1); break;
        case Split::bins: f.layer = uint8_t((floor_div(f.xl, kBinPx * kQ) + floor_div(f.y0, kBinPx * kQ)) & 1); break;
        default: break;
      }
      records.push_back(encode_record(f));
    }
  }
  return records;
}

Polygon figure_polygon(const Figure& f) {
  int64_t h = f.y1 - f.y0;
  return {{f.xl, f.y0},
          {f.xr, f.y0},
          {f.xr + type_slope(f.ar) * h, f.y1},
          {f.xl + type_slope(f.al) * h, f.y1}};
}

Polygon piece_polygon(const Piece& p, int64_t origin_x, int64_t origin_y) {
  Figure f;
  f.xl = p.xl + origin_x;
  f.xr = p.xr + origin_x;
  f.y0 = p.y0 + origin_y;
  f.y1 = p.y1 + origin_y;
  f.al = p.al;
  f.ar = p.ar;
  return figure_polygon(f);
}

Polygon clip_half_plane(const Polygon& polygon, int a_x, int a_y, int64_t c) {
  Polygon out;
  size_t n = polygon.size();
  for (size_t i = 0; i < n; i++) {
    const Point& p = polygon[i];
    const Point& q = polygon[(i + 1) % n];
    int64_t fp = a_x * p.x + a_y * p.y - c;
    int64_t fq = a_x * q.x + a_y * q.y - c;
    if (fp >= 0) out.push_back(p);
    if ((fp > 0 && fq < 0) || (fp < 0 && fq > 0)) {
      // Every edge and clip line here is axis-parallel or at 45 degrees,
      // so the crossing is on the integer grid; anything else is a misuse.
      int64_t nx = (q.x - p.x) * fp, ny = (q.y - p.y) * fp, den = fp - fq;
      if (nx % den != 0 || ny % den != 0) throw std::logic_error("clip_half_plane: crossing off grid");
      out.push_back({p.x + nx / den, p.y + ny / den});
    }
  }
  return out;
}

Polygon clip_box(const Polygon& polygon, int64_t x0, int64_t x1, int64_t y0, int64_t y1) {
  Polygon p = clip_half_plane(polygon, 1, 0, x0);
  p = clip_half_plane(p, -1, 0, -x1);
  p = clip_half_plane(p, 0, 1, y0);
  return clip_half_plane(p, 0, -1, -y1);
}

int64_t twice_area(const Polygon& polygon) {
  int64_t sum = 0;
  size_t n = polygon.size();
  for (size_t i = 0; i < n; i++) {
    const Point& p = polygon[i];
    const Point& q = polygon[(i + 1) % n];
    sum += p.x * q.y - q.x * p.y;
  }
  return sum;
}

const int kBoxMultiplier[kParts] = {1, 0, 0, 1, -1, 1, 1, -2};

Tables box_tables() {
  Tables tables;
  const unsigned types[kTables] = {kTypeVert, kTypePos, kTypeNeg};
  for (int table = 0; table < kTables; table++) {
    int a = type_slope(types[table]);
    int limit = table_iu_limit(table);
    for (int iw = 1; iw <= 56; iw++) {
      for (int iu = 1; iu <= limit; iu++) {
        int64_t u = int64_t(iu - limit / 2) * 16;
        int64_t w = int64_t(iw - 28) * 16;
        int64_t dx = u + a * w, dy = w;

        // wedge at the origin, window around p = d
        Polygon window = {{dx - kMarginQ, dy - kMarginQ},
                          {dx + kMarginQ, dy - kMarginQ},
                          {dx + kMarginQ, dy + kMarginQ},
                          {dx - kMarginQ, dy + kMarginQ}};
        Polygon inside = clip_half_plane(window, 0, 1, 0);
        inside = clip_half_plane(inside, 1, -a, 0);
        int64_t area2 = twice_area(inside);  // 2 x q^2, a multiple of 256 here

        TableWord& word = tables.words[size_t(table_index(table, iu, iw))];
        for (int n = 0; n < kParts; n++) word.part[n] = int32_t(area2 / 32) * kBoxMultiplier[n];
      }
    }
  }
  return tables;
}

Settings box_settings() {
  Settings s;
  for (int k = 0; k < 4; k++) {
    s.dc_re[k] = kBoxFull * kBoxMultiplier[2 * k];
    s.dc_im[k] = kBoxFull * kBoxMultiplier[2 * k + 1];
    s.weight[k] = 2048;
  }
  s.tbg_re = 1 << 15;  // clear background, chrome figures
  s.tfig0_re = 0;
  s.control = 1;
  return s;
}

}  // namespace d2db
