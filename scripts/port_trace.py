#!/usr/bin/env python3
# usage: port_trace.py --ref RTL_DIR|--ref-bin SIM --new RTL_DIR|--new-bin SIM --out DIR [--vjobs N] "smoke --seed 1" ...
import argparse
import itertools
import json
import os
import re
import shlex
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

UNITS = ["bin_fetch", "group_sched", "band_ctrl", "binner", "clipper", "fig_decode", "vertex_cancel",
         "tx_build", "counter_bank", "table_loader", "msg_parse", "host_regs", "link_ctrl", "sram_queue",
         "cdc_handshake", "async_fifo"]


def rtl_sources(rtl):
    names = sorted(os.path.join(rtl, d, f) for d in os.listdir(rtl) if os.path.isdir(os.path.join(rtl, d))
                   for f in os.listdir(os.path.join(rtl, d)) if f.endswith(".sv"))
    first = os.path.join(rtl, "common", "d2db_pkg.sv")
    pkgs = [first] + [n for n in names if n.endswith("_pkg.sv") and n != first]
    skip = {os.path.join(rtl, "top", "d2db_top.sv"), os.path.join(rtl, "top", "ecp5_cells.sv")}
    return pkgs + [n for n in names if n not in pkgs and n not in skip]


def walk(node):
    if isinstance(node, dict):
        yield node
        for value in node.values():
            yield from walk(value)
    elif isinstance(node, list):
        for value in node:
            yield from walk(value)


def read_ports(rtl, work):
    """Output and clock ports of every unit, from slang's AST and yosys' JSON."""
    os.makedirs(work, exist_ok=True)
    tops = " ".join("--top " + u for u in UNITS)
    files = " ".join(rtl_sources(rtl) + [os.path.join(ROOT, "tb/prims/ecp5_prims.sv")])
    netlist = os.path.join(work, "units.json")
    with open(os.path.join(work, "ast.json"), "w") as ast_file:
        subprocess.run(["yosys", "-q", "-p", f"read_slang {files} {tops} --dump-ast; write_json {netlist}"],
                       stdout=ast_file, check=True)
    ast, _ = json.JSONDecoder().raw_decode(open(os.path.join(work, "ast.json")).read())
    widths = {name: {p: len(v["bits"]) for p, v in m["ports"].items()}
              for name, m in json.load(open(netlist))["modules"].items()}

    units = {}
    for node in walk(ast):
        if node.get("kind") != "InstanceBody" or node.get("name") not in UNITS:
            continue
        name = node["name"]
        outputs, clocks = [], []
        for member in node.get("members", []):
            if member.get("kind") != "Port":
                continue
            port = member["name"]
            dims = [(int(a), int(b)) for a, b in re.findall(r"\[(-?\d+):(-?\d+)\]", member["type"].split("$", 1)[1])] \
                if "$" in member["type"] else []
            count = 1
            for a, b in dims:
                count *= abs(a - b) + 1
            width = widths[name][port] // count
            if member["direction"] == "Out":
                outputs.append((port, width, dims))
            elif member["direction"] == "In" and width == 1 and not dims and re.search(r"(^clk|clk$)", port):
                clocks.append(port)
        units[name] = {"outputs": outputs, "clocks": clocks}
    missing = [u for u in UNITS if u not in units]
    if missing:
        sys.exit(f"port_trace: no module {', '.join(missing)} in {rtl}")
    json.dump(units, open(os.path.join(work, "ports.json"), "w"), indent=1)
    return units


