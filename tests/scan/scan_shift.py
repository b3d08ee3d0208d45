#!/usr/bin/env python3
# Scan shift simulation

import argparse
import random
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.dont_write_bytecode = True
sys.path.insert(0, str(ROOT / "signoff/checks"))
import verilog_netlist  # noqa: E402

CHAIN_LIMIT = 500
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(L|R|SL)$")
OTHER_STATE = re.compile(r"^(DFF|DHL|DLL|SDF)\w*_ASAP7_75t_(L|R|SL)$")
BUFFER = re.compile(r"^(BUF|HB\d)\w*_ASAP7_75t_(L|R|SL)$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_(L|R|SL)$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_(L|R|SL)$")
TIE_CELL = re.compile(r"^TIE(LO|HI)\w*_ASAP7_75t_(L|R|SL)$")
SPARE_PREFIX = "spare_"
CHAIN_CLOCKS = {0: "cfg_clk"}
DEFAULT_CLOCK = "core_clk"


class ChainError(Exception):
    pass


class Tracer:
    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.driver = {}
        self.aliases = dict(netlist.assigns)
        for name, (cell, pins) in netlist.instances.items():
            if cell not in directions:
                raise ChainError(f"no model gives the pin directions of cell {cell} ({name})")
            for pin, net in pins.items():
                if directions[cell].get(pin) == "output":
                    self.driver[net] = (name, pin)

    def source(self, net):
        """Follow assigns to the net that a pin or port drives."""
        seen = set()
        while net in self.aliases:
            if net in seen:
                raise ChainError(f"assign loop at {net}")
            seen.add(net)
            net = self.aliases[net]
        return net

    def back(self, net, through_gates=False):
        """Walk back over buffers and inverters; give the source (port, constant or pin) and the inversions."""
        inversions = 0
        seen = set()
        while True:
            net = self.source(net)
            if net in seen:
                raise ChainError(f"loop through {net}")
            seen.add(net)
            if self.netlist.ports.get(net) == "input":
                return ("port", net), inversions
            if re.fullmatch(r"\d*'[bh][01xzXZ]+|[01]", net):
                return ("constant", net), inversions
            if net not in self.driver:
                return ("undriven", net), inversions
            name, pin = self.driver[net]
            cell, pins = self.netlist.instances[name]
            if BUFFER.match(cell) or INVERTER.match(cell):
                net = pins.get("A")
                inversions += 1 if INVERTER.match(cell) else 0
            elif through_gates and CLOCK_GATE.match(cell):
                net = pins.get("CLK")
            else:
                return ("pin", name, pin, cell), inversions
            if net is None:
                raise ChainError(f"{cell} {name} has no input connected")

    def chain(self, index):
        """Trace chain index from its output port back to its input port."""
        end = self.netlist.ports.get(f"scan_out[{index}]")
        if end != "output":
            raise ChainError(f"chain {index}: no output port scan_out[{index}]")
        net = f"scan_out[{index}]"
        stages = []
        found, inversions = self.back(net)
        while found[0] == "pin":
            _, name, pin, cell = found
            if not SCAN_FLOP.match(cell) or pin != "QN":
                raise ChainError(f"chain {index}: reaches {cell} {name} pin {pin}, not a scan flop's QN")
            if name in (stage for stage, _ in stages):
                raise ChainError(f"chain {index}: loops at {name}")
            stages.append((name, inversions))
            scan_input = self.netlist.instances[name][1].get("SI")
            if scan_input is None:
                raise ChainError(f"chain {index}: {name} has no scan input")
            found, more = self.back(scan_input)
            inversions += 1 + more
        if found != ("port", f"scan_in[{index}]"):
            raise ChainError(f"chain {index}: starts at {' '.join(found[:2])}, not at scan_in[{index}]")
        stages.reverse()
        return stages, inversions % 2

    def clock_of(self, name, pin):
        net = self.netlist.instances[name][1].get(pin)
        if net is None:
            raise ChainError(f"{name} has no {pin} connected")
        found, inversions = self.back(net, through_gates=True)
        if found[0] != "port" or inversions % 2:
            raise ChainError(f"{name} pin {pin} is not driven by a clock or enable port without inversion: {found}")
        return found[1]


def trace(netlist, directions, chains):
    tracer = Tracer(netlist, directions)
    result = []
    on_chain = set()
    problems = []
    for index in range(chains):
        try:
            stages, inversion = tracer.chain(index)
            clocks = {tracer.clock_of(name, "CLK") for name, _ in stages}
            enables = {tracer.clock_of(name, "SE") for name, _ in stages}
        except ChainError as error:
            problems.append(str(error))
            continue
        expected_clock = CHAIN_CLOCKS.get(index, DEFAULT_CLOCK)
        if clocks != {expected_clock}:
            problems.append(f"chain {index}: clocks {sorted(clocks)}, expected {expected_clock} alone")
        if enables != {"scan_en"}:
            problems.append(f"chain {index}: scan enables {sorted(enables)}, expected scan_en alone")
        if not stages:
            problems.append(f"chain {index}: holds no flop")
        if len(stages) > CHAIN_LIMIT:
            problems.append(f"chain {index}: {len(stages)} flops, over {CHAIN_LIMIT}")
        on_chain.update(name for name, _ in stages)
        print(f"scan_shift: chain {index:2d} {expected_clock:8} {len(stages):4d} flops, "
              f"output {'inverted' if inversion else 'true'}", flush=True)
        result.append((index, stages, inversion))

    # Every state element must sit on a chain, spare flops aside. A spare flop has its clock on a tie cell and no
    # place in a chain, since a later metal-only change that puts it to use connects it by hand.
    def tied_spare(name, pins):
        if not name.startswith(SPARE_PREFIX) or pins.get("CLK") is None:
            return False
        found, _ = tracer.back(pins["CLK"])
        return found[0] == "constant" or (found[0] == "pin" and TIE_CELL.match(found[3]) is not None)

    off_chain = []
    spares = []
    for name, (cell, pins) in sorted(netlist.instances.items()):
        if OTHER_STATE.match(cell) and name not in on_chain:
            (spares if tied_spare(name, pins) else off_chain).append(name)
    print(f"scan_shift: {len(spares)} spare flops with a tied clock left out of the chains", flush=True)
    if off_chain:
        problems.append(f"{len(off_chain)} flops are on no chain, among them {', '.join(off_chain[:5])}")
    return result, problems


