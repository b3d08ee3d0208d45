"""Routed wires of a DEF that cross cut lines, counted by layer and unit."""

import argparse
import collections
import re
import sys

from overflow_nets import nearest_units

PITCH = {"M2": 0.039, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]


def read_nets(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    body = text[text.index("\nNETS "):text.index("\nEND NETS")]
    nets = []
    for entry in body.split(";\n")[1:]:
        header = re.match(r"\s*-\s+(\S+)(.*?)(\+|$)", entry, re.S)
        if not header:
            continue
        name = header.group(1).replace("\\", "")
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
        use = re.search(r"\+ USE (\w+)", entry)
        segments = []
        for statement in re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]:
            words = statement.split()
            if not words or words[0] not in PITCH:
                continue
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", statement.split("RECT")[0])
            if len(points) < 2:
                continue
            x, y = float(points[0][0]), float(points[0][1])
            for px, py in points[1:]:
                nx = x if px == "*" else float(px)
                ny = y if py == "*" else float(py)
                segments.append((words[0], x / units, y / units, nx / units, ny / units))
                x, y = nx, ny
        nets.append((name, [(inst.replace("\\", ""), pin) for inst, pin in pins],
                     use.group(1) if use else "SIGNAL", segments))
    return nets


def unit_group(connections, units):
    """Name a net's group from the units of its cells and its ports."""
    found = set()
    for inst, pin in connections:
        if inst == "PIN":
            if pin.startswith(("pt_in", "pt_out")):
                found.add("pass-through")
            elif pin.startswith(("desc_", "smp_")):
                found.add("north pins")
            elif pin.startswith(("coef_", "rec_", "cfg_", "scan_", "core_")):
                found.add("south pins")
            continue
        match = re.match(r"^(u_[A-Za-z0-9_]+)[./]", inst)
        if match:
            found.add(match.group(1))
        elif inst in units:
            found.add(units[inst])
    if "pass-through" in found or "u_passthru" in found:
        return "u_passthru"
    banks = {unit for unit in found if re.match(r"u_(fwd|inv)_bank|u_(resid|pred)_mem", unit)}
    if banks:
        return "memories"
    if not found:
        return "flow buffers"
    return "+".join(sorted(found))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("netlist", help="synthesized netlist, for the units of flattened cells")
    parser.add_argument("--margin", nargs=4, type=float, help="core x0 y0 x1 y1 in um: wire length outside it")
    parser.add_argument("--cut", action="append", default=[],
                        help="NAME,x|y,POSITION,FROM,TO: a vertical (x) or horizontal (y) cut line")
    args = parser.parse_args()

    units = nearest_units(args.netlist)
    nets = read_nets(args.def_file)
    print(f"def_cuts: {len(nets)} nets read", file=sys.stderr)

    # Sum the wire length that lies between the core and each die edge
    if args.margin:
        x0, y0, x1, y1 = args.margin
        length = collections.defaultdict(collections.Counter)
        by_unit = collections.defaultdict(collections.Counter)
        for net_name, connections, use, wires in nets:
            if use in ("POWER", "GROUND"):
                continue
            group = "clock" if use == "CLOCK" else unit_group(connections, units)
            for layer, ax, ay, bx, by in wires:
                for edge, outside in (("south", max(ay, by) <= y0), ("north", min(ay, by) >= y1),
                                      ("west", max(ax, bx) <= x0), ("east", min(ax, bx) >= x1)):
                    if outside:
                        length[edge][layer] += abs(bx - ax) + abs(by - ay)
                        by_unit[edge][group] += abs(bx - ax) + abs(by - ay)
        for edge in ("north", "south", "west", "east"):
            listed = ", ".join(f"{layer} {length[edge][layer]:.1f}" for layer in LAYERS if length[edge][layer])
            units_listed = ", ".join(f"{group} {value:.0f}" for group, value in by_unit[edge].most_common(4))
            print(f"margin {edge}: wire inside the margin (um) {listed or 'none'}; by unit {units_listed}")

    for cut in args.cut:
        name, axis, position, start, end = cut.split(",")
        position, start, end = float(position), float(start), float(end)
        segments = collections.Counter()
        net_sets = collections.defaultdict(set)
        groups = collections.defaultdict(collections.Counter)
        for net_name, connections, use, wires in nets:
            if use in ("POWER", "GROUND"):
                continue
            group = "clock" if use == "CLOCK" else unit_group(connections, units)
            for layer, x0, y0, x1, y1 in wires:
                if axis == "x":
                    across = min(x0, x1) < position < max(x0, x1) and start <= y0 <= end and y0 == y1
                else:
                    across = min(y0, y1) < position < max(y0, y1) and start <= x0 <= end and x0 == x1
                if across:
                    segments[layer] += 1
                    if net_name not in net_sets[layer]:
                        net_sets[layer].add(net_name)
                        groups[layer][group] += 1
        length = end - start
        print(f"cut {name}: {axis} = {position} um, from {start} to {end} um ({length:.2f} um)")
        print(f"  {'layer':<6} {'tracks':>6} {'wires':>6} {'nets':>5} {'used':>6}  nets by unit")
        all_nets = set()
        for layer in LAYERS:
            tracks = int(length / PITCH[layer])
            all_nets |= net_sets[layer]
            listed = ", ".join(f"{group} {count}" for group, count in groups[layer].most_common(6))
            print(f"  {layer:<6} {tracks:>6} {segments[layer]:>6} {len(net_sets[layer]):>5} "
                  f"{100.0 * segments[layer] / tracks:>5.1f}%  {listed}")
        print(f"  all    {'':>6} {sum(segments.values()):>6} {len(all_nets):>5}")


if __name__ == "__main__":
    main()
