#!/usr/bin/env python3
"""Stimulus for the smoke benches.

usage: cases.py figures SEED BANDS DIR    figure path records and their case
       cases.py random SEED CASE          two bands of figures for the render bench
       cases.py full SEED CASE            the same with some bins filled to 128 pieces
       cases.py pairing SEED CASE         figures on a pixel grid, abutting and repeated
       cases.py binary SEED CASE          random figures, all in layer 0
       cases.py tritone SEED CASE         random figures, half of them in layer 1
       cases.py regions SEED CASE         bins filled with given counts of each layer
       cases.py tt-pairing SEED CASE      the pairing figures, half in layer 1, and
                                          figures abutting across the layers
       cases.py render DIR LISTING0 LISTING1
                                          SRAM image of two halves from model
                                          listings (band 0, or band 1 when both
                                          listings are the same file)
"""
import json
import random
import struct
import sys

M20 = (1 << 20) - 1
TYPE = {0: 0, 1: 1, -1: 3, "bad": 2}


def wrap20(v):
    return ((v + (1 << 19)) & M20) - (1 << 19)


def record(xl, xr, y0, y1, al, ar, layer=0, reserved=0):
    return ((xl & M20) | (xr & M20) << 20 | (y0 & M20) << 40 | (y1 & M20) << 60
            | TYPE[al] << 80 | TYPE[ar] << 82 | layer << 84 | reserved << 85)


def figure(rng, hot):
    mode = rng.random()
    if hot and mode < 0.4:        # piled into one spot, so that bins overflow
        x, y = 20000 + rng.randint(0, 600), 1500 + rng.randint(0, 600)
        w, h = rng.randint(1, 200), rng.randint(1, 200)
    elif mode < 0.3:              # small, near the stripe and band edges
        y, h = rng.randint(-1200, 5000), rng.randint(1, 900)
        x, w = rng.choice([rng.randint(-1200, 3000), rng.randint(62000, 66500)]), rng.randint(0, 900)
    elif mode < 0.5:              # large
        y, h = rng.randint(-6000, 5000), rng.randint(1, 9000)
        x, w = rng.randint(-6000, 66000), rng.randint(0, 20000)
    elif mode < 0.6:              # coordinate extremes
        y = rng.randint(-524288, 0)
        h = rng.randint(1, 524287 - y)
        x = rng.randint(-524288, 524287)
        w = rng.randint(0, 524287 - x)
    else:                         # on the bin grid, mostly 45 degrees
        y = rng.randint(-8, 9) * 64 * rng.choice([1, 2, 4]) + rng.choice([0, 0, 1, -1, 32])
        h = rng.randint(1, 24) * 64 + rng.choice([0, 0, 1, -1])
        x = rng.randint(-10, 140) * 64 + rng.choice([0, 0, 1, -1, 32])
        w = rng.randint(0, 30) * 64
    al, ar = rng.choice((-1, 0, 1)), rng.choice((-1, 0, 1))
    return [x, min(x + w, 524287), y, min(y + h, 524287), al, ar, 0, 0]


def spoil(rng, f):
    r = rng.random()
    if r < 0.03:
        f[7] = 1 << rng.randint(0, 42)
    elif r < 0.05:
        f[rng.choice([4, 5])] = "bad"
    elif r < 0.07:
        f[6] = 1
    elif r < 0.09:
        f[3] = f[2] - rng.randint(0, 3)
    elif r < 0.11:
        f[1] = f[0] - rng.randint(0, 3)
    elif r < 0.13:
        f[1], f[5] = f[0], f[4]
    elif r < 0.15:
        f[1], f[4], f[5] = f[0], 1, -1
    return [wrap20(v) if i < 4 else v for i, v in enumerate(f)]


def figures(seed, bands, out):
    rng = random.Random(seed)
    lines, case = [], []
    for band in range(bands):
        half = band & 1
        hot = rng.random() < 0.5
        records = [record(*spoil(rng, figure(rng, hot))) for _ in range(rng.randint(0, 800))]
        lines.append(f"0 {half} 0")
        lines += [f"1 0 {r:032x}" for r in records]
        lines.append(f"{3 if rng.random() < 0.15 else 2} {half} 0")
        case.append((band, records))
    open(f"{out}/figures.txt", "w").write("\n".join(lines) + "\n")
    with open(f"{out}/figures.case", "wb") as f:
        f.write(b"D2DBCASE" + struct.pack("<II", 1, len(case)))
        for band, records in case:
            f.write(struct.pack("<II", band, len(records)))
            for r in records:
                f.write(r.to_bytes(16, "little"))


