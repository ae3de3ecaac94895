#!/bin/bash
# Builds copies of the model with one planted fault each and runs the tests
# that must catch it. Exits non-zero if any fault survives.
set -u
HERE=$(cd "$(dirname "$0")/.." && pwd)
WORK=${1:-$HERE/../../build/model/mutants}
mkdir -p "$WORK"

# name # file # sed expression # test filter
MUTANTS='
check_order#src/records.cpp#s/  if (f.reserved) return RecordCheck::malformed;/  if (f.y1 == f.y0) return RecordCheck::degenerate;\n  if (f.reserved) return RecordCheck::malformed;/#record
no_break_merge#src/clip.cpp#s/heights.erase(std::unique(heights.begin(), heights.end()), heights.end());//#clip
bins_short#src/clip.cpp#s/floor_div(f.y1 + kMarginQ, kBinQ)/floor_div(f.y1 + kMarginQ - 64, kBinQ)/#clip
left_side_low_end#src/clip.cpp#s/bool left_side = x_left(low) > r.x0 || x_left(high) > r.x0;/bool left_side = x_left(low) > r.x0;/#clip
right_breaks_only#src/clip.cpp#s/if (y > ya \&\& y < yb) heights.push_back(y);/if (y > ya \&\& y < yb \&\& line == r.x0) heights.push_back(y);/#clip
overflow_at_129#src/clip.cpp#s/if (band.bins\[bin\].size() < size_t(kBinPieces)) {/if (band.bins[bin].size() <= size_t(kBinPieces)) {/#bin_slot
colour_stored_index#src/tables.cpp#s/return map_point(table, iu, iw, iu >> 2);/return map_point(table, iu, iw, (iu - 1) >> 2);/#memory_ports
colour_without_row#src/tables.cpp#s/int colour = (stripe + h) \& 3;/int colour = stripe \& 3;/#memory_map
row_block_of_four#src/tables.cpp#s/((iw - 1) >> 3) \* kMemoryRowLength/((iw - 1) >> 2) * kMemoryRowLength/#memory_map
sigma_clamped_dy#src/tables.cpp#s/int u = dx - a \* dy;  \/\/ sigma uses the unclamped dy/int u = dx - a * std::min(dy, kMarginQ);/#lookup
window_closed#src/render.cpp#s/if (low >= high) return false;/if (low > high) return false;/#window
window_low_end_only#src/render.cpp#s/int32_t left = std::min(p.xl + al \* (low - p.y0), p.xl + al \* (high - p.y0));/int32_t left = p.xl + al * (low - p.y0);/#window
drop_right_of_windows#src/render.cpp#s/return right - a \* dy <= -2 \* kMarginQ;/return right <= -kMarginQ;/#groups_match
drop_lane_zero_only#src/render.cpp#s/int right = dx + kQ \* (lanes - 1);/int right = dx;/#groups_match
mask_per_group#src/render.cpp#s/if (options.cull_per_group \&\& mask\[i\]) mask\[i\] = all_lanes;/if (mask[i]) mask[i] = all_lanes;/#groups_match
cancel_one_pixel_wide#src/render.cpp#s/!v.alive \&\& v.x > inner_left/!v.alive \&\& v.x > inner_left - kQ/#groups_match
cancel_across_layers#src/render.cpp#s/if (u.layer != v.layer) return u.layer < v.layer;//; s/ || v.layer != first.layer) break;/) break;/#groups_match
side_half_below#src/render.cpp#s/if (cy - vertices\[i\].y >= kMarginQ \&\& cy - vertices\[partner\].y >= kMarginQ)/if (cy - vertices[i].y >= kMarginQ)/#groups_match
subtract_as_add#src/render.cpp#s/s = token.sign > 0 ? s + r : s - r;/s = token.sign > 0 ? s + r : s + r;/#box_render_manhattan
amplitude_truncated#src/render.cpp#s/int64_t a_r = sat18((amp_r + (1 << 14)) >> 15);/int64_t a_r = sat18(amp_r >> 15);/#combiner
power_truncated#src/render.cpp#s/std::min<int64_t>((power + (1 << 15)) >> 16/std::min<int64_t>(power >> 16/#combiner
code_truncated#src/render.cpp#s/(intensity + (1 << 13)) >> 14/intensity >> 14/#combiner
sum_unsaturated#src/render.cpp#s/int64_t s_r = sat18(sums.s\[0\]\[2 \* k\] >> 8);/int64_t s_r = sums.s[0][2 * k] >> 8;/#combiner
step_unsaturated#src/render.cpp#s/int64_t d_r = sat18(int64_t(t.tfig0_re) - t.tbg_re);/int64_t d_r = int64_t(t.tfig0_re) - t.tbg_re;/#combiner
load_without_header#src/rate.cpp#s/work\[size_t(k)\].pieces) + 8;/work[size_t(k)].pieces);/#rate
no_scan_floor#src/rate.cpp#s/uint64_t scan = .*;/uint64_t scan = 0;/#rate
pair_first_on_tie#src/rate.cpp#s/if (g < 0 || t < at) {/if (g < 0 || t <= at) {/#rate
empty_layer0_free#src/rate.cpp#s/uint64_t issue = unit.layer\[1\] + std::max<uint64_t>(unit.layer\[0\], 1);/uint64_t issue = std::max<uint64_t>(unit.layer[1] + unit.layer[0], 1);/#rate_layer
scan_words_joint#src/rate.cpp#s/uint64_t scan = .*;/uint64_t scan = (uint64_t(w.pieces) + 1) \/ 2;/#rate_layer
layers_summed_together#src/render.cpp#s/sums.s\[token.layer\]\[n\]/sums.s[0][n]/g#tritone_overlapping
layer_units_by_sign#src/render.cpp#s/if (layer0\[i\].layer == 1)/if (layer0[i].sign < 0)/#groups_tritone
layer1_ignores_mode#src/render.cpp#s/if (t.tritone()) {/{/#tritone
layer1_step_unsaturated#src/render.cpp#s/int64_t d1_r = sat18(int64_t(t.tfig1_re) - t.tbg_re);/int64_t d1_r = int64_t(t.tfig1_re) - t.tbg_re;/#combiner_tritone
layer1_sum_unsaturated#src/render.cpp#s/int64_t s1_r = sat18(sums.s\[1\]\[2 \* k\] >> 8);/int64_t s1_r = sums.s[1][2 * k] >> 8;/#combiner_tritone
figures_split_upright#src/patterns.cpp#s/f.layer = uint8_t((i - stack \* j + j) \& 1)/f.layer = uint8_t((i + j) \& 1)/#tritone_patterns
bins_split_by_column#src/patterns.cpp#s/(floor_div(f.xl, kBinPx \* kQ) + floor_div(f.y0, kBinPx \* kQ)) \& 1/floor_div(f.xl, kBinPx * kQ) \& 1/#tritone_patterns
pads_line_end_on_pad#src/patterns.cpp#s/if (!near) records.push_back/if (true) records.push_back/#tritone_pads
crc16_initial_zero#src/link.cpp#s/crc16_words(\&frame\[1\], kFrameWords - 2)/crc16_words(\&frame[1], kFrameWords - 2, 0)/#link
'

survived=0
while IFS='#' read -r name file expression filter; do
  [ -z "$name" ] && continue
  dir="$WORK/$name"
  rm -rf "$dir"
  mkdir -p "$dir"
  cp -r "$HERE/include" "$HERE/src" "$HERE/tools" "$HERE/tests" "$HERE/Makefile" "$dir/"
  sed -i "$expression" "$dir/$file"
  if cmp -s "$dir/$file" "$HERE/$file"; then
    echo "$name: NOT PLANTED (pattern not found)"
    survived=1
    continue
  fi
  if ! make -s -C "$dir" BUILD="$dir/build" -j4 > "$dir/build.log" 2>&1; then
    echo "$name: NOT PLANTED (build failed)"
    survived=1
    continue
  fi
  "$dir/build/d2db_model_tests" "$filter" > "$dir/test.log" 2>&1
  if [ $? -ne 0 ]; then
    echo "$name: caught ($(tail -1 "$dir/test.log"))"
  else
    echo "$name: SURVIVED"
    survived=1
  fi
done <<< "$MUTANTS"
exit $survived
