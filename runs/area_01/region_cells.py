"""Cell area and density of floorplan regions, by unit, from the table that layout_cells.py writes."""

import argparse
import collections
import csv
import re

from overflow_nets import nearest_units


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cells", help="table of layout_cells.py --tsv")
    parser.add_argument("netlist", help="synthesized netlist, for the units of flattened cells")
    parser.add_argument("--region", action="append", required=True, help="NAME,x0,y0,x1,y1 in um")
    parser.add_argument("--blocked", action="append", default=[], help="x0,y0,x1,y1 of a macro with its halo")
    args = parser.parse_args()

    units = nearest_units(args.netlist)
    blocked = [[float(value) for value in box.split(",")] for box in args.blocked]
    rows = list(csv.DictReader(open(args.cells), delimiter="\t"))

    for region in args.region:
        name, *box = region.split(",")
        x0, y0, x1, y1 = (float(value) for value in box)
        free = (x1 - x0) * (y1 - y0)
        for bx0, by0, bx1, by1 in blocked:
            free -= max(0.0, min(x1, bx1) - max(x0, bx0)) * max(0.0, min(y1, by1) - max(y0, by0))
        area = collections.Counter()
        total = 0.0
        for row in rows:
            if row["kind"] in ("fill", "macro") or row["x_um"] in ("None", ""):
                continue
            x = float(row["x_um"])
            y = float(row["y_um"])
            if not (x0 <= x < x1 and y0 <= y < y1):
                continue
            match = re.match(r"^(u_[A-Za-z0-9_]+)[./]", row["instance"])
            unit = match.group(1) if match else units.get(row["instance"], row["kind"])
            area[unit] += float(row["area_um2"])
            total += float(row["area_um2"])
        listed = ", ".join(f"{unit} {value:.0f}" for unit, value in area.most_common(6))
        print(f"{name:<16} {x1 - x0:7.2f} x {y1 - y0:6.2f} um, free {free:8.1f} um2, cells {total:7.1f} um2, "
              f"density {100.0 * total / free:5.1f}%  ({listed})")


if __name__ == "__main__":
    main()
