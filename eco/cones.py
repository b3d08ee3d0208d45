#!/usr/bin/env python3
# Functional ECO plan

import argparse
import gzip
import os
import random
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.dont_write_bytecode = True
sys.path.insert(0, str(ROOT / "signoff/checks"))
import verilog_netlist  # noqa: E402

FLOP = re.compile(r"^(DFF|SDF)")
CLOCK_GATE = re.compile(r"^ICG")
MACRO = re.compile(r"^fakeram")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
CELL_FUNCTION = re.compile(r"^(.*?)(x\d+(p\d+)?|xp\d+)?_ASAP7_75t_[A-Z]+$")


PATTERNS = 4096
BALANCE = 0.01


def register_base(name):
    """Give a register's RTL name, without the suffix that synthesis adds for its flop type."""
    return REGISTER_SUFFIX.sub("", name)


def cell_function(cell):
    found = CELL_FUNCTION.match(cell)
    return found.group(1) if found else cell


class Design:
    """A flat synthesized netlist with pin directions, bus pins split into bits and each net's driver."""

    def __init__(self, path, directions):
        netlist = verilog_netlist.Netlist(path, "tqr")
        self.ports = netlist.ports
        self.instances = {}
        self.driver = {}
        for name, (cell, pins) in netlist.instances.items():
            if verilog_netlist.PHYSICAL_CELL.match(cell):
                continue
            split = {}
            for pin, net in pins.items():
                if net.startswith("{"):
                    bits = [part.lstrip("\\") for part in net.strip("{}").split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        split[f"{pin}[{index}]"] = bit
                else:
                    split[pin] = net
            if cell not in directions and not MACRO.match(cell):
                raise verilog_netlist.NetlistError(f"{path}: no pin directions for {cell}")
            self.instances[name] = (cell, split)
            for pin, net in split.items():
                if self.direction(cell, pin, directions) == "output":
                    self.driver[net] = (name, pin)
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
        self.directions = directions
        self.registers = {register_base(name): name for name, (cell, _) in self.instances.items()
                          if FLOP.match(cell)}

    @staticmethod
    def direction(cell, pin, directions):
        if MACRO.match(cell):
            return "output" if pin.startswith("rd_out") else "input"
        return directions[cell].get(pin.split("[")[0])

    def kind(self, name):
        cell = self.instances[name][0]
        if FLOP.match(cell):
            return "register"
        if CLOCK_GATE.match(cell):
            return "clock_gate"
        if MACRO.match(cell):
            return "macro"
        return "gate"

    def endpoints(self):
        """List every register, clock gate and macro input but the clock, and every output port."""
        found = {}
        for name, (cell, pins) in self.instances.items():
            if self.kind(name) == "gate":
                continue
            key = register_base(name) if self.kind(name) == "register" else name
            for pin, net in pins.items():
                if pin != "CLK" and pin != "clk" and self.direction(cell, pin, self.directions) == "input":
                    found[(key, pin)] = net
        for port, direction in self.ports.items():
            if direction == "output":
                found[("port", port)] = port
        return found


def cell_functions(libraries):
    """Read each combinational cell's output functions from Liberty, as Python expressions of its input pins."""
    functions = {}
    for library in libraries:
        opener = gzip.open if str(library).endswith(".gz") else open
        with opener(library, "rt") as handle:
            text = handle.read()
        for found in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text):
            cell = found.group(1)
            end = text.find("\n  cell (", found.end())
            body = text[found.end():end if end > 0 else len(text)]
            for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{\s*direction\s*:\s*output\s*;"
                                   r"\s*function\s*:\s*\"([^\"]+)\"", body):
                expression = pin.group(2).replace("!", "~").replace("*", "&").replace("+", "|")
                functions.setdefault(cell, {})[pin.group(1)] = compile(expression, cell, "eval")

            # Give the tie cells, whose Liberty has no function, their constants
            if cell.startswith("TIELO"):
                functions[cell] = {"L": compile("0", cell, "eval")}
            elif cell.startswith("TIEHI"):
                functions[cell] = {"H": compile("-1", cell, "eval")}
    return functions


class Simulator:
    """Values of nets under one set of random leaf values, many patterns at once as bits of an integer."""

    def __init__(self, design, functions, leaves, width):
        self.design = design
        self.functions = functions
        self.leaves = leaves
        self.mask = (1 << width) - 1
        self.values = {}

    def leaf(self, *key):
        return self.leaves.setdefault(key, random.getrandbits(self.mask.bit_length()))

    def of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            source = self.design.driver.get(current)
            if source is None:
                raise verilog_netlist.NetlistError(f"net {current} has no driver")
            name, pin = source
            kind = "port" if name == "port" else self.design.kind(name)
            if kind != "gate":
                leaf = register_base(name) if kind == "register" else name
                self.values[current] = self.leaf(kind, leaf, pin)
                stack.pop()
                continue
            cell, pins = self.design.instances[name]
            if cell not in self.functions or pin not in self.functions[cell]:
                raise verilog_netlist.NetlistError(f"no Liberty function for {cell} pin {pin}")
            inputs = {p: n for p, n in pins.items()
                      if self.design.direction(cell, p, self.design.directions) == "input"}
            waiting = [n for n in inputs.values() if n not in self.values]
            if waiting:
                stack.extend(waiting)
                continue
            bound = {p: self.values[n] for p, n in inputs.items()}
            self.values[current] = eval(self.functions[cell][pin], {}, bound) & self.mask
            stack.pop()
        return self.values[net]


