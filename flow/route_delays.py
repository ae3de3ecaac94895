# nextpnr --post-route script: routed arrival at every flop reset from each source that reaches it
import json
import os
import shutil
import traceback

output = os.environ.get("RESET_DELAYS", "reset_delays.json")


# Cell delays come from the Trellis timing database of the speed grade,
# which nextpnr's own chip database is built from, because its Python
# interface gives route delays only. The worst of the three corners is the
# figure nextpnr reports as the maximum.
def cell_delays(speed):
    root = os.path.join(os.path.dirname(os.path.dirname(os.path.realpath(shutil.which("ecppack")))),
                        "share", "trellis", "database", "ECP5", "timing", f"speed_{speed}", "cells.json")
    with open(root) as handle:
        slice_paths = json.load(handle)["SLOGICB"]
    clock_to_q = {}
    lut = {}
    for entry in slice_paths:
        if entry["type"] != "IOPath":
            continue
        if entry["from_pin"] == "CLK" and entry["to_pin"] in ("Q0", "Q1"):
            clock_to_q[entry["to_pin"]] = max(entry["rising"] + entry["falling"])
        elif entry["to_pin"] in ("F0", "F1") and entry["from_pin"][0] in "ABCD":
            lut[entry["from_pin"][0]] = max(lut.get(entry["from_pin"][0], 0), *entry["rising"], *entry["falling"])
    if len(clock_to_q) != 2 or len(lut) != 4:
        raise ValueError(f"{root}: no clock-to-output or LUT delays of SLOGICB")
    return max(clock_to_q.values()), lut, root


def clock_of(cell):
    net = cell.ports["CLK"].net if "CLK" in cell.ports else None
    if net is None:
        return None, None
    edge = "negedge" if "CLKMUX" in cell.params and str(cell.params["CLKMUX"]) == "INV" else "posedge"
    return str(net.name), edge


def sink_delays(net):
    key = str(net.name)
    # nextpnr's port iterators cannot be handed to a comprehension
    if key not in routed:
        delays = {}
        for user in net.users:
            if user.cell is not None:
                delays[(str(user.cell.name), str(user.port))] = ctx.getNetinfoRouteDelay(net, user)
        routed[key] = delays
    return routed[key]


# Every source that reaches the driver's output, with its arrival there in
# ps and the cells on the way. A source is a flop output or, where no flop
# launches the signal, the pin or PLL output it comes from.
def sources(net):
    key = str(net.name)
    if key in arrivals:
        return arrivals[key]
    arrivals[key] = {}
    driver = net.driver
    found = {}
    if driver.cell is None:
        found[f"net {key}"] = {"clock": None, "edge": None, "arrival": 0, "through": [], "unsupported": None}
    elif driver.cell.type == "TRELLIS_FF" and str(driver.port) == "Q":
        clock, edge = clock_of(driver.cell)
        # a clock off the global network arrives late at the launching flop
        launch = sink_delays(driver.cell.ports["CLK"].net)[(str(driver.cell.name), "CLK")] if clock else 0
        found[str(driver.cell.name)] = {"clock": clock, "edge": edge, "arrival": launch + clock_to_q,
                                        "through": [], "unsupported": None}
    elif driver.cell.type == "TRELLIS_COMB" and str(driver.port) == "F" \
            and ("MODE" not in driver.cell.params or str(driver.cell.params["MODE"]) == "LOGIC"):
        for pin in "ABCD":
            port = driver.cell.ports[pin] if pin in driver.cell.ports else None
            if port is None or port.net is None or str(port.net.name).startswith("$PACKER"):
                continue
            route = sink_delays(port.net)[(str(driver.cell.name), pin)]
            for name, source in sources(port.net).items():
                arrival = source["arrival"] + route + lut[pin]
                if name not in found or arrival > found[name]["arrival"]:
                    found[name] = dict(source, arrival=arrival, through=source["through"] + [str(driver.cell.name)])
    else:
        found[f"{driver.cell.name}.{driver.port}"] = {
            "clock": None, "edge": None, "arrival": 0, "through": [],
            "unsupported": None if driver.cell.type in ("TRELLIS_IO", "EHXPLLL") else str(driver.cell.type)}
    arrivals[key] = found
    return found


report = {"paths": [], "error": None}
try:
    clock_to_q, lut, report["timing_database"] = cell_delays(os.environ.get("SPEED_GRADE", "8"))
    report["clock_to_q_ps"] = clock_to_q
    report["lut_ps"] = lut
    routed = {}
    arrivals = {}

    # Asynchronous flop resets driven from another clock or from outside any
    # clock. A synchronous reset is an ordinary data input, which nextpnr
    # times itself.
    for name, cell in ctx.cells:
        if cell.type != "TRELLIS_FF" or "LSR" not in cell.ports or cell.ports["LSR"].net is None:
            continue
        if "SRMODE" not in cell.params or str(cell.params["SRMODE"]) != "ASYNC":
            continue
        net = cell.ports["LSR"].net
        if str(net.name).startswith("$PACKER"):
            continue
        clock, edge = clock_of(cell)
        for source_name, source in sources(net).items():
            if source["clock"] == clock and source["edge"] == edge:
                continue
            route = sink_delays(net)[(str(name), "LSR")]
            report["paths"].append({
                "sink": str(name), "sink_clock": clock, "sink_edge": edge,
                "source": source_name, "source_clock": source["clock"], "source_edge": source["edge"],
                "delay": round((source["arrival"] + route) / 1000.0, 3),
                "last_route": round(route / 1000.0, 3),
                "through": source["through"], "unsupported": source["unsupported"]})
except Exception:
    report["error"] = traceback.format_exc()

with open(output, "w") as handle:
    json.dump(report, handle, indent=1)
