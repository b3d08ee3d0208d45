"""Nets across each overflowed gcell edge, and cells in a window, grouped by unit."""

import argparse
import collections
import csv
import re
import sys

from layout_cells import classify, read_netlist_names

EPSILON = 1e-3


def read_tsv(path):
    with open(path) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def nearest_units(path, fanout_limit=64):
    """Give each cell of the synthesized netlist without a unit in its name the unit of the nearest cell that has one."""
    text = open(path).read()
    cell_nets = {}
    for match in re.finditer(r"^\s*(\S+_ASAP7_75t_\S+|fakeram\S*)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.M | re.S):
        nets = re.findall(r"\.\w+\(\s*(\\\S+\s|[^()\s]+)\s*\)", match.group(3))
        cell_nets[match.group(2).lstrip("\\")] = [net.strip() for net in nets]
    net_cells = collections.defaultdict(list)
    for cell, nets in cell_nets.items():
        for net in nets:
            net_cells[net].append(cell)
    units = {}
    frontier = []
    for cell in cell_nets:
        match = re.match(r"^(u_[A-Za-z0-9_]+)[./]", cell)
        if match:
            units[cell] = match.group(1)
            frontier.append(cell)
    while frontier:
        following = []
        for cell in frontier:
            for net in cell_nets[cell]:
                if len(net_cells[net]) > fanout_limit:
                    continue
                for other in net_cells[net]:
                    if other not in units:
                        units[other] = units[cell]
                        following.append(other)
        frontier = following
    return units


UNITS = {}


def end_label(ends):
    """Name the group of a net from the units and ports at its ends."""
    parts = set()
    for end in ends.split(","):
        if not end:
            continue
        if end.startswith("port:"):
            port = end[5:]
            if port.startswith(("pt_in", "pt_out")):
                parts.add("pass-through pins")
            elif port.startswith(("desc_", "smp_")):
                parts.add("north input pins")
            elif port == "scan_en":
                parts.add("scan enable")
            elif port in ("core_clk", "cfg_clk"):
                parts.add("clock")
            else:
                parts.add("port " + port)
        elif end.startswith("cell:"):
            parts.add(UNITS.get(end[5:].replace("\\", ""), "flow cell"))
        else:
            parts.add(end)
    return parts


def net_group(row):
    drivers = end_label(row["drivers"])
    loads = end_label(row["loads"])
    if row["signal"] == "CLOCK" or "clock" in drivers:
        return "clock"
    if "scan enable" in drivers:
        return "scan enable"
    return " > ".join(["+".join(sorted(drivers)) or "?", "+".join(sorted(loads)) or "?"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="output folder of overflow.tcl")
    parser.add_argument("netlist", help="synthesized netlist, to tell its cells from the flow's")
    parser.add_argument("--window", nargs=4, type=float, required=True)
    parser.add_argument("--band", nargs=2, type=float, required=True)
    args = parser.parse_args()

    gcells = read_tsv(f"{args.folder}/overflow_gcells.tsv")
    guides = read_tsv(f"{args.folder}/window_guides.tsv")
    cells = read_tsv(f"{args.folder}/window_cells.tsv")
    synthesized = read_netlist_names(args.netlist)
    UNITS.update(nearest_units(args.netlist))
    if not gcells:
        sys.exit("overflow_nets: no overflowed gcell")
    print(f"overflow_nets: {len(gcells)} gcells, {len(guides)} guides, {len(cells)} cells", file=sys.stderr)

    by_layer = collections.defaultdict(list)
    for row in guides:
        by_layer[row["layer"]].append(row)

    # Find the nets that cross the east edge of each gcell on its layer, or the north edge on a vertical layer
    edge_totals = collections.Counter()
    edge_overflow = collections.Counter()
    band_cells = 0
    print("layer  gcell (um)                  cap use  band  nets across the edge by group")
    for gcell in gcells:
        x0, y0, x1, y1 = (float(gcell[key]) for key in ("x0_um", "y0_um", "x1_um", "y1_um"))
        horizontal = gcell["direction"] == "HORIZONTAL"
        crossing = {}
        for row in by_layer[gcell["layer"]]:
            gx0, gy0, gx1, gy1 = (float(row[key]) for key in ("x0_um", "y0_um", "x1_um", "y1_um"))
            if horizontal:
                inside = gy0 <= y0 + EPSILON and gy1 >= y1 - EPSILON and gx0 <= x0 + EPSILON and gx1 > x1 + EPSILON
            else:
                inside = gx0 <= x0 + EPSILON and gx1 >= x1 - EPSILON and gy0 <= y0 + EPSILON and gy1 > y1 + EPSILON
            if inside:
                crossing[row["net"]] = net_group(row)
        groups = collections.Counter(crossing.values())
        in_band = args.band[0] <= (y0 + y1) / 2 < args.band[1]
        band_cells += in_band
        overflow = float(gcell["usage"]) - float(gcell["capacity"])
        for group, number in groups.items():
            edge_totals[group] += number
            edge_overflow[group] += number * overflow / max(1, len(crossing))
        listed = ", ".join(f"{group} {number}" for group, number in groups.most_common())
        print(f"{gcell['layer']:<5} ({x0:6.2f},{y0:6.2f})-({x1:6.2f},{y1:6.2f}) {gcell['capacity']:>4} "
              f"{gcell['usage']:>3}  {'yes' if in_band else 'no ':<4}  {len(crossing)}: {listed}")
    print(f"overflowed gcells in the band: {band_cells} of {len(gcells)}")
    print()
    print("group of nets                                          crossings  share of overflow")
    for group, number in edge_totals.most_common():
        print(f"{group:<54} {number:>9} {edge_overflow[group]:>10.1f}")

    # Group the cells of the window by unit and kind
    wx0, wy0, wx1, wy1 = args.window
    table = collections.defaultdict(lambda: [0, 0.0])
    band_table = collections.defaultdict(lambda: [0, 0.0])
    for row in cells:
        x = float(row["x_um"])
        y = float(row["y_um"])
        if not (wx0 <= x < wx1 and wy0 <= y < wy1):
            continue
        name = row["instance"].replace("\\", "")
        kind = classify(name, row["master"], "CORE", synthesized)
        if row["unit"]:
            unit = row["unit"]
        elif name in UNITS:
            unit = UNITS[name]
        else:
            ends = end_label(row["drivers"]) | end_label(row["loads"])
            units = sorted(end for end in ends if end.startswith("u_") or end in ("pass-through pins",
                                                                                  "north input pins"))
            unit = "+".join(units) if units else "+".join(sorted(ends)) or "?"
        if re.search(r"u_passthru\.(first|out)_", name) or re.search(r"u_input\.(orig|pred)_port|u_input\.desc_data",
                                                                            name):
            kind = "port register"
        key = (unit, kind)
        table[key][0] += 1
        table[key][1] += float(row["area_um2"])
        if args.band[0] <= y < args.band[1]:
            band_table[key][0] += 1
            band_table[key][1] += float(row["area_um2"])
    print()
    print(f"cells in x {wx0} to {wx1} um, y {wy0} to {wy1} um (band: y {args.band[0]} to {args.band[1]} um)")
    print(f"{'unit':<40} {'kind':<14} {'cells':>6} {'um2':>8} {'band':>6} {'band um2':>8}")
    total = [0, 0.0, 0, 0.0]
    for key, (number, area) in sorted(table.items(), key=lambda item: -item[1][1]):
        band_number, band_area = band_table.get(key, [0, 0.0])
        total = [total[0] + number, total[1] + area, total[2] + band_number, total[3] + band_area]
        if area >= 1.0:
            print(f"{key[0][:40]:<40} {key[1]:<14} {number:>6} {area:>8.2f} {band_number:>6} {band_area:>8.2f}")
    print(f"{'all':<40} {'':<14} {total[0]:>6} {total[1]:>8.2f} {total[2]:>6} {total[3]:>8.2f}")


if __name__ == "__main__":
    main()
