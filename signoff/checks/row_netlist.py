#!/usr/bin/env python3
# Row of four abutted slices

import argparse
import re
import sys
from pathlib import Path

SLICES = 4
PASS_THROUGH = ("pt_in_", "pt_out_")


def fail(message):
    print(f"row_netlist: FAIL {message}", flush=True)
    sys.exit(1)


def read_ports(netlist, module):
    """Ports of the module as {name: (direction, (msb, lsb) or None)}, in the order of its declarations."""
    ports = {}
    inside = False
    declaration = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([A-Za-z_]\w*)\s*;")
    with open(netlist) as text:
        for line in text:
            if not inside:
                inside = re.match(rf"^\s*module\s+{module}\b", line) is not None
                continue
            if re.match(r"^\s*(endmodule|wire|assign)\b", line):
                break
            found = declaration.match(line)
            if found:
                direction, msb, lsb, name = found.groups()
                if direction == "inout":
                    fail(f"{netlist}: port {name} is an inout, which the row can't join")
                width = (int(msb), int(lsb)) if msb is not None else None
                ports[name] = (direction, width)
    if not ports:
        fail(f"{netlist}: no ports of module {module}")
    return ports


def read_pins(lef, macro):
    """Outline and pins of the macro as (width, height, {pin: (layer, [rects])})."""
    pins = {}
    size = None
    inside = False
    pin = None
    layer = None
    with open(lef) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[:2] == ["MACRO", macro]:
                inside = True
                continue
            if not inside:
                continue
            if words[:2] == ["END", macro]:
                break
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = []
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT":
                pins[pin].append((layer, tuple(float(word) for word in words[1:5])))
    if size is None or not pins:
        fail(f"{lef}: no outline or no pins of macro {macro}")
    return size, pins


def bits(name, width):
    if width is None:
        return [name]
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


def pass_through_pairs(ports):
    """Every pt_out_ bit with the pt_in_ bit of the same name, as (out_bit, in_bit)."""
    pairs = []
    for name, (direction, width) in ports.items():
        if not name.startswith(PASS_THROUGH[1]):
            continue
        twin = PASS_THROUGH[0] + name[len(PASS_THROUGH[1]):]
        if twin not in ports:
            fail(f"{name} has no input {twin}")
        if direction != "output" or ports[twin][0] != "input" or ports[twin][1] != width:
            fail(f"{name} and {twin} differ in direction or width")
        pairs.extend(zip(bits(name, width), bits(twin, width)))
    inputs = [name for name in ports if name.startswith(PASS_THROUGH[0])]
    for name in inputs:
        if PASS_THROUGH[1] + name[len(PASS_THROUGH[0]):] not in ports:
            fail(f"{name} has no output twin")
    if not pairs:
        fail("the part has no pass-through ports")
    return pairs


def shifted(bit_name):
    """The bit one above, pt_in_data[5] -> pt_in_data[6]."""
    found = re.match(r"^(\w+)\[(\d+)\]$", bit_name)
    if not found:
        fail(f"--swap needs a bus bit, not {bit_name}")
    return f"{found.group(1)}[{int(found.group(2)) + 1}]"


def check_abutment(joins, size, pins, tolerance=0.0005):
    """Each joined pair must touch at the shared edge, on one layer, at one height."""
    width = size[0]
    misses = 0
    for slice_index, pairs in joins.items():
        for out_bit, in_bit in pairs:
            for bit in (out_bit, in_bit):
                if bit not in pins or not pins[bit]:
                    fail(f"pin {bit} is not in the abstract")
            east = [(layer, rect) for layer, rect in pins[out_bit] if abs(rect[2] - width) <= tolerance]
            west = [(layer, rect) for layer, rect in pins[in_bit] if abs(rect[0]) <= tolerance]
            where = f"s{slice_index} {out_bit} to s{slice_index + 1} {in_bit}"
            if not east or not west:
                print(f"row_netlist: {where}: a pin does not reach its edge of the outline")
                misses += 1
                continue
            matched = any(out_layer == in_layer and abs(out_rect[1] - in_rect[1]) <= tolerance
                          and abs(out_rect[3] - in_rect[3]) <= tolerance
                          for out_layer, out_rect in east for in_layer, in_rect in west)
            if not matched:
                out_layer, out_rect = east[0]
                in_layer, in_rect = west[0]
                print(f"row_netlist: {where}: not at the same height on the same layer "
                      f"({out_layer} y {out_rect[1]:.3f} to {out_rect[3]:.3f} against "
                      f"{in_layer} y {in_rect[1]:.3f} to {in_rect[3]:.3f})")
                misses += 1
    return misses


