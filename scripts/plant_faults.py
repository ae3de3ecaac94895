#!/usr/bin/env python3
"""Planted-fault check.

`draw` appends rows to the fault table: a line drawn at random from the given
files and a fault operator from a fixed list that applies to it. Rows are
only ever added. `run` plants each row's fault in a copy of the tracked tree
and runs the row's check there, which must fail. A row whose line is gone or
whose copy does not build is reported and left out of the count. `run` also
plants the rows of tests/faults/reported.tsv, faults written by hand that
once passed every check. There a row fails when its line is gone, its copy
does not build, or its check fails without a failing test.
"""
import argparse
import csv
import os
import random
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

TABLE = Path("tests/faults/table.tsv")
REPORTED = Path("tests/faults/reported.tsv")
FIELDS = ["id", "file", "line", "operator", "check", "original", "mutated"]


def op_negate_condition(text):
    m = re.search(r"\bif\s*\((.*)\)", text.split("//")[0])
    if not m:
        return None
    return text[:m.start(1)] + "!(" + m.group(1) + ")" + text[m.end(1):]


def op_swap_plus_minus(text):
    code = text.split("//")[0]
    m = re.search(r"(?<=[\w\)\]]) ([+-]) (?=[\w\(\{])", code)
    if not m:
        return None
    swap = "-" if m.group(1) == "+" else "+"
    return text[:m.start(1)] + swap + text[m.end(1):]


def op_swap_equality(text):
    code = text.split("//")[0]
    m = re.search(r"==|!=", code)
    if not m:
        return None
    swap = "!=" if m.group(0) == "==" else "=="
    return text[:m.start()] + swap + text[m.end():]


def op_off_by_one(text):
    code = text.split("//")[0]
    m = re.search(r"(?<![\w'.\[:])(\d+)(?![\w'.])", code)
    if not m or "[" in code[max(0, m.start() - 1):m.start()]:
        return None
    value = int(m.group(1))
    return text[:m.start(1)] + str(value + 1) + text[m.end(1):]


def op_invert_logic(text):
    code = text.split("//")[0]
    m = re.search(r"&&|\|\|", code)
    if not m:
        return None
    swap = "||" if m.group(0) == "&&" else "&&"
    return text[:m.start()] + swap + text[m.end():]


def op_lpf_site_complement(text):
    m = re.match(r'(LOCATE COMP "[^"]+" SITE ")([A-Z]+)(\d+)(";.*)', text)
    if not m:
        return None
    return f"{m.group(1)}{m.group(2)}{int(m.group(3)) + 1}{m.group(4)}"


def op_lpf_iotype(text):
    m = re.search(r"IO_TYPE=(LVCMOS25|LVCMOS33|LVDS)", text)
    if not m:
        return None
    swap = {"LVCMOS25": "LVCMOS33", "LVCMOS33": "LVCMOS25", "LVDS": "LVCMOS25"}[m.group(1)]
    return text[:m.start(1)] + swap + text[m.end(1):]


def op_lpf_frequency(text):
    m = re.search(r"(FREQUENCY PORT \"[^\"]+\" )([\d.]+)( MHZ;)", text)
    if not m:
        return None
    return text[:m.start(2)] + str(float(m.group(2)) / 2).rstrip("0").rstrip(".") + text[m.end(2):]


OPERATORS = {
    "negate-condition": op_negate_condition,
    "swap-plus-minus": op_swap_plus_minus,
    "swap-equality": op_swap_equality,
    "off-by-one": op_off_by_one,
    "invert-logic": op_invert_logic,
    "lpf-site-shift": op_lpf_site_complement,
    "lpf-io-type": op_lpf_iotype,
    "lpf-frequency": op_lpf_frequency,
}
RTL_OPERATORS = ["negate-condition", "swap-plus-minus", "swap-equality", "off-by-one", "invert-logic"]
LPF_OPERATORS = ["lpf-site-shift", "lpf-io-type", "lpf-frequency"]