def write_case(path, bands):
    with open(path, "wb") as f:
        f.write(b"D2DBCASE" + struct.pack("<II", 1, len(bands)))
        for band, records in enumerate(bands):
            f.write(struct.pack("<II", band, len(records)))
            for r in records:
                f.write(r.to_bytes(16, "little"))


def random_case(seed, path, share=0.1):
    """Two bands of well-formed random figures for the render bench, with the
    given share in layer 1."""
    rng = random.Random(seed)
    with open(path, "wb") as f:
        f.write(b"D2DBCASE" + struct.pack("<II", 1, 2))
        for band in range(2):
            records = []
            for _ in range(rng.randint(500, 1500)):
                x, w = rng.randint(-500, 66000), rng.randint(0, 2000)
                y, h = rng.randint(-500, 4500), rng.randint(1, 1500)
                al, ar = rng.choice((-1, 0, 1)), rng.choice((-1, 0, 1))
                if x + al * h > x + w + ar * h or (w == 0 and al == ar):
                    al = ar = 0
                    w = max(w, 1)
                records.append(record(x, x + w, y, y + h, al, ar, rng.random() < share))
            f.write(struct.pack("<II", band, len(records)))
            for r in records:
                f.write(r.to_bytes(16, "little"))


def pairing_case(seed, path, share=0.1, across=False):
    """Rectangles and 45-degree parallelograms with corners on the pixel grid,
    so that many abut, and some repeated or stacked on an earlier one, so that
    a point gathers several vertices of one sign before the other sign comes.
    share is the part in layer 1. With across, some repeats go to the other
    layer, so that vertices meet a partner of the other layer, which must not
    pair."""
    rng = random.Random(seed)
    with open(path, "wb") as f:
        f.write(b"D2DBCASE" + struct.pack("<II", 1, 2))
        for band in range(2):
            shapes = []
            for _ in range(6000):
                if shapes and rng.random() < 0.25:
                    x, w, y, h, al, ar, layer = rng.choice(shapes)
                    if rng.random() < 0.5:
                        y += h
                    if across and rng.random() < 0.3:
                        layer = not layer
                    shapes.append((x, w, y, h, al, ar, layer))
                    continue
                x, y = 64 * rng.randint(-8, 1032), 64 * rng.randint(-8, 72)
                w, h = 64 * rng.randint(0, 6), 64 * rng.randint(1, 6)
                al, ar = rng.choice((-1, 0, 0, 1)), rng.choice((-1, 0, 0, 1))
                if al * h > w + ar * h or (w == 0 and al == ar):
                    al = ar = 0
                    w = max(w, 64)
                shapes.append((x, w, y, h, al, ar, rng.random() < share))
            f.write(struct.pack("<II", band, len(shapes)))
            for x, w, y, h, al, ar, layer in shapes:
                f.write(record(x, x + w, y, y + h, al, ar, layer).to_bytes(16, "little"))


def full_case(seed, path):
    """Small figures piled over a few bins so that they fill up, on random ones."""
    rng = random.Random(seed)
    with open(path, "wb") as f:
        f.write(b"D2DBCASE" + struct.pack("<II", 1, 2))
        for band in range(2):
            records = []
            for _ in range(3000):
                if rng.random() < 0.7:
                    x, y = 20000 + rng.randint(0, 1500), 1000 + rng.randint(0, 1500)
                else:
                    x, y = rng.randint(-500, 66000), rng.randint(-500, 4500)
                w, h = rng.randint(0, 300), rng.randint(1, 300)
                al, ar = rng.choice((-1, 0, 1)), rng.choice((-1, 0, 1))
                if x + al * h > x + w + ar * h or (w == 0 and al == ar):
                    al = ar = 0
                    w = max(w, 1)
                records.append(record(x, x + w, y, y + h, al, ar, rng.random() < 0.1))
            f.write(struct.pack("<II", band, len(records)))
            for r in records:
                f.write(r.to_bytes(16, "little"))


