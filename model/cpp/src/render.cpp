// Vertices, window culling, lane groups, combiner and band rendering
#include <algorithm>

#include "d2db/model.hpp"

namespace d2db {

void expand_piece(const Piece& p, Vertex out[4]) {
  int32_t h = p.y1 - p.y0;
  int32_t xl1 = p.xl + type_slope(p.al) * h;
  int32_t xr1 = p.xr + type_slope(p.ar) * h;
  out[0] = {p.xl, p.y0, p.al, +1, p.layer, true, 2, 1};
  out[1] = {p.xr, p.y0, p.ar, -1, p.layer, true, 3, 0};
  out[2] = {xl1, p.y1, p.al, -1, p.layer, true, 0, 3};
  out[3] = {xr1, p.y1, p.ar, +1, p.layer, true, 1, 2};
}

std::vector<Vertex> bin_vertices(const std::vector<Piece>& pieces, bool cancel) {
  std::vector<Vertex> all(pieces.size() * 4);
  for (size_t i = 0; i < pieces.size(); i++) {
    Vertex* v = &all[4 * i];
    expand_piece(pieces[i], v);
    for (int k = 0; k < 4; k++) {
      v[k].side_partner += int32_t(4 * i);
      v[k].edge_partner += int32_t(4 * i);
    }
  }
  if (!cancel) return all;

  // groups of equal point, type and layer, slot order inside a group
  std::vector<size_t> order(all.size());
  for (size_t i = 0; i < order.size(); i++) order[i] = i;
  auto key_less = [&](size_t a, size_t b) {
    const Vertex &u = all[a], &v = all[b];
    if (u.x != v.x) return u.x < v.x;
    if (u.y != v.y) return u.y < v.y;
    if (u.type != v.type) return u.type < v.type;
    if (u.layer != v.layer) return u.layer < v.layer;
    return a < b;
  };
  std::sort(order.begin(), order.end(), key_less);

  std::vector<size_t> positive, negative;
  size_t begin = 0;
  while (begin < order.size()) {
    const Vertex& first = all[order[begin]];
    size_t end = begin + 1;
    while (end < order.size()) {
      const Vertex& v = all[order[end]];
      if (v.x != first.x || v.y != first.y || v.type != first.type || v.layer != first.layer) break;
      end++;
    }
    positive.clear();
    negative.clear();
    for (size_t i = begin; i < end; i++) (all[order[i]].sign > 0 ? positive : negative).push_back(order[i]);
    for (size_t k = 0; k < std::min(positive.size(), negative.size()); k++)
      all[positive[k]].alive = all[negative[k]].alive = false;
    begin = end;
  }
  return all;
}

bool piece_meets_window(const Piece& p, int cx, int cy) {
  int32_t low = std::max(p.y0, cy - kMarginQ);
  int32_t high = std::min(p.y1, cy + kMarginQ);
  if (low >= high) return false;
  int al = type_slope(p.al), ar = type_slope(p.ar);
  int32_t left = std::min(p.xl + al * (low - p.y0), p.xl + al * (high - p.y0));
  int32_t right = std::max(p.xr + ar * (low - p.y0), p.xr + ar * (high - p.y0));
  return left < cx + kMarginQ && right > cx - kMarginQ;
}

int32_t sat18(int64_t value) {
  return int32_t(std::min<int64_t>(std::max<int64_t>(value, -(1 << 17)), (1 << 17) - 1));
}

uint16_t combine_pixel(const PixelSums& sums, const Settings& t) {
  int64_t d_r = sat18(int64_t(t.tfig0_re) - t.tbg_re);
  int64_t d_i = sat18(int64_t(t.tfig0_im) - t.tbg_im);
  int64_t d1_r = sat18(int64_t(t.tfig1_re) - t.tbg_re);
  int64_t d1_i = sat18(int64_t(t.tfig1_im) - t.tbg_im);

  int64_t intensity = 0;
  for (int k = 0; k < 4; k++) {
    int64_t s_r = sat18(sums.s[0][2 * k] >> 8);
    int64_t s_i = sat18(sums.s[0][2 * k + 1] >> 8);
    int64_t dc_r = t.dc_re[k], dc_i = t.dc_im[k];
    int64_t amp_r = (t.tbg_re * dc_r - t.tbg_im * dc_i) + (d_r * s_r - d_i * s_i);
    int64_t amp_i = (t.tbg_re * dc_i + t.tbg_im * dc_r) + (d_r * s_i + d_i * s_r);
    if (t.tritone()) {
      int64_t s1_r = sat18(sums.s[1][2 * k] >> 8);
      int64_t s1_i = sat18(sums.s[1][2 * k + 1] >> 8);
      amp_r += d1_r * s1_r - d1_i * s1_i;
      amp_i += d1_r * s1_i + d1_i * s1_r;
    }
    int64_t a_r = sat18((amp_r + (1 << 14)) >> 15);
    int64_t a_i = sat18((amp_i + (1 << 14)) >> 15);
    int64_t power = a_r * a_r + a_i * a_i;
    int64_t power_q = std::min<int64_t>((power + (1 << 15)) >> 16, (1 << 18) - 1);
    intensity += int64_t(t.weight[k]) * power_q;
  }
  return uint16_t(std::min<int64_t>((intensity + (1 << 13)) >> 14, 65535));
}

void accumulate(PixelSums& sums, const GroupToken& token, const Lookup& l) {
  for (int n = 0; n < kParts; n++) {
    uint32_t s = uint32_t(sums.s[token.layer][n]);
    uint32_t r = uint32_t(l.r[n]);
    s = token.sign > 0 ? s + r : s - r;
    sums.s[token.layer][n] = int32_t(s);
  }
}

PixelSums pixel_sums(const Tables& tables, const std::vector<Piece>& pieces, int px, int line) {
  int cx = px * kQ + kQ / 2, cy = line * kQ + kQ / 2;
  PixelSums sums;
  Vertex vertices[4];
  for (const Piece& piece : pieces) {
    if (!piece_meets_window(piece, cx, cy)) continue;
    expand_piece(piece, vertices);
    for (const Vertex& v : vertices) {
      GroupToken token;
      token.sign = v.sign;
      token.layer = v.layer;
      accumulate(sums, token, lookup(tables, v.type, cx - v.x, cy - v.y));
    }
  }
  return sums;
}

namespace {

// the wedge misses the window of every lane
bool wedge_misses_group(unsigned type, int dx, int dy, int lanes) {
  if (dy <= -kMarginQ) return true;
  int a = type_slope(type);
  int right = dx + kQ * (lanes - 1);
  if (a == 0) return right <= -kMarginQ;
  return right - a * dy <= -2 * kMarginQ;
}

bool u_saturated(const Vertex& v, int cx, int cy) {
  int a = type_slope(v.type);
  int limit = a ? 2 * kMarginQ : kMarginQ;
  return (cx - v.x) - a * (cy - v.y) >= limit;
}

}  // namespace

void schedule_group(const std::vector<Piece>& pieces, const std::vector<Vertex>& vertices,
                    int px, int line, int lanes, const GroupOptions& options,
                    std::vector<GroupToken>& out) {
  out.clear();
  int cx = px * kQ + kQ / 2, cy = line * kQ + kQ / 2;
  uint8_t all_lanes = uint8_t((1 << lanes) - 1);

  std::vector<uint8_t> mask(pieces.size(), 0);
  for (size_t i = 0; i < pieces.size(); i++) {
    for (int lane = 0; lane < lanes; lane++)
      if (piece_meets_window(pieces[i], cx + lane * kQ, cy)) mask[i] |= uint8_t(1 << lane);
    if (options.cull_per_group && mask[i]) mask[i] = all_lanes;
  }

  // Coincident pairs cancel only strictly inside every window, where both
  // pieces are sure to meet every window. Elsewhere the two pieces can have
  // different masks.
  std::vector<char> cancelled(vertices.size(), 0);
  std::vector<char> claimed(vertices.size(), 0);
  if (options.skips) {
    int inner_left = cx + kQ * (lanes - 1) - kMarginQ, inner_right = cx + kMarginQ;
    for (size_t i = 0; i < vertices.size(); i++) {
      const Vertex& v = vertices[i];
      cancelled[i] = !v.alive && v.x > inner_left && v.x < inner_right && v.y > cy - kMarginQ &&
                     v.y < cy + kMarginQ;
    }

    // sides below every window
    for (size_t i = 0; i < vertices.size(); i++) {
      size_t partner = size_t(vertices[i].side_partner);
      if (cancelled[i] || cancelled[partner]) continue;
      if (cy - vertices[i].y >= kMarginQ && cy - vertices[partner].y >= kMarginQ)
        claimed[i] = claimed[partner] = 1;
    }

    // edges saturated in U, sides of one type
    for (size_t i = 0; i < vertices.size(); i++) {
      size_t partner = size_t(vertices[i].edge_partner);
      const Vertex& v = vertices[i];
      const Vertex& other = vertices[partner];
      if (cancelled[i] || cancelled[partner] || claimed[i] || claimed[partner]) continue;
      if (v.type == other.type && u_saturated(v, cx, cy) && u_saturated(other, cx, cy))
        claimed[i] = claimed[partner] = 1;
    }
  }

  for (size_t i = 0; i < vertices.size(); i++) {
    uint8_t lanes_adding = mask[i / 4];
    if (!lanes_adding || cancelled[i] || claimed[i]) continue;
    const Vertex& v = vertices[i];
    int dx = cx - v.x, dy = cy - v.y;
    if (options.skips && wedge_misses_group(v.type, dx, dy, lanes)) continue;
    GroupToken token;
    token.dx = int16_t(dx);
    token.dy = int16_t(dy);
    token.type = v.type;
    token.sign = v.sign;
    token.layer = v.layer;
    token.mask = lanes_adding;
    out.push_back(token);
  }
}

void schedule_layer_units(const std::vector<Piece>& pieces, const std::vector<Vertex>& vertices,
                          int px, int line, int lanes, const GroupOptions& options,
                          std::vector<GroupToken> units[2]) {
  std::vector<GroupToken>& layer0 = units[0];
  std::vector<GroupToken>& layer1 = units[1];
  schedule_group(pieces, vertices, px, line, lanes, options, layer0);
  layer1.clear();
  size_t kept = 0;
  for (size_t i = 0; i < layer0.size(); i++) {
    if (layer0[i].layer == 1)
      layer1.push_back(layer0[i]);
    else
      layer0[kept++] = layer0[i];
  }
  layer0.resize(kept);
}

void render_group(const Tables& tables, const std::vector<GroupToken>& tokens, int lanes,
                  PixelSums out[4]) {
  for (int lane = 0; lane < lanes; lane++) out[lane] = PixelSums();
  for (const GroupToken& token : tokens)
    for (int lane = 0; lane < lanes; lane++)
      if ((token.mask >> lane) & 1)
        accumulate(out[lane], token, lookup(tables, token.type, token.dx + lane * kQ, token.dy));
}

BandResult render_band(const Tables& tables, const Settings& settings,
                       const std::vector<Record>& records, const RenderOptions& options) {
  BinnedBand binned = bin_band(records, settings.tritone());
  BandResult result;
  result.figures = binned.figures;
  result.malformed = binned.malformed;
  result.degenerate = binned.degenerate;
  result.pieces = binned.pieces;
  result.pieces_lost = binned.pieces_lost;
  result.bins_overflowed = binned.bins_overflowed;
  result.fault = binned.overflow;

  std::vector<PixelSums> sums(kBandPixels);
  for (int row = 0; row < kBinRows; row++) {
    for (int col = 0; col < kBinCols; col++) {
      const std::vector<Piece>& pieces = binned.bins[size_t(row * kBinCols + col)];
      for (int line = 0; line < kBinPx; line++) {
        for (int px = 0; px < kBinPx; px++) {
          size_t pixel = size_t(row * kBinPx + line) * kStripePx + size_t(col * kBinPx + px);
          sums[pixel] = pixel_sums(tables, pieces, px, line);
        }
      }
    }
  }

  result.codes.assign(kBandPixels, 0);
  if (!result.fault) {
    for (size_t i = 0; i < sums.size(); i++) result.codes[i] = combine_pixel(sums[i], settings);
  }
  if (options.keep_sums) result.sums = std::move(sums);
  return result;
}

}  // namespace d2db
