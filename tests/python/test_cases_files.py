import filecmp
import os
import subprocess
import sys

import numpy as np
import pytest

ROOT = os.path.join(os.path.dirname(__file__), "..", "..")
sys.path.insert(0, os.path.join(ROOT, "model", "optics"))

from d2db_optics.build_tables import clear_code_of  # noqa: E402
from d2db_optics.clip import MARGIN_PX, bin_pieces, region  # noqa: E402
from d2db_optics.emulate import render_fixed  # noqa: E402
from d2db_optics.files import read_case, read_settings, valid_figures, decode_record, pack_figure  # noqa: E402
from d2db_optics.optics import Kernels  # noqa: E402
from d2db_optics.raster import coverage, render_band  # noqa: E402
from d2db_optics.tables import read_tab  # noqa: E402

CASES = os.path.join(ROOT, "tests", "cases")
DATA = os.path.join(ROOT, "model", "optics", "data")


def manifest():
    rows = {}
    for line in open(os.path.join(CASES, "manifest.txt")):
        if not line.startswith("#"):
            name, group, bands, records, malformed, degenerate = line.split()
            rows[name] = (group, int(bands), int(records), int(malformed), int(degenerate))
    return rows


def test_generator_reproduces_committed_cases(tmp_path):
    subprocess.run([sys.executable, os.path.join(CASES, "generate.py"), "--out", str(tmp_path)],
                   check=True, capture_output=True)
    names = sorted(os.listdir(tmp_path))
    assert len(names) == len(manifest()) + 1
    match, mismatch, errors = filecmp.cmpfiles(CASES, tmp_path, names, shallow=False)
    assert not mismatch and not errors


@pytest.mark.parametrize("name", sorted(manifest()))
def test_case_contents(name):
    group, bands, records, malformed, degenerate = manifest()[name]
    tri_tone = group == "tritone"
    data = read_case(os.path.join(CASES, name + ".case"))
    assert len(data) == bands and sum(len(r) for _, r in data) == records
    counts = {"ok": 0, "malformed": 0, "degenerate": 0}
    for number, raw in data:
        figures, c = valid_figures(raw, tri_tone)
        for key in counts:
            counts[key] += c[key]

        # fractured data never overlaps itself
        grid = coverage(figures, -16, -16, 4 * 1056, 4 * 96, 0.25)
        assert grid.max() <= 0.0625 + 1e-12

        # a valid figure survives a round trip through the record format
        for fig in figures[:50]:
            assert decode_record(pack_figure(fig), tri_tone) == ("ok", fig)
    assert (counts["malformed"], counts["degenerate"]) == (malformed, degenerate)
    if group != "ci":
        assert counts["ok"] > 20


@pytest.mark.parametrize("name", ["worst_contacts", "worst_squares", "worst_line_ends", "worst_parallelograms"])
def test_worst_density(name):
    (_, raw), = read_case(os.path.join(CASES, name + ".case"))
    figures, _ = valid_figures(raw)
    inside = 0
    for fig in figures:
        h = fig.y1 - fig.y0
        for x, y in ((fig.xl, fig.y0), (fig.xr, fig.y0), (fig.xl + fig.al * h, fig.y1), (fig.xr + fig.ar * h, fig.y1)):
            inside += 0 <= x < 1024 * 64 and 0 <= y < 64 * 64
    assert inside / (1024 * 64) == pytest.approx(0.25, rel=0.02)


@pytest.mark.parametrize("name", ["ci_short", "accept_edges", "accept_jogs"])
def test_clipped_pieces_tile_the_figure(name):
    for number, raw in read_case(os.path.join(CASES, name + ".case"))[:1]:
        figures, _ = valid_figures(raw)
        pieces = bin_pieces(figures)
        checked = 0
        for (row, col), found in sorted(pieces.items())[::7]:
            x0, x1, y0, y1 = region(row, col)
            for piece in found:
                for value in (piece.xl, piece.xr, piece.y0, piece.y1):
                    assert -MARGIN_PX * 64 <= value <= 15 * 64
                assert piece.y1 > piece.y0
            origin = (8 * col - MARGIN_PX, 8 * row - MARGIN_PX)
            whole = coverage(figures, origin[0], origin[1], 22 * 8, 22 * 8, 0.125)
            shifted = coverage(found, origin[0] - 8 * col, origin[1] - 8 * row, 22 * 8, 22 * 8, 0.125)
            np.testing.assert_allclose(shifted, whole, atol=1e-12)
            checked += 1
        assert checked > 3


def test_emulation_matches_reference_on_short_case():
    kernels = Kernels.load(os.path.join(DATA, "kernels.npz"))
    tables = read_tab(os.path.join(DATA, "d2db.tab"))
    settings = read_settings(os.path.join(DATA, "d2db_binary.set"))
    clear = clear_code_of(settings)
    for number, raw in read_case(os.path.join(CASES, "ci_short.case")):
        figures, _ = valid_figures(raw)
        codes = render_fixed(tables, figures, settings)
        ref = render_band(kernels, figures, 0.0, 1.0, h=1 / 8)
        assert np.abs(codes / clear - ref).max() < 0.004
        assert ref.max() > 0.5
        if number == 1:
            # a "\" edge along x + y = 12 in bin (2, 70): its vertex right of
            # the bin still darkens pixel (7.5, 7.5)
            x, y = 8 * 70 + 7, 8 * 2 + 7
            assert ref[y, x] < 0.05
            assert abs(codes[y, x] / clear - ref[y, x]) < 0.001
