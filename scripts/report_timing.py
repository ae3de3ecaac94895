#!/usr/bin/env python3
"""Post-route timing of one nextpnr run against the clock plan of the specification."""
import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

PLAN = Path(__file__).resolve().parent.parent / "doc" / "specification.rst"
SECTION = "Clocks and resets"
SYNCHRONIZERS = {"Gray pointer", "two-flop", "toggle", "handshake", "reset", "block RAM"}
KNOWN_WARNINGS = ("USRMCLK will not function correctly",)


class PlanError(Exception):
    pass


# plan tables

def section_lines(text, title):
    lines = text.splitlines()
    for i, line in enumerate(lines[:-1]):
        if line.strip() == title and re.fullmatch(r"-{3,}", lines[i + 1]):
            body = []
            for j in range(i + 2, len(lines)):
                if j + 1 < len(lines) and lines[j].strip() and re.fullmatch(r"-{3,}", lines[j + 1]):
                    break
                body.append(lines[j])
            return body
    raise PlanError(f"no section '{title}'")


def simple_tables(lines):
    """reStructuredText simple tables as (header, rows), continuation lines folded in."""
    tables = []
    i = 0
    while i < len(lines):
        border = lines[i].rstrip()
        if not re.fullmatch(r"=+( +=+)+", border):
            i += 1
            continue
        spans = [m.start() for m in re.finditer(r"=+", border)]
        cut = lambda text: [text[a:b].strip() for a, b in zip(spans, spans[1:] + [None])]
        block = []
        j = i + 1
        while j < len(lines) and lines[j].rstrip() != border:
            block.append(lines[j])
            j += 1
        header = [c.lower() for c in cut(" ".join(block))] if len(block) == 1 else None
        if header is None:
            raise PlanError(f"table at plan line {i + 1}: header must be one line")
        rows = []
        j += 1
        while j < len(lines) and lines[j].rstrip() != border:
            if lines[j].strip():
                cells = cut(lines[j])
                if not cells[0] and rows:
                    rows[-1] = [f"{a} {b}".strip() for a, b in zip(rows[-1], cells)]
                else:
                    rows.append(cells)
            j += 1
        if j == len(lines):
            raise PlanError(f"table at plan line {i + 1} has no closing border")
        tables.append((header, rows))
        i = j + 1
    return tables


def number(text, what):
    try:
        return float(text)
    except ValueError:
        raise PlanError(f"{what}: '{text}' is not a number") from None


def read_plan(path):
    tables = simple_tables(section_lines(Path(path).read_text(), SECTION))
    find = lambda first: [rows for header, rows in tables if header[:len(first)] == first]

    clocks = {}
    for rows in find(["clock", "frequency"]):
        for row in rows:
            m = re.fullmatch(r"([\d.]+) MHz", row[1])
            if not m:
                raise PlanError(f"clock {row[0]}: frequency '{row[1]}' is not in MHz")
            clocks[row[0]] = 1000.0 / float(m.group(1))
    if not clocks:
        raise PlanError("no clock table")

    crossings = []
    found = find(["from", "to", "instance", "synchronizer", "bits", "bound"])
    if len(found) != 1:
        raise PlanError("expected one crossing table")
    for row in found[0]:
        source, dest, instance, kind, bits, bound = row[:6]
        crossings.append({"from": source, "to": dest, "instance": instance, "kind": kind,
                          "bits": bits, "bound": None if bound == "none" else number(bound, instance)})

    transfers = []
    found = find(["from", "to", "instance", "setup", "hold", "allowance"])
    if len(found) > 1:
        raise PlanError("expected at most one table of phase-related transfers")
    for row in (found[0] if found else []):
        source, dest, instance = row[:3]
        transfers.append({"from": source, "to": dest, "instance": instance,
                          "setup": number(row[3], instance), "window": number(row[4], instance),
                          "allowance": number(row[5], instance)})
    return clocks, crossings, transfers


