#!/usr/bin/env python3
# Clock latency and input hold from the Liberty views

import argparse
import bisect
import re
import sys
from decimal import Decimal

PARTS = {"mission's": "mission", "compact": "compact"}
CORNERS = ("SS", "FF")
CLOCKS = ("core_clk", "cfg_clk")

# The hold figures are taken at an ideal data edge, where every hold table of both parts is largest.
DATA_SLEW = 0.0

# Input groups of the hold table, keyed by the cell text of the notes
HOLD_GROUPS = {
    "``desc_*``": lambda port: port.startswith("desc_"),
    "``smp_*``": lambda port: port.startswith("smp_"),
    "``pt_in_*``": lambda port: port.startswith("pt_in_"),
    "``cfg_*``": lambda port: port.startswith("cfg_"),
    "``scan_in[23:1]``": lambda port: re.fullmatch(r"scan_in\[([1-9]|1\d|2[0-3])\]", port) is not None,
    "``scan_in[0]``": lambda port: port == "scan_in[0]",
}

SECTION = "Slices in a row"
SUBSECTION = "Latency and hold at the pin"
LATENCY_HEADER = ["part", "clock", "corner", "pin slew", "earliest", "latest", "latency"]
HOLD_HEADER = ["part", "inputs", "clock", "hold at SS", "set at SS by", "hold at FF", "set at FF by"]
SLEW_HEADER = ["clock", "corner", "pin slew"]


class Unreadable(Exception):
    pass


# Liberty reader

def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    with open(path) as handle:
        tokens = liberty_tokens(handle.read())
    root = Group("root", [])
    stack = [root]
    position = 0
    count = len(tokens)

    def take(expected=None):
        nonlocal position
        if position >= count:
            raise Unreadable(f"{path}: the file ends inside a group")
        token = tokens[position]
        if expected is not None and token != expected:
            raise Unreadable(f"{path}: '{expected}' expected, found '{token}' near token {position}")
        position += 1
        return token

    while position < count:
        name = take()
        if name == "}":
            if len(stack) == 1:
                raise Unreadable(f"{path}: unbalanced '}}' near token {position}")
            stack.pop()
            continue
        if name == ";":
            continue
        separator = take()

        # Simple attribute
        if separator == ":":
            value = take()
            if position < count and tokens[position] == ";":
                position += 1
            stack[-1].attributes[name] = value.strip('"')
            continue
        if separator != "(":
            raise Unreadable(f"{path}: unreadable statement at '{name} {separator}'")

        # Group or complex attribute
        args = []
        while True:
            token = take()
            if token == ")":
                break
            if token != ",":
                args.append(token.strip('"'))
        if position < count and tokens[position] == "{":
            position += 1
            group = Group(name, args)
            stack[-1].groups.append(group)
            stack.append(group)
        else:
            stack[-1].attributes.setdefault(name, []).append(args)
            if position < count and tokens[position] == ";":
                position += 1

    if len(stack) != 1:
        raise Unreadable(f"{path}: {len(stack) - 1} groups left open")
    return root


def numbers(path, text):
    try:
        return [float(value) for value in text.split(",")]
    except ValueError:
        raise Unreadable(f"{path}: unreadable numbers '{text[:60]}'")


class Liberty:
    def __init__(self, path):
        self.path = path
        root = parse_liberty(path)
        libraries = root.children("library")
        if len(libraries) != 1:
            raise Unreadable(f"{path}: {len(libraries)} library groups")
        library = libraries[0]
        self.templates = {group.args[0]: group for group in library.children("lu_table_template")}
        cells = library.children("cell")
        if len(cells) != 1:
            raise Unreadable(f"{path}: {len(cells)} cells, one expected")
        self.pins = {}
        for pin in cells[0].children("pin"):
            self.pins[pin.args[0]] = pin
        for bus in cells[0].children("bus"):
            for pin in bus.children("pin"):
                self.pins[pin.args[0]] = pin
        if not self.pins:
            raise Unreadable(f"{path}: no pins")

    def axes(self, table):
        name = table.args[0] if table.args else ""
        template = self.templates.get(name)
        if template is None:
            raise Unreadable(f"{self.path}: table template '{name}' not found")
        axes = []
        for number in (1, 2):
            key = f"index_{number}"
            index = table.attributes.get(key) or template.attributes.get(key)
            if index is None:
                break
            if isinstance(index, str):
                raise Unreadable(f"{self.path}: unreadable {key} of '{name}'")
            variable = template.attributes.get(f"variable_{number}")
            if variable is None:
                raise Unreadable(f"{self.path}: template '{name}' has no variable_{number}")
            axes.append((variable, numbers(self.path, index[0][0])))
        return axes

    def values(self, table):
        rows = table.attributes.get("values")
        if not rows:
            raise Unreadable(f"{self.path}: table '{table.kind}' has no values")
        return [numbers(self.path, row) for row in rows[0]]

    def lookup(self, table, **inputs):
        axes = self.axes(table)
        rows = self.values(table)
        try:
            points = [inputs[variable] for variable, _ in axes]
        except KeyError as missing:
            raise Unreadable(f"{self.path}: table '{table.kind}' is indexed by {missing}, which the check lacks")
        if len(axes) == 1:
            if len(rows) != 1 or len(rows[0]) != len(axes[0][1]):
                raise Unreadable(f"{self.path}: table '{table.kind}' does not match its index")
            return interpolate(axes[0][1], rows[0], points[0])
        if len(rows) != len(axes[0][1]) or any(len(row) != len(axes[1][1]) for row in rows):
            raise Unreadable(f"{self.path}: table '{table.kind}' does not match its indices")
        column = [interpolate(axes[1][1], row, points[1]) for row in rows]
        return interpolate(axes[0][1], column, points[0])

    def timing_groups(self, port, timing_type):
        pin = self.pins.get(port)
        if pin is None:
            raise Unreadable(f"{self.path}: pin '{port}' not found")
        return [group for group in pin.children("timing") if group.attributes.get("timing_type") == timing_type]


