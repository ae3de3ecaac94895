// Top-level testbench entry: one test per process
#include <chrono>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <string>

#include "tests.hpp"
#include "verilated.h"

static void usage() {
  std::printf(
      "usage: d2db_tb --test NAME [--seed N] [--core-mhz F] [--cap-phase DEG] [--read-edge N] [--line-period CLOCKS]\n"
      "               [--tab FILE --set FILE] [--coverage FILE] [--time-limit MS] [--wall-limit S]\n"
      "               [--random-init] [--inject pixel|counter|read] [--patterns P,P...] [--tritone] [--vcd FILE] [-v]\n"
      "               [--release-clock N]\n"
      "       d2db_tb --list\n");
}

int main(int argc, char** argv) {
  Options o;
  std::string name;
  for (int i = 1; i < argc; i++) {
    std::string a = argv[i];
    auto value = [&]() -> std::string {
      if (i + 1 >= argc) {
        usage();
        std::exit(2);
      }
      return argv[++i];
    };
    if (a == "--test") name = value();
    else if (a == "--seed") o.seed = std::stoull(value());
    else if (a == "--cap-phase") o.cap_phase = std::stod(value());
    else if (a == "--core-mhz") o.core_mhz = std::stod(value());
    else if (a == "--read-edge") o.read_edge = std::stoi(value());
    else if (a == "--line-period") o.line_period = std::stoi(value());
    else if (a == "--tab") o.tab_file = value();
    else if (a == "--set") o.set_file = value();
    else if (a == "--case") o.case_file = value();
    else if (a == "--coverage") o.coverage_file = value();
    else if (a == "--data-dir") o.data_dir = value();
    else if (a == "--time-limit") o.time_limit_ms = std::stod(value());
    else if (a == "--wall-limit") o.wall_limit_s = std::stod(value());
    else if (a == "--max-ppm") o.max_ppm = std::stod(value());
    else if (a == "--inject") o.inject = value();
    else if (a == "--vcd") o.vcd_file = value();
    else if (a == "--vcd-from") o.vcd_from_us = std::stod(value());
    else if (a == "--vcd-to") o.vcd_to_us = std::stod(value());
    else if (a == "-v") o.verbose = true;
    else if (a == "--random-init") o.random_init = true;
    else if (a == "--settle") o.settle_us = std::stod(value());
    else if (a == "--directed") o.directed = std::stoi(value());
    else if (a == "--patterns") o.patterns = value();
    else if (a == "--tritone") o.tritone = true;
    else if (a == "--release-clock") o.release_clock = std::stoi(value());
    else if (a == "--list") {
      for (const Test& t : all_tests()) std::printf("%-22s %s\n", t.name, t.checks);
      return 0;
    } else if (a[0] == '+') {
      o.plusargs.push_back(a);
    } else {
      usage();
      return 2;
    }
  }
  const Test* test = nullptr;
  for (const Test& t : all_tests())
    if (name == t.name) test = &t;
  if (!test) {
    std::printf("unknown test '%s'\n", name.c_str());
    usage();
    return 2;
  }

  auto start = std::chrono::steady_clock::now();
  bool pass = false;
  double sim_ms = 0;
  try {
    Bench bench(o);
    bench.prepare_reference();
    pass = test->run(bench) && !bench.timed_out;
    pass = bench.finish() && pass;
    sim_ms = double(bench.now()) / double(US) / 1000.0;
  } catch (const std::exception& e) {
    Log::get().error("exception: %s", e.what());
    pass = false;
  }
  pass = pass && Log::get().errors == 0;
  double wall = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
  std::printf("%s %s: seed %llu, %.2f ms simulated in %.1f s, %d errors\n", pass ? "PASS" : "FAIL", test->name,
              (unsigned long long)o.seed, sim_ms, wall, Log::get().errors);
  return pass ? 0 : 1;
}