def write_vectors(chains, folder, seed):
    """Write the scan_in stream, and the scan_out stream and mask that the chains must give back."""
    longest = max(len(stages) for _, stages, _ in chains)
    cycles = 2 * longest + 32
    generator = random.Random(seed)
    patterns = {index: [generator.randint(0, 1) for _ in range(cycles)] for index, _, _ in chains}
    stimulus, expected, mask = [], [], []
    for cycle in range(cycles):
        word_in = word_out = word_mask = 0
        for index, stages, inversion in chains:
            word_in |= patterns[index][cycle] << index

            # After edge n the last stage holds the bit that entered at edge n - L + 1
            entered = cycle - len(stages) + 1
            if entered >= 0:
                word_out |= (patterns[index][entered] ^ inversion) << index
                word_mask |= 1 << index
        stimulus.append(word_in)
        expected.append(word_out)
        mask.append(word_mask)
    for name, words in (("stimulus", stimulus), ("expected", expected), ("mask", mask)):
        (folder / f"{name}.hex").write_text("".join(f"{word:06x}\n" for word in words))
    return cycles


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and shift a pattern through them.")
    parser.add_argument("netlist", help="stitched flat Verilog netlist")
    parser.add_argument("--simulator", required=True, help="command that runs a bench: TOP FILELIST PLUSARGS...")
    parser.add_argument("--out", default=str(ROOT / "build/checks/scan"), help="work folder")
    parser.add_argument("--top", default="tqr")
    parser.add_argument("--chains", type=int, default=24, help="chains to trace, from chain 0")
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args()

    folder = Path(options.out)
    folder.mkdir(parents=True, exist_ok=True)
    try:
        # Read the netlist and the cells' pin directions
        print(f"scan_shift: reading {options.netlist}", flush=True)
        netlist = verilog_netlist.Netlist(options.netlist, options.top)
        if netlist.inner_modules:
            inner = sorted(netlist.inner_modules)[:3]
            raise verilog_netlist.NetlistError(f"the netlist is not flat: it also holds {inner}")
        models = verilog_netlist.write_cell_models(folder / "cells")
        macro_models = sorted((ROOT / "tb/models").glob("fakeram*.sv"))
        stubs = folder / "physical_cells.v"
        verilog_netlist.physical_stubs(netlist.cells(), stubs)
        directions = verilog_netlist.port_directions(models + macro_models + [stubs])
        missing = sorted(netlist.cells() - set(directions))
        if missing:
            raise verilog_netlist.NetlistError(f"no model for cells {missing[:5]}")
        print(f"scan_shift: {len(netlist.instances)} instances, {len(netlist.ports)} port bits", flush=True)

        # Trace every chain
        chains, problems = trace(netlist, directions, options.chains)
    except (OSError, verilog_netlist.NetlistError, ChainError) as error:
        print(f"scan_shift: ERROR {error}")
        return 2
    for problem in problems:
        print(f"scan_shift: FAIL {problem}")
    if problems:
        return 1

    # Record the chains for the hand-off notes
    with open(folder / "chains.txt", "w") as report:
        report.write(f"# generated by tests/scan/scan_shift.py from {options.netlist}\n")
        report.write("# each stage from scan_in to scan_out, with the parity of its inversions to scan_out\n")
        for index, stages, inversion in chains:
            report.write(f"chain {index} length {len(stages)} inversion {inversion}\n")
            for name, inversions in stages:
                report.write(f"  {name} {inversions % 2}\n")

    # Shift the pattern in the simulator
    cycles = write_vectors(chains, folder, options.seed)
    file_list = folder / "files.f"
    sources = models + macro_models + [stubs, Path(options.netlist).resolve(), ROOT / "tests/scan/tqr_scan_tb.sv"]
    file_list.write_text("".join(f"{path}\n" for path in sources))
    print(f"scan_shift: shifting {cycles} cycles through {len(chains)} chains", flush=True)
    command = options.simulator.split() + ["tqr_scan_tb", str(file_list), f"+vectors={folder}/", f"+cycles={cycles}",
                                           f"+chains={options.chains}"]
    try:
        run = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        print(f"scan_shift: ERROR the simulator did not finish: {error}")
        return 2
    (folder / "simulation.log").write_text(run.stdout + run.stderr)
    for line in run.stdout.splitlines():
        if line.startswith("scan_tb:"):
            print(line)
    if run.returncode == 0 and "scan_tb: PASS" in run.stdout:
        print("scan_shift: PASS every chain shifts its pattern with its length and inversion")
        return 0
    if "scan_tb: FAIL" in run.stdout:
        print("scan_shift: FAIL a chain did not deliver its pattern")
        return 1
    print(f"scan_shift: ERROR the simulator ended with {run.returncode} and no verdict, see {folder}/simulation.log")
    print("\n".join((run.stdout + run.stderr).splitlines()[-10:]))
    return 2


if __name__ == "__main__":
    sys.exit(main())
