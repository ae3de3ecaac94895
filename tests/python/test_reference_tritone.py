import os
import shutil
import subprocess
import sys

import numpy as np
import pytest

ROOT = os.path.join(os.path.dirname(__file__), "..", "..")
sys.path.insert(0, os.path.join(ROOT, "model", "optics"))

from d2db_optics import gate  # noqa: E402
from d2db_optics.build_tables import MASKS  # noqa: E402
from d2db_optics.clip import vertices  # noqa: E402
from d2db_optics.corner import corner_polygon, kernel_integral  # noqa: E402
from d2db_optics.emulate import render_case_fixed  # noqa: E402
from d2db_optics.files import (Figure, pack_figure, read_case, read_img, read_settings,  # noqa: E402
                               write_case, write_settings)
from d2db_optics.optics import Kernels  # noqa: E402
from d2db_optics.raster import render_band  # noqa: E402
from d2db_optics.reference import render_case  # noqa: E402
from d2db_optics.tables import read_tab  # noqa: E402

DATA = os.path.join(ROOT, "model", "optics", "data")
CASES = os.path.join(ROOT, "tests", "cases")
MODEL = os.environ.get("D2DB_MODEL", os.path.join(ROOT, "build", "model", "d2db_model"))
REGION = (0, 64)
T_BG, T_LAYERS = MASKS["tritone"]
Q = 64


@pytest.fixture(scope="module")
def kernels():
    return Kernels.load(os.path.join(DATA, "kernels.npz"))


def mixed_figures():
    return [
        Figure(3 * Q + 5, 9 * Q + 17, 4 * Q + 3, 30 * Q + 40, 0, 0, 0),
        Figure(10 * Q + 9, 13 * Q + 1, 10 * Q + 7, 40 * Q + 21, 1, 1, 1),
        Figure(30 * Q + 11, 34 * Q + 50, 6 * Q + 2, 9 * Q + 60, -1, 1, 1),
        Figure(40 * Q + 3, 52 * Q + 33, 20 * Q + 9, 26 * Q + 1, 0, -1, 0),
        Figure(-5 * Q, 2 * Q + 7, 44 * Q, 47 * Q + 31, 0, 0, 1),
    ]


def huge(layer):
    return Figure(-40 * Q, 1100 * Q, -40 * Q, 120 * Q, 0, 0, layer)


def test_tritone_transmissions():
    assert T_BG == 1.0
    assert abs(T_LAYERS[0]) ** 2 == pytest.approx(0.06) and T_LAYERS[0].real < 0
    assert T_LAYERS[1] == 0.0


def test_against_exact_corner_sums(kernels):
    figures = mixed_figures()
    pixels = [(5, 10), (12, 25), (32, 8), (45, 23), (1, 45), (11, 12)]
    dc = kernel_integral(kernels)
    exact = []
    for x, y in pixels:
        amplitude = T_BG * dc.astype(complex)
        for fig in figures:
            step = T_LAYERS[fig.layer] - T_BG
            for vx, vy, a, sign in vertices(fig):
                amplitude += step * sign * corner_polygon(kernels, a, x + 0.5 - vx / Q, y + 0.5 - vy / Q, nodes=20)
        exact.append(np.sum(np.abs(amplitude) ** 2) / np.sum(np.abs(dc) ** 2))
    image = render_band(kernels, figures, T_BG, T_LAYERS, h=1 / 32, chunk_px=64, x_range=REGION)
    assert np.abs(np.array([image[y, x] for x, y in pixels]) - np.array(exact)).max() < 5e-5
    assert min(exact) < 0.05 and max(exact) > 0.5


def test_overlaps_add_their_steps(kernels):
    d0, d1 = T_LAYERS[0] - T_BG, T_LAYERS[1] - T_BG
    expected = {
        (): 1.0,
        (0,): abs(T_LAYERS[0]) ** 2,
        (1,): abs(T_LAYERS[1]) ** 2,
        (0, 1): abs(T_BG + d0 + d1) ** 2,
        (0, 0): abs(T_BG + 2 * d0) ** 2,
        (1, 1): abs(T_BG + 2 * d1) ** 2,
    }
    for layers, value in expected.items():
        image = render_band(kernels, [huge(layer) for layer in layers], T_BG, T_LAYERS, h=1 / 8,
                            chunk_px=64, x_range=REGION)
        np.testing.assert_allclose(image, value, atol=1e-12)


