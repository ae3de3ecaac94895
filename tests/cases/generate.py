#!/usr/bin/env python3
"""Write the project's .case files. Output is deterministic for a given seed."""

import argparse
import functools
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model", "optics"))

from d2db_optics.files import (BAND_LINES, STRIPE_PX, Figure, pack_figure,  # noqa: E402
                               pack_record, write_case)

Q = 64
REACH = 8 * Q          # a figure this close to a band is sent with it


def q(value_px):
    return int(round(value_px * Q))


class Layout:
    """Figures in stripe coordinates (q, y from the first line of band 0).

    A binary layout puts every figure in layer 0 whatever layer it is given.
    The layer never draws from the random generator, so a tri-tone layout
    holds exactly the figures of its binary twin, plus what it adds at the end.
    """

    def __init__(self, seed, tri_tone=False):
        self.random = random.Random(seed)
        self.tri_tone = tri_tone
        self.figures = []

    def jitter(self, px):
        return self.random.randint(-int(px * Q), int(px * Q))

    def trapezoid(self, xl, xr, y0, y1, al=0, ar=0, layer=0):
        self.figures.append(Figure(xl, xr, y0, y1, al, ar, layer if self.tri_tone else 0))

    def rect(self, x0, y0, x1, y1, layer=0):
        self.trapezoid(x0, x1, y0, y1, layer=layer)

    def octagon(self, x0, y0, size, chamfer, layer=0):
        """Contact with 45-degree corners, three trapezoids."""
        x1, y1 = x0 + size, y0 + size
        self.trapezoid(x0 + chamfer, x1 - chamfer, y0, y0 + chamfer, -1, 1, layer)
        self.trapezoid(x0, x1, y0 + chamfer, y1 - chamfer, layer=layer)
        self.trapezoid(x0, x1, y1 - chamfer, y1, 1, -1, layer)

    def is_free(self, x0, y0, x1, y1, gap):
        for fig in self.figures:
            h = fig.y1 - fig.y0
            xmin = min(fig.xl, fig.xl + fig.al * h)
            xmax = max(fig.xr, fig.xr + fig.ar * h)
            if xmin < x1 + gap and xmax > x0 - gap and fig.y0 < y1 + gap and fig.y1 > y0 - gap:
                return False
        return True

    def stripe_edge_contacts(self, bands):
        """Contacts of alternate layers across both stripe edges, wherever the layout leaves room."""
        if not self.tri_tone:
            return
        placed = {0: 0, STRIPE_PX: 0}
        for y in range(-6, bands * BAND_LINES + 6, 6):
            for centre in placed:
                x0 = q(centre - 1.25) + self.jitter(0.5)
                y0 = q(y) + self.jitter(0.5)
                x1, y1 = x0 + q(2.5), y0 + q(2)
                if self.is_free(x0, y0, x1, y1, q(1)):
                    self.rect(x0, y0, x1, y1, layer=placed[centre] % 2)
                    placed[centre] += 1

    def bands(self, count):
        """Split into bands: every figure within reach of a band goes with it, band-relative."""
        out = []
        for band in range(count):
            base = band * BAND_LINES * Q
            records = []
            for fig in self.figures:
                h = fig.y1 - fig.y0
                xmin = min(fig.xl, fig.xl + fig.al * h)
                xmax = max(fig.xr, fig.xr + fig.ar * h)
                if fig.y1 < base - REACH or fig.y0 > base + BAND_LINES * Q + REACH:
                    continue
                if xmax < -REACH or xmin > STRIPE_PX * Q + REACH:
                    continue
                records.append(pack_figure(Figure(fig.xl, fig.xr, fig.y0 - base, fig.y1 - base,
                                                  fig.al, fig.ar, fig.layer)))
            out.append((band, records))
        return out


# acceptance cases

