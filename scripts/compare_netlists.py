#!/usr/bin/env python3
"""Compare two yosys JSON netlists without their source-line attributes.

Exits 0 when the netlists are identical once every `src` attribute is
dropped, 1 when they differ, and 2 when a file cannot be read. A change of
RTL whose netlist compares identical leaves every place-and-route result of
the other netlist standing, because nextpnr reads nothing else of it.
"""
import json
import sys


def canonical(path):
    with open(path) as handle:
        design = json.load(handle)
    for module in design.get("modules", {}).values():
        module.get("attributes", {}).pop("src", None)
        for group in ("cells", "netnames", "ports"):
            for item in module.get(group, {}).values():
                item.get("attributes", {}).pop("src", None)
    return design


def main(argv):
    if len(argv) != 3:
        print("usage: compare_netlists.py A.json B.json")
        return 2
    try:
        first, second = canonical(argv[1]), canonical(argv[2])
    except (OSError, ValueError) as error:
        print(f"compare_netlists: {error}")
        return 2
    for name in sorted(set(first["modules"]) | set(second["modules"])):
        a = first["modules"].get(name)
        b = second["modules"].get(name)
        if a is None or b is None:
            print(f"module {name}: only in {'the second' if a is None else 'the first'} netlist")
            continue
        cells_a, cells_b = a.get("cells", {}), b.get("cells", {})
        if cells_a != cells_b:
            changed = sum(1 for k in set(cells_a) & set(cells_b) if cells_a[k] != cells_b[k])
            print(f"module {name}: {len(cells_a)} and {len(cells_b)} cells, "
                  f"{len(set(cells_a) ^ set(cells_b))} in one only, {changed} changed")
    if json.dumps(first, sort_keys=True) == json.dumps(second, sort_keys=True):
        print("netlists identical without src attributes")
        return 0
    print("netlists differ")
    return 1


if __name__ == "__main__":
    sys.exit(main(sys.argv))
