"""Placed cells of a layout by kind, from its DEF, the kit's LEF and the synthesized netlist."""

import argparse
import collections
import re
import sys

KINDS = [
    "synthesized",
    "repair",
    "hold",
    "port buffer",
    "clock tree",
    "tie",
    "spare",
    "tap",
]


def read_sizes(paths):
    sizes = {}
    kinds = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "CLASS":
                kinds[macro] = words[1]
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, kinds


def read_components(path):
    text = open(path).read()
    body = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    components = []
    for entry in body.split(";")[1:]:
        match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        if not match:
            continue
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        x = y = None
        if place:
            x = int(place.group(2)) / units
            y = int(place.group(3)) / units
        components.append((match.group(1).replace("\\", ""), match.group(2), x, y))
    return components, die


def read_netlist_names(path):
    names = set()
    pattern = re.compile(r"^\s*(\S+_ASAP7_75t_\S+|fakeram\S*)\s+(\\\S+|\S+)\s*\(")
    for line in open(path):
        match = pattern.match(line)
        if match:
            names.add(match.group(2).lstrip("\\"))
    return names


PATTERNS = [
    ("spare", r"^spare_"),
    ("tap", r"^(TAP_|PHY_EDGE_ROW_)"),
    ("hold", r"^hold\d+$"),
    ("port buffer", r"^(input|output)\d+$"),
    ("clock tree", r"^clkbuf_"),
    ("repair", r"^(rebuffer|remap|load_slew)\d+$"),
]


def classify(name, master, kind, synthesized):
    if master.startswith(("FILLER", "DECAP")):
        return "fill"
    if kind.startswith("BLOCK"):
        return "macro"
    if name in synthesized:
        return "synthesized"
    for label, pattern in PATTERNS:
        if re.match(pattern, name):
            return label
    if master.startswith(("TIELO", "TIEHI")):
        return "tie"
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--prefixes", action="store_true")
    parser.add_argument("--window", nargs=4, type=float)
    parser.add_argument("--tsv")
    args = parser.parse_args()

    sizes, lef_kinds = read_sizes(args.lef)
    components, die = read_components(args.def_file)
    synthesized = read_netlist_names(args.netlist)
    print(f"cells: {len(components)} components, {len(synthesized)} synthesized instances", file=sys.stderr)

    count = collections.Counter()
    area = collections.Counter()
    slvt = collections.Counter()
    unknown = collections.Counter()
    missing = set()
    placed_names = set()
    rows = []
    for name, master, x, y in components:
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        kind = classify(name, master, lef_kinds.get(master, "CORE"), synthesized)
        if args.window and x is not None:
            x0, y0, x1, y1 = args.window
            centre_x = x + width / 2
            centre_y = y + height / 2
            if not (x0 <= centre_x < x1 and y0 <= centre_y < y1):
                continue
        placed_names.add(name)
        count[kind] += 1
        area[kind] += width * height
        if master.endswith("_SL"):
            slvt[kind] += width * height
        if kind == "other":
            unknown[re.sub(r"\d+", "N", name)] += 1
        rows.append((name, master, kind, x, y, width * height))
    if missing:
        sys.exit(f"cells: masters without a size: {sorted(missing)[:10]}")

    if args.tsv:
        with open(args.tsv, "w") as out:
            out.write("instance\tmaster\tkind\tx_um\ty_um\tarea_um2\n")
            for name, master, kind, x, y, cell_area in rows:
                out.write(f"{name}\t{master}\t{kind}\t{x}\t{y}\t{cell_area:.5f}\n")

    lost = len(synthesized - placed_names) if not args.window else 0
    print(f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um")
    print(f"{'kind':<14} {'cells':>7} {'area_um2':>10} {'slvt_um2':>9}")
    total_count = total_area = 0
    for kind in KINDS + ["other"]:
        if count[kind] or kind in KINDS:
            print(f"{kind:<14} {count[kind]:>7} {area[kind]:>10.2f} {slvt[kind]:>9.2f}")
            total_count += count[kind]
            total_area += area[kind]
    print(f"{'standard':<14} {total_count:>7} {total_area:>10.2f}")
    print(f"{'fill, decap':<14} {count['fill']:>7} {area['fill']:>10.2f}")
    print(f"{'macro':<14} {count['macro']:>7} {area['macro']:>10.2f}")
    print(f"synthesized instances not in the layout: {lost}")
    if args.prefixes or unknown:
        for pattern, number in unknown.most_common(40):
            print(f"other name {pattern}: {number}")


if __name__ == "__main__":
    main()
