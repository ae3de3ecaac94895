// Command-line front end of the model
#include <algorithm>
#include <atomic>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <future>
#include <map>
#include <stdexcept>
#include <string>
#include <vector>

#include "d2db/model.hpp"
#include "d2db/patterns.hpp"

using namespace d2db;

namespace {

const char* kUsage =
    "usage: d2db_model COMMAND [options]\n"
    "  render --tables T --settings S --case C --out O.img\n"
    "  pieces --case C [--tritone]\n"
    "  rate (--case C | --pattern P [--offset X,Y]) [--tritone] [--layer-one] [--no-quad] [--no-pair]\n"
    "  gate [--no-quad] [--no-pair] [--no-skips] [--bar MPX]\n"
    "  sweep --pattern P [--step S] [--layer-one]\n"
    "  gen --pattern P --out C.case [--bands N] [--offset X,Y]\n"
    "  frames --img I [--band B] [--line L]\n"
    "  ports [--broken]\n"
    "  box-tables --tables T --settings S\n"
    "patterns: contacts squares slant45 slant45n dots45 dots45n squares-gap\n"
    "          slant45-gap slant45n-gap\n"
    "tri-tone: each of these with -tt-fig, -tt-line or -tt-bin, and\n"
    "          tt-contacts-pads tt-lines-pads (rate, sweep and gate enable\n"
    "          tri-tone for them; pieces and render need --tritone or CONTROL bit 1)\n"
    ;

struct Arguments {
  std::map<std::string, std::string> values;
  bool has(const std::string& key) const { return values.count(key) != 0; }
  std::string get(const std::string& key) const {
    auto it = values.find(key);
    if (it == values.end()) throw std::runtime_error("missing --" + key);
    return it->second;
  }
  std::string get(const std::string& key, const std::string& fallback) const {
    return has(key) ? values.at(key) : fallback;
  }
};

Arguments parse(int argc, char** argv) {
  static const char* flags[] = {"tritone", "broken", "no-quad", "no-pair", "no-skips", "layer-one"};
  Arguments args;
  for (int i = 2; i < argc; i++) {
    std::string word = argv[i];
    if (word.rfind("--", 0) != 0) throw std::runtime_error("unexpected argument " + word);
    std::string key = word.substr(2);
    bool flag = false;
    for (const char* f : flags) flag = flag || key == f;
    if (flag) {
      args.values[key] = "1";
    } else {
      if (i + 1 >= argc) throw std::runtime_error("--" + key + " needs a value");
      args.values[key] = argv[++i];
    }
  }
  return args;
}

void parse_offset(const std::string& text, int& x, int& y) {
  if (std::sscanf(text.c_str(), "%d,%d", &x, &y) != 2) throw std::runtime_error("offset must be X,Y in q");
}

int command_render(const Arguments& args) {
  Tables tables = load_tables(args.get("tables"));
  Settings settings = load_settings(args.get("settings"));
  std::vector<CaseBand> bands = read_case(args.get("case"));
  std::vector<ImageBand> image;
  std::printf("band  figures  malformed  degenerate  pieces  lost  fault\n");
  for (const CaseBand& band : bands) {
    BandResult r = render_band(tables, settings, band.records);
    std::printf("%4u  %7u  %9u  %10u  %6u  %4u  %5d\n", band.band, r.figures, r.malformed,
                r.degenerate, r.pieces, r.pieces_lost, int(r.fault));
    ImageBand out;
    out.band = band.band;
    out.fault = r.fault ? 1 : 0;
    out.pixels = r.codes;
    image.push_back(std::move(out));
  }
  write_image(args.get("out"), image);
  return 0;
}

int command_pieces(const Arguments& args) {
  std::vector<CaseBand> bands = read_case(args.get("case"));
  for (const CaseBand& band : bands) {
    BinnedBand b = bin_band(band.records, args.has("tritone"));
    std::printf("band %u figures %u malformed %u degenerate %u pieces %u lost %u overflow %d\n",
                band.band, b.figures, b.malformed, b.degenerate, b.pieces, b.pieces_lost,
                int(b.overflow));
    for (int bin = 0; bin < kBins; bin++) {
      for (size_t slot = 0; slot < b.bins[size_t(bin)].size(); slot++) {
        const Piece& p = b.bins[size_t(bin)][slot];
        std::array<uint64_t, 2> w = encode_piece(p);
        std::printf("bin %d %3d slot %3zu  xl %5d xr %5d y0 %5d y1 %5d al %u ar %u layer %u  %09llx %09llx\n",
                    bin / kBinCols, bin % kBinCols, slot, p.xl, p.xr, p.y0, p.y1, p.al, p.ar,
                    p.layer, (unsigned long long)w[0], (unsigned long long)w[1]);
      }
    }
  }
  return 0;
}

RateOptions rate_options(const Arguments& args) {
  RateOptions options;
  options.quad = !args.has("no-quad");
  options.pair = !args.has("no-pair");
  options.group.skips = !args.has("no-skips");
  return options;
}

const double kClocks[2] = {112.5, 125.0};
const double kNeeded = 6.6;  // 6 Mpx/s and 10%

// The band cycles must stay the eleventh field of a row, where the binning
// bench reads them.
void print_rate_header() {
  std::printf("%-20s %7s %6s %6s %4s %6s %6s %4s %7s %7s %8s %8s %8s %7s %7s %7s %7s\n", "case", "offset", "quad",
              "empty", "max", "pair", "empty", "max", "scan", "wait", "band", "Mpx/s", "Mpx/s", "quad", "quad",
              "pair", "pair");
  std::printf("%-20s %7s %6s %6s %4s %6s %6s %4s %7s %7s %8s %8s %8s %7s %7s %7s %7s\n", "", "q", "tokens", "units",
              "", "tokens", "units", "", "cycles", "cycles", "cycles", "@112.5", "@125", "layer1", "empty0", "layer1",
              "empty0");
}

double mean(uint64_t total, uint64_t count) { return count ? double(total) / double(count) : 0.0; }

void print_rate(const std::string& name, const std::string& offset, const RateStats& s) {
  std::printf("%-20s %7s %6.2f %6llu %4u %6.2f %6llu %4u %7llu %7llu %8llu %8.3f %8.3f %7llu %7llu %7llu %7llu\n",
              name.c_str(), offset.c_str(), mean(s.tokens[0], s.units[0]), (unsigned long long)s.empty_units[0],
              s.max_tokens[0], mean(s.tokens[1], s.units[1]), (unsigned long long)s.empty_units[1],
              s.max_tokens[1], (unsigned long long)(s.scan_cycles[0] + s.scan_cycles[1]),
              (unsigned long long)(s.wait_cycles[0] + s.wait_cycles[1]), (unsigned long long)s.cycles,
              s.mpx_per_s(kClocks[0]), s.mpx_per_s(kClocks[1]), (unsigned long long)s.layer1_units[0],
              (unsigned long long)s.empty_layer0_units[0], (unsigned long long)s.layer1_units[1],
              (unsigned long long)s.empty_layer0_units[1]);
}

const char* family(Pattern pattern) {
  std::string name = pattern_name(pattern);
  auto ends = [&](const std::string& end) {
    return name.size() > end.size() && name.compare(name.size() - end.size(), end.size(), end) == 0;
  };
  if (!pattern_tritone(pattern)) return "binary";
  if (ends("-tt-fig")) return "tt-fig";
  if (ends("-tt-line")) return "tt-line";
  if (ends("-tt-bin")) return "tt-bin";
  return "tt-pads";
}

// --layer-one: every figure of the band moved into layer 1, which leaves
// each pixel unit with an empty layer-0 unit
std::vector<Record> in_layer_one(std::vector<Record> records) {
  for (Record& r : records) {
    Figure f = decode_record(r);
    f.layer = 1;
    r = encode_record(f);
  }
  return records;
}

int command_rate(const Arguments& args) {
  std::vector<std::pair<std::string, std::vector<Record>>> inputs;
  std::string offset = "-";
  bool tritone = args.has("tritone");
  if (args.has("case")) {
    for (const CaseBand& band : read_case(args.get("case")))
      inputs.push_back({"band " + std::to_string(band.band), band.records});
  } else {
    Pattern pattern;
    if (!parse_pattern(args.get("pattern"), pattern)) throw std::runtime_error("unknown pattern");
    int x = 0, y = 0;
    if (args.has("offset")) parse_offset(args.get("offset"), x, y);
    offset = std::to_string(x) + "," + std::to_string(y);
    inputs.push_back({pattern_name(pattern), worst_density_band(pattern, x, y)});
    tritone = tritone || pattern_tritone(pattern);
  }
  if (args.has("layer-one")) {
    for (auto& input : inputs) input.second = in_layer_one(input.second);
    tritone = true;
  }
  print_rate_header();
  for (const auto& input : inputs)
    print_rate(input.first, offset, measure_rate(input.second, tritone, rate_options(args)));
  return 0;
}

// Every worst-density pattern, binary and tri-tone, at eight offsets
// against the bin grid. The core clock stays at 112.5 MHz, and the gate
// fails when any pattern is under the bar there.
int command_gate(const Arguments& args) {
  const int offsets[][2] = {{0, 0}, {64, 0}, {128, 0}, {192, 0}, {0, 64}, {0, 128}, {96, 160}, {17, 43}};
  const int offset_count = int(sizeof offsets / sizeof offsets[0]);
  std::vector<Pattern> patterns = all_patterns();
  for (Pattern p : tritone_patterns()) patterns.push_back(p);
  RateOptions options = rate_options(args);
  double bar = args.has("bar") ? std::atof(args.get("bar").c_str()) : kNeeded;
  if (!(bar > 0.0)) throw std::runtime_error("--bar must be a rate in Mpx/s");

  struct Job {
    Pattern pattern;
    int offset;
    RateStats stats;
  };
  std::vector<Job> jobs;
  for (Pattern pattern : patterns)
    for (int o = 0; o < offset_count; o++) jobs.push_back({pattern, o, RateStats()});

  // four workers
  std::atomic<size_t> next(0);
  std::vector<std::future<void>> workers;
  for (int worker = 0; worker < 4; worker++)
    workers.push_back(std::async(std::launch::async, [&] {
      for (size_t i = next++; i < jobs.size(); i = next++) {
        Job& job = jobs[i];
        job.stats = measure_rate(worst_density_band(job.pattern, offsets[job.offset][0], offsets[job.offset][1]),
                                 pattern_tritone(job.pattern), options);
      }
    }));
  for (auto& w : workers) w.get();

  auto offset_text = [&](const Job& job) {
    return std::to_string(offsets[job.offset][0]) + "," + std::to_string(offsets[job.offset][1]);
  };
  std::printf("every offset\n");
  print_rate_header();
  for (const Job& job : jobs) print_rate(pattern_name(job.pattern), offset_text(job), job.stats);

  std::printf("\nworst offset of each pattern\n");
  print_rate_header();
  std::vector<const Job*> worst_of_pattern;
  for (Pattern pattern : patterns) {
    const Job* pick = nullptr;
    for (const Job& job : jobs)
      if (job.pattern == pattern && (!pick || job.stats.mpx_per_s(1.0) < pick->stats.mpx_per_s(1.0))) pick = &job;
    print_rate(pattern_name(pattern), offset_text(*pick), pick->stats);
    worst_of_pattern.push_back(pick);
  }

  std::printf("\nworst pattern of each family\n");
  std::printf("%-8s %-20s %7s %9s %9s %8s\n", "family", "pattern", "offset", "Mpx/s", "Mpx/s", "over");
  std::printf("%-8s %-20s %7s %9s %9s %8s\n", "", "", "q", "@112.5", "@125", "6 Mpx/s");
  for (const char* name : {"binary", "tt-fig", "tt-line", "tt-bin", "tt-pads"}) {
    const Job* pick = nullptr;
    for (const Job* job : worst_of_pattern)
      if (std::string(family(job->pattern)) == name &&
          (!pick || job->stats.mpx_per_s(1.0) < pick->stats.mpx_per_s(1.0)))
        pick = job;
    if (!pick) continue;
    double at = pick->stats.mpx_per_s(kClocks[0]);
    std::printf("%-8s %-20s %7s %9.3f %9.3f %+7.1f%%\n", name, pattern_name(pick->pattern), offset_text(*pick).c_str(),
                at, pick->stats.mpx_per_s(kClocks[1]), 100.0 * (at / 6.0 - 1.0));
  }

  const Job* worst = worst_of_pattern.front();
  std::vector<std::string> under;
  for (const Job* job : worst_of_pattern) {
    if (job->stats.mpx_per_s(1.0) < worst->stats.mpx_per_s(1.0)) worst = job;
    if (job->stats.mpx_per_s(kClocks[0]) < bar) under.push_back(pattern_name(job->pattern));
  }
  std::printf("\nworst pattern %s at %s q\n", pattern_name(worst->pattern), offset_text(*worst).c_str());
  for (double mhz : kClocks) {
    double at = worst->stats.mpx_per_s(mhz);
    std::printf("  %.3f Mpx/s at %.1f MHz, %+.1f%% over the line rate of 6 Mpx/s, %+.1f%% against %.3f Mpx/s\n", at,
                mhz, 100.0 * (at / 6.0 - 1.0), 100.0 * (at / bar - 1.0), bar);
  }
  std::printf("patterns under %.3f Mpx/s at 112.5 MHz: %zu of %zu", bar, under.size(), patterns.size());
  for (const std::string& name : under) std::printf(" %s", name.c_str());
  std::printf("\n");
  bool pass = under.empty();
  double rate = worst->stats.mpx_per_s(kClocks[0]);
  std::printf("gate at 112.5 MHz: %s, worst %.3f Mpx/s, margin %+.1f%% against %.3f Mpx/s\n", pass ? "PASS" : "FAIL",
              rate, 100.0 * (rate / bar - 1.0), bar);
  return pass ? 0 : 1;
}

// Every offset of one 4 px period of a pattern on a grid of step q, the
// worst ten printed
int command_sweep(const Arguments& args) {
  Pattern pattern;
  if (!parse_pattern(args.get("pattern"), pattern)) throw std::runtime_error("unknown pattern");
  int step = std::atoi(args.get("step", "16").c_str());
  if (step < 1 || step > 256) throw std::runtime_error("step must be 1 to 256");
  std::vector<std::pair<int, int>> offsets;
  for (int y = 0; y < 256; y += step)
    for (int x = 0; x < 256; x += step) offsets.push_back({x, y});

  std::vector<RateStats> stats(offsets.size());
  RateOptions options = rate_options(args);
  bool layer_one = args.has("layer-one");
  bool tritone = pattern_tritone(pattern) || layer_one;
  std::vector<std::future<void>> workers;
  for (size_t worker = 0; worker < 4; worker++)
    workers.push_back(std::async(std::launch::async, [&, worker] {
      for (size_t i = worker; i < offsets.size(); i += 4) {
        std::vector<Record> records = worst_density_band(pattern, offsets[i].first, offsets[i].second);
        stats[i] = measure_rate(layer_one ? in_layer_one(records) : records, tritone, options);
      }
    }));
  for (auto& w : workers) w.get();

  std::vector<size_t> order(offsets.size());
  for (size_t i = 0; i < order.size(); i++) order[i] = i;
  std::stable_sort(order.begin(), order.end(),
                   [&](size_t a, size_t b) { return stats[a].cycles > stats[b].cycles; });
  std::printf("%zu offsets on a %d q grid, worst ten\n", offsets.size(), step);
  print_rate_header();
  for (size_t i = 0; i < std::min<size_t>(10, order.size()); i++)
    print_rate(pattern_name(pattern),
               std::to_string(offsets[order[i]].first) + "," + std::to_string(offsets[order[i]].second),
               stats[order[i]]);
  return 0;
}

int command_gen(const Arguments& args) {
  Pattern pattern;
  if (!parse_pattern(args.get("pattern"), pattern)) throw std::runtime_error("unknown pattern");
  int x = 0, y = 0;
  if (args.has("offset")) parse_offset(args.get("offset"), x, y);
  int count = std::atoi(args.get("bands", "1").c_str());
  std::vector<CaseBand> bands;
  for (int b = 0; b < count; b++) bands.push_back({uint32_t(b), worst_density_band(pattern, x, y)});
  write_case(args.get("out"), bands);

  // A case file holds records only, so the mode travels with the settings.
  if (pattern_tritone(pattern)) {
    size_t layer1 = 0;
    for (const Record& r : bands.front().records) layer1 += decode_record(r).layer;
    std::printf("%s: %zu records per band, %zu of layer 1; render with CONTROL bit 1 set and TFIG1_RE, TFIG1_IM\n",
                pattern_name(pattern), bands.front().records.size(), layer1);
  }
  return 0;
}

int command_frames(const Arguments& args) {
  std::vector<ImageBand> image = read_image(args.get("img"));
  long only_band = args.has("band") ? std::atol(args.get("band").c_str()) : -1;
  long only_line = args.has("line") ? std::atol(args.get("line").c_str()) : -1;
  for (const ImageBand& band : image) {
    if (only_band >= 0 && band.band != uint32_t(only_band)) continue;
    for (int line = 0; line < kBandLines; line++) {
      if (only_line >= 0 && line != only_line) continue;
      LinkFrame f = link_frame(uint16_t(band.band), unsigned(line), band.fault != 0,
                               &band.pixels[size_t(line) * kStripePx]);
      std::printf("frame band %u line %d\n", band.band, line);
      for (int i = 0; i < kFrameWords; i++)
        std::printf("%04x%c", f[size_t(i)], (i % 16 == 15 || i == kFrameWords - 1) ? '\n' : ' ');
    }
  }
  return 0;
}

int command_ports(const Arguments& args) {
  MemoryMap map = args.has("broken") ? memory_address_broken : memory_address;
  bool conflict = false;
  for (int lanes : {kQuadLanes, kPairLanes}) {
    MemoryCheck c = check_memory_ports(map, lanes, -1024, 1024);
    std::printf("%s map, %d lanes: %llu lookups, %llu with two addresses on one memory\n",
                args.has("broken") ? "broken" : "spec", lanes, (unsigned long long)c.lookups,
                (unsigned long long)c.conflicts);
    if (c.conflicts)
      std::printf("first at table %d dx %d dy %d\n", c.first_table, c.first_dx, c.first_dy);
    conflict = conflict || c.conflicts;
  }
  return conflict ? 1 : 0;
}

int command_box_tables(const Arguments& args) {
  save_tables(args.get("tables"), box_tables());
  save_settings(args.get("settings"), box_settings());
  return 0;
}

}  // namespace

int main(int argc, char** argv) {
  if (argc < 2) {
    std::fputs(kUsage, stderr);
    return 2;
  }
  std::string command = argv[1];
  try {
    Arguments args = parse(argc, argv);
    if (command == "render") return command_render(args);
    if (command == "pieces") return command_pieces(args);
    if (command == "rate") return command_rate(args);
    if (command == "gate") return command_gate(args);
    if (command == "sweep") return command_sweep(args);
    if (command == "gen") return command_gen(args);
    if (command == "frames") return command_frames(args);
    if (command == "ports") return command_ports(args);
    if (command == "box-tables") return command_box_tables(args);
    std::fputs(kUsage, stderr);
    return 2;
  } catch (const std::exception& e) {
    std::fprintf(stderr, "d2db_model: %s\n", e.what());
    return 1;
  }
}
