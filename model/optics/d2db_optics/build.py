"""Regenerate kernels, tables, settings and cases, then run the heavy checks.

Committed files go to their places in the tree; reports, references and
images go to --out.
"""

import argparse
import os
import subprocess
import sys
import time

from .gate import DATA, ROOT

WORST = ("worst_contacts", "worst_squares", "worst_line_ends", "worst_parallelograms")


def step(title, argv, log):
    start = time.time()
    print(f"== {title}", flush=True)
    env = dict(os.environ)
    env["PYTHONPATH"] = os.path.join(ROOT, "model", "optics") + os.pathsep + env.get("PYTHONPATH", "")
    result = subprocess.run([sys.executable] + argv, env=env, capture_output=True, text=True)
    print(result.stdout, end="")
    print(result.stderr, end="", file=sys.stderr)
    log.append((title, result.returncode, time.time() - start))
    return result.returncode


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "optics"))
    parser.add_argument("--keep-kernels", action="store_true", help="reuse the committed kernel file")
    parser.add_argument("--workers", type=int, default=os.cpu_count())
    args = parser.parse_args(argv)
    os.makedirs(args.out, exist_ok=True)
    workers = ["--workers", str(args.workers)]
    kernels = os.path.join(DATA, "kernels.npz")
    log = []

    if not args.keep_kernels:
        step("kernels", ["-m", "d2db_optics.make_kernels", "--out", kernels], log)
    step("tables and settings", ["-m", "d2db_optics.build_tables", "--kernels", kernels, "--out", DATA], log)
    step("cases", [os.path.join(ROOT, "tests", "cases", "generate.py")], log)
    step("lookup check, every offset", ["-m", "d2db_optics.lookup_check",
                                        "--report", os.path.join(args.out, "lookup_check.txt")], log)
    step("reference refinement", ["-m", "d2db_optics.refinement", "--report",
                                  os.path.join(args.out, "refinement.txt")] + workers, log)
    step("candidates", ["-m", "d2db_optics.candidates", "--report",
                        os.path.join(args.out, "candidates.txt")] + workers, log)
    step("gate, Python emulation", ["-m", "d2db_optics.gate", "--emulate", "--report",
                                    os.path.join(args.out, "gate_emulated.txt")] + workers, log)
    step("worst-density cases, Python emulation", [
        "-m", "d2db_optics.gate", "--emulate", "--names", ",".join(WORST), "--masks", "binary,attpsm",
        "--report", os.path.join(args.out, "gate_worst_emulated.txt")] + workers, log)
    step("gate, bit-exact model", ["-m", "d2db_optics.gate", "--report",
                                   os.path.join(args.out, "gate_model.txt")] + workers, log)

    print("== summary")
    for title, code, seconds in log:
        print(f"{title:40s} {'ok' if code == 0 else f'exit {code}':8s} {seconds:6.0f} s")
    return 1 if any(code for _, code, _ in log) else 0


if __name__ == "__main__":
    sys.exit(main())
