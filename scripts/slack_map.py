#!/usr/bin/env python3
# Every failing endpoint of one clock in a routed seed, grouped by register
#
# nextpnr prints one critical path per clock. Its detailed JSON report also
# holds the worst arrival time at every net endpoint, so we list every
# flip-flop, RAM and multiplier input of the clock that arrives after the
# period, grouped by the register it belongs to, and a run's fixes can all
# go into the next run. Reset (LSR) inputs are listed apart, because the
# asynchronous reset trees arrive there with no setup requirement. Times
# are arrivals: a flip-flop input has no setup time in nextpnr's ECP5
# model, but a block RAM input has (0.13 ns seen), which the report gives
# only for the critical path, so a RAM input that arrives just inside the
# period can still fail.
import argparse
import collections
import json
import re
import sys


def parse():
    parser = argparse.ArgumentParser()
    parser.add_argument("seed", help="seed folder with report.json")
    parser.add_argument("--clock", default="clk_core")
    parser.add_argument("--mhz", type=float, default=112.5)
    parser.add_argument("--top", type=int, default=40, help="groups to print")
    parser.add_argument("--netlist", help="synthesized JSON netlist, for the RTL line of each register")
    return parser.parse_args()


def register(cell):
    """The RTL register a mapped cell came from, as far as its name says."""
    name = re.sub(r"^u_chip\.", "", cell)
    name = re.split(r"_TRELLIS_|_LUT4_|_CCU2C_|\$", name)[0]
    return re.sub(r"\.(\d+)\.(\d+)$", "", name)


def main():
    args = parse()
    report = json.load(open(args.seed + "/report.json"))
    nets = report.get("detailed_net_timings")
    if not nets:
        raise SystemExit("slack_map: report.json has no detailed_net_timings")
    event = "posedge $glbnet$" + args.clock
    period = 1000.0 / args.mhz

    # an RTL name for each flip-flop, from the netlist's name of its output bit
    register_name = {}
    if args.netlist:
        for module in json.load(open(args.netlist))["modules"].values():
            if not module.get("attributes", {}).get("top"):
                continue
            bit_name = {}
            for name, info in module["netnames"].items():
                if info.get("hide_name"):
                    continue
                for index, bit in enumerate(info["bits"]):
                    label = name if len(info["bits"]) == 1 else "%s[%d]" % (name, index)
                    if bit not in bit_name or len(label) < len(bit_name[bit]):
                        bit_name[bit] = label
            for name, cell in module["cells"].items():
                output = cell["connections"].get("Q")
                label = register(name)
                if cell["type"] == "TRELLIS_FF" and output and output[0] in bit_name:
                    clean = re.sub(r"^u_chip\.", "", bit_name[output[0]])
                    if not re.search(r"_TRELLIS_|_LUT4_|_CCU2C_|\$", clean):
                        label = clean
                parts = cell.get("attributes", {}).get("src", "").split("|")
                where = next((part for part in parts if "rtl/" in part), "")
                if where:
                    label += " (%s)" % re.sub(r"^.*?rtl/(.*?)\.sv:(\d+).*$", r"\1:\2", where)
                register_name[name] = label

    arrival = {}
    driver = {}
    for net in nets:
        for end in net["endpoints"]:
            if end["event"] != event or net["event"] != event:
                continue
            key = (end["cell"], end["port"])
            if end["delay"][1] > arrival.get(key, -1.0):
                arrival[key] = end["delay"][1]
                driver[key] = net["driver"]
    if not arrival:
        raise SystemExit("slack_map: no %s endpoint in report.json" % args.clock)

    # nextpnr's own worst path must be among the endpoints found here
    # nextpnr's own worst path must end at an endpoint found here, with the
    # same arrival, and no endpoint may arrive later than that path ends
    reported = None
    for path in report["critical_paths"]:
        if path["from"] == event and path["to"] == event:
            reported = sum(step["delay"] for step in path["path"])
            setup = sum(step["delay"] for step in path["path"] if step["type"] == "setup")
            sink = path["path"][-1]["to"]
    if reported is None:
        raise SystemExit("slack_map: no %s critical path in report.json" % args.clock)
    data = {k: v for k, v in arrival.items() if k[1] != "LSR"}
    worst = max(data.values())
    print("%s at %.1f MHz (%.3f ns): worst data arrival %.2f ns, nextpnr's critical path %.2f ns"
          " (%.2f ns of it setup)" % (args.clock, args.mhz, period, worst, reported, setup))
    end = arrival.get((sink["cell"], sink["port"]))
    if end is None or abs(end - (reported - setup)) > 0.05:
        raise SystemExit("slack_map: nextpnr's critical path ends at %s.%s, not found here with its arrival"
                         % (sink["cell"], sink["port"]))
    if worst > reported + 0.05:
        raise SystemExit("slack_map: an endpoint arrives after nextpnr's critical path ends")

    for title, keep in (("data inputs", lambda port: port != "LSR"), ("reset inputs", lambda port: port == "LSR")):
        groups = collections.defaultdict(list)
        for (cell, port), time in arrival.items():
            if keep(port) and time > period:
                name = re.sub(r"\[\d+\]( |$)", r"\1", register_name.get(cell, register(cell)))
                groups[name].append((time, port, register(driver[(cell, port)])))
        total = sum(len(v) for v in groups.values())
        print("\n%s after the period: %d in %d registers" % (title, total, len(groups)))
        ranked = sorted(groups.items(), key=lambda g: -max(g[1])[0])
        for name, ends in ranked[:args.top]:
            time, port, source = max(ends)
            ports = ",".join(sorted(set(p for _, p, _ in ends)))
            print("  %6.2f ns %4d  %-64s %-8s from %s" % (time, len(ends), name[:64], ports, source[:50]))
        if len(ranked) > args.top:
            print("  ... %d more registers" % (len(ranked) - args.top))
    return 0


if __name__ == "__main__":
    sys.exit(main())
