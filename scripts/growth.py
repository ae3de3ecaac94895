#!/usr/bin/env python3
"""Cell counts of the render and scheduling units in two trees, and the growth
of lanes and combiner between them.

Each unit is synthesized alone with the chip's synth_ecp5 options, so the
figures leave out what the chip's flattened synthesis shares or trims across
unit boundaries. The whole chip is synthesized as flow/synth.ys does it.
"""
import argparse
import json
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

# name, top module, parameters
UNITS = [
    ("quad lanes", "lane_group", {"LANES": 4}),
    ("pair lanes", "lane_group", {"LANES": 2}),
    ("combiner", "combiner", {}),
    ("unit queue", "unit_queue", {}),
    ("render core", "render_core", {}),
    ("bin fetch", "bin_fetch", {}),
    ("scheduler", "group_sched", {}),
    ("chip", "d2db_top", {}),
]
LIMITED = ["quad lanes", "pair lanes", "combiner"]
LIMIT = 0.10
COUNTS = ["LUT4", "CCU2C", "TRELLIS_DPR16X4", "LUT positions", "TRELLIS_FF", "DP16KD", "MULT18X18D"]


def sources(tree):
    files = sorted(str(p.relative_to(tree)) for p in tree.glob("rtl/*/*.sv"))
    packages = ["rtl/common/d2db_pkg.sv"] + [f for f in files if f.endswith("_pkg.sv") and f != "rtl/common/d2db_pkg.sv"]
    return packages + [f for f in files if f not in packages]


def synthesize(tree, out, name, top, params):
    tag = name.replace(" ", "_")
    stat = out / f"{tag}.json"
    files = sources(tree)
    if top != "d2db_top":
        files = [f for f in files if f not in ("rtl/top/d2db_top.sv",)]
    overrides = " ".join(f"-G {key}={value}" for key, value in params.items())
    script = (f"read_verilog -lib -specify +/ecp5/cells_sim.v +/ecp5/cells_bb.v; "
              f"read_slang {' '.join(files)} --top {top} {overrides}; "
              f"hierarchy -check -top {top}; synth_ecp5 -abc9 -nowidelut -top {top}; "
              f"tee -q -o {stat} stat -json")
    log = out / f"{tag}.log"
    env = dict(os.environ, TMPDIR="/tmp")
    done = subprocess.run(["yosys", "-q", "-l", str(log), "-p", script], cwd=tree, env=env,
                          capture_output=True, text=True)
    if done.returncode != 0 or not stat.exists():
        raise RuntimeError(f"{tree}: synthesis of {name} failed, see {log}")
    text = stat.read_text()
    cells = json.loads(text[text.index("{"):])["design"]["num_cells_by_type"]
    counts = {c: cells.get(c, 0) for c in COUNTS if c != "LUT positions"}
    counts["LUT positions"] = counts["LUT4"] + 2 * counts["CCU2C"] + 6 * counts["TRELLIS_DPR16X4"]
    return counts


def measure(tree, out, jobs):
    out.mkdir(parents=True, exist_ok=True)
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        results = pool.map(lambda unit: synthesize(tree, out, *unit), UNITS)
        return dict(zip([u[0] for u in UNITS], results))


def growth(before, after):
    return (after - before) / before if before else (0.0 if after == 0 else float("inf"))


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("--before", type=Path, required=True, help="tree of the earlier release")
    ap.add_argument("--after", type=Path, required=True, help="tree of the upgrade")
    ap.add_argument("--out", type=Path, required=True)
    ap.add_argument("--jobs", type=int, default=4)
    args = ap.parse_args()

    version = subprocess.run(["yosys", "-V"], capture_output=True, text=True).stdout.strip()
    figures = {}
    for side, tree in (("before", args.before), ("after", args.after)):
        if not (tree / "rtl").is_dir():
            print(f"growth: {tree} holds no rtl folder")
            return 1
        figures[side] = measure(tree.resolve(), args.out.resolve() / side, args.jobs)

    lines = [f"# {version}, synth_ecp5 -abc9 -nowidelut, each unit alone",
             "unit\tcount\tbefore\tafter\tgrowth"]
    for name, _, _ in UNITS:
        for count in COUNTS:
            b, a = figures["before"][name][count], figures["after"][name][count]
            lines.append(f"{name}\t{count}\t{b}\t{a}\t{100 * growth(b, a):+.2f}%")
    failed = []
    for count in COUNTS:
        b = sum(figures["before"][n][count] for n in LIMITED)
        a = sum(figures["after"][n][count] for n in LIMITED)
        g = growth(b, a)
        lines.append(f"lanes and combiner\t{count}\t{b}\t{a}\t{100 * g:+.2f}%")
        if g > LIMIT:
            failed.append(count)
    verdict = ("lanes and combiner within a tenth in every count" if not failed
               else "lanes and combiner grow by more than a tenth in " + ", ".join(failed))
    lines.append(f"# {verdict}")
    report = "\n".join(lines) + "\n"
    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "growth.tsv").write_text(report)
    print(report, end="")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
