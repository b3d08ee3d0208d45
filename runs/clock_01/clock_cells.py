#!/usr/bin/env python3
# Clock cells of two layouts side by side

import re
import sys


def read_def(path):
    """Return the cells (master, x, y) and the clock nets' connections of a DEF file."""
    cells = {}
    nets = {}
    section = None
    statement = []
    units = 1000.0
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = float(text.split()[3])
            if text.startswith("COMPONENTS "):
                section = "cells"
                continue
            if text.startswith("NETS ") or text.startswith("SPECIALNETS "):
                section = "nets" if text.startswith("NETS ") else None
                continue
            if text.startswith("END "):
                section = None
                continue
            if section is None:
                continue
            statement.append(text)
            if not text.endswith(";"):
                continue
            whole = " ".join(statement)
            statement = []
            if section == "cells":
                match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", whole)
                if match:
                    name = match.group(1).replace("\\", "")
                    cells[name] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
            else:
                name = whole.split()[1].replace("\\", "")
                if name.startswith("clknet_") or name.endswith("clk"):
                    head = whole.split("+")[0]
                    pins = re.findall(r"\( (\S+) (\S+) \)", head)
                    nets[name] = [(inst.replace("\\", ""), pin) for inst, pin in pins]
    return cells, nets


def main():
    before_path, after_path = sys.argv[1], sys.argv[2]
    print(f"clock_cells: reading {before_path}", flush=True)
    before_cells, before_nets = read_def(before_path)
    print(f"clock_cells: reading {after_path}", flush=True)
    after_cells, after_nets = read_def(after_path)

    # Cells on the clock nets in either layout
    clock_insts = set()
    for nets in (before_nets, after_nets):
        for net, pins in nets.items():
            if net.startswith("clknet_"):
                clock_insts.update(inst for inst, pin in pins if inst != "PIN")
    changed = 0
    moved = 0
    for inst in sorted(clock_insts):
        if inst not in before_cells or inst not in after_cells:
            continue
        master_before, x_before, y_before = before_cells[inst]
        master_after, x_after, y_after = after_cells[inst]
        if not re.match(r"(BUF|INV|ICG|CKINV)", master_before):
            continue
        if master_before != master_after:
            changed += 1
            print(f"clock_cells: {inst} {master_before} -> {master_after}")
        distance = abs(x_after - x_before) + abs(y_after - y_before)
        if distance > 0.0:
            moved += 1
            if distance > 1.0:
                print(f"clock_cells: {inst} moved {distance:.2f} um")
    tree_cells = sum(1 for inst in clock_insts if inst in before_cells and re.match(r"(BUF|INV|ICG|CKINV)", before_cells[inst][0]))
    print(f"clock_cells: {tree_cells} tree cells and clock gates, {changed} with another master, {moved} moved")

    # Loads of the nets that feed the memory gates
    for label, cells, nets in (("before", before_cells, before_nets), ("after", after_cells, after_nets)):
        for net in sys.argv[3:]:
            pins = nets.get(net, [])
            loads = [f"{inst}:{cells.get(inst, ('?',))[0]}" for inst, pin in pins]
            print(f"clock_cells: {label} {net} {len(pins)} pins: {' '.join(loads)}")


if __name__ == "__main__":
    main()
