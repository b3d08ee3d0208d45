#!/usr/bin/env python3
# Block pins on the routing tracks

import argparse
import math
import re
import sys
from collections import defaultdict
from decimal import Decimal

# Count in half nanometres, so that every pin centre is a whole number of units.
UNITS_PER_UM = 2000
SLICES = 4


class Unreadable(Exception):
    pass


def units(path, text):
    try:
        value = Decimal(text) * UNITS_PER_UM
    except ArithmeticError:
        raise Unreadable(f"{path}: '{text}' is not a number")
    if value != value.to_integral_value():
        raise Unreadable(f"{path}: {text} um is off the {1000 / UNITS_PER_UM} nm grid of the check")
    return int(value)


def um(value):
    return f"{value / UNITS_PER_UM:.4f}".rstrip("0").rstrip(".")


def lcm(*values):
    result = 1
    for value in values:
        result = result * value // math.gcd(result, value)
    return result


# Kit files

# Track offset and pitch of every layer in x and y
def read_tracks(path):
    tracks = defaultdict(lambda: {"x": [], "y": []})
    pattern = re.compile(r"make_tracks\s+(\S+)\s+-x_offset\s+(\S+)\s+-x_pitch\s+(\S+)"
                         r"\s+-y_offset\s+(\S+)\s+-y_pitch\s+(\S+)")
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            match = pattern.fullmatch(text)
            if not match:
                raise Unreadable(f"{path}:{number}: unreadable line '{text}'")
            layer = match.group(1)
            tracks[layer]["x"].append((units(path, match.group(2)), units(path, match.group(3))))
            tracks[layer]["y"].append((units(path, match.group(4)), units(path, match.group(5))))
    if not tracks:
        raise Unreadable(f"{path}: no make_tracks commands")
    return dict(tracks)


def read_directions(path):
    with open(path) as handle:
        text = handle.read()
    directions = {}
    for match in re.finditer(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
        body = match.group(2)
        if not re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M):
            continue
        found = re.search(r"^\s*DIRECTION\s+(HORIZONTAL|VERTICAL)\s*;", body, re.M)
        if not found:
            raise Unreadable(f"{path}: routing layer {match.group(1)} has no direction")
        directions[match.group(1)] = found.group(1)
    if not directions:
        raise Unreadable(f"{path}: no routing layers")
    return directions


def read_site(path, name):
    with open(path) as handle:
        text = handle.read()
    match = re.search(rf"^SITE\s+{re.escape(name)}\s*$(.*?)^END\s+{re.escape(name)}\s*$", text, re.M | re.S)
    if not match:
        raise Unreadable(f"{path}: site {name} not found")
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", match.group(1), re.M)
    if not size:
        raise Unreadable(f"{path}: site {name} has no size")
    return units(path, size.group(1)), units(path, size.group(2))


# The block's abstract

def read_block(path):
    with open(path) as handle:
        text = handle.read()
    macros = re.findall(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S)
    if len(macros) != 1:
        raise Unreadable(f"{path}: {len(macros)} macros, one expected")
    name, body = macros[0]
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        raise Unreadable(f"{path}: macro {name} has no size")
    width, height = units(path, size.group(1)), units(path, size.group(2))

    # Every RECT of every signal pin
    pins = []
    count = 0
    for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        use = re.search(r"^\s*USE\s+(\S+)\s*;", pin_body, re.M)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        count += 1
        layer = None
        shapes = 0
        for line in pin_body.splitlines():
            words = line.replace(";", " ").split()
            if not words or words[0] in ("DIRECTION", "USE", "PORT", "END", "SHAPE"):
                continue
            if words[0] == "LAYER" and len(words) == 2:
                layer = words[1]
            elif words[0] == "RECT" and len(words) == 5 and layer is not None:
                x0, y0, x1, y1 = (units(path, word) for word in words[1:])
                pins.append({"pin": pin, "layer": layer, "rect": (x0, y0, x1, y1),
                             "edge": edge(x0, y0, x1, y1, width, height)})
                shapes += 1
            else:
                raise Unreadable(f"{path}: unreadable line '{line.strip()}' in pin {pin}")
        if shapes == 0:
            raise Unreadable(f"{path}: signal pin {pin} has no RECT")
    if not pins:
        raise Unreadable(f"{path}: no signal pins")
    return name, width, height, count, pins