def recorder(name, unit):
    """Recorder module and its bind statement for one unit."""
    outputs, clocks = unit["outputs"], unit["clocks"]
    params, ports, columns, binds = [], [], [], []
    for port, width, dims in outputs:
        unpacked = "".join(f" [{a}:{b}]" for a, b in dims)
        first = "".join(f"[{a}]" for a, _ in dims)
        params.append(f"parameter int W_{port} = {width}")
        ports.append(f"input logic [W_{port}-1:0] {port}{unpacked}")
        binds.append((f".W_{port}($bits({port}{first}))", f".{port}({port})"))
        for index in itertools.product(*[range(min(a, b), max(a, b) + 1) for a, b in dims]):
            columns.append(port + "".join(f"[{i}]" for i in index))
    ports = [f"input logic {c}" for c in clocks] + ports
    lines = [f"module port_trace_{name} #(", "  " + ",\n  ".join(params), ") (", "  " + ",\n  ".join(ports), ");", ""]
    lines.append(f"  localparam int W_ALL = {' + '.join(f'$bits({p})' for p, _, _ in outputs)};")
    values = "{" + ", ".join(columns) + "}"
    for clock in clocks:
        lines += ["",
                  f"  // {clock}",
                  f"  logic [W_ALL-1:0] last_{clock};",
                  f"  int unsigned cycle_{clock} = 0;",
                  f"  int fd_{clock};",
                  f"  string dir_{clock};",
                  "  initial begin",
                  f"    if (!$value$plusargs(\"port_trace=%s\", dir_{clock})) dir_{clock} = \".\";",
                  f"    fd_{clock} = $fopen($sformatf(\"%s/%m.{clock}\", dir_{clock}), \"w\");",
                  f"    $fwrite(fd_{clock}, \"# cycle {' '.join(columns)}\\n\");",
                  "  end",
                  f"  always @(posedge {clock}) begin",
                  f"    if (cycle_{clock} == 0 || {values} != last_{clock})",
                  f"      $fwrite(fd_{clock}, \"%0d{' %h' * len(columns)}\\n\", cycle_{clock}, {', '.join(columns)});",
                  f"    last_{clock} <= {values};",
                  f"    cycle_{clock} <= cycle_{clock} + 1;",
                  "  end",
                  f"  final $fclose(fd_{clock});"]
    lines += ["endmodule", ""]
    connections = [f".{c}({c})" for c in clocks] + [b[1] for b in binds]
    lines += [f"bind {name} port_trace_{name} #(", "  " + ",\n  ".join(b[0] for b in binds),
              ") u_port_trace (", "  " + ",\n  ".join(connections), ");", "", ""]
    return "\n".join(lines)


def build(label, rtl, out, vjobs):
    work = os.path.join(out, label)
    units = read_ports(rtl, work)
    sv = os.path.join(work, "port_trace.sv")
    with open(sv, "w") as f:
        f.write("".join(recorder(name, units[name]) for name in UNITS))
    print(f"port_trace: building {label} from {rtl}", flush=True)
    subprocess.run(["make", "-s", "-C", os.path.join(ROOT, "tb/top"), "trace", f"BUILD={work}", f"TRACE_RTL={rtl}",
                    f"TRACE_SV={sv}", f"VJOBS={vjobs}", f"MODEL_BUILD={os.path.join(out, 'model')}"], check=True)
    return os.path.join(work, "trace", "d2db_tb"), units


def read_trace(path):
    with open(path) as f:
        columns = f.readline().split()[2:]
        rows = [line.split() for line in f if line.strip()]
    return columns, [(int(r[0]), r[1:]) for r in rows]


def compare(ref_path, new_path):
    """None if equal, else (first cycle, signals, differing lines, port note)."""
    ref_columns, ref_rows = read_trace(ref_path)
    new_columns, new_rows = read_trace(new_path)
    common = [c for c in ref_columns if c in new_columns]
    note = ""
    if common != ref_columns or common != new_columns:
        note = (f" ports only in ref: {sorted(set(ref_columns) - set(common))},"
                f" only in new: {sorted(set(new_columns) - set(common))}")

    def project(columns, rows):
        picks = [columns.index(c) for c in common]
        kept = []
        for cycle, values in rows:
            values = tuple(values[i] for i in picks)
            if not kept or kept[-1][1] != values:
                kept.append((cycle, values))
        return kept

    ref, new = project(ref_columns, ref_rows), project(new_columns, new_rows)
    differing = len(set(ref) ^ set(new))
    if not differing:
        return None, note

    # first cycle at which the held values differ
    state = {"ref": None, "new": None}
    events = sorted([(c, "ref", v) for c, v in ref] + [(c, "new", v) for c, v in new])
    for cycle, group in itertools.groupby(events, key=lambda e: e[0]):
        for _, side, values in group:
            state[side] = values
        if state["ref"] != state["new"]:
            a = state["ref"] or ("-",) * len(common)
            b = state["new"] or ("-",) * len(common)
            signals = [f"{c} {x}/{y}" for c, x, y in zip(common, a, b) if x != y]
            return (cycle, signals, differing), note
    return (None, ["same values, different change cycles"], differing), note