# Linear between the two nearest index points, and beyond the ends along the end segment, as timers do
def interpolate(index, values, point):
    if len(index) == 1:
        return values[0]
    upper = min(max(bisect.bisect_left(index, point), 1), len(index) - 1)
    low, high = index[upper - 1], index[upper]
    return values[upper - 1] + (values[upper] - values[upper - 1]) * (point - low) / (high - low)


# Figures from the Liberty

def clock_tree_path(liberty, clock, bound, slew):
    groups = liberty.timing_groups(clock, f"{bound}_clock_tree_path")
    if len(groups) != 1:
        raise Unreadable(f"{liberty.path}: {len(groups)} {bound}_clock_tree_path groups on {clock}")
    tables = groups[0].children("cell_rise")
    if len(tables) != 1:
        raise Unreadable(f"{liberty.path}: no cell_rise in the {bound}_clock_tree_path of {clock}")
    return liberty.lookup(tables[0], input_net_transition=slew)


def latency(liberty, clock, slew):
    earliest = clock_tree_path(liberty, clock, "min", slew)
    latest = clock_tree_path(liberty, clock, "max", slew)
    return earliest, latest, (earliest + latest) / 2


# Largest hold requirement of every input with a hold arc, both data edges, at the clock's pin slew
def hold_requirements(liberty, clock_slews):
    key = (id(liberty), tuple(sorted(clock_slews.items())))
    if key in REQUIREMENTS:
        return REQUIREMENTS[key]
    requirements = REQUIREMENTS[key] = {}
    for port, pin in liberty.pins.items():
        for timing in liberty.timing_groups(port, "hold_rising"):
            clock = timing.attributes.get("related_pin")
            if clock not in clock_slews:
                raise Unreadable(f"{liberty.path}: hold arc of {port} on an unknown clock '{clock}'")
            tables = timing.children("rise_constraint") + timing.children("fall_constraint")
            if not tables:
                raise Unreadable(f"{liberty.path}: hold arc of {port} has no constraint table")
            for table in tables:
                falling_with_data_slew(liberty, port, table)
            worst = max(liberty.lookup(table, related_pin_transition=clock_slews[clock],
                                       constrained_pin_transition=DATA_SLEW) for table in tables)
            if (port, clock) in requirements:
                worst = max(worst, requirements[(port, clock)])
            requirements[(port, clock)] = worst
    if not requirements:
        raise Unreadable(f"{liberty.path}: no hold_rising arcs")
    return requirements


REQUIREMENTS = {}


# The figures at a data slew of 0 bound every slew only while each table falls along the data slew.
def falling_with_data_slew(liberty, port, table):
    axes = liberty.axes(table)
    if [variable for variable, _ in axes] != ["related_pin_transition", "constrained_pin_transition"]:
        raise Unreadable(f"{liberty.path}: hold table of {port} is not indexed by clock and data slew")
    for row in liberty.values(table):
        if any(later > earlier for earlier, later in zip(row, row[1:])):
            raise Unreadable(f"{liberty.path}: the hold requirement of {port} grows with the data slew, so a "
                             f"data slew of {DATA_SLEW} ps does not bound it")


# Notes reader

# Title path of every line, from the heading underlines
def sections(lines):
    levels = []
    path = []
    paths = []
    for number, line in enumerate(lines):
        following = lines[number + 1] if number + 1 < len(lines) else ""
        underline = re.fullmatch(r"([=\-~^\"'`#*+])\1{2,}", following.rstrip())
        if underline and line.strip() and len(following.rstrip()) >= len(line.rstrip()):
            character = underline.group(1)
            if character not in levels:
                levels.append(character)
            depth = levels.index(character)
            path = path[:depth] + [line.strip()]
        paths.append(tuple(path))
    return paths


