#!/usr/bin/env python3
"""Run the stages of CI or of a release side by side and report every one."""
import argparse
import hashlib
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from dataclasses import dataclass, field
from datetime import datetime
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


@dataclass
class Stage:
    name: str
    command: str
    needs: list = field(default_factory=list)
    cores: int = 1
    limit: int = 3600
    result: str = "waiting"
    note: str = ""
    started: float = 0.0
    seconds: float = 0.0
    exit: str = ""
    log: Path = None
    process: subprocess.Popen = None


# Stages are listed in the order they are started when their inputs are
# ready and enough cores are free, so the longest chains come first.

def ci_plan():
    return [
        Stage("model-build", "make -C model/cpp -j 8", cores=8, limit=900),
        Stage("lint", "make lint", limit=900),
        Stage("pins", "make pins", limit=300),
        Stage("timing-plan", "make timing-plan", limit=300),
        Stage("synth", "make synth", limit=2400),
        Stage("tb-build", "make -C tb/top build VJOBS=10", ["model-build"], cores=10, limit=1800),
        Stage("model-test", "make model-test", ["model-build"], limit=900),
        Stage("py-test", "make py-test", ["model-build"], limit=900),
        Stage("unit-skid", "make unit-skid", cores=2, limit=600),
        Stage("unit-tx-link", "make -k unit-tx-fifo unit-link-return", cores=3, limit=600),
        Stage("io-smoke", "make io-smoke", limit=600),
        Stage("pack", "make pack", ["synth"], limit=900),
        Stage("tb-ci", "make -C tb/top ci JOBS=10", ["tb-build"], cores=10, limit=2400),
        Stage("faults", "make faults", ["tb-build"], cores=4, limit=2400),
    ]


def committed_seed():
    """The seed the bitstream is packed from, as the Makefile sets it."""
    with open(os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "Makefile")) as handle:
        match = re.search(r"^SEED\s*\?=\s*(\d+)", handle.read(), re.M)
    if not match:
        sys.exit("release.py: no SEED ?= line in the Makefile")
    return int(match.group(1))


def release_plan():
    stages = [
        Stage("model-build", "make -C model/cpp -j 4", cores=4, limit=1800),
        Stage("pins", "make pins", limit=600),
        Stage("synth", "make synth", limit=3600),
        Stage("golden", "make golden", limit=2 * 3600),
        Stage("netlist", "make -C tb/top netlist JOBS=4", ["model-build"], cores=4, limit=3 * 3600),
        Stage("tb-build", "make -C tb/top build VJOBS=4", ["model-build"], cores=4, limit=3600),
    ]
    for seed in (1, 2, 3, 4):
        stages.append(Stage(f"route-{seed}", f"make route SEED={seed}", ["synth"], limit=2 * 3600))
    for seed in (1, 2, 3, 4):
        stages.append(Stage(f"timing-{seed}", f"make pnr SEED={seed}", [f"route-{seed}"], limit=1800))
    stages += [
        Stage("bit", "make bit", [f"route-{committed_seed()}"], limit=1800),
        # make expands the quoted name, so the golden image follows BUILD
        Stage("flash-image", "make flash-image GOLDEN_BIT='$(GOLDEN_IMAGE)'", ["bit", "golden"], limit=600),
        Stage("tb-long", "make -C tb/top long JOBS=4", ["tb-build"], cores=4, limit=3 * 3600),
        Stage("coverage", "make -C tb/top coverage JOBS=4 VJOBS=4", ["tb-build"], cores=4, limit=3 * 3600),
        Stage("reset4", "make -C tb/top reset4", limit=3600),
        Stage("growth", "make growth", cores=4, limit=3600),
        Stage("settle-fault", "python3 scripts/settle_fault.py --settle 2 --jobs 4", cores=4, limit=3600),
        Stage("model", "RUMUR_FLAGS='--threads 2' make model", cores=2, limit=3600),
        Stage("model-gate", "make model-gate", ["model-build"], cores=4, limit=3600),
        Stage("accuracy", "make accuracy ACCURACY_FLAGS='--workers 2'", ["model-build"], cores=2, limit=3600),
    ]
    return stages