def launch(label, sim, test, out):
    folder = os.path.join(out, "runs", re.sub(r"[^A-Za-z0-9]+", "_", test).strip("_"), label)
    os.makedirs(folder, exist_ok=True)
    for old in os.listdir(folder):
        os.remove(os.path.join(folder, old))
    log = folder + ".log"
    try:
        with open(log, "w") as f:
            process = subprocess.Popen([sim, "--test"] + shlex.split(test) + [f"+port_trace={folder}"],
                                       cwd=ROOT, stdout=f, stderr=subprocess.STDOUT)
    except OSError as e:
        return folder, log, f"could not start ({e})"
    return folder, log, process


def finish(log, process):
    if isinstance(process, str):
        return process
    code = process.wait()
    if code != 0 or not re.search(r"^PASS", open(log).read(), re.M):
        return f"test failed (exit {code}, log {log})"
    return None


def main():
    parser = argparse.ArgumentParser(description="Compare unit output ports cycle by cycle between two RTL trees.")
    parser.add_argument("--ref", help="reference rtl folder")
    parser.add_argument("--new", help="rtl folder under test")
    parser.add_argument("--ref-bin", help="reference testbench built with the recorders")
    parser.add_argument("--new-bin", help="testbench under test built with the recorders")
    parser.add_argument("--out", required=True, help="build and run folder")
    parser.add_argument("--vjobs", type=int, default=4)
    parser.add_argument("tests", nargs="+", help='test lines as in tests.list, e.g. "smoke --seed 1"')
    args = parser.parse_args()
    start = time.time()
    out = os.path.abspath(args.out)

    # binaries
    sims, ports = {}, {}
    for label, rtl, sim in (("ref", args.ref, args.ref_bin), ("new", args.new, args.new_bin)):
        if sim:
            sims[label] = os.path.abspath(sim)
        elif rtl:
            sims[label], ports[label] = build(label, os.path.abspath(rtl), out, args.vjobs)
        else:
            sys.exit(f"port_trace: give --{label} or --{label}-bin")
    print(f"port_trace: binaries ready after {time.time() - start:.0f} s", flush=True)

    # port lists
    failures = 0
    if len(ports) == 2:
        for name in UNITS:
            a = {p[0]: p[1:] for p in ports["ref"][name]["outputs"]}
            b = {p[0]: p[1:] for p in ports["new"][name]["outputs"]}
            if a != b:
                print(f"PORTS {name}: ref only {sorted(set(a) - set(b))}, new only {sorted(set(b) - set(a))}, "
                      f"changed {sorted(p for p in set(a) & set(b) if a[p] != b[p])}; common ports compared")
            if ports["ref"][name]["clocks"] != ports["new"][name]["clocks"]:
                print(f"PORTS {name}: clocks {ports['ref'][name]['clocks']} / {ports['new'][name]['clocks']}")

    # runs and comparison
    for test in args.tests:
        runs = {label: launch(label, sims[label], test, out) for label in ("ref", "new")}
        folders = {label: r[0] for label, r in runs.items()}
        for label, (_, log, process) in runs.items():
            error = finish(log, process)
            if error:
                print(f"FAIL {test}: {label} {error}")
                failures += 1
        if any(not os.listdir(f) for f in folders.values()):
            print(f"FAIL {test}: no trace files")
            failures += 1
            continue
        names = sorted(set(os.listdir(folders["ref"])) | set(os.listdir(folders["new"])))
        equal = 0
        for name in names:
            paths = [os.path.join(folders[label], name) for label in ("ref", "new")]
            missing = [label for label, p in zip(("ref", "new"), paths) if not os.path.exists(p)]
            if missing:
                print(f"FAIL {test}: {name} missing in {', '.join(missing)}")
                failures += 1
                continue
            result, note = compare(*paths)
            if result is None:
                equal += 1
                if note:
                    print(f"NOTE {test}: {name} equal on common ports;{note}")
                continue
            cycle, signals, differing = result
            print(f"DIFF {test}: {name} first at cycle {cycle}: {', '.join(signals[:6])}"
                  f"{' ...' if len(signals) > 6 else ''}; {differing} differing lines{note}")
            failures += 1
        print(f"{test}: {equal} of {len(names)} unit traces equal")

    print(f"port_trace: {'FAIL' if failures else 'PASS'}, {failures} problems, {time.time() - start:.0f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
