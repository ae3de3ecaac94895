// Bit-exact fixed-point model of the renderer, the reference for the RTL.
//
// A testbench needs four calls: load_tables() and load_settings() once,
// render_band() per band (64 x 1024 codes, fault flag, record counters), and
// link_frame() per line. Everything is in q (1/64 pixel) as in the formats
// spec. Functions have no global state, and bad files throw
// std::runtime_error. Link with build/model/libd2db_model.a.
#pragma once

#include <array>
#include <cstddef>
#include <cstdint>
#include <string>
#include <vector>

namespace d2db {

// geometry
constexpr int kStripePx = 1024;
constexpr int kBandLines = 64;
constexpr int kBinPx = 8;
constexpr int kBinCols = 128;
constexpr int kBinRows = 8;
constexpr int kBins = kBinCols * kBinRows;
constexpr int kBinPieces = 128;
constexpr int kQ = 64;
constexpr int kMarginQ = 7 * kQ;  // clip margin and half window, 448 q
constexpr int kBandPixels = kStripePx * kBandLines;

// tables
constexpr int kParts = 8;  // re, im of kernels 0 to 3
constexpr int kTables = 3;  // type 0, +1, -1
constexpr int kTableWords = 15680;
constexpr int kTableWordBytes = 18;
constexpr int kMemories = 16;
constexpr int kMemoryDepth = 1024;
constexpr int kMemoryWords = 980;

// lane groups
constexpr int kQuadLanes = 4, kPairLanes = 2;

// link
constexpr int kFrameWords = 1028;
constexpr uint16_t kLinkSof = 0xD2DB;
constexpr uint16_t kLinkIdle = 0xFFFF;

// side type codes
constexpr uint8_t kTypeVert = 0;
constexpr uint8_t kTypePos = 1;
constexpr uint8_t kTypeNeg = 3;

bool type_legal(unsigned code);
int type_slope(unsigned code);  // 0, +1, -1
int type_table(unsigned code);  // 0, 1, 2 as in the table file

// ---------------------------------------------------------------------------
// figure records

struct Record {
  uint8_t bytes[16];
};

struct Figure {
  int64_t xl = 0, xr = 0, y0 = 0, y1 = 0;  // q, band-relative
  uint8_t al = 0, ar = 0;                   // type codes
  uint8_t layer = 0;
  bool reserved = false;  // any of bits 127:85 set
};

enum class RecordCheck { ok, malformed, degenerate };

Figure decode_record(const Record& record);
Record encode_record(const Figure& figure);  // reserved bits written as zero
RecordCheck check_record(const Record& record, bool tritone);

// ---------------------------------------------------------------------------
// clipping and pieces

// Piece coordinates are relative to the bin origin, in q.
struct Piece {
  int32_t xl = 0, xr = 0, y0 = 0, y1 = 0;
  uint8_t al = 0, ar = 0, layer = 0;
};

bool operator==(const Piece& a, const Piece& b);

std::array<uint64_t, 2> encode_piece(const Piece& piece);  // 36-bit words
Piece decode_piece(uint64_t word0, uint64_t word1);

struct Region {
  int64_t x0, x1, y0, y1;  // q, band-relative, closed
};

Region bin_region(int row, int col);  // R of bin (row, col)

// Bins whose R meets the bounding box of the figure, clamped to the band.
// Returns false when there is none.
bool bins_touched(const Figure& figure, int& row_first, int& row_last,
                  int& col_first, int& col_last);

// Pieces of one figure in one bin (at most three), in order of height.
std::vector<Piece> clip_to_bin(const Figure& figure, int row, int col);

// The same rule against any region, coordinates made relative to origin.
std::vector<Piece> clip_to_region(const Figure& figure, const Region& region,
                                  int64_t origin_x, int64_t origin_y);

struct BinnedBand {
  std::vector<std::vector<Piece>> bins;  // kBins, index row * 128 + col
  uint32_t figures = 0;                  // records seen
  uint32_t malformed = 0;
  uint32_t degenerate = 0;
  uint32_t pieces = 0;          // pieces stored
  uint32_t pieces_lost = 0;     // pieces that found their bin full
  uint32_t bins_overflowed = 0; // bins that refused at least one piece
  bool overflow = false;
};

BinnedBand bin_band(const std::vector<Record>& records, bool tritone);

// ---------------------------------------------------------------------------
// vertices

struct Vertex {
  int32_t x = 0, y = 0;  // bin-relative q
  uint8_t type = 0;      // code
  int8_t sign = 1;
  uint8_t layer = 0;
  bool alive = true;           // not paired by coincident cancellation
  int32_t side_partner = 0;    // index of the other vertex of its side
  int32_t edge_partner = 0;    // and of its horizontal edge
};

// Vertices 0..3 of a piece are (xl, y0, +), (xr, y0, -), (xl1, y1, -) and
// (xr1, y1, +). Sides are 0-2 and 1-3, horizontal edges 0-1 and 2-3.
void expand_piece(const Piece& piece, Vertex out[4]);

// Vertices of one bin, four per piece in slot order. With cancel, the
// load-time cancellation pairs the k-th positive with the k-th negative
// vertex of every group of equal point, type and layer and marks both
// alive = false.
std::vector<Vertex> bin_vertices(const std::vector<Piece>& pieces, bool cancel = true);

// ---------------------------------------------------------------------------
// tables and lanes

struct TableWord {
  int32_t part[kParts] = {};
};

int table_iu_limit(int table);  // 56 or 112
int table_index(int table, int iu, int iw);  // word of the table file

struct Tables {
  std::vector<TableWord> words = std::vector<TableWord>(kTableWords);
  // grid point, zero for iu == 0 or iw == 0
  const TableWord& at(int table, int iu, int iw) const;
};

TableWord unpack_table_word(const uint8_t bytes[kTableWordBytes]);
void pack_table_word(const TableWord& word, uint8_t bytes[kTableWordBytes]);

struct TablePoint {
  uint8_t table = 0, iu = 0, iw = 0;
};

struct Lookup {
  int32_t r[kParts] = {};  // 26 bits, 8 fractional bits
  int points = 0;          // stored points read, at most four
  TablePoint point[4];
};

// Points read by one lane for offset (U from dx, W = dy), no values.
int lookup_points(unsigned type, int dx, int dy, TablePoint out[4]);
Lookup lookup(const Tables& tables, unsigned type, int dx, int dy);

struct MemoryAddress {
  int memory = 0, address = 0;
};

MemoryAddress memory_address(int table, int iu, int iw);
// Deliberately wrong map for testing the port rule: colour from the stored
// index, ((iu - 1) >> 2) + h, otherwise identical. It keeps the capacity and
// breaks the rule at saturation.
MemoryAddress memory_address_broken(int table, int iu, int iw);
using MemoryMap = MemoryAddress (*)(int table, int iu, int iw);

struct MemoryCheck {
  uint64_t lookups = 0;    // (dx, dy, type) of lane 0 checked
  uint64_t conflicts = 0;  // of those, with two addresses on one memory
  int first_dx = 0, first_dy = 0, first_table = -1;
};

// Every lane-0 offset dx, dy in [low, high], every type: each memory must
// see at most one distinct address from the lanes of a group.
MemoryCheck check_memory_ports(MemoryMap map, int lanes, int low, int high);

// ---------------------------------------------------------------------------
// settings and combiner

struct Settings {
  int32_t dc_re[4] = {}, dc_im[4] = {};
  int32_t tbg_re = 0, tbg_im = 0;
  int32_t tfig0_re = 0, tfig0_im = 0;
  int32_t tfig1_re = 0, tfig1_im = 0;
  uint32_t weight[4] = {};
  uint32_t control = 0;
  bool tritone() const { return (control >> 1) & 1; }
};

struct PixelSums {
  int32_t s[2][kParts] = {};  // layer, part; 32-bit wrapping
};

int32_t sat18(int64_t value);
uint16_t combine_pixel(const PixelSums& sums, const Settings& settings);

// ---------------------------------------------------------------------------
// lane groups

// The piece and the open 14 x 14 px window of the pixel centred at (cx, cy)
// share an area. Bin-relative q.
bool piece_meets_window(const Piece& piece, int cx, int cy);

struct GroupToken {
  int16_t dx = 0, dy = 0;  // lane 0
  uint8_t type = 0;        // code
  int8_t sign = 1;
  uint8_t layer = 0;
  uint8_t mask = 0;  // bit j: lane j adds
};

struct GroupOptions {
  bool skips = true;  // drop, coincident, side and edge skips
  // Wrong on purpose, for the tests that must fail: every lane adds a piece
  // that meets any window of the group.
  bool cull_per_group = false;
};

// One lane: add or subtract one lookup into the sums of the token's layer
void accumulate(PixelSums& sums, const GroupToken& token, const Lookup& lookup);

// Tokens of one pixel unit of a group: lanes 4 (quad) or 2 (pair), px the
// column of lane 0 (px + lanes <= 8), line 0..7. The vertices come from
// bin_vertices() with the load-time cancellation applied.
void schedule_group(const std::vector<Piece>& pieces, const std::vector<Vertex>& vertices,
                    int px, int line, int lanes, const GroupOptions& options,
                    std::vector<GroupToken>& out);

// The tokens of schedule_group() split into the pixel unit's layer units,
// units[l] holding those of layer l in arrival order. The stream carries
// units[1] only when it is not empty, then units[0], which is a single
// empty token when it is empty.
void schedule_layer_units(const std::vector<Piece>& pieces, const std::vector<Vertex>& vertices,
                          int px, int line, int lanes, const GroupOptions& options,
                          std::vector<GroupToken> units[2]);

// Sums of lanes 0..lanes-1 of a unit from its tokens
void render_group(const Tables& tables, const std::vector<GroupToken>& tokens, int lanes,
                  PixelSums out[4]);

// Reference sums of one pixel of a bin: every piece that meets the pixel's
// own window adds its four vertices.
PixelSums pixel_sums(const Tables& tables, const std::vector<Piece>& pieces, int px, int line);

// ---------------------------------------------------------------------------
// band rendering

struct RenderOptions {
  bool keep_sums = false;
};

struct BandResult {
  std::vector<uint16_t> codes;  // kBandPixels, line-major; zero when faulted
  bool fault = false;           // a bin overflowed
  uint32_t figures = 0, malformed = 0, degenerate = 0;
  uint32_t pieces = 0, pieces_lost = 0, bins_overflowed = 0;
  std::vector<PixelSums> sums;  // with keep_sums, even when faulted
};

BandResult render_band(const Tables& tables, const Settings& settings,
                       const std::vector<Record>& records,
                       const RenderOptions& options = RenderOptions());

// ---------------------------------------------------------------------------
// rate model of the group schedule

struct RateOptions {
  GroupOptions group;
  bool quad = true, pair = true;  // groups that take pixel units
};

struct RateStats {
  uint64_t bins = 0, pixels = 0;
  uint64_t cycles = 0;  // first load to last token
  // per group, 0 quad and 1 pair
  uint64_t units[2] = {}, tokens[2] = {}, empty_units[2] = {};
  uint64_t scan_cycles[2] = {};  // added by the scan floor of the unit's words
  uint64_t wait_cycles[2] = {};  // idle, the next bin not loaded
  uint32_t max_tokens[2] = {};
  uint64_t layer1_units[2] = {};        // pixel units that send a layer-1 unit
  uint64_t layer1_tokens[2] = {};
  uint64_t empty_layer0_units[2] = {};  // layer-0 unit is the single empty token
  double mpx_per_s(double clock_mhz) const;
};

// Cycle model of the two groups on one band: claims, two bin buffers and
// bin loads of 8 cycles per piece plus 8. A pixel unit costs
// max(t1 + max(t0, 1), ceil(n1 / 2) + ceil(n0 / 2)) cycles, with t_l its
// tokens and n_l the bin's pieces of layer l, so a band without layer-1
// pieces costs what it did before tri-tone.
RateStats measure_rate(const std::vector<Record>& records, bool tritone,
                       const RateOptions& options = RateOptions());

// ---------------------------------------------------------------------------
// link and checksums

using LinkFrame = std::array<uint16_t, kFrameWords>;

// pixels may be null for a faulted line
LinkFrame link_frame(uint16_t band, unsigned line, bool fault,
                     const uint16_t* pixels);

// bits of clock t (0..3) of a word: [pair][0 rising, 1 falling]
void link_word_bits(uint16_t word, int t, int bits[2][2]);

uint16_t crc16_words(const uint16_t* words, size_t count, uint16_t crc = 0xFFFF);
// zlib-style: crc32(crc32(0, a), b) == crc32(0, a + b)
uint32_t crc32(uint32_t crc, const uint8_t* data, size_t length);

// ---------------------------------------------------------------------------
// exchange files

struct CaseBand {
  uint32_t band = 0;
  std::vector<Record> records;
};

struct ImageBand {
  uint32_t band = 0;
  uint32_t fault = 0;
  std::vector<uint16_t> pixels = std::vector<uint16_t>(kBandPixels);
};

std::vector<CaseBand> read_case(const std::string& path);
void write_case(const std::string& path, const std::vector<CaseBand>& bands);
Tables load_tables(const std::string& path);
void save_tables(const std::string& path, const Tables& tables);
Settings load_settings(const std::string& path);
void save_settings(const std::string& path, const Settings& settings);
std::vector<ImageBand> read_image(const std::string& path);
void write_image(const std::string& path, const std::vector<ImageBand>& bands);

}  // namespace d2db
