# Flat netlist reader and cell models

import os
import re
from pathlib import Path

KIT_SUFFIX = "_ASAP7_75t_R"
FLAVOUR_SUFFIXES = ("_ASAP7_75t_L", "_ASAP7_75t_R", "_ASAP7_75t_SL")
PHYSICAL_CELL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(L|R|SL)$")
KEYWORDS = {"input", "output", "inout", "wire", "logic", "reg", "signed", "supply0", "supply1", "tri"}


class NetlistError(Exception):
    pass


def kit_model_files():
    folder = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
    files = sorted(folder.glob("asap7sc7p5t_*_RVT_TT_*.v"))
    if len(files) != 5:
        raise NetlistError(f"expected the kit's five cell model files in {folder}, found {len(files)}")
    return files


def write_cell_models(folder):
    """Write run-time copies of the kit's cell models, one per threshold flavour."""
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    text = "\n".join(path.read_text() for path in kit_model_files())
    written = []
    for suffix in FLAVOUR_SUFFIXES:
        path = folder / f"cells{suffix.lower()}.v"
        path.write_text(re.sub(KIT_SUFFIX + r"\b", suffix, text))
        written.append(path)
    return written


def module_names(paths):
    names = set()
    for path in paths:
        names.update(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), re.M))
    return names


def port_directions(paths):
    """Map each module of the files to {pin: direction}."""
    directions = {}
    for path in paths:
        text = strip_comments(Path(path).read_text())
        for found in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            pins = {}
            for chunk in re.finditer(r"\b(input|output|inout)\b([^;()]*?)(?=;|\)|\binput\b|\boutput\b|\binout\b)",
                                     found.group(2), re.S):
                body = re.sub(r"\[[^\]]*\]", " ", chunk.group(2))
                for name in re.findall(r"[A-Za-z_]\w*", body):
                    if name not in KEYWORDS:
                        pins[name] = chunk.group(1)
            directions[found.group(1)] = pins
    return directions


def physical_stubs(cells, path):
    """Write empty modules for fill, tap and decap cells, which have no logic and no model."""
    names = sorted(cell for cell in cells if PHYSICAL_CELL.match(cell))
    Path(path).write_text("".join(f"module {name};\nendmodule\n" for name in names))
    return names


def strip_comments(text):
    return re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)


def normal_net(text):
    """Give one net expression a canonical form: escaped names lose their backslash and space."""
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].split()[0] if " " in text[1:] else text[1:]
    return re.sub(r"\s+", "", text)


class Netlist:
    """One flat module: its ports, instances with named connections, and assigns."""

    def __init__(self, path, top):
        self.path = path
        text = strip_comments(Path(path).read_text())
        modules = {found.group(1): found.group(2)
                   for found in re.finditer(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, re.S)}
        if top not in modules:
            raise NetlistError(f"{path}: no module {top}")
        self.top = top
        self.inner_modules = set(modules) - {top}
        self.ports = {}
        self.instances = {}
        self.assigns = {}
        self._read(modules[top])

    def _read(self, body):
        statements = split_statements(body)
        for statement in statements[1:]:
            words = statement.split(None, 1)
            if not words:
                continue
            head = words[0]
            if head in ("input", "output", "inout"):
                self._read_port(head, words[1])
            elif head in ("wire", "tri", "supply0", "supply1", "reg", "logic"):
                continue
            elif head == "assign":
                self._read_assign(words[1])
            else:
                self._read_instance(statement)

    def _read_port(self, direction, text):
        width = re.match(r"\s*(?:wire|logic)?\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*(.*)", text, re.S)
        if width:
            high, low, names = int(width.group(1)), int(width.group(2)), width.group(3)
        else:
            high = low = None
            names = re.sub(r"^\s*(wire|logic)\b", "", text)
        for name in [normal_net(part) for part in names.split(",") if part.strip()]:
            if high is None:
                self.ports[name] = direction
                continue
            for bit in range(min(high, low), max(high, low) + 1):
                self.ports[f"{name}[{bit}]"] = direction

    def _read_assign(self, text):
        left, _, right = text.partition("=")
        if not right:
            raise NetlistError(f"{self.path}: unreadable assign '{text.strip()}'")
        self.assigns[normal_net(left)] = normal_net(right)

    def _read_instance(self, statement):
        found = re.match(r"\s*(\\\S+|[A-Za-z_]\w*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$",
                         statement, re.S)
        if not found:
            raise NetlistError(f"{self.path}: unreadable statement '{statement.strip()[:80]}'")
        cell = normal_net(found.group(1))
        name = normal_net(found.group(2))
        pins = {}
        for pin in re.finditer(r"\.\s*(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", found.group(3)):
            net = pin.group(2).strip()
            if net:
                pins[pin.group(1)] = normal_net(net)
        if found.group(3).strip() and not pins:
            raise NetlistError(f"{self.path}: instance {name} connects pins by order, which this reader does not take")
        self.instances[name] = (cell, pins)

    def cells(self):
        return {cell for cell, _ in self.instances.values()}


def split_statements(body):
    """Split a module body at semicolons, keeping escaped names, which may hold any character, whole."""
    statements = []
    current = []
    index = 0
    while index < len(body):
        character = body[index]
        if character == "\\":
            end = index
            while end < len(body) and not body[end].isspace():
                end += 1
            current.append(body[index:end])
            index = end
            continue
        if character == ";":
            statements.append("".join(current))
            current = []
        else:
            current.append(character)
        index += 1
    if "".join(current).strip():
        statements.append("".join(current))
    return statements


def instantiated_cells(path):
    """Give the cells that a netlist instantiates and does not define itself, from every module in the file."""
    text = strip_comments(Path(path).read_text())
    defined = set()
    used = set()
    for found in re.finditer(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, re.S):
        defined.add(normal_net(found.group(1)))
        for statement in split_statements(found.group(2))[1:]:
            instance = re.match(r"\s*(\\\S+|[A-Za-z_]\w*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+\s|[A-Za-z_][\w$]*)\s*\(",
                                statement, re.S)
            if instance and instance.group(1) not in KEYWORDS | {"assign"}:
                used.add(normal_net(instance.group(1)))
    if not defined:
        raise NetlistError(f"{path}: no module")
    return used - defined
