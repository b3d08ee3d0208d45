#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import collections
import os
import re
import sys

Component = collections.namedtuple("Component", "name master status x y orient")
Pin = collections.namedtuple("Pin", "name direction layer x y box")


def read_settings(path):
    settings = {}
    pattern = re.compile(r"^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$")
    with open(path) as text:
        for line in text:
            match = pattern.match(line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lef(paths):
    """Size, class and pins of every macro in the LEF files."""
    masters = {}
    for path in paths:
        name = None
        pin = None
        layer = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "size": (0.0, 0.0), "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    masters[name]["pins"][pin] = {"direction": "", "rects": []}
                elif words[0] == "DIRECTION" and pin is not None:
                    masters[name]["pins"][pin]["direction"] = words[1]
                elif words[0] == "LAYER" and pin is not None:
                    layer = words[1]
                elif words[0] == "RECT" and pin is not None:
                    box = tuple(float(value) for value in words[1:5])
                    masters[name]["pins"][pin]["rects"].append((layer, box))
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return masters


def read_technology(paths):
    """Layers in their order from the substrate up, and the layers of each fixed via."""
    layers = []
    vias = {}
    for path in paths:
        block = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if block is None and words[0] == "LAYER" and len(words) == 2:
                    block = ("layer", words[1])
                    if words[1] not in layers:
                        layers.append(words[1])
                elif block is None and words[0] == "VIA" and len(words) >= 2:
                    block = ("via", words[1])
                    vias[words[1]] = set()
                elif block is None and words[0] in ("MACRO", "VIARULE", "SITE", "NONDEFAULTRULE") and len(words) >= 2:
                    block = ("other", words[1])
                elif block is None and words[0] == "PROPERTYDEFINITIONS":
                    block = ("other", "PROPERTYDEFINITIONS")
                elif block is not None and words[0] == "END" and len(words) == 2 and words[1] == block[1]:
                    block = None
                elif block is not None and block[0] == "via" and words[0] == "LAYER":
                    vias[block[1]].add(words[1].rstrip(";"))
    return layers, vias


def plain(name):
    return name.replace("\\", "")


ROUTE_LAYER = re.compile(r"(?:\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)|\bNEW)\s+(\S+)")
ROUTE_START = re.compile(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\s")
VIA_USE = re.compile(r"\)\s+(?:MASK\s+\d+\s+)?([A-Za-z_][^\s()]*)")
ROUTE_WORDS = {"NEW", "RECT", "VIRTUAL", "MASK", "ROUTED", "FIXED", "COVER", "NOSHIELD"}


def route_layers(statement, via_layers):
    """Every layer that a net's wires and vias touch, and the names of vias that no LEF or DEF defines."""
    start = ROUTE_START.search(statement)
    if not start:
        return set(), set()
    route = statement[start.start():]
    layers = set(ROUTE_LAYER.findall(route))
    unknown = set()
    for via in VIA_USE.findall(route):
        if via in ROUTE_WORDS:
            continue
        if via in via_layers:
            layers |= via_layers[via]
        else:
            unknown.add(via)
    return layers, unknown


def read_def(path, technology_vias):
    """The parts of a DEF that the checks need, in database units."""
    design = {"rows": [], "tracks": [], "components": {}, "pins": {}, "nets": {}, "signal_layers": {},
              "routed_nets": 0, "unknown_vias": set(), "special_layers": collections.defaultdict(set),
              "supply_nets": set()}
    with open(path) as text:
        content = text.read()
    design["units"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", content).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", content)
    design["die"] = tuple(int(value) for value in die.groups())
    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", content, re.M):
        x, y, count, height, step, _ = (int(value) for value in row.groups())
        design["rows"].append((x, y, x + count * step))
    for track in re.finditer(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", content, re.M):
        axis, start, count, step, layer = track.groups()
        design["tracks"].append((axis, int(start), int(count), int(step), layer))

    # vias that the DEF defines, by their layers
    via_layers = {name: set(layers) for name, layers in technology_vias.items()}
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", content, re.M | re.S)
    for statement in (section.group(1) if section else "").split(";"):
        name = re.match(r"\s*-\s+(\S+)", statement)
        if not name:
            continue
        layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", statement)
        found = set(layers.groups()) if layers else set(re.findall(r"\+ (?:RECT|POLYGON) (\S+)", statement))
        via_layers[name.group(1)] = found

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", content, re.M | re.S).group(1)
    for statement in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          statement, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"][plain(name)] = Component(plain(name), master, status, int(x), int(y), orient)
        elif statement.strip().startswith("-"):
            words = statement.split()
            design["components"][plain(words[1])] = Component(plain(words[1]), words[2], "UNPLACED", 0, 0, "N")

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", content, re.M | re.S).group(1)
    for statement in section.split(";"):
        name = re.search(r"-\s+(\S+)", statement)
        if not name or "+ SPECIAL" in statement:
            continue
        direction = re.search(r"\+ DIRECTION (\S+)", statement)
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if layer and place:
            x, y = int(place.group(1)), int(place.group(2))
            rect = [int(value) for value in layer.groups()[1:]]
            if place.group(3) not in ("N", "FN"):
                raise SystemExit(f"FAIL def: pin {name.group(1)} turned {place.group(3)}, which this check does not read")
            box = (x + rect[0], y + rect[1], x + rect[2], y + rect[3])
            design["pins"][plain(name.group(1))] = Pin(plain(name.group(1)), direction.group(1) if direction else "",
                                                       layer.group(1), x, y, box)
        else:
            design["pins"][plain(name.group(1))] = Pin(plain(name.group(1)), "", "", None, None, None)

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", content, re.M | re.S)
    for statement in (section.group(1) if section else "").split(";"):
        name = re.match(r"\s*-\s+(\S+)", statement)
        if not name:
            continue
        head = statement.split("+")[0]
        terminals = [(plain(first), plain(second)) for first, second in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        design["nets"][plain(name.group(1))] = terminals
        layers, unknown = route_layers(statement, via_layers)
        design["unknown_vias"] |= unknown
        if layers:
            design["routed_nets"] += 1
        for layer in layers:
            design["signal_layers"].setdefault(layer, []).append(plain(name.group(1)))

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", content, re.M | re.S)
    for statement in (section.group(1) if section else "").split(";"):
        name = re.match(r"\s*-\s+(\S+)", statement)
        if not name:
            continue
        if re.search(r"\+\s*USE\s+(POWER|GROUND)", statement):
            design["supply_nets"].add(plain(name.group(1)))
        layers, unknown = route_layers(statement, via_layers)
        design["unknown_vias"] |= unknown
        for layer in layers:
            design["special_layers"][layer].add(plain(name.group(1)))
    return design


class Report:
    def __init__(self):
        self.failures = 0

    def item(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)
        if not passed:
            self.failures += 1


def component_box(component, masters, units):
    width, height = masters[component.master]["size"]
    if component.orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component.x, component.y, component.x + round(width * units), component.y + round(height * units))


def wrapped(components, wrapper):
    for name, component in components.items():
        if re.search(rf"(^|[./]){wrapper}[./]u_macro$", name):
            return component
    return None


def main():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = [os.path.join(platform, name) for name in (
        "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
        "asap7sc7p5t_28_R_1x_220121a.lef", "fakeram_256x64.lef", "fakeram7_128x64.lef")]
    parser = argparse.ArgumentParser(description="Hold a placed layout to the floorplan and scan targets.")
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("--lef", action="append", help="technology, cell and macro LEF files; default the kit's")
    parser.add_argument("--routed", action="store_true",
                        help="the DEF is routed, so that it must hold signal wires for the layer check to judge")
    parser.add_argument("--settings", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "settings.mk"),
                        help="the layout settings; default flow/settings.mk")
    parser.add_argument("--part", default=os.environ.get("TQR_PART", "mission"),
                        help="the part whose outline and plan figures apply: mission (default) or compact")
    arguments = parser.parse_args()
    arguments.lef = arguments.lef or lefs

    report = Report()
    settings = read_settings(arguments.settings)
    part_path = os.path.join(os.path.dirname(os.path.abspath(arguments.settings)), f"part_{arguments.part}.mk")
    if not os.path.exists(part_path):
        print(f"FAIL settings: no file {part_path} for the part {arguments.part}", flush=True)
        return 1
    settings.update(read_settings(part_path))
    print(f"part {arguments.part}: {part_path}", flush=True)
    print(f"reading {arguments.def_file}", flush=True)
    masters = read_lef(arguments.lef)
    layer_order, technology_vias = read_technology(arguments.lef)
    design = read_def(arguments.def_file, technology_vias)
    units = design["units"]
    components = design["components"]
    pins = design["pins"]
    nets = design["nets"]
    micron = float(units)

    missing = sorted({component.master for component in components.values()} - set(masters))
    if missing:
        print(f"FAIL lef: no LEF for {', '.join(missing[:5])}", flush=True)
        return 1

    # core, taken as the rows' extent
    core = (min(row[0] for row in design["rows"]), min(row[1] for row in design["rows"]),
            max(row[2] for row in design["rows"]), max(row[1] for row in design["rows"]) + 270 * units // 1000)
    core_width = (core[2] - core[0]) / micron
    core_height = (core[3] - core[1]) / micron
    core_area = core_width * core_height
    report.item("outline", abs(core_width - core_height) <= 0.6,
                f"core {core_width:.2f} x {core_height:.2f} um")

    # utilization of cells and macros over the core
    cell_area = 0.0
    macro_area = 0.0
    for component in components.values():
        master = masters[component.master]
        area = master["size"][0] * master["size"][1]
        if master["class"].startswith("BLOCK"):
            macro_area += area
        elif not re.search(r"WELLTAP|ENDCAP|SPACER", master["class"]) and not re.match(r"(FILLER|DECAP)", component.master):
            cell_area += area
    utilization = 100.0 * (cell_area + macro_area) / core_area
    floor = float(settings["TQR_PLAN_UTILIZATION"]) - 2.0
    ceiling = float(settings["TQR_UTILIZATION_CEILING"])

    # density of the cells in the core outside the macros and their halos, each halo clipped to the core
    halo_um = float(settings["TQR_MACRO_HALO"])
    covered = 0.0
    placed_cells = 0
    for component in components.values():
        master = masters[component.master]
        if master["class"].startswith("BLOCK"):
            box = component_box(component, masters, units)
            x0 = max(box[0] / micron - halo_um, core[0] / micron)
            y0 = max(box[1] / micron - halo_um, core[1] / micron)
            x1 = min(box[2] / micron + halo_um, core[2] / micron)
            y1 = min(box[3] / micron + halo_um, core[3] / micron)
            covered += max(0.0, x1 - x0) * max(0.0, y1 - y0)
        elif not re.search(r"WELLTAP|ENDCAP|SPACER", master["class"]) and not re.match(r"(FILLER|DECAP)", component.master):
            placed_cells += 1
    density = 100.0 * cell_area / (core_area - covered)
    report.item("utilization", floor <= utilization <= ceiling,
                f"{utilization:.1f}% ({cell_area:.0f} um2 cells, {macro_area:.0f} um2 macros, core {core_area:.0f} um2), "
                f"allowed {floor:.0f}% to {ceiling:.0f}%; {placed_cells} cells without taps and fill; "
                f"density {density:.1f}% in the {core_area - covered:.0f} um2 outside macros and halos")

    # macros: places, orientations, grid and tracks
    halo = float(settings["TQR_MACRO_HALO"]) * micron
    band = float(settings["TQR_BAND_HEIGHT"]) * micron
    channel = float(settings["TQR_CHANNEL_WIDTH"]) * micron
    middle_x = (core[0] + core[2]) / 2
    middle_y = (core[1] + core[3]) / 2
    plan = {"u_resid_mem": "FN", "u_pred_mem": "N"}
    for bank in range(4):
        plan[f"u_fwd_bank{bank}"] = "FN"
        plan[f"u_inv_bank{bank}"] = "N"
    boxes = {}
    for wrapper, orient in plan.items():
        macro = wrapped(components, wrapper)
        if macro is None:
            report.item(f"macro {wrapper}", False, "not found")
            continue
        boxes[wrapper] = component_box(macro, masters, units)
        report.item(f"macro {wrapper} orientation", macro.orient == orient,
                    f"{macro.orient} (planned {orient}), {macro.status}")
        grid = units // 1000
        report.item(f"macro {wrapper} grid", macro.x % grid == 0 and macro.y % grid == 0 and macro.status in ("FIXED", "FIRM"),
                    f"at {macro.x / micron:.3f} {macro.y / micron:.3f}")
        m4 = [track for track in design["tracks"] if track[0] == "Y" and track[4] == "M4"]
        off_track = 0
        for pin in masters[macro.master]["pins"].values():
            for layer, rect in pin["rects"]:
                if layer == "M4" and pin["direction"] in ("INPUT", "OUTPUT") and m4:
                    centre = macro.y + round((rect[1] + rect[3]) / 2 * units)
                    if (centre - m4[0][1]) % m4[0][3] != 0:
                        off_track += 1
        report.item(f"macro {wrapper} tracks", bool(m4) and off_track == 0, f"{off_track} signal pins off the M4 tracks")
        report.item(f"macro {wrapper} band", boxes[wrapper][3] <= core[3] - band,
                    f"top {boxes[wrapper][3] / micron:.2f} um, band from {(core[3] - band) / micron:.2f} um")
    if len(boxes) == len(plan):
        forward = [boxes[f"u_fwd_bank{bank}"] for bank in range(4)]
        inverse = [boxes[f"u_inv_bank{bank}"] for bank in range(4)]
        column = all(box[2] == forward[0][2] for box in forward) and all(box[0] == inverse[0][0] for box in inverse)
        stacked = all(forward[bank][1] > forward[bank + 1][1] for bank in range(3))
        gap = (inverse[0][0] - forward[0][2]) / micron
        report.item("channel", column and stacked and forward[0][2] < middle_x < inverse[0][0] and gap >= channel / micron - 0.06,
                    f"{gap:.2f} um between the bank columns (planned {channel / micron:.2f} um)")
        resid = boxes["u_resid_mem"]
        report.item("residual macro", resid[0] == core[0] and (resid[1] + resid[3]) / 2 > middle_y,
                    f"at {resid[0] / micron:.2f} {resid[1] / micron:.2f} um, planned at the west edge in the north half")
        pred = boxes["u_pred_mem"]
        report.item("prediction macro", core[2] - pred[2] < 0.06 * micron and pred[1] == core[1],
                    f"at {pred[0] / micron:.2f} {pred[1] / micron:.2f} um, planned in the south-east corner")

    # keep-outs: after legalization no cell in a macro halo, and before it no cell centre inside a macro
    rows = {row[1]: row for row in design["rows"]}
    legal = all(component.y in rows and (component.x - rows[component.y][0]) % 54 == 0
                for component in components.values()
                if component.status == "PLACED" and not masters[component.master]["class"].startswith("BLOCK"))
    reach = halo if legal else 0
    intruders = []
    for component in components.values():
        master = masters[component.master]
        if master["class"].startswith("BLOCK") or component.status == "UNPLACED":
            continue
        box = component_box(component, masters, units)
        centre_x = (box[0] + box[2]) / 2
        centre_y = (box[1] + box[3]) / 2
        for wrapper, macro in boxes.items():
            if macro[0] - reach < centre_x < macro[2] + reach and macro[1] - reach < centre_y < macro[3] + reach:
                intruders.append(component.name)
    report.item("keep-outs", not intruders,
                f"{len(intruders)} cells within {reach / micron:.2f} um of a macro "
                f"({'legalized' if legal else 'global placement, macros alone'}) {' '.join(intruders[:3])}")

    # pins by edge, span and layer
    die = design["die"]
    width = die[2] - die[0]
    vertical = {"M3", "M5", "M7"}
    horizontal = {"M2", "M4", "M6"}
    rules = [
        (r"^(desc_|smp_)", "north", die[0] + 0.15 * width, die[2] - 0.15 * width),
        (r"^coef_", "south", die[0] + width / 3, die[0] + 2 * width / 3),
        (r"^rec_", "south", die[0] + 2 * width / 3, die[2]),
        (r"^(cfg_|scan_|core_rst_n$)", "south", die[0], die[0] + width / 3),
        (r"^core_clk$", "south", die[0] + width / 2 - 0.01 * width, die[0] + width / 2 + 0.01 * width),
        (r"^pt_in_", "west", core[3] - band - 0.5 * micron, core[3]),
        (r"^pt_out_", "east", core[3] - band - 0.5 * micron, core[3]),
    ]
    misplaced = []
    for pin in pins.values():
        rule = next((rule for rule in rules if re.search(rule[0], pin.name)), None)
        if rule is None or pin.x is None:
            misplaced.append(f"{pin.name} (no rule or no place)")
            continue
        _, edge, low, high = rule
        sides = {"north": pin.box[3] == die[3], "south": pin.box[1] == die[1], "west": pin.box[0] == die[0],
                 "east": pin.box[2] == die[2]}
        along = pin.x if edge in ("north", "south") else pin.y
        layers = vertical if edge in ("north", "south") else horizontal
        if not sides[edge] or not low <= along <= high or pin.layer not in layers:
            misplaced.append(f"{pin.name} ({pin.layer} at {pin.x / micron:.2f} {pin.y / micron:.2f})")
    report.item("pins", not misplaced, f"{len(pins)} pins, {len(misplaced)} off their edge, span or layer "
                f"{' '.join(misplaced[:4])}")

    # connectivity for the traces below
    direction = {}
    for component in components.values():
        for pin_name, pin in masters[component.master]["pins"].items():
            direction[(component.name, pin_name)] = pin["direction"]
    net_of = {}
    for net, terminals in nets.items():
        for terminal in terminals:
            net_of[terminal] = net

    def single_input(component):
        master = component.master
        return re.match(r"(BUF|INV|HB|CKINV)", master) is not None

    def driver(net):
        for terminal in nets.get(net, []):
            if terminal[0] == "PIN":
                if pins.get(terminal[1]) and pins[terminal[1]].direction == "INPUT":
                    return terminal
            elif direction.get(terminal) == "OUTPUT":
                return terminal
        return None

    def source(net, through_gates):
        for _ in range(64):
            terminal = driver(net)
            if terminal is None or terminal[0] == "PIN":
                return terminal
            component = components[terminal[0]]
            if through_gates and component.master.startswith("ICG"):
                net = net_of.get((component.name, "CLK"))
            elif single_input(component):
                net = net_of.get((component.name, "A"))
            else:
                return terminal
        return None

    def loads(net):
        found = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for terminal in nets.get(current, []):
                if terminal[0] == "PIN":
                    if pins.get(terminal[1]) and pins[terminal[1]].direction == "OUTPUT":
                        found.append(terminal)
                elif direction.get(terminal) == "INPUT":
                    component = components[terminal[0]]
                    if single_input(component):
                        output = net_of.get((component.name, "Y"))
                        if output:
                            pending.append(output)
                    else:
                        found.append(terminal)
        return found

    # port registers near their pins
    reach = float(settings["TQR_PORT_REGISTER_REACH"]) * micron
    far = []
    counted = 0
    largest = 0.0
    for pin in pins.values():
        if pin.x is None or re.match(r"^(scan_|core_clk|cfg_clk|core_rst_n|cfg_rst_n)", pin.name):
            continue
        net = net_of.get(("PIN", pin.name))
        registers = []
        if pin.direction == "INPUT":
            registers = [terminal[0] for terminal in loads(net) if terminal[0] != "PIN" and terminal[1] == "D"
                         and components[terminal[0]].master.startswith("SDFH")]
        else:
            terminal = source(net, False)
            if terminal and terminal[0] != "PIN" and components[terminal[0]].master.startswith("SDFH"):
                registers = [terminal[0]]
        for register in registers:
            box = component_box(components[register], masters, units)
            distance = abs((box[0] + box[2]) / 2 - pin.x) + abs((box[1] + box[3]) / 2 - pin.y)
            counted += 1
            largest = max(largest, distance / micron)
            if distance > reach:
                far.append(f"{pin.name}->{register} {distance / micron:.1f} um")
    report.item("port registers", counted > 0 and not far,
                f"{counted} registers, the farthest {largest:.1f} um from its pin, {len(far)} beyond "
                f"{reach / micron:.0f} um {' '.join(far[:3])}")

    # Spare cells carry a prefix, take every input from their group's tie cell and leave every output open. Their
    # flops stay out of the chains and out of the coverage below, because the clock of each is tied low until a
    # metal-only change puts it to use.
    prefix = settings["TQR_SPARE_PREFIX"]
    spares = sorted(name for name in components if name.startswith(prefix))
    ties = [name for name in spares if components[name].master.startswith("TIE")]
    misused = []
    for name in spares:
        for pin_name, pin in masters[components[name].master]["pins"].items():
            net = net_of.get((name, pin_name))
            if pin["direction"] == "INPUT":
                terminal = driver(net) if net else None
                if terminal is None or terminal[0] not in ties:
                    misused.append(f"{name}/{pin_name}")
            elif pin["direction"] == "OUTPUT" and name not in ties and net is not None and len(nets[net]) > 1:
                misused.append(f"{name}/{pin_name}")
    spare_flops = {name for name in spares if components[name].master.startswith("SDFH")}
    wanted_groups = int(settings["TQR_SPARE_GROUPS"])
    report.item("spare cells", len(ties) == wanted_groups and not misused,
                f"{len(spares)} cells named {prefix}*, {len(ties)} tie cells (groups; the part takes {wanted_groups}), "
                f"{len(spare_flops)} flops, "
                f"{len(misused)} pins not tied or in use {' '.join(misused[:3])}")

    # scan chains from scan_in to scan_out
    flops = {name for name, component in components.items()
             if component.master.startswith("SDFH") and name not in spare_flops}
    plain_flops = [name for name, component in components.items() if re.match(r"DFF|DHL|DLL", component.master)]
    report.item("scan flops", not plain_flops and bool(flops),
                f"{len(flops)} scan flops, {len(plain_flops)} flops without scan {' '.join(plain_flops[:3])}")
    chained = set()
    chain_count = int(settings["TQR_SCAN_CHAINS"])
    limit = int(settings["TQR_SCAN_CHAIN_LIMIT"])
    for chain in range(chain_count):
        start = f"scan_in[{chain}]"
        members = []
        net = net_of.get(("PIN", start))
        ending = None
        while net is not None and len(members) <= len(flops):
            scan_loads = [terminal for terminal in loads(net)
                          if (terminal[0] == "PIN" and terminal[1].startswith("scan_out")) or terminal[1] == "SI"]
            if len(scan_loads) != 1:
                break
            terminal = scan_loads[0]
            if terminal[0] == "PIN":
                ending = terminal[1]
                break
            members.append(terminal[0])
            net = net_of.get((terminal[0], "QN"))
        clocks = set()
        for member in members:
            clock = source(net_of.get((member, "CLK")), True)
            clocks.add(clock[1] if clock and clock[0] == "PIN" else "unknown")
        expected = "cfg_clk" if chain == 0 else "core_clk"
        chained.update(members)
        report.item(f"scan chain {chain}",
                    ending == f"scan_out[{chain}]" and 0 < len(members) <= limit and clocks == {expected},
                    f"{len(members)} flops on {' '.join(sorted(clocks)) or 'no clock'}, ends at {ending}")
    report.item("scan coverage", chained == flops, f"{len(flops - chained)} scan flops outside the chains")

    # Signal wires, vias and pins stay on M1 to M7, and the layers above carry only the supplies
    top = "M7"
    lowest = "M1"
    if top not in layer_order or lowest not in layer_order:
        print(f"FAIL lef: no layer {top} or {lowest} in the technology LEF", flush=True)
        return 1
    signal_range = layer_order[layer_order.index(lowest):layer_order.index(top) + 1]
    settings_top = settings.get("MAX_ROUTING_LAYER")
    settings_low = settings.get("MIN_ROUTING_LAYER")
    settings_ok = settings_top in signal_range and settings_low in signal_range
    outside = {layer: nets for layer, nets in design["signal_layers"].items() if layer not in signal_range}
    outside_pins = [pin.name for pin in pins.values() if pin.layer and pin.layer not in signal_range]
    used = [layer for layer in layer_order if layer in design["signal_layers"] and not layer.startswith("V")]
    detail = ", ".join(f"{layer} ({len(nets)} {'net' if len(nets) == 1 else 'nets'}, {' '.join(nets[:2])})"
                       for layer, nets in sorted(outside.items()))
    unknown = sorted(design["unknown_vias"])
    report.item("routing layers", settings_ok and not outside and not outside_pins and not unknown,
                f"settings route signals on {settings_low} to {settings_top}, signal wires and vias touch "
                f"{' '.join(used) or 'no layer'}, outside {lowest} to {top}: {detail or 'none'}, "
                f"pins outside: {' '.join(outside_pins[:3]) or 'none'}, "
                f"vias of no known layer: {' '.join(unknown[:3]) or 'none'}")

    upper = [layer for layer in layer_order if layer in design["special_layers"] and layer not in signal_range]
    strangers = sorted({name for layer in upper for name in design["special_layers"][layer]} - design["supply_nets"])
    report.item("supply layers", not strangers,
                f"above {top}: " + ", ".join(f"{layer} {' '.join(sorted(design['special_layers'][layer]))}"
                                              for layer in upper if not layer.startswith("V"))
                + f", other special nets there: {' '.join(strangers[:3]) or 'none'}")

    if arguments.routed:
        report.item("routed nets", design["routed_nets"] > 0,
                    f"{design['routed_nets']} of {len(nets)} signal nets carry wires")

    print(f"{'FAIL' if report.failures else 'PASS'}: {report.failures} items failed", flush=True)
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