def read_parasitics(spef):
    """Header lines, name map, port names and the D_NET blocks of one slice's parasitics."""
    header, name_map, ports, blocks = [], {}, [], []
    section = "header"
    block = None
    with open(spef) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "*NAME_MAP":
                section = "names"
            elif words[0] == "*PORTS":
                section = "ports"
            elif words[0] == "*D_NET":
                section = "nets"
                block = [words]
            elif section == "header":
                header.append(line.rstrip("\n"))
            elif section == "names":
                name_map[int(words[0][1:])] = words[1]
            elif section == "ports":
                ports.append(words[0])
            elif block is not None:
                block.append(words)
                if words[0] == "*END":
                    blocks.append(block)
                    block = None
    if not name_map or not ports or not blocks or block is not None:
        fail(f"{spef}: no name map, ports or nets, or a net without *END")
    if "*C_UNIT 1 PF" not in header:
        fail(f"{spef}: capacitance is not in pF")
    return header, name_map, ports, blocks


def merge_parasitics(spef, out, row_ports, row_net_of):
    """Write one SPEF of the whole row, with each slice's nets under its instance, and each net that crosses an
    abutment joined at one node where the two pins meet."""
    header, name_map, ports, blocks = read_parasitics(spef)
    index_step = 10 ** len(str(max(name_map)))
    port_set = set(ports)
    port_index = {index: name for index, name in name_map.items() if name in port_set}
    if len(port_index) != len(port_set):
        fail(f"{spef}: {len(port_set) - len(port_index)} ports have no net of their own name")

    # A subnode on the east half of a joined net is shifted, so that both halves keep their own nodes
    east_shift = 5000
    reference = re.compile(r"^\*(\d+)(?::(\S+))?$")

    def node(word, slice_index, shift):
        found = reference.match(word)
        if found is None:
            if word not in port_set:
                fail(f"{spef}: node {word} is neither mapped nor a port")
            name, kind = row_net_of(slice_index, word)
            return f"{name}:0" if kind == "joined" else name
        index, suffix = int(found.group(1)), found.group(2)
        if index in port_index:
            name, kind = row_net_of(slice_index, port_index[index])
            if suffix is None:
                return name
            if not suffix.isdigit() or int(suffix) >= east_shift:
                fail(f"{spef}: subnode {word} can't be renumbered")
            return f"{name}:{int(suffix) + (shift if kind == 'joined' else 0)}"
        mapped = f"*{index + slice_index * index_step}"
        return mapped if suffix is None else f"{mapped}:{suffix}"

    def rewrite(block, slice_index, shift):
        """The net's total capacitance and its lines with every node named at the row level."""
        lines = {"*CONN": [], "*CAP": [], "*RES": []}
        section = None
        for words in block[1:]:
            if words[0] in lines:
                section = words[0]
            elif words[0] == "*END":
                break
            elif section == "*CONN":
                lines[section].append([words[0], node(words[1], slice_index, shift)] + words[2:])
            elif section in ("*CAP", "*RES"):
                lines[section].append([words[0]] + [node(word, slice_index, shift) for word in words[1:-1]]
                                      + [words[-1]])
            else:
                fail(f"{spef}: unexpected line {' '.join(words)}")
        return float(block[0][2]), lines

    def write_net(handle, name, total, lines):
        handle.write(f"*D_NET {name} {total:.6g}\n*CONN\n")
        for words in lines["*CONN"]:
            handle.write(" ".join(words) + "\n")
        for section in ("*CAP", "*RES"):
            handle.write(f"{section}\n")
            for number, words in enumerate(lines[section], 1):
                handle.write(" ".join([str(number)] + words[1:]) + "\n")
        handle.write("*END\n\n")

    halves = {}
    with open(out, "w") as handle:
        for line in header:
            handle.write('*DESIGN "tqr_row"\n' if line.startswith("*DESIGN ") else line + "\n")

        # Name every slice's nets and instances under its own instance
        handle.write("\n*NAME_MAP\n")
        for slice_index in range(SLICES):
            for index, name in name_map.items():
                if index not in port_index:
                    handle.write(f"*{index + slice_index * index_step} s{slice_index}/{name}\n")
        handle.write("\n*PORTS\n")
        for name, direction in row_ports:
            handle.write(f"{name} {'I' if direction == 'input' else 'O'}\n")
        handle.write("\n")

        # Write each slice's own nets, and each net at a slice port under its row net
        for slice_index in range(SLICES):
            print(f"row_netlist: parasitics of s{slice_index}", flush=True)
            for block in blocks:
                net = block[0][1]
                index = int(net[1:]) if reference.match(net) else None
                if index is None:
                    fail(f"{spef}: net {net} is not in the name map")
                if index not in port_index:
                    total, lines = rewrite(block, slice_index, 0)
                    write_net(handle, f"*{index + slice_index * index_step}", total, lines)
                    continue
                name, kind = row_net_of(slice_index, port_index[index])
                ports_here = [words for words in block if words[0] == "*P"]
                if len(ports_here) != 1 or ports_here[0][1] != port_index[index]:
                    fail(f"{spef}: net {port_index[index]} does not end at its own port")
                is_east = kind == "joined" and port_index[index].startswith(PASS_THROUGH[0])
                total, lines = rewrite(block, slice_index, east_shift if is_east else 0)

                # Ground each coupling capacitor on this net's own node. The timer grounds coupling anyway, but
                # drops the part at a cell pin here, since the pin's net inside the slice is not the row's net.
                own = {words[1] for words in lines["*CONN"]} | {name}
                grounded = []
                for words in lines["*CAP"]:
                    if len(words) == 4:
                        mine = [node for node in words[1:3] if node in own or node.startswith(f"{name}:")]
                        if len(mine) != 1:
                            fail(f"{spef}: coupling {' '.join(words)} of net {name} has {len(mine)} own nodes")
                        words = [words[0], mine[0], words[3]]
                    grounded.append(words)
                lines["*CAP"] = grounded
                if kind != "joined":
                    write_net(handle, name, total, lines)
                    continue

                # Drop the two port nodes' *P lines; both halves meet at subnode 0
                lines["*CONN"] = [words for words in lines["*CONN"] if words[0] != "*P"]
                halves.setdefault(name, []).append((total, lines))

        for name, parts in sorted(halves.items()):
            if len(parts) != 2:
                fail(f"joined net {name} has {len(parts)} halves in the parasitics")
            merged = {section: parts[0][1][section] + parts[1][1][section] for section in ("*CONN", "*CAP", "*RES")}
            write_net(handle, name, parts[0][0] + parts[1][0], merged)
    print(f"row_netlist: wrote {out}, {len(halves)} nets joined across the abutments")
    return {name: parts[0][0] + parts[1][0] for name, parts in halves.items()}