def check_plan(clocks, crossings, transfers):
    """Every bound no longer than the rule allows; returns the list of faults."""
    faults = []
    for c in crossings:
        name = f"{c['from']} -> {c['to']} {c['instance']}"
        if c["kind"] not in SYNCHRONIZERS:
            faults.append(f"{name}: unknown synchronizer '{c['kind']}'")
            continue
        if not c["bits"].isdigit():
            faults.append(f"{name}: bits '{c['bits']}' is not a count")
            continue
        unbounded = c["from"] == "pin" or c["kind"] == "block RAM"
        if c["from"] not in clocks and c["from"] != "pin":
            faults.append(f"{name}: unknown clock {c['from']}")
        elif c["to"] not in clocks and not (c["to"] == "every" and c["from"] == "pin"):
            faults.append(f"{name}: unknown clock {c['to']}")
        elif unbounded:
            if c["bound"] is not None:
                faults.append(f"{name}: a pin or block RAM row has no clock bound, found {c['bound']}")
        elif c["bound"] is None:
            faults.append(f"{name}: crossing between clocks without a bound")
        else:
            multi = int(c["bits"]) > 1 and c["kind"] != "handshake"
            rule = min(clocks[c["from"]], clocks[c["to"]]) if multi else clocks[c["to"]]
            c["rule"] = rule
            if c["bound"] > rule + 0.005:
                faults.append(f"{name}: bound {c['bound']:.2f} ns is longer than "
                              f"{'the smaller period' if multi else 'the destination period'} {rule:.2f} ns")
    for t in transfers:
        for end in (t["from"], t["to"]):
            if end.rsplit(" ", 1)[0] not in clocks or end.rsplit(" ", 1)[-1] not in ("rise", "fall"):
                faults.append(f"transfer {t['from']} -> {t['to']}: '{end}' is not a clock and edge")
    return faults


# nextpnr log

CLOCK_NET = re.compile(r"^\$glbnet\$|\$TRELLIS_IO_IN$")
EVENT = r"(?:<async>|(?:posedge|negedge) \S+)"
PATTERNS = [
    ("fmax", re.compile(r"^(?:Info|ERROR|Warning): Max frequency for clock\s+'([^']+)': (-?[\d.]+) MHz "
                        r"\((PASS|FAIL) at ([\d.]+) MHz\)$")),
    ("related", re.compile(rf"^(?:Info|ERROR|Warning): Max frequency for\s+({EVENT})\s+-> ({EVENT})\s*: "
                           r"(-?[\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)$")),
    ("c2c", re.compile(rf"^Info: Clock to clock delay ({EVENT})\s+-> ({EVENT})\s*: (-?[\d.]+) ns$")),
    ("delay", re.compile(rf"^Info: Max delay ({EVENT})\s+-> ({EVENT})\s*: (-?[\d.]+) ns$")),
    ("empty", re.compile(r"^Info: Clock '([^']+)' has no interior paths$")),
    ("holds", re.compile(r"^Info: (\d+) Hold/min time violations \(showing \d+ worst paths\):$")),
    ("hold", re.compile(r"^(?:ERROR|Warning): Hold/min time violation for "
                        r"(?:clock '([^']+)'|path '([^']+)' -> '([^']+)'):$")),
    ("segment", re.compile(r"^Info:\s+(?:clk-to-q|source|logic|routing|setup|hold|clk-to-clk|clk-skew)"
                           r"\s+(-?[\d.]+)\s+(-?[\d.]+) (?:Source|Net)\b.*$")),
    ("report", re.compile(r"^Info: Critical path report for (?:clock '[^']+' \(\S+ -> \S+\)|"
                          r"cross-domain path '[^']+' -> '[^']+'):$")),
    ("other", re.compile(r"^Info: (?:Routing complete\.|Router\d? time [\d.]+s|Checksum: 0x[0-9a-f]+|"
                         r"Program finished normally\.|Slack histogram:|\s+legend: .*|\s+\+ represents .*|"
                         r"\[\s*-?\d+,\s*-?\d+\) \|.*|\s+type curr\s+total name|-?[\d.]+ ns logic, -?[\d.]+ ns routing|"
                         r"\s+Sink \S+|\s+Defined in:|\s{20,}\S+)$")),
    ("summary", re.compile(r"^\d+ warnings?, \d+ errors?$")),
]


