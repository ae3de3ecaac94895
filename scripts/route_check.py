#!/usr/bin/env python3
"""Decide whether a place-and-route run of one seed produced a routed design.

usage: route_check.py SEED_DIR NEXTPNR_EXIT_STATUS [--placed PLACE_LOG]

nextpnr-ecp5 exits with an error when a clock misses its frequency, after
it has routed the design and written its configuration. That run is routed,
and its timing verdict belongs to scripts/report_timing.py, which `make pnr`
runs. Any other failure is a failure of the run: a non-zero exit passes
here only if the log says routing completed, the configuration was written,
and every ERROR line of the log is a clock that missed its frequency.

With --placed, the run routed a placement that an earlier run wrote, and
the clock constraints that the packer derived from the PLLs in that
earlier run must all be derived again in the routing run. Otherwise the
routing run timed a clock as unconstrained.
"""
import re
import sys
from pathlib import Path

MISSED_CLOCK = re.compile(r"^ERROR: Max frequency for clock .*\(FAIL at [0-9.]+ MHz\)$")
DERIVED = re.compile(r"^Info:\s+Derived frequency constraint of ([0-9.]+) MHz for net (\S+)$")


def derived_clocks(lines):
    return {match.group(2): match.group(1) for match in map(DERIVED.match, lines) if match}


def check_derived(placed_log, lines):
    try:
        placed = derived_clocks(Path(placed_log).read_text(errors="replace").splitlines())
    except OSError as error:
        return [f"no placement log ({error})"]
    if not placed:
        return [f"{placed_log} derives no clock constraint"]
    routed = derived_clocks(lines)
    return [f"clock {net} derived at {freq} MHz when placed, {routed.get(net, 'not')} when routed"
            for net, freq in sorted(placed.items()) if routed.get(net) != freq]


def main(argv):
    placed_log = None
    if len(argv) == 5 and argv[3] == "--placed":
        placed_log, argv = argv[4], argv[:3]
    if len(argv) != 3 or not argv[2].lstrip("-").isdigit():
        print("usage: route_check.py SEED_DIR NEXTPNR_EXIT_STATUS [--placed PLACE_LOG]")
        return 2
    seed_dir, status = Path(argv[1]), int(argv[2])
    log = seed_dir / "pnr.log"
    config = seed_dir / "d2db.config"
    try:
        lines = log.read_text(errors="replace").splitlines()
    except OSError as error:
        print(f"route: nextpnr exit {status} and no log ({error})")
        return 1
    if placed_log is not None:
        faults = check_derived(placed_log, lines)
        if faults:
            print("route: " + "; ".join(faults))
            return 1
    if status == 0:
        print(f"route: {seed_dir} routed, nextpnr exit 0")
        return 0
    errors = [line for line in lines if line.startswith("ERROR:")]
    others = [line for line in errors if not MISSED_CLOCK.match(line)]
    problems = []
    if not any("Routing complete" in line for line in lines):
        problems.append("the log does not say routing completed")
    if not config.is_file() or config.stat().st_size == 0:
        problems.append(f"no configuration at {config}")
    if not errors:
        problems.append("no ERROR line explains the exit status")
    if others:
        problems.append("errors other than missed clocks: " + "; ".join(others[:3]))
    if problems:
        print(f"route: nextpnr exit {status}: " + ", ".join(problems))
        for line in lines[-15:]:
            print("    " + line)
        return 1
    print(f"route: {seed_dir} routed; nextpnr exit {status} for missed clocks, which the timing check reports:")
    for line in errors:
        print("    " + line)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
