import dataclasses
import os
import sys

import pytest

ROOT = os.path.join(os.path.dirname(__file__), "..", "..")
sys.path.insert(0, os.path.join(ROOT, "model", "optics"))

from d2db_optics.files import BAND_LINES, STRIPE_PX, read_case, valid_figures  # noqa: E402
from d2db_optics.gate import ACCEPTANCE  # noqa: E402
from d2db_optics.raster import coverage  # noqa: E402

CASES = os.path.join(ROOT, "tests", "cases")
Q = 64
BIN_Q = 8 * Q


def manifest_groups():
    groups = {}
    for line in open(os.path.join(CASES, "manifest.txt")):
        if not line.startswith("#"):
            name, group = line.split()[:2]
            groups[name] = group
    return groups


def span(fig):
    h = fig.y1 - fig.y0
    return min(fig.xl, fig.xl + fig.al * h), max(fig.xr, fig.xr + fig.ar * h)


def crossings(fig):
    xmin, xmax = span(fig)
    return {
        "stripe edge": any(xmin < edge < xmax for edge in (0, STRIPE_PX * Q)),
        "band edge": any(fig.y0 < edge < fig.y1 for edge in (0, BAND_LINES * Q)),
        "bin edge": xmax // BIN_Q > xmin // BIN_Q or fig.y1 // BIN_Q > fig.y0 // BIN_Q,
    }


def test_manifest_lists_a_tritone_twin_of_every_acceptance_case():
    groups = manifest_groups()
    for name in ACCEPTANCE:
        assert groups.get(name + "_tritone") == "tritone"
    assert sum(group == "tritone" for group in groups.values()) == len(ACCEPTANCE)


@pytest.mark.parametrize("name", ACCEPTANCE)
def test_both_layers_in_every_band_and_across_every_edge(name):
    found = {layer: set() for layer in (0, 1)}
    for number, raw in read_case(os.path.join(CASES, name + "_tritone.case")):
        figures, counts = valid_figures(raw, tri_tone=True)
        assert counts == {"ok": len(raw), "malformed": 0, "degenerate": 0}
        assert {fig.layer for fig in figures} == {0, 1}, number
        for fig in figures:
            found[fig.layer] |= {kind for kind, crossed in crossings(fig).items() if crossed}

        # the two layers never overlap, nor does either with itself
        grid = coverage(figures, -16, -16, 4 * 1056, 4 * 96, 0.25)
        assert grid.max() <= 0.0625 + 1e-12
    for layer in (0, 1):
        assert found[layer] == {"stripe edge", "band edge", "bin edge"}, layer


@pytest.mark.parametrize("name", ACCEPTANCE)
def test_layer_one_is_malformed_without_tritone_mode(name):
    for number, raw in read_case(os.path.join(CASES, name + "_tritone.case")):
        figures, _ = valid_figures(raw, tri_tone=True)
        _, counts = valid_figures(raw, tri_tone=False)
        assert counts["malformed"] == sum(fig.layer == 1 for fig in figures) > 0


@pytest.mark.parametrize("name", ACCEPTANCE)
def test_tritone_twin_keeps_the_binary_figures(name):
    binary = read_case(os.path.join(CASES, name + ".case"))
    tri = read_case(os.path.join(CASES, name + "_tritone.case"))
    assert [n for n, _ in binary] == [n for n, _ in tri]
    for (_, plain), (_, layered) in zip(binary, tri):
        plain_figures = valid_figures(plain)[0]
        layered_figures = [dataclasses.replace(fig, layer=0) for fig in valid_figures(layered, tri_tone=True)[0]]
        assert set(plain_figures) <= set(layered_figures)

        # anything added is a small contact across a stripe edge
        for fig in set(layered_figures) - set(plain_figures):
            xmin, xmax = span(fig)
            assert crossings(fig)["stripe edge"] and xmax - xmin <= 3 * Q
