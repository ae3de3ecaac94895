import os
import sys

ROOT = os.path.join(os.path.dirname(__file__), "..", "..")
sys.path.insert(0, os.path.join(ROOT, "scripts"))

import route_check  # noqa: E402

PLACED = """Info: Generating derived timing constraints...
Info:     Input frequency of PLL 'u_pll_a' is constrained to 25.0 MHz
Info:     Derived frequency constraint of 112.5 MHz for net clk_core
Info:     Derived frequency constraint of 150.0 MHz for net clk_sram
"""

ROUTED_TAIL = """Info: Routing complete.
ERROR: Max frequency for clock                '$glbnet$clk_core': 91.73 MHz (FAIL at 112.51 MHz)
"""


def seed_dir(tmp_path, routed_head):
    folder = tmp_path / "reroute2"
    folder.mkdir()
    (folder / "pnr.log").write_text(routed_head + ROUTED_TAIL)
    (folder / "d2db.config").write_text(".device LFE5U-85F\n")
    (tmp_path / "place.log").write_text(PLACED)
    return folder


def check(folder, status, placed):
    return route_check.main(["route_check.py", str(folder), str(status), "--placed", str(placed)])


def test_same_derived_clocks_pass(tmp_path):
    folder = seed_dir(tmp_path, PLACED)
    assert check(folder, 1, tmp_path / "place.log") == 0
    assert check(folder, 0, tmp_path / "place.log") == 0


def test_clock_not_derived_when_routed_fails(tmp_path):
    # the routing run's packer found no input constraint on the PLLs
    folder = seed_dir(tmp_path, "Info: Generating derived timing constraints...\n")
    assert check(folder, 1, tmp_path / "place.log") == 1
    assert check(folder, 0, tmp_path / "place.log") == 1


def test_clock_derived_at_another_frequency_fails(tmp_path):
    folder = seed_dir(tmp_path, PLACED.replace("150.0 MHz", "125.0 MHz"))
    assert check(folder, 1, tmp_path / "place.log") == 1


def test_placement_log_without_derived_clocks_fails(tmp_path):
    folder = seed_dir(tmp_path, PLACED)
    (tmp_path / "place.log").write_text("Info: Packing FFs...\n")
    assert check(folder, 1, tmp_path / "place.log") == 1


def test_missing_placement_log_fails(tmp_path):
    folder = seed_dir(tmp_path, PLACED)
    assert check(folder, 1, tmp_path / "absent.log") == 1