# Every list-table with its title path, header and rows of cell texts
def list_tables(path, lines):
    paths = sections(lines)
    tables = []
    number = 0
    while number < len(lines):
        if lines[number].strip() != ".. list-table::":
            number += 1
            continue
        start = number
        number += 1
        rows = []
        cell = None
        while number < len(lines):
            line = lines[number]
            if line.strip() and not line.startswith("   "):
                break
            text = line.strip()
            if text.startswith("* - "):
                rows.append([text[4:]])
                cell = rows[-1]
            elif text == "* -":
                rows.append([""])
                cell = rows[-1]
            elif text.startswith("- ") and cell is not None:
                cell.append(text[2:])
            elif text == "-" and cell is not None:
                cell.append("")
            elif text and cell is not None and not text.startswith(":"):
                cell[-1] = f"{cell[-1]} {text}"
            elif text and not text.startswith(":"):
                raise Unreadable(f"{path}:{number + 1}: unreadable line in a list-table")
            number += 1
        if not rows:
            raise Unreadable(f"{path}:{start + 1}: list-table without rows")
        tables.append({"line": start + 1, "titles": paths[start], "header": rows[0], "rows": rows[1:]})
    return tables


def find_table(path, tables, titles, header):
    found = [table for table in tables if table["titles"][-len(titles):] == titles and table["header"] == header]
    if len(found) != 1:
        raise Unreadable(f"{path}: {len(found)} tables with the columns {', '.join(header)} in "
                         f"{' / '.join(titles)}, one expected")
    return found[0]


def figure(path, table, row, column):
    text = row[column]
    match = re.fullmatch(r"(-?[\d,]+(?:\.\d+)?) ps", text)
    if not match:
        raise Unreadable(f"{path}:{table['line']}: '{text}' in column '{table['header'][column]}' is not a "
                         f"figure in ps")
    value = Decimal(match.group(1).replace(",", ""))
    rounding = Decimal(1).scaleb(value.as_tuple().exponent) / 2
    return float(value), float(rounding)


def part_name(path, table, text):
    if text not in PARTS:
        raise Unreadable(f"{path}:{table['line']}: unknown part '{text}'")
    return PARTS[text]


def literal(text):
    return text.strip().strip("`")


# Checks

def check_row(misses, label, name, stated, rounding, computed):
    difference = abs(stated - computed)
    state = "ok" if difference <= rounding + 1e-9 else "MISS"
    print(f"  {label}: {name} {stated:g} ps in the notes, {computed:.2f} ps from the Liberty, {state}")
    if state != "ok":
        misses.append(f"row {label}: {name} is {stated:g} ps in the notes but {computed:.2f} ps in the Liberty")


