import os
import sys

import numpy as np
import pytest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model", "optics"))

from d2db_optics import gate  # noqa: E402


def images_and_refs(shift=0.0):
    rng = np.random.default_rng(1)
    refs = [(n, rng.uniform(0, 1.2, (64, 1024))) for n in (4, 5)]
    images = [(n, 0, np.round(ref * 40000 + shift)) for n, ref in refs]
    return images, refs


def test_compare_measures_error():
    images, refs = images_and_refs()
    peak, rms, _ = gate.compare(images, refs, 40000)
    assert peak <= 100 * 0.5 / 40000 + 1e-12
    images, refs = images_and_refs(shift=200)
    images[1][2][10, 20] += 400
    peak, rms, where = gate.compare(images, refs, 40000)
    assert peak == pytest.approx(1.5, abs=0.01) and where == (1, 10, 20)
    assert rms == pytest.approx(0.5, abs=0.01)


def test_compare_rejects_faulted_or_misnumbered_bands():
    images, refs = images_and_refs()
    with pytest.raises(RuntimeError):
        gate.compare([(4, 1, images[0][2]), images[1]], refs, 40000)
    with pytest.raises(RuntimeError):
        gate.compare(images[::-1], refs, 40000)


def test_missing_model_fails(tmp_path):
    code = gate.main(["--model", str(tmp_path / "missing"), "--names", "ci_short",
                      "--masks", "binary", "--work", str(tmp_path)])
    assert code == 1


def test_default_run_judges_every_mask(tmp_path, capsys):
    code = gate.main(["--model", str(tmp_path / "missing"), "--work", str(tmp_path)])
    assert code == 1
    rows = {tuple(line.split()[:2]) for line in capsys.readouterr().out.splitlines() if "ERROR" in line}
    expected = {(name + suffix, mask) for mask, suffix in (("binary", ""), ("attpsm", ""), ("tritone", "_tritone"))
                for name in gate.ACCEPTANCE}
    assert rows == expected
