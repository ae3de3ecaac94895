#!/usr/bin/env python3
"""Abort mutant of the scheduler, which tritone_fault_between must catch.

The scheduler's abort must close the pixel unit, never only its layer unit.
This script copies rtl/ into the build folder, applies one named edit to the
copy of the scheduler so that its abort closes an open layer unit and sends
no empty layer-0 unit after a layer-1 unit, builds the top-level testbench
from the copy and runs tritone_fault_between as the CI set runs it. It passes only
if that run fails in one of the two ways a layer-1 entry left without its
partner shows: the render core's layer assertion or a wrong pixel when the
next band pairs with it, or lines of the next band faulted when the core
waits for the partner and never goes idle. It fails when the edit does not
apply exactly once, the copy does not build or the run passes.
"""
import argparse
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
HERE = ROOT / "tb" / "top"
TEST = "tritone_fault_between"
TARGET = Path("bin/group_sched.sv")

# abort_closes_layer_unit_only: after an abort only an open layer unit gets
# its empty last token, and the empty layer-0 unit owed after a layer-1 unit
# is never sent
EDIT = "abort_closes_layer_unit_only"
CHANGES = [
    ("if (group_abort)     closing <= open_after || owed_after;",
     "if (group_abort)     closing <= open_after;"),
    ("else if (send_close) closing <= owed_after;",
     "else if (send_close) closing <= 1'b0;"),
]

PIXEL = re.compile(r"comparator: band \d+ line \d+ pixel \d+ is \d+, model \d+")
FAULTED = re.compile(r"comparator: band \d+ line \d+ faulted, expected exact")


def ci_options():
    for line in (HERE / "tests.list").read_text().splitlines():
        fields = shlex.split(line.split("#", 1)[0])
        if len(fields) >= 3 and fields[0] == TEST and "ci" in fields[1].split(","):
            return float(fields[2]), fields[3:]
    raise SystemExit(f"abort mutant: no CI run of {TEST} in tests.list")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=str(ROOT / "build" / "abort_mutant"))
    parser.add_argument("--model-build", default="", help="model build folder, default OUT/model")
    parser.add_argument("--jobs", type=int, default=4, help="compile jobs of the Verilator build")
    args = parser.parse_args()

    out = Path(args.out).resolve()
    rtl = out / "rtl"
    if rtl.exists():
        shutil.rmtree(rtl)
    shutil.copytree(ROOT / "rtl", rtl)

    text = (rtl / TARGET).read_text()
    for old, new in CHANGES:
        count = text.count(old)
        if count != 1:
            print(f"abort mutant: {EDIT} does not apply, '{old}' occurs {count} times in {TARGET}")
            return 1
        text = text.replace(old, new)
    (rtl / TARGET).write_text(text)
    print(f"abort mutant: {EDIT} applied to a copy of {TARGET} at {rtl}")

    build = out / "tb"
    model = Path(args.model_build).resolve() if args.model_build else out / "model"
    made = subprocess.run(["make", "-C", str(HERE), "build", f"BUILD={build}", f"MODEL_BUILD={model}",
                           f"RTL_DIR={rtl}", f"VJOBS={args.jobs}"], capture_output=True, text=True)
    (out / "build.log").write_text(made.stdout + made.stderr)
    if made.returncode != 0:
        print(f"abort mutant: the copy did not build (see {out / 'build.log'})")
        return 1

    limit, options = ci_options()
    log = out / f"{TEST}.log"
    command = [str(build / "rtl" / "d2db_tb"), "--test", TEST, "--wall-limit", str(limit)] + options
    print("abort mutant: " + " ".join(command[1:]))
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT, timeout=limit + 60)
    lines = log.read_text(errors="replace").splitlines()

    # the render core's own assertions, as Verilator reports them
    asserted = [l for l in lines if "%Error:" in l and f"{rtl}/render/" in l]
    pixels = [l for l in lines if PIXEL.search(l)]
    faulted = [l for l in lines if FAULTED.search(l)]
    checked = [l for l in lines if "layer units:" in l and "%Error" in l]
    landed = [l for l in lines if "the abort found" in l and "between the layer units" in l]
    for line in landed[:1] + asserted[:1] + pixels[:1] + faulted[:1] + checked[:1]:
        print("  " + line.strip())
    print(f"abort mutant: exit {result.returncode}, {len(asserted)} render core assertions, "
          f"{len(pixels)} wrong pixels, {len(faulted)} lines faulted that must be exact, "
          f"{len(checked)} layer unit check errors (log {log})")
    if result.returncode == 0:
        print(f"abort mutant: MISSED, {TEST} passes on the mutant")
        return 1
    if not landed:
        print(f"abort mutant: MISSED, the abort did not land between the layer units of a pixel")
        return 1
    if not asserted and not pixels and not faulted:
        print(f"abort mutant: MISSED, {TEST} fails, but neither with the assertion nor in the band after the fault")
        return 1
    print(f"abort mutant: caught by {TEST}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