def edge(x0, y0, x1, y1, width, height):
    if y1 == height:
        return "north"
    if y0 == 0:
        return "south"
    if x0 == 0:
        return "west"
    if x1 == width:
        return "east"
    return "inside"


# Track tests

# Pins whose centre line must lie on a track in x (vertical layers) or in y (horizontal layers)
class Axis:
    def __init__(self, name, pins, tracks, directions):
        self.name = name
        self.classes = defaultdict(list)
        self.layers = set()
        self.definitions = {}
        for pin in pins:
            layer = pin["layer"]
            if layer not in directions:
                raise Unreadable(f"pin {pin['pin']} is on {layer}, which is no routing layer of the kit")
            if (directions[layer] == "VERTICAL") != (name == "x"):
                continue
            if layer not in tracks:
                raise Unreadable(f"layer {layer} of pin {pin['pin']} has no tracks")
            x0, y0, x1, y1 = pin["rect"]
            twice_centre = x0 + x1 if name == "x" else y0 + y1
            if twice_centre % 2:
                raise Unreadable(f"pin {pin['pin']} has its centre off the check's grid")
            self.layers.add(layer)
            self.definitions[layer] = tracks[layer][name]
            self.classes[(layer, twice_centre // 2)].append(pin["pin"])
        self.period = lcm(*(pitch for layer in self.layers for _, pitch in self.definitions[layer]))

        # Pins that share a layer and a centre modulo the layer's pitches pass or fail together
        self.residues = set()
        for layer, centre in self.classes:
            layer_period = lcm(*(pitch for _, pitch in self.definitions[layer]))
            self.residues.add((layer, centre % layer_period))

    def distance(self, layer, position):
        return min(min((position - offset) % pitch, -(position - offset) % pitch)
                   for offset, pitch in self.definitions[layer])

    # Pins off track at a shift of the block, with their distance
    def misses(self, shift):
        found = []
        for (layer, centre), names in self.classes.items():
            distance = self.distance(layer, centre + shift)
            if distance:
                found.extend((name, layer, distance) for name in names)
        return found

    # Shifts within one period that keep every pin on its track, on the given grid
    def steps(self, grid=1):
        period = lcm(self.period, grid)
        shifts = [shift for shift in range(0, period, grid)
                  if not any(self.distance(layer, residue + shift) for layer, residue in self.residues)]
        return shifts, period


# Start and step of the shifts, which repeat with the period
def progression(shifts, period):
    if not shifts:
        return None
    step = period // len(shifts)
    if any(shift != shifts[0] + index * step for index, shift in enumerate(shifts)):
        return None
    return shifts[0], step


# Smallest pitch at or above the width that keeps every slice on the grid
def row_pitch(width, start, step):
    if start != 0:
        return None
    return -(-width // step) * step


def main():
    parser = argparse.ArgumentParser(description="Check a block's pins against the kit's routing tracks in a row")
    parser.add_argument("lef", help="abstract of the block")
    parser.add_argument("--tracks", required=True, help="the platform's make_tracks commands")
    parser.add_argument("--tech-lef", required=True, help="the kit's technology LEF, for the layer directions")
    parser.add_argument("--cell-lef", required=True, help="the kit's cell LEF, for the placement site")
    parser.add_argument("--site", default="asap7sc7p5t", help="placement site")
    parser.add_argument("--pitch", help="row pitch in um, by default the block's width")
    parser.add_argument("--y", default="0", help="y of the row in um")
    parser.add_argument("--on-sites", action="store_true", help="also fail a slice that is off the site grid")
    args = parser.parse_args()

    try:
        # Read the kit and the block
        tracks = read_tracks(args.tracks)
        directions = read_directions(args.tech_lef)
        site_width, site_height = read_site(args.cell_lef, args.site)
        name, width, height, pin_count, pins = read_block(args.lef)
        print(f"{args.lef}: block {name}, {um(width)} x {um(height)} um, {pin_count} signal pins, "
              f"{len(pins)} shapes")
        print(f"site {args.site}: {um(site_width)} x {um(site_height)} um")

        # List the pin layers of each edge
        layers = defaultdict(set)
        for pin in pins:
            layers[pin["edge"]].add(pin["layer"])
        for side in ("north", "south", "west", "east", "inside"):
            if side in layers:
                print(f"  {side} edge: {', '.join(sorted(layers[side]))}")

        # Find the placement steps with and without the site grid
        axes = {"x": Axis("x", pins, tracks, directions), "y": Axis("y", pins, tracks, directions)}
        grids = {}
        for axis_name, site in (("x", site_width), ("y", site_height)):
            axis = axes[axis_name]
            for label, grid in (("tracks", 1), ("tracks and sites", site)):
                shifts, period = axis.steps(grid)
                found = progression(shifts, period)
                if found is None:
                    print(f"  {axis_name} on {label}: no single step keeps every pin on its tracks "
                          f"({len(shifts)} shifts in {um(period)} um)")
                    grids[(axis_name, label)] = None
                    continue
                start, step = found
                grids[(axis_name, label)] = found
                layer_text = ", ".join(f"{layer} {um(axis.definitions[layer][0][1])}" for layer in sorted(axis.layers))
                print(f"  {axis_name} on {label}: every pin on its track at {axis_name} = {um(start)} + k * "
                      f"{um(step)} um ({layer_text or 'no pins'})")

        # See whether the abutted row stays on the grid
        for label in ("tracks", "tracks and sites"):
            found = grids[("x", label)]
            if found is None:
                continue
            start, step = found
            if width % step == 0 and start == 0:
                print(f"  abutted at {um(width)} um: every slice on {label}")
                continue
            pitch = row_pitch(width, start, step)
            if pitch is None:
                print(f"  abutted at {um(width)} um: off {label}, and the block's origin is off too")
            else:
                print(f"  abutted at {um(width)} um: off {label}; smallest pitch on {label} {um(pitch)} um, "
                      f"gap {um(pitch - width)} um between slices")

        # Check the block's own origin and the row positions
        pitch = units("--pitch", args.pitch) if args.pitch else width
        row_y = units("--y", args.y)
        positions = [("origin", 0, 0)] + [(f"slice {index}", index * pitch, row_y) for index in range(SLICES)]
        failures = []
        print(f"row of {SLICES} slices at a pitch of {um(pitch)} um, y = {um(row_y)} um")
        for label, x, y in positions:
            misses = axes["x"].misses(x) + axes["y"].misses(y)
            on_sites = x % site_width == 0 and y % site_height == 0
            sites_text = "on the site grid" if on_sites else "off the site grid"
            if not misses:
                print(f"  {label} at ({um(x)}, {um(y)}): every pin on its track, {sites_text}")
            else:
                worst = defaultdict(int)
                count = defaultdict(int)
                for _, layer, distance in misses:
                    worst[layer] = max(worst[layer], distance)
                    count[layer] += 1
                detail = ", ".join(f"{count[layer]} on {layer} up to {um(worst[layer])} um"
                                   for layer in sorted(count))
                print(f"  {label} at ({um(x)}, {um(y)}): {len(misses)} pins off track ({detail}), {sites_text}")
                failures.append(f"{label} at ({um(x)}, {um(y)}) has {len(misses)} pins off track ({detail})")
            if args.on_sites and not on_sites:
                failures.append(f"{label} at ({um(x)}, {um(y)}) is off the site grid")
    except (OSError, Unreadable) as error:
        print(f"pin tracks: can't check: {error}")
        return 1

    if failures:
        for failure in failures:
            print(f"MISS {failure}")
        print(f"pin tracks: {len(failures)} of the positions of {name} miss the tracks or sites")
        return 1
    print(f"pin tracks: every pin of {name} is on its track at the origin and at the {SLICES} row positions")
    return 0


if __name__ == "__main__":
    sys.exit(main())