PLANS = {"ci": ci_plan, "release": release_plan}

TOOLS = [
    ("yosys", ["yosys", "-V"]),
    ("nextpnr-ecp5", ["nextpnr-ecp5", "--version"]),
    ("ecppack", ["ecppack", "--version"]),
    ("verilator", ["verilator", "--version"]),
    ("iverilog", ["iverilog", "-V"]),
]


def trellis_database():
    """The Trellis database ecppack reads, with its commit or, failing that, a digest of its ECP5 files."""
    ecppack = shutil.which("ecppack")
    if not ecppack:
        return None
    folder = Path(ecppack).resolve().parent.parent / "share" / "trellis" / "database"
    if not (folder / "ECP5").is_dir():
        return None
    commit = subprocess.run(["git", "-C", str(folder), "rev-parse", "HEAD"], capture_output=True, text=True)
    if (folder / ".git").exists() and commit.returncode == 0:
        return f"{folder} commit {commit.stdout.strip()}"
    digest = hashlib.sha256()
    for path in sorted((folder / "ECP5").rglob("*")):
        if path.is_file():
            digest.update(str(path.relative_to(folder)).encode())
            digest.update(path.read_bytes())
    return f"{folder} (no git metadata) ECP5 content sha256 {digest.hexdigest()[:16]}"


def tool_versions():
    rows = []
    for name, command in TOOLS:
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=60)
            text = (result.stdout + result.stderr).strip().splitlines()
            rows.append((name, text[0].strip() if result.returncode == 0 and text else "no version"))
        except (OSError, subprocess.TimeoutExpired):
            rows.append((name, "not found"))
    rows.append(("trellis database", trellis_database() or "not found"))
    return rows
ENDINGS = {"fail": "failed", "timed out": "timed out", "stopped": "was stopped", "not run": "did not run"}


def child_environment():
    # The stages start make afresh, so the jobserver of a calling make is
    # taken out of MAKEFLAGS; variables given on its command line stay.
    env = dict(os.environ)
    words = env.get("MAKEFLAGS", "").split()
    kept = [w for w in words if not w.startswith(("--jobserver", "-j"))]
    if kept and not kept[0].startswith("-") and "=" not in kept[0]:
        kept[0] = "".join(c for c in kept[0] if c != "j") or "-"
    env["MAKEFLAGS"] = " ".join(w for w in kept if w != "-")
    env.pop("MFLAGS", None)
    return env


def last_line(path):
    """The last line of a log that is not make's own report of the failure."""
    try:
        lines = [line.strip() for line in path.read_text(errors="replace").splitlines() if line.strip()]
    except OSError:
        return ""
    lines = [line for line in lines if not re.match(r"make(\[\d+\])?: ", line)]
    return lines[-1][:160] if lines else ""


def shown_path(path):
    return os.path.relpath(path, ROOT) if path.resolve().is_relative_to(ROOT) else str(path)


