#!/usr/bin/env python3
"""Run a set of top-level tests from tests.list in parallel."""

import argparse
import re
import os
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

HERE = os.path.dirname(os.path.abspath(__file__))

# CI runs that the long set takes over. Each one's fault class stays in CI
# through another run, as the verification document's testbench section says.
MOVED_TO_LONG = [
]


def label_of(name, extra):
    return name if not extra else name + " " + " ".join(extra)


def read_list(path, wanted, with_moved=False):
    tests = []
    ci_labels = set()
    with open(path) as f:
        for line in f:
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            fields = shlex.split(line)
            name, sets, limit = fields[0], fields[1].split(","), float(fields[2])
            label = label_of(name, fields[3:])
            if "ci" in sets:
                ci_labels.add(label)
                if label in MOVED_TO_LONG:
                    sets = [s for s in sets if s != "ci"] + ["long"] + (["ci"] if with_moved else [])
            if wanted in sets:
                tests.append((name, limit, fields[3:]))
    stale = [label for label in MOVED_TO_LONG if label not in ci_labels]
    if stale:
        raise SystemExit("moved to the long set but not a CI run of %s: %s" % (path, ", ".join(stale)))
    return tests


def read_known(path):
    """Tests that fail on the design as it stands, each with its reason."""
    known = {}
    if os.path.exists(path):
        with open(path) as f:
            for line in f:
                line = line.split("#", 1)[0].strip()
                if line:
                    label, _, reason = line.partition("|")
                    known[label.strip()] = reason.strip()
    return known


def run_one(test, args):
    try:
        return run_checked(test, args)
    except Exception as error:  # a runner fault fails the test, never the set
        return test[0], False, 0.0, "runner: %s" % error, ""


def run_checked(test, args):
    name, limit, extra = test
    label = label_of(name, extra)
    words = [name] + [a.lstrip("-") for a in extra]
    log_name = re.sub(r"[^A-Za-z0-9_.-]+", "_", " ".join(words)).strip("_") + ".log"
    log_path = os.path.join(args.logs, log_name)
    if name == "selftest":
        command = [args.selftest]
    else:
        command = [args.sim, "--test", name, "--wall-limit", str(limit)] + extra
        if args.coverage_dir:
            cov = os.path.join(args.coverage_dir, log_name.replace(".log", ".dat"))
            command += ["--coverage", cov]
    start = time.time()
    if not command[0] or not os.path.exists(command[0]):
        return label, False, 0.0, "binary missing: %s" % command[0], log_path
    try:
        with open(log_path, "w") as log:
            # the test enforces its own wall limit; this one catches a hang
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=limit + 60,
                                    cwd=args.root)
        passed = result.returncode == 0
        reason = "" if passed else "exit %d" % result.returncode
    except subprocess.TimeoutExpired:
        passed, reason = False, "killed after %.0f s" % (limit + 60)
    elapsed = time.time() - start
    if not passed:
        with open(log_path) as log:
            lines = [l.rstrip() for l in log if l.startswith("ERROR") or l.startswith("FAIL")]
        if lines:
            reason += ": " + lines[0][:160]
    return label, passed, elapsed, reason, log_path


def main():
    p = argparse.ArgumentParser(description=__doc__)
    p.add_argument("--set", required=True)
    p.add_argument("--with-moved", action="store_true", help="keep the CI runs that the long set took over in ci")
    p.add_argument("--list", default=os.path.join(HERE, "tests.list"))
    p.add_argument("--sim", default="")
    p.add_argument("--selftest", default="")
    p.add_argument("--jobs", type=int, default=os.cpu_count())
    p.add_argument("--logs", required=True)
    p.add_argument("--coverage-dir", default="")
    p.add_argument("--root", default=os.path.abspath(os.path.join(HERE, "..", "..")))
    p.add_argument("--known", default=os.path.join(HERE, "known_failures.txt"))
    p.add_argument("--only", default="", help="run only the runs of this test in the set")
    args = p.parse_args()

    os.makedirs(args.logs, exist_ok=True)
    tests = read_list(args.list, args.set, args.with_moved)
    if args.only:
        tests = [t for t in tests if t[0] == args.only]
    if not tests:
        print("no tests in set %s%s" % (args.set, " named " + args.only if args.only else ""))
        print("0 passed, 1 failed")
        return 1
    # longest first, so the set finishes as early as it can
    tests.sort(key=lambda t: -t[1])
    start = time.time()
    known = read_known(args.known)
    passed = failed = 0
    unexpected = []
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for label, ok, elapsed, reason, log_path in pool.map(lambda t: run_one(t, args), tests):
            if ok:
                passed += 1
                print("PASS %-40s %7.1f s" % (label, elapsed), flush=True)
                if label in known:
                    # a listed failure that passes must leave the list
                    unexpected.append("%s passes but is listed as a known failure" % label)
            else:
                failed += 1
                print("FAIL %-40s %7.1f s  %s (%s)" % (label, elapsed, reason, log_path), flush=True)
                if label not in known:
                    unexpected.append("%s fails" % label)
    print("set %s took %.0f s on %d jobs" % (args.set, time.time() - start, args.jobs))
    listed = [label for label in known if any(label == label_of(t[0], t[2]) for t in tests)]
    for label in listed:
        print("known failure: %s: %s" % (label, known[label]))
    for line in unexpected:
        print("unexpected: %s" % line)
    print("%d passed, %d failed" % (passed, failed))
    return 0 if not unexpected else 1


if __name__ == "__main__":
    sys.exit(main())
