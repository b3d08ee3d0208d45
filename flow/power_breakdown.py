#!/usr/bin/env python3
# Power breakdown of a signed-off layout

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "signoff/checks"))
from verilog_netlist import Netlist  # noqa: E402

GROUPS = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
          "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
CLOCKS = ["core_clk", "cfg_clk"]
FLOP = re.compile(r"^(SDFH|DFFH|DFFL|DHL|DLL)")
GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|INV|CKINV|HB)")


def fail(message):
    print(f"power_breakdown: {message}", file=sys.stderr)
    sys.exit(1)


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    lines = Path(path).read_text().splitlines()
    # The table ends where the script that applies it begins
    end = next((index for index, line in enumerate(lines) if line.startswith("foreach ")), None)
    if end is None:
        fail(f"{path}: no end of the activity table")
    for number, line in enumerate(lines[:end], 1):
        found = pattern.match(line)
        if not found:
            fail(f"{path}:{number}: unreadable line '{line[:80]}'")
        activity[found.group(1).replace("\\", "")] = (float(found.group(2)), float(found.group(3)))
    return activity


def read_instances(path):
    power = {}
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t")[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w",
                                                  "total_w"]:
        fail(f"{path}: no instance table header")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path}:{number}: {len(fields)} fields")
        power[fields[0]] = (fields[1], *[float(value) * 1e3 for value in fields[2:]])
    return power