class Runner:
    def __init__(self, plan, stages, args):
        self.plan = plan
        self.stages = stages
        self.args = args
        self.out = Path(args.out)
        self.start = time.time()
        self.env = child_environment()
        self.stopping = False
        self.tools = tool_versions() if plan == "release" else []

    def clock(self):
        return "[%5d s]" % (time.time() - self.start)

    def say(self, text):
        print(f"{self.clock()} {text}", flush=True)

    def free_cores(self):
        return self.args.cores - sum(s.cores for s in self.stages if s.result == "running")

    def launch(self, stage):
        stage.log = self.out / f"{stage.name}.log"
        stage.started = time.time()
        stage.result = "running"
        with open(stage.log, "w") as log:
            log.write(f"$ {stage.command}\n")
            log.flush()
            stage.process = subprocess.Popen(["bash", "-c", stage.command], cwd=ROOT, env=self.env,
                                             stdin=subprocess.DEVNULL, stdout=log, stderr=subprocess.STDOUT,
                                             start_new_session=True)
        self.say(f"start {stage.name}: {stage.command}")

    def finish(self, stage, result, exit_text, note=""):
        stage.seconds = time.time() - stage.started
        stage.result = result
        stage.exit = exit_text
        stage.note = note or (last_line(stage.log) if result != "pass" else "")
        self.say(f"{result} {stage.name} after {stage.seconds:.0f} s ({shown_path(stage.log)})")
        if self.args.print_logs or result != "pass":
            text = stage.log.read_text(errors="replace").splitlines()
            shown = text if self.args.print_logs else text[-30:]
            print("\n".join(f"    {line}" for line in shown), flush=True)

    def stop_group(self, stage):
        try:
            os.killpg(stage.process.pid, signal.SIGTERM)
            stage.process.wait(timeout=30)
        except subprocess.TimeoutExpired:
            os.killpg(stage.process.pid, signal.SIGKILL)
            stage.process.wait()
        except ProcessLookupError:
            pass

    def poll(self):
        for stage in self.stages:
            if stage.result != "running":
                continue
            code = stage.process.poll()
            if code is not None:
                self.finish(stage, "pass" if code == 0 else "fail", str(code))
            elif time.time() - stage.started > stage.limit:
                self.stop_group(stage)
                self.finish(stage, "timed out", "-", f"stopped after its limit of {stage.limit} s")

    def blocked(self, stage):
        by_name = {s.name: s for s in self.stages}
        for need in stage.needs:
            outcome = ENDINGS.get(by_name[need].result)
            if outcome:
                return f"needs {need}, which {outcome}"
        return None

    def ready(self, stage):
        by_name = {s.name: s for s in self.stages}
        return all(by_name[need].result == "pass" for need in stage.needs)

    def schedule(self):
        for stage in self.stages:
            if stage.result != "waiting":
                continue
            reason = self.blocked(stage)
            if reason:
                stage.result, stage.note = "not run", reason
                self.say(f"not run {stage.name}: {reason}")
                continue
            if not self.ready(stage):
                continue
            idle = not any(s.result == "running" for s in self.stages)
            if stage.cores <= self.free_cores() or idle:
                self.launch(stage)

    def interrupt(self, number, frame):
        self.stopping = True

    def run(self):
        self.out.mkdir(parents=True, exist_ok=True)
        signal.signal(signal.SIGTERM, self.interrupt)
        signal.signal(signal.SIGINT, self.interrupt)
        while any(s.result in ("waiting", "running") for s in self.stages):
            if self.stopping:
                for stage in self.stages:
                    if stage.result == "running":
                        self.stop_group(stage)
                        self.finish(stage, "stopped", "-", "the run was interrupted")
                    elif stage.result == "waiting":
                        stage.result, stage.note = "not run", "the run was interrupted"
                break
            self.poll()
            self.schedule()
            if not any(s.result == "running" for s in self.stages) and any(s.result == "waiting" for s in self.stages):
                # a waiting stage with nothing running can never start
                for stage in self.stages:
                    if stage.result == "waiting":
                        stage.result, stage.note = "not run", "its inputs never became ready"
            time.sleep(self.args.poll)
        return self.report()

    def report(self):
        rows = []
        for s in self.stages:
            began = datetime.fromtimestamp(s.started).isoformat(timespec="seconds") if s.started else "-"
            offset = f"{s.started - self.start:.0f}" if s.started else "-"
            seconds = f"{s.seconds:.0f}" if s.started else "-"
            log = shown_path(s.log) if s.log else "-"
            rows.append([s.name, s.result, began, offset, seconds, s.exit or "-", log, s.note])
        header = ["stage", "result", "started", "offset_s", "seconds", "exit", "log", "note"]
        summary = self.out / "summary.tsv"
        with open(summary, "w") as handle:
            handle.write("\t".join(header) + "\n")
            for row in rows:
                handle.write("\t".join(cell.replace("\t", " ") for cell in row) + "\n")
            if self.tools:
                handle.write("\ntool\tversion\n")
                for name, version in self.tools:
                    handle.write(f"{name}\t{version}\n")

        shown = [[r[0], r[1], r[3], r[4], r[5], r[6], r[7]] for r in rows]
        titles = ["stage", "result", "start s", "time s", "exit", "log", "note"]
        widths = [max(len(str(row[i])) for row in shown + [titles]) for i in range(6)]
        print()
        print("  ".join(t.ljust(w) for t, w in zip(titles, widths + [0])).rstrip())
        for row in shown:
            print("  ".join(str(c).ljust(w) for c, w in zip(row, widths + [0])).rstrip())
        if self.tools:
            print()
            for name, version in self.tools:
                print(f"{name.ljust(18)}{version}")
        passed = sum(1 for s in self.stages if s.result == "pass")
        missing = sum(1 for s in self.stages if s.result == "not run")
        print(f"{self.plan} took {time.time() - self.start:.0f} s, summary in {shown_path(summary)}")
        if missing:
            print(f"{missing} of the failed stages did not run")
        print(f"{self.plan}: {passed} passed, {len(self.stages) - passed} failed")
        return 0 if passed == len(self.stages) else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("plan", choices=sorted(PLANS) + ["tools"], help="a plan, or tools to list the tool versions")
    parser.add_argument("--out", help="folder for the logs and summary.tsv (build/PLAN)")
    parser.add_argument("--cores", type=int, default=15)
    parser.add_argument("--print-logs", action="store_true", help="print each stage's log when it ends")
    parser.add_argument("--dry-run", action="store_true", help="print the stages and stop")
    parser.add_argument("--replace", action="append", default=[], metavar="STAGE=COMMAND",
                        help="run COMMAND in place of a stage, to try the orchestration")
    parser.add_argument("--replace-all", metavar="COMMAND", help="run COMMAND in place of every other stage")
    parser.add_argument("--limit", action="append", default=[], metavar="STAGE=SECONDS",
                        help="stop a stage after SECONDS instead of its own limit")
    parser.add_argument("--poll", type=float, default=1.0, help=argparse.SUPPRESS)
    args = parser.parse_args()

    if args.plan == "tools":
        rows = tool_versions()
        for name, version in rows:
            print(f"{name}\t{version}")
        return 1 if any(version in ("not found", "no version") for _, version in rows) else 0

    stages = PLANS[args.plan]()
    names = {s.name for s in stages}
    replaced = {}
    for item in args.replace:
        name, sep, command = item.partition("=")
        if not sep or name not in names:
            parser.error(f"--replace {item}: no stage {name} in the {args.plan} plan")
        replaced[name] = command
    for item in args.limit:
        name, sep, seconds = item.partition("=")
        if not sep or name not in names or not seconds.isdigit():
            parser.error(f"--limit {item}: expected STAGE=SECONDS with a stage of the {args.plan} plan")
        next(s for s in stages if s.name == name).limit = int(seconds)
    for stage in stages:
        if stage.name in replaced:
            stage.command = replaced[stage.name]
        elif args.replace_all is not None:
            stage.command = args.replace_all
    args.out = args.out or str(ROOT / "build" / args.plan)

    if args.dry_run:
        for s in stages:
            needs = ", ".join(s.needs) or "-"
            print(f"{s.name:12s} cores {s.cores:2d}  limit {s.limit:5d} s  needs {needs:12s}  {s.command}")
        return 0
    return Runner(args.plan, stages, args).run()


if __name__ == "__main__":
    sys.exit(main())
