#!/usr/bin/env python3
"""Wire demand of a placement written by placement_dump.py.

Prints the driver-to-load distance summed by net group (indices and cell
suffixes taken out of the net names), then the demand per row when each
net's length is spread over its bounding box, and with a row given, the
groups whose demand crosses that row.

usage: wirelength.py placement.json [row]
"""
import collections
import json
import re
import sys


def group(name):
    name = re.sub(r"\[\d+\]", "[]", name)
    name = re.sub(r"\$.*", "", name)
    return re.sub(r"(_TRELLIS_FF|_LUT4|_CCU2C|_MULT18X18D|_DP16KD|_TRELLIS_DPR16X4|_DI|_Q|_Z).*", "", name)


def main():
    placement = json.load(open(sys.argv[1]))
    cells, nets = placement["cells"], placement["nets"]
    groups = collections.defaultdict(lambda: [0, 0])
    rows = collections.defaultdict(float)
    crossing = collections.Counter()
    row = int(sys.argv[2]) if len(sys.argv) > 2 else None
    total = 0
    for name, (driver, _, users) in nets.items():
        if name == "clk" or "PACKER" in name or driver not in cells:
            continue
        points = [cells[driver][:2]] + [cells[u][:2] for u, _ in users if u in cells]
        for x, y in points[1:]:
            distance = abs(x - points[0][0]) + abs(y - points[0][1])
            total += distance
            entry = groups[(cells[driver][3], group(name))]
            entry[0] += 1
            entry[1] += distance
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        width, height = max(xs) - min(xs) + 1, max(ys) - min(ys) + 1
        if width + height > 2:
            for y in range(min(ys), max(ys) + 1):
                rows[y] += (width + height - 2) / height
            if row is not None and min(ys) <= row <= max(ys):
                crossing[(cells[driver][3], group(name))] += (width + height - 2) / height
    print("total distance", total)
    for (kind, name), (arcs, distance) in sorted(groups.items(), key=lambda kv: -kv[1][1])[:30]:
        print("%8d %6d arcs mean %5.1f  %-12s %s" % (distance, arcs, distance / arcs, kind, name))
    columns = 1 + max(c[0] for c in cells.values())
    print("mean demand per row")
    for y in sorted(rows):
        print("y=%2d %6.1f" % (y, rows[y] / columns))
    if row is not None:
        print("crossing row %d: %.0f" % (row, sum(crossing.values())))
        for (kind, name), demand in crossing.most_common(12):
            print("%8.0f  %-12s %s" % (demand, kind, name))


if __name__ == "__main__":
    main()