def main():
    parser = argparse.ArgumentParser(description="Hold the notes' latency and hold figures to the Liberty views")
    parser.add_argument("--notes", required=True, help="integration notes (reStructuredText)")
    parser.add_argument("--liberty", action="append", required=True, metavar="PART:CORNER=FILE",
                        help="Liberty view of a part at a corner, for example mission:SS=views/tqr_ss.lib")
    args = parser.parse_args()

    misses = []
    try:
        # Read the four views
        views = {}
        for item in args.liberty:
            match = re.fullmatch(r"(mission|compact):(SS|FF)=(.+)", item)
            if not match:
                raise Unreadable(f"unreadable --liberty '{item}'")
            print(f"reading {match.group(3)}")
            views[(match.group(1), match.group(2))] = Liberty(match.group(3))
        for part in PARTS.values():
            for corner in CORNERS:
                if (part, corner) not in views:
                    raise Unreadable(f"no Liberty view given for the {part} part at {corner}")

        # Read the notes' tables
        print(f"reading {args.notes}")
        with open(args.notes) as handle:
            lines = handle.read().splitlines()
        tables = list_tables(args.notes, lines)
        latency_table = find_table(args.notes, tables, (SECTION, SUBSECTION), LATENCY_HEADER)
        hold_table = find_table(args.notes, tables, (SECTION, SUBSECTION), HOLD_HEADER)

        # Take the pin slews of the insertion delay tables, which the latency table repeats
        measured = {}
        for part, titles in (("mission", ("Clocks",)), ("compact", ("Compact part", "Timing"))):
            slew_tables = [table for table in tables if table["titles"][-len(titles):] == titles
                           and table["header"][:3] == SLEW_HEADER]
            if len(slew_tables) != 1:
                raise Unreadable(f"{args.notes}: {len(slew_tables)} insertion delay tables in "
                                 f"{' / '.join(titles)}, one expected")
            for row in slew_tables[0]["rows"]:
                slew, _ = figure(args.notes, slew_tables[0], row, 2)
                measured[(part, literal(row[0]), row[1])] = slew

        # Check the latency at the pin slew
        print(f"latency at the clock pin ({len(latency_table['rows'])} rows, line {latency_table['line']})")
        slews = {}
        for row in latency_table["rows"]:
            if len(row) != len(LATENCY_HEADER):
                raise Unreadable(f"{args.notes}:{latency_table['line']}: row '{' '.join(row)}' has "
                                 f"{len(row)} cells")
            part = part_name(args.notes, latency_table, row[0])
            clock = literal(row[1])
            corner = row[2]
            if clock not in CLOCKS or corner not in CORNERS:
                raise Unreadable(f"{args.notes}:{latency_table['line']}: unknown clock or corner in "
                                 f"'{' '.join(row)}'")
            label = f"{row[0]} {clock} {corner}"
            slew, _ = figure(args.notes, latency_table, row, 3)
            if measured.get((part, clock, corner)) != slew:
                misses.append(f"row {label}: pin slew {slew} ps, but the insertion delay table gives "
                              f"{measured.get((part, clock, corner))}")
            slews[(part, corner, clock)] = slew
            computed = latency(views[(part, corner)], clock, slew)
            for column, name, value in zip((4, 5, 6), ("earliest", "latest", "latency"), computed):
                stated, rounding = figure(args.notes, latency_table, row, column)
                check_row(misses, label, name, stated, rounding, value)
        for part in PARTS.values():
            for corner in CORNERS:
                for clock in CLOCKS:
                    if (part, corner, clock) not in slews:
                        raise Unreadable(f"{args.notes}: no latency row for the {part} part, {clock}, {corner}")

        # Check the largest hold of each input group
        print(f"hold at the pin ({len(hold_table['rows'])} rows, line {hold_table['line']})")
        listed = {}
        for row in hold_table["rows"]:
            if len(row) != len(HOLD_HEADER):
                raise Unreadable(f"{args.notes}:{hold_table['line']}: row '{' '.join(row)}' has {len(row)} cells")
            part = part_name(args.notes, hold_table, row[0])
            group = row[1]
            clock = literal(row[2])
            if group not in HOLD_GROUPS or clock not in CLOCKS:
                raise Unreadable(f"{args.notes}:{hold_table['line']}: unknown inputs or clock in '{' '.join(row)}'")
            label = f"{row[0]} {literal(group)} {clock}"
            listed.setdefault(part, set()).add((group, clock))
            for corner, value_column, port_column in (("SS", 3, 4), ("FF", 5, 6)):
                clock_slews = {name: slews[(part, corner, name)] for name in CLOCKS}
                requirements = hold_requirements(views[(part, corner)], clock_slews)
                members = {port: value for (port, arc_clock), value in requirements.items()
                           if arc_clock == clock and HOLD_GROUPS[group](port)}
                if not members:
                    raise Unreadable(f"{views[(part, corner)].path}: no hold arc of {literal(group)} on {clock}")
                worst_port = max(members, key=members.get)
                stated, rounding = figure(args.notes, hold_table, row, value_column)
                name = f"hold of {worst_port}, largest of {len(members)} inputs,"
                check_row(misses, f"{label} {corner}", name, stated, rounding, members[worst_port])
                port = literal(row[port_column])
                if port not in members:
                    misses.append(f"row {label} {corner}: {port} has no hold arc in the group")
                elif members[port] < members[worst_port] - rounding - 1e-9:
                    misses.append(f"row {label} {corner}: the largest requirement is set by {worst_port} "
                                  f"({members[worst_port]:.2f} ps), not {port} ({members[port]:.2f} ps)")

        # Find one row for every hold arc of every view
        for (part, corner), liberty in sorted(views.items()):
            clock_slews = {name: slews[(part, corner, name)] for name in CLOCKS}
            for port, clock in sorted(hold_requirements(liberty, clock_slews)):
                owners = [group for group, group_clock in listed.get(part, set())
                          if group_clock == clock and HOLD_GROUPS[group](port)]
                if len(owners) != 1:
                    misses.append(f"{liberty.path}: the hold arc of {port} on {clock} is in {len(owners)} rows "
                                  f"of the {part} part, one expected")
    except (OSError, Unreadable) as error:
        print(f"liberty figures: can't check: {error}")
        return 1

    if misses:
        for miss in misses:
            print(f"MISS {miss}")
        print(f"liberty figures: {len(misses)} of the notes' figures differ from the Liberty views")
        return 1
    print("liberty figures: every figure of the notes agrees with the Liberty views")
    return 0


if __name__ == "__main__":
    sys.exit(main())
