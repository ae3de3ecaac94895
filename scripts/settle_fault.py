#!/usr/bin/env python3
"""Shortened-settle check of the render settle checker.

Band control trusts rend_idle only once its settle count has run out after a
start or an abort. This check copies the tracked tree, shortens the count
(SETTLE in rtl/ctrl/band_ctrl.sv) to the value given, builds the top-level
testbench there and runs the tests that start and abort renders. It passes
only if at least one of them stops with the settle checker's message, and it
fails if the line to change is missing, the copy does not build, or a test
fails for another reason only.
"""
import argparse
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TARGET = Path("rtl/ctrl/band_ctrl.sv")
LINE = re.compile(r"^(\s*localparam\s+logic\s*\[2:0\]\s+SETTLE\s*=\s*3'd)(\d)(;.*)$", re.M)
MESSAGE = "render settle: band control looked"
# CI runs in which band control starts renders and aborts some of them (an
# SRAM reset, a lost sync, a pause time-out, a link reset and a directed
# case), and one that only starts them
TESTS = [("smoke", ["--seed", "1"]), ("reset_sram", ["--seed", "15"]), ("sync_lost", ["--seed", "10"]),
         ("pause_timeout", ["--seed", "11"]), ("reset_link", ["--seed", "18"]),
         ("directed", ["--seed", "48", "--directed", "8"])]


def run_test(sim, name, extra, logs):
    log = logs / f"{name}.log"
    with open(log, "w") as handle:
        result = subprocess.run([str(sim), "--test", name] + extra, stdout=handle,
                                stderr=subprocess.STDOUT, timeout=1800)
    text = log.read_text(errors="replace")
    return name, result.returncode, MESSAGE in text, log


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settle", type=int, default=2, help="shortened settle count")
    parser.add_argument("--out", default=str(ROOT / "build" / "settle_fault"))
    parser.add_argument("--jobs", type=int, default=6)
    args = parser.parse_args()

    out = Path(args.out)
    work = out / "tree"
    if work.exists():
        shutil.rmtree(work)
    tracked = subprocess.run(["git", "ls-files", "-co", "--exclude-standard"], cwd=ROOT, capture_output=True, text=True,
                             check=True).stdout.split()
    for name in tracked:
        source = ROOT / name
        if source.is_file():
            (work / name).parent.mkdir(parents=True, exist_ok=True)
            shutil.copy2(source, work / name)

    text = (work / TARGET).read_text()
    found = LINE.findall(text)
    if len(found) != 1:
        print(f"settle fault: expected one SETTLE line in {TARGET}, found {len(found)}")
        return 1
    original = int(found[0][1])
    if not 0 < args.settle < original:
        print(f"settle fault: {args.settle} does not shorten the settle of {original}")
        return 1
    (work / TARGET).write_text(LINE.sub(lambda m: f"{m.group(1)}{args.settle}{m.group(3)}", text))
    print(f"settle fault: SETTLE {original} -> {args.settle} in a copy at {work}")

    build = out / "tb"
    made = subprocess.run(["make", "-C", str(work / "tb/top"), "build", f"BUILD={build}",
                           f"MODEL_BUILD={out / 'model'}", f"VJOBS={args.jobs}"],
                          capture_output=True, text=True)
    (out / "build.log").write_text(made.stdout + made.stderr)
    if made.returncode != 0:
        print(f"settle fault: the copy did not build (see {out / 'build.log'})")
        return 1

    logs = out / "logs"
    logs.mkdir(parents=True, exist_ok=True)
    with ThreadPoolExecutor(args.jobs) as pool:
        results = list(pool.map(lambda t: run_test(build / "rtl/d2db_tb", t[0], t[1], logs), TESTS))
    caught = 0
    for name, code, flagged, log in results:
        if flagged:
            line = next(l for l in log.read_text(errors="replace").splitlines() if MESSAGE in l)
            print(f"  {name}: stopped by the checker: {line.strip()}")
            caught += 1
        else:
            print(f"  {name}: exit {code}, no checker message")
    if caught == 0:
        print(f"settle fault: MISSED, no test stopped with '{MESSAGE}'")
        return 1
    print(f"settle fault: caught by {caught} of {len(TESTS)} tests")
    return 0


if __name__ == "__main__":
    sys.exit(main())