def event_name(event):
    """'posedge $glbnet$clk_sram' as 'posedge clk_sram'."""
    if event == "<async>" or " " not in event:
        return CLOCK_NET.sub("", event)
    which, net = event.split(" ", 1)
    return f"{which} {CLOCK_NET.sub('', net)}"


def clock_name(event):
    return event_name(event).split(" ")[-1]


def read_log(path):
    text = path.read_text(errors="replace")
    if "Program finished normally" not in text or "Routing complete" not in text:
        raise PlanError(f"{path} has no completed route")
    lines = text[text.rfind("\n", 0, text.rfind("Routing complete")) + 1:].splitlines()
    log = {"fmax": {}, "empty": set(), "delay": {}, "related": [], "c2c": [], "holds": None,
           "hold": [], "unparsed": [], "warnings": []}
    current = None
    for line in lines:
        line = line.rstrip()
        if not line:
            continue
        if line.startswith("Warning: ") and line[9:].startswith(KNOWN_WARNINGS):
            log["warnings"].append(line)
            continue
        for kind, pattern in PATTERNS:
            m = pattern.match(line)
            if m:
                break
        else:
            log["unparsed"].append(line)
            continue
        if kind == "fmax":
            log["fmax"][clock_name(m.group(1))] = (float(m.group(2)), m.group(3), float(m.group(4)))
        elif kind == "related":
            log["related"].append((m.group(1), m.group(2), float(m.group(3)), m.group(4)))
        elif kind == "c2c":
            log["c2c"].append((m.group(1), m.group(2), float(m.group(3))))
        elif kind == "delay":
            log["delay"][(event_name(m.group(1)), event_name(m.group(2)))] = float(m.group(3))
        elif kind == "empty":
            log["empty"].add(clock_name(m.group(1)))
        elif kind == "holds":
            log["holds"] = int(m.group(1))
        elif kind == "hold":
            launch = m.group(1) or m.group(2)
            capture = m.group(1) or m.group(3)
            current = {"launch": launch, "capture": capture, "slack": None}
            log["hold"].append(current)
        elif kind == "segment" and current is not None:
            current["slack"] = float(m.group(2))
        if kind in ("report", "fmax", "related", "delay", "c2c", "empty"):
            current = None
    return log


# detailed report

def arrivals(path):
    """Cross-clock endpoints from nextpnr's detailed net timing report."""
    if not path.exists():
        raise PlanError(f"no {path}")
    report = json.loads(path.read_text())
    if "detailed_net_timings" not in report:
        raise PlanError(f"{path} has no detailed net timings (run nextpnr with --detailed-timing-report)")
    found = []
    for net in report["detailed_net_timings"]:
        for end in net["endpoints"]:
            if end["event"] != net["event"]:
                found.append({"launch": event_name(net["event"]), "capture": event_name(end["event"]),
                              "driver": net["driver"],
                              "cell": end["cell"], "port": end["port"],
                              "min": end["delay"][0], "max": end["delay"][1]})
    return found


def reset_paths(path):
    """Routed arrivals at flop resets from another clock, as flow/route_delays.py writes them."""
    if not path.exists():
        raise PlanError(f"no {path} (the route stage writes it with --post-route flow/route_delays.py)")
    report = json.loads(path.read_text())
    if report.get("error"):
        raise PlanError(f"{path}: the post-route script failed: {report['error'].strip().splitlines()[-1]}")
    found = []
    for entry in report["paths"]:
        found.append({"launch": clock_name(entry["source_clock"]) if entry["source_clock"] else None,
                      "capture": clock_name(entry["sink_clock"]) if entry["sink_clock"] else None,
                      "source": entry["source"], "sink": entry["sink"], "delay": entry["delay"],
                      "unsupported": entry["unsupported"]})
    if not found:
        raise PlanError(f"{path} lists no reset path")
    return found


def below(instance, cell):
    return f".{instance}." in f".{cell}"


def edge(text):
    clock, which = text.rsplit(" ", 1)
    return ("posedge " if which == "rise" else "negedge ") + clock