def read_clock_wire(path):
    """Routed length in um of each clock net of a DEF."""
    text = Path(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not units or not nets:
        fail(f"{path}: no units or no NETS section")
    scale = float(units.group(1))
    lengths = {}
    for statement in nets.group(1).split(";"):
        if "USE CLOCK" not in statement:
            continue
        name = statement.split()[1].replace("\\", "")
        total = 0
        for segment in re.finditer(r"(?:ROUTED|NEW)\s+\w+[^()]*((?:\(\s*[-\d*]+\s+[-\d*]+[^)]*\)\s*)+)", statement):
            points = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", segment.group(1))
            previous = None
            for x, y in points:
                if previous is None:
                    previous = (int(x), int(y))
                    continue
                point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                total += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
                previous = point
        lengths[name] = total / scale
    if not lengths:
        fail(f"{path}: no clock net")
    return lengths


def unit_of(name, cell):
    if cell.startswith("fakeram"):
        return "memories"
    if re.match(r"^u_\w+\.u_clock_gate\.", name):
        return "memory clock gates"
    if name.startswith("spare_"):
        return "spare cells"
    if name.startswith("u_"):
        return name.split(".")[0]
    if name.startswith(("clkbuf", "clkload", "clkinv")):
        return "clock tree"
    return "flow"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="sign-off output folder with power/ and activity/")
    parser.add_argument("netlist")
    parser.add_argument("def_file")
    parser.add_argument("--json", help="write the figures here too")
    args = parser.parse_args()
    run = Path(args.run)

    report = json.loads((run / "report.json").read_text()) if (run / "report.json").exists() else {}
    figures = report.get("figures", {})
    missing = [name for name in GROUPS if name not in figures]
    if missing:
        fail(f"{run}/report.json lacks {', '.join(missing)}")
    activity = read_activity(run / "activity/activity.tcl")
    power = read_instances(run / "power/instances.tsv")
    netlist = Netlist(args.netlist, "tqr")
    wire = read_clock_wire(args.def_file)

    print("Power groups (typical corner, workload)")
    for name in GROUPS:
        print(f"  {name:26s} {figures[name]:8.3f} mW")
    logic = figures["power_mw"] - figures["macro_power_mw"]
    print(f"  {'logic_power_mw':26s} {logic:8.3f} mW  (power less macro power)")

    # nets to loads
    loads = defaultdict(list)
    for name, (cell, pins) in netlist.instances.items():
        for pin, net in pins.items():
            loads[net].append((name, cell, pin))

    # Cells that synthesis named after no register take the unit of the registers that their outputs reach
    owner = {}
    for name, (cell, _) in netlist.instances.items():
        unit = unit_of(name, cell)
        if not unit.startswith("flow"):
            owner[name] = unit
    for _ in range(64):
        changed = False
        for name, (cell, pins) in netlist.instances.items():
            if name in owner:
                continue
            votes = defaultdict(int)
            for pin, net in pins.items():
                if pin in ("Y", "CON", "SN", "QN", "Q"):
                    for load, _, _ in loads[net]:
                        if load in owner and owner[load] != "clock tree":
                            votes[owner[load]] += 1
            if votes:
                owner[name] = max(sorted(votes), key=lambda unit: votes[unit])
                changed = True
        if not changed:
            break

    # power of each unit
    units = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, (cell, internal, switching, leakage, total) in power.items():
        if re.match(r"^(FILLER|TAP|DECAP)", cell) and total == 0:
            continue
        entry = units[owner.get(name, "unattributed (reach no register)")]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage
        entry[4] += total
    print("\nPower by unit from the instance table (mW)")
    print("  (cells that synthesis named after no register count in the unit of the registers they drive)")
    print(f"  {'unit':36s} {'cells':>6s} {'internal':>9s} {'switching':>9s} {'leakage':>8s} {'total':>8s}")
    for unit, entry in sorted(units.items(), key=lambda item: -item[1][4]):
        print(f"  {unit:36s} {entry[0]:6d} {entry[1]:9.3f} {entry[2]:9.3f} {entry[3]:8.4f} {entry[4]:8.3f}")
    print(f"  {'sum':36s} {sum(e[0] for e in units.values()):6d} {sum(e[1] for e in units.values()):9.3f} "
          f"{sum(e[2] for e in units.values()):9.3f} {sum(e[3] for e in units.values()):8.4f} "
          f"{sum(e[4] for e in units.values()):8.3f}")

    clock_rate = {clock: activity.get(clock, (None,))[0] for clock in CLOCKS}
    if any(rate is None for rate in clock_rate.values()):
        fail("no activity on a clock port")

    def trace(net, buffers, depth=1):
        """Flops, gates and macros below a clock net, through buffers and inverters."""
        found = []
        for name, cell, pin in loads[net]:
            if pin in ("CLK", "clk") and (FLOP.match(cell) or GATE.match(cell) or cell.startswith("fakeram")):
                found.append((name, cell, depth))
            elif BUFFER.match(cell) and pin == "A":
                buffers.append((name, depth))
                output = netlist.instances[name][1].get("Y")
                if output:
                    found += trace(output, buffers, depth + 1)
        return found

    def flop_figures(flops):
        clocked = changes = 0.0
        power_mw = 0.0
        for name, cell, _ in flops:
            clk = activity.get(f"{name}.CLK")
            output = activity.get(f"{name}.QN") or activity.get(f"{name}.Q")
            if clk is None or output is None:
                fail(f"no activity on {name}")
            clocked += clk[0] / 2
            changes += output[0]
            power_mw += power[name][4] if name in power else 0.0
        return clocked, changes, power_mw

    # each clock gate
    print("\nClock gates: enabled share of core clock cycles, flops behind each, and their change share")
    print("  (change share: output changes over clocked cycles of its flops; idle clocking is the rest)")
    print(f"  {'gate':52s} {'enabled':>8s} {'flops':>6s} {'change':>7s} {'flop mW':>8s} {'tree bufs':>9s}")
    gated = set()
    gate_rows = []
    for name, (cell, pins) in sorted(netlist.instances.items()):
        if not GATE.match(cell):
            continue
        output = activity.get(f"{name}.GCLK")
        clock = activity.get(f"{name}.CLK")
        if output is None or clock is None:
            fail(f"no activity on gate {name}")
        buffers = []
        below = trace(pins["GCLK"], buffers)
        flops = [entry for entry in below if FLOP.match(entry[1])]
        gated.update(entry[0] for entry in flops)
        macros = [entry[0] for entry in below if entry[1].startswith("fakeram")]
        clocked, changes, flop_mw = flop_figures(flops)
        share = output[0] / clock[0] if clock[0] else 0.0
        gate_rows.append((name, share, len(flops), changes / clocked if clocked else 0.0, flop_mw, len(buffers),
                          macros))
    for name, share, count, change, flop_mw, buffers, macros in gate_rows:
        extra = f"  macro {macros[0]}" if macros else ""
        print(f"  {name:52s} {100 * share:7.1f}% {count:6d} {100 * change:6.1f}% {flop_mw:8.3f} {buffers:9d}{extra}")

    # flops behind no gate
    print("\nFlops behind no gate, by unit and clock")
    print(f"  {'unit':24s} {'clock':9s} {'flops':>6s} {'change':>7s} {'flop mW':>8s}")
    ungated = defaultdict(list)
    all_flops = [(name, cell) for name, (cell, _) in netlist.instances.items() if FLOP.match(cell)]
    spares = 0
    for name, cell in all_flops:
        if name in gated:
            continue
        # Spare flops have their clock tied low and are on no clock
        if unit_of(name, cell) == "spare cells":
            spares += 1
            continue
        clock = "core_clk"
        clk = activity.get(f"{name}.CLK")
        if clk and abs(clk[0] - clock_rate["cfg_clk"]) < 0.01 * clock_rate["cfg_clk"]:
            clock = "cfg_clk"
        ungated[(unit_of(name, cell), clock)].append((name, cell, 0))
    total_ungated = 0
    for (unit, clock), flops in sorted(ungated.items(), key=lambda item: -len(item[1])):
        clocked, changes, flop_mw = flop_figures(flops)
        total_ungated += len(flops)
        print(f"  {unit:24s} {clock:9s} {len(flops):6d} {100 * changes / clocked:6.1f}% {flop_mw:8.3f}")
    print(f"  flops {len(all_flops) - spares}, behind a gate {len(gated)}, behind none {total_ungated}, "
          f"and {spares} spare flops with their clock tied")

    # memories
    print("\nMemories: share of core clock cycles with ce asserted, and power from the instance table (mW)")
    for name, (cell, pins) in sorted(netlist.instances.items()):
        if not cell.startswith("fakeram"):
            continue
        enable = activity.get(f"{name}.ce_in")
        clock = activity.get(f"{name}.clk")
        if enable is None or clock is None:
            fail(f"no activity on {name}")
        entry = power[name]
        print(f"  {name:24s} ce {100 * enable[1]:5.1f}%  clock pin {clock[0] / clock_rate['core_clk']:5.3f} of "
              f"core_clk  internal {entry[1]:6.3f} leakage {entry[3]:6.3f} total {entry[4]:6.3f}")

    # clock tree
    print("\nClock tree")
    tree = {}
    for clock in CLOCKS:
        buffers = []
        below = trace(clock, buffers)
        # gates' own subtrees
        for name, cell, depth in below:
            if GATE.match(cell):
                trace(netlist.instances[name][1]["GCLK"], buffers, depth + 1)
        levels = max(depth for _, depth in buffers) if buffers else 0
        names = {name for name, _ in buffers}
        buffer_mw = sum(power[name][4] for name in names if name in power)
        tree[clock] = (len(names), levels, buffer_mw)
        print(f"  {clock}: {len(names)} buffers and inverters, at most {levels} levels from the port to a sink, "
              f"{buffer_mw:.3f} mW")
    gate_mw = sum(power[name][4] for name, (cell, _) in netlist.instances.items() if GATE.match(cell))
    wire_total = sum(wire.values())
    print(f"  clock gates: {sum(1 for c, _ in netlist.instances.values() if GATE.match(c))}, {gate_mw:.3f} mW")
    print(f"  routed clock wire: {wire_total:.0f} um on {len(wire)} nets")
    tree_mw = sum(entry[2] for entry in tree.values())
    print(f"  tree buffers and gates: {tree_mw + gate_mw:.3f} mW of clock_power_mw {figures['clock_power_mw']:.3f} "
          f"({100 * (tree_mw + gate_mw) / figures['clock_power_mw']:.1f}%), "
          f"{100 * figures['clock_power_mw'] / logic:.1f}% of logic power")

    if args.json:
        Path(args.json).write_text(json.dumps({
            "groups": {name: figures[name] for name in GROUPS}, "logic_power_mw": logic,
            "units": {unit: entry[4] for unit, entry in units.items()},
            "gates": {row[0]: {"enabled": row[1], "flops": row[2], "change": row[3], "flop_mw": row[4]}
                      for row in gate_rows},
            "tree": {clock: list(entry) for clock, entry in tree.items()}, "clock_wire_um": wire_total,
        }, indent=1))


if __name__ == "__main__":
    main()