def read_table(table=TABLE):
    if not table.exists():
        return []
    with table.open() as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def write_table(rows):
    TABLE.parent.mkdir(parents=True, exist_ok=True)
    with TABLE.open("w", newline="") as handle:
        writer = csv.DictWriter(handle, FIELDS, delimiter="\t", lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def draw(args):
    rows = read_table()
    rng = random.Random(args.seed)
    operators = LPF_OPERATORS if args.kind == "lpf" else RTL_OPERATORS
    candidates = []
    for name in args.files:
        for number, text in enumerate(Path(name).read_text().splitlines(), 1):
            stripped = text.strip()
            if not stripped or stripped.startswith("//") or stripped.startswith("#"):
                continue
            for op in operators:
                mutated = OPERATORS[op](text)
                if mutated is not None and mutated != text:
                    candidates.append((name, number, op, text, mutated))
    if not candidates:
        sys.exit("draw: no line takes any operator")
    next_id = max([int(r["id"]) for r in rows] + [0]) + 1
    for _ in range(args.count):
        name, number, op, text, mutated = rng.choice(candidates)
        rows.append({"id": str(next_id), "file": name, "line": str(number), "operator": op,
                     "check": args.check, "original": text, "mutated": mutated})
        print(f"drew {next_id}: {name}:{number} {op}")
        next_id += 1
    write_table(rows)


def locate(row, lines):
    number = int(row["line"])
    if number <= len(lines) and lines[number - 1] == row["original"]:
        return number - 1
    matches = [i for i, text in enumerate(lines) if text == row["original"]]
    return matches[0] if len(matches) == 1 else None


def plant(row, tracked, table):
    """Plant one row's fault in its own copy and run its check there."""
    path = Path(row["file"])
    lines = path.read_text().splitlines() if path.exists() else []
    index = locate(row, lines)
    if index is None:
        return "gone", None
    work = Path("build/faults") / table.stem / row["id"]
    if work.exists():
        shutil.rmtree(work)
    for name in tracked:
        target = work / name
        target.parent.mkdir(parents=True, exist_ok=True)
        if os.path.isfile(name):
            shutil.copy2(name, target)
    (work / "build").mkdir(exist_ok=True)
    lines[index] = row["mutated"]
    (work / row["file"]).write_text("\n".join(lines) + "\n")
    build = subprocess.run(["make", "-C", str(work), "fault-build"], capture_output=True, text=True)
    if build.returncode != 0:
        return "no build", index
    result = subprocess.run(["make", "-C", str(work)] + row["check"].split(), capture_output=True, text=True)
    (work / "check.log").write_text(result.stdout + result.stderr)
    if result.returncode == 0:
        return "missed", index
    # A reported fault must be caught by a test that ran and failed, not by
    # a build that broke or a test that is not in the list.
    if table == REPORTED and not re.search(r"^FAIL \S", result.stdout, re.M):
        return "not run", index
    return "caught", index


def report(table, rows, outcomes):
    """Print one table's outcomes and return its verdict."""
    caught, missed = [], []
    dropped = "a failure" if table == REPORTED else "left out"
    for row, (outcome, index) in zip(rows, outcomes):
        where = f"{row['file']}:{(index or 0) + 1} {row['operator']}"
        name = f"{table.stem} {row['id']}"
        if outcome == "gone":
            print(f"fault {name}: line gone, {dropped}")
        elif outcome == "no build":
            print(f"fault {name}: does not build, {dropped}")
        elif outcome == "not run":
            print(f"fault {name}: make {row['check']} failed without a failing test ({where}, "
                  f"build/faults/{table.stem}/{row['id']}/check.log)")
        elif outcome == "caught":
            caught.append(row)
            print(f"fault {name}: caught by make {row['check']} ({where})")
        else:
            missed.append(row)
            print(f"fault {name}: MISSED by make {row['check']} ({where})")

    # a reported fault is a known line, so it must plant, build and be caught
    if table == REPORTED:
        failed = len(rows) - len(caught)
        print(f"{table}: {len(caught)} passed, {failed} failed")
        return failed == 0
    print(f"{table}: {len(caught)} passed, {len(missed)} failed")
    lpf_live = [r for r in caught + missed if r["file"].endswith(".lpf") or r["file"].startswith("flow/")]
    if len(caught) < 3 or not lpf_live:
        print("planted faults: fewer than three live rows, or none in constraints or flow")
        return False
    return not missed


def run(args):
    tables = {"drawn": [TABLE], "reported": [REPORTED], "both": [TABLE, REPORTED]}[args.table]
    jobs = []
    for table in tables:
        rows = [r for r in read_table(table) if not args.ids or r["id"] in args.ids]
        if not rows:
            print(f"planted faults: no rows to run in {table}")
            return 1
        jobs += [(table, row) for row in rows]
    tracked = subprocess.run(["git", "ls-files"], capture_output=True, text=True, check=True).stdout.split()
    with ThreadPoolExecutor(max_workers=4) as pool:
        outcomes = list(pool.map(lambda job: plant(job[1], tracked, job[0]), jobs))
    verdicts = []
    for table in tables:
        mine = [(job[1], outcome) for job, outcome in zip(jobs, outcomes) if job[0] == table]
        verdicts.append(report(table, [m[0] for m in mine], [m[1] for m in mine]))
    return 0 if all(verdicts) else 1


def main():
    ap = argparse.ArgumentParser()
    sub = ap.add_subparsers(dest="cmd", required=True)
    d = sub.add_parser("draw")
    d.add_argument("--seed", type=int, required=True)
    d.add_argument("--count", type=int, default=1)
    d.add_argument("--kind", choices=["rtl", "lpf"], required=True)
    d.add_argument("--check", required=True)
    d.add_argument("files", nargs="+")
    r = sub.add_parser("run")
    r.add_argument("ids", nargs="*")
    r.add_argument("--table", choices=["drawn", "reported", "both"], default="both",
                   help=f"drawn: {TABLE}, reported: {REPORTED}")
    args = ap.parse_args()
    if args.cmd == "draw":
        draw(args)
        return 0
    return run(args)


if __name__ == "__main__":
    sys.exit(main())