def tcl(*items):
    """Quote words as one braced Tcl list. No name here holds a brace."""
    return "{" + " ".join(items) + "}"


def word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description="Plan a functional ECO from two synthesized netlists.")
    parser.add_argument("old", help="synthesized netlist of the routed database")
    parser.add_argument("new", help="synthesized netlist of the changed RTL")
    parser.add_argument("routed", help="netlist of the routed database")
    parser.add_argument("plan", help="plan to write, as Tcl lists")
    parser.add_argument("--scope", action="append", required=True,
                        help="name prefix of the instances whose RTL changed; a difference elsewhere stops the plan")
    parser.add_argument("--rounds", type=int, default=4, help="rounds of 4,096 random patterns")
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args()

    directions = verilog_netlist.port_directions(verilog_netlist.kit_model_files())
    for cell in list(directions):
        for suffix in verilog_netlist.FLAVOUR_SUFFIXES:
            directions[cell.replace(verilog_netlist.KIT_SUFFIX, suffix)] = directions[cell]
    old = Design(options.old, directions)
    new = Design(options.new, directions)
    routed = Design(options.routed, directions)
    print(f"eco: old netlist {len(old.instances)} cells, new netlist {len(new.instances)} cells, "
          f"routed netlist {len(routed.instances)} cells", flush=True)

    # Compare each endpoint's function by random simulation, the same leaf values feeding both netlists
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
    functions = cell_functions(sorted(platform.glob("asap7sc7p5t_*_[LS]*VT_SS_nldm_*")))
    random.seed(options.seed)
    old_endpoints = old.endpoints()
    new_endpoints = new.endpoints()
    leaves = {}
    differing = set()
    rounds = []
    for _ in range(options.rounds):
        leaves.clear()
        old_values = Simulator(old, functions, leaves, PATTERNS)
        new_values = Simulator(new, functions, leaves, PATTERNS)
        routed_values = Simulator(routed, functions, leaves, PATTERNS)
        for key, net in new_endpoints.items():
            if key in old_endpoints and old_values.of(old_endpoints[key]) != new_values.of(net):
                differing.add(key)
        for net, (name, pin) in routed.driver.items():
            if name != "port" and routed.kind(name) in ("gate", "register"):
                routed_values.of(net)
        rounds.append((new_values, routed_values))
    outside = sorted(key for key in differing if key[0] != "port" and not key[0].startswith(tuple(options.scope)))
    if outside:
        raise verilog_netlist.NetlistError(f"{len(outside)} endpoints outside the changed modules differ, "
                                           f"first {outside[:3]}")
    changed = sorted(differing | {key for key in new_endpoints if key not in old_endpoints
                                  and key[0] != "port" and new.kind(new.registers.get(key[0], key[0])) != "register"})
    removed = sorted(set(old.registers) - set(new.registers))
    added = sorted(set(new.registers) - set(old.registers))
    print(f"eco: {len(changed)} endpoints changed, {len(added)} registers added, {len(removed)} removed", flush=True)
    for key in changed:
        print(f"eco: changed endpoint {key[0]} {key[1]}")

    # Index the routed database's nets by their values, leaving out nets that are nearly constant, whose values
    # random patterns can't tell apart
    def balanced(values):
        ones = sum(bin(value).count("1") for value in values)
        return BALANCE * PATTERNS * len(values) < ones < (1 - BALANCE) * PATTERNS * len(values)

    routed_index = {}
    for net, (name, pin) in sorted(routed.driver.items()):
        if name == "port" or routed.kind(name) not in ("gate", "register"):
            continue
        values = tuple(routed_values.values[net] for _, routed_values in rounds)
        if balanced(values):
            routed_index.setdefault(values, (name, pin))

    # Copy the cones that the changed endpoints need from the new netlist, reusing every routed net of equal value
    gates = set()
    reused = {}

    def reference(net):
        source = new.driver.get(net)
        if source is None:
            raise verilog_netlist.NetlistError(f"net {net} of the new netlist has no driver")
        name, pin = source
        if name == "port":
            return ["port", pin]
        kind = new.kind(name)
        if kind == "register":
            base = register_base(name)
            if base in old.registers:
                return ["pin", old.registers[base], pin]
            return ["net", net]
        if kind != "gate":
            return ["pin", name, pin]
        values = tuple(new_values.of(net) for new_values, _ in rounds)
        if values in routed_index:
            reused[net] = routed_index[values]
            return ["pin", *routed_index[values]]
        if name not in gates:
            gates.add(name)
            cell, pins = new.instances[name]
            for input_pin, input_net in pins.items():
                if new.direction(cell, input_pin, directions) == "input":
                    reference(input_net)
        return ["net", net]

    sources = {key: reference(new_endpoints[key]) for key in changed}
    for base in added:
        reference(new.instances[new.registers[base]][1]["D"])
    print(f"eco: {len(gates)} gates copied, {len(reused)} routed nets reused", flush=True)

    cells = []
    for name in sorted(gates) + [new.registers[base] for base in added]:
        cell, pins = new.instances[name]
        connections = {}
        for pin, net in pins.items():
            if new.kind(name) == "register" and pin == "CLK":
                continue
            if new.direction(cell, pin, directions) == "output":
                connections[pin] = ["net", net]
            else:
                connections[pin] = reference(net)
        cells.append({"name": name, "cell": cell, "kind": new.kind(name), "pins": connections})

    # Name, for each new register, the routed registers that share its clock net in the new netlist
    clock_peers = {}
    for base in added:
        name = new.registers[base]
        clock = new.instances[name][1]["CLK"]
        peers = [old.registers[register_base(other)] for other, (cell, pins) in new.instances.items()
                 if FLOP.match(cell) and pins.get("CLK") == clock and register_base(other) in old.registers]
        if not peers:
            raise verilog_netlist.NetlistError(f"no routed register shares the clock of {name}")
        clock_peers[name] = peers

    # Rewire the changed endpoints of routed cells to the new cones
    rewired = []
    for key in changed:
        name, pin = key
        if name == "port":
            rewired.append({"port": pin, "source": sources[key]})
        elif name in old.registers:
            rewired.append({"instance": old.registers[name], "pin": pin, "source": sources[key]})
        elif new.kind(name) != "register":
            rewired.append({"instance": name, "pin": pin, "source": sources[key]})

    # Estimate what the change touches in the routed database: the gates that go dead behind the rewired pins, and
    # every routed net that gains or loses a pin
    loads = {}
    for name, (cell, pins) in routed.instances.items():
        for pin, net in pins.items():
            if routed.direction(cell, pin, directions) == "input":
                loads.setdefault(net, set()).add((name, pin))
    for port, direction in routed.ports.items():
        if direction == "output":
            loads.setdefault(port, set()).add(("port", port))
    touched = set()
    pending = []
    for entry in rewired:
        if "instance" in entry:
            net = routed.instances[entry["instance"]][1][entry["pin"]]
            loads[net].discard((entry["instance"], entry["pin"]))
            touched.add(net)
            pending.append(net)
    dead = set()
    while pending:
        net = pending.pop()
        source = routed.driver.get(net)
        if source is None or source[0] == "port" or routed.kind(source[0]) != "gate" or source[0] in dead:
            continue
        cell, pins = routed.instances[source[0]]
        outputs = [n for p, n in pins.items() if routed.direction(cell, p, directions) == "output"]
        if any(loads.get(n) for n in outputs):
            continue
        dead.add(source[0])
        touched.update(outputs)
        for pin, input_net in pins.items():
            if routed.direction(cell, pin, directions) == "input":
                loads[input_net].discard((source[0], pin))
                touched.add(input_net)
                pending.append(input_net)
    for cell in cells:
        for parts in cell["pins"].values():
            if parts[0] == "pin":
                touched.add(routed.instances[parts[1]][1][parts[2]])
            elif parts[0] == "port":
                touched.add(parts[1])
    new_nets = {parts[1] for cell in cells for parts in cell["pins"].values() if parts[0] == "net"}
    hookups = 2 * len(added) + 2
    print(f"eco: estimate {len(cells)} cells added, {len(dead)} removed, {len(new_nets)} new nets, "
          f"{len(touched)} routed nets touched or removed, and at most {hookups} clock, scan enable and scan "
          f"chain nets", flush=True)

    # Write the plan as Tcl lists, for the router's script
    def source(parts):
        return tcl(*[word(part) for part in parts])

    with open(options.plan, "w") as plan:
        plan.write(f"# generated by eco/cones.py from {options.old} and {options.new}\n")
        plan.write("set eco_cells {\n")
        for cell in cells:
            pins = tcl(*[f"{word(pin)} {source(parts)}" for pin, parts in sorted(cell["pins"].items())])
            plan.write(f"  {tcl(word(cell['name']), word(cell['cell']), word(cell['kind']), pins)}\n")
        plan.write("}\n")
        plan.write("set eco_rewired {\n")
        for entry in rewired:
            kind, name, pin = ("port", entry["port"], "") if "port" in entry else \
                ("pin", entry["instance"], entry["pin"])
            plan.write(f"  {tcl(word(kind), word(name), word(pin), source(entry['source']))}\n")
        plan.write("}\n")
        plan.write("set eco_clock_peers {\n")
        for name, peers in sorted(clock_peers.items()):
            plan.write(f"  {tcl(word(name), source(peers))}\n")
        plan.write("}\n")
        plan.write(f"set eco_removed_registers {source([old.registers[base] for base in removed])}\n")
    print(f"eco: plan of {len(cells)} new cells ({len(gates)} gates, {len(added)} registers) and "
          f"{len(rewired)} rewired pins written to {options.plan}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