# pieces of layer 0 and layer 1 in each filled bin; the last one overflows,
# so the binner keeps its first 128 pieces
REGION_COUNTS = [(127, 1), (1, 127), (63, 65), (65, 63), (125, 3), (3, 125), (128, 0), (0, 128),
                 (0, 127), (127, 0), (64, 64), (33, 95), (0, 1), (1, 0), (2, 1), (1, 2), (0, 3),
                 (67, 63)]


def regions_case(seed, path):
    """Bins filled with exactly the pieces of REGION_COUNTS, the two layers in
    random order. Every figure is a small rectangle or parallelogram on a
    16 q grid around the centre of one bin, so it gives one piece in each
    bin of the 3 x 3 around it, and neighbouring cells of one layer abut."""
    rng = random.Random(seed)
    bands = []
    for band in range(2):
        records = []
        for n, counts in enumerate(rng.sample(REGION_COUNTS, len(REGION_COUNTS))):
            # bins three apart, so that no two spots share a bin
            col, row = 1 + 4 * (n % 30), 1 + 4 * (n // 30) + 3 * band
            cx, cy = 512 * col + 256 - 32, 512 * row + 256 - 32
            layers = [0] * counts[0] + [1] * counts[1]
            rng.shuffle(layers)
            for layer in layers:
                i, j = rng.randint(0, 3), rng.randint(0, 3)
                w, h = 16 * rng.randint(1, 4 - i), 16 * rng.randint(1, 4 - j)
                al = ar = 0
                if rng.random() < 0.3 and h <= w:
                    al, ar = rng.choice(((1, 1), (-1, -1), (0, 1), (-1, 0)))
                    w = max(w, h)
                x, y = cx + 16 * i, cy + 16 * j
                records.append(record(x, x + w, y, y + h, al, ar, layer))
        bands.append(records)
    write_case(path, bands)


def read_listing(path, band):
    slope = {0: 0, 1: 1, 3: -1}
    bins, current = {}, -1
    for line in open(path):
        w = line.split()
        if w[0] == "band":
            current += 1
        elif current == band:
            bins.setdefault(f"{w[1]} {w[2]}", []).append(
                [int(w[6]), int(w[8]), int(w[10]), int(w[12]), int(w[14]), int(w[16]), int(w[18])]
                + [w[19], w[20]])
    return bins


def render(out, listing0, listing1):
    halves = [read_listing(listing0, 0), read_listing(listing1, 1 if listing1 == listing0 else 0)]
    sram, counts = {}, [0] * 2048
    for half, bins in enumerate(halves):
        for key, pieces in bins.items():
            r, c = map(int, key.split())
            counts[half * 1024 + r * 128 + c] = len(pieces)
            for i, p in enumerate(pieces):
                base = half << 18 | r << 15 | c << 8 | i << 1
                sram[base], sram[base | 1] = p[7], p[8]
    with open(f"{out}/sram.hex", "w") as f:
        for a in sorted(sram):
            f.write(f"@{a:x} {sram[a]}\n")
    with open(f"{out}/counts.hex", "w") as f:
        f.write("".join(f"{v:02x}\n" for v in counts))
    json.dump([{k: [p[:7] for p in v] for k, v in h.items()} for h in halves], open(f"{out}/bins.json", "w"))


if __name__ == "__main__":
    if sys.argv[1] == "figures":
        figures(int(sys.argv[2]), int(sys.argv[3]), sys.argv[4])
    elif sys.argv[1] == "random":
        random_case(int(sys.argv[2]), sys.argv[3])
    elif sys.argv[1] == "pairing":
        pairing_case(int(sys.argv[2]), sys.argv[3])
    elif sys.argv[1] == "full":
        full_case(int(sys.argv[2]), sys.argv[3])
    elif sys.argv[1] == "binary":
        random_case(int(sys.argv[2]), sys.argv[3], share=0.0)
    elif sys.argv[1] == "tritone":
        random_case(int(sys.argv[2]), sys.argv[3], share=0.5)
    elif sys.argv[1] == "regions":
        regions_case(int(sys.argv[2]), sys.argv[3])
    elif sys.argv[1] == "tt-pairing":
        pairing_case(int(sys.argv[2]), sys.argv[3], share=0.5, across=True)
    elif sys.argv[1] == "render":
        render(sys.argv[2], sys.argv[3], sys.argv[4])
    else:
        sys.exit(__doc__)
