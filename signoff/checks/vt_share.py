#!/usr/bin/env python3
# Threshold voltage share

import argparse
import re
import sys
from collections import Counter

SLVT_LIMIT_PCT = 32.0

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
CELL_NAME = re.compile(r"^[A-Za-z0-9]+_ASAP7_75t_(L|R|SL)$")
PHYSICAL_CELL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACRO_CELL = re.compile(r"^fakeram")


class Unreadable(Exception):
    pass


def def_masters(path):
    with open(path) as handle:
        text = handle.read()

    # Cut out the components section
    found = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not found:
        raise Unreadable(f"{path}: no COMPONENTS section")
    declared = int(found.group(1))

    # Take the master that follows each instance name
    masters = []
    for statement in found.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise Unreadable(f"{path}: unreadable component '{' '.join(words[:4])}'")
        masters.append(words[2])

    if len(masters) != declared:
        raise Unreadable(f"{path}: {declared} components declared, {len(masters)} read")
    return masters


def verilog_masters(path):
    with open(path) as handle:
        text = handle.read()

    # Drop comments, then take every statement that instantiates a cell
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    if not re.search(r"\bendmodule\b", text):
        raise Unreadable(f"{path}: no complete module")
    masters = []
    for statement in text.split(";"):
        found = re.match(r"\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", statement)
        if found and found.group(1) not in ("module", "input", "output", "inout", "wire", "assign", "reg", "logic"):
            masters.append(found.group(1))
    if not masters:
        raise Unreadable(f"{path}: no cell instances")
    return masters


def main():
    parser = argparse.ArgumentParser(description="Count cells by threshold voltage and hold SLVT to its share.")
    parser.add_argument("layout", help="final DEF, or a flat Verilog netlist")
    parser.add_argument("--limit", type=float, default=SLVT_LIMIT_PCT, help="largest SLVT share in percent")
    options = parser.parse_args()

    print(f"vt_share: reading {options.layout}", flush=True)
    try:
        if options.layout.endswith(".def"):
            masters = def_masters(options.layout)
        else:
            masters = verilog_masters(options.layout)
    except (OSError, Unreadable) as error:
        print(f"vt_share: ERROR {error}")
        return 2

    # Sort the cells by flavour
    counts = Counter()
    left_out = Counter()
    unknown = Counter()
    for master in masters:
        flavour = CELL_NAME.match(master)
        if PHYSICAL_CELL.match(master):
            left_out["fill, tap and decap"] += 1
        elif MACRO_CELL.match(master):
            left_out["memory macros"] += 1
        elif flavour:
            counts[FLAVOURS[flavour.group(1)]] += 1
        else:
            unknown[master] += 1

    if unknown:
        for master, number in unknown.most_common():
            print(f"vt_share: ERROR cell {master} ({number}) has no known flavour")
        return 2

    # Report the shares
    total = sum(counts.values())
    if total == 0:
        print("vt_share: ERROR no standard cells found")
        return 2
    for kind, number in sorted(left_out.items()):
        print(f"vt_share: left out {number} cells ({kind})")
    for flavour in ("LVT", "RVT", "SLVT"):
        print(f"vt_share: {flavour:4} {counts[flavour]:7d} cells {100.0 * counts[flavour] / total:6.2f}%")
    print(f"vt_share: total {total} cells")

    share = 100.0 * counts["SLVT"] / total
    if share > options.limit:
        print(f"vt_share: FAIL SLVT share {share:.2f}% is over {options.limit:.1f}%")
        return 1
    print(f"vt_share: PASS SLVT share {share:.2f}% is within {options.limit:.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
