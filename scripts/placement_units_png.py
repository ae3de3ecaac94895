#!/usr/bin/env python3
"""Small PNG of a placement by unit, from the placed_cells.json of flow/placement_cells.py."""
import json
import re
import sys

import numpy as np

from placement_png import write_png

# unit path prefix, colour; the first match wins
UNITS = [
    (r"u_render\.u_quad\.", (214, 39, 40)),
    (r"u_render\.u_pair\.", (255, 127, 14)),
    (r"u_render\.g_memory", (140, 86, 75)),
    (r"u_render\.", (227, 119, 194)),
    (r"u_sched\.|u_fetch\.", (31, 119, 180)),
    (r"u_clipper\.|u_decode\.|u_binner\.", (23, 190, 207)),
    (r"u_host\.", (44, 160, 44)),
    (r"u_sram\.", (148, 103, 189)),
    (r"u_link\.|u_band_buffer\.", (188, 189, 34)),
    (r"u_band_ctrl\.", (0, 0, 0)),
]
SCALE = 5
WIDTH, HEIGHT = 126, 95


def main(path, out):
    cells = json.load(open(path))
    image = np.full((HEIGHT * SCALE, WIDTH * SCALE, 3), 255, np.uint8)
    counts = np.zeros((HEIGHT, WIDTH, len(UNITS)), np.int32)
    for name, (x, y, _kind) in cells.items():
        for index, (pattern, _colour) in enumerate(UNITS):
            if re.search(pattern, name):
                counts[y, x, index] += 1
                break
    drawn = 0
    for y in range(HEIGHT):
        for x in range(WIDTH):
            if counts[y, x].sum() == 0:
                continue
            colour = UNITS[int(counts[y, x].argmax())][1]
            image[y * SCALE:(y + 1) * SCALE - 1, x * SCALE:(x + 1) * SCALE - 1] = colour
            drawn += 1
    if drawn == 0:
        sys.exit("placement_units_png: no cell of a known unit")
    write_png(out, image)
    print(f"placement_units_png: {drawn} tiles drawn into {out}")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
