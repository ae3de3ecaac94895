import os
import sys

import pytest

ROOT = os.path.join(os.path.dirname(__file__), "..", "..")
sys.path.insert(0, os.path.join(ROOT, "scripts"))

import growth  # noqa: E402

# release 1.2's unit figures as growth.py measured them, rounded
BEFORE = {
    "quad lanes": {"LUT4": 13724, "CCU2C": 4441, "TRELLIS_DPR16X4": 160, "TRELLIS_FF": 19193, "DP16KD": 0,
                   "MULT18X18D": 64},
    "pair lanes": {"LUT4": 6709, "CCU2C": 2248, "TRELLIS_DPR16X4": 80, "TRELLIS_FF": 9813, "DP16KD": 0,
                   "MULT18X18D": 32},
    "combiner": {"LUT4": 754, "CCU2C": 198, "TRELLIS_DPR16X4": 24, "TRELLIS_FF": 950, "DP16KD": 0,
                 "MULT18X18D": 5},
}


def figures(scale):
    result = {}
    for name, _, _ in growth.UNITS:
        counts = dict(BEFORE.get(name, {"LUT4": 100, "CCU2C": 10, "TRELLIS_DPR16X4": 0, "TRELLIS_FF": 100,
                                        "DP16KD": 1, "MULT18X18D": 0}))
        counts = {key: int(value * scale.get((name, key), 1.0)) for key, value in counts.items()}
        counts["LUT positions"] = counts["LUT4"] + 2 * counts["CCU2C"] + 6 * counts["TRELLIS_DPR16X4"]
        result[name] = counts
    return result


def run(tmp_path, monkeypatch, after_scale):
    for side in ("before", "after"):
        (tmp_path / side / "rtl").mkdir(parents=True)
    sides = {str((tmp_path / "before").resolve()): figures({}),
             str((tmp_path / "after").resolve()): figures(after_scale)}
    monkeypatch.setattr(growth, "measure", lambda tree, out, jobs: sides[str(tree)])
    monkeypatch.setattr(sys, "argv", ["growth.py", "--before", str(tmp_path / "before"),
                                      "--after", str(tmp_path / "after"), "--out", str(tmp_path / "out")])
    status = growth.main()
    return status, (tmp_path / "out" / "growth.tsv").read_text()


def test_small_growth_passes(tmp_path, monkeypatch):
    status, report = run(tmp_path, monkeypatch, {("combiner", "LUT4"): 1.2, ("quad lanes", "TRELLIS_FF"): 1.05})
    assert status == 0
    assert "# lanes and combiner within a tenth in every count" in report


def test_multipliers_over_a_tenth_fail(tmp_path, monkeypatch):
    # three more multipliers in each lane of the quad: 64 to 76 of 101
    status, report = run(tmp_path, monkeypatch, {("quad lanes", "MULT18X18D"): 76 / 64})
    assert status == 1
    assert report.rstrip().endswith("grow by more than a tenth in MULT18X18D")


def test_lut_positions_over_a_tenth_fail(tmp_path, monkeypatch):
    status, report = run(tmp_path, monkeypatch, {("pair lanes", "CCU2C"): 2.0})
    assert status == 1
    assert "CCU2C" in report.splitlines()[-1]
    assert "LUT positions" in report.splitlines()[-1]


def test_growth_of_other_units_not_limited(tmp_path, monkeypatch):
    status, _ = run(tmp_path, monkeypatch, {("scheduler", "LUT4"): 3.0})
    assert status == 0


def test_tree_without_rtl_fails(tmp_path, monkeypatch):
    (tmp_path / "before" / "rtl").mkdir(parents=True)
    (tmp_path / "after").mkdir()
    def measure(tree, out, jobs):
        if not (tree / "rtl").is_dir():
            pytest.fail("measured a tree without rtl")
        return figures({})

    monkeypatch.setattr(growth, "measure", measure)
    monkeypatch.setattr(sys, "argv", ["growth.py", "--before", str(tmp_path / "before"),
                                      "--after", str(tmp_path / "after"), "--out", str(tmp_path / "out")])
    assert growth.main() == 1
