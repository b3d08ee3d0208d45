"""Standard cell count, area and SLVT share of a synthesized netlist."""

import argparse
import collections
import re

from layout_cells import read_sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    sizes, kinds = read_sizes(args.lef)
    count = collections.Counter()
    area = collections.Counter()
    for line in open(args.netlist):
        match = re.match(r"^\s*(\S+_ASAP7_75t_(L|SL|R)|fakeram\S*)\s+(\\\S+|\S+)\s*\(", line)
        if not match:
            continue
        master = match.group(1)
        flavour = match.group(2) or "macro"
        width, height = sizes[master]
        count[flavour] += 1
        area[flavour] += width * height
    cells = sum(number for flavour, number in count.items() if flavour != "macro")
    cell_area = sum(value for flavour, value in area.items() if flavour != "macro")
    print(f"{args.netlist}: {cells} standard cells, {cell_area:.1f} um2; macros {count['macro']}, "
          f"{area['macro']:.1f} um2; SLVT {count['SL']} cells ({100.0 * count['SL'] / cells:.2f}%), "
          f"{area['SL']:.1f} um2 ({100.0 * area['SL'] / cell_area:.2f}% of the area)")


if __name__ == "__main__":
    main()
