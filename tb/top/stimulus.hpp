// Figure lists, synthetic tables and settings for the top-level tests
#pragma once

#include <array>
#include <string>
#include <utility>
#include <vector>

#include "util.hpp"

namespace stim {

using Record = std::array<uint8_t, 16>;

constexpr int64_t PX = 64;
constexpr int64_t STRIPE_Q = 1024 * PX;
constexpr int64_t BAND_Q = 64 * PX;

// type codes
constexpr int VERT = 0, POS = 1, NEG = 3;

inline int slope(int code) { return code == POS ? 1 : (code == NEG ? -1 : 0); }

Record record(int64_t xl, int64_t xr, int64_t y0, int64_t y1, int al, int ar, int layer = 0);
Record with_bit(Record r, int bit, bool value = true);
bool bit_of(const Record& r, int bit);

// Decoder checks as the message spec orders them: 0 ok, 1 malformed, 2 degenerate
int classify(const Record& r, bool tritone);

// figure sets
void add_rectangle(std::vector<Record>& out, int64_t x0, int64_t y0, int64_t x1, int64_t y1);
void add_kinds(std::vector<Record>& out, Rng& rng, int each);  // a few of every kind
void add_random(std::vector<Record>& out, Rng& rng, int count);
void add_contacts(std::vector<Record>& out, int64_t pitch_px, int64_t size_px, int64_t x0_px, int64_t x1_px);
void add_lines(std::vector<Record>& out, int64_t pitch_q, int64_t width_q, int64_t x0_px, int64_t x1_px);
// malformed records of every rule and degenerate ones, counts returned
void add_bad(std::vector<Record>& out, Rng& rng, int& malformed, int& degenerate);
// every pair of side types at the crossing bounds, at the top and at the
// bottom, and random gaps for the converging pairs, each record placed clear
// of the figures already in out
void add_crossings(std::vector<Record>& out, Rng& rng);

// tri-tone
void add_edges(std::vector<Record>& out, Rng& rng, int layer);  // stripe, bin and band edges, every side type
void add_abutting(std::vector<Record>& out, Rng& rng);          // pairs sharing a side, in one layer and across
void move_to_layer_one(std::vector<Record>& recs, Rng& rng, double share);
// bin row `row`, columns first..last: every pixel unit keeps layer-1 vertices
// and a layer-0 unit that keeps nothing after a scan of over 100 pieces
void add_layer_gap(std::vector<Record>& out, int row, int first, int last);

// a table file image and settings; the saturated corner of every table equals D_k
std::vector<uint8_t> synthetic_tables(uint64_t seed, const int32_t dc_re[4], const int32_t dc_im[4]);
void pack_word(const int32_t part[8], uint8_t out[18]);

struct SettingsFile {
  std::vector<std::pair<std::string, int64_t>> entries;
};
SettingsFile default_settings(const int32_t dc_re[4], const int32_t dc_im[4]);
void write_settings(const std::string& path, const SettingsFile& s);
SettingsFile read_settings(const std::string& path);
bool write_file(const std::string& path, const std::vector<uint8_t>& bytes);
bool read_file(const std::string& path, std::vector<uint8_t>& bytes);

}  // namespace stim