def main():
    ap = argparse.ArgumentParser(description=__doc__)
    ap.add_argument("run", nargs="?", help="nextpnr run folder with pnr.log and report.json")
    ap.add_argument("--plan", default=str(PLAN), help="document whose 'Clocks and resets' holds the tables")
    ap.add_argument("--plan-only", action="store_true", help="check the plan's bounds and stop")
    args = ap.parse_args()

    failed = []
    try:
        clocks, crossings, transfers = read_plan(args.plan)
    except (PlanError, OSError) as error:
        print(f"report_timing: plan: {error}")
        return 1
    for fault in check_plan(clocks, crossings, transfers):
        print(f"plan      {fault}")
        failed.append(fault)
    if args.plan_only:
        print(f"plan: {len(clocks)} clocks, {len(crossings)} crossings, {len(transfers)} transfers, "
              f"{len(failed)} faults")
        return 1 if failed else 0
    if not args.run:
        ap.error("a run folder is needed unless --plan-only is given")

    folder = Path(args.run)
    try:
        log = read_log(folder / "pnr.log")
    except (PlanError, OSError) as error:
        print(f"report_timing: {error}")
        return 1
    fail = lambda what: failed.append(what)

    # Without the detailed report only nextpnr's worst path of each clock
    # pair is known, so the run fails but is still reported as far as it goes.
    try:
        ends = arrivals(folder / "report.json")
    except (PlanError, OSError, ValueError, KeyError) as error:
        print(f"missing   {error}")
        fail("detailed report")
        ends = None

    # The detailed report files every arrival on a net under one launch
    # clock, so a reset request that shares a LUT with the destination's own
    # reset is filed under the wrong clock pair. Reset rows are measured from
    # the routed nets instead.
    try:
        resets = reset_paths(folder / "reset_delays.json")
    except (PlanError, OSError, ValueError, KeyError) as error:
        print(f"missing   {error}")
        fail("reset delays")
        resets = None

    for line in log["unparsed"]:
        print(f"unparsed  {line}")
        fail(line)
    for line in log["warnings"]:
        print(f"note      {line}")

    # clocks
    for name in sorted(set(log["fmax"]) | log["empty"]):
        if name not in clocks:
            print(f"clock     {name}: not in the plan")
            fail(name)
    for name, period in clocks.items():
        if name in log["fmax"]:
            achieved, verdict, target = log["fmax"][name]
            drift = abs(target - 1000.0 / period) > 0.001 * target
            print(f"clock     {name:13s} {achieved:7.2f} MHz  target {target:7.2f}  {verdict}"
                  + ("  (plan says %.2f MHz)" % (1000.0 / period) if drift else ""))
            if verdict != "PASS" or drift:
                fail(name)
        elif name in log["empty"]:
            print(f"clock     {name:13s} no paths within the clock")
        else:
            print(f"clock     {name:13s} missing from the routed timing report")
            fail(name)
    for source, dest, fmax, verdict in log["related"]:
        print(f"related   {clock_name(source)} -> {clock_name(dest)} {fmax:.2f} MHz  {verdict}")
        if verdict != "PASS":
            fail(source)
    for source, dest, delay in log["c2c"]:
        print(f"related   {clock_name(source)} -> {clock_name(dest)} clock to clock {delay:.2f} ns")

    # hold: nextpnr's own check, then the bound from routed minimum delays
    listed = len(log["hold"])
    if (log["holds"] or 0) != (listed if listed < 10 else log["holds"]) or (listed and log["holds"] is None):
        print(f"hold      violation count {log['holds']} does not match {listed} listed paths")
        fail("hold count")
    worst = defaultdict(list)
    for path in log["hold"]:
        if path["slack"] is None:
            print(f"hold      path {path['launch']} -> {path['capture']} without a slack")
            fail("hold slack")
        else:
            worst[clock_name(path["capture"])].append((path["slack"], clock_name(path["launch"])))
    bounds = defaultdict(list)
    for t in transfers:
        launch, capture = edge(t["from"]), edge(t["to"])
        if ends is None:
            worst_path = log["delay"].get((launch, capture))
            text = f"worst path {worst_path:.2f} ns" if worst_path is not None else "no path in the log"
            print(f"transfer  {t['from'] + ' -> ' + t['to']:36s} {text}  setup limit {t['setup']:5.2f}"
                  f"  hold not bounded")
            if worst_path is not None and worst_path >= t["setup"]:
                fail(t["from"])
            bounds[t["to"].rsplit(" ", 1)[0]].append((None, t["from"].rsplit(" ", 1)[0]))
            continue
        picked = [e for e in ends if (e["launch"], e["capture"]) == (launch, capture)
                  and (t["instance"] in e["cell"] or t["instance"] in e["driver"])]
        name = f"{t['from']} -> {t['to']}"
        if not picked:
            print(f"transfer  {name:36s} no routed endpoint")
            fail(name)
            continue
        longest = max(e["max"] for e in picked)
        shortest = min(e["min"] for e in picked)
        margin = shortest + t["window"] - t["allowance"]
        print(f"transfer  {name:36s} {len(picked):3d} ends  max {longest:5.2f} ns  setup limit {t['setup']:5.2f}"
              f"  min {shortest:5.2f} ns  hold margin {margin:5.2f}")
        if longest >= t["setup"]:
            fail(name)
        bounds[t["to"].rsplit(" ", 1)[0]].append((margin, t["from"].rsplit(" ", 1)[0]))
    for name in clocks:
        text = "none reported by nextpnr"
        if worst[name]:
            slack, source = min(worst[name])
            text = f"nextpnr {len(worst[name])} violations, worst {slack:.2f} ns from {source}"
            fail(name)
        if bounds[name] and ends is None:
            text += "; no bound from minimum delays without the detailed report"
        elif bounds[name]:
            margin, source = min(bounds[name])
            text += f"; bound from minimum delays {margin:.2f} ns from {source}"
            if margin < 0:
                text += "  VIOLATED"
                fail(name)
        print(f"hold      {name:13s} {text}")
    for name in sorted(set(worst) - set(clocks)):
        print(f"hold      {name}: violations on a clock that is not in the plan")
        fail(name)

    # crossings
    phased = {(edge(t["from"]), edge(t["to"])) for t in transfers}
    rows = defaultdict(list)
    for c in crossings:
        if c["from"] in clocks and c["to"] in clocks:
            rows[(c["from"], c["to"])].append(c)
    attributed = defaultdict(list)
    loose = defaultdict(list)
    for e in ends or []:
        if "<async>" in (e["launch"], e["capture"]):
            continue
        pair = (clock_name(e["launch"]), clock_name(e["capture"]))
        if (e["launch"], e["capture"]) in phased or pair[0] == pair[1]:
            continue
        reset = e["port"] == "LSR"
        candidates = [c for c in rows.get(pair, []) if c["bound"] is not None and (c["kind"] == "reset") == reset
                      and (c["instance"] in e["cell"] or c["instance"] in e["driver"])]
        if candidates:
            attributed[id(max(candidates, key=lambda c: len(c["instance"])))].append(e)
        else:
            loose[pair].append(e)
    measured = defaultdict(list)
    loose_resets = defaultdict(list)
    unbounded_resets = 0
    for r in resets or []:
        if r["unsupported"]:
            print(f"reset     {r['source']} -> {r['sink']}: a {r['unsupported']} on the way, not measured")
            fail(r["sink"])
            continue
        if r["launch"] is None:
            unbounded_resets += 1
            continue
        pair = (r["launch"], r["capture"])
        if pair[0] == pair[1]:
            continue
        candidates = [c for c in rows.get(pair, []) if c["kind"] == "reset" and c["bound"] is not None
                      and below(c["instance"], r["sink"])]
        if candidates:
            measured[id(max(candidates, key=lambda c: len(c["instance"])))].append(r)
        else:
            loose_resets[pair].append(r)

    for c in crossings:
        name = f"{c['from']} -> {c['to']}"
        head = f"crossing  {name:24s} {c['instance'][:36]:36s} {c['kind']:12s}"
        if c["bound"] is None:
            print(f"{head} not bounded ({'pin' if c['from'] == 'pin' else c['kind']})")
            continue
        hits = attributed.get(id(c), [])
        if c["kind"] == "reset":
            routed = measured.get(id(c), [])
            if not routed:
                print(f"{head} no routed reset path  bound {c['bound']:5.2f}  FAIL")
                fail(name)
                continue
            worst = max(routed, key=lambda r: r["delay"])
            delay = worst["delay"]
            verdict = "ok" if delay < c["bound"] else "OVER"
            print(f"{head} {delay:5.2f} ns  bound {c['bound']:5.2f}  {verdict}  ({len(routed)} routed resets, "
                  f"worst {worst['source']} -> {worst['sink']})")
            if verdict != "ok":
                fail(name)
            continue
        if ends is None:
            worst_path = log["delay"].get((f"posedge {c['from']}", f"posedge {c['to']}"))
            text = f"{worst_path:5.2f} ns worst of the pair" if worst_path is not None else "no path in the log"
            verdict = "ok" if worst_path is None or worst_path < c["bound"] else "OVER"
            print(f"{head} {text}  bound {c['bound']:5.2f}  {verdict}")
            if verdict != "ok":
                fail(name)
            continue
        if not hits and c["kind"] == "reset":
            print(f"{head} no path in the detailed report  bound {c['bound']:5.2f}")
            continue
        if not hits:
            print(f"{head} no routed endpoint  bound {c['bound']:5.2f}")
            fail(name)
            continue
        delay = max(e["max"] for e in hits)
        verdict = "ok" if delay < c["bound"] else "OVER"
        print(f"{head} {delay:5.2f} ns  bound {c['bound']:5.2f}  {verdict}  ({len(hits)} ends)")
        if verdict != "ok":
            fail(name)
    for pair, routed in sorted(loose_resets.items()):
        bounded = [c["bound"] for c in rows.get(pair, []) if c["bound"] is not None]
        worst = max(routed, key=lambda r: r["delay"])
        if not bounded:
            print(f"reset     {pair[0]} -> {pair[1]}: {len(routed)} routed resets, no row in the plan "
                  f"(for example {worst['sink']})")
            fail(pair)
            continue
        verdict = "ok" if worst["delay"] < min(bounded) else "OVER"
        print(f"reset     {pair[0] + ' -> ' + pair[1]:24s} {len(routed)} routed resets matching no row "
              f"{worst['delay']:5.2f} ns  bound {min(bounded):5.2f}  {verdict}  ({worst['sink']})")
        if verdict != "ok":
            fail(pair)
    if resets is not None:
        print(f"reset     {unbounded_resets} flop resets from pins or PLL locks, not bounded")

    for pair, hits in sorted(loose.items()):
        bounded = [c["bound"] for c in rows.get(pair, []) if c["bound"] is not None]
        delay = max(e["max"] for e in hits)
        if not bounded:
            print(f"crossing  {pair[0]} -> {pair[1]}: {len(hits)} routed endpoints, no row in the plan "
                  f"(for example {hits[0]['cell']})")
            fail(pair)
            continue
        verdict = "ok" if delay < min(bounded) else "OVER"
        print(f"crossing  {pair[0] + ' -> ' + pair[1]:24s} {len(hits)} endpoints matching no row "
              f"{delay:5.2f} ns  bound {min(bounded):5.2f}  {verdict}")
        if verdict != "ok":
            fail(pair)

    # nextpnr's worst path of each clock pair, setup time included
    for (source, dest), delay in sorted(log["delay"].items()):
        if "<async>" in (source, dest) or (source, dest) in phased:
            continue
        pair = (clock_name(source), clock_name(dest))
        if pair[0] == pair[1]:
            continue
        bounded = [c["bound"] for c in rows.get(pair, []) if c["bound"] is not None]
        if not bounded:
            print(f"crossing  {pair[0]} -> {pair[1]}: {delay:.2f} ns in the log, no row in the plan")
            fail(pair)
        elif delay >= max(bounded):
            print(f"crossing  {pair[0]} -> {pair[1]}: worst path {delay:.2f} ns with setup, "
                  f"over every bound of the pair")
            fail(pair)

    print(f"timing: {len(clocks)} clocks, {len(crossings)} crossings, {len(transfers)} transfers, "
          f"{len(failed)} failures")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