def line_space(seed=11, bands=3, tri_tone=False):
    lay = Layout(seed, tri_tone)
    top = q(bands * BAND_LINES + 10)

    # vertical lines, 2 px wide, densest pitch first, shifter and chrome alternating
    x = q(-6)
    line = 0
    for pitch, stop in ((4, 300), (5, 450), (6, 600), (8, 720)):
        while x < q(stop):
            left = x + lay.jitter(0.25)
            width = q(2) + lay.jitter(0.25)
            lay.rect(left, q(-10) + lay.jitter(1), left + width, top + lay.jitter(1), line % 2)
            x += q(pitch)
            line += 1

    # horizontal lines across the right stripe edge, two of each layer in turn
    y = q(-10)
    pitch = 4
    line = 0
    while y < top:
        low = y + lay.jitter(0.25)
        lay.rect(q(730) + lay.jitter(1), low, q(1035), low + q(2) + lay.jitter(0.25), line // 2 % 2)
        y += q(pitch)
        pitch = 4 if y < q(100) else 5
        line += 1
    return lay.bands(bands)


def contacts(seed=12, bands=3, tri_tone=False):
    lay = Layout(seed, tri_tone)
    arrays = ((2.0, 4.0), (2.0, 4.3), (1.5, 4.0), (2.5, 5.1), (3.0, 6.2), (2.0, 5.0), (4.0, 8.0))
    x0, y0 = 2.0, -4.0
    index = 0
    while y0 < bands * BAND_LINES:
        size, pitch = arrays[index % len(arrays)]
        columns = 12 if pitch < 5 else 9
        rows = 9 if pitch < 5 else 7
        ox = q(x0) + lay.jitter(0.5)
        oy = q(y0) + lay.jitter(0.5)
        # shifter arrays, chrome arrays and checkerboards of both
        for i in range(columns):
            for j in range(rows):
                cx = ox + i * q(pitch)
                cy = oy + j * q(pitch)
                layer = (i + j) % 2 if index % 3 == 2 else index % 3
                lay.rect(cx, cy, cx + q(size), cy + q(size), layer)
        x0 += columns * pitch + 6
        if x0 > STRIPE_PX - 40:
            x0 = 2.0 + 13 * (index % 3)
            y0 += 58
        index += 1

    # isolated and elongated contacts in the gaps
    for n in range(60):
        cx = q(lay.random.uniform(0, STRIPE_PX))
        cy = q(lay.random.uniform(0, bands * BAND_LINES))
        w = q(lay.random.choice((1.0, 1.5, 2.0, 2.0, 4.0)))
        h = q(lay.random.choice((1.0, 2.0, 3.0)))
        if not any(abs(f.xl - cx) < q(12) and abs(f.y0 - cy) < q(12) for f in lay.figures):
            lay.rect(cx, cy, cx + w, cy + h, n % 2)
    lay.stripe_edge_contacts(bands)
    return lay.bands(bands)


def jogs(seed=13, bands=3, tri_tone=False):
    lay = Layout(seed, tri_tone)
    span = bands * BAND_LINES

    # vertical lines with a 45-degree jog, alternate lines in chrome
    x = 4.0
    line = 0
    while x < 420:
        w = q(2) + lay.jitter(0.3)
        left = q(x) + lay.jitter(0.3)
        y = q(-9)
        slope = 1
        while y < q(span + 9):
            run = q(lay.random.uniform(6, 30))
            lay.rect(left, y, left + w, y + run, line % 2)
            y += run
            jog = q(lay.random.choice((2, 3, 4)))
            lay.trapezoid(left, left + w, y, y + jog, slope, slope, line % 2)
            left += slope * jog
            y += jog
            slope = -slope
        x += 14
        line += 1

    # groups of parallel 45-degree lines with pointed ends
    for group, (x, y) in enumerate(((430, -8), (560, 8), (430, 100), (560, 112))):
        a = 1 if group % 2 == 0 else -1
        height = q(lay.random.uniform(50, 80))
        pitch = lay.random.choice((4.5, 5.0, 6.0))
        for n in range(8):
            w = q(lay.random.choice((2.0, 2.5, 3.0))) + lay.jitter(0.2)
            left = q(x + n * pitch) + lay.jitter(0.3) + (height if a < 0 else 0)
            y0 = q(y) + lay.jitter(0.3)
            layer = (group + n) % 2
            lay.trapezoid(left, left + w, y0, y0 + height, a, a, layer)
            tip = left + a * height
            lay.trapezoid(tip, tip + w, y0 + height, y0 + height + w // 2, 1, -1, layer)

    # octagonal contacts and chamfered pads
    y = -6.0
    count = 0
    while y < span + 6:
        x = 720.0
        while x < STRIPE_PX + 4:
            size = lay.random.choice((3.0, 4.0, 6.0, 10.0))
            chamfer = q(lay.random.choice((0.5, 1.0, 1.25))) if size < 6 else q(size / 4)
            lay.octagon(q(x) + lay.jitter(0.3), q(y) + lay.jitter(0.3), q(size), chamfer, count % 2)
            x += size + 3
            count += 1
        y += 12
    lay.stripe_edge_contacts(bands)
    return lay.bands(bands)


def big_pads(seed=14, bands=3, tri_tone=False):
    lay = Layout(seed, tri_tone)
    span = bands * BAND_LINES

    # a shifter pad taller than every band it touches
    lay.rect(q(60) + lay.jitter(0.5), q(-20), q(230) + lay.jitter(0.5), q(span + 20))

    # a chrome pad across the band edge with a square hole, fractured into four pieces
    x0, x1, y0, y1 = q(260), q(560), q(30), q(150)
    hx0, hx1, hy0, hy1 = q(380.3), q(398.7), q(80.2), q(99.9)
    lay.rect(x0, y0, x1, hy0, 1)
    lay.rect(x0, hy0, hx0, hy1, 1)
    lay.rect(hx1, hy0, x1, hy1, 1)
    lay.rect(x0, hy1, x1, y1, 1)

    # a large shifter octagon and a chrome pad past the right stripe edge
    lay.octagon(q(600.4), q(20.6), q(130), q(30))
    lay.rect(q(900.2), q(-30), q(1100), q(span - 40.3), 1)

    # lines and contacts close to the pad edges
    for n in range(10):
        x = q(236 + 4 * n) + lay.jitter(0.2)
        if x + q(2) < q(258):
            lay.rect(x, q(-5), x + q(2), q(span + 5), n % 2)
    for n in range(12):
        y = q(160 + 4 * n)
        if y < q(span + 6):
            lay.rect(q(270), y, q(540), y + q(2), 0)
    for n in range(30):
        cx = q(760 + (n % 6) * 5)
        cy = q(14 + (n // 6) * 35)
        lay.rect(cx, cy, cx + q(2), cy + q(2), (n + n // 6) % 2)
    lay.stripe_edge_contacts(bands)
    return lay.bands(bands)


def edges(seed=15, bands=3, tri_tone=False):
    lay = Layout(seed, tri_tone)
    span = bands * BAND_LINES

    # small figures straddling bin corners and edges
    for row in range(0, span // 8 + 1):
        for col in range(1, 60, 3):
            cx = q(8 * col) + lay.jitter(1.0)
            cy = q(8 * row) + lay.jitter(1.0)
            kind = (row + col) % 3
            layer = (row + col // 3) % 2
            if kind == 0:
                lay.rect(cx - q(1.5), cy - q(1.5), cx + q(1.5), cy + q(1.5), layer)
            elif kind == 1:
                lay.trapezoid(cx - q(2), cx + q(1), cy - q(1.5), cy + q(1.5), 1, 1, layer)
            else:
                lay.trapezoid(cx - q(1), cx + q(2), cy - q(1.5), cy + q(1.5), -1, -1, layer)

    # figures across, just outside and beyond the stripe edges
    for y in range(-8, span + 8, 10):
        layer = (y // 10) % 2
        lay.rect(q(-12) + lay.jitter(1), q(y), q(3) + lay.jitter(1), q(y + 3), layer)
        lay.rect(q(-6.6), q(y + 5), q(-1.2), q(y + 7.5), 1 - layer)
        if y >= 40:
            lay.trapezoid(q(1018) + lay.jitter(1), q(1022), q(y), q(y + 4), 1, 1, 1 - layer)
            lay.rect(q(1025.3), q(y + 5), q(1030.9), q(y + 8), layer)

    # a "\" edge along x + y = 12 crossing the right edge of a bin (pixel (7.5, 7.5) must stay dark)
    ox, oy = q(8 * 74), q(8 * 5)
    lay.trapezoid(ox - q(9), ox + q(12), oy + q(0), oy + q(9), 0, -1, 1)

    # long 45-degree edges crossing many bins, both band edges and the right stripe edge
    for n in range(3):
        x = q(610 + 40 * n) + lay.jitter(0.5)
        lay.trapezoid(x, x + q(3), q(-9), q(span + 9), 1, 1, n % 2)
    for n, x in enumerate((1005, 1040)):
        lay.trapezoid(q(x) + lay.jitter(0.5), q(x + 3), q(-9), q(100), -1, -1, n)

    # rectangles whose edges sit exactly on bin lines
    for n in range(8):
        x = q(480 + 8 * n)
        y = q(8 * (n + 1))
        lay.rect(x, y, x + q(8), y + q(8) if n % 2 else y + q(16), n // 2 % 2)
    return lay.bands(bands)


# short cases for the testbench

def ci_short(seed=21):
    lay = Layout(seed)
    lay.rect(q(10.3), q(5.2), q(17.9), q(40.6))
    lay.trapezoid(q(100.1), q(104.6), q(20.4), q(52.0), 1, 1)
    lay.octagon(q(300.2), q(30.7), q(6), q(1.5))
    lay.rect(q(500.5), q(58.3), q(540.2), q(71.1))           # crosses the band edge
    lay.rect(q(1015.5), q(90.0), q(1031.0), q(97.5))         # crosses the stripe edge
    lay.trapezoid(q(-5), q(4), q(70), q(100), 0, 1)          # crosses the left stripe edge
    lay.trapezoid(q(560 - 9), q(560 + 12), q(80), q(89), 0, -1)
    lay.trapezoid(q(700), q(700), q(100), q(110), 0, 1)      # triangle, sides meet at the bottom
    return lay.bands(2)


def ci_errors(seed=22):
    """Good figures mixed with malformed and degenerate records, then shuffled."""
    lay = Layout(seed)
    for n in range(12):
        x = q(20 + 80 * n)
        lay.rect(x, q(10), x + q(6.5), q(30))
    good = lay.bands(1)[0][1]
    bad = [
        ("malformed", pack_record(q(50), q(60), q(5), q(9), 0, 0, reserved=1)),
        ("malformed", pack_record(q(50), q(60), q(5), q(9), 0, 0, reserved=1 << 42)),
        ("malformed", pack_record(q(50), q(60), q(5), q(9), 0b10, 0)),
        ("malformed", pack_record(q(50), q(60), q(5), q(9), 0, 0b10)),
        ("malformed", pack_record(q(50), q(60), q(5), q(9), 0, 0, layer=1)),
        ("malformed", pack_record(q(50), q(60), q(9), q(5), 0, 0)),          # y1 < y0
        ("malformed", pack_record(q(60), q(50), q(5), q(9), 0, 0)),          # xl > xr
        ("malformed", pack_record(q(50), q(52), q(5), q(9), 0b01, 0b11)),    # xl1 > xr1
        ("malformed", pack_record(q(60), q(50), q(9), q(9), 0, 0)),          # both, first check wins
        ("degenerate", pack_record(q(50), q(60), q(7), q(7), 0, 0)),         # zero height
        ("degenerate", pack_record(q(50), q(50), q(5), q(9), 0, 0)),         # zero width
        ("degenerate", pack_record(q(50), q(50), q(5), q(9), 0b01, 0b01)),
        ("degenerate", pack_record(-(1 << 19), -(1 << 19), q(5), q(9), 0b11, 0b11)),
    ]
    legal = [
        pack_record(q(200), q(210), q(40), q(45), 0b01, 0b11),               # triangle, meets at top
        pack_record(q(300), q(300), q(40), q(45), 0b11, 0b01),               # triangle, meets at bottom
        pack_record((1 << 19) - 1 - q(4), (1 << 19) - 1, q(40), q(45), 0, 0),  # far outside the stripe
    ]
    records = good + legal + [raw for _, raw in bad]
    random.Random(seed).shuffle(records)
    counts = {"malformed": sum(1 for kind, _ in bad if kind == "malformed"),
              "degenerate": sum(1 for kind, _ in bad if kind == "degenerate")}
    return [(0, records), (1, list(reversed(records)))], counts


# worst-density frames, one band each

def _grid_layout(seed, cell, make):
    lay = Layout(seed)
    for j in range(-3, BAND_LINES // cell + 3):
        for i in range(-3, STRIPE_PX // cell + 3):
            make(lay, q(cell * i), q(cell * j), i, j)
    return lay


def worst_contacts(seed=31):
    lay = _grid_layout(seed, 4, lambda lay, x, y, i, j: lay.rect(x, y, x + q(2), y + q(2)))
    return lay.bands(1)


def worst_squares(seed=32):
    lay = _grid_layout(seed, 4, lambda lay, x, y, i, j: lay.rect(x, y, x + q(4), y + q(4)))
    return lay.bands(1)


def worst_line_ends(seed=33):
    def make(lay, x, y, i, j):
        shift = q(2) if i % 2 else 0
        lay.rect(x, y + shift, x + q(2), y + shift + q(3))
    return _grid_layout(seed, 4, make).bands(1)


def worst_parallelograms(seed=34):
    def make(lay, x, y, i, j):
        lay.trapezoid(x - q(j * 4), x - q(j * 4) + q(4), y, y + q(4), 1, 1)
    lay = Layout(seed)
    for j in range(-3, BAND_LINES // 4 + 3):
        for i in range(-3 + j, STRIPE_PX // 4 + 3 + j):
            make(lay, q(4 * i), q(4 * j), i, j)
    return lay.bands(1)


ACCEPTANCE = {
    "accept_line_space": line_space,
    "accept_contacts": contacts,
    "accept_jogs": jogs,
    "accept_big_pads": big_pads,
    "accept_edges": edges,
}

WORST = {
    "worst_contacts": worst_contacts,
    "worst_squares": worst_squares,
    "worst_line_ends": worst_line_ends,
    "worst_parallelograms": worst_parallelograms,
}


def generate(out_dir):
    os.makedirs(out_dir, exist_ok=True)
    manifest = []
    tri_tone = {name + "_tritone": functools.partial(make, tri_tone=True) for name, make in ACCEPTANCE.items()}
    groups = (("acceptance", ACCEPTANCE), ("tritone", tri_tone), ("worst", WORST), ("ci", {"ci_short": ci_short}))
    for group, cases in groups:
        for name, make in cases.items():
            bands = make()
            write_case(os.path.join(out_dir, name + ".case"), bands)
            manifest.append((name, group, len(bands), sum(len(r) for _, r in bands), 0, 0))
    bands, counts = ci_errors()
    write_case(os.path.join(out_dir, "ci_errors.case"), bands)
    manifest.append(("ci_errors", "ci", len(bands), sum(len(r) for _, r in bands),
                     counts["malformed"] * len(bands), counts["degenerate"] * len(bands)))

    with open(os.path.join(out_dir, "manifest.txt"), "w") as handle:
        handle.write("# Generated by tests/cases/generate.py; do not edit.\n")
        handle.write("# Group tritone holds layer-1 records and is decoded with CONTROL bit 1 set.\n")
        handle.write("# name group bands records malformed degenerate\n")
        for row in manifest:
            handle.write(" ".join(str(x) for x in row) + "\n")
    return manifest


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=HERE)
    args = parser.parse_args()
    for row in generate(args.out):
        print(" ".join(str(x) for x in row))


if __name__ == "__main__":
    main()
