#!/usr/bin/env python3
"""Turn nextpnr's placed design into the input of the routing run.

usage: route_input.py PLACED_JSON OUT_JSON [NAME=VALUE ...]

Each NAME=VALUE becomes a nextpnr setting of the routing run. A setting
stored in the design overrides the command line, so this is the only way
to route with settings other than the placer's. Every PLL keeps its
placed site, because the packer that runs again on load places PLLs by
their input pin and otherwise gives one of them a site that another holds.
"""
import json
import sys


def main(argv):
    if len(argv) < 3 or any("=" not in item for item in argv[3:]):
        print("usage: route_input.py PLACED_JSON OUT_JSON [NAME=VALUE ...]")
        return 2
    design = json.load(open(argv[1]))
    tops = [module for module in design["modules"].values() if "settings" in module]
    if len(tops) != 1:
        print(f"route_input: {argv[1]} has {len(tops)} modules with settings, 1 expected")
        return 1
    top = tops[0]
    if top["settings"].get("place") is None:
        print(f"route_input: {argv[1]} is not placed")
        return 1

    for item in argv[3:]:
        name, value = item.split("=", 1)
        top["settings"][name] = value

    plls = 0
    for name, cell in top["cells"].items():
        if cell["type"] != "EHXPLLL":
            continue
        site = cell["attributes"].get("NEXTPNR_BEL")
        if not site:
            print(f"route_input: PLL {name} has no placed site")
            return 1
        cell["attributes"]["BEL"] = site
        plls += 1
    if plls == 0:
        print(f"route_input: no PLL in {argv[1]}")
        return 1

    json.dump(design, open(argv[2], "w"))
    settings = ", ".join(argv[3:]) or "none"
    print(f"route_input: {plls} PLLs kept at their sites, settings {settings}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
