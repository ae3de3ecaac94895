// Tokens of the model's schedule_group for bins and units read from stdin,
// with the alive flags given by the caller.
//
// input, per bin:  bin N, then N lines xl xr y0 y1 al ar layer, then a line
//                  of 4 N alive flags, then units M and M lines px line lanes
// output, per unit: one line of tokens "mask layer neg type dy dx;" (empty
//                  when the unit has none)
// --cull-per-group selects the model's deliberately wrong mask, and
// --layer-units prints the unit's layer units from schedule_layer_units,
// layer 1 and then layer 0, with "|" between them
//
// With --alive, the input is bin N and N piece lines per bin, and the output
// the 4 N alive flags of the model's own pairing, one line per bin.
#include <cstdio>
#include <iostream>
#include <string>
#include <vector>

#include "d2db/model.hpp"

int main(int argc, char** argv) {
  d2db::GroupOptions options;
  options.cull_per_group = argc > 1 && std::string(argv[1]) == "--cull-per-group";
  bool alive_only = argc > 1 && std::string(argv[1]) == "--alive";
  bool layer_units = argc > 1 && std::string(argv[1]) == "--layer-units";
  std::string word;
  std::vector<d2db::GroupToken> tokens;
  std::vector<d2db::GroupToken> layer_tokens[2];
  auto print = [](const std::vector<d2db::GroupToken>& list) {
    for (const d2db::GroupToken& t : list)
      std::printf("%d %d %d %d %d %d;", t.mask, t.layer, t.sign < 0, t.type, t.dy, t.dx);
  };
  while (std::cin >> word) {
    if (word != "bin") {
      std::fprintf(stderr, "model_tokens: expected bin, got %s\n", word.c_str());
      return 1;
    }
    size_t count = 0;
    std::cin >> count;
    std::vector<d2db::Piece> pieces(count);
    for (d2db::Piece& p : pieces) {
      int al = 0, ar = 0, layer = 0;
      std::cin >> p.xl >> p.xr >> p.y0 >> p.y1 >> al >> ar >> layer;
      p.al = uint8_t(al);
      p.ar = uint8_t(ar);
      p.layer = uint8_t(layer);
    }
    if (alive_only) {
      for (const d2db::Vertex& v : d2db::bin_vertices(pieces, true)) std::printf("%d ", v.alive ? 1 : 0);
      std::printf("\n");
      if (!std::cin) {
        std::fprintf(stderr, "model_tokens: truncated input\n");
        return 1;
      }
      continue;
    }
    std::vector<d2db::Vertex> vertices = d2db::bin_vertices(pieces, false);
    for (d2db::Vertex& v : vertices) {
      int alive = 1;
      std::cin >> alive;
      v.alive = alive != 0;
    }
    size_t units = 0;
    std::cin >> word >> units;
    for (size_t u = 0; u < units; u++) {
      int px = 0, line = 0, lanes = 0;
      std::cin >> px >> line >> lanes;
      if (layer_units) {
        d2db::schedule_layer_units(pieces, vertices, px, line, lanes, options, layer_tokens);
        print(layer_tokens[1]);
        std::printf("|");
        print(layer_tokens[0]);
      } else {
        d2db::schedule_group(pieces, vertices, px, line, lanes, options, tokens);
        print(tokens);
      }
      std::printf("\n");
    }
    if (!std::cin) {
      std::fprintf(stderr, "model_tokens: truncated input\n");
      return 1;
    }
  }
  return 0;
}