def test_equal_transmissions_give_the_one_layer_image(kernels):
    figures = mixed_figures()
    flat = [Figure(f.xl, f.xr, f.y0, f.y1, f.al, f.ar, 0) for f in figures]
    layered = render_band(kernels, figures, -0.3, (1.0, 1.0), h=1 / 8, chunk_px=64, x_range=REGION)
    single = render_band(kernels, flat, -0.3, 1.0, h=1 / 8, chunk_px=64, x_range=REGION)
    np.testing.assert_allclose(layered, single, atol=1e-12)


def test_layer_one_needs_its_own_transmission(kernels):
    with pytest.raises(ValueError):
        render_band(kernels, [huge(1)], 0.0, 1.0, h=1 / 8, chunk_px=64, x_range=REGION)


def test_case_reference_keeps_layer_one(kernels):
    pad = Figure(100 * Q, 140 * Q, 10 * Q, 50 * Q, 0, 0, 1)
    images = render_case(kernels, [(0, [pack_figure(pad)])], "tritone", step=1 / 8)
    assert images[0][1][30, 120] < 1e-6
    assert images[0][1][30, 300] == pytest.approx(1.0, abs=1e-9)


def test_tritone_mask_reads_the_tritone_twin():
    assert gate.case_path("c", "accept_jogs", "tritone") == os.path.join("c", "accept_jogs_tritone.case")
    assert gate.case_path("c", "accept_jogs", "attpsm") == os.path.join("c", "accept_jogs.case")


def fake_model(tmp_path):
    path = tmp_path / "model"
    path.write_text("#!/bin/sh\nexit 0\n")
    path.chmod(0o755)
    return str(path)


def test_gate_rejects_a_tritone_case_without_layer_one(tmp_path, capsys):
    figures = [Figure(100 * Q, 140 * Q, 10 * Q, 50 * Q, 0, 0, 0)]
    write_case(tmp_path / "lonely_tritone.case", [(0, [pack_figure(f) for f in figures])])
    code = gate.main(["--model", fake_model(tmp_path), "--cases", str(tmp_path), "--names", "lonely",
                      "--masks", "tritone", "--work", str(tmp_path / "work")])
    assert code == 1
    assert "layers [0] only" in capsys.readouterr().out


def test_gate_fails_on_a_wrong_layer_transmission(tmp_path):
    # chrome that lets 1% of the light through, on the emulation and a coarse reference
    settings = read_settings(os.path.join(DATA, "d2db_tritone.set"))
    settings["TFIG1_RE"] = 3277
    write_settings(tmp_path / "leaky_tritone.set", settings)
    shutil.copy(os.path.join(DATA, "d2db_tritone.set"), tmp_path / "good_tritone.set")
    common = ["--emulate", "--masks", "tritone", "--names", "accept_big_pads", "--step", "8",
              "--workers", "2", "--work", str(tmp_path / "work")]
    assert gate.main(common + ["--settings-prefix", str(tmp_path / "good")]) == 0
    assert gate.main(common + ["--settings-prefix", str(tmp_path / "leaky")]) == 1


def test_emulation_matches_the_model_on_a_tritone_band(tmp_path):
    if not os.access(MODEL, os.X_OK):
        raise AssertionError(f"model binary {MODEL} not found; build it with make -C model/cpp")
    tables_path = os.path.join(DATA, "d2db.tab")
    settings_path = os.path.join(DATA, "d2db_tritone.set")
    case = os.path.join(CASES, "accept_jogs_tritone.case")
    bands = read_case(case)[:1]
    write_case(tmp_path / "band.case", bands)
    out = tmp_path / "band.img"
    subprocess.run([MODEL, "render", "--tables", tables_path, "--settings", settings_path,
                    "--case", str(tmp_path / "band.case"), "--out", str(out)], check=True, capture_output=True)
    model = read_img(out)
    emulated = render_case_fixed(read_tab(tables_path), bands, read_settings(settings_path))
    np.testing.assert_array_equal(model[0][2], emulated[0][2])

    # with tri-tone mode off both drop layer 1 and agree again, on a different image
    settings = read_settings(settings_path)
    settings["CONTROL"] = 1
    write_settings(tmp_path / "off.set", settings)
    subprocess.run([MODEL, "render", "--tables", tables_path, "--settings", str(tmp_path / "off.set"),
                    "--case", str(tmp_path / "band.case"), "--out", str(out)], check=True, capture_output=True)
    off = read_img(out)
    np.testing.assert_array_equal(off[0][2], render_case_fixed(read_tab(tables_path), bands, settings)[0][2])
    assert np.count_nonzero(off[0][2] != model[0][2]) > 1000
