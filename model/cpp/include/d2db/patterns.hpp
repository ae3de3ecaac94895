// Synthetic inputs for tests and gates: worst-density bands, box-kernel
// tables and exact polygon areas
#pragma once

#include <string>
#include <vector>

#include "d2db/model.hpp"

namespace d2db {

// Worst-density patterns at one vertex per 4 square pixels
enum class Pattern {
  contacts,       // 2 x 2 px contacts on a 4 px pitch
  squares,        // abutting 4 x 4 px squares
  slant_pos,      // abutting parallelograms, base 4 px, height 4 px, type +1
  slant_neg,      // the same with type -1 sides
  dots_pos,       // separate parallelograms, base 2 px, height 2 px, type +1
  dots_neg,       // the same with type -1 sides
  squares_gap,    // squares and parallelograms 1 q short of abutting
  slant_pos_gap,
  slant_neg_gap,

  // Tri-tone: each binary pattern with layer 1 on alternate figures
  // (P-tt-fig), alternate rows of figures (P-tt-line) or alternate bins
  // (P-tt-bin), in the order of the binary patterns above
  contacts_tritone_figures,
  contacts_tritone_lines,
  contacts_tritone_bins,
  squares_tritone_figures,
  squares_tritone_lines,
  squares_tritone_bins,
  slant_pos_tritone_figures,
  slant_pos_tritone_lines,
  slant_pos_tritone_bins,
  slant_neg_tritone_figures,
  slant_neg_tritone_lines,
  slant_neg_tritone_bins,
  dots_pos_tritone_figures,
  dots_pos_tritone_lines,
  dots_pos_tritone_bins,
  dots_neg_tritone_figures,
  dots_neg_tritone_lines,
  dots_neg_tritone_bins,
  squares_gap_tritone_figures,
  squares_gap_tritone_lines,
  squares_gap_tritone_bins,
  slant_pos_gap_tritone_figures,
  slant_pos_gap_tritone_lines,
  slant_pos_gap_tritone_bins,
  slant_neg_gap_tritone_figures,
  slant_neg_gap_tritone_lines,
  slant_neg_gap_tritone_bins,

  // layer-1 contacts or line ends on the 4 px grid around layer-0 pads
  tritone_contacts_pads,  // tt-contacts-pads
  tritone_lines_pads,     // tt-lines-pads
};

const char* pattern_name(Pattern pattern);
bool parse_pattern(const std::string& name, Pattern& pattern);  // binary and tri-tone names
const std::vector<Pattern>& all_patterns();  // the nine binary patterns
const std::vector<Pattern>& tritone_patterns();
bool pattern_tritone(Pattern pattern);  // has layer-1 figures, needs CONTROL bit 1

// One band covered well beyond R of every bin. The offset (q) shifts the
// pattern against the bin grid. Tri-tone patterns carry layer-1 records,
// which are malformed unless the band renders with tri-tone enabled.
std::vector<Record> worst_density_band(Pattern pattern, int offset_x = 0, int offset_y = 0);

// Polygons with integer vertices in q
struct Point {
  int64_t x, y;
};
using Polygon = std::vector<Point>;

Polygon figure_polygon(const Figure& figure);
Polygon piece_polygon(const Piece& piece, int64_t origin_x, int64_t origin_y);
// keep the part where a_x x + a_y y >= c; a_x, a_y in -1..1
Polygon clip_half_plane(const Polygon& polygon, int a_x, int a_y, int64_t c);
Polygon clip_box(const Polygon& polygon, int64_t x0, int64_t x1, int64_t y0, int64_t y1);
int64_t twice_area(const Polygon& polygon);

// Box kernel over the 14 x 14 px window. Part n of a grid point holds
// kBoxMultiplier[n] x 256 x the area in px^2 of wedge and window, exact at
// every grid point, so a Manhattan figure renders to exactly
// S = 16 x multiplier x (area of figure and window in q^2).
extern const int kBoxMultiplier[kParts];
constexpr int32_t kBoxFull = 50176;  // 256 x 196
Tables box_tables();
Settings box_settings();

}  // namespace d2db