def connection(bit_names):
    """A port connection from a list of scalar nets, MSB first."""
    if len(bit_names) == 1:
        return bit_names[0]
    return "{" + ", ".join(bit_names) + "}"


def main():
    parser = argparse.ArgumentParser(description="Write a row of four abutted slices and check their joined pins.")
    parser.add_argument("netlist", help="the part's final netlist")
    parser.add_argument("lef", help="the part's abstract")
    parser.add_argument("--out", required=True, help="row netlist to write")
    parser.add_argument("--spef", help="the part's parasitics, merged into one SPEF of the row")
    parser.add_argument("--module", default="tqr")
    parser.add_argument("--swap", action="append", default=[], metavar="SLICE:BIT",
                        help="join bit BIT of slice SLICE to pin BIT+1 of the next slice and the reverse, a planted fault")
    options = parser.parse_args()

    for path in (options.netlist, options.lef) + ((options.spef,) if options.spef else ()):
        if not Path(path).is_file():
            fail(f"{path} is missing")

    # Read the part's ports and pins
    print(f"row_netlist: reading {options.netlist} and {options.lef}", flush=True)
    ports = read_ports(options.netlist, options.module)
    size, pins = read_pins(options.lef, options.module)
    pairs = pass_through_pairs(ports)
    print(f"row_netlist: {len(ports)} ports, {len(pairs)} pass-through bits, outline {size[0]} by {size[1]} um")

    # Join each abutment by name, apart from planted swaps
    joins = {index: list(pairs) for index in range(SLICES - 1)}
    for swap in options.swap:
        index, bit = swap.split(":")
        index = int(index)
        if index not in joins:
            fail(f"--swap {swap}: no abutment east of slice {index}")
        out_low = f"{PASS_THROUGH[1]}data[{bit}]"
        out_high = shifted(out_low)
        table = dict(joins[index])
        if out_low not in table or out_high not in table:
            fail(f"--swap {swap}: no such pass-through bits")
        table[out_low], table[out_high] = table[out_high], table[out_low]
        joins[index] = list(table.items())
        print(f"row_netlist: planted s{index} {out_low} to s{index + 1} {table[out_low]}")

    # Check the joined pins against the abstract
    misses = check_abutment(joins, size, pins)
    if misses:
        fail(f"{misses} joined pins are not at the same height on the same layer")
    print(f"row_netlist: all {sum(len(pairs) for pairs in joins.values())} joined pins meet at the same height "
          "on the same layer")

    # Name the nets between slices after the output bit that drives them
    net_of = {}
    for index, pairs in joins.items():
        for out_bit, in_bit in pairs:
            found = re.match(r"^pt_out_(\w+?)(?:\[(\d+)\])?$", out_bit)
            net = f"s{index}_s{index + 1}_{found.group(1)}" + (f"_{found.group(2)}" if found.group(2) else "")
            net_of[(index, out_bit)] = net
            net_of[(index + 1, in_bit)] = net

    # Write the row
    lines = [f"// Row of {SLICES} abutted {options.module} slices, written by signoff/checks/row_netlist.py", ""]
    row_ports = []
    declarations = []
    for name, (direction, width) in ports.items():
        range_text = f"[{width[0]}:{width[1]}] " if width else ""
        if name.startswith(PASS_THROUGH):
            row_ports.append(name)
            declarations.append(f"  {direction} {range_text}{name};")
            continue
        for index in range(SLICES):
            row_ports.append(f"s{index}_{name}")
            declarations.append(f"  {direction} {range_text}s{index}_{name};")
    lines.append(f"module {options.module}_row (")
    lines.append(",\n".join(f"  {port}" for port in row_ports))
    lines.append(");")
    lines.extend(declarations)
    lines.append("")
    for net in sorted(set(net_of.values())):
        lines.append(f"  wire {net};")
    lines.append("")
    for index in range(SLICES):
        connections = []
        for name, (direction, width) in ports.items():
            if not name.startswith(PASS_THROUGH):
                connections.append(f"    .{name}(s{index}_{name})")
                continue
            if (index == 0 and name.startswith(PASS_THROUGH[0])) or \
               (index == SLICES - 1 and name.startswith(PASS_THROUGH[1])):
                connections.append(f"    .{name}({name})")
                continue
            connections.append(f"    .{name}({connection([net_of[(index, bit)] for bit in bits(name, width)])})")
        lines.append(f"  {options.module} s{index} (")
        lines.append(",\n".join(connections))
        lines.append("  );")
        lines.append("")
    lines.append("endmodule")
    out = Path(options.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines) + "\n")

    # List the nets between slices for the timing session
    nets = out.with_suffix(".joined")
    nets.write_text("".join(f"{net}\n" for net in sorted(set(net_of.values()))))
    print(f"row_netlist: wrote {out} and {nets.name}, {len(set(net_of.values()))} nets between slices")

    # Merge the parasitics of the four slices into one SPEF of the row
    if options.spef:
        def row_net_of(slice_index, bit):
            name = re.sub(r"\[.*", "", bit)
            if (slice_index, bit) in net_of:
                return net_of[(slice_index, bit)], "joined"
            if name.startswith(PASS_THROUGH):
                return bit, "port"
            return f"s{slice_index}_{bit}", "port"

        row_bits = []
        for port in row_ports:
            direction, width = ports[re.sub(r"^s\d+_", "", port) if port not in ports else port]
            row_bits.extend((bit, direction) for bit in bits(port, width))
        totals = merge_parasitics(options.spef, out.with_suffix(".spef"), row_bits, row_net_of)

        # Give each joined net's capacitance in fF, which the timing session must find on it
        nets.write_text("".join(f"{net} {totals[net] * 1000:.4f}\n" for net in sorted(totals)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
